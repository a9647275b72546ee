"""Reader for the flat gate-level netlists that the layout writes"""

import re
import sys

PHYSICAL_CELLS = re.compile(r'^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$')
DECLARATION = re.compile(r'^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)$', re.S)
INSTANCE = re.compile(r'^(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(')


def fail(message):
    sys.exit(f'error: {message}')


def canonical(name):
    """An escaped name keeps its backslash and loses its closing space"""
    return name.strip()


def split_top(text, separator=','):
    parts, depth, current = [], 0, []
    for char in text:
        if char in '{([':
            depth += 1
        elif char in '})]':
            depth -= 1
        if char == separator and depth == 0:
            parts.append(''.join(current).strip())
            current = []
        else:
            current.append(char)
    parts.append(''.join(current).strip())
    return parts


def closing(text, start):
    """Index just past the parenthesis that closes the one at start"""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '(':
            depth += 1
        elif text[index] == ')':
            depth -= 1
            if depth == 0:
                return index + 1
    fail('unbalanced parentheses')


def bit_name(name, index):
    """A vector bit; an escaped vector name keeps a space before the select"""
    return f'{name} [{index}]' if name.startswith('\\') else f'{name}[{index}]'


def spell(bit):
    """A bit as Verilog text, where an escaped name ends in a space"""
    return bit if not bit.startswith('\\') or ' [' in bit else bit + ' '


def expand(expression, ranges):
    """Bits of an expression, most significant first. A bit is a net name
    (name[i] for a vector bit) or a constant 1'b0, 1'b1, 1'bx."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith('{') and expression.endswith('}'):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(part, ranges))
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        size, base = int(constant.group(1)), constant.group(2)
        digits = constant.group(3).replace('_', '').lower()
        if base == 'h':
            digits = ''.join(d * 4 if d in 'xz' else format(int(d, 16), '04b') for d in digits)
        digits = digits.rjust(size, '0')[-size:]
        return [f"1'b{digit}" for digit in digits]
    select = re.fullmatch(r'(\\\S+\s|\w+)\s*\[(\d+)(?::(\d+))?\]', expression)
    if select:
        name = canonical(select.group(1))
        high = int(select.group(2))
        low = int(select.group(3)) if select.group(3) is not None else high
        step = -1 if high >= low else 1
        return [bit_name(name, bit) for bit in range(high, low + step, step)]
    name = canonical(expression)
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [bit_name(name, bit) for bit in range(high, low + step, step)]
    return [name]


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.physical = 0

    def port_bits(self, port):
        return expand(port, self.ranges)

    def port_width(self, port):
        return len(self.port_bits(port))


def read_modules(path, keep_text=False):
    """Modules of a netlist file. Fill, tap and decap cells are counted and
    left out. With keep_text, each module also keeps its text without them."""
    with open(path) as source:
        text = source.read()
    modules = {}
    for match in re.finditer(r'\bmodule\s+(\\\S+|\w+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S):
        module = Module(canonical(match.group(1)), [canonical(p) for p in match.group(2).split(',') if p.strip()])
        kept = [] if keep_text else None
        for statement in match.group(3).split(';'):
            body = statement.strip()
            if not body:
                continue
            declaration = DECLARATION.match(body)
            if declaration:
                kind, high, low, name = declaration.groups()
                name = canonical(name)
                if high is not None:
                    module.ranges[name] = (int(high), int(low))
                if kind != 'wire':
                    module.directions[name] = kind
                if kept is not None:
                    kept.append(body)
                continue
            if body.startswith('assign '):
                left, right = body[len('assign '):].split('=', 1)
                module.assigns.append((left.strip(), right.strip()))
                if kept is not None:
                    kept.append(body)
                continue
            instance = INSTANCE.match(body)
            if not instance:
                fail(f'{path}: cannot read the statement "{body[:80]}"')
            master = canonical(instance.group(1))
            if PHYSICAL_CELLS.match(master):
                module.physical += 1
                continue
            connections = {}
            pins = instance.group(3)
            for pin in CONNECTION.finditer(pins):
                end = closing(pins, pin.end() - 1)
                connections[pin.group(1)] = pins[pin.end():end - 1]
            module.instances.append((master, canonical(instance.group(2)), connections))
            if kept is not None:
                kept.append(body)
        if kept is not None:
            header = f'module {match.group(1)} ({", ".join(module.ports)});'
            # An escaped name needs white space before the semicolon
            ends = [' ;' if re.search(r'\\\S+$', line) else ';' for line in kept]
            module.text = header + '\n' + ''.join(f' {line}{end}\n' for line, end in zip(kept, ends)) + 'endmodule\n'
        modules[module.name] = module
    if not modules:
        fail(f'{path}: no module found')
    return modules

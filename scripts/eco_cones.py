#!/usr/bin/env python3
"""Functional ECO by cone copy: compare a routed netlist with a resynthesised
one and write the edits that give the routed design the new function.

Every register, macro input and output port of both netlists gets a
signature by bit-parallel simulation from the same random register states
and inputs. Endpoints whose signatures differ are the changed ones. For each,
the new netlist's fan-in cone is copied, cut wherever a net of the new cone
has the signature of a net that the routed design already holds, and the
routed design's gates that then drive nothing are removed. Random simulation
only chooses the edit; equivalence of the result is proved separately.
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

WORDS = 4
BITS = 64 * WORDS
MASK = (1 << BITS) - 1


# Liberty: pin directions, output functions and sequential cells

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cells[name] = parse_cell(body)
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def parse_cell(body):
    cell = {"inputs": set(), "outputs": {}, "sequential": False, "bus": {}}
    if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
        cell["sequential"] = True
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
        kind, pin = match.groups()
        inner = group_body(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", inner)
        direction = direction.group(1) if direction else ""
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", inner)
        if kind == "bus":
            cell["bus"][pin] = True
        if direction == "input":
            cell["inputs"].add(pin)
        elif direction == "output":
            cell["outputs"][pin] = function.group(1) if function else None
    return cell


# Liberty function strings to Python expressions over BITS-wide integers

def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*+^&|]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            value = f"(~{parse_unary()} & M)"
        elif peek() == "(":
            take()
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function: {text}")
        else:
            token = take()
            if token == "0":
                value = "0"
            elif token == "1":
                value = "M"
            else:
                value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(~{value} & M)"
        return value

    expression = parse_or()
    if position[0] != len(tokens):
        raise ValueError(f"unparsed function: {text}")
    return eval(f"lambda v, M: {expression}")


# Structural Verilog: ports, wire widths and instances

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    netlist = {"inputs": [], "outputs": [], "widths": {}, "instances": {}}
    for statement in split_statements(body):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(input|output|wire|inout)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if head:
            kind, _, msb, lsb, names = head.groups()
            for name in re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", names):
                name = clean(name)
                bits = [f"{name}[{bit}]" for bit in bit_range(msb, lsb)] if msb is not None else [name]
                if msb is not None:
                    netlist["widths"][name] = bits
                if kind == "input":
                    netlist["inputs"].extend(bits)
                elif kind == "output":
                    netlist["outputs"].extend(bits)
            continue
        if statement.startswith("assign"):
            raise ValueError(f"{path}: assign statements are not handled: {statement[:80]}")
        instance = re.match(r"([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise ValueError(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, connections = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections, re.S):
            pins[pin] = net.strip()
        netlist["instances"][clean(name)] = (cell, pins)
    return netlist


def bit_range(msb, lsb):
    msb, lsb = int(msb), int(lsb)
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def split_statements(body):
    # Escaped names end at white space and may hold ';', so split by hand
    statement = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            statement.append(body[index:end])
            index = end
            continue
        if char == ";":
            yield "".join(statement)
            statement = []
        else:
            statement.append(char)
        index += 1


def net_bits(expression, widths):
    """Bits of a connection, least significant first."""
    expression = expression.strip()
    if expression == "":
        return []
    if expression.startswith("{"):
        parts = split_concatenation(expression[1:-1])
        bits = []
        for part in reversed(parts):
            bits.extend(net_bits(part, widths))
        return bits
    constant = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", expression)
    if constant:
        width, base, digits = constant.groups()
        value = int(digits.replace("x", "0").replace("z", "0"), 2 if base == "b" else 16)
        return [f"1'b{(value >> bit) & 1}" for bit in range(int(width))]
    name = clean(expression)
    if name in widths:
        return list(reversed(widths[name]))
    return [name]


def split_concatenation(text):
    parts = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ",":
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        parts.append("".join(current).strip())
    return parts


# The design as a graph of nets, drivers and loads

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+(?:_[A-Z0-9]+)*_(?:_\d+)?$")


def register_key(instance):
    return REGISTER_SUFFIX.sub("", instance)


class Design:
    def __init__(self, path, cells, ignore_pins):
        netlist = read_netlist(path)
        self.path = path
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.endpoints = {}
        self.leaves = {}
        for port in netlist["inputs"]:
            self.driver[port] = ("port", port)
        for name, (cell, pins) in netlist["instances"].items():
            library = cells.get(cell)
            if library is None and not pins:
                continue
            bits = {}
            for pin, expression in pins.items():
                bits[pin] = net_bits(expression, netlist["widths"])
            self.instances[name] = (cell, bits)
            if library is None:
                raise ValueError(f"{path}: no Liberty cell for {cell} ({name})")
            for pin, nets in bits.items():
                indexed = len(nets) > 1 or pin in library["bus"]
                for index, net in enumerate(nets):
                    pin_bit = f"{pin}[{index}]" if indexed else pin
                    if pin in library["outputs"]:
                        if net in self.driver:
                            raise ValueError(f"{path}: {net} has two drivers")
                        self.driver[net] = (name, pin_bit)
                    elif pin in library["inputs"]:
                        self.loads[net].append((name, pin_bit))
                        if (library["sequential"] or not library["outputs"] or self.black_box(cell)) \
                                and not any(re.fullmatch(p, pin) for p in ignore_pins.get("clock", [])):
                            key = self.endpoint_key(name, cell, pin_bit)
                            if key and not any(re.fullmatch(p, pin) for p in ignore_pins.get("pin", [])):
                                self.endpoints[key] = net
                    else:
                        raise ValueError(f"{path}: pin {pin} of {cell} has no direction")
        for port in netlist["outputs"]:
            if not any(re.fullmatch(p, port) for p in ignore_pins.get("port", [])):
                self.endpoints[f"port {port}"] = port
            self.loads[port].append(("port", port))
        self.memo = {}

    def black_box(self, cell):
        library = self.cells[cell]
        return all(function is None for function in library["outputs"].values()) and not library["sequential"]

    def endpoint_key(self, name, cell, pin):
        library = self.cells[cell]
        if library["sequential"]:
            if pin in ("D", "ENA"):
                return f"register {register_key(name)} {pin}"
            return None
        return f"macro {name} {pin}"

    def leaf_value(self, key):
        digest = hashlib.sha256(key.encode()).digest()
        while len(digest) * 8 < BITS:
            digest += hashlib.sha256(digest).digest()
        return int.from_bytes(digest[:BITS // 8], "little")

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        if net == "1'b0":
            value = 0
        elif net == "1'b1":
            value = MASK
        elif net not in self.driver:
            raise ValueError(f"{self.path}: {net} has no driver")
        else:
            name, pin = self.driver[net]
            if name == "port":
                value = self.leaf_value(f"port {pin}")
            else:
                cell, bits = self.instances[name]
                library = self.cells[cell]
                function = library["outputs"].get(pin.split("[")[0])
                if function is None:
                    value = self.leaf_value(f"macro {name} {pin}")
                elif re.search(r"\bIQN\b", function):
                    value = ~self.leaf_value(f"register {register_key(name)}") & MASK
                elif re.search(r"\bIQ\b", function):
                    value = self.leaf_value(f"register {register_key(name)}")
                else:
                    inputs = {}
                    for input_pin in library["inputs"]:
                        if input_pin in bits:
                            inputs[input_pin] = self.signature(bits[input_pin][0])
                    value = compiled(cell, pin, function)(inputs, MASK)
        self.memo[net] = value
        return value

    def combinational(self, name):
        if name == "port":
            return False
        cell, _ = self.instances[name]
        library = self.cells[cell]
        return not library["sequential"] and not self.black_box(cell) and library["outputs"] \
            and all(f is not None and not re.search(r"\bIQN?\b", f) for f in library["outputs"].values())

    def cone(self, net):
        """Nets of the combinational fan-in of net, nearest first."""
        order = []
        seen = {net}
        frontier = [net]
        while frontier:
            following = []
            for current in frontier:
                order.append(current)
                driver = self.driver.get(current)
                if driver is None or not self.combinational(driver[0]):
                    continue
                cell, bits = self.instances[driver[0]]
                for pin in self.cells[cell]["inputs"]:
                    for source in bits.get(pin, []):
                        if source not in seen and not source.startswith("1'b"):
                            seen.add(source)
                            following.append(source)
            frontier = following
        return order


COMPILED = {}


def compiled(cell, pin, function):
    key = (cell, pin)
    if key not in COMPILED:
        COMPILED[key] = compile_function(function)
    return COMPILED[key]


# The edit

def plan_edit(old, new, changed, prefix):
    created = []
    nets_created = []
    rewired = []
    memo = {}
    counter = [0]

    for key in changed:
        old_net = old.endpoints[key]
        new_net = new.endpoints[key]
        candidates = {}
        for net in old.cone(old_net)[1:]:
            candidates.setdefault(old.signature(net), net)
        for net in list(old.driver):
            driver = old.driver[net]
            if driver[0] == "port" or not old.combinational(driver[0]):
                candidates.setdefault(old.signature(net), net)
        candidates.setdefault(0, "1'b0")
        candidates.setdefault(MASK, "1'b1")

        def build(net, top=False):
            if net in memo:
                return memo[net]
            value = new.signature(net)
            if not top and value in candidates:
                memo[net] = candidates[value]
                return memo[net]
            driver = new.driver.get(net)
            if driver is None or not new.combinational(driver[0]):
                raise SystemExit(f"eco_cones: {net} of the new netlist has no match in the routed one")
            cell, bits = new.instances[driver[0]]
            counter[0] += 1
            instance = f"{prefix}{counter[0]}"
            output = f"{prefix}net{counter[0]}"
            connections = {}
            for pin in sorted(new.cells[cell]["inputs"]):
                if pin in bits:
                    connections[pin] = build(bits[pin][0])
            connections[driver[1]] = output
            created.append((instance, cell, connections, driver[0]))
            nets_created.append(output)
            memo[net] = output
            return output

        source = build(new_net, top=True)
        register = [load for load in old.loads[old_net] if endpoint_of(old, load) == key]
        if len(register) != 1:
            raise SystemExit(f"eco_cones: {key} has {len(register)} loads in the routed netlist")
        rewired.append((register[0][0], register[0][1], old_net, source))

    removed = sweep(old, rewired, created)
    return created, nets_created, rewired, removed


def endpoint_of(design, load):
    name, pin = load
    if name == "port":
        return f"port {pin}"
    cell, _ = design.instances[name]
    return design.endpoint_key(name, cell, pin)


def sweep(old, rewired, created):
    loads = {net: list(entries) for net, entries in old.loads.items()}
    for instance, cell, connections, _ in created:
        for pin, net in connections.items():
            if pin in old.cells[cell]["inputs"]:
                loads.setdefault(net, []).append((instance, pin))
    for instance, pin, old_net, _ in rewired:
        loads[old_net].remove((instance, pin))
    removed = []
    pending = [old_net for _, _, old_net, _ in rewired]
    while pending:
        net = pending.pop()
        if loads.get(net):
            continue
        driver = old.driver.get(net)
        if driver is None or not old.combinational(driver[0]):
            continue
        name = driver[0]
        if name in removed:
            continue
        cell, bits = old.instances[name]
        outputs = [bits[pin][0] for pin in old.cells[cell]["outputs"] if pin in bits]
        if any(loads.get(output) for output in outputs):
            continue
        removed.append(name)
        for pin in old.cells[cell]["inputs"]:
            for source in bits.get(pin, []):
                if (name, pin) in loads.get(source, []):
                    loads[source].remove((name, pin))
                    pending.append(source)
    return removed


def tcl_name(name):
    return "{" + name + "}"


def write_edit(path, created, nets_created, rewired, removed, old):
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py; do not edit\n")
        handle.write("set eco_block [ord::get_db_block]\n")
        handle.write("set eco_db [ord::get_db]\n")
        handle.write("set eco_cells {}\n")
        handle.write("set eco_removed {}\n")
        handle.write("set eco_nets {}\n")
        handle.write("set eco_rewired {}\n\n")
        handle.write("# New nets\n")
        for net in nets_created:
            handle.write(f"odb::dbNet_create $eco_block {tcl_name(net)}\n")
            handle.write(f"lappend eco_nets {tcl_name(net)}\n")
        handle.write("\n# New cells\n")
        for instance, cell, connections, source in created:
            handle.write(f"# {instance}: {cell} for {source} of the resynthesised netlist\n")
            handle.write(f"set inst [odb::dbInst_create $eco_block [$eco_db findMaster {cell}] {tcl_name(instance)}]\n")
            handle.write(f"lappend eco_cells {tcl_name(instance)}\n")
            for pin, net in sorted(connections.items()):
                handle.write(f"eco_connect $inst {pin} {tcl_name(net)}\n")
        handle.write("\n# Register inputs moved to the new cones\n")
        for instance, pin, old_net, source in rewired:
            handle.write(f"eco_reconnect {tcl_name(instance)} {pin} {tcl_name(old_net)} {tcl_name(source)}\n")
            handle.write(f"lappend eco_rewired [list {tcl_name(instance)} {pin} {tcl_name(old_net)} {tcl_name(source)}]\n")
            handle.write(f"lappend eco_nets {tcl_name(old_net)}\n")
        handle.write("\n# Cells of the old cones that drive nothing now\n")
        for name in removed:
            cell, bits = old.instances[name]
            for pin in sorted(old.cells[cell]["inputs"]):
                if pin in bits:
                    handle.write(f"lappend eco_nets {tcl_name(bits[pin][0])}\n")
            handle.write(f"eco_remove {tcl_name(name)} {cell}\n")
            handle.write(f"lappend eco_removed {tcl_name(name)}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed design")
    parser.add_argument("--new", required=True, help="resynthesised netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--ignore-pin", action="append", default=[], help="regex of endpoint pins not compared")
    parser.add_argument("--ignore-port", action="append", default=[], help="regex of output ports not compared")
    parser.add_argument("--ignore-endpoint", action="append", default=[], help="regex of endpoints not compared")
    parser.add_argument("--clock-pin", action="append", default=["CLK", "clk", ".*_clk"])
    parser.add_argument("--expect", action="append", default=[], help="endpoint that must change")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    ignore = {"pin": arguments.ignore_pin, "port": arguments.ignore_port, "clock": arguments.clock_pin}
    old = Design(arguments.routed, cells, ignore)
    new = Design(arguments.new, cells, ignore)

    for design in (old, new):
        for key in list(design.endpoints):
            if any(re.fullmatch(pattern, key) for pattern in arguments.ignore_endpoint):
                del design.endpoints[key]
    missing_old = sorted(set(new.endpoints) - set(old.endpoints))
    missing_new = sorted(set(old.endpoints) - set(new.endpoints))
    problems = []
    if missing_old:
        problems.append(f"endpoints only in the new netlist: {missing_old[:10]}")
    if missing_new:
        problems.append(f"endpoints only in the routed netlist: {missing_new[:10]}")
    changed = sorted(key for key in new.endpoints if key in old.endpoints
                     and new.signature(new.endpoints[key]) != old.signature(old.endpoints[key]))
    if sorted(arguments.expect) != changed:
        problems.append(f"changed endpoints {changed}, expected {sorted(arguments.expect)}")

    with open(arguments.report, "w") as report:
        report.write(f"routed netlist: {arguments.routed}\nnew netlist: {arguments.new}\n")
        report.write(f"endpoints compared: {len(set(new.endpoints) & set(old.endpoints))}, "
                     f"random patterns: {BITS}\n")
        for key in changed:
            report.write(f"changed: {key}\n")
        if problems:
            for problem in problems:
                report.write(f"FAIL {problem}\n")
            raise SystemExit("eco_cones: " + "; ".join(problems))

        created, nets_created, rewired, removed = plan_edit(old, new, changed, arguments.prefix)
        for instance, cell, connections, source in created:
            pins = " ".join(f"{pin}={net}" for pin, net in sorted(connections.items()))
            report.write(f"added {instance} {cell} {pins} (copy of {source})\n")
        for instance, pin, old_net, source in rewired:
            report.write(f"rewired {instance}/{pin}: {old_net} -> {source}\n")
        for name in removed:
            report.write(f"removed {name} {old.instances[name][0]}\n")
        report.write(f"cells added {len(created)}, removed {len(removed)}, register inputs rewired {len(rewired)}\n")
    write_edit(arguments.tcl, created, nets_created, rewired, removed, old)
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Scan chains of a final netlist and a bench that shifts through them"""

import argparse
import os
import re

from gate_netlist import expand, fail, read_modules

BUFFERS = re.compile(r'^(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+$')
INVERTERS = re.compile(r'^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$')
LATCHES = re.compile(r'^DLLx\d_ASAP7_75t_\w+$')
SCAN_FLOPS = re.compile(r'^SDFHx\d_ASAP7_75t_\w+$')
FLAVOURED = re.compile(r'^(\w+)_ASAP7_75t_(L|SL|R)$')
KIT_FILES = ('AO', 'OA', 'INVBUF', 'SIMPLE', 'SEQ')


class Nets:
    """Connectivity of one module at bit level, with assigns merged"""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(expand(left, module.ranges), expand(right, module.ranges)):
                self.join(a, b)
        self.loads = {}
        for master, name, connections in module.instances:
            for pin, expression in connections.items():
                bits = expand(expression, module.ranges)
                for index, bit in enumerate(bits):
                    self.loads.setdefault(self.find(bit), []).append(
                        (master, name, pin, len(bits) - 1 - index))
        self.port_of = {}
        for port in module.ports:
            bits = module.port_bits(port)
            for index, bit in enumerate(bits):
                self.port_of.setdefault(self.find(bit), []).append((port, len(bits) - 1 - index))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[bit] = root
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b


def next_stop(nets, outputs, start, scan_out, blocks):
    """From a chain net, through buffers, inverters and latches, to the one
    scan input, block scan pin or scan output that it feeds"""
    frontier = [(start, 0, ())]
    seen = set()
    stops = []
    while frontier:
        net, inversions, latches = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for port, bit in nets.port_of.get(net, []):
            if port == scan_out:
                stops.append(('out', None, bit, inversions, latches))
        for master, name, pin, bit in nets.loads.get(net, []):
            if BUFFERS.match(master) and pin == 'A':
                frontier.append((outputs[(name, 'Y')], inversions, latches))
            elif INVERTERS.match(master) and pin == 'A':
                frontier.append((outputs[(name, 'Y')], inversions + 1, latches))
            elif LATCHES.match(master) and pin == 'D':
                frontier.append((outputs[(name, 'Q')], inversions, latches + (name,)))
            elif SCAN_FLOPS.match(master) and pin == 'SI':
                stops.append(('flop', name, 0, inversions, latches))
            elif master in blocks and pin == blocks[master]['scan_in']:
                stops.append(('block', name, bit, inversions, latches))
    return stops


def plain(name):
    return name.lstrip('\\')


def output_pins(module):
    """Net of every output pin that the chain walk passes through"""
    found = {}
    for master, name, connections in module.instances:
        for pin in ('Y', 'Q', 'QN', 'scan_out'):
            if pin in connections and (pin != 'Y' or BUFFERS.match(master) or INVERTERS.match(master)):
                bits = expand(connections[pin], module.ranges)
                for index, bit in enumerate(bits):
                    key = (name, pin) if len(bits) == 1 and pin != 'scan_out' else (name, pin, len(bits) - 1 - index)
                    found[key] = bit
    return found


def trace(module, scan_in, scan_out, blocks):
    """Chains of a module: for each scan input bit, the flops in order, the
    inversions and the block chains passed, ending at a scan output bit"""
    nets = Nets(module)
    pins = output_pins(module)
    outputs = {key: nets.find(bit) for key, bit in pins.items()}
    flops = [name for master, name, _ in module.instances if SCAN_FLOPS.match(master)]
    others = sorted({master for master, _, _ in module.instances
                     if master.startswith('SDF') and not SCAN_FLOPS.match(master)})
    if others:
        fail(f'{module.name}: scan flops of unknown kind: {", ".join(others)}')
    visited = {}
    chains = []
    bits = module.port_bits(scan_in)
    for bit in range(len(bits)):
        net = nets.find(bits[len(bits) - 1 - bit])
        length, inversions, parts = 0, 0, []
        while True:
            stops = next_stop(nets, outputs, net, scan_out, blocks)
            if len(stops) != 1:
                where = ', '.join(f'{kind} {name or ""}[{b}]' for kind, name, b, _, _ in stops) or 'nothing'
                fail(f'{module.name} chain {bit}: after {length} flops the chain reaches {where}')
            kind, name, index, through, latches = stops[0]
            inversions += through
            parts += [f'latch {plain(latch)}' for latch in latches]
            if kind == 'out':
                if index != bit:
                    fail(f'{module.name}: the chain from {scan_in}[{bit}] ends at {scan_out}[{index}]')
                chains.append({'in': bit, 'out': index, 'length': length,
                               'invert': inversions % 2, 'parts': parts})
                break
            if kind == 'flop':
                if name in visited:
                    fail(f'{module.name}: flop {name} lies on chains {visited[name]} and {bit}')
                visited[name] = bit
                length += 1
                inversions += 1
                net = outputs[(name, 'QN')]
            else:
                master = next(m for m, n, _ in module.instances if n == name)
                block = blocks[master]['chains'][index]
                key = (name, index)
                if key in visited:
                    fail(f'{module.name}: chain {index} of {name} lies on chains {visited[key]} and {bit}')
                visited[key] = bit
                length += block['length']
                inversions += block['invert']
                parts.append(f'{plain(name)} chain {index}')
                net = outputs[(name, 'scan_out', block['out'])]
    missed = [name for name in flops if name not in visited]
    if missed:
        fail(f'{module.name}: {len(missed)} scan flops on no chain, such as {missed[0]}')
    for master, name, _ in module.instances:
        if master in blocks:
            for index in range(len(blocks[master]['chains'])):
                if (name, index) not in visited:
                    fail(f'{module.name}: chain {index} of {name} is on no chain of the top')
    return chains, len(flops)


def kit_ports(cells_dir):
    """Port directions of each RVT cell model of the kit"""
    ports = {}
    for group in KIT_FILES:
        names = [n for n in os.listdir(cells_dir) if n.startswith(f'asap7sc7p5t_{group}_RVT')]
        for file_name in names:
            text = open(os.path.join(cells_dir, file_name)).read()
            for match in re.finditer(r'\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S):
                ports[match.group(1)] = module_directions(match.group(2), match.group(3))
    return ports


def module_directions(header, body):
    order = [p.strip() for p in header.split(',') if p.strip()]
    directions = {}
    for kind, names in re.findall(r'\b(input|output)\s+(?:logic\s+)?([\w\s,]+);', body):
        for name in names.split(','):
            directions[name.strip()] = kind
    return [(name, directions[name]) for name in order]


def model_ports(path):
    """Ports of each module of an ANSI-style model file"""
    text = open(path).read()
    found = {}
    for match in re.finditer(r'\bmodule\s+(\w+)\s*\((.*?)\);', text, re.S):
        ports = []
        for entry in match.group(2).split(','):
            words = entry.split()
            ports.append((words[-1], words[0]))
        found[match.group(1)] = ports
    return found


def aliases(masters, kit, models):
    """A module for each used L or SL cell that instantiates the RVT model"""
    lines = []
    for master in sorted(masters):
        flavoured = FLAVOURED.match(master)
        if not flavoured:
            fail(f'cell {master} is not of the kit')
        rvt = f'{flavoured.group(1)}_ASAP7_75t_R'
        if master in models:
            continue
        ports = kit.get(rvt)
        if ports is None:
            fail(f'cell {master} has no model; add one with --models')
        if flavoured.group(2) == 'R':
            continue
        names = ', '.join(name for name, _ in ports)
        lines.append(f'module {master} ({names});')
        for name, kind in ports:
            lines.append(f'  {kind} {name};')
        connections = ', '.join(f'.{name}({name})' for name, _ in ports)
        lines.append(f'  {rvt} model ({connections});')
        lines.append('endmodule\n')
    return '\n'.join(lines)


def bench(module, chains, clocks, scan_en, scan_in, scan_out):
    width = module.port_width(scan_in)
    by_in = sorted(chains, key=lambda chain: chain['in'])
    longest = max(chain['length'] for chain in chains)
    cycles = longest + 256
    lengths = ', '.join(str(chain['length']) for chain in by_in)
    inverts = ', '.join(str(chain['invert']) for chain in by_in)
    inputs = [p for p in module.ports if module.directions.get(p) == 'input'
              and p not in clocks and p not in (scan_en, scan_in)]
    lines = [f'// Scan shift bench for {module.name}, written by scripts/scan_shift.py',
             '`timescale 1ns/1ps',
             'module scan_shift_tb;',
             f'  localparam int CHAINS = {width};',
             f'  localparam int CYCLES = {cycles};',
             f'  localparam int LENGTH [CHAINS] = \'{{{lengths}}};',
             f'  localparam bit INVERT [CHAINS] = \'{{{inverts}}};',
             '',
             '  logic clock = 1\'b0;',
             '  logic [CHAINS-1:0] scan_in;',
             '  wire  [CHAINS-1:0] scan_out;',
             '  logic [CHAINS-1:0] sent [CYCLES];',
             '  int errors = 0;',
             '  int checked [CHAINS];']
    for port in inputs:
        size = module.port_width(port)
        lines.append(f'  logic [{size - 1}:0] {port};')
    connections = [f'.{clock}(clock)' for clock in clocks]
    connections += [f'.{scan_en}(1\'b1)', f'.{scan_in}(scan_in)', f'.{scan_out}(scan_out)']
    connections += [f'.{port}({port})' for port in inputs]
    lines += ['',
              f'  {module.name} dut (',
              '    ' + ',\n    '.join(connections),
              '  );',
              '',
              '  always #0.5 clock = ~clock;',
              '',
              '  // Inputs change after the falling edge, scan_out is read before it',
              '  initial begin',
              '    for (int chain = 0; chain < CHAINS; chain++) checked[chain] = 0;',
              '    for (int cycle = 0; cycle < CYCLES; cycle++) begin']
    lines.append(f'      scan_in = {width}\'($urandom());')
    for port in inputs:
        size = module.port_width(port)
        words = ', '.join('$urandom()' for _ in range((size + 31) // 32))
        lines.append(f'      {port} = {size}\'({{{words}}});')
    lines += ['      sent[cycle] = scan_in;',
              '      @(posedge clock);',
              '      @(negedge clock);',
              '      for (int chain = 0; chain < CHAINS; chain++) begin',
              '        if (cycle + 1 >= LENGTH[chain]) begin',
              '          logic expected;',
              '          expected = sent[cycle + 1 - LENGTH[chain]][chain] ^ INVERT[chain];',
              '          checked[chain]++;',
              '          if (scan_out[chain] !== expected) begin',
              '            errors++;',
              '            if (errors <= 20)',
              '              $display("MISMATCH chain %0d cycle %0d: scan_out = %b, expected %b",',
              '                       chain, cycle, scan_out[chain], expected);',
              '          end',
              '        end',
              '      end',
              '    end',
              '    for (int chain = 0; chain < CHAINS; chain++) begin',
              '      $display("chain %0d: %0d flops, %0s, %0d bits checked", chain,',
              '               LENGTH[chain], INVERT[chain] ? "inverting" : "not inverting", checked[chain]);',
              '      if (checked[chain] < 256) errors++;',
              '    end',
              '    if (errors == 0) $display("SCAN SHIFT PASS");',
              '    else $error("SCAN SHIFT FAIL: %0d errors", errors);',
              '    $finish;',
              '  end',
              '',
              'endmodule']
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--block', action='append', default=[])
    parser.add_argument('--out', required=True)
    parser.add_argument('--cells', required=True)
    parser.add_argument('--models', action='append', default=[])
    parser.add_argument('--macro', action='append', default=[])
    parser.add_argument('--clock', action='append', default=[])
    parser.add_argument('--scan-en', default='scan_en')
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Blocks first, so that the top's walk can pass through their chains
    blocks = {}
    texts = []
    masters = set()
    report = []
    for entry in arguments.block:
        name, path = entry.split('=', 1)
        module = read_modules(path, keep_text=True).get(name) or fail(f'{path} holds no {name}')
        chains, flops = trace(module, arguments.scan_in, arguments.scan_out, {})
        blocks[name] = {'scan_in': arguments.scan_in,
                        'chains': {chain['in']: chain for chain in chains}}
        texts.append(module.text)
        masters |= {master for master, _, _ in module.instances}
        report.append(f'{name}: {flops} scan flops, {module.physical} fill and tap cells left out')
        report += [f'  chain {c["in"]} -> scan_out[{c["out"]}]: {c["length"]} flops, '
                   f'{"inverting" if c["invert"] else "not inverting"}' for c in chains]

    module = read_modules(arguments.netlist, keep_text=True).get(arguments.top) \
        or fail(f'{arguments.netlist} holds no {arguments.top}')
    chains, flops = trace(module, arguments.scan_in, arguments.scan_out, blocks)
    texts.append(module.text)
    masters |= {master for master, _, _ in module.instances}
    report.append(f'{module.name}: {flops} scan flops of its own, {module.physical} fill and tap cells left out')
    report += [f'  chain {c["in"]} -> scan_out[{c["out"]}]: {c["length"]} flops, '
               f'{"inverting" if c["invert"] else "not inverting"}'
               + (f', through {", ".join(c["parts"])}' if c['parts'] else '') for c in chains]

    # Cell models: the kit's RVT ones, and the project's for any cell without one
    macros = {}
    for path in arguments.macro:
        macros.update(model_ports(path))
    models = {}
    for path in arguments.models:
        models.update(model_ports(path))
    cells = masters - set(blocks) - set(macros)
    kit = kit_ports(arguments.cells)
    with open(os.path.join(arguments.out, 'aliases.v'), 'w') as output:
        output.write('// Cell flavours as the RVT models, written by scripts/scan_shift.py\n')
        output.write('`timescale 1ns/1ps\n')
        output.write(aliases(cells, kit, models))
    with open(os.path.join(arguments.out, 'netlist.v'), 'w') as output:
        output.write('`timescale 1ns/1ps\n')
        output.write('\n'.join(texts))
    with open(os.path.join(arguments.out, 'scan_shift_tb.sv'), 'w') as output:
        output.write(bench(module, chains, arguments.clock, arguments.scan_en,
                           arguments.scan_in, arguments.scan_out))
    used = sorted({f'asap7sc7p5t_{group}_RVT' for group in KIT_FILES})
    kit_files = sorted(os.path.join(arguments.cells, n) for n in os.listdir(arguments.cells)
                       if any(n.startswith(prefix) for prefix in used))
    with open(os.path.join(arguments.out, 'files.f'), 'w') as output:
        for path in kit_files + [os.path.abspath(p) for p in arguments.models + arguments.macro]:
            output.write(path + '\n')
        for name in ('aliases.v', 'netlist.v', 'scan_shift_tb.sv'):
            output.write(os.path.abspath(os.path.join(arguments.out, name)) + '\n')
    with open(os.path.join(arguments.out, 'chains.txt'), 'w') as output:
        output.write('\n'.join(report) + '\n')
    print('\n'.join(report))


if __name__ == '__main__':
    main()

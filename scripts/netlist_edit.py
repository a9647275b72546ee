#!/usr/bin/env python3
"""Copy of a flat netlist with output ports made internal, pin bits tied or
cells renamed"""

import argparse
import re

from gate_netlist import closing, expand, fail, spell


# An output port becomes an internal wire, so its driver stays in place
def remove_port(text, name):
    header = re.search(r'\bmodule\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S)
    ports = [port.strip() for port in header.group(2).split(',')]
    if name not in ports:
        fail(f'port {name} is not in the module header')
    ports.remove(name)
    text = text[:header.start(2)] + ',\n    '.join(ports) + text[header.end(2):]
    pattern = r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?' + re.escape(name) + r'\s*;)'
    text, count = re.subn(pattern, r'\1wire\2', text, count=1, flags=re.M)
    if count != 1:
        fail(f'no output declaration for {name}')
    return text


def ranges_of(text):
    pattern = r'^\s*(?:wire|input|output|inout)\s+\[(\d+):(\d+)\]\s+(\\\S+|\w+)\s*;'
    return {match.group(3): (int(match.group(1)), int(match.group(2)))
            for match in re.finditer(pattern, text, re.M)}


def tie(text, target):
    match = re.fullmatch(r'(.+)/(\w+)\[(\d+)\]=([01])', target)
    if not match:
        fail(f'cannot read the tie {target}')
    instance, pin, bit, value = match.group(1), match.group(2), int(match.group(3)), match.group(4)
    found = None
    for name in ('\\' + instance, instance):
        found = re.search(r'^\s*\S+\s+' + re.escape(name) + r'\s*\(', text, re.M)
        if found:
            break
    if not found:
        fail(f'instance {instance} not found')
    end = closing(text, found.end() - 1)
    body = text[found.start():end]
    connection = re.search(r'\.' + pin + r'\s*\(', body)
    if not connection:
        fail(f'pin {pin} of {instance} is not connected')
    close = closing(body, connection.end() - 1)
    bits = expand(body[connection.end():close - 1], ranges_of(text))
    if bit >= len(bits):
        fail(f'{instance}/{pin} has {len(bits)} bits')
    position = len(bits) - 1 - bit
    print(f"{instance}/{pin}[{bit}]: {bits[position]} replaced by 1'b{value}")
    bits[position] = f"1'b{value}"
    replaced = body[:connection.end()] + '{' + ', '.join(spell(b) for b in bits) + '}' + body[close - 1:]
    return text[:found.start()] + replaced + text[end:]


# A cell takes another name, as a map between two netlists gives it
def rename(text, pair):
    old, separator, new = pair.partition('=')
    if not separator or not old or not new:
        fail(f'cannot read the rename {pair}')
    found = None
    for name in ('\\' + old, old):
        found = re.search(r'^(\s*\S+\s+)' + re.escape(name) + r'(\s*\()', text, re.M)
        if found:
            break
    if not found:
        fail(f'no cell named {old}')
    spelled = new if re.fullmatch(r'[A-Za-z_]\w*', new) else '\\' + new + ' '
    return text[:found.end(1)] + spelled + text[found.start(2):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--remove-port', action='append', default=[])
    parser.add_argument('--tie', action='append', default=[])
    parser.add_argument('--rename', action='append', default=[], metavar='OLD=NEW')
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    for name in arguments.remove_port:
        text = remove_port(text, name)
    for target in arguments.tie:
        text = tie(text, target)
    for pair in arguments.rename:
        text = rename(text, pair)
    with open(arguments.output, 'w') as output:
        output.write(text)


if __name__ == '__main__':
    main()

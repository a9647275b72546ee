#!/usr/bin/env python3
"""Compares two DEFs of one block net by net: everything but the listed nets' wiring must be equal,
and each tapped net must keep every wiring element it had."""

import argparse
import re
import sys
from collections import Counter


def read_net_list(path):
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                names.append(line)
    if not names:
        sys.exit(f"FAIL {path} names no net")
    return sorted(set(names))


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def sections(lines):
    """(keyword, header line, END line) of each counted section"""
    index = 0
    while index < len(lines):
        match = re.match(r"^([A-Z]+) (\d+) ;", lines[index])
        if match:
            keyword = match.group(1)
            for end in range(index + 1, len(lines)):
                if lines[end].startswith("END " + keyword):
                    yield keyword, index, end
                    index = end
                    break
            else:
                sys.exit(f"FAIL section {keyword} has no END")
        index += 1


def statements(lines, first, last):
    """(name, first line, one past the last line) of each '- NAME ... ;'
    statement of a section"""
    index = first + 1
    while index < last:
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        if not line.lstrip().startswith("- "):
            sys.exit(f"FAIL line {index + 1} starts no statement: {line[:80]}")
        name = line.split()[1]
        stop = index
        while not lines[stop].rstrip().endswith(";"):
            stop += 1
            if stop >= last:
                sys.exit(f"FAIL statement {name} has no end")
        yield name, index, stop + 1
        index = stop + 1


def connections(text):
    """Instance and pin pairs of a net statement, ahead of its first '+'"""
    head = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def net_statements(lines):
    found = {}
    for keyword, first, last in sections(lines):
        if keyword != "NETS":
            continue
        for name, start, stop in statements(lines, first, last):
            if name in found:
                sys.exit(f"FAIL net {name} appears twice")
            found[name] = (start, stop)
        return found
    sys.exit("FAIL no NETS section")


def wiring(text):
    """Properties and wiring of a net statement, in an order-free form: each
    path element after ROUTED, FIXED, COVER or NEW with '*' resolved."""
    parts = text.rstrip().rstrip(";").split(" + ")[1:]
    properties = []
    paths = Counter()
    for part in parts:
        words = part.split()
        if not words:
            continue
        if words[0] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            properties.append(" ".join(words))
            continue
        kind = words[0]
        for path in re.split(r"\bNEW\b", " ".join(words[1:])):
            tokens = path.split()
            resolved = [kind]
            last = [None, None]
            index = 0
            while index < len(tokens):
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if resolved[-1] in ("RECT", "VIRTUAL") or len(values) > 3:
                        resolved.append("(" + " ".join(values) + ")")
                    else:
                        point = [last[axis] if values[axis] == "*" else values[axis] for axis in (0, 1)]
                        last = point
                        resolved.append("(" + " ".join(point + values[2:]) + ")")
                    index = close + 1
                else:
                    resolved.append(tokens[index])
                    index += 1
            paths[" ".join(resolved)] += 1
    return sorted(properties), paths


def section_items(lines):
    """Statements of every section but NETS as counted texts, by section"""
    items = {}
    for keyword, first, last in sections(lines):
        if keyword == "NETS":
            continue
        texts = Counter()
        for name, start, stop in statements(lines, first, last):
            texts[" ".join(" ".join(lines[start:stop]).split())] += 1
        items[keyword] = texts
    return items


def top_lines(lines):
    """Lines outside every section (design, die, rows, tracks)"""
    inside = set()
    for _, first, last in sections(lines):
        inside.update(range(first, last + 1))
    return Counter(line.strip() for index, line in enumerate(lines)
                   if index not in inside and line.strip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before routing (the edited design)")
    parser.add_argument("result", help="DEF after routing")
    parser.add_argument("nets", help="changed nets, one a line")
    parser.add_argument("--tapped", help="changed nets that only gained pins and kept their wiring, one a line")
    parser.add_argument("--limit", type=int, default=50, help="differences listed per kind")
    args = parser.parse_args()

    changed = set(read_net_list(args.nets))
    tapped = set(read_net_list(args.tapped)) if args.tapped else set()
    if tapped - changed:
        sys.exit(f"FAIL tapped nets not in the change list: {' '.join(sorted(tapped - changed))}")
    start = read_lines(args.start)
    result = read_lines(args.result)
    differences = []

    # Die, rows and tracks
    before, after = top_lines(start), top_lines(result)
    for line in (before - after) + (after - before):
        differences.append(("design", f"line only in one file: {line[:100]}"))

    # Components, pins, supply nets, blockages, regions and groups
    # The result may hold vias that the start lacks, never fewer.
    before, after = section_items(start), section_items(result)
    for keyword in sorted(set(before) | set(after)):
        lost = before.get(keyword, Counter()) - after.get(keyword, Counter())
        gained = after.get(keyword, Counter()) - before.get(keyword, Counter())
        if keyword == "VIAS":
            gained = Counter()
        for text in lost:
            differences.append((keyword, f"changed or missing in the result: {text[:120]}"))
        for text in gained:
            differences.append((keyword, f"new in the result: {text[:120]}"))

    # Nets
    start_nets = net_statements(start)
    result_nets = net_statements(result)
    held = 0
    kept = 0
    for name in sorted(set(start_nets) | set(result_nets)):
        if name not in result_nets or name not in start_nets:
            differences.append(("NETS", f"{name}: only in the {'start' if name in start_nets else 'result'}"))
            continue
        before = " ".join(start[slice(*start_nets[name])])
        after = " ".join(result[slice(*result_nets[name])])
        if connections(before) != connections(after):
            differences.append(("NETS", f"{name}: pins differ"))
            continue
        if name in tapped:
            properties_before, paths_before = wiring(before)
            properties_after, paths_after = wiring(after)
            lost = sum((paths_before - paths_after).values())
            if properties_before != properties_after:
                differences.append(("TAPPED", f"{name}: properties differ"))
            elif lost:
                differences.append(("TAPPED", f"{name}: {lost} of {sum(paths_before.values())} old wiring "
                                    f"elements missing"))
            else:
                kept += 1
            continue
        if name in changed:
            continue
        held += 1
        if before == after:
            continue
        properties_before, paths_before = wiring(before)
        properties_after, paths_after = wiring(after)
        if properties_before != properties_after:
            differences.append(("NETS", f"{name}: properties differ"))
        elif paths_before != paths_after:
            lost = sum((paths_before - paths_after).values())
            gained = sum((paths_after - paths_before).values())
            differences.append(("NETS", f"{name}: wiring differs ({lost} elements lost, {gained} new)"))

    print(f"held nets compared: {held}, changed nets skipped: {len(changed) - len(tapped)}, "
          f"tapped nets with every old wiring element kept: {kept} of {len(tapped)}")
    shown = Counter()
    for kind, text in differences:
        shown[kind] += 1
        if shown[kind] <= args.limit:
            print(f"DIFF {kind} {text}")
    for kind, count in shown.items():
        if count > args.limit:
            print(f"DIFF {kind}: {count - args.limit} more")
    if differences:
        print(f"FAIL {len(differences)} differences between {args.start} and {args.result}")
        sys.exit(1)
    print(f"PASS every held net, component, pin and supply wire of {args.start} is unchanged"
          + (", and every tapped net keeps its old wiring" if tapped else ""))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""A final DEF's die area, rows, pins and pin order against the footprint DEF."""

import argparse
import re
import sys

# Offsets of a pin shape in each orientation
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}
SHAPES = ("LAYER", "POLYGON", "VIA")
PLACEMENTS = ("FIXED", "PLACED", "COVER")
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
              "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS",
            "GROUPS"}
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class DefError(Exception):
    pass


def points(text):
    return [(int(x), int(y)) for x, y in POINT.findall(text)]


# One pin statement as direction, use and ports, each port its shapes and placement
def read_pin(text):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    name = tokens[1]
    pin = {"direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"pin {name}: {tokens[index]} not understood")
        keyword = tokens[index + 1]
        end = index + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        words = tokens[index + 2:end]
        if keyword == "PORT" or keyword in SHAPES + PLACEMENTS and port is None:
            port = []
            pin["ports"].append(port)
        if keyword in SHAPES:
            port.append((keyword, " ".join(words)))
        elif keyword in PLACEMENTS:
            if len(points(" ".join(words))) != 1 or words[-1] not in ORIENT:
                raise DefError(f"pin {name}: placement {' '.join(words)} not understood")
            port.append(("at", " ".join(words)))
        elif keyword == "DIRECTION":
            pin["direction"] = words[0]
        elif keyword == "USE":
            pin["use"] = words[0]
        elif keyword not in ("NET", "SPECIAL", "PORT"):
            raise DefError(f"pin {name}: {keyword} not understood")
        index = end
    pin["ports"] = sorted(tuple(sorted(port)) for port in pin["ports"])
    return name, pin


# Design, units, die area, rows and pins of a DEF; every other section is skipped
def read_def(path):
    layout = {"design": None, "units": None, "die": None, "rows": [], "pins": {}}
    declared = None
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section == "PINS":
                if words[:2] == ["END", "PINS"]:
                    section = None
                    continue
                statement += line
                if statement.rstrip().endswith(";"):
                    name, pin = read_pin(statement.rstrip()[:-1])
                    layout["pins"][name] = pin
                    statement = ""
                continue
            if section:
                if words[:2] == ["END", section]:
                    section = None
                continue
            statement += line
            if not statement.rstrip().endswith(";") and words[:2] != ["END", "DESIGN"]:
                continue
            head = statement.split()
            if head[0] == "DESIGN":
                layout["design"] = head[1]
            elif head[0] == "UNITS":
                layout["units"] = head[3]
            elif head[0] == "DIEAREA":
                layout["die"] = points(statement)
            elif head[0] == "ROW":
                layout["rows"].append(tuple(head[2:-1]))
            elif head[0] == "PINS":
                section = "PINS"
                declared = int(head[1])
            elif head[:2] == ["END", "DESIGN"]:
                break
            elif head[0] in SECTIONS:
                section = head[0]
            elif head[0] not in STATEMENTS:
                raise DefError(f"{path}: statement {head[0]} not understood")
            statement = ""
        else:
            raise DefError(f"{path}: no END DESIGN")
    for key in ("design", "units", "die"):
        if not layout[key]:
            raise DefError(f"{path}: no {key.upper()}")
    if not layout["rows"]:
        raise DefError(f"{path}: no ROW")
    if declared != len(layout["pins"]):
        raise DefError(f"{path}: PINS declares {declared} pins, {len(layout['pins'])} read")
    return layout


# Absolute box of every shape of a pin
def pin_box(pin):
    boxes = []
    for port in pin["ports"]:
        at = [value for kind, value in port if kind == "at"]
        if len(at) != 1:
            raise DefError("a pin port without exactly one placement")
        (x0, y0), = points(at[0])
        orient = at[0].split()[-1]
        for kind, value in port:
            if kind == "at":
                continue
            for x, y in points(value):
                dx, dy = ORIENT[orient](x, y)
                boxes.append((x0 + dx, y0 + dy))
    xs = [x for x, _ in boxes]
    ys = [y for _, y in boxes]
    return min(xs), min(ys), max(xs), max(ys)


# Signal pins by die edge, in order along it (west and east by y, south and north by x)
def pin_order(layout):
    die = layout["die"]
    left = min(x for x, _ in die)
    right = max(x for x, _ in die)
    bottom = min(y for _, y in die)
    top = max(y for _, y in die)
    edges = {}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x0, y0, x1, y1 = pin_box(pin)
        touched = [edge for edge, hit in (("west", x0 == left), ("east", x1 == right),
                                          ("south", y0 == bottom), ("north", y1 == top)) if hit]
        edge = touched[0] if len(touched) == 1 else "none"
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        edges.setdefault(edge, []).append((along, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def describe(pin):
    return (f"{pin['direction']} {pin['use']}, "
            + "; ".join(" ".join(f"{kind} {value}" for kind, value in port) for port in pin["ports"]))


def compare(contract, final):
    results = []

    header = [f"{key} {final[key]}, footprint {contract[key]}" for key in ("design", "units")
              if final[key] != contract[key]]
    results.append(("design", not header, "; ".join(header)
                    or f"{final['design']}, {final['units']} database units a micron"))

    die = " ".join(f"( {x} {y} )" for x, y in final["die"])
    if final["die"] != contract["die"]:
        die += ", footprint " + " ".join(f"( {x} {y} )" for x, y in contract["die"])
    results.append(("die_area", final["die"] == contract["die"], die))

    rows = set(final["rows"])
    expected = set(contract["rows"])
    extra = sorted(rows - expected)
    missing = sorted(expected - rows)
    text = f"{len(final['rows'])} rows"
    if missing:
        text += f", {len(missing)} of the footprint's missing (first {' '.join(missing[0])})"
    if extra:
        text += f", {len(extra)} not in the footprint (first {' '.join(extra[0])})"
    results.append(("rows", not extra and not missing, text))

    names = set(final["pins"])
    expected = set(contract["pins"])
    problems = [f"missing {name}" for name in sorted(expected - names)]
    problems += [f"not in the footprint {name}" for name in sorted(names - expected)]
    for name in sorted(names & expected):
        if final["pins"][name] != contract["pins"][name]:
            problems.append(f"{name} is {describe(final['pins'][name])}; footprint "
                            f"{describe(contract['pins'][name])}")
    results.append(("pins", not problems, f"{len(problems)} differ: " + " | ".join(problems[:5])
                    if problems else f"{len(names)} pins with direction, use, layers, shapes, "
                                     f"placement and orientation"))

    order = pin_order(final)
    expected = pin_order(contract)
    for edge in sorted(set(order) | set(expected)):
        have = order.get(edge, [])
        want = expected.get(edge, [])
        if have == want:
            results.append((f"pin_order {edge}", True, f"{len(have)} pins, {have[0]} to {have[-1]}"))
        else:
            first = next(index for index in range(max(len(have), len(want)))
                         if index >= len(have) or index >= len(want) or have[index] != want[index])
            results.append((f"pin_order {edge}", False,
                            f"{len(have)} pins, footprint {len(want)}; position {first + 1} holds "
                            f"{have[first] if first < len(have) else 'nothing'}, footprint "
                            f"{want[first] if first < len(want) else 'nothing'}"))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--footprint", required=True, help="footprint DEF of the level")
    parser.add_argument("--def", dest="final", required=True, help="final DEF to check")
    args = parser.parse_args()
    try:
        results = compare(read_def(args.footprint), read_def(args.final))
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL read: {error}")
        return 1
    for item, passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")
    failed = sum(not passed for _, passed, _ in results)
    print(f"{'FOOTPRINT PASS' if not failed else 'FOOTPRINT FAIL'} {args.final}: "
          f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""The top's abstract against its keep-out, supply pins and pin edges."""

import argparse
import re
import sys

KEEPOUT_UM = 40.0
KEEPOUT_LAYERS = re.compile(r"M[1-7]|V[1-6]")
SUPPLY_LAYER = "M9"
EDGES = [
    (re.compile(r"(req|hit)_\w+(\[\d+\])?|core_clk|core_rst_n"), "west", {"M4", "M6"}),
    (re.compile(r"ring_\w+(\[\d+\])?"), "north", {"M7"}),
    (re.compile(r"scan_(en|in|out)(\[\d+\])?"), "south", {"M7"}),
]


# Pins with their use and shapes, and the obstructions, of one macro
def read_abstract(path):
    size = None
    pins = {}
    obstructions = []
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "shapes": []}
                section = "pin"
            elif words[0] == "USE" and section == "pin":
                pins[pin]["use"] = words[1]
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                section = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pins[pin]["shapes"].append((layer, box))
                elif section == "obs":
                    obstructions.append((layer, box))
                else:
                    raise ValueError(f"{path}:{number}: RECT outside a pin or OBS")
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins, obstructions


def overlaps(box, other):
    return box[2] > other[0] and box[0] < other[2] and box[3] > other[1] and box[1] < other[3]


def on_edge(box, edge, size):
    width, height = size
    return {"west": box[0] == 0, "east": box[2] == width,
            "south": box[1] == 0, "north": box[3] == height}[edge]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    arguments = parser.parse_args()

    size, pins, obstructions = read_abstract(arguments.lef)
    keepout = (size[0] - KEEPOUT_UM, size[1] - KEEPOUT_UM, size[0], size[1])
    faults = []

    # Keep-out
    for layer, box in obstructions:
        if KEEPOUT_LAYERS.fullmatch(layer) and overlaps(box, keepout):
            faults.append(f"obstruction on {layer} at {box} lies in the keep-out")
    for name, pin in pins.items():
        for layer, box in pin["shapes"]:
            if KEEPOUT_LAYERS.fullmatch(layer) and overlaps(box, keepout):
                faults.append(f"pin {name} on {layer} at {box} lies in the keep-out")

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            faults.append(f"no supply pin {name}")
            continue
        if pin["use"] != use:
            faults.append(f"{name} has USE {pin['use']}, not {use}")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            faults.append(f"{name} has shapes on {', '.join(layers) or 'no layer'}, not on {SUPPLY_LAYER} alone")

    # Signal pins on their edges and layers
    signals = 0
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signals += 1
        rule = [(edge, layers) for pattern, edge, layers in EDGES if pattern.fullmatch(name)]
        if not rule:
            faults.append(f"pin {name} has no edge in the check")
            continue
        edge, layers = rule[0]
        if not any(layer in layers and on_edge(box, edge, size) for layer, box in pin["shapes"]):
            faults.append(f"pin {name} has no shape on the {edge} edge on {' or '.join(sorted(layers))}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAILED {arguments.lef}: {len(faults)} faults")
        return 1
    print(f"PASS {arguments.lef}: keep-out free on M1 to M7, VDD and VSS on {SUPPLY_LAYER}, "
          f"{signals} signal pins on their edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())

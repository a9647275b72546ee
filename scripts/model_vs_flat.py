#!/usr/bin/env python3
"""Boundary arcs of the lane's and the top's timing models against flat timing."""

import argparse
import csv
import re
import sys
from pathlib import Path

LANE_GROUPS = [
    ("dispatch", r"disp_valid|disp_data\[\d+\]"),
    ("configuration", r"cfg_tolerance\[\d+\]"),
    ("dispatch credit", r"disp_open\[\d+\]"),
    ("return", r"ret_valid|ret_data\[\d+\]"),
]
TOP_GROUPS = [
    ("request", r"req_valid|req_last|req_data\[\d+\]"),
    ("hit ready", r"hit_ready"),
    ("ring in", r"ring_in_valid|ring_in_data\[\d+\]"),
    ("request ready", r"req_ready"),
    ("hit", r"hit_valid|hit_data\[\d+\]"),
    ("ring out", r"ring_out_valid|ring_out_data\[\d+\]"),
]
ARC_NAMES = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "clock to output (late)",
    ("output", "min"): "clock to output (early)",
}


# Liberty groups as nested lists of (name, arguments, attributes, subgroups)
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(name, arguments):
        nonlocal position
        attributes = {}
        children = []
        while tokens[position] != "}":
            key = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[key] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                values = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    children.append(group(key, values))
                else:
                    attributes.setdefault(key, values)
                    if tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unparsed Liberty near {key} {tokens[position]}")
        position += 1
        return (name, arguments, attributes, children)

    if tokens[0] != "library":
        raise ValueError("not a Liberty library")
    position = 5
    return group("library", tokens[2:3])


def numbers(values):
    return [[float(item) for item in row.split(",")] for row in values]


def table_value(table, templates, first, second):
    name, arguments, attributes, _ = table
    template = templates[arguments[0]]
    index_1 = attributes.get("index_1", template.get("index_1"))
    index_2 = attributes.get("index_2", template.get("index_2"))
    values = numbers(attributes["values"])
    points = {"input_net_transition": first, "related_pin_transition": first,
              "constrained_pin_transition": second, "total_output_net_capacitance": second}
    axis_1 = [float(item) for item in index_1[0].split(",")]
    point_1 = points[template["variable_1"]]
    if index_2 is None:
        return interpolate(axis_1, values[0], point_1)
    axis_2 = [float(item) for item in index_2[0].split(",")]
    point_2 = points[template["variable_2"]]
    rows = [interpolate(axis_2, row, point_2) for row in values]
    return interpolate(axis_1, rows, point_1)


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (point - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])
    raise ValueError("empty axis")


# Model values of the top's ports: constraints at zero slews, and delays at
# a clock slew of zero into the pin's own capacitance and the constraints'
# load. The model's delays carry no derate, which the chip's timer puts on
# them as on any cell, so the same derates are put on here.
def top_model_values(path, load, derates):
    library = parse_liberty(Path(path).read_text())
    templates = {}
    for name, arguments, attributes, _ in library[3]:
        if name == "lu_table_template":
            templates[arguments[0]] = {key: value for key, value in attributes.items()}
    pins = {}

    def walk(node):
        name, arguments, attributes, children = node
        if name == "pin":
            pins[arguments[0]] = node
        for child in children:
            walk(child)

    walk(library)
    values = {}
    for pin, (_, _, attributes, children) in pins.items():
        for timing in children:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type", "combinational")
            early = "sdf_cond" in timing[2]
            for table in timing[3]:
                transition = "rise" if "rise" in table[0] else "fall"
                if kind in ("setup_rising", "hold_rising") and table[0].endswith("_constraint"):
                    delay = "max" if kind == "setup_rising" else "min"
                    values[(pin, delay, transition)] = table_value(table, templates, 0.0, 0.0)
                elif kind == "rising_edge" and table[0] in ("cell_rise", "cell_fall"):
                    delay = "min" if early else "max"
                    total = float(attributes["capacitance"]) + load
                    values[(pin, delay, transition)] = derates[delay] * table_value(table, templates, 0.0, total)
    return values


def read_arcs(path):
    arcs = {}
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            kind, pin, direction, delay, transition, value, model, top_pin = row
            arcs[(pin, delay, transition)] = {
                "kind": kind, "direction": direction, "value": float(value),
                "model": None if model == "-" else float(model), "top_pin": top_pin}
    return arcs


def derates(sdc):
    text = Path(sdc).read_text()
    found = {}
    for side, delay in (("late", "max"), ("early", "min")):
        values = re.findall(rf"^set_timing_derate -{side} -cell_delay (\S+)\s*$", text, flags=re.M)
        if len(values) != 1:
            raise ValueError(f"expected one {side} cell derate for the whole design in {sdc}, found {values}")
        found[delay] = float(values[0])
    return found


def uncertainties(sdc):
    text = Path(sdc).read_text()
    found = {}
    for side in ("setup", "hold"):
        values = set(re.findall(rf"set_clock_uncertainty -{side} (\S+)", text))
        if len(values) != 1:
            raise ValueError(f"expected one {side} uncertainty for every clock in {sdc}, found {values}")
        found[side] = float(values.pop())
    return found


def group_of(pin, groups):
    for name, pattern in groups:
        if re.fullmatch(pattern, pin):
            return name
    raise ValueError(f"{pin} is in no port group")


# One row for each group, arc and corner: the pin and transition with the
# largest difference, and the mean difference over the group
def rows_for(compared, groups):
    rows = []
    keys = sorted({(entry["group"], entry["arc"]) for entry in compared},
                  key=lambda key: ([name for name, _ in groups].index(key[0]), key[1]))
    for group, arc in keys:
        for corner in ("SS", "FF"):
            entries = [entry for entry in compared
                       if entry["group"] == group and entry["arc"] == arc and entry["corner"] == corner]
            if not entries:
                continue
            worst = max(entries, key=lambda entry: abs(entry["flat"] - entry["model"]))
            mean = sum(entry["flat"] - entry["model"] for entry in entries) / len(entries)
            rows.append([group, arc, corner, str(len(entries)), f"{worst['pin']} {worst['transition']}",
                         f"{worst['model']:.1f}", f"{worst['flat']:.1f}",
                         f"{worst['flat'] - worst['model']:+.1f}", f"{mean:+.1f}"])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-model", nargs=2, metavar=("SS", "FF"), required=True)
    parser.add_argument("--flat", nargs=2, metavar=("SS", "FF"), required=True)
    parser.add_argument("--top-model", nargs=2, metavar=("SS", "FF"), required=True)
    parser.add_argument("--sdc", required=True, help="the constraints of the flat runs")
    parser.add_argument("--load", type=float, default=4.0, help="output load, fF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    margin = uncertainties(arguments.sdc)
    cell_derates = derates(arguments.sdc)
    lane, top, problems = [], [], []
    for corner, lane_path, flat_path, top_path in zip(("SS", "FF"), arguments.lane_model,
                                                      arguments.flat, arguments.top_model):
        model = read_arcs(lane_path)
        flat = read_arcs(flat_path)
        top_model = top_model_values(top_path, arguments.load, cell_derates)
        for key, flat_arc in flat.items():
            pin, delay, transition = key
            arc = ARC_NAMES[(flat_arc["direction"], delay)]
            if flat_arc["kind"] == "lane":
                if key not in model:
                    problems.append(f"{pin} {delay} {transition} at {corner}: no arc with the model")
                    continue
                model_arc = model[key]
                if model_arc["top_pin"] != flat_arc["top_pin"] or model_arc["model"] is None:
                    problems.append(f"{pin} {delay} {transition} at {corner}: the paths meet the top at "
                                    f"{model_arc['top_pin']} and {flat_arc['top_pin']}")
                    continue
                shift = flat_arc["value"] - model_arc["value"]
                if flat_arc["direction"] == "input" and delay == "max":
                    shift = -shift
                lane.append({"group": group_of(pin.split("/", 1)[1], LANE_GROUPS), "arc": arc,
                             "corner": corner, "pin": pin, "transition": transition,
                             "model": model_arc["model"], "flat": model_arc["model"] + shift})
            else:
                if key not in top_model:
                    problems.append(f"{pin} {delay} {transition} at {corner}: no arc in the top's model")
                    continue
                value = flat_arc["value"]
                if flat_arc["direction"] == "input":
                    value = -value - margin["setup"] if delay == "max" else value - margin["hold"]
                top.append({"group": group_of(pin, TOP_GROUPS), "arc": arc, "corner": corner,
                            "pin": pin, "transition": transition, "model": top_model[key], "flat": value})

    header = ["Port group", "Arc", "Corner", "Arcs", "Largest at", "Model (ps)", "Flat (ps)",
              "Difference (ps)", "Mean difference (ps)"]
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["Level"] + header)
        for level, compared, groups in (("hiu_lane", lane, LANE_GROUPS), ("hiu_top", top, TOP_GROUPS)):
            for row in rows_for(compared, groups):
                writer.writerow([level] + row)
    for problem in problems:
        print(f"NOTE {problem}")
    if not lane or not top:
        print("FAIL no arc of one level was compared", file=sys.stderr)
        return 1
    print(f"compared {len(lane)} lane arcs and {len(top)} top arcs, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

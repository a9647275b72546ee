#!/usr/bin/env python3
"""Check the lane program table in RTL against the model's listing and the timing rules.

The RTL table is the case statement of the function program_row in the
program package, which the hiu_program module calls.
"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STEPS = 96
HALF = 48
LATENCY = 5
LAST_COEFFICIENT_ROW = 75
LAST_ISSUE_ROW = STEPS - 1 - LATENCY
CONSTANT_CODES = range(40, 47)
FIELDS = ("valid", "negate_product", "negate_addend", "src_a", "src_b", "src_c", "dst")
ROW_FIELDS = ("seed_valid", "seed_rsqrt", "seed_from", "compare", "compare_from")
COMPARE_NAMES = {1: "du", 2: "u", 3: "t", 4: "h"}


class ParseError(Exception):
    pass


def empty_op():
    return {name: 0 for name in FIELDS}


def empty_row():
    row = {name: 0 for name in ROW_FIELDS}
    row["fma0"] = empty_op()
    row["fma1"] = empty_op()
    return row


# RTL table

TABLE_FUNCTION = re.compile(r"^\s*function\s+automatic\s+program_row_t\s+program_row\s*\(")
TABLE_CALL = re.compile(r"^\s*assign\s+row\s*=\s*(?:\w+::)?program_row\s*\(\s*step\s*\)\s*;")
LOCALPARAM = re.compile(r"^\s*localparam\s+(?:logic\s*(?:\[[^\]]*\])?\s*|int\s+)(\w+)\s*=\s*([^;]+);")
ROW_LINE = re.compile(r"^\s*7'd(\d+)\s*:\s*row\s*=\s*(.+?)\s*;\s*(//.*)?$")
DEFAULT_LINE = re.compile(r"^\s*default\s*:\s*row\s*=\s*'0\s*;\s*(//.*)?$")
TERM = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*$")
TERM_ARGUMENTS = {"fma0_row": 6, "fma1_row": 6, "seed_row": 2, "compare_row": 2}


def read_localparams(paths):
    raw = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = LOCALPARAM.match(line)
                if match:
                    raw[match.group(1)] = match.group(2).strip()
    return raw


def value_of(text, names, depth=0):
    text = text.strip()
    match = re.fullmatch(r"(\d+)?'([dbh])([0-9a-fA-F_]+)", text)
    if match:
        base = {"d": 10, "b": 2, "h": 16}[match.group(2)]
        return int(match.group(3).replace("_", ""), base)
    if re.fullmatch(r"\d+", text):
        return int(text)
    if text in names and depth < 8:
        return value_of(names[text], names, depth + 1)
    raise ParseError("unknown value %r" % text)


def split_top(text, separator):
    parts = []
    level = 0
    current = ""
    for character in text:
        if character == "(":
            level += 1
        elif character == ")":
            level -= 1
        if character == separator and level == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return parts


def parse_rtl(path, package):
    names = read_localparams([package, path])
    with open(path) as handle:
        lines = handle.readlines()
    heads = [index for index, line in enumerate(lines) if TABLE_FUNCTION.match(line)]
    if len(heads) != 1:
        raise ParseError("%s: expected exactly one 'function automatic program_row_t program_row('" % path)
    tails = [index for index in range(heads[0], len(lines)) if re.match(r"^\s*endfunction\b", lines[index])]
    if not tails:
        raise ParseError("%s: program_row has no endfunction" % path)
    body = range(heads[0] + 1, tails[0])
    start = [index for index in body if re.match(r"^\s*case\s*\(\s*step\s*\)", lines[index])]
    end = [index for index in body if re.match(r"^\s*endcase\b", lines[index])]
    if len(start) != 1 or len(end) != 1 or end[0] < start[0]:
        raise ParseError("%s: expected exactly one 'case (step)' ... 'endcase' in program_row" % path)
    rows = [None] * STEPS
    default_seen = False
    for index in range(start[0] + 1, end[0]):
        line = lines[index].rstrip("\n")
        where = "%s:%d" % (os.path.relpath(path, ROOT), index + 1)
        if not line.strip() or line.strip().startswith("//"):
            continue
        if DEFAULT_LINE.match(line):
            default_seen = True
            continue
        match = ROW_LINE.match(line)
        if not match:
            raise ParseError("%s: unparsable row: %s" % (where, line.strip()))
        step = int(match.group(1))
        if step >= STEPS:
            raise ParseError("%s: step %d is outside 0..95" % (where, step))
        if rows[step] is not None:
            raise ParseError("%s: step %d appears twice" % (where, step))
        row = empty_row()
        used = set()
        for term in split_top(match.group(2), "|"):
            term_match = TERM.match(term)
            if not term_match or term_match.group(1) not in TERM_ARGUMENTS:
                raise ParseError("%s: unparsable term %r" % (where, term.strip()))
            function = term_match.group(1)
            if function in used:
                raise ParseError("%s: %s used twice in one row" % (where, function))
            used.add(function)
            arguments = split_top(term_match.group(2), ",")
            if len(arguments) != TERM_ARGUMENTS[function]:
                raise ParseError("%s: %s takes %d arguments" % (where, function, TERM_ARGUMENTS[function]))
            try:
                values = [value_of(argument, names) for argument in arguments]
            except ParseError as error:
                raise ParseError("%s: %s" % (where, error))
            if function in ("fma0_row", "fma1_row"):
                row[function[:4]] = dict(zip(FIELDS, [1] + values))
            elif function == "seed_row":
                row["seed_valid"] = 1
                row["seed_rsqrt"], row["seed_from"] = values
            else:
                row["compare"], row["compare_from"] = values
        rows[step] = row
    if not default_seen:
        raise ParseError("%s: the case has no \"default: row = '0;\"" % path)
    return [row if row is not None else empty_row() for row in rows]


def check_module(path):
    """The program module must take its rows from program_row."""
    with open(path) as handle:
        calls = [line for line in handle if TABLE_CALL.match(line)]
    if len(calls) != 1:
        raise ParseError("%s: expected exactly one 'assign row = program_row(step);'" % path)


def load_model(path):
    directory = os.path.dirname(os.path.abspath(path))
    sys.path.insert(0, directory)
    try:
        import program
    except Exception as error:
        raise ParseError("%s: %s" % (path, error))
    rows = []
    for row in program.ROWS:
        rows.append({key: (dict(value) if isinstance(value, dict) else value)
                     for key, value in row.items() if key != "value"})
    return rows


# rules

def compare_tables(rtl, model):
    errors = []
    for step in range(STEPS):
        for unit in ("fma0", "fma1"):
            for name in FIELDS:
                if rtl[step][unit][name] != model[step][unit][name]:
                    errors.append("row %d: %s.%s is %d in the RTL and %d in the model"
                                  % (step, unit, name, rtl[step][unit][name], model[step][unit][name]))
        for name in ROW_FIELDS:
            if rtl[step][name] != model[step][name]:
                errors.append("row %d: %s is %d in the RTL and %d in the model"
                              % (step, name, rtl[step][name], model[step][name]))
    return errors


def check_rules(rows):
    errors = []
    ops = []
    for step, row in enumerate(rows):
        for unit in (0, 1):
            op = row["fma%d" % unit]
            if op["valid"]:
                ops.append((step, unit, op))
            elif any(op[name] for name in FIELDS):
                errors.append("row %d: FMA%d is idle but has nonzero fields" % (step, unit))

    # field ranges
    for step, unit, op in ops:
        if not 16 <= op["dst"] <= 31:
            errors.append("row %d: FMA%d writes word %d, outside 16..31" % (step, unit, op["dst"]))
        for name in ("src_a", "src_b", "src_c"):
            code = op[name]
            if not (0 <= code <= 34 or code in CONSTANT_CODES):
                errors.append("row %d: FMA%d %s uses unknown source code %d" % (step, unit, name, code))
        if step > LAST_ISSUE_ROW:
            errors.append("row %d: FMA%d result arrives after step 95" % (step, unit))
    for step, row in enumerate(rows):
        if row["fma0"]["valid"] and row["fma1"]["valid"] and row["fma0"]["dst"] == row["fma1"]["dst"]:
            errors.append("row %d: both FMAs write word %d in one cycle" % (step, row["fma0"]["dst"]))
        if not row["seed_valid"] and (row["seed_rsqrt"] or row["seed_from"]):
            errors.append("row %d: seed fields set without seed_valid" % step)
        if row["compare"] == 0 and row["compare_from"]:
            errors.append("row %d: compare_from set without a compare" % step)
        if row["compare"] > 4:
            errors.append("row %d: unknown compare code %d" % (step, row["compare"]))

    # rows s and s+48 run in the same cycle
    for step in range(HALF):
        other = step + HALF
        for unit in ("fma0", "fma1"):
            if rows[step][unit]["valid"] and rows[other][unit]["valid"]:
                errors.append("rows %d and %d both use %s" % (step, other, unit.upper()))
        if rows[step]["seed_valid"] and rows[other]["seed_valid"]:
            errors.append("rows %d and %d both use the seed unit" % (step, other))
        if rows[step]["compare"] and rows[other]["compare"]:
            errors.append("rows %d and %d both use the compare unit" % (step, other))

    # result registers feeding the seed and compare units
    seed_rows = [step for step, row in enumerate(rows) if row["seed_valid"]]
    for step in seed_rows:
        unit = rows[step]["seed_from"]
        if step < LATENCY or not rows[step - LATENCY]["fma%d" % unit]["valid"]:
            errors.append("row %d: the seed takes FMA%d's result register, but row %d issued nothing on FMA%d"
                          % (step, unit, step - LATENCY, unit))
    seen = {}
    for step, row in enumerate(rows):
        if not row["compare"]:
            continue
        unit = row["compare_from"]
        if step < LATENCY or not rows[step - LATENCY]["fma%d" % unit]["valid"]:
            errors.append("row %d: the compare takes FMA%d's result register, but row %d issued nothing on FMA%d"
                          % (step, unit, step - LATENCY, unit))
        name = COMPARE_NAMES.get(row["compare"])
        if name in seen:
            errors.append("rows %d and %d both compare %s" % (seen[name], step, name))
        seen[name] = step
    for name in COMPARE_NAMES.values():
        if name not in seen:
            errors.append("no row compares %s, so the status is undefined" % name)

    # operand timing
    for step, unit, op in ops:
        for name in ("src_a", "src_b", "src_c"):
            code = op[name]
            where = "row %d: FMA%d %s" % (step, unit, name)
            if code <= 13 and not 1 <= step <= LAST_COEFFICIENT_ROW:
                errors.append("%s reads coefficient word %d outside rows 1..75" % (where, code))
            elif code in (14, 15) and step < 1:
                errors.append("%s reads word %d before it is loaded at the end of step 0" % (where, code))
            elif 16 <= code <= 31:
                writers = [(row_step, row_unit) for row_step, row_unit, row_op in ops
                           if row_op["dst"] == code and row_step + LATENCY < step]
                at_bypass = [row_step for row_step, row_unit, row_op in ops
                             if row_op["dst"] == code and row_step + LATENCY == step]
                if at_bypass:
                    errors.append("%s names word %d in the cycle row %d writes it, and must use the bypass code"
                                  % (where, code, at_bypass[0]))
                elif not writers:
                    errors.append("%s reads word %d before any row of this iteration writes it" % (where, code))
            elif code in (32, 33):
                producer = code - 32
                if step < LATENCY or not rows[step - LATENCY]["fma%d" % producer]["valid"]:
                    errors.append("%s reads FMA%d's result register, but row %d issued nothing on FMA%d"
                                  % (where, producer, step - LATENCY, producer))
            elif code == 34:
                if not any(seed_step < step for seed_step in seed_rows):
                    errors.append("%s reads the seed register before any seed row" % where)
    return errors


# figures

def producers(rows, step, code):
    """Rows whose results an operand at this step takes."""
    if 16 <= code <= 31:
        writers = [row_step for row_step in range(step - LATENCY)
                   for unit in (0, 1)
                   if rows[row_step]["fma%d" % unit]["valid"] and rows[row_step]["fma%d" % unit]["dst"] == code]
        return writers[-1:]
    if code in (32, 33):
        return [step - LATENCY]
    if code == 34:
        seed_steps = [seed_step for seed_step in range(step) if rows[seed_step]["seed_valid"]]
        return [seed_steps[-1] - LATENCY] if seed_steps else []
    return []


def figures(rows):
    depth = {}
    count = 0
    for step, row in enumerate(rows):
        for unit in (0, 1):
            op = row["fma%d" % unit]
            if not op["valid"]:
                continue
            count += 1
            before = [depth.get(producer, 0)
                      for name in ("src_a", "src_b", "src_c")
                      for producer in producers(rows, step, op[name])]
            depth[step] = 1 + max(before + [0])
    last = max([step for step, row in enumerate(rows) if row["compare"] or row["seed_valid"]] + [0])

    # a scratch word is live from its write to its last read from the file
    live = [set() for _ in range(STEPS)]
    for step, row in enumerate(rows):
        for unit in (0, 1):
            op = row["fma%d" % unit]
            if not op["valid"]:
                continue
            for name in ("src_a", "src_b", "src_c"):
                code = op[name]
                if 16 <= code <= 31:
                    written = producers(rows, step, code)[0] + LATENCY
                    for cycle in range(written, step + 1):
                        live[cycle].add(code)
    return count, max(depth.values() or [0]), last, max(len(words) for words in live)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "lane", "hiu_program_pkg.sv"),
                        help="file holding the function program_row")
    parser.add_argument("--module", default=os.path.join(ROOT, "rtl", "lane", "hiu_program.sv"),
                        help="program module that calls program_row")
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "lane", "hiu_lane_pkg.sv"))
    parser.add_argument("--model", default=os.path.join(ROOT, "model", "program.py"))
    parser.add_argument("--expect-fail", nargs="?", const="", default=None, metavar="TEXT",
                        help="pass only if the check fails (with TEXT in a message, if given)")
    arguments = parser.parse_args()

    errors = []
    rtl = model = None
    for path in (arguments.rtl, arguments.module, arguments.package, arguments.model):
        if not os.path.isfile(path):
            errors.append("missing file %s" % path)
    if not errors:
        try:
            check_module(arguments.module)
        except ParseError as error:
            errors.append(str(error))
        try:
            rtl = parse_rtl(arguments.rtl, arguments.package)
        except ParseError as error:
            errors.append(str(error))
        try:
            model = load_model(arguments.model)
        except ParseError as error:
            errors.append(str(error))
    if rtl is not None and model is not None:
        errors += compare_tables(rtl, model)
    if rtl is not None:
        errors += ["RTL " + error for error in check_rules(rtl)]
    if model is not None and (rtl is None or compare_tables(rtl, model)):
        errors += ["model " + error for error in check_rules(model)]

    for error in errors:
        print("check_program: FAIL: %s" % error)
    if not errors:
        count, chain, last, peak = figures(rtl)
        print("check_program: PASS: %s equals %s" % (os.path.relpath(arguments.rtl, ROOT), os.path.relpath(arguments.model, ROOT)))
        print("check_program: %d operations, longest chain %d operations, last seed or compare row %d, "
              "at most %d scratch words live" % (count, chain, last, peak))

    if arguments.expect_fail is not None:
        if not errors:
            print("check_program: expected a failure and saw none")
            return 1
        if arguments.expect_fail and not any(arguments.expect_fail in error for error in errors):
            print("check_program: expected a failure mentioning %r and saw none" % arguments.expect_fail)
            return 1
        print("check_program: failed as expected")
        return 0
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

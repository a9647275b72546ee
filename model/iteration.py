"""One iteration of one ray, executed row by row from the lane program."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fp32 import MAGNITUDE, fma, is_nan
import program
import seeds

# state word fields
RAY_LOW = 0
T_LOW = 32
U_LOW = 64
COUNT_LOW = 96
STATUS_LOW = 101
SLOT_LOW = 103
BANK = 111

RUNNING = 0
HIT = 1
MISSED = 2
CAPPED = 3
COUNT_LIMIT = 16

U_WORD = 14
T_WORD = 15
LAST_COEFFICIENT_ROW = 75


class ScheduleError(Exception):
    pass


def field(word, low, width=32):
    return (word >> low) & ((1 << width) - 1)


def make_state(ray, t, u, count=0, status=RUNNING, slot=0, bank=0):
    return (ray | (t << T_LOW) | (u << U_LOW) | (count << COUNT_LOW)
            | (status << STATUS_LOW) | (slot << SLOT_LOW) | (bank << BANK))


def unpack_state(state):
    return {"ray": field(state, RAY_LOW), "t": field(state, T_LOW), "u": field(state, U_LOW),
            "count": field(state, COUNT_LOW, 5), "status": field(state, STATUS_LOW, 2),
            "slot": field(state, SLOT_LOW, 8), "bank": field(state, BANK, 1)}


# compare unit

def is_zero(value):
    return value & MAGNITUDE == 0


def du_small(value, tolerance):
    return not is_nan(value) and (value & MAGNITUDE) <= (tolerance & MAGNITUDE)


def u_in_range(value):
    return not is_nan(value) and (is_zero(value) or (value >> 31 == 0 and value <= 0x3F800000))


def t_in_range(value, tmax):
    return (not is_nan(value) and (is_zero(value) or value >> 31 == 0)
            and (value & MAGNITUDE) <= (tmax & MAGNITUDE))


def h_positive(value):
    return not is_nan(value) and (is_zero(value) or value >> 31 == 0)


def status_of(captured, tmax, tolerance, count_new):
    if not u_in_range(captured["u"]):
        return MISSED
    if du_small(captured["du"], tolerance):
        if h_positive(captured["h"]) and t_in_range(captured["t"], tmax):
            return HIT
        return MISSED
    if count_new >= COUNT_LIMIT:
        return CAPPED
    return RUNNING


def run_program(coefficients, u, t, rows=None, trace=None, units=None):
    """Run the 96 rows for one context and return the compare unit's captures.

    coefficients holds operand words 0..13. Words read before they are written
    in this iteration, coefficient words read after row 75, and result
    registers or seeds read in the wrong cycle raise ScheduleError, so the
    model only runs a program that the lane can run. units can give another
    function for FMA0 and FMA1, such as one with a planted fault.
    """
    rows = program.ROWS if rows is None else rows
    units = (fma, fma) if units is None else units
    words = [word & 0xFFFFFFFF for word in coefficients] + [None] * 18
    seed_register = None
    issued = {}
    captured = {}

    for step in range(program.STEPS):
        row = rows[step]
        results = {unit: issued.get(step - 5, {}).get(unit) for unit in (0, 1)}

        def read(code):
            if code < 32:
                if words[code] is None:
                    raise ScheduleError("row %d reads word %d, which holds no value of this iteration" % (step, code))
                return words[code]
            if code in (32, 33):
                if results[code - 32] is None:
                    raise ScheduleError("row %d reads FMA%d's result register, which holds no result of this row's context" % (step, code - 32))
                return results[code - 32][0]
            if code == 34:
                if seed_register is None:
                    raise ScheduleError("row %d reads the seed register before a seed row" % step)
                return seed_register
            if code in program.CONSTANTS:
                return program.CONSTANTS[code]
            raise ScheduleError("row %d uses unknown source code %d" % (step, code))

        # issue
        new_issue = {}
        for unit in (0, 1):
            op = row["fma%d" % unit]
            if not op["valid"]:
                continue
            a = read(op["src_a"])
            b = read(op["src_b"])
            c = read(op["src_c"])
            value = units[unit](a, b, c, op["negate_product"], op["negate_addend"])
            new_issue[unit] = (value, op["dst"])
            if trace is not None:
                trace.append((step, unit, a, b, c, op["negate_product"], op["negate_addend"], value, row["value"]))
        issued[step] = new_issue

        # seed and compare take a result register
        seed_next = seed_register
        if row["seed_valid"]:
            result = results[row["seed_from"]]
            if result is None:
                raise ScheduleError("seed row %d takes an empty result register" % step)
            seed_next = seeds.seed(row["seed_rsqrt"], result[0])
        if row["compare"]:
            result = results[row["compare_from"]]
            if result is None:
                raise ScheduleError("compare row %d takes an empty result register" % step)
            name = program.COMPARE_NAMES[row["compare"]]
            if name in captured:
                raise ScheduleError("compare %s appears twice" % name)
            captured[name] = result[0]

        # end of cycle writes
        for unit in (0, 1):
            if results[unit] is not None:
                value, dst = results[unit]
                words[dst] = value
        seed_register = seed_next
        if step == 0:
            words[U_WORD] = u & 0xFFFFFFFF
            words[T_WORD] = t & 0xFFFFFFFF
        if step == LAST_COEFFICIENT_ROW:
            for index in range(14):
                words[index] = None

    for step in range(program.STEPS - 5, program.STEPS):
        if issued.get(step):
            raise ScheduleError("row %d finishes after the last row" % step)
    for name in ("du", "u", "t", "h"):
        if name not in captured:
            raise ScheduleError("the program never compares %s" % name)
    return captured


def iterate(coefficients, state, tolerance, trace=None, units=None):
    """Return the state word after one iteration.

    coefficients holds the 16 words of dispatch beats 0..3: operand words
    0..13, then the ray ID and tmax.
    """
    fields = unpack_state(state)
    tmax = coefficients[15]
    captured = run_program(coefficients[:14], fields["u"], fields["t"], trace=trace, units=units)
    count_new = (fields["count"] + 1) & 31
    status = status_of(captured, tmax, tolerance, count_new)
    return make_state(fields["ray"], captured["t"], captured["u"], count_new, status,
                      fields["slot"], fields["bank"])


def last_values(trace):
    """Last value of each named quantity in a trace, keyed by the listing's name."""
    values = {}
    for entry in trace:
        name = entry[-1].split(" ")[0] if entry[-1] else ""
        values[name] = entry[-2]
    return values


def refinement_error(segments=2000, seed=20245):
    """Worst relative error of du against -f/g and of s against sqrt(h).

    Both are taken from the program's own f, g and h, in exact arithmetic,
    over random segments and random u.
    """
    import math
    import random
    from fp32 import from_float, to_fraction
    generator = random.Random(seed)
    worst_du = 0.0
    worst_s = 0.0
    for _ in range(segments):
        words = [from_float(generator.uniform(-2, 2) if index % 3 != 2 else generator.uniform(1, 10))
                 for index in range(12)]
        words += [from_float(generator.uniform(0.5, 2)), from_float(generator.uniform(0.5, 2))]
        trace = []
        run_program(words, from_float(generator.random()), 0, trace=trace)
        values = last_values(trace)
        f = to_fraction(values["f"])
        g = to_fraction(values["g"])
        h = to_fraction(values["h"])
        if f:
            quotient = -f / g
            worst_du = max(worst_du, abs(float((to_fraction(values["du"]) - quotient) / quotient)))
        if h > 0:
            root = math.sqrt(h)
            worst_s = max(worst_s, abs(float(to_fraction(values["s"])) - root) / root)
    return worst_du, worst_s


if __name__ == "__main__":
    import math
    worst_du, worst_s = refinement_error()
    print("over 2000 random segments: du within 2^%.1f of -f/g, s within 2^%.1f of sqrt(h)"
          % (math.log2(worst_du), math.log2(worst_s)))

"""The lane program, one iteration of one ray in 96 rows."""

# Columns: issuing FMA, scratch word written, sources a, b and c, negate
# product and negate addend, seed and compare as kind:register (the FMA result
# register they take), and the value the row computes.
# Rows 0..47 issue on FMA (row mod 2) and rows 48..95 on FMA 1 - (row mod 2),
# because rows s and s + 48 run in the same cycle for the two contexts. A
# result is named fma0 or fma1 exactly five rows after its issue and by its
# word from six rows after.
LISTING = """
row  fma   dst  a     b     c     np nc  seed        compare   value
  0  -     -    -     -     -     -  -   -           -
  1  fma1  w16  u     1     1     1  0   -           -         v = 1 - u
  2  fma0  w17  u     3     3     1  0   -           -         a3 = 3 - 3u
  3  fma1  w18  u     u     0     0  0   -           -         uu = u^2
  4  fma0  w19  u     3     1     1  0   -           -         b1 = 1 - 3u
  5  fma1  w20  u     3     2     1  0   -           -         c2 = 2 - 3u
  6  fma0  w21  fma1  fma1  0     0  0   -           -         vv = v^2
  7  fma1  w22  fma0  w16   0     1  0   -           -         d0 = -a3 v = -3v^2
  8  fma0  w23  fma1  u     0     0  0   -           -         w3 = u^3
  9  fma1  w24  u     3     0     0  0   -           -         u3 = 3u
 10  fma0  w25  w17   w19   0     0  0   -           -         d1 = a3 b1 = 3v^2 - 6uv
 11  fma1  w26  fma0  w16   0     0  0   -           -         w0 = v^3
 12  fma0  w27  fma1  p0x   0     0  0   -           -         Dx = d0 P0x
 13  fma1  w28  fma0  p3x   0     0  0   -           -         Cx = w3 P3x
 14  fma0  w29  fma1  w20   0     0  0   -           -         d2 = u3 c2 = 6uv - 3u^2
 15  fma1  w30  w22   p0y   0     0  0   -           -         Dy = d0 P0y
 16  fma0  w31  w24   u     0     0  0   -           -         d3 = 3u^2
 17  fma1  w18  w25   p1x   fma0  0  0   -           -         Dx += d1 P1x
 18  fma0  w17  w22   u     0     1  0   -           -         w1 = -d0 u = 3uv^2
 19  fma1  w19  w26   p0x   w28   0  0   -           -         Cx += w0 P0x
 20  fma0  w21  w23   p3y   0     0  0   -           -         Cy = w3 P3y
 21  fma1  w20  w25   p1y   w30   0  0   -           -         Dy += d1 P1y
 22  fma0  w24  w29   p2x   fma1  0  0   -           -         Dx += d2 P2x
 23  fma1  w27  w31   w16   0     0  0   -           -         w2 = d3 v = 3u^2 v
 24  fma0  w22  w17   p1x   fma1  0  0   -           -         Cx += w1 P1x
 25  fma1  w28  w26   p0y   fma0  0  0   -           -         Cy += w0 P0y
 26  fma0  w25  w29   p2y   fma1  0  0   -           -         Dy += d2 P2y
 27  fma1  w30  w31   p3x   fma0  0  0   -           -         Dx += d3 P3x
 28  fma0  w18  r0    1     r1    1  0   -           -         dr = r1 - r0
 29  fma1  w16  w27   p2x   fma0  0  0   -           -         Cx += w2 P2x
 30  fma0  w19  w17   p1y   fma1  0  0   -           -         Cy += w1 P1y
 31  fma1  w21  w31   p3y   fma0  0  0   -           -         Dy += d3 P3y
 32  fma0  w20  fma1  fma1  0     0  0   -           -         g = Dx^2
 33  fma1  w29  u     fma0  r0    0  0   -           -         r = r0 + u dr
 34  fma0  w24  fma1  fma1  0     0  0   -           -         q = Cx^2
 35  fma1  w22  w27   p2y   fma0  0  0   -           -         Cy += w2 P2y
 36  fma0  w28  w16   w30   0     0  0   -           -         f = Cx Dx
 37  fma1  w25  w21   w21   fma0  0  0   -           -         g += Dy^2
 38  fma0  w31  w23   p3z   0     0  0   -           -         Cz = w3 P3z
 39  -     -    -     -     -     -  -   -           -
 40  fma0  w18  fma1  fma1  w24   0  0   -           -         q += Cy^2
 41  fma1  w19  w22   w21   fma0  0  0   -           -         f += Cy Dy
 42  -     -    -     -     -     -  -   recip:fma1  -         y0 = seed of 1/g
 43  fma1  w16  w25   seed  1     1  0   -           -         e0 = 1 - g y0
 44  fma0  w30  w26   p0z   w31   0  0   -           -         Cz += w0 P0z
 45  -     -    -     -     -     -  -   -           -
 46  -     -    -     -     -     -  -   -           -
 47  -     -    -     -     -     -  -   -           -
 48  fma1  w20  seed  fma1  seed  0  0   -           -         y1 = y0 + y0 e0
 49  fma0  w23  w29   w29   w18   0  1   -           -         h = r^2 - q
 50  fma1  w24  w17   p1z   w30   0  0   -           -         Cz += w1 P1z
 51  -     -    -     -     -     -  -   -           -
 52  -     -    -     -     -     -  -   -           -
 53  fma0  w21  w19   fma1  0     1  0   -           -         q0 = -f y1
 54  -     -    -     -     -     -  -   rsqrt:fma0  h:fma0    z0 = seed of 1/sqrt(h), h >= 0
 55  fma0  w22  w23   seed  0     0  0   -           -         s0 = h z0
 56  fma1  w28  seed  0.5   0     0  0   -           -         k0 = z0 / 2
 57  fma0  w26  w27   p2z   w24   0  0   -           -         Cz += w2 P2z
 58  fma1  w31  w25   fma0  w19   1  1   -           -         e1 = -g q0 - f
 59  -     -    -     -     -     -  -   -           -
 60  -     -    -     -     -     -  -   -           -
 61  fma0  w16  w22   fma1  0.5   1  0   -           -         e2 = 1/2 - s0 k0
 62  -     -    -     -     -     -  -   -           -
 63  fma0  w18  fma1  w20   w21   0  0   -           -         du = q0 + e1 y1
 64  -     -    -     -     -     -  -   -           -
 65  -     -    -     -     -     -  -   -           -
 66  fma1  w29  w22   fma0  w22   0  0   -           -         s1 = s0 + s0 e2
 67  fma0  w17  w28   w16   w28   0  0   -           -         k1 = k0 + k0 e2
 68  fma1  w30  fma0  1     u     0  0   -           du:fma0   un = u + du, |du| small
 69  -     -    -     -     -     -  -   -           -
 70  -     -    -     -     -     -  -   -           -
 71  fma0  w24  fma1  fma1  w23   1  0   -           -         e3 = h - s1^2
 72  -     -    -     -     -     -  -   -           -
 73  -     -    -     -     -     -  -   -           u:fma1    new u = un
 74  -     -    -     -     -     -  -   -           -
 75  -     -    -     -     -     -  -   -           -
 76  fma1  w27  fma0  w17   w29   0  0   -           -         s = s1 + e3 k1
 77  -     -    -     -     -     -  -   -           -
 78  -     -    -     -     -     -  -   -           -
 79  -     -    -     -     -     -  -   -           -
 80  -     -    -     -     -     -  -   -           -
 81  fma0  w19  fma1  1     w26   1  0   -           -         tn = Cz - s
 82  -     -    -     -     -     -  -   -           -
 83  -     -    -     -     -     -  -   -           -
 84  -     -    -     -     -     -  -   -           -
 85  -     -    -     -     -     -  -   -           -
 86  -     -    -     -     -     -  -   -           t:fma0    new t = tn
 87  -     -    -     -     -     -  -   -           -
 88  -     -    -     -     -     -  -   -           -
 89  -     -    -     -     -     -  -   -           -
 90  -     -    -     -     -     -  -   -           -
 91  -     -    -     -     -     -  -   -           -
 92  -     -    -     -     -     -  -   -           -
 93  -     -    -     -     -     -  -   -           -
 94  -     -    -     -     -     -  -   -           -
 95  -     -    -     -     -     -  -   -           -
"""

STEPS = 96

# operand source codes
WORD_NAMES = ["p0x", "p0y", "p0z", "p1x", "p1y", "p1z", "p2x", "p2y", "p2z",
              "p3x", "p3y", "p3z", "r0", "r1", "u", "t"]
SOURCES = {name: code for code, name in enumerate(WORD_NAMES)}
SOURCES.update({"w%d" % code: code for code in range(16, 32)})
SOURCES.update({"fma0": 32, "fma1": 33, "seed": 34,
                "0": 40, "1": 41, "2": 42, "3": 43, "6": 44, "0.5": 45, "1.5": 46})
SOURCE_NAMES = {code: name for name, code in SOURCES.items()}

CONSTANTS = {40: 0x00000000, 41: 0x3F800000, 42: 0x40000000, 43: 0x40400000,
             44: 0x40C00000, 45: 0x3F000000, 46: 0x3FC00000}

COMPARE_NONE = 0
COMPARE_DU = 1
COMPARE_U = 2
COMPARE_T = 3
COMPARE_H = 4
COMPARE_CODES = {"du": COMPARE_DU, "u": COMPARE_U, "t": COMPARE_T, "h": COMPARE_H}
COMPARE_NAMES = {code: name for name, code in COMPARE_CODES.items()}


class ProgramError(Exception):
    pass


def empty_op():
    return {"valid": 0, "negate_product": 0, "negate_addend": 0,
            "src_a": 0, "src_b": 0, "src_c": 0, "dst": 0}


def empty_row():
    return {"fma0": empty_op(), "fma1": empty_op(), "seed_valid": 0, "seed_rsqrt": 0,
            "seed_from": 0, "compare": 0, "compare_from": 0, "value": ""}


def unit_number(token, line):
    if token not in ("fma0", "fma1"):
        raise ProgramError("unknown FMA %r in: %s" % (token, line))
    return int(token[3])


def source(token, line):
    if token not in SOURCES:
        raise ProgramError("unknown source %r in: %s" % (token, line))
    return SOURCES[token]


def parse_listing(text):
    """Turn the listing into 96 rows with the fields of program_row_t."""
    rows = [None] * STEPS
    lines = [line for line in text.strip().splitlines() if line.strip()]
    for line in lines[1:]:
        fields = line.split(None, 10)
        if len(fields) < 10:
            raise ProgramError("short row: %s" % line)
        if not fields[0].isdigit():
            raise ProgramError("bad row number: %s" % line)
        number = int(fields[0])
        if not 0 <= number < STEPS or rows[number] is not None:
            raise ProgramError("bad or repeated row number: %s" % line)
        unit, dst, a, b, c, negate_product, negate_addend, seed, compare = fields[1:10]
        row = empty_row()
        row["value"] = fields[10].strip() if len(fields) > 10 else ""

        if unit != "-":
            if negate_product not in ("0", "1") or negate_addend not in ("0", "1"):
                raise ProgramError("negate flags must be 0 or 1: %s" % line)
            op = {"valid": 1,
                  "negate_product": int(negate_product),
                  "negate_addend": int(negate_addend),
                  "src_a": source(a, line),
                  "src_b": source(b, line),
                  "src_c": source(c, line),
                  "dst": source(dst, line)}
            if not dst.startswith("w"):
                raise ProgramError("destination outside 16..31: %s" % line)
            row["fma%d" % unit_number(unit, line)] = op
        elif (dst, a, b, c, negate_product, negate_addend) != ("-",) * 6:
            raise ProgramError("fields on a row without an FMA: %s" % line)

        if seed != "-":
            kind, _, register = seed.partition(":")
            if kind not in ("recip", "rsqrt"):
                raise ProgramError("unknown seed %r: %s" % (seed, line))
            row["seed_valid"] = 1
            row["seed_rsqrt"] = int(kind == "rsqrt")
            row["seed_from"] = unit_number(register, line)
        if compare != "-":
            kind, _, register = compare.partition(":")
            if kind not in COMPARE_CODES:
                raise ProgramError("unknown compare %r: %s" % (compare, line))
            row["compare"] = COMPARE_CODES[kind]
            row["compare_from"] = unit_number(register, line)
        rows[number] = row
    missing = [number for number, row in enumerate(rows) if row is None]
    if missing:
        raise ProgramError("rows missing from the listing: %s" % missing)
    return rows


ROWS = parse_listing(LISTING)


def operations(rows=ROWS):
    """(row, fma, op) for every issued operation, in row order."""
    found = []
    for number, row in enumerate(rows):
        for unit in (0, 1):
            op = row["fma%d" % unit]
            if op["valid"]:
                found.append((number, unit, op))
    return found


def describe(op):
    return "%s %s %s %s np=%d nc=%d" % (
        SOURCE_NAMES.get(op["dst"], op["dst"]), SOURCE_NAMES.get(op["src_a"], op["src_a"]),
        SOURCE_NAMES.get(op["src_b"], op["src_b"]), SOURCE_NAMES.get(op["src_c"], op["src_c"]),
        op["negate_product"], op["negate_addend"])


if __name__ == "__main__":
    for number, unit, op in operations():
        print("%2d fma%d %-28s %s" % (number, unit, describe(op), ROWS[number]["value"]))
    print("%d operations" % len(operations()))

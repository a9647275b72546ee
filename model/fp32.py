"""Binary32 fused multiply-add of the lane, bit for bit, and word conversions."""

import struct
from fractions import Fraction

SIGN = 0x80000000
MAGNITUDE = 0x7FFFFFFF
EXPONENT_MASK = 0x7F800000
FRACTION_MASK = 0x007FFFFF

QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000

HALF = 0x3F000000


def sign_of(word):
    return (word >> 31) & 1


def exponent_of(word):
    return (word >> 23) & 0xFF


def fraction_of(word):
    return word & FRACTION_MASK


def is_nan(word):
    return exponent_of(word) == 0xFF and fraction_of(word) != 0


def is_infinity(word):
    return exponent_of(word) == 0xFF and fraction_of(word) == 0


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(word):
    return struct.unpack("<f", struct.pack("<I", word & 0xFFFFFFFF))[0]


def flush(word):
    """Subnormal inputs become zero of the same sign."""
    if exponent_of(word) == 0:
        return word & SIGN
    return word


def to_fraction(word):
    """Exact value of a finite word after the input flush."""
    word = flush(word)
    exponent = exponent_of(word)
    if exponent == 0xFF:
        raise ValueError("not finite: 0x%08x" % word)
    if exponent == 0:
        return Fraction(0)
    value = Fraction((1 << 23) | fraction_of(word)) * Fraction(2) ** (exponent - 150)
    return -value if sign_of(word) else value


def pack(sign, significand, scale):
    """Round sign * significand * 2**scale to binary32 (nearest even, flush, overflow).

    significand is a positive integer of any length. The exponent is unbounded
    while rounding, then a magnitude below 2**-126 becomes zero and one of
    2**128 or more becomes infinity.
    """
    length = significand.bit_length()
    if length > 24:
        shift = length - 24
        kept = significand >> shift
        remainder = significand & ((1 << shift) - 1)
        halfway = 1 << (shift - 1)
        if remainder > halfway or (remainder == halfway and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        scale += shift
    else:
        kept = significand << (24 - length)
        scale -= 24 - length
    biased = scale + 150
    if biased < 1:
        return sign << 31
    if biased > 254:
        return (sign << 31) | POSITIVE_INFINITY
    return (sign << 31) | (biased << 23) | (kept & FRACTION_MASK)


def fma(a, b, c, negate_product=0, negate_addend=0):
    """(-1)**negate_product * a * b + (-1)**negate_addend * c with one rounding."""
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    c &= 0xFFFFFFFF
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QUIET_NAN
    a = flush(a)
    b = flush(b)
    c = flush(c)
    product_sign = sign_of(a) ^ sign_of(b) ^ (negate_product & 1)
    addend_sign = sign_of(c) ^ (negate_addend & 1)

    # infinities
    product_infinite = is_infinity(a) or is_infinity(b)
    if product_infinite and (exponent_of(a) == 0 or exponent_of(b) == 0):
        return QUIET_NAN
    if product_infinite and is_infinity(c) and product_sign != addend_sign:
        return QUIET_NAN
    if product_infinite:
        return (product_sign << 31) | POSITIVE_INFINITY
    if is_infinity(c):
        return (addend_sign << 31) | POSITIVE_INFINITY

    # exact sum as integer times a power of two
    if exponent_of(a) == 0 or exponent_of(b) == 0:
        product = 0
        product_scale = 0
    else:
        product = ((1 << 23) | fraction_of(a)) * ((1 << 23) | fraction_of(b))
        product_scale = exponent_of(a) + exponent_of(b) - 300
    if exponent_of(c) == 0:
        addend = 0
        addend_scale = 0
    else:
        addend = (1 << 23) | fraction_of(c)
        addend_scale = exponent_of(c) - 150
    if product and addend:
        scale = min(product_scale, addend_scale)
        product <<= product_scale - scale
        addend <<= addend_scale - scale
    elif product:
        scale = product_scale
    else:
        scale = addend_scale
    total = (-product if product_sign else product) + (-addend if addend_sign else addend)

    # exact zero: -0 only for (-0) + (-0)
    if total == 0:
        if product == 0 and addend == 0 and product_sign and addend_sign:
            return NEGATIVE_ZERO
        return POSITIVE_ZERO
    if total < 0:
        return pack(1, -total, scale)
    return pack(0, total, scale)


def hex32(word):
    return "%08x" % (word & 0xFFFFFFFF)

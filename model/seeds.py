"""Reciprocal and reciprocal-square-root seeds of the lane's seed unit."""

from fp32 import (QUIET_NAN, POSITIVE_INFINITY, exponent_of, fraction_of,
                  is_nan, sign_of)

RECIPROCAL = 0
RSQRT = 1


def reciprocal_entry(index):
    """Seed fraction (8 bits) for leading fraction bits index = f[22:16].

    The seed is 1 / midpoint of the interval [1 + index/128, 1 + (index+1)/128),
    as (256 + entry) / 512, rounded half up:
    entry = floor((2**18 + 257 + 2*index) / (514 + 4*index)) - 256.
    """
    return (262144 + 257 + 2 * index) // (514 + 4 * index) - 256


def rsqrt_entry(index):
    """Seed fraction (8 bits) for index = {exponent[0], f[22:17]}.

    With j = index[5:0] and odd = index[6], the seed is 1 / sqrt(midpoint),
    as k / 512, where k is the largest integer with
    (2k - 1)**2 * (129 + 2j) <= 2**(26 + odd), and entry = k - 256.
    An odd biased exponent means an even true exponent, so the mantissa
    interval is [1, 2), otherwise [2, 4).
    """
    j = index & 63
    limit = 1 << (26 + (index >> 6))
    k = 256
    while (2 * (k + 1) - 1) ** 2 * (129 + 2 * j) <= limit:
        k += 1
    return k - 256


RECIPROCAL_TABLE = [reciprocal_entry(i) for i in range(128)]
RSQRT_TABLE = [rsqrt_entry(i) for i in range(128)]


def reciprocal_seed(word):
    word &= 0xFFFFFFFF
    if is_nan(word):
        return QUIET_NAN
    sign = sign_of(word) << 31
    exponent = exponent_of(word)
    # zero and subnormal give infinity, infinity gives zero
    if exponent == 0:
        return sign | POSITIVE_INFINITY
    if exponent == 0xFF:
        return sign
    result_exponent = 253 - exponent
    if result_exponent < 1:
        return sign
    entry = RECIPROCAL_TABLE[fraction_of(word) >> 16]
    return sign | (result_exponent << 23) | (entry << 15)


def rsqrt_seed(word):
    word &= 0xFFFFFFFF
    if is_nan(word):
        return QUIET_NAN
    exponent = exponent_of(word)
    # the sign is ignored, zero and infinity both give +0
    if exponent == 0 or exponent == 0xFF:
        return 0
    result_exponent = (380 - exponent) >> 1
    index = ((exponent & 1) << 6) | (fraction_of(word) >> 17)
    entry = RSQRT_TABLE[index]
    return (result_exponent << 23) | (entry << 15)


def seed(kind, word):
    if kind == RSQRT:
        return rsqrt_seed(word)
    return reciprocal_seed(word)


def worst_errors():
    """Largest relative error of each table, from the ends of every interval."""
    import math
    from fractions import Fraction
    reciprocal_worst = 0.0
    for i in range(128):
        y = Fraction(256 + RECIPROCAL_TABLE[i], 512)
        for x in (Fraction(128 + i, 128), Fraction(129 + i, 128)):
            reciprocal_worst = max(reciprocal_worst, abs(1 - float(x * y)))
    rsqrt_worst = 0.0
    for i in range(128):
        y = Fraction(256 + RSQRT_TABLE[i], 512)
        scale = 1 if i >> 6 else 2
        j = i & 63
        for x in (Fraction(64 + j, 64) * scale, Fraction(65 + j, 64) * scale):
            rsqrt_worst = max(rsqrt_worst, abs(1 - float(y) * math.sqrt(x)))
    return reciprocal_worst, rsqrt_worst


if __name__ == "__main__":
    import math
    print("reciprocal", RECIPROCAL_TABLE)
    print("rsqrt", RSQRT_TABLE)
    reciprocal_worst, rsqrt_worst = worst_errors()
    print("worst relative error: reciprocal 2^%.2f, rsqrt 2^%.2f"
          % (math.log2(reciprocal_worst), math.log2(rsqrt_worst)))

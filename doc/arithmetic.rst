Arithmetic
==========

Every value in a lane is an IEEE binary32 word, and every calculation is a
fused multiply-add (FMA). Reciprocal and square root are built from table
seeds and FMAs in a fixed order, so one iteration of a ray is a fixed list of
FMA operations. The Python model in ``model/`` is the definition of all of
it, and the RTL must equal it bit for bit. This page states the same rules in
words, so that a testbench or a second model can be written from them.

FMA
---

The FMA computes ``(-1)^np * a * b + (-1)^nc * c`` with a single rounding,
where ``np`` and ``nc`` are the ``negate_product`` and ``negate_addend``
controls of the program row.

Inputs with an exponent field of 0 (zeros and subnormals) are taken as zero
of the same sign. The product then has the sign ``sign(a) xor sign(b) xor np``
even when it is zero, and the addend has the sign ``sign(c) xor nc``.

A finite exact result is rounded to 24 significant bits, to nearest with ties
to even, with an unbounded exponent. The rounded value then decides the
result:

============================================  ==============================
rounded magnitude                             result
============================================  ==============================
below 2^-126                                  zero with the sign of the exact result
2^-126 up to the largest normal               the rounded value
2^128 or more                                 infinity with the sign of the exact result
============================================  ==============================

Note that the flush is applied after rounding. An exact result just under
2^-126 that rounds up to 2^-126 is returned as the smallest normal number.

An exact sum of zero gives +0, except for a zero product and a zero addend
that are both negative, which give -0. So ``1 * 1 - 1`` is +0 and
``(-0) * 1 + (-0)`` is -0.

Special operands are handled before any arithmetic:

==========================================================  ==================
operands                                                    result
==========================================================  ==================
any NaN input                                               0x7FC00000
infinity times zero (a flushed subnormal counts as zero)    0x7FC00000
infinite product plus an infinite addend of opposite sign   0x7FC00000
infinite product otherwise                                  infinity, product sign
finite product, infinite addend                             infinity, addend sign
==========================================================  ==================

Every NaN result is the single quiet NaN 0x7FC00000, and no exception flags
are kept.

Seeds
-----

The seed unit gives a first approximation of ``1/x`` or ``1/sqrt(|x|)`` with
an 8-bit significand. Both tables have 128 entries of 8 bits, and each entry
``e`` stands for the significand ``1 + e/256``. The input word is
``x = (-1)^s * 1.f * 2^(E - 127)``, where ``E`` is the biased exponent field
and ``f`` the 23-bit fraction field.

Reciprocal
~~~~~~~~~~

The index is ``i = f[22:16]``, so each entry covers an interval of width
1/128 of the significand. The entry is the reciprocal of the interval's
midpoint ``1 + (2i + 1)/256``, rounded half up to 8 fraction bits after
scaling into [1, 2)::

    entry(i) = floor((2^18 + 257 + 2i) / (514 + 4i)) - 256

The entries run from 254 (i = 0) down to 1 (i = 127). The seed word has the
input's sign, the exponent field ``253 - E`` and the fraction field
``entry(i) << 15``. A result exponent field below 1 (input ``E`` of 253 or 254, magnitudes of
2^126 and above) gives zero with the input's sign.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

The sign of the input is ignored. The index is ``i = {E[0], f[22:17]}``. An
odd ``E`` is an even true exponent, so the significand interval is
``[1 + j/64, 1 + (j+1)/64)`` with ``j = f[22:17]``. An even ``E`` is an odd
true exponent, and the significand is taken as twice the above, in [2, 4).
The entry is ``1/sqrt`` of the interval's midpoint, rounded half up to 8
fraction bits, which reduces to integer arithmetic::

    k(i)     = the largest integer k with (2k - 1)^2 * (129 + 2j) <= 2^(26 + E[0])
    entry(i) = k(i) - 256

The entries for even ``E`` run from 105 (j = 0) down to 1 (j = 63), and for
odd ``E`` from 254 down to 107. The seed word has sign 0, the exponent field
``(380 - E) >> 1`` and the fraction field ``entry(i) << 15``. The exponent
field stays between 63 and 189 for every normal input, so the
rsqrt seed never leaves the normal range.

Both tables are small enough to type as case tables, and a constant function
can compute them with the formulas above. ``python3 model/seeds.py`` prints
both tables and their worst relative error, taken at the ends of every
interval: 2^-7.78 for the reciprocal and 2^-7.63 for the rsqrt seed.

Special inputs
~~~~~~~~~~~~~~

=======================  ========================  ===========================
input                    reciprocal seed           rsqrt seed
=======================  ========================  ===========================
NaN                      0x7FC00000                0x7FC00000
zero or subnormal        infinity, input sign      +0
infinity                 zero, input sign          +0
E of 253 or 254          zero, input sign          from the table
negative normal          negative, from the table  from the table (magnitude)
=======================  ========================  ===========================

The rsqrt seed of zero is +0 rather than infinity because the program only
uses it to form ``h * rsqrt(h)``. With a zero seed the refinement gives
``sqrt(0) = 0`` exactly, so a ray that grazes the tube still hits. The
reciprocal seed of zero is infinity, so a curve with a zero derivative
produces a NaN step and the ray is reported as missed.

Iteration
---------

One iteration moves a ray's curve parameter ``u`` by one Gauss-Newton step
towards the point of the curve that is closest to the ray, and estimates the
hit distance ``t`` there. The segment arrives in the ray's frame, so the ray
is the z axis and the distance to it is measured in x and y only. At ``u``,
with ``v = 1 - u``:

* ``C = v^3 P0 + 3uv^2 P1 + 3u^2v P2 + u^3 P3`` in x, y and z
* ``D = -3v^2 P0 + (3v^2 - 6uv) P1 + (6uv - 3u^2) P2 + 3u^2 P3`` in x and y
* ``r = r0 + u (r1 - r0)``
* ``f = Cx Dx + Cy Dy``, ``g = Dx^2 + Dy^2``, ``q = Cx^2 + Cy^2``
* ``du = -f / g`` and ``u' = u + du``
* ``h = r^2 - q``, ``s = sqrt(h)`` and ``t' = Cz - s``

These formulas only describe the intent. The definition is the sequence of
FMA operations in the program below, executed with the FMA and seed rules
above. The model (``model/iteration.py``) runs the program row by row, so
that every rounding happens exactly where the lane rounds.

Program
-------

The lane runs the same 96-row program for both contexts, with context 1 48
rows behind context 0. Each row issues at most one operation. Rows 0 to 47
issue on FMA (row mod 2) and rows 48 to 95 on FMA 1 - (row mod 2), so rows
``s`` and ``s + 48`` never meet on one FMA. The listing with every row's
sources, destination and value is ``model/program.py``, and
``rtl/lane/hiu_program_pkg.sv`` holds the same table.
``python3 scripts/check_program.py`` compares the two and checks the timing
rules below.

The weights are built from ``v = 1 - u`` and from the three linear terms
``a3 = 3 - 3u``, ``b1 = 1 - 3u`` and ``c2 = 2 - 3u``. That puts every
derivative weight two operations after ``u``, because
``3v^2 - 6uv = a3 b1`` and ``6uv - 3u^2 = 3u c2``. Each of C and D is a
chain of one multiply and three FMAs.

The reciprocal takes the seed ``y0`` of ``g`` and makes one Newton step,
``e0 = 1 - g y0`` and ``y1 = y0 + y0 e0``. The quotient ``q0 = -f y1`` is then
corrected once with its residual, ``e1 = -g q0 - f`` and
``du = q0 + e1 y1``. The square root takes the rsqrt seed ``z0`` of ``h`` and
makes one Goldschmidt step on ``s0 = h z0`` and ``k0 = z0 / 2``
(``e2 = 1/2 - s0 k0``, ``s1 = s0 + s0 e2``, ``k1 = k0 + k0 e2``), then
corrects ``s1`` with its residual, ``e3 = h - s1^2`` and ``s = s1 + e3 k1``.
``python3 model/iteration.py`` runs the program on 2,000 random segments and
compares ``du`` with ``-f/g`` and ``s`` with ``sqrt(h)``, taking ``f``, ``g``
and ``h`` from the program itself in exact arithmetic. Both were within
2^-24.0, about one unit in the last place.

============================  ==========  ==========  =========================================
group                         rows        operations  values
============================  ==========  ==========  =========================================
weights                       1 to 23     15          v, u^2, 3u, a3, b1, c2, v^2, w0..w3, d0..d3
C (x, y, z)                   13 to 57    12          Cx, Cy, Cz
D (x, y)                      12 to 31    8           Dx, Dy
radius                        28, 33      2           r1 - r0, r
f, g, q                       32 to 41    6           f, g, q
reciprocal and step           43 to 68    6           e0, y1, q0, e1, du, u'
h and square root             49 to 76    8           h, s0, k0, e2, s1, k1, e3, s
hit distance                  81          1           t'
============================  ==========  ==========  =========================================

That is 58 operations in all. The reciprocal seed is taken in row 42 and the
rsqrt seed in row 54. The compare unit takes h in row 54, du in row 68, u' in
row 73 and t' in row 86, and rows 87 to 95 are idle. The longest dependency
chain is 15 operations (v, v^2, w0, the last three steps of Cx, both steps
of q, h, s0, e2, s1, e3, s and t'). At most 7 of the 16 scratch words are
live at once. These figures are the ones that
``python3 scripts/check_program.py`` prints.

Timing rules
~~~~~~~~~~~~

An operation issued in row ``s`` reads its operands in that cycle, and its
result is in the FMA's result register in cycle ``s + 5`` only. The program
obeys these rules, and the check script fails on any breach:

* a row at exactly ``s + 5`` takes the result through the bypass code
  (32 for FMA0, 33 for FMA1), because the word is written at the end of that
  cycle
* a row from ``s + 6`` on reads the word from the operand file
* a seed or compare row at ``s + 5`` takes the result register of the FMA
  that issued in row ``s``, and the seed register can be read from the next
  row on
* coefficient words are read only in rows 1 to 75, and u and t from row 1
* every operation issues by row 90, so that its result is written by row 95
* results go to scratch words 16 to 31, and no word is read before this
  iteration writes it
* rows ``s`` and ``s + 48`` never both use one FMA, the seed unit or the
  compare unit

The seed register holds one seed at a time. The last read of the reciprocal
seed (row 48) comes before the rsqrt seed is loaded (row 54).

Compare and status
------------------

The compare unit captures four results and judges them on their bit
patterns. A magnitude is the word with its sign bit cleared, compared as an
unsigned integer, which orders binary32 values correctly.

=========  ==================================================================
capture    test
=========  ==================================================================
du         small: not NaN and magnitude(du) <= magnitude(cfg_tolerance)
u'         u_ok: not NaN and either zero of either sign, or sign 0 and at most 1.0
t'         t_ok: not NaN, zero or sign 0, and magnitude(t') <= magnitude(tmax)
h          h_ok: not NaN and either zero of either sign or sign 0
=========  ==================================================================

With ``count_new = count + 1``, the status at the end of the iteration is
decided in this order:

=====================================  ===============
condition                              status
=====================================  ===============
not u_ok                               missed (2)
small, h_ok and t_ok                   hit (1)
small otherwise                        missed (2)
count_new >= 16                        capped (3)
otherwise                              running (0)
=====================================  ===============

The new state word carries ``t'`` and ``u'`` as captured, ``count_new`` and
the status, with the ray ID, slot and bank unchanged. A request starts with
u = 0.5 (0x3F000000), t = +0 and count 0, and runs until the status is not
running. Its hit record is bits 102:0 of the last state word with bits
127:103 zero.

Note that a NaN in ``f``, ``g`` or ``du`` makes ``u'`` NaN, so the ray is
missed. A NaN that reaches only ``Cz`` or ``h`` fails t_ok or h_ok instead.
A segment whose xy derivative is zero gives ``g = 0``, a reciprocal seed of
infinity, ``e0 = 1 - 0 * inf = NaN`` and so a missed ray.

Test vectors
------------

``python3 model/gen_vectors.py`` writes the vectors in ``tests/cases/`` from
fixed random seeds, so the files are the same on every run. Every field is
hexadecimal, and lines starting with ``//`` are comments.

============================  ==================================================================
file                          line
============================  ==================================================================
fma_vectors.hex               a b c negate_product negate_addend result
seed_vectors.hex              kind (0 reciprocal, 1 rsqrt) input seed
seed_iteration_vectors.hex    as iteration_vectors.hex, one iteration for each seed input
iteration_vectors.hex         dispatch beats 0 to 3 (128 bits each), state in, cfg_tolerance, state out
request_cases.hex             request beats 0 and 1 (256 bits each), cfg_tolerance, hit record, iterations
============================  ==================================================================

The FMA vectors take every combination of three special operands (zeros,
subnormals, infinities, NaNs and 1.0) with all four negate settings, then add directed
cases for overflow, the flush at 2^-126 after rounding, exact cancellation,
ties, exponent differences from -80 to 80, cancellation against the rounded
product, and random operands. The request cases are segments that pass the
ray at a known distance relative to their radius (hits, misses and grazes),
bent segments that need many iterations, segments behind the ray, beyond
tmax or with the closest point outside [0, 1], segments with a zero xy
derivative, exactly tangent segments (h = 0) and segments with infinite,
NaN and subnormal fields. A few cases are repeated with a tolerance of 0,
infinity and a negative value. The generator prints the mix of outcomes,
which is 474 requests, 187 hit, 273 missed and 14 capped, with every
iteration count from 1 to 16. Thirty of them aim at single bits of a lane:
hits with tmax a few ulps either side of their final t, segments with
infinite z words, and tolerances equal to a ray's last ``|du|`` and one ulp below.
Another 36 aim at FMA 0's alignment shifter. They hit in one iteration, and in
row 40 their Cy^2 lies on a rounding tie or just below one, so that a 1 in bit 5
of the aligned addend (a zero q, shifted 127 places) rounds q up and changes t.
The generator checks each of them with that fault planted in the model's FMA 0.
The iteration vectors are every
iteration of the first 150 requests, each ray in a random slot and bank,
and 80 more with u at 0, -0, 1.0, just above 1.0, negative or NaN, odd t
values and counts up to 15.

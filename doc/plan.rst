Plan
====

``tess`` is a curve tessellator for the geometry front end of a vector GPU. It takes one cubic or conic curve record per cycle from path transform on the west edge, counts segments by Wang's formula against a programmed tolerance, converts the control points to power-basis coefficients, evaluates one point per lane per cycle at t = k/n, and sends the points to raster setup on the east edge in curve order. It is one flat level on ASAP7 with the approved cell list, closed at 1.45 GHz (689.655 ps) at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and with hold closed at the fast corner as well. The ports, formats, registers and resets are in the interface document.

Arithmetic
----------

This chapter defines every value bit for bit. The reference model (``model/``) implements it, and the RTL and the testbench follow the model.

Notation: ``floor`` and ``ceil`` act on exact rationals, ``>>>`` is an arithmetic shift (floor), and all intermediate values are exact integers unless a rounding is named.

Short float format
~~~~~~~~~~~~~~~~~~

The segment counter works in a short unsigned float F: a value m x 2^e with a 16-bit mantissa m, 2^15 <= m < 2^16, and a signed exponent e of 8 bits, or zero (m = 0). Every operation rounds up: its result is the smallest F value at or above the exact result. Since every operation is monotone and rounds up, the counter's result is never below the exact count.

================ ==================================================================================
operation        definition
================ ==================================================================================
``F(x)``         x >= 0 an integer or a fixed-point value; the smallest F at or above x
``mul(a, b)``    smallest F at or above a x b
``add(a, b)``    smallest F at or above a + b
``sub1(a)``      0 if a <= 1, else the smallest F at or above a - 1
``div(a, b)``    b > 0; smallest F at or above a / b
``sqrt(a)``      smallest F at or above the square root of a
``ceilint(a)``   the smallest integer at or above a
================ ==================================================================================

Configuration values
~~~~~~~~~~~~~~~~~~~~

When a configuration set is applied the core derives ``itol = F(1 / TOLERANCE)`` for a non-zero tolerance, and the effective clamp ``clamp`` (CLAMP when it lies in 1 to 1,024, else 1,024).

Cubic segment count
~~~~~~~~~~~~~~~~~~~

Wang's formula (R. Goldman, *Pyramid Algorithms: A Dynamic Programming Approach to Curves and Surfaces for Geometric Modeling*, section 5.6.3, Wang's Formula) bounds the segments of a degree-d Bézier curve as sqrt(d (d - 1) / 8 x L / tol), where L is the largest length of a control-point second difference. For d = 3 the exact count is the smallest n >= 1 with

   16 x tol^2 x n^4 >= 9 x L2,   L2 = max(|D1|^2, |D2|^2),

with D1 = P0 - 2 P1 + P2 and D2 = P1 - 2 P2 + P3 taken exactly per axis.

The counter computes, for each second difference D = (dx, dy):

   s(D) = add(mul(F(|dx|), F(|dx|)), mul(F(|dy|), F(|dy|)))

then ``L = max(s(D1), s(D2))``, ``z = mul(mul(L, mul(itol, itol)), 9/16)`` (the constant 9/16 is exact in F) and ``y = sqrt(sqrt(z))``.

Conic segment count
~~~~~~~~~~~~~~~~~~~

The bound for a rational quadratic is the analogue of Wang's formula given by J. Zheng and T. W. Sederberg, *Estimating Tessellation Parameter Intervals for Rational Curves and Surfaces*, ACM Transactions on Graphics 19(1), 2000, Theorem 3 and its Corollary 1, taken about the centre of the control points' bounding box. With the weight w = ``w`` / 2^14:

   y^2 = (|dp| / tol + max(0, R / tol - 1) x |2 - 2w|) / (4 x min(w, 1))

where dp = P0 - 2 w P1 + P2, the centre C has C.x = (min(x0, x1, x2) + max(x0, x1, x2)) >>> 1 and likewise for y, and R = max over i = 0, 1, 2 of |Pi - C|. The exact count is max(1, ceil(y)).

The counter computes dp exactly, as DP = (P0 + P2) x 2^14 - 2 x ``w`` x P1 per axis (units of 2^-14), and then:

================ ====================================================================
value            computation
================ ====================================================================
``dpn``          sqrt(add(mul(F(|DPx|), F(|DPx|)), mul(F(|DPy|), F(|DPy|)))) x 2^-14
``r``            sqrt(max over i of add(mul(F(|xi - C.x|), ...), mul(F(|yi - C.y|), ...)))
``a``            mul(dpn, itol)
``b``            mul(sub1(mul(r, itol)), F(|2^15 - 2 w| x 2^-14))
``z``            div(add(a, b), F(min(w, 2^14) x 2^-12))
``y``            sqrt(z)
================ ====================================================================

Scaling by a power of two changes only the exponent and is exact. For legal records and tolerances the exponents stay within about -49 to 66, by reasoning over the operand ranges and by the model's random and extreme tests (not proved), which leaves margin in the 8-bit exponent.

Count
~~~~~

n = ``clamp`` when the tolerance is 0, when a conic's ``w`` is 0, or when y > 1,024; otherwise n = min(``clamp``, max(1, ceilint(y))). The model checks that n lies between the exact count (clamped) and one above it.

Coefficient queue entry
~~~~~~~~~~~~~~~~~~~~~~~

The entry holds both endpoints, the tag, the count, the kind, the reciprocal and the coefficients with their common factors taken out. The lane restores the factors by shift and add.

============ ======= ===================================================================
bits         width   field
============ ======= ===================================================================
[47:0]       48      P0 (x at [23:0], y at [47:24])
[95:48]      48      end point Pe: P3 for a cubic, P2 for a conic
[111:96]     16      tag
[122:112]    11      count n
[123]        1       kind
[163:124]    40      r = floor((2^41 + n) / (2 n)), the reciprocal 2^40 / n rounded half up; 0 for n = 1
============ ======= ===================================================================

A cubic uses the upper 156 bits for a = -P0 + 3 P1 - 3 P2 + P3 (27 bits an axis, x at [190:164], y at [217:191]), b' = P0 - 2 P1 + P2 (26 bits, [243:218] and [269:244]) and c' = P1 - P0 (25 bits, [294:270] and [319:295]). The power-basis coefficients are a, 3 b', 3 c' and P0.

A conic uses h = w P1 - P0 per axis, exactly, in units of 2^-14 (41 bits: x at [204:164], y at [245:205]), and wm1 = ``w`` - 2^14 (17 bits signed at [262:246]); bits [319:263] are zero. The numerator's coefficients are A = (Pe - P0) - 2 h, B = 2 h and P0, and the denominator is 1 + 2 (w - 1) t (1 - t).

The entry totals 320 bits for a cubic and 263 for a conic.

Lane evaluation
~~~~~~~~~~~~~~~

For 0 < k < n:

============ ==========================================================================================
value        computation
============ ==========================================================================================
t            floor(k x r / 2^8), 32 fraction bits, 0 < t < 1
h1           cubic: round4(a x t, 32) + 3 b' x 2^4; conic: round4(A, 14) with A = (Pe - P0) x 2^14 - 2 h
h2           round4(h1 x t, 36) + c4, with c4 = 3 c' x 2^4 (cubic) or round4(2 h, 14) (conic)
N            round4(h2 x t, 36) + P0 x 2^4
D            cubic: 2^30; conic: 2^30 + round(2 x wm1 x u, 16), u = floor(t x (2^32 - t) / 2^32)
point        sign(N) x floor((|N| x 2^27 + D) / (2 D)), limited to -2^23 .. 2^23 - 1
============ ==========================================================================================

round4(v, f) = floor((v + 2^(f - 5)) / 2^(f - 4)) takes v with f fraction bits to 4 fraction bits, rounding half up; round(v, s) = floor((v + 2^(s-1)) / 2^s). Values h1, h2 and N carry 4 fraction bits, and D carries 30. The point is N / D rounded to the nearest unit with ties away from zero, computed exactly: this is the correctly rounded divide for conics, and for a cubic (D = 1) the plain rounding of N. Vertex k = 0 is P0 and vertex k = n is Pe, copied. x and y are evaluated alike, each with its own coefficients.

The largest error of a point against the exact curve point at t = k/n is at most 161/256 unit for a cubic and 188/256 unit for a conic, by the error analysis in the model's README (section Error bound). The model's tests hold every evaluated point to these bounds; on 44,687 test points (seed 7340) the largest errors measured were 0.566 and 0.571 unit.

Units and pipeline
------------------

Every unit is a fixed-latency pipeline without internal stalls. Flow control is by credits at three points: the intake against the curve buffer, the curve buffer against the coefficient queue, and the scheduler against each lane's vertex buffer.

=========================== ================================================================ ===================
unit                        function                                                         depth (cycles)
=========================== ================================================================ ===================
``tess_intake``             port registers, accepted-record register, ``cin_ready``          2
``tess_curve_buffer``       256 records, 10 SRAMs in 2 banks by index parity                 3 (read to data)
``tess_segment_counter``    second differences, F arithmetic, count and clamp                14 at most
``tess_coefficient_unit``   coefficients beside the count, then the reciprocal of n          count + 7 at most
``tess_coefficient_queue``  256 entries of 320 bits, 10 SRAMs in 2 banks by index parity     3
``tess_scheduler``          prefetch, runs of up to LANES slots, broadcast, lane credits     2
``tess_lane``               restore, t, Horner, denominator, divide, endpoint copy           20 at most
``tess_vertex_buffer``      512 vertices a lane in 4 SRAM banks by vertex index              3
``tess_drain``              global order, packing, east output register                      3
=========================== ================================================================ ===================

The RTL's real depths and the measured idle latency are kept in this table as the units are built.

Order of slots
~~~~~~~~~~~~~~

Vertices are numbered in output order by s, counted modulo LANES x 512. Vertex s is evaluated by lane s mod LANES and stored at that lane's index j = (s div LANES) mod 512, in bank j mod 4 at address (j div 4) mod 128. Each cycle the scheduler issues a contiguous run of up to LANES slots starting at the next s, so every lane receives at most one slot per cycle. A run may start new curves anywhere in it; since every curve has at least two vertices a run spans at most two records at LANES = 2 or 3 and three at LANES = 4, and the scheduler broadcasts that many registered records with each lane's k and record select. The drain reads the vertices s to s + 3, which never need two reads of one bank.

Clock gating and resets
~~~~~~~~~~~~~~~~~~~~~~~

Clock gates are the kit's ICG behind ``tess_clock_gate``, with the test enable on ``scan_en``: one for each lane, one for each vertex buffer's write side, and one for the segment counter and coefficient unit together. Each gate's enable is forced on while the core is in reset and while ENABLE bit 1 is low.

The core reset passes through ``tess_reset_sync`` (two flip-flops, both edges synchronized, bypassed by ``scan_mode``). Its output clears the registers that drive ``cin_ready`` and ``vout_valid`` directly, and a distribution register one edge later clears the rest of the core, synchronously. Registers that hold only data have no reset.

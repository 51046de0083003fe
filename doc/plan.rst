Plan
====

``tess`` is a curve tessellator for the geometry front end of a vector GPU. It takes one cubic or conic curve record per cycle from path transform on the west edge, counts segments by Wang's formula against a programmed tolerance, converts the control points to power-basis coefficients, evaluates one point per lane per cycle at t = k/n, and sends the points to raster setup on the east edge in curve order. It is one flat level on ASAP7 with the approved cell list, closed at 1.45 GHz (689.655 ps) at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and with hold closed at the fast corner as well. The ports, formats, registers and resets are in the interface document.

Arithmetic
----------

This chapter defines every value bit for bit. The reference model (``model/``) implements it, and the RTL and the testbench follow the model.

Notation: ``floor`` and ``ceil`` act on exact rationals, ``>>>`` is an arithmetic shift (floor), and all intermediate values are exact integers unless a rounding is named.

Short float format
~~~~~~~~~~~~~~~~~~

The segment counter works on non-negative values m x 2^e with an integer mantissa m and a signed exponent e. A value rounded up to b bits, written ``up_b(x)``, is the smallest m x 2^e at or above x with 2^(b-1) <= m < 2^b, or 0 for x = 0. The configuration holds ``itol`` in the short float F, a 16-bit mantissa (2^15 <= m < 2^16) and an 8-bit signed exponent, or zero. Every step of the count is monotone and rounds up, so the count is never below the exact count.

================ ==================================================================================
operation        definition
================ ==================================================================================
``F(x)``         ``up_16(x)`` with an exponent of 8 bits
``sub1(a)``      0 if a <= 1, else ``up_12(a - 1)``, with a taken exactly
``root(a)``      the table root below, at or above the square root of a, and 0 for a = 0
``recip(w)``     the table reciprocal below, at or above 1 / (4 min(w / 2^14, 1)), for w > 0
``ceilint(a)``   the smallest integer at or above a
================ ==================================================================================

``root(a)`` takes ``up_16(a)`` = m x 2^e and writes it as M x 2^k with k even, so that 2^15 <= M < 2^17 (M = m for even e, M = 2m and k = e - 1 for odd e). M lies in one of 64 segments, 32 of width 2^10 from 2^15 and 32 of width 2^11 from 2^16, numbered j = 32 h + i, where h is bit 16 of M and i the five bits below its leading one. For the segment's start M0 and middle Mm, ``slope(j)`` = ceil(2^19 / sqrt(Mm)), the tangent's slope at the middle rounded up, and ``base(j)`` is the least integer for which T >= 2^8 sqrt(M) over the whole segment, with::

   T = base(j) + ceil(slope(j) x (M - M0) / 2^12),   root(a) = T x 2^(k/2 - 8)

T has 17 bits. Over every M it lies at most 6.43e-5 above 2^8 sqrt(M).

``recip(w)`` is 1/4 for w >= 2^14. Below that, with the leading one of w at bit l, X = w x 2^(13 - l) lies in [2^13, 2^14) and in one of 32 segments of width 2^8 (bits 12 to 8 of X). For the segment's start X0, ``slope(i)`` = floor(2^37 / (X0 (X0 + 2^8))), the chord's slope rounded down, and ``base(i)`` is the least integer for which V >= 2^29 / X over the segment, with::

   V = base(i) - floor(slope(i) x (X - X0) / 2^8),   recip(w) = V x 2^(-4 - l)

V is at most 2^16, and over every w it lies at most 2.59e-4 above the exact value. The model writes both tables, and the RTL's table modules are generated from it.

Vectors are squared on a shared scale. For a set of integer vectors and a width B, let u be the largest of c over the components c >= 0 and of abs(c) - 1 over the components c < 0, E = max(0, L - B) for the bit length L of u, and C = ceil(abs(c) / 2^E) for each component. The block square of the set is the largest Cx^2 + Cy^2 of its vectors, valued at that times 2^(2E). Its root lies at or above the longest vector and at most sqrt(2) x 2^(1 - B) of it above.

Configuration values
~~~~~~~~~~~~~~~~~~~~

When a configuration set is applied the core derives ``itol = F(1 / TOLERANCE)`` for a non-zero tolerance, and the effective clamp ``clamp`` (CLAMP when it lies in 1 to 1,024, else 1,024).

Cubic segment count
~~~~~~~~~~~~~~~~~~~

Wang's formula (R. Goldman, *Pyramid Algorithms: A Dynamic Programming Approach to Curves and Surfaces for Geometric Modeling*, section 5.6.3, Wang's Formula) bounds the segments of a degree-d Bézier curve as sqrt(d (d - 1) / 8 x L / tol), where L is the largest length of a control-point second difference. For d = 3 the exact count is the smallest n >= 1 with::

   16 x tol^2 x n^4 >= 9 x L2,   L2 = max(|D1|^2, |D2|^2),

with D1 = P0 - 2 P1 + P2 and D2 = P1 - 2 P2 + P3 taken exactly per axis. The counter takes the vectors -D1 and -D2 (the sign matters to the scale only) and computes:

================ ====================================================================
value            computation
================ ====================================================================
``s``            root of the block square of -D1 and -D2, B = 14
``c``            ``up_12(s x itol)``, the product taken exactly
``z``            3/4 c, exact in 14 bits
``y``            ``root(z)``
================ ====================================================================

Conic segment count
~~~~~~~~~~~~~~~~~~~

The bound for a rational quadratic is the analogue of Wang's formula given by J. Zheng and T. W. Sederberg, *Estimating Tessellation Parameter Intervals for Rational Curves and Surfaces*, ACM Transactions on Graphics 19(1), 2000, Theorem 3 and its Corollary 1, taken about the centre of the control points' bounding box. With the weight w = ``w`` / 2^14::

   y^2 = (|dp| / tol + max(0, R / tol - 1) x |2 - 2w|) / (4 x min(w, 1))

where dp = (P0 - C) - 2 w (P1 - C) + (P2 - C), the centre C has C.x = (min(x0, x1, x2) + max(x0, x1, x2)) >>> 1 and likewise for y, and R = max over i = 0, 1, 2 of abs(Pi - C). The exact count is max(1, ceil(y)).

Both dp and R are taken about C, so the count does not change when the curve is moved by whole units. For w other than 1 the weights of P0 - 2 w P1 + P2 do not sum to zero, and that form would grow by (2 - 2w) t for a move by t: the conic P0 = (181, 148), P1 = (168, 184), P2 = (82, 143), ``w`` = 12,945 and a tolerance of 1 would get 3 segments, with its polyline 2.86 units from the curve, and 116 once moved by (100,000, 0). About C it gets 6 at every place.

The counter computes dp exactly, as DP = (P0 + P2 - 2 C) x 2^14 + 2 x ``w`` x (C - P1) per axis (units of 2^-14), and then:

================ ====================================================================
value            computation
================ ====================================================================
``r``            root of the block square of P0 - C, P1 - C and P2 - C, B = 14
``c``            ``sub1(r x itol)``, the product taken exactly
``d``            root of the block square of DP, B = 12, times 2^-14
``s``            ``up_14(d x itol + c x |2^14 - w| x 2^-13)``, the sum taken exactly
``z``            ``up_14(s x recip(w))``
``y``            ``root(z)``
================ ====================================================================

C - P1 lies in [-2^23, 2^23), so the product by ``w`` keeps a 24-bit operand, and abs(DP) stays below 2^41 as before. Scaling by a power of two changes only the exponent and is exact. For legal records and tolerances the exponents stay within about -50 to 30, by the model's random and extreme tests (not proved); the counter carries them in 10 bits.

Count
~~~~~

n = ``clamp`` when the tolerance is 0, when a conic's ``w`` is 0, or when y > 1,024; otherwise n = min(``clamp``, max(1, ceilint(y))). A cubic whose points are collinear and evenly spaced, or a conic with three equal points, takes every root of its chain at 0 and gets y = 0 and n = 1. The model checks that n lies between the exact count (clamped) and one above it.

The widths follow from that rule. Since every step rounds up, y is at or above the exact y*, and n is one above the exact count at most when y <= y* + 1. Where y* is at most 1,024 this holds for a relative excess of y up to 2^-10; above 1,024 both counts are the clamp. The excesses of the steps multiply and are halved by a root. They are at most sqrt(2) x 2^-13 for a block square of B = 14 and sqrt(2) x 2^-11 for B = 12 (on the length), 2^-16 for the root input, 6.43e-5 for the root table, 2^-15 for ``itol``, 2^-11 and 2^-13 for a rounding to 12 and 14 bits, and 2.59e-4 for ``recip``. Added over the chain, they let y exceed y* by 4.65e-4 for a cubic and 7.32e-4 for a conic, relatively, both below 2^-10 = 9.77e-4.

The term max(0, R / tol - 1) is a difference, and its excess counts against y^2 in absolute terms. An excess e of r x ``itol`` raises y^2 by up to e x (R / tol) x abs(2 - 2w) / (4 min(w, 1)), where the factor reaches 8,191.5 at ``w`` = 1. With r taken from a block square of B = 14 and not rounded before the product, e is at most 2.83e-4, so y^2 rises by at most 2.32. At y* near 0 this keeps y at or below 2, and at y* = 1 it keeps y^2 below 4. A block of 13 bits would allow 3.5 there, more than the rule leaves, and the model's tests catch a count two above the exact count with a block of 10 bits. The same term is the reason that c is rounded only after the one is taken off.

The relative bound is tightest at y* = 1,024, where y may reach 1,025. A y above 1,024 gives the clamp, and then y* is above 1,023, so the exact count is the clamp as well. For y* near 0 the count is 1 while y <= 1 and at most 2 while y <= 2, so only the absolute term above matters there. The model's tests (run ``model-counter-2``, seed 7340) measured y at most 0.367 above y* for y* in 1 to 1,024, over 6,000 random curves, 3,000 near a count boundary and 6,142 adversarial ones.

The same tests sample every segment of 812 conics at 32 points and hold the curve within the tolerance of the segment's chord at the count n. They include the conic above and a second one at six places each, and 400 small conics with a copy of each moved across the screen, whose counts must be equal. The largest distance measured was 0.986 of the tolerance. Sampling can miss a larger distance between two samples, so this is a test of the bound and not a proof of it.

Coefficient queue entry
~~~~~~~~~~~~~~~~~~~~~~~

The entry holds P0, the tag, the count, the kind and the coefficients of two polynomials in k with the products by n and n^2 already formed (section Lane evaluation). The coefficient unit forms these products once for each curve, since it has the count three cycles before the record, where each lane would need its own multipliers. The products by n^3 and the end points do not fit beside them in 320 bits (a cubic's coefficients alone take 292 bits with P0, tag and count), so the lane forms the constant term of D from n itself, and the end point is not held: vertex n comes out of the exact arithmetic. The divide per axis in the lane takes the place of the count's reciprocal, which the entry no longer holds.

============ ======= =========================================================================
bits         width   field
============ ======= =========================================================================
[47:0]       48      P0 (x at [23:0], y at [47:24])
[63:48]      16      tag
[122:112]    11      count n
[123]        1       kind
============ ======= =========================================================================

A cubic, with a = -P0 + 3 P1 - 3 P2 + P3, b' = P0 - 2 P1 + P2 and c' = P1 - P0 per axis:

============ ======= =========================================================================
bits         width   field
============ ======= =========================================================================
[90:64]      27      a, x
[168:124]    45      c' n^2, x
[213:169]    45      c' n^2, y
[249:214]    36      b' n, x
[285:250]    36      b' n, y
[312:286]    27      a, y
============ ======= =========================================================================

A conic, with the weight w in units of 2^-14:

============ ======= =========================================================================
bits         width   field
============ ======= =========================================================================
[90:64]      27      (w - 2^14) n
[107:91]     17      2^14 - w
[175:124]    52      2 w n (P1 - P0), x
[227:176]    52      2 w n (P1 - P0), y
[270:228]    43      2^14 (P2 - P0) - 2 w (P1 - P0), x
[313:271]    43      2^14 (P2 - P0) - 2 w (P1 - P0), y
============ ======= =========================================================================

Every other bit is zero. All coefficients are exact two's complement integers.

Lane evaluation
~~~~~~~~~~~~~~~

Each axis of vertex k is P0 + N(k) / D(k), where N and D are integer polynomials in k with N(k) / D(k) equal to x(k/n) - P0 exactly:

============ =================================================================== ====================================================
value        cubic                                                               conic
============ =================================================================== ====================================================
2 N(k)       6 c' n^2 k + 6 b' n k^2 + 2 a k^3                                    2 w n (P1 - P0) k + (2^14 (P2 - P0) - 2 w (P1 - P0)) k^2
D(k)         n^3                                                                 2^13 n^2 + (w - 2^14) n k - (w - 2^14) k^2
============ =================================================================== ====================================================

The conic's N and D are the rational form's numerator less P0 times its denominator, and its denominator, both scaled by 2^13 n^2. With X = 2 N + D and Y = 2 D, q = floor(X / Y) and r = X - q Y, the point is P0 + q, and P0 + q - 1 where r = 0 and P0 + q <= 0. This is P0 + N / D rounded to the nearest unit with ties away from zero, exactly: every point is the correctly rounded curve point at t = k/n, for cubics and conics alike. x and y are evaluated alike, each with its own coefficients, and share D.

A lane receives the vertices k0, k0 + LANES, k0 + 2 LANES and so on of a curve, with k0 < LANES (section Order of slots). On a slot with k < LANES it loads 2 N of each axis, D, and their forward differences of stride LANES at k0, each a sum of small multiples of the entry's coefficients, and on every later slot of the curve it adds the differences once. The registers of 2 N and its differences are 62 bits wide and those of D 35 bits, and they wrap modulo those widths, which is exact because every value the lane divides fits them (2 N lies within 2^60 of zero, and 0 < D < 2^35). The divide is a radix-2 SRT on a carry-save residual, one divider for each axis with 25 quotient digits, on the divisor Y normalized to [2^35, 2^36) and the dividend shifted alike.

Vertex 0 is P0 and vertex n is the end point (P3 for a cubic, P2 for a conic), bit for bit, without a copy: 2 N(0) = 0 gives q = 0 with r = D, and 2 N(n) = 2 (Pe - P0) D(n) gives q = Pe - P0 with r = D(n), so neither is a tie. The model's tests and the lane's unit testbench check both vertices of every curve they run.

The largest error of a point against the exact curve point at t = k/n is therefore 1/2 unit per axis, within the bounds of 161/256 unit for a cubic and 188/256 unit for a conic that the model's README derives for the Horner evaluation of release 1.0 (section Error bound). The model's tests hold every one of 44,887 test points (seed 7340) to the correctly rounded value, and the largest error measured is 0.5000 unit for each kind, at ties.

Units and pipeline
------------------

Every unit is a fixed-latency pipeline without internal stalls. Flow control is by credits at three points: the intake against the curve buffer, the curve buffer against the coefficient queue, and the scheduler against each lane's vertex buffer.

The depths are the RTL's. The estimate of each unit is its budget at three lanes from release 2 (run record *Area recovery for release 2*), and for a unit without a budget its count at three lanes in release 1.0 (run ``syn-6``). Cells are the standard cells of the frozen netlists: the top's synthesis at the freeze (run ``syn-17``, 49,032 instances with the 32 register files and the three lanes, which ``ci-13`` gave again in the main build), by unit from its units report less the register files, and the lane's own synthesis (run ``lane-syn-1``). The scheduler alone takes 7,292 cells (section Scheduler), and the coefficient unit alone 10,887 (run ``unit-coef-9``).

=========================== ============================================================================= ======== ============== ===============
unit                        function                                                                      depth    estimate       cells
=========================== ============================================================================= ======== ============== ===============
``tess_intake``             port registers, accepted-record register, ``cin_ready``                       2        864            863
``tess_curve_buffer``       256 records in 10 SRAMs, 2 banks by index parity, two reads                   3        2,117          2,109
``tess_segment_counter``    spans, table roots, count chain, count and clamp                              16       8,000          20,191
``tess_coefficient_unit``   products by n and n^2 from the second read                                    count+8  6,500          10,230
``tess_coefficient_queue``  256 entries of 320 bits, 10 SRAMs in 2 banks by index parity                  3        2,450          2,127
``tess_scheduler``          prefetch of 4 to 9 entries by record, pop without a register, runs, credits   0 + 1    6,500          7,067
``tess_lane``               stride-LANES forward differences of 2 N and D, SRT divide per axis, rounding  15       18,500 each    29,137 each
``tess_vertex_buffer``      512 vertices a lane in 4 SRAM banks by vertex index                           1        698 for three  203, 206, 204
``tess_drain``              a vertex of each lane a beat, 3-beat skid buffer, east register               3        4,500          3,534
``tess_config``             configuration capture, tolerance reciprocal, counters                         n/a      1,357          1,288
``tess_ring_node``          ring registers, commands, handshakes                                          n/a      637            625
top level                   reset synchronizer, reset distribution, glue                                  n/a      1,087          350
total at three lanes                                                                                               90,210         136,408
=========================== ============================================================================= ======== ============== ===============

The top's own cells come to 48,997 and the three lanes to 87,411. Against the estimates the lanes take 31,911 cells more, the segment counter 12,191, the coefficient unit 3,730 and the scheduler 567, while the drain takes 966 fewer and the other units 1,235 fewer.

The idle latency, from the core edge on which the west port accepts a curve to the edge on which its first vertex leaves the east port, is 56 cycles at LANES = 3, within the block's own bound of 64 cycles from the later of a curve's acceptance and the previous curve's last departure (Interface document, Latency). The table counts every register on that path at LANES = 3, the lane's port registers and the coefficient unit's split products included (commit a39ac46). Under that form the testbench at the default of three lanes measures 55 to 56 (run ``bench-16``: 55 in ``workload`` and ``both_reset``, 56 in ``latency``, ``extremes`` and the other runs that give the figure, and the same in run ``bench-19``); before the coefficient unit's fifth stage it measured 54 to 55 (the sign-off's bench in ``lane-signoff-5`` and ``top-signoff-1``), and before the lane's port registers 53 to 54 at one to four lanes (run ``scheduler-8``). A trace of one idle cubic and one idle conic through release 2.0's RTL (run ``trace-1``) gave its edges, two cycles later in the scheduler than now and one earlier in the lane: 55 cycles when the first read issues at once and 56 with the parity wait. The trace was not repeated at three lanes.

================================================================ ================= ====== =====
stage                                                            unit              cycles total
================================================================ ================= ====== =====
west transfer and accepted record                                intake            1      1
curve buffer write                                               curve buffer      1      2
parity wait of the first read (0 or 1)                           curve buffer      1      3
first read command, register file read, read data                curve buffer      3      6
count stages 0 to 15                                             segment counter   16     22
count line to the second read's record                           coefficient unit  3      25
operands, first product's halves and sum, second's halves, entry coefficient unit  5      30
queue write                                                      coefficient queue 1      31
prefetch pop, in the cycle after the write                       scheduler         0      31
read command, register file read, read data                      coefficient queue 3      34
run of the arrival, lane inputs                                  scheduler         1      35
lane port registers (slot, index, select, records)               lane              1      36
lane stages 0 to 14 (start values, stepping, divider, rounding)  lane              15     51
vertex buffer write                                              vertex buffer     1      52
read command, register file read                                 drain             2      54
east register, east transfer                                     drain             2      56
================================================================ ================= ====== =====

The requirements' bound, 64 cycles from the curve's acceptance alone, is not met. The intake raises ``cin_ready`` whenever the curve buffer has room, and a curve's count is known only when it leaves the segment counter, 22 cycles after its acceptance, so records cannot be held back by the work ahead of them without a count at the west port. A curve accepted behind others waits for their vertices, and the testbench measures up to 6,074 cycles from acceptance (run ``bench-19``, Interface document, Latency). Under the block's own bound, a curve that arrives behind another counts from the previous curve's last departure. Count-1 curves back to back at LANES = 2 leave one a cycle, each first vertex one edge after the previous curve's last, and with a gap of g idle cycles the delay is g to g + 2, the parity wait adding the cycle; from a gap of 54 cycles on, the idle figure applies. No case exceeded 56 (run ``trace-1``, on release 2.0's scheduler). The trace was not repeated on the present scheduler, whose path from the queue write to the run is two cycles shorter.

LANES is set by the sizing rule: the value from 1 to 4 whose synthesized total comes nearest 82,000 cells and that sign-off fits on one machine (about 110,000). At the RTL of ``syn-10`` the block has 63,303 cells at one lane (``syn-11``), 98,013 at two (``syn-10``), 136,645 at three (``syn-12``) and 163,222 at four (``syn-13``), so LANES = 2, 16,013 cells from 82,000 against 18,697 at one lane. At two lanes the block has 28 SRAM macros (10 curve buffer, 10 coefficient queue, 4 a lane in the vertex buffers) and sends two vertices a cycle. Three lanes are held back by the lane (25,212 cells each against 18,500) and the segment counter (21,365 against 8,000). The run record gives each unit's attempts and what limits it. Release 3 takes the requirements' three lanes in two levels, so that each level's sign-off fits on one machine (the top's 48,997 cells and the lane's 29,137). The planned total at three lanes is then the estimates' 90,210 cells, and the frozen netlists take 136,408 synthesized cells over all levels and 135,679 by the sign-off's count (run ``top-signoff-3``), within the goal of 164,000, twice the rule's 82,000.

Each record is read from the curve buffer twice. The first read, for the segment counter, is issued on a cycle whose parity equals the record's index parity, which costs at most one cycle and none while records are queued. The second read, for the coefficient unit, follows SEGMENT_LATENCY + 3 cycles later, an odd number, so the two reads of one cycle always fall in different banks. Its record reaches the coefficient unit three cycles after the count, which leaves five stages before the entry at count + 8: the operands, the first product's two halves (the multiplicand by the factor's low and high bits), their sum with the choice of the second product's operands, the second product's two halves with the conic's square term, and their sum in the entry. Split so, no stage holds a whole multiplier and its carry-propagate adder; with one product a stage and the entry at count + 7, the top's placement of ``top-route-2`` missed setup at SS by 57.65 ps in the first product. The entry is released to the intake at the second read; the coefficient queue's credit is taken at the first.

Scheduler
~~~~~~~~~

With the east port ready, every lane is busy in every cycle in which at least LANES vertices wait to be issued and every lane holds a credit. A vertex waits from six cycles after the coefficient queue writes its entry, the time that a registered pop, the queue's read and a held stage would take to bring the entry to a run. A backlog whose vertex count is not a multiple of LANES ends in a cycle of fewer slots, so the rule counts cycles, and the rate is measured over the cycles that it covers.

The scheduler holds the counts of its curves in order, and each curve's entry in the stages of its record. Each cycle it forms a run from the counts, the lane pointer and the credits. The pop to the coefficient queue is formed for each number of curves that the run can retire, chosen when the run ends, and sent without a register. The entries that arrive in a cycle join the held curves behind them, so an arrival can be in the run of its own cycle, and its record stage takes it at the end of that cycle, before the lanes read the broadcast. An entry therefore reaches a run three cycles after its pop. Count-1 curves at three lanes retire one and a half curves a cycle, and every second one spans two runs, so five entries held or in flight keep the lanes busy. Release 2.0's scheduler took five cycles from the pop to the run, and its six entries gave 0.78 vertices per lane-cycle.

===== ===== ============== =======================================
LANES depth record stages  cells (runs ``scheduler-5`` and ``-6``)
===== ===== ============== =======================================
1     4     1 record of 4  4,179
2     4     2 records of 2 4,767
3     6     2 records of 3 7,292
4     9     3 records of 3 11,048
===== ===== ============== =======================================

Each depth is the most that its record stages hold. At four lanes a depth of 6 left one short run in about 3,000 cycles of mixed counts. At three lanes the scheduler misses its budget by 792 cells, since its six entries of 320 bits take about 5,800 cells, a flip-flop and two cells of selection for each bit.

================================================= ===== =========== ====== ================================
measure                                           LANES release 2.0 now    runs
================================================= ===== =========== ====== ================================
unit test, count-1 curves from a full queue       3     0.7798      1.0000 ``scheduler-1``, ``scheduler-2``
unit test, count-1 curves from a full queue       4     0.6038      1.0000 ``scheduler-1``, ``scheduler-2``
block, count-1 curves queued behind the east port 3     0.7781      1.0000 ``backlog-1``, ``backlog-2``
block, count-1 curves queued behind the east port 4     0.6016      1.0000 ``backlog-3``, ``backlog-7``
================================================= ===== =========== ====== ================================

The figures are vertices per lane-cycle over the cycles under the rule. The scheduler's unit test requires a full run in every such cycle for every mix at one to four lanes, and the block's backlog test (``make backlog``) requires 0.999 at three lanes and compares every vertex. Since the lanes take their lane count from the design package, a backlog run at another count must set the package's count as well; with the test's own count alone the lanes stay at three, which four lanes refuse at the lane's record select (run ``backlog-6``) and count-1 curves at two lanes do not show (run ``backlog-8``).

Order of slots
~~~~~~~~~~~~~~

Vertices are numbered in output order by s, counted modulo LANES x 512. Vertex s is evaluated by lane s mod LANES and stored at that lane's index j = (s div LANES) mod 512, in bank j mod 4 at address (j div 4) mod 128. Each cycle the scheduler issues a contiguous run of up to LANES slots starting at the next s, so every lane receives at most one slot per cycle. A run may start new curves anywhere in it. Since every curve has at least two vertices, a run spans at most two curves at LANES = 2 or 3 and three at LANES = 4, and the scheduler broadcasts that many records (RECORDS) with each lane's k and record select. Curve c travels as record c mod RECORDS. Its entry is broadcast from a register from the cycle of the first slot that uses it through the cycle of its last, so consecutive curves never share a record within a run. The drain reads the vertices s to s + LANES - 1 at most, one from each lane, and sends them as one beat.

Clock gating and resets
~~~~~~~~~~~~~~~~~~~~~~~

Clock gates are the kit's ICG behind ``tess_clock_gate``, with the test enable on ``scan_en``: one for each lane, one for each vertex buffer's write side, one for the segment counter and one for the coefficient unit. Each gate's enable is forced on while the core is in reset and while ENABLE bit 1 is low.

The core reset passes through ``tess_reset_sync`` (two flip-flops, both edges synchronized, bypassed by ``scan_mode``). The bypass is one AO22 cell of the kit that synthesis and layout keep, so that with ``scan_mode`` held low no gate of the netlist leads ``core_rst_n`` to a register but the synchronizer's first stage. Its output clears the registers that drive ``cin_ready`` and ``vout_valid`` directly, and a distribution register one edge later clears the rest of the core, synchronously. Registers that hold only data have no reset.

Floorplan
---------

The outline is a 2:1 rectangle, long side east-west, sized from the measured area of the synthesized netlist: cells, the growth of every flop into its scan twin, taps at the platform's 25 um in every row, and the macros, at 62% utilization of the core. The core sits 1.08 um inside the die and is a whole number of rows high, the fewest that hold the measured area at 62%. Until the die is fixed at the RTL freeze (``TESS_DIE_SIZE`` in the flow's configuration) the floorplan step derives it from the netlist it is given; from then on later netlists are placed in the frozen outline, and the step reports their utilization in it. For the two-lane netlist of run ``plan-3`` (96,522 cells) the step measured 23,475.2 um2 (cells 14,081.1, scan growth 1,337.3, taps 191.8, macros 7,865.1) and derived a die of 278.64 x 139.32 um, 508 rows, with a core of 276.48 x 137.16 um.

Data flows from west to east. The curve buffer's and coefficient queue's 20 register files stand in facing pairs along the north edge (bank 0) and the south edge (bank 1) of the front, pins turned to a shared channel, each channel as wide as the write-side registers of both macros and five hold buffers per input need at 65% density. The lanes lie in bands stacked north to south between the front and the back, lane 0 north, each an equal share of the core's height, so that the scheduler's broadcast crosses the short axis and enters each band at its west end. Each lane's four vertex-buffer register files stand at the east end of its own band as one row of two facing pairs at the top of the band, and the drain takes a column along the east edge beside ``vout_*``, as wide as its cells need at 65% density.

The register files have every pin on one long side, with the read data nearest the macro's lower end. In the front's north row and in every vertex-buffer row the read pins therefore open onto logic under the row: each vertex-buffer row leaves a strip between itself and the next band, or the south edge, so no row stands on the south edge and every lane, a middle one included, has a row of its own. In the front's south row the read wires reach the middle of the core through the channel. Macros are in R0 or MY on the manufacturing grid, with 1 um halos, and the scripts find them, the lanes and the pins by query, for any LANES from 1 to 4; rows that do not fit in one column of the core's height take a further column to the west. The register files' M4 pins must lie on the M4 tracks, or the router finds no access point, so each macro row stands at the nearest row height that puts them there and leaves either no gap to the core edge or at least a halo. Across the rows, each macro keeps an x phase on the 144 nm grid of the M3 and M5 pitches (80 nm in R0, 72 nm in MY) at which every pin routed clean in run ``route-2``; at 98 nm an R0 macro left some 300 router violations at its pins. ``cin_*`` pins are on the west edge between the front's rows, ``vout_*`` on the east edge, the ring, clocks and resets on the north edge over the lane bands, and scan on the south edge.

This layout was compared with one whose vertex-buffer rows stand against the east edge, with the drain and ``vout_*`` in the strips under them (run ``plan-4``), at two and three lanes (run record *Floorplan with lane bands*). Neither netlist met setup, and the misses lay in the logic of every band alike; the back was not congested in either. The drain's column is kept for 0.5% less wire, 2.3 ps more register-file advance at the fast corner and ``vout_*`` spread over the whole edge.

Regions
~~~~~~~

The core is split into regions: the front over the full height (intake, curve buffer, segment counter, coefficient unit, coefficient queue, scheduler, configuration and ring node), one band a lane between the front and the back, and the back over the full height (vertex buffers and drain). The front ends a halo east of its macro rows, and the back starts a halo west of the vertex-buffer rows. The floorplan step also derives the width that the front, the lanes together and the back would need from the netlist, by instance path: the standard-cell area of their units, with every flop at the size of its scan twin, at the one density that fills the core, plus their macros with their halos (10.36 x 34.60 um each). Cells under no unit, the top-level glue, count to the front. For run ``plan-3`` the cells total 15,418.3 um2 and the macros with halos 10,036.7 um2, which sets the density at 55.3% of the free core.

.. list-table::
   :header-rows: 1

   * - region
     - units (um2)
     - cells (um2)
     - macros with halos (um2)
     - width needed (um)
     - width placed (um)
   * - front
     - segment counter 2,741.1, scheduler 1,344.2, coefficient unit 1,213.8, coefficient queue 484.9, curve buffer 414.5, configuration 221.0, intake 218.7, ring node 140.8, reset synchronizer and top-level glue 18.4
     - 6,797.4
     - 7,169.1 (20 macros)
     - 141.90
     - 129.32
   * - lanes
     - lane 0 4,065.4, lane 1 4,065.4
     - 8,130.8
     - 0
     - 107.21
     - 90.79
   * - back
     - drain 413.9, vertex buffers 76.3
     - 490.1
     - 2,867.6 (8 macros)
     - 27.37
     - 56.37

The placed widths follow the macros. The front's rows end at 129.40 um, so the front ends at 130.40 um, 12.6 um short of what its logic needs at the common density. The two vertex-buffer rows stand from 222.26 to 272.39 um, lane 0's row at the north edge and lane 1's at the top of its band, from 34.56 um, so that each row's read pins face a strip of logic about 32 um high, and the drain's column takes the 5.2 um east of the rows. The bands are not placement regions, and no unit is fenced. Clock, repair and hold buffers join no placement group and would be legalized outside a fence, and the hold buffers of the macro inputs must stand in the channels. Each lane is held to its band by its vertex-buffer row, and fills the back's spare width beside it. The scheduler spreads from the front into the lane bands toward the broadcast's loads, and the configuration and the ring node sit under their pins.

Area per region after placement, run ``plan-3`` (cells include the taps and every buffer placed so far):

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - cells (um2)
     - macros (um2)
     - core (um2)
     - density
   * - front
     - 1.08 to 130.40
     - 1.08 to 138.24
     - 6,167.0
     - 5,617.9
     - 17,737.5
     - 50.9%
   * - lane 0
     - 130.40 to 221.19
     - 69.66 to 138.24
     - 3,768.4
     - 0
     - 6,226.5
     - 60.5%
   * - lane 1
     - 130.40 to 221.19
     - 1.08 to 69.66
     - 3,698.3
     - 0
     - 6,226.5
     - 59.4%
   * - back
     - 221.19 to 277.56
     - 1.08 to 138.24
     - 2,731.1
     - 2,247.2
     - 7,731.4
     - 49.8%

Of lane 0 73.9% lies in its band and 21.4% in the back; of lane 1 69.3% lies in its band and 29.9% in the back. The scheduler keeps 45.4% of its area in the front and puts 40.1% in lane 1's band. The intake, the curve buffer, the segment counter, the coefficient unit and queue keep 95.2% or more of their area in the front, and the drain and the vertex buffers 94.8% or more in the back.

.. figure:: images/tess_units_placed.png
   :width: 100%

   The placed design of run ``plan-3`` by unit, as ``flow/unit_picture.tcl`` draws it from the placed DEF: intake, curve buffer, coefficient unit and queue (green), segment counter (yellow), configuration and ring node (cyan), scheduler (magenta), lane 0 (red), lane 1 (purple), vertex buffers and drain (dark green). Macros are outlined, and the lines mark the region edges.

Clocks
------

``core_clk`` enters on the north edge and drives one tree, built of SLVT buffers (BUFx4f to BUFx24) with its skew bounded at 20 ps. The targets are an insertion delay of 300 ps or less and a skew of 30 ps or less among registers, with the registers on port paths within 30 ps of the mean arrival, which is the reference of every port budget. ``ring_clk`` drives a small tree of its own. After the tree is built the constraints are read again, so that the port budgets count from the mean arrival of this tree, and timing is repaired at both corners.

The register files have a single typical view, so their 50 ps hold does not shrink at the fast corner and carries the 10% derate (55 ps). Their clock pins are taken off the tree before it is built. The advance A is set by the fast corner: a write register's clock-to-output there is about 32 ps and its wire about 2 ps, so A + 32 + 2 >= 55 + 8 (hold uncertainty) needs A of at least 29 ps at every register-file clock pin, and 40 ps is aimed at for the latest pin of each row by the placement estimate (35 ps up to release 3's ``top-route-3``, whose routed rows came out up to 7 ps behind the estimate). The register files form rows: the front's north and south rows and one row a lane. Each row gets a branch of its own from the output of the tree's root buffer, in which a BUFx16f at the middle of the row drives a BUFx6f beside each macro's clock pins. The feed from the root buffer to the row buffer can take one BUFx16f repeater for each 60 um, up to six, the first beside the root buffer. Each repeater costs a buffer's delay, so a feed is repeated only where that leaves the row further ahead by the placement estimate, and a feed over 150 um keeps one repeater at least, since a bare feed's delay grows with the square of its length and depends most on the wire model. Where a row still falls short of the aim, every other load of the root buffer's net goes behind one more BUFx16f beside the root buffer, so that the root buffer drives the feeds alone and the registers' tree starts one buffer later, and behind a second one where a row is still short. BUFx4f delay buffers are then added ahead of each row buffer, one at a time, while the row's latest pin stays at the aim or further ahead of the register mean by the estimate. Tree delays are about twice as long at the slow corner, so the advance is about twice as large there, which the write paths spare because their registers sit in the macros' channels. Hold left over is fixed with BUFx2 and wider, since the kit's hold buffers are fractional-drive cells and are not approved.

Routed advance of each row on the register mean at the fast corner, run ``plan-3`` (``make clock-check``, extracted parasitics):

=============== ========== ================ ===============
row             macros     feed repeaters   advance (ps)
=============== ========== ================ ===============
front, north    10         1                46.9 to 52.3
front, south    10         1                40.9 to 47.5
lane 0          4          1                47.5 to 48.6
lane 1          4          2                44.8 to 46.0
=============== ========== ================ ===============

Register insertion is 253.5 to 268.1 ps at the slow corner with 14.6 ps of skew, and 165.4 to 177.7 ps at the fast corner. On release 2's layout of record (run ``route-12``, ``make clock-check``) it is 241.0 to 262.0 ps at the slow corner with 21.0 ps of skew and 155.4 to 176.8 ps at the fast corner, and the 56 register-file clock pins lie 38.8 to 46.8 ps ahead of the register mean at the fast corner. The plan's estimate put the rows' latest pins 4 to 9 ps behind these figures. The clock check on the placement estimate right after the tree does not predict the routed tree on these layouts (it gave insertion of up to 367 ps and advances from 5 to 126 ps), so the advance is judged on the routed design. At three lanes (run ``plan-5``) the five rows came out 36.0 to 52.9 ps ahead after routing. Release 1.0 fed its three rows without repeaters and from a root buffer that also drove the registers' tree, and 10 clock pins of its south row came out 27.0 to 29.0 ps ahead (run ``route-9``).

Hold repairs aim at 10 ps of slack before routing (``HOLD_SLACK_MARGIN``) and 8 ps in the ECO stage on the routed design, because the block's hold at a top can read 4 to 6 ps worse than in the block alone; setup repairs aim at 10 ps before routing and 8 ps in the ECO stage. Against release 1.0's 5 and 3 ps, the higher hold margins cost 636 buffers and 52 um2 in run ``plan-3`` (run ``plan-7``), and its worst hold at the fast corner, +3.9 ps on a scan path inside a lane, was the same at both margins.

Threshold-voltage flavours
--------------------------

SLVT cells may make up at most 28% of the standard cells. Each stage chooses its flavours as follows.

======================== ====================================================== ==========================================
stage                    flavours                                               reason
======================== ====================================================== ==========================================
synthesis                LVT, RVT and SLVT by delay, flops and ties LVT         maps for the clock
placement repairs        all three by delay                                     the timing-driven placement needs them
clock tree               SLVT buffers (BUFx4f to BUFx24) and the register-file  insertion delay and register-file advance
                         branches (BUFx16f, BUFx6f, BUFx4f)
hold repair              RVT buffers (BUFx2 and wider)                          a hold buffer is there for its delay
setup repair on the tree all three by delay                                     SLVT that no path needs is given back
flavour recovery         SLVT back to LVT where 30 ps of setup slack stays      SLVT share and leakage
======================== ====================================================== ==========================================

The repairs do not bound the flavour themselves, and they swap cells to SLVT before they size or buffer. Setup repair with LVT and RVT alone before the tree left the placement 61 ps short, and the repair after the tree then swapped 25,010 cells to SLVT (run ``route-11``). So the repairs keep all three flavours, and every SLVT cell that a path does not need is given back at the end. The flavour recovery runs on the routed database after the ECO stage. It visits the combinational SLVT cells that drive no clock net, in order of their setup slack at the slow corner, swaps each to its LVT twin and keeps the swap only where the slack through the cell and through the nets that drive it stays at the floor of 30 ps or more. A swap keeps the footprint, so the routing stays. Paths that fall under the floor through the load or slew of a swapped neighbour take back the swaps along them. Hold is then timed at the fast corner in a session of its own, and a hold path under the ECO's 8 ps would take back every swap along it.

The floor is set well above the 10 ps aim of setup, so that a later ECO finds both setup slack and room in the SLVT share. In run ``route-12`` the recovery swapped 9,964 cells and took the share from 30.92% to 21.87%, which leaves 6.1 points (about 6,700 cells) below the limit. The share after every stage is written by ``make flavour-report``.

At two levels the limit holds for the final netlist of each level and for the whole block, each lane counted three times. The synthesized and placed netlists are held to 35% by the cells check. That bound is the project's, not the specification's. The recovery gives back only the SLVT that no path needs, so the bound stops a netlist before routing whose share the recovery could not be expected to bring under 28%. It was set from the top's first netlist mapped at high effort, which held 31.49% SLVT and whose routed share the recovery took from 32.27% to 20.57% (run ``top-plan-3``). The levels' figures are in the lane's section.

Power grid
----------

M1 and M2 rails follow the rows. M5 straps (0.12 um, 2.7 um pitch, so that each 7 um channel between register files holds a pair) and M6 straps (0.288 um, 5.4 um pitch) carry the supply across the core. M7 straps (0.544 um, 5.4 um pitch) join M6 to an M8 and M9 mesh (1.6 um, 10.8 um pitch) that carries it from the block's M9 pins. M7 straps stand in for stacked vias from M6 to M9, whose M7 pads broke the deck's 0.64 um width rule. The register files get M5 straps at a 2.16 um pitch over their M4 supply pins. The cut pitches between M6 and M7 and between M8 and M9 follow the kit's via spacing rules. Static IR drop is to stay within 2% per rail at the workload's power; the sign-off figures per run are in the run table.

Power and IR drop are analysed at the typical corner in mode ``func``, with the switching activity of the testbench's workload run. The register file has a typical Liberty view only, and its power is what that view gives at the workload's activity (about 7.9 mW a macro in run ``signoff-12``) plus the 2.5 mW a macro that the specification's limits add for the array, about 10.4 mW a macro in all. In run ``signoff-12`` the 28 register files took 292.4 of the block's 368.2 mW, and the static drop was computed with that power, so both the power and the IR-drop figures are estimates that rest on the register file's typical view.

Scan
----

Every flop but the two of the reset synchronizer is swapped for the kit's SDFH scan flop after the floorplan (18,902 in run ``route-12``). Its output is QN only, so the chains invert, and ``scan_out[i]`` gives the bit shifted in L cycles earlier, inverted where the chain's length L is odd. There are eight chains on ``core_clk`` of 2,329 or 2,330 flops and one on ``ring_clk`` of 264; each stays within one clock, found by tracing the clock nets from the ports, so no lockup latch is needed. The chains are stitched by location after the first global placement, which the stitching step runs itself since the flow skips it when the pins are placed already. No chain ends on a flop that takes data from the other clock: the ring chain's last flop is swapped with one that does not. Each run writes the chains' order and lengths to ``scan_chains.txt`` beside its results, which the scan check and the shift simulation read. ``scan_en`` gets a tree of buffers with at most 30 loads each, kept from later repair (22 BUFx10 under the port and 631 BUFx4 leaves in run ``route-12``).


Lane block
----------

The lane (``tess_lane``, with its divider stage, clock gates and the package) is laid out once as a block of its own and placed three times at the top, each copy in R0. All three copies share one netlist, one abstract and one GDS. The block is synthesized at its default parameters (LANES = 3, two records of 320 bits) from the same RTL that the top instantiates without a parameter override. Its constraints are ``constraints/tess_lane.sdc``, with the clock ``core_clk`` on ``clk`` and the modes ``func`` and ``shift`` selected by case analysis on ``scan_en`` as at the top, and its layout flow is ``flow/lane/`` (``make lane-synth`` to ``make lane-finish``, then ``make lane-views``).

Ports
~~~~~

Every data and control input goes straight into a register, and every output comes from one, so that each path across the lane's edge has one register at each end. ``in_valid`` also opens the records gate (its enable is ``in_valid`` or the registered gate force), so its path ends at that clock gate as well as at its register.

============== ===== ========= ============================================================ ============
port           bits  direction register at the edge                                         edge
============== ===== ========= ============================================================ ============
``clk``        1     in        none (the block's clock)                                     west
``rst``        1     in        ``rst_q``                                                    west
``gate_force`` 1     in        ``gate_force_q``                                             west
``scan_en``    1     in        none (test enable of the clock gates and scan flops)         west
``in_valid``   1     in        ``in_valid_q``, and the records gate's enable                west
``in_k``       11    in        ``in_k_q``                                                   west
``in_select``  2     in        ``in_select_q`` (bit 1 is unread at LANES = 3)               west
``in_records`` 640   in        ``in_records_q``, on the records gate                        west
``scan_in``    2     in        first flop of each chain                                     west
``out_valid``  1     out       the last stage of the valid line                             east
``out_vertex`` 64    out       ``vertex_complement`` through an inverter                    east
``scan_out``   2     out       last flop of each chain                                      east
============== ===== ========= ============================================================ ============

Bits 108 to 111 and 314 to 319 of each record are zero by the entry format, and no logic reads them.

Port budgets
~~~~~~~~~~~~

The constraints give each input and output an external delay of 400 ps against the mean clock arrival of the lane's registers, and a minimum of 0. The top's timing model of the lane carries the rest of each path. The lane's share is what its own paths take of the period, that is the period less the clock uncertainty, the external delay and the slack. It is taken without reconvergence credit, since the top's registers share no part of the lane's tree. On the routed block of run ``lane-gds-1`` (extracted parasitics) it is:

============ ================== =============== =============== =============================================
corner       side               lane's share    setup slack     worst path
============ ================== =============== =============== =============================================
SS           inputs             213.0 ps        55.7 ps         ``in_records[282]`` to ``in_records_q[282]``
SS           outputs            251.0 ps        17.6 ps         ``vertex_complement[54]`` to ``out_vertex[54]``
FF           inputs             120.2 ps        148.4 ps        ``in_valid`` to the records gate's enable
FF           outputs            132.6 ps        136.0 ps        ``vertex_complement[54]`` to ``out_vertex[54]``
============ ================== =============== =============== =============================================

The worst input path is mostly hold repair. With a minimum input delay of 0 at the reference register's clock, a record input reaches its register after little more than the input buffer, while the hold check asks for the register's hold time, the 8 ps of uncertainty, the 5% derates on both clock paths and the records gate's branch, which reaches the records register later than the reference register at FF. The repair therefore put up to four buffers on most record inputs. 1,583 of the block's 1,864 hold buffers stand on 636 of the record inputs, and without the four on ``in_records[282]`` its hold slack at FF would be -18.4 ps instead of +36.0 ps. A minimum input delay that the top guarantees (its launching register's clock-to-output and wire) would free most of them, so the split is to be set from these figures and the top's floorplan.

Outline and density
~~~~~~~~~~~~~~~~~~~

From release 4 the block is 133.056 x 49.728 um at 76.8% (section Outline at 62%); the figures below are release 3's. The height is 51.84 um, six times 8.64 um, and the width is derived from the measured area of the synthesized netlist at 67% of the core and rounded up to 1.728 um. The core lies 1.08 um inside the die. The die was then fixed (``LANE_DIE_SIZE``) so that the top is built on one outline.

================================== ===================================================================
figure                             value
================================== ===================================================================
synthesized netlist                29,137 cells, 5,375 registers, 4,350.5 um2 (run ``lane-syn-1``)
die                                146.88 x 51.84 um
core                               144.72 x 49.68 um, 184 rows
measured area at the floorplan     cells 4,350.5, scan growth 391.8, taps 41.8, total 4,784.2 um2
utilization, floorplan             66.5%
utilization, placement             71%
utilization, global routing        74%
routed block                       34,441 cells, 5,288.5 um2, 73.9% (run ``lane-gds-1``)
================================== ===================================================================

The placement and the global routing judged the density before the top was built on it. Placement ended at +9.8 ps of setup with an estimated overflow of 4 tracks, and global routing at 1 track on 1 gcell edge (run ``lane-grt-1``), so the outline was kept.

Layers and grid
~~~~~~~~~~~~~~~

Signals use M2 to M7 and the clock M4 to M7. From release 4 the block's origin period is 0.192 um, from its M4 and M6 pins alone, and every copy stands in R0 (section Outline at 62%); the rest of this paragraph gives release 3's derivation. The 660 inputs are on the west edge and the 67 outputs on the east edge, on M4 and M6 (in run ``lane-gds-1``, 386 and 274 inputs, 41 and 26 outputs). The pins lie on the block's M4 and M6 tracks, and on the top's as well wherever the top places the block with its origin on a multiple of 8.64 um in y, since 8.64 um holds 180 M4 pitches, 135 M6 pitches and 32 rows. The width holds a whole number of sites and of the M1, M3, M5 and M7 pitches, so an x origin on a multiple of 1.728 um keeps them on the top's as well. A copy in MX would put a pin at H - y, which stays on track only if the height H is 24 nm past a multiple of the M4 pitch and 32 nm past one of the M6 pitch. No multiple of 8.64 um is, so every copy is placed in R0.

============ ============================== ============ ==========================================
layer        use                            width (um)   pitch (um)
============ ============================== ============ ==========================================
M1, M2       rails along the rows           0.018        0.54
M5           straps, north-south, in pairs  0.12         2.7
M6           straps, east-west              0.288        5.4
M7           straps, north-south            0.544        5.4
M8           straps, east-west, supply pins 1.6          8.64 (VSS at 3.24 um, VDD at 5.84 um, then every 8.64 um)
============ ============================== ============ ==========================================

M6 and M8 both run east-west in this kit, so M7 straps join them. The M8 straps run the block's whole width (1.08 to 145.80 um) and are the block's supply pins. The top's M9 straps run north-south, so every one that crosses a lane lands on all six pairs. At a pitch of 8.64 um the straps stand at the same place relative to the top's grid of block origins in every copy. The lane's static drop limit is 0.6%.

Clock
~~~~~

The lane has its own tree from ``clk``, built as at the top of SLVT buffers with its skew bounded at 20 ps, and its own two clock gates: one for the records register, opened by ``in_valid`` or the gate force, and one for the datapath. Insertion delay to the registers on the routed block (run ``lane-gds-1``, extracted parasitics):

======== ============================ ============ ========== ===================================
corner   latest arrival, registers    mean         skew       mean arrival, by sign-off
======== ============================ ============ ========== ===================================
SS       178.0 to 191.1 ps            186.4 ps     13.1 ps    172.7 ps
FF       108.9 to 120.5 ps            116.8 ps     11.6 ps    108.8 ps
======== ============================ ============ ========== ===================================

Sign-off takes each register's arrival midway between its early and late arrival, and the top's tree reaches each lane's ``clk`` pin earlier than its own registers by that figure. The early views, from the tree before routing with estimated parasitics (run ``lane-abstract-1``), put the mean latest arrival at 195.9 ps at SS and 122.2 ps at FF, 9.5 and 5.4 ps over the routed block's. The views the top uses are therefore the routed block's.

Scan
~~~~

All 5,375 flops of the lane are swapped for SDFH after the floorplan and stitched by location after the first global placement, by the top's scripts, into two chains on ``clk`` of 2,687 and 2,688 flops. The chains invert as at the top. ``scan_en`` gets a tree of 186 buffers on two levels with at most 30 loads each and 6 on the port. The chain file (``scan_chains.txt``, in the format of the top's) goes to the top with the views, so that the top can join the lane's chains into its own.

Threshold-voltage flavours
~~~~~~~~~~~~~~~~~~~~~~~~~~

Most of the lane's SLVT cells lie within 30 ps of the clock, and at the top's recovery floor of 30 ps the share stayed at 31.57% (run ``lane-eco-1``). The lane's floor is 15 ps, still above the ECO's aim of 8 ps, and gave 25.13% (run ``lane-eco-2``) before the placement's recovery below.

The lane's placement repairs swap cells to SLVT before they size or buffer them, and left its placed netlist at 38.14% against the bound of 35% (run ``ci-13``). The timing-driven global placement and the repair take more SLVT than the placement's paths keep a need for, so the lane's placement now ends with the flavour recovery's own steps (``flow/lane/place_repair.tcl``): an SLVT cell off the clock network goes back to LVT where the placement's estimate keeps 30 ps of setup slack through it and through the nets that drive it, and every swap along a path that falls under the floor is taken back. The repair after the tree swaps to SLVT again where the built tree needs it, and the routed recovery gives back what is left over at the lane's floor of 15 ps. The share fell at every later stage, not only at placement, and the lane's setup and hold slack rose (trial ``lane-slvt-1``, the same lane in ``ci-18``):

====================================== ================ ===================
lane                                   ``ci-13``        ``ci-18``
====================================== ================ ===================
placed (the cells check)               38.14%           30.53% (38.14% before the placement's recovery, 2,471 cells swapped)
before the routed recovery             36.28%           29.53%
final                                  25.13%           22.39%
cells, final                           34,441           34,234
ECO's slack, setup SS / hold FF        +7.81 / +9.30 ps +8.54 / +10.24 ps
====================================== ================ ===================

The SLVT share of both levels at each stage (run ``ci-19``: the cells checks, and the recovery's counts before it swaps). The top's netlist changed with the lane's models, which its synthesis reads:

=========== ============ ========== ================ ==========
level       synthesized  placed     before recovery  final
=========== ============ ========== ================ ==========
top         32.78%       31.02%     28.10%           10.12%
lane        34.92%       30.53%     29.53%           22.39%
whole block 34.15%       30.73%     28.94%           17.27%
=========== ============ ========== ================ ==========

Every level is within the bound of 35% before the recovery and within the specification's 28% at the end. The top's placement keeps no recovery of its own, since its placed share was within the bound. The bound itself is unchanged.

Three lanes in two levels
-------------------------

From release 3 the block has three lanes (``DEFAULT_LANES`` = 3) and two levels. The evaluation lane ``tess_lane`` is hardened as a block of its own and placed three times in the top, which holds everything else: the front, the 32 register files, the vertex buffers and the drain. The top's synthesis reads the lane's slow model of mode ``func`` as a macro cell and leaves the lane's RTL out, so that each lane is one instance ``g_lane[l].u_lane``, while ``design.json`` keeps every RTL file and the lane is simulated as RTL at the top. The top maps at high effort, which its synthesis estimated to miss the clock by 43 ps against 257 ps at the default.

=============================== ================ =========================================
figure                          value            run
=============================== ================ =========================================
top's standard cells            48,710           ``top-plan-10`` (limit 53,000)
registers                       9,938            ``top-plan-10``
standard-cell area              7,292.0 um2      ``top-plan-10``
lane's synthesized cells        29,137           the lane level's synthesis
all levels                      136,121          goal 164,000
=============================== ================ =========================================

Floorplan at three lanes
~~~~~~~~~~~~~~~~~~~~~~~~

This section gives release 3's floorplan; release 4's outline at 62% follows in section Outline at 62%. The lane block is 146.88 x 51.84 um with its input pins on the west edge (386 on M4, 274 on M6) and its outputs on the east edge, and it is placed in R0. Its origin must lie on the period that carries its tracks and rows over into the top's. That period is the least common multiple of the pitches that run across the axis, 8.64 um in y (the M2, M4, M6 and M8 pitches and the 0.27 um row) and 2.88 um in x. The floorplan derives both from the technology and finds the blocks and the register files by query.

The three blocks stand one above the other, lane 0 north, with no channel between them, since a channel between two blocks would take a whole period of 8.64 um. The lowest block cannot stand below 8.64 um, because the core starts 1.08 um inside the die, so the stack runs from 8.64 to 164.16 um. East-west wires pass the stack in a channel along each edge:

=============== ================== ========== ========== ==================================================================
channel         y (um)             needed     placed     carries
=============== ================== ========== ========== ==================================================================
north           164.16 to 170.64   6.20 um    6.48 um    the 102 ring, clock and reset pins, the ring node and part of the
                                                         configuration, half the 21 nets between front and back, the clock
                                                         feed of lane 0's register files
south           1.08 to 8.64       4.16 um    7.56 um    the scan pins, the other half of the nets between front and back,
                                                         the clock feed of lane 2's register files
=============== ================== ========== ========== ==================================================================

A channel needs its nets on M4 and M6 at half their tracks, 36.5 tracks a um between them, and never less than a halo on each side of eight rows for its buffers. With the north channel's 6.20 um the core's top lies at 170.36 um or above, 170.64 um in whole steps of four rows, so the die is 171.72 um high and, at 2:1, 343.44 um wide. With the lane blocks counted whole (22,842.8 um2) the frozen netlist takes 69.63% of the core at the floorplan by the floorplan step's measure and 73.22% after routing (run ``ci-13``). The planned 62% counts the cells and register files of both levels, each lane by its own cells, and by it the die would be 322 x 161 um, but the stack of 51.84 um blocks on their period does not fit in it (Utilization, below).

The front keeps release 2's rows: the curve buffer and coefficient queue in facing pairs along the north and south edges up to 129.40 um, with the intake, the segment counter, the coefficient unit and the scheduler between them. Each lane's four vertex-buffer register files stand east of its block as one row of two facing pairs at the east edge, the row's top at the block's top, and the drain and the ``vout_*`` pins share the strips under the rows. The lane blocks stand as far east as those rows allow, from 141.12 um, at y = 112.32, 60.48 and 8.64 um. That leaves a strip of 10.72 um between the front's rows and the blocks, where every lane pin that faces a register-file row (those of lane 0 above 133.92 um and of lane 2 below 35.76 um) turns to M5 or M7. ``cin_*`` stays on the west edge between the front's rows, the ring, clock and reset pins on the north edge over the stack, and scan on the south edge under it.

The drain in a column along the east edge, as in release 2, was the first layout (``top-plan-1``, ``top-plan-4``). It leaves the strip west of the lanes 5 um wide, and global routing failed there at the stack's south-west corner. It was compared with the rows at the east edge on the same netlist (run record *Top level at three lanes*):

=============================================== ================= =================
figure                                          drain's column    rows at the edge
=============================================== ================= =================
run                                             ``top-plan-4``    ``top-plan-3``
setup WNS after placement, SS (ps)              +16.13            +14.80
congestion estimate after placement             8,318 over        2,337 over
setup WNS after the tree's repairs, SS (ps)     +2.19             +6.56
global routing                                  failed, 5,598     265 tracks over
                                                tracks over
wire at global routing (um)                     833,235           754,278
setup WNS / TNS at global routing, SS (ps)      n/a               -23.96 / -63.6
=============================================== ================= =================

The rows at the edge are kept. The lane's abstract fills the strips along its pin edges between the pins, and the spacing to those wide shapes left 401 of its 727 pins without an access point, so the top reads an abstract whose strips hold the metal of the lane's GDS there instead (``flow/lane_abstract.py``). In it the wire that leaves a pin inward joins the pin: as an obstruction of its own it made each pin end where its wire goes on, inside the end-of-line keep-out of its neighbours, which the sign-off's routing check refused 5,409 times.

Area per region after placement, run ``top-plan-10`` (``make region-report``):

=========== ================== ================== ============ ============ ==========
region      x (um)             y (um)             cells (um2)  macros (um2) density
=========== ================== ================== ============ ============ ==========
front       1.08 to 141.12     1.08 to 170.64     8,334.8      5,617.9      46.0%
north       141.12 to 288.00   164.16 to 170.64   276.3        0            29.0%
south       141.12 to 288.00   1.08 to 8.64       282.0        0            25.4%
back        288.00 to 342.36   1.08 to 170.64     1,079.5      3,370.8      18.5%
=========== ================== ================== ============ ============ ==========

The ring node and part of the configuration stand in the north channel under their pins, and part of the scheduler in the south channel.

Utilization
^^^^^^^^^^^

The requirements size the outline at 62% utilization at the floorplan, counting the standard cells and register files of both levels over the top's core, with each lane by its own cells rather than its outline. ``scripts/utilization_levels.tcl`` measures it from each level's database of a stage, the lane's first, whose figures the top's run then counts three times. On the frozen netlists (run ``utilization-1``, on the layouts of ``ci-13``), over the top's core of 341.28 x 169.56 um (57,867.4 um2):

=================================== ============ ============ ============
area (um2)                          floorplan    placed       routed
=================================== ============ ============ ============
top's standard cells                8,274.0      9,903.6      10,305.6
top's taps                          232.8        232.8        232.8
32 register files                   8,988.7      8,988.7      8,988.7
three lanes' cells and taps         14,356.7     15,281.7     15,938.3
whole block                         31,852.2     34,406.8     35,465.4
utilization                         55.04%       59.46%       61.29%
=================================== ============ ============ ============

At the floorplan each level's netlist holds every flop in its scan twin, and the top's 2,139 tie cells as well (the top 51,133 cells, each lane 29,210). Without the taps the block takes 54.52% at the floorplan and 58.93% placed.

The floorplan figure lies 6.96 points under the planned 62% because the outline is set by the lane stack and not by area. Three 51.84 um blocks on the 8.64 um period, the lowest at 8.64 um, and the north channel make the die 171.72 um high and, at 2:1, give a core of 57,867.4 um2. At 62% the same areas need a core of 51,374.5 um2, about 322 x 161 um of die, which cannot hold the stack.

Placement adds 2,554.6 um2 (4.41 points). The top's timing repair inserts 15,990 buffers (1,405.8 um2), and with remapped gates, fanout and port buffers and the ``scan_en`` tree, less the cells that these replace, the top's cells grow by 1,629.6 um2. Each lane grows by 308.3 um2 (2,375 repair buffers, 982 remapped gates, 637 input buffers and 186 ``scan_en`` buffers). The clock trees and the hold repair add 1,058.6 um2 more by the routed design: 3,067 hold buffers and 482 clock buffers at the top, and 1,864 and 116 in each lane.

The layouts of release 3.0 changed both netlists after these figures: the lane's placement gives back SLVT (section Threshold-voltage flavours), which changes its models, and the top's synthesis reads them. On those layouts (run ``utilization-3``, ``ci-19``'s build, by the same script):

=================================== ============ ============ ============
area (um2)                          floorplan    placed       routed
=================================== ============ ============ ============
top's standard cells                8,344.8      9,996.9      10,333.0
three lanes' cells and taps         14,356.8     15,281.7     15,876.3
whole block                         31,923.0     34,500.1     35,430.6
utilization                         55.17%       59.62%       61.23%
=================================== ============ ============ ============

The floorplan check holds the placed figure of the whole block to a band. The band of 60 to 70% was set for the flat block, whose outline was sized at 62% of its own area, so that its placed figure, 62% plus the placement's growth, lay inside it. For this outline the band is derived from the outline and the areas above:

- The lower bound keeps the outline from growing past what the netlists and the stack need. The frozen netlists take 55.04% of this core at the floorplan, and placement adds area on balance (4.41 points here, after the 0.66 points of cells that it removes and rebuilds). A placed figure under 55% therefore means a larger outline or cells missing from the count, such as a lane's figures from another layout. The lower bound is 55%.
- The upper bound keeps the top routable and bounds the lane's density. Global placement spreads each level's cells to its target density, 0.65 of the top's free rows (22,271.9 um2, the rows less the register files, the lane blocks and the taps) and 0.72 of the lane's (7,165.4 um2), and refuses a level whose cells take more of its free rows than that. With both levels at their targets (the top's cells at 14,476.7 um2, each lane's at 5,159.1 um2) and the taps and register files as measured, the whole block takes 39,248.3 um2, 67.82% of the core. Above that one level stands past its target, and the first to run out of tracks are the top's strip west of the stack and its channels, or the lane's rows. The upper bound is 68%. The lane's density is also bounded in its own core, at 75% by the utilization check.

The derived band is 55 to 68%. The placed figure of 59.46% lies within it because this outline's floorplan figure is 55.04%, not the 62% from which the old band was set, and placement adds 4.41 points to it. It stands 8.36 points under the upper bound, and the routed 61.29% is inside the band as well. The floorplan check holds the derived band since commit 177f6f8; on the layouts of release 3.0 the placed figure is 59.62%.

Power grid at three lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

Outside the lane blocks the top's grid is release 2's. Over each block the grid below M9 is left out, with a 1 um halo, so that the top's M8 straps never meet the block's M8 supply pins. The top's M9 straps (1.6 um at 10.8 um pitch) continue over the blocks and land on each block's six VDD and six VSS straps on M8, which run the block's whole width at 8.64 um pitch, through V8 arrays at a 0.114 um cut pitch: 78 a net over each block. At three lanes each level's sign-off measured the drop on this grid: 1.106% at the top and 0.366% in the lane for release 3.0 (``release-3-2``), within their 1.4% and 0.6%. The outline at 62% needed the denser mesh of section Power grid at 62%.

Clocks at three lanes
~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters each lane block at one pin, ``clk``, and the block has its own tree behind it. The lane's registers must be clocked at the mean arrival of the top's registers, so the top's tree reaches each lane's clock pin early by the insertion delay of the block's model, the middle of its earliest and latest clock tree paths. The lane pins stay on the tree while it is built, and the tree builder takes them early by that delay; the clock plan then reports each pin against the register mean. The register files' rule is unchanged: their pins leave the tree and are hung ahead of the register mean at the fast corner, 29 ps or more after routing, aimed at 40 ps by the placement estimate. A feed to a register-file row on the other side of the lane blocks runs along the nearer channel, with its repeaters on that way.

=================================================== ================== ==================
routed, run ``ci-19``                               slow corner        fast corner
=================================================== ================== ==================
register insertion                                  274.6 to 293.0 ps  169.4 to 187.2 ps
register skew                                       18.3 ps            17.8 ps
lane registers' mean from the top's register mean   +0.0 to +0.7 ps    +2.9 to +3.9 ps
register-file advance on the register mean          63.6 to 102.7 ps   45.4 to 57.9 ps
=================================================== ================== ==================

The figures are ``make clock-check``'s, which times without derates, with the lanes' own parasitics stitched into the top's. The register files' latest pin is 16.4 ps above the 29 ps that their hold needs at the fast corner.

Each lane block's register-file row, and the front's rows beyond the stack, is fed on a branch of its own from the clock port's net, with a repeater at the feed's source and one every 60 um at most, the count that puts the row furthest ahead by the estimate (commit 7e2445e). A row still short of the aim takes BUFx16f for its macro buffers. Only where a row is still short does the registers' tree go behind one more buffer. On the layout of ``ci-18`` the front's south row was 39.8 ps ahead by the estimate, 0.2 ps short of the aim, so the registers' tree went 9.5 ps later behind one buffer. Before this plan lane 2's row was fed round the stack from a buffer beside the root buffer and fell short however its feed was repeated, so the registers' tree went behind two buffers and the insertion reached 324.4 ps (run ``top-route-4``); with one such buffer and an aim of 35 ps, 24 register-file pins came out 26.2 to 27.6 ps ahead after routing, under the 29 ps, at 306.0 ps of insertion (run ``top-route-3``).

The tree builder balances the registers' tree by its own estimate; routed, the same tree can spread. On ``ci-17``'s top (the netlist of ``ci-18``, before the step below) one branch of the tree fed 27 leaf buffers south of the lane stack over 100 um, and the scheduler's broadcast registers behind it came 20 ps later than the rest: 260.6 to 308.0 ps of insertion and 47.4 ps of skew at SS, 36.6 ps at FF, where the builder had counted 13.5 ps. The top's ECO stage therefore evens out the routed tree first, within 20 ps, and reroutes what it changes (Tools, Steps); that took the same layout to 295.2 ps of insertion and 21.9 and 24.9 ps of skew (trial ``top-eco-1``, then ``ci-18``), with setup at +13.47 ps and hold at +10.30 ps after the ECO; the figures above are those of ``ci-19``, whose top adds two port buffers (run record *Top level at three lanes*, The layouts of release 3.0). The register files' advance is not undone by it: their feeds stand apart from the registers' tree. On ``top-plan-10`` the skew among registers was 36 ps, also from the scheduler's broadcast registers in the strip west of the lanes.

Scan at three lanes
~~~~~~~~~~~~~~~~~~~

Each lane stitches its own two chains, with ``scan_in[1:0]`` and ``scan_out[1:0]`` on the block, and the RTL wires lane l's scan inputs to the top's ``scan_in[2l]`` and ``scan_in[2l+1]``, the core chains that layout stitches into the lane first (commit fbd17d6; before it the RTL tied them low, and the sign-off's equivalence and rtl checks failed on those six macro pins in ``top-signoff-1``). The top's stitch takes the lane chains' lengths from the lane's chain file and runs core chains 0 to 5 each through one lane chain: the chain's ``scan_in`` pin feeds the lane's scan input, whose tie goes, and the lane's scan output feeds the chain's own flops. Chains 6 and 7 hold top flops only. The top's 10,095 flops on ``core_clk`` (the RTL freeze's netlist) are shared so that all eight chains come out within one flop of each other over both levels, and chain 8 holds the 267 flops on ``ring_clk``. Every chain stays within one clock. The table is that of ``views/scan.rst``, which ``make views`` writes from the layout's chain file:

=========== ================================== ============ ============
chains      lane chain                         top flops    length
=========== ================================== ============ ============
0 to 5      lane l = chain / 2, its chain      590          3,277 or 3,278
            chain mod 2 (2,687 or 2,688)
6, 7        none                               3,277, 3,278 3,277 or 3,278
8           none (``ring_clk``)                267          267
=========== ================================== ============ ============

The chain file lists a lane segment as ``block INSTANCE CHAIN LENGTH INVERSIONS``, where the inversions are counted from the chain's ``scan_in`` to the block's scan output, ahead of the chain's flops. The scan check reads those lines, counts their lengths in each chain's length and balance, and checks that the block's scan ports are wired in the chain's order; the wiring inside the block is the lane's own check. The shift simulation expands each segment from the lane's own chain file and simulates the lane's final netlist, so it checks every flop of both levels at its place (run ``scan-top-1``).

Outline at 62%
~~~~~~~~~~~~~~

From release 4 the outline is sized as the requirements ask: 62% utilization at the floorplan, before placement, counting the cells, taps and register files of both levels over the top's core, each lane by its own cells. Release 3.0's netlists take 31,923.0 um2 by that measure (run ``utilization-3``), which needs a core of 51,488.7 um2. At 2:1 with the core 1.08 um inside the die that is a die of 324.14 x 162.07 um; the die is 324.00 x 162.00 um (52,488 um2), whose core of 321.84 x 159.84 um is 592 rows high. The netlists laid out in it take 61.93% at the floorplan.

Release 3's stack did not fit such an outline because its origin period in y counted every horizontal routing layer and the 0.27 um row (8.64 um). A hard block needs neither. The top's rows stop at the block's halo and the block's rails and taps are its own, and the top's M9 straps land on the block's M8 straps at any height. Only the block's pins must fall on the top's tracks, so the period is the least common multiple of the pitches of the layers that carry its pins: 0.192 um for M4 (48 nm) and M6 (64 nm), 0.576 um if M2 (36 nm) carries pins too. The lane's pins are on M4 and M6, so the period is 0.192 um. The floorplan and the floorplan check both derive it from the lane's pins. The M4 tracks start 3 nm off the period, so a lane in MX puts its M4 pins 6 nm off the top's tracks at any height, and every lane block stands in R0; the floorplan check refuses a lane in MX.

The table gives each figure as the plan of record set it before the first layout and as laid out (runs ``lane-r4-3`` and ``top-r4-plan-3``). Heights and widths are in um.

=============================== ==================================================== ============================ ===========================
figure                          derivation                                           plan                         laid out
=============================== ==================================================== ============================ ===========================
die                             62% of 31,923.0 um2 at the floorplan, 2:1            about 324 x 162              324.00 x 162.00
core                            1.08 um inside the die                               about 321.8 x 159.9          321.84 x 159.84, 592 rows
lane period in y                M4 and M6 pitches                                    0.192                        0.192
south channel                   a halo, eight rows and a halo                        4.16                         4.49 (1.08 to 5.57)
north channel                   half the M4 and M6 tracks for its 112 nets           6.20                         6.17 (154.75 to 160.92)
stack                           three blocks from the first period above the south   about 149.2                  5.568 to 154.752
                                channel's need, abutting
lane height                     largest period multiple in the stack                 49.728 (259 periods)         49.728
lane width                      its cells at the density its own placement and       about 153 at 66.5%,          133.056 at 76.8%
                                global route accept                                  145 at 70%
front                           ten register files a row, five channels, four gaps   \-                           1.08 to 120.32 (119.24)
pin channel of a facing pair    one flop and one buffer a register pin at 65%,       \-                           5.328
                                and two halos
strip west of the stack         what the core's width leaves                         at least 6, release 3's      17.92
                                                                                     failed strip was 5
back                            two facing pairs and their halos                     \-                           271.30 to 322.92 (51.62)
front, strip and back           core width less the lane                             169 beside 66.5%,            188.78
                                                                                     177 beside 70%
=============================== ==================================================== ============================ ===========================

The north channel's need is computed from its nets (the 102 ring, clock and reset pins and half the 20 nets between front and back) and came to 6.14 um on this netlist, so the stack stands one period higher than the south channel's need alone would put it.

The widths did not come out as planned. The pin channels were 7.34 um at release 3.0, sized for five hold buffers an input. Release 3.0's fullest channel held 160 flops and 157 buffers for its 160 register pins, since the register files are clocked ahead of their write registers, so a channel is sized for one of each and is 5.33 um. The front then ends at 120.32 um, and with a lane at 70% (lane block 146.88 um) the strip is 6.4 um. That floorplan placed with the scheduler split across the stack and the global routes 33,986 tracks over capacity, and a lane at 71.2% (strip 9.28 um) fared no better (run record *Top level at three lanes*, The outline at 62%). Two causes were found. The global placer's timing-driven loop buffered nets during placement and moved a thousand of the scheduler's cells through the lane blocks into the back, so it is off at the top. The lane itself placed and routed clean at 76.8%, and each point of its density gives the front about 1.8 um. The lane is therefore 133.056 um wide, the strip 17.92 um, and the front, strip and back take 188.78 um, about 12 um more than the plan allowed beside a lane of 70%.

The lane's density is bounded in its own core at 85% by the utilization check, above the 84.28% of the routed lane of ``lane-r4-3``; the flow's 75% stands for the top.

Utilization at 62%
^^^^^^^^^^^^^^^^^^

Measured with ``scripts/utilization_levels.tcl`` on the layouts of ``r4-pass-2`` (run ``utilization-5``; ``utilization-4`` on those of ``top-r4-plan-3``, before the denser grid, gave the same floorplan figure and 66.00% placed, 67.97% routed), over the top's core of 51,442.9 um2:

=================================== ============ ============ ============
area (um2)                          floorplan    placed       routed
=================================== ============ ============ ============
top's standard cells                8,289.0      9,884.6      10,124.3
top's taps                          224.9        224.9        224.9
32 register files                   8,988.7      8,988.7      8,988.7
three lanes' cells and taps         14,353.5     15,155.7     15,727.2
whole block                         31,856.2     34,254.0     35,065.3
utilization                         61.93%       66.59%       68.16%
=================================== ============ ============ ============

Placement adds 4.66 points and routing 1.57 more. The floorplan check holds the placed and routed figures of the whole block to a band derived as at release 3:

- The lower bound keeps the outline from growing past what the netlists need. They take 61.93% of this core at the floorplan and placement only adds on balance, so the lower bound is 61%.
- The upper bound is both levels at their placers' target densities: 0.72 of the top's free rows (18,786.8 um2, the rows less the register files, the lane blocks and the taps) and 0.84 of each lane's (6,196.9 um2), with the taps and register files as measured. That is 38,426.1 um2, 74.70% of the core, so the upper bound is 75%.

The band is 61 to 75%. Placed at 66.59% and routed at 68.16%, the block lies inside it, 8.4 and 6.8 points under the upper bound.

Power grid at 62%
^^^^^^^^^^^^^^^^^

The top keeps its share of the block's 0.46 W and all 32 register files in about 29,000 um2 outside the lanes instead of about 35,000 um2. On the first layout at 62%, with release 3's grid, the sign-off's static drop was 1.45% on VDD and 1.448% on VSS against the top's 1.4%, at the register files' clock buffers in the mouths of the front's pin channels (``top-signoff-7``). M8 and M9 carry no signal, so their straps went from 10.8 to 5.4 um pitch over the whole core, which also gives the blocks twice the M9 straps on their M8 pins: 1.229% on VDD and 1.128% on VSS (``grid-1``), under the 1.3% past which the Plan asked for more. The lane alone drops 0.408% (2.86 mV) of its 0.6% at 76.8% (``lane-signoff-12``). The split stays 1.4% and 0.6%.

Clocks at 62%
^^^^^^^^^^^^^

``core_clk`` keeps release 3's plan. ``make clock-check`` times both levels linked flat:

=================================================== ==================== ==================== ====================
figure                                              ``top-r4-plan-3``    ``r4-pass-2``        ``r5-pass-2``
=================================================== ==================== ==================== ====================
register insertion at SS (limit 300 ps)             268.1 to 296.2 ps    268.1 to 284.6 ps    281.9 to 303.3 ps
register skew at SS / FF (limit 30 ps)              28.1 / 20.7 ps       16.5 / 14.5 ps       21.4 / 21.4 ps
register-file advance at FF (at least 29 ps)        49.9 to 68.0 ps      43.2 to 57.1 ps      52.8 to 61.6 ps
lane port drivers ahead of the lane's mean, SS / FF 13.0 / 9.3 ps        -0.5 / 4.0 ps        3.0 / 12.1 ps
``ring_clk`` insertion at SS / FF                   72.1 / 45.0 ps       92.1 / 59.1 ps       88.0 / 57.0 ps
=================================================== ==================== ==================== ====================

``r4-pass-2`` is the layout with the denser grid below, and ``r5-pass-2`` the same flow on the top's netlist with the ring node's acknowledge mask, of which the views are written. Its insertion is over the limit and listed open. The tree builder reached the coefficient unit's clock gate through five buffer levels (184.8 ps at SS), whose own tree takes 118.5 ps, and the lanes' clock pins at about 141 ps, 136 to 159 ps ahead of their registers. Every other register was padded to match, so the whole tree lies about 15 ps later than on ``r4-pass-2``. The routed tree reached 306.2 ps with 29.3 ps of skew before the ECO evened it out.

The lane's input hold rests on the clock arrival of the registers that drive its pins. Each lane's inputs are constrained at a minimum of 0 against the lane's register mean, and a broadcast register may stand beside a lane's west pins with almost no wire, so the clock check holds every register that drives a lane's data, control, reset or gate-force pin to 15 ps or less ahead of that lane's register mean at each corner. No flop of the kit switches within 21.1 ps of its clock at FF with the early derate, so with 5 ps kept for the derates on the top's branch to the lane's clock pin the data holds until the mean. The layouts at 62% give at most 13.0 ps (table above). A positive minimum delay derived the same way would be about 4 ps at a bound of 12 ps. A record input needs about 23 ps after its input buffer and each hold buffer gives about 16.5 ps, so that would free almost none of the lane's hold buffers, and the minimum stays 0. The lane at 62% carries 1,620 hold buffers (152.6 um2), against 1,864 at release 3.0.

``ring_clk`` serves the ring node's 267 registers, which stand in a strip about 138 x 8 um along the north edge with the port at its west end. A root at the port, one branch level and about 13 leaves come to 70 to 80 ps at SS, so its insertion is bounded at 100 ps at SS and 65 ps at FF. The layouts at 62% give 72.1 and 45.0 ps, and 92.1 and 59.1 ps with the denser grid, whose tree the builder made of 17 buffers in 3 levels instead of 10 in 2 (88.0 and 57.0 ps with 15 buffers on ``r5-pass-2``). Release 3.0's 137 ps at SS came from the tree as built, whose root stood 78 um from the port with 84 um of unbuffered wire before it. The top's ECO left that tree as it was (136 to 138 ps before and after it); its log compared a placement estimate with extracted wires.

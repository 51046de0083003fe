Area recovery for release 2
===========================

Release 1.0 synthesized at two to six times the plan's estimates in five units, so three lanes came to about 170,000 cells and LANES was set to 1. Release 2 cuts each of those units to a budget at three lanes, counted as synthesized cells on the approved list at release 1.0's synthesis settings, and then sets LANES again by the sizing rule of the Plan (Units and pipeline).

Run ``syn-6`` synthesized release 1.0's RTL at LANES = 3 (commit 81f0d9f, whose RTL is release 1.0's) to give the starting point by unit: 181,001 cells in all, with the lane at 36,240 each, the segment counter at 34,223, the scheduler at 12,443, the coefficient unit at 9,577, the drain at 6,828 and the rest at 9,210 (the top-level glue 1,080, the coefficient queue 2,450, the curve buffer 2,117, the configuration 1,357, the intake 864, the ring node 637, the three vertex buffers 698 and the reset synchronizer 7).

Segment counter
---------------

Release 1.0: 34,896 cells (``syn-4``), 20 stages. Budget: 8,000 cells, at most 16 stages, with an even latency.

The counter now has one datapath for both kinds and 16 stages (SEGMENT_LATENCY = 16). The span vectors (a cubic's two second differences, a conic's three offsets from the box centre) are squared exactly on one block scale of 14 bits, and dp on one of 12 bits. Roots come from a 64-segment tangent table with one product, and the weight reciprocal from a 32-segment chord table. The chain between them keeps 12 bits for c and 14 for the sum and z. The Plan (Arithmetic) derives these widths from the count rule, and the model holds every value to it.

Each run below synthesizes the counter alone with ``tools/synth.tcl`` and the counter as top, at 4 threads instead of 8. With the unit as top the constraint's clock finds no port, so synthesis builds for area; those are the cells at release 1.0's settings. The second figure is a run with the clock on the unit's ``clk``, the constraint's uncertainty and derates, 60 ps of input delay and 100 ps of output delay. Its slack is an estimate for a unit whose ports are not the block's.

=================== ======= ================================================================== ====== ==================== ============ ============
run                 commit  change                                                             cells  cells with the clock estimate     raw WNS (ps)
=================== ======= ================================================================== ====== ==================== ============ ============
``unit-counter-0``  c679505 release 1.0's counter                                              28,515 35,088               met, 0 ps    -117
``unit-counter-1``  25a1822 shared datapath, block scale, table roots, 14-bit chain, 16 stages 18,723 23,041               50 ps short  -159
``unit-counter-2``  b4eb401 reciprocal applied once after the sum, dp term fused into the add  17,871 21,315               114 ps short -225
``unit-counter-3``  5985828 c to 12 bits, sum and z to 14 bits, compares ahead of stage 0      17,932 21,182               121 ps short -306
``unit-counter-4``  bba083c stages balanced for the clock                                      18,061 22,173               met, 0 ps    -57
``unit-counter-5``  cf7c9c9 unit-counter-4's RTL, clock run with the kept unit constraints     18,061 21,973               35 ps short  -135
``unit-counter-6``  93da69e configuration, kind and weight lines complemented at every hop     17,600 21,800               met, 0 ps    -86
``unit-counter-7``  d74fc68 copied stages of dp, its root and y held as complements            17,456 21,554               4 ps short   -96
``unit-counter-8``  95f2e6a stage 1 weight products and the count held as complements          17,330 21,373               27 ps short  -80
``unit-counter-9``  7a4bd6d exponent and zero flag inside the span root complemented           17,315 21,478               24 ps short  -83
``unit-counter-10`` aeffe28 stage 1 lanes held as complements, the kind held as cubic          17,131 21,135               10 ps short  -75
``unit-counter-11`` ef3f265 conic dp about the box centre, C - P1 selected in stage 0           17,663 22,402               met, 3 ps    -222
=================== ======= ================================================================== ====== ==================== ============ ============

``unit-counter-1`` took the most: one datapath in place of the duplicated cubic and conic paths, exact squares on a shared scale in place of rounded F products, two tables in place of the exactly rounded roots and the 14-stage weight divider, and four stages fewer (4,139 registers down to 2,385). ``unit-counter-2`` removed one multiplier and two roundings by applying the reciprocal once after the sum. ``unit-counter-3`` cut the chain to the widths that the error budget allows, which gained little (a 12 by 16 product in place of 14 by 16), and moved the compares of stage 1 ahead of the input register. ``unit-counter-4`` balanced the stages for the clock with the constraint's derates: each normalization keeps its rounding carry apart, the sum's terms are compared a stage early, the weight term and the reciprocal are normalized, and a lane's round bit joins its square. That cost 129 cells and took the estimate from 121 ps short to met. The synthesis log of ``unit-counter-4`` reads::

   Note: [FLOW-040] 22173 cells, 2304 of them registers, area 2769.8; the clock of 690 ps is met with 0 ps to spare, by an estimate of the layout

The budget is missed: 18,061 cells against 8,000. What holds it is the exactness that the count rule asks of the conic. dp = P0 - 2 w P1 + P2 cancels and must be exact, so the two 16 by 24 products of w P1 stay (about 2,300 cells with their registers). R / tol - 1 cancels too, and at the smallest weight an error of R / tol is scaled by 8,191.5 in y^2, so R needs 14 bits through its squares and root (six 15-bit squarers, about 1,900 cells, and the block scale, about 1,000). Three table roots (about 2,200), four products in the chain, the pipeline's 2,304 registers (of them 499 in the configuration, kind and weight carried along with each curve) and the normalizations make up the rest. Narrower widths do not fit the error budget (a 13-bit span block would let the count reach two above the exact count at the smallest weights), and each curve needs both of its roots in the same cycle, so no root can be shared.

Register polarity. At release 1.0's settings every register is kept by name and polarity, and with DFFHQx4 barred every one maps to DFFHQNx1, whose only output is inverted. A register that holds its RTL value and feeds another register unchanged therefore costs an inverter on the way. In ``unit-counter-4`` 1,503 of the 2,304 registers drove an inverter, 765 drove nothing else, and the netlist held 3,603 inverters. The carried lines were the worst: every bit of ``itol_line``, ``clamp_line`` and ``weight_line`` had an inverter between one stage and the next.

The lines now store the complement of the group before them at every hop, so that each hop is fed straight from the inverted output (``unit-counter-6``, 461 cells). Even groups hold the complement and odd groups the value, and the few readers of an even group invert it. The same was done to the copies between stages of dp, its root and y (``unit-counter-7``, in ``s3_dp_n``, ``s4_dp_shift_n``, ``s7_dp_*_n`` and ``s14_y_*_n``), to the stage 1 weight products and the count (``s1_weight_part_n``, ``out_count_n``), to the exponent and zero flag inside the span root, and to the stage 1 lanes and the kind (``s1_lane_value_n``, and ``s0_cubic`` in place of ``s0_conic``, ``unit-counter-10``). Every register keeps one scalar or one-dimensional vector, and a complemented one carries the suffix ``_n`` except the lines, whose groups alternate. ``unit-counter-10`` has 2,673 inverters, and 713 registers still drive one, mostly operands of adders and products that are needed in both polarities (``s0_points``, loaded from the ports, alone has 176). The count went from 18,061 to 17,131 cells (930 cells, 5.1%), still more than twice the budget. The synthesis log of ``unit-counter-10`` reads::

   Note: [FLOW-040] 21135 cells, 2304 of them registers, area 2722.1; the clock of 690 ps is missed by 10 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)

After ``unit-counter-9`` each of 65 other registers of the counter was complemented alone in a trial copy and synthesized for area. The lanes gained 142 cells, and the kind gained 42 and 59 cells in two runs beside them. The rise products of the dp and y roots gained about 60 cells each alone, but nothing beside the lanes. The rest moved the count by at most 72 cells either way, and a single bit moved it by up to 40, which is the spread of synthesis between nearly equal RTL, so none of them was taken. Complements that lost were left out, among them the stage 2 span parts (94 cells more) and the sum of the outer points of stage 1 (about 50 more).

The clock runs of ``unit-counter-0`` to ``-4`` used a constraint file that is not in the repository, and ``unit-counter-5`` repeats ``unit-counter-4``'s RTL with the one now in ``constraints/segment_counter_unit.sdc`` (the clock on ``clk`` at 689.655 ps, the uncertainty and derates of the block's constraints, 60 ps of input and 100 ps of output delay, the block's input driver and output load). It misses by 35 ps where ``unit-counter-4`` met, so the two sets of clock figures do not compare. Against ``unit-counter-5`` the polarity changes gain 838 cells in the clock run, and the estimate is 10 ps short in place of 35. The latest path of ``unit-counter-10`` runs from ``itol_line`` into the product a of stage 9, that of ``unit-counter-9`` through the span squares of stage 3, and that of ``unit-counter-5`` into the product b of stage 9. None of them is mended here. The estimate moves by some 30 ps between runs of nearly equal RTL (``unit-counter-6`` met, ``-8`` missed by 27 ps), so the miss is not yet a fault of a stage.

Function at ``unit-counter-10``. The model is unchanged and ``python3 model/test_model.py`` passes its 46 tests. The unit testbench passes with 20,000 curves (seed 1) and with 60,000 (seed 2), and it still fails with FAULT=vector and with FAULT=gate. The locked bench passes 12 of 12 runs at LANES = 1 (run ``bench-counter-4``), with first_vertex_cycles 59 in the latency run as before. The bench at LANES = 3 was not run. An equivalence run of the unit netlist of ``unit-counter-10`` against the RTL of ``unit-counter-4``, with registers free to pair by behaviour, gave no answer: after its budget of 900 s, 83 compare points were undecided, and no difference reached a port. The registers that pair by name differ in polarity, so a check by pairs does not apply to this change. The function therefore rests on the simulations above, and signoff's rtl check was not run, since this worktree has no layout.

The carried configuration stays. Of the 499 registers in the lines, 381 hold the tolerance's reciprocal and the clamp, whose set changes only on a configuration write. The Interface (Configuration) requires that a curve loaded on the edge that applies a set, or earlier, finishes with the set before, so these values cannot be read from the configuration's outputs late in the pipeline. Doing so would need a second copy of the set, held until the curves loaded before the apply have left, and one bit per stage that selects the copy (about 72 and 16 registers in place of 381). That needs a signal from the configuration on the apply edge and a proof or assertion that two applies are at least 16 core edges apart, and it is not done here. The counter's unit testbench also changes the set with every curve, which such a counter would not follow.

In the whole design at LANES = 1 (run ``syn-counter-1``, the same script at 4 threads with the block as top) the counter came to 21,011 of 85,473 cells, against 34,896 of 98,579 in ``syn-4``. The block's estimate missed by 130 ps, on a path of the lane, against 166 ps in ``syn-4``.

Function. ``python3 model/test_model.py`` passes its 46 tests (run ``model-counter-1``, seed 7340): 102 of 7,548 random counts below the clamp and 1,443 of 6,130 adversarial counts are one above the exact count, none further, and y lies at most 0.367 above the exact y for exact y in 1 to 1,024. The unit testbench (``make -C tests/unit/counter segment_counter``, 20,000 curves, the first 888 the model's hard cases) passes, and so does a run of 60,000 curves with seed 2. It fails on a counter whose one for sub1 is taken a bit too high (434 errors), with FAULT=gate and with FAULT=vector. The counter's assertion that the gate is shut when idle fails on a counter whose gate is always enabled, and its assertion that a conic's span product has a negative exponent fails when that exponent is raised by 40. The gate assertion of release 1.0 also failed on the unchanged counter in this testbench (a curve that arrives on the falling edge opens the gate in the same low phase), so it now requires the inputs to be idle at two falling edges. The coefficient unit's own test still fails on its copy of that assertion, as it did before this work. The curve buffer's unit test passes with its bank assertion at SEGMENT_LATENCY = 16.

The locked bench passes 12 of 12 runs at LANES = 1 (run ``bench-counter-1``) and 11 of 12 at LANES = 3 (run ``bench-counter-3``), with first_vertex_cycles 59 in the latency run at both, against 63 for release 1.0 at LANES = 1 (``bench-3``) and at LANES = 3 (run ``bench-counter-0``, release 1.0's RTL, 12 of 12 runs pass). At LANES = 3 the run ``+test=ring +seed=1`` fails with "no vertex left during the late snapshot commands": the traffic of that section drains before the second late snapshot. It passes with seeds 2 to 5, and it passes with seed 1 on a copy of the counter with four register stages added at its output (20 cycles), so the miss lies in the section's timing margin and not in a value. It stays open for the integration, whose scheduler and drain change the latency again.

Not run: the rtl check of signoff, which compares the final netlist of a layout, and this worktree has none. Every register of the counter is now a scalar or a one-dimensional vector, which synthesis names bit by bit like the RTL, so the ``[[retimed]]`` entry for ``u_segment_counter.*`` is removed; the compare points on random cycles are not measured.

Conic dp about the centre. The conic's dp was taken about the origin as P0 - 2 w P1 + P2, while R was taken about the box centre C. For w other than 1 the weights of dp do not sum to zero, so the count followed the curve's place on the screen. The conic P0 = (181, 148), P1 = (168, 184), P2 = (82, 143), ``w`` = 12,945 at a tolerance of 1 got 3 segments with its polyline 2.86 units from the curve, and 116 when moved by (100,000, 0). The model, the exact count and the counter now take dp about C, as (P0 + P2 - 2 C) 2^14 + 2 ``w`` (C - P1), and that conic gets 6 segments at all six places tested. Stage 0 forms C - P1 for each of the three choices of the outer pair beside the compares and selects one, so stage 1 multiplies a 24-bit operand as before and the counter keeps its 16 stages.

``unit-counter-11`` has 532 cells more than ``unit-counter-10`` (17,663 against 17,131), of them 48 registers for C - P1 and two for the wider sum of the outer points. The estimate meets the clock with 3 ps to spare, with the latest path in the span root, but the raw timing of the netlist now ends at the new stage 0 registers: -222 ps from ``in_record`` through the compares, the differences and the select into ``s0_middle``, where ``unit-counter-10`` had -75 ps elsewhere. In the block ``in_record`` comes from the curve buffer's record register, not from a port 60 ps late, and the block run was not made. Two whole-block syntheses at LANES = 1 (the same script at 4 threads with the block as top) put the change in place. Run ``syn-counter-2`` (commit f24be42, before it) gave 64,541 cells, 18,704 of them in the counter, and an estimate 239 ps short on a path of the coefficient unit, with the raw worst path in the lane at -461 ps. Run ``syn-counter-3`` (commit ef3f265) gave 64,699 cells, 19,517 in the counter, and an estimate 284 ps short on the same path of the coefficient unit, which did not change. Its raw worst path, -438 ps, ends at the counter's stage 13 registers, also unchanged. The report lists only ten paths, so the raw slack of the new stage 0 path inside the block was not read. A trial copy that registered all three differences and selected in stage 1 (``unit-counter-12``, not committed) missed the estimate by 97 ps, with raw -311 ps, and was dropped.

Function of ``unit-counter-11``. ``python3 model/test_model.py`` passes its 49 tests (run ``model-counter-2``, seed 7340): 109 of 7,610 random counts below the clamp and 1,441 of 6,142 adversarial counts are one above the exact count, none further, and y lies at most 0.367 above the exact y. The new tests sample 812 conics at 32 points a segment and find the largest distance from a chord 0.986 of the tolerance; 400 of them have a copy moved across the screen with the same count and exact count. Both tests fail when dp is put back about the origin. A further test takes every axis of the three points at either end of its range at ``w`` = 65,535 and holds C - P1 in [-2^23, 2^23) and abs(dp) below 2^41, the widths of the counter; it fails when the offsets are taken from the origin. The unit testbench passes with 20,000 curves (seed 1) and 60,000 (seed 2), fails with FAULT=vector and FAULT=gate, and fails with 3,951 errors on the counter of ``unit-counter-10``. The case files were written again, with a section of the two conics above at six places each in ``extremes.txt``. The locked bench passes 12 of 12 runs at LANES = 1 (run ``bench-counter-5``) and at LANES = 2 (run ``bench-counter-6``), with first_vertex_cycles 56 in the latency run at both. No equivalence run was made, and the sampled distance test is not a proof of the bound.

Evaluation
----------

Release 1.0: 35,227 cells a lane (``syn-4``), 17 stages. Budget: 55,500 cells for three lanes and any per-curve setup they share.

The lane now steps exact integer polynomials in k by forward differences of stride LANES and divides once per axis (Plan, section Lane evaluation), and it has no setup unit beside it. Each run below synthesizes ``tess_lane`` alone at LANES = 3 (two broadcast records) with the synthesis script of release 1.0 on four threads, under a unit constraint file of the build folder: the core clock of 689.655 ps on ``clk``, 21 ps of setup uncertainty, inputs 60 ps after the edge. The clock figure is synthesis's estimate of the layout, not a timing run.

================ =============================================================================================================== ====== ========= ====== ==================
run              change                                                                                                          cells  registers stages clock (estimate)
================ =============================================================================================================== ====== ========= ====== ==================
``unit-lane-1``  forward differences, nine divider stages                                                                        31,683 5,032     15     missed by 53 ps
``unit-lane-2``  last quotient digit in the rounding stage, X = 2 N + D formed after the accumulators                            31,651 4,675     14     met, 0 ps to spare
``unit-lane-3``  start values summed into the accumulators, no start registers                                                   29,389 4,353     14     missed by 140 ps
``unit-lane-4``  as ``unit-lane-3``, k0 multiples registered in stage 0                                                          30,754 4,387     14     missed by 111 ps
``unit-lane-5``  as ``unit-lane-2``, k0 multiples registered in stage 0                                                          32,020 4,709     14     missed by 143 ps
``unit-lane-6``  as ``unit-lane-2``, one more stage before the output                                                            32,136 4,740     15     met, 0 ps to spare
``unit-lane-7``  ``unit-lane-6`` at LANES = 1                                                                                    24,167 4,712     15     met, 1 ps to spare
``unit-lane-8``  2 N kept as differences of stride 1, loaded at k0 by Newton's formula from those at 0 and stepped LANES at once 30,251 4,598     15     missed by 163 ps
``unit-lane-9``  ``unit-lane-8`` at LANES = 1                                                                                    24,320 4,588     15     met, 2 ps to spare
``unit-lane-10`` as ``unit-lane-8``, the factor 6 of a cubic taken into the differences at 0                                     32,633 4,592     15     missed by 12 ps
``unit-lane-11`` ``unit-lane-10`` at LANES = 1                                                                                   24,753 4,582     15     met, 3 ps to spare
``unit-lane-12`` ``unit-lane-6`` with registers at the polarity that their loads want (commit 0e35807)                          30,642 4,740     15     met, 1 ps to spare
``unit-lane-13`` ``unit-lane-12`` at LANES = 1                                                                                   22,182 4,712     15     missed by 6 ps
================ =============================================================================================================== ====== ========= ====== ==================

``unit-lane-6`` was the delivered lane: three lanes come to 96,408 cells, which misses the budget by 40,908. The fifteenth stage exists because at 14 stages the testbench's ring run at LANES = 3 fails (its traffic ends before the late snapshot commands); it costs 65 registers.

Folding the last quotient digit into the rounding stage removed 357 registers (``unit-lane-2``) but the added adders took the gain back. Summing the start values straight into the accumulators (``unit-lane-3``) saved 2,262 cells and 322 registers, and missed the clock by 140 ps on the path from k0 through the small products, the select and the 62-bit adder. Registering the k0 multiples (``unit-lane-4``, ``unit-lane-5``) made synthesis treat them as general 10-bit factors, which grew the products and lengthened the path.

What holds the lane up:

* registers: each of the 4,740 is a DFFHQNx1 and, at the same polarity as the RTL, an inverter, so they make about 9,500 cells. The divider holds 2,200 of them (two 39-bit carry-save residuals a stage, eight stages, and the quotient digits), the P0 and tag delay lines 780.
* the start values at k0: ``unit-lane-7``, where k0 is always 0 and the multiples are constants, is 7,969 cells smaller with the same registers, so the small products of the coefficients by k0 terms cost about 8,000 cells a lane at LANES = 3.
* the divide: 50 radix-2 steps of a 39-bit carry-save residual, three a stage, about 5,000 cells of logic.

Register polarity (``unit-lane-12``). Every flip-flop of the approved list drives only its inverted output, and synthesis keeps the RTL's polarity, so each register that holds its value needs an inverter before its loads. In ``unit-lane-12`` the registers that feed logic (stage 0's coefficients, the accumulators, the dividends, the divisor, the residuals and estimates, the rounding stage and the output) hold their complement, the stage-1 registers that are only loaded into the accumulators keep their value, and the delay lines of the divisor, the dividend's low bits, the quotient digits, P0 and the tag invert at every register, so each flip-flop's inverted output feeds the next one directly. The function is unchanged, and the register count too. It saved 1,494 cells (4.6%) at LANES = 3 and 1,985 at LANES = 1 (``unit-lane-13`` against ``unit-lane-7``), where the estimate now misses by 6 ps (0.9%) on the last divider step into the tie flag, well short of the 4,740 that one inverter a register would give: 4,958 inverters remain, against 6,858 in ``unit-lane-6``, most of them behind the full adders (whose outputs are inverted as well) and the hold selects of the accumulators, whose feedback needs an inverter at either polarity. The next levers of the record, the shared start at k0 and a narrower divider, were not tried in this pass.

Function of ``unit-lane-12`` and ``unit-coef-8`` (commit 15c99ec). The lane's unit testbench (``tests/unit/lane/run.sh``, 20,000 vectors, seed 1) passes 48 of 48 results at LANES = 1 to 4, with its planted broken vector rejected at each. The coefficient unit's testbench passes 20,000 curves, and fails as it must with FAULT=vector and FAULT=lead. The locked bench passes 12 of 12 runs at LANES = 1, 2 and 3 (runs ``bench-polarity-1``, ``-2`` and ``-3``), with vertices_per_lane_cycle 1.0000 in the workload run and first_vertex_cycles at most 57. The signoff rtl check was not run, as no layout was made, and the renamed registers (the complements, and the coefficient unit's count line) were not checked against a netlist by equivalence.

Keeping 2 N as differences of stride 1 (``unit-lane-8`` to ``unit-lane-11``) makes the start at k0 a select of 0, 1, 2 or 3 times the differences at 0 (Newton's forward formula), but each slot then takes LANES steps of stride 1 at once, a sum of up to six rows for each difference. The start logic shrank, the step logic grew, and synthesis spent the difference on timing: ``unit-lane-8`` saved 1,885 cells and missed the clock by 163 ps in a divider stage that it did not change, and ``unit-lane-10`` came out larger than ``unit-lane-6``. Both stand as misses. The differences at 0 do not depend on k0, so forming them once for each broadcast record ahead of the lanes would leave each lane the select alone, but it needs a stage between the scheduler's broadcast and the lanes and about 70 more broadcast bits for each record (two 62-bit differences and a 32-bit one an axis in place of the three coefficients), and it saves only the three sums that form the differences, not the step logic. It was not tried.

Whole-block syntheses at LANES = 3, with release 1.0's script on four threads and the block's own constraints, give each unit inside the block:

================ =================================== =========== ================ ======= =================================================
run              commit                              lane (each) coefficient unit total   clock (estimate)
================ =================================== =========== ================ ======= =================================================
``unit-block-1`` a6ae906                             30,055      9,747            162,705 missed by 425 ps, coefficient unit's first stage
``unit-block-2`` 143a0ad                             29,512      8,914            159,330 missed by 321 ps, coefficient unit's first stage
``unit-block-3`` 143a0ad with ``unit-coef-6``'s unit 29,512      9,122            159,942 missed by 320 ps, coefficient unit's second stage
``unit-block-4`` 143a0ad with ``unit-coef-7``'s unit 29,512      9,360            159,763 missed by 327 ps, coefficient unit's first stage
``unit-block-5`` 74aba41 (the merged evaluation)     29,512      8,997            146,566 missed by 329 ps, coefficient unit's first stage
``unit-block-6`` 15c99ec (register polarity)         29,419      8,957            146,328 missed by 391 ps, coefficient unit's first stage
================ =================================== =========== ================ ======= =================================================

Synthesis relaxes the whole clock after such a miss, so the lanes come out smaller inside the block than alone. Release 1.0's ``syn-2`` at LANES = 3 was estimated at -311 ps and its layouts closed, so the block estimate runs pessimistic, but the coefficient unit now holds the block's latest path, from the curve buffer's record register through the kind select and the first product.

``unit-block-5`` and ``unit-block-6`` ran with the segment counter of release 2 (about 20,100 cells in the block), which accounts for most of the drop from ``unit-block-2``. Register polarity, which saved 1,494 cells in the lane alone (``unit-lane-12``) and 467 in the coefficient unit alone (``unit-coef-8``), saved only 93 cells a lane and 40 in the coefficient unit inside the block, and the block's estimate moved from 329 to 391 ps short. Inside the block synthesis relaxes the clock on the coefficient unit's miss and then builds the lanes for area, where inverters were already few, so the gain that the lane shows alone does not appear until that path is mended. The register count is the same in both runs (25,736).

Coefficient unit
----------------

Release 1.0: 9,623 cells (``syn-4``). Budget: 6,500 cells.

The unit no longer forms the reciprocal of n. It forms the products by n and n^2 of the entry (Plan, section Coefficient queue entry) in the two stages between the record's arrival, five cycles after the count, and the entry, seven cycles after it: a 25 x 21 product an axis in the first (c' n^2, or w (P1 - P0) for a conic) and a 41 x 12 product an axis in the second (b' n, or 2 w n (P1 - P0)). The runs synthesize ``tess_coefficient_unit`` alone as for the lane.

=============== ================================================================================================== ====== ========= ================
run             change                                                                                             cells  registers clock (estimate)
=============== ================================================================================================== ====== ========= ================
``unit-coef-1`` products by n and n^2, entry of X = 2 N + D (commit a6ae906)                                       10,118 713       missed by 37 ps
``unit-coef-2`` radix-4 booth products of release 1.0's lane modules, entry of 2 N                                 10,823 791       missed by 83 ps
``unit-coef-3`` synthesis's own products, entry of 2 N                                                             9,011  709       missed by 51 ps
``unit-coef-4`` as ``unit-coef-3``, the kind registered once a product                                             9,081  711       missed by 57 ps
``unit-coef-5`` as ``unit-coef-3``, the second product's multiplicand and factor chosen by kind in the first stage 9,523  803       missed by 10 ps
``unit-coef-6`` both products of an axis in the second stage, from registers (d1 x 2 w n and b' n or -2 w d1)      8,983  765       missed by 128 ps
``unit-coef-7`` c' n, w (P1 - P0) and b' n in the first stage, c' n^2 and 2 w n (P1 - P0) in the second            9,893  762       missed by 11 ps
``unit-coef-8`` ``unit-coef-5`` with registers at the polarity that their loads want (commit 15c99ec)              9,062  803       missed by 20 ps
=============== ================================================================================================== ====== ========= ================

``unit-coef-5`` was the delivered unit, 7 stages after the count as before. It misses the budget by 3,023 cells, and its clock estimate misses by 10 ps (1.4% of the period, within the 3% by which synthesis says layouts part from its estimate), on the first stage's path from the record through P1 - P0, the product and the select. Neither stage has margin. The four products take about 5,000 cells. The hand-built booth trees (``unit-coef-2``) were larger and slower than synthesis's own. Moving both products into the second stage (``unit-coef-6``) leaves the first stage short but puts a 28 x 25 product, about 700 ps in synthesis's own form, in the second. Splitting c' n^2 into c' n and a second product by n (``unit-coef-7``) balances the stages at the unit level, but inside the block (``unit-block-4``) the first stage's b' n from the record misses by as much as before, so ``unit-coef-5`` stands. The record's second read from the curve buffer sets its arrival. Reading it two cycles earlier (a lead of 3 cycles after the count instead of 5, still an odd distance from the first read) would give the products a third stage without growing the unit's depth after the count, but the read lies outside the coefficient unit and was not changed.

``unit-coef-8`` keeps ``unit-coef-5``'s arithmetic and stages and changes only register polarity: the registers of the second stage's operands hold their complement, the entry register holds the entry's complement and drives the port through the flip-flops' inverted outputs, the fields copied straight into the entry keep their value, and the count's delay line, now one vector (it was an unpacked array), alternates polarity at each register. It is 467 cells smaller than ``unit-coef-5`` (9,529 in a repeat of that run with this pass's constraint file, against the 9,523 recorded). Its estimate misses by 20 ps instead of 9 to 10, now on the second stage (the factor register through b' n into the entry), and inside the block the first stage's path still misses by most (``unit-block-6``). It is the delivered unit and misses the budget by 2,562 cells. The earlier second read was not tried in this pass either, so the block's latest path is unchanged.

Scheduler
---------

Release 1.0: 12,604 cells at three lanes (``syn-2``). Budget: 6,500 cells.

The runs below synthesize the unit alone as the top, with the settings of the synthesis script (``tools/synth.tcl``) at four threads or fewer and ``SYNTH_PARAMETERS`` set to ``LANES=3 RECORDS=2``. The block's constraints name no port of the unit, so these counts are built for area. The same netlists with a unit clock of 689.655 ps (21 ps setup uncertainty, 50 ps input delay on the queue and credit inputs) give the timing figures, which are synthesis estimates before placement.

The start, ``unit-sched-1`` on commit c679505, has 14,687 cells and 3,348 registers. Of these registers 2,560 hold the eight prefetched entries and 640 the two broadcast records, and most of the logic selects whole 320-bit entries: the ring's write select, the window select of each record, and an inverter behind every flip-flop, whose inverted output had to be turned back for the logic after it.

================= ======== ========== ==========================================================================
run               cells    registers  change
================= ======== ========== ==========================================================================
``unit-sched-1``  14,687   3,348      none (start)
``unit-sched-2``  9,209    2,132      entries held by record, first stage drives the broadcast, depth 6
``unit-sched-3``  7,302    2,132      stages hold the complement
``unit-sched-4``  7,412    2,119      counts in an ordered queue, pop and compares prepared for each run outcome
``unit-sched-5``  5,293    1,453      depth 4 (trial, rejected)
``unit-sched-6``  7,155    2,108      vertices left from the count and k, compared with constants
================= ======== ========== ==========================================================================

``unit-sched-2``. A run spans at most RECORDS consecutive curves, so curve c can travel as record c mod RECORDS. Each record is a short queue of its curves' entries whose first stage is the broadcast itself, and a curve leaves it one cycle after the run that retires it, when the lanes have read it. The broadcast register and the window select are gone. The entries held and in flight never exceed the depth, counting the curves retired in the cycle before, so a record needs depth / RECORDS stages (three at three lanes). The depth went from 2 LANES + 2 to 6 at two to four lanes, and stays 4 at one lane. An entry popped when a curve retires can first be used five cycles later (the registered pop, the queue's three cycles and the write), and the 1, 1, 1, 5 mix at three lanes retires 1, 2, 0 and 1 curves in the four cycles of its pattern while it first uses 2, 1, 1 and 0, which six entries just cover.

``unit-sched-3``. The stages store the complement of the entry. The flip-flops' inverted outputs then drive the broadcast and the next stage directly, which removed about 1,900 inverters.

``unit-sched-4``. The counts of the held curves now move up in a queue of their own, so the run logic starts from registers instead of a one-hot window select, and the pop and the vertices-left compares are formed for every outcome of the run and chosen at its end. This was for timing, and it cost 110 cells.

``unit-sched-5`` (depth 4, two stages a record) meets the budget but not the rate. In the testbench at three lanes the workload gave 0.9965 vertices per lane-cycle and the 1-1-5 section 0.8658, both under the goal of 0.999, so depth 6 stays.

``unit-sched-6``. The register of the vertices left in the head curve and its subtractions at every position are gone. The head's vertices left are its count plus one less its k, formed from registers, and whether r vertices are left at a position is a compare of a count with a constant, off the path of the run.

What limits it. Six entries of 320 bits are 1,920 flip-flops, and each stored bit needs its flip-flop and a select among hold, the next stage and the arriving entry (two cells in the first two stages of a record, one in the last), plus a select between the two queue outputs at each record's input. That is about 5,800 cells, and counts, runs, credits and lane outputs take about 1,350. The split comes from a synthesis of ``unit-sched-4`` with entries cut to 124 bits in a copy of the package (3,846 cells, so about 3.0 cells a stored bit and 1,590 for the rest), less the 257 cells that ``unit-sched-6`` removed. The budget would need a depth of 4 or fewer bits stored an entry. ``unit-sched-6`` is the final form and misses the budget by 655 cells (10%), after the attempts at the area above (``unit-sched-2``, ``-3``, ``-5`` and ``-6``).

Final form, by lane count. The start is today's RTL at the same settings.

========= ========= ========= ===============
LANES     start     final     run
========= ========= ========= ===============
1         6,581     4,105     ``unit-sched-6``
2         10,997    6,778     ``unit-sched-6``
3         14,687    7,155     ``unit-sched-6``
4         20,540    7,586     ``unit-sched-6``
========= ========= ========= ===============

Depth stays 1 + 2: an entry written on one edge can be in a run in the next cycle and reaches the lanes on the edge after. At three lanes with the unit clock the final netlist has 7,169 cells, and synthesis's estimate with wires and buffers meets the clock with 3 ps left. With a clock of 620 ps it is still met (7,174 cells, worst path from the lane pointer through the run to a credit), so each stage has about 70 ps of margin by that estimate. The netlist's own report, without the buffers that layout adds, gives -35.3 ps on the run's nets of 39 and 68 loads; release 1.0's RTL gave -25.1 ps on the run logic in the same kind of report. No broadcast register was added: the broadcast comes from flip-flops as before, and its wire to the lane bands is not in these figures.

The prefetch is sized for the count sections, not for every run of short curves from a full queue. In the unit test at three lanes and a queue latency of 3, count-1 curves from a full queue give 0.779 vertices per lane-cycle (2.3 vertices a cycle, above the 2 that the west port supplies), and the mix of counts 1 to 6 gives 0.998, with full runs in 347 of its 348 cycles with 16 or more curves waiting. At four lanes the 1, 1, 5 and 1, 1, 1, 5 mixes from a full queue give 0.835 and 0.821 (3.3 vertices a cycle each). The unit test therefore requires full runs only where the depth is sized for them: every mix at one and two lanes, the 1, 1, 5, 1, 1, 1, 5 and long mixes at three and the long mix at four. It prints the others.

Drain
-----

Release 1.0: 6,646 cells at three lanes (``syn-2``). Budget: 4,500 cells.

The runs are made like the scheduler's, with ``LANES=3``; the unit clock adds the east port's 345 ps input and output delays.

================= ======== ========== ==========================================================================
run               cells    registers  change
================= ======== ========== ==========================================================================
``unit-drain-1``  6,672    1,911      none (start, commit c679505)
``unit-drain-2``  4,569    956        one vertex of each lane a beat, no lane data register, three-beat skid buffer
``unit-drain-3``  4,498    892        slots past LANES repeat the lower slots' registers
``unit-drain-4``  3,722    892        skid buffer and output register hold the complement
``unit-drain-5``  3,742    892        read counts and lane pointer without an adder in the path
================= ======== ========== ==========================================================================

``unit-drain-2``. A beat now takes at most one vertex from each lane, the lanes' own rate, so each lane reads one bank a cycle from one address register, and a beat has LANES slots. The lane data register is gone and the beat is rotated into place from the bank outputs, which leaves two beats in flight and a skid buffer of three beats of LANES vertices (four of four before). The global order is a run of lanes from the pointer, as in the scheduler. ``unit-drain-3`` drives the unused slots of the port from the registers of the lower slots, which the interface allows since their values are undefined, and ``unit-drain-4`` stores the complement in the skid buffer and the output register, which removed the inverter behind each of their flip-flops. ``unit-drain-5`` moved the increment of the read count and the pointer's adder out of the path after the selection, for timing.

What limits it. The skid buffer and output register hold 780 bits at three lanes, each with its write or output select. The budget is met with 758 cells to spare.

========= ========= ========= ===============
LANES     start     final     run
========= ========= ========= ===============
1         5,187     1,318     ``unit-drain-5``
2         5,848     2,456     ``unit-drain-5``
3         6,672     3,742     ``unit-drain-5``
4         6,631     4,855     ``unit-drain-5``
========= ========= ========= ===============

Depth went from 4 to 3 stages (bank read, bank output, output register), and a vertex leaves the east port 4 cycles after the lane writes it (5 before), as the unit test's limit now checks. The beat is now formed from the register files' outputs in the cycle they arrive. With the unit clock the final netlist has 3,727 cells and the estimate meets the clock with 2 ps left, at 620 ps with 6 ps left (3,864 cells), and with 280 ps of input delay on the bank outputs (the register file's 218 ps access time and wire) with 10 ps left. The worst path in all three runs goes from ``vout_ready`` to the skid buffer's pointers and write select, as in release 1.0. The netlist's own reports, without the buffers that layout adds to that fanout of about 390 bits, range from -34 to -81 ps over these runs.

Scheduler and drain together come to 10,897 cells at three lanes, against 11,000 in the two budgets. In a synthesis of the whole block at LANES = 3 with the block's constraints (run ``syn-sd-2``, commit a5f53e3's RTL, 171,479 cells) the units' own counts are 7,242 for the scheduler and 3,630 for the drain, against 12,443 and 6,828 on commit c679505 (run ``syn-sd-1``, 181,001 cells). Neither unit needed the extra broadcast or drain register that the plan allows at three lanes: the broadcast still leaves from flip-flops, and the drain's figures above include the register files' access time.

Testbench
~~~~~~~~~

The locked testbench was run with ``tb/run.sh --lanes N`` on the RTL of commit df12d84.

============== ===== ============ ========== ========== ======== ========================= =======
run            LANES runs passed  workload   1-1-5      1-1-1-5  count 1                   latency
============== ===== ============ ========== ========== ======== ========================= =======
``bench-sd-1`` 1     12 of 12     1.0000     1.0000     1.0000   1.0000                    62
``bench-sd-2`` 2     12 of 12     1.0000     1.0000     1.0000   1.0000                    62
``bench-sd-3`` 3     11 of 12     1.0000     1.0000     1.0000   1.0000                    62
``bench-sd-4`` 4     12 of 12     1.0000     0.8333     0.7499   1.0000                    62
============== ===== ============ ========== ========== ======== ========================= =======

The latency column is the largest ``first_vertex_cycles`` of the runs, 63 before at every count, one cycle less for the drain's shorter pipeline. The count-1 section now reads 1.0000 at two and three lanes (2.0000 and 1.3333 before), because the drain sends LANES vertices a cycle while the vertex buffers empty.

At three lanes ``ring`` with seed 1 fails: no vertex leaves during the late snapshot commands. The east port's ready follows random phases in that step, and a copy of the testbench with prints added (outside the repository) showed a phase of 0% ready from cycle 7,309 for 266 cycles, which covers the whole window up to the failure at cycle 7,482, with every curve already accepted. No design can send a vertex there. The same run on today's RTL passes with seed 1 and fails with seeds 2 and 4 of seeds 1 to 13 and 17 to 20; the new RTL fails with seeds 1, 4, 18 and 20. The miss stands open. Any change of the lanes' depth moves this timing again.

The unit tests (``make -C tests/unit/back all``) pass at LANES 1 to 4 and queue latencies 2 and 3: 96 scheduler runs and 28 drain runs. ``make -C tests/unit/back faults`` catches all 33 faults, among them one for each assertion added here (a record stage overfilled, a record popped while empty, the drain's count of committed beats, a push into a full skid buffer). The scheduler reads only the count field of an entry: its two entry inputs meet the count slices and the copy into the record stages and nothing else, and the unit test's entries carry random bits outside the count.

The rest
--------

Release 1.0: 8,351 cells at three lanes (``syn-2``): intake, curve buffer, coefficient queue, configuration, ring node and three vertex buffers.

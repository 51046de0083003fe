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

Evaluation
----------

Release 1.0: 35,227 cells a lane (``syn-4``), 17 stages. Budget: 55,500 cells for three lanes and any per-curve setup they share.

Coefficient unit
----------------

Release 1.0: 9,623 cells (``syn-4``). Budget: 6,500 cells.

Scheduler
---------

Release 1.0: 12,604 cells at three lanes (``syn-2``). Budget: 6,500 cells.

Drain
-----

Release 1.0: 6,646 cells at three lanes (``syn-2``). Budget: 4,500 cells.

The rest
--------

Release 1.0: 8,351 cells at three lanes (``syn-2``): intake, curve buffer, coefficient queue, configuration, ring node and three vertex buffers.

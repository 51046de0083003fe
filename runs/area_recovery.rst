Area recovery for release 2
===========================

Release 1.0 synthesized at two to six times the plan's estimates in five units, so three lanes came to about 170,000 cells and LANES was set to 1. Release 2 cuts each of those units to a budget at three lanes, counted as synthesized cells on the approved list at release 1.0's synthesis settings, and then sets LANES again by the sizing rule of the Plan (Units and pipeline).

Run ``syn-6`` synthesized release 1.0's RTL at LANES = 3 (commit 81f0d9f, whose RTL is release 1.0's) to give the starting point by unit: 181,001 cells in all, with the lane at 36,240 each, the segment counter at 34,223, the scheduler at 12,443, the coefficient unit at 9,577, the drain at 6,828 and the rest at 9,210 (the top-level glue 1,080, the coefficient queue 2,450, the curve buffer 2,117, the configuration 1,357, the intake 864, the ring node 637, the three vertex buffers 698 and the reset synchronizer 7).

Segment counter
---------------

Release 1.0: 34,896 cells (``syn-4``), 20 stages. Budget: 8,000 cells, at most 16 stages, with an even latency.

The counter now has one datapath for both kinds and 16 stages (SEGMENT_LATENCY = 16). The span vectors (a cubic's two second differences, a conic's three offsets from the box centre) are squared exactly on one block scale of 14 bits, and dp on one of 12 bits. Roots come from a 64-segment tangent table with one product, and the weight reciprocal from a 32-segment chord table. The chain between them keeps 12 bits for c and 14 for the sum and z. The Plan (Arithmetic) derives these widths from the count rule, and the model holds every value to it.

Each run below synthesizes the counter alone with ``tools/synth.tcl`` and the counter as top, at 4 threads instead of 8. With the unit as top the constraint's clock finds no port, so synthesis builds for area; those are the cells at release 1.0's settings. The second figure is a run with the clock on the unit's ``clk``, the constraint's uncertainty and derates, 60 ps of input delay and 100 ps of output delay. Its slack is an estimate for a unit whose ports are not the block's.

================== ======= ================================================================== ====== ==================== ============ ============
run                commit  change                                                             cells  cells with the clock estimate     raw WNS (ps)
================== ======= ================================================================== ====== ==================== ============ ============
``unit-counter-0`` c679505 release 1.0's counter                                              28,515 35,088               met, 0 ps    -117
``unit-counter-1`` 25a1822 shared datapath, block scale, table roots, 14-bit chain, 16 stages 18,723 23,041               50 ps short  -159
``unit-counter-2`` b4eb401 reciprocal applied once after the sum, dp term fused into the add  17,871 21,315               114 ps short -225
``unit-counter-3`` 5985828 c to 12 bits, sum and z to 14 bits, compares ahead of stage 0      17,932 21,182               121 ps short -306
``unit-counter-4`` bba083c stages balanced for the clock                                      18,061 22,173               met, 0 ps    -57
================== ======= ================================================================== ====== ==================== ============ ============

``unit-counter-1`` took the most: one datapath in place of the duplicated cubic and conic paths, exact squares on a shared scale in place of rounded F products, two tables in place of the exactly rounded roots and the 14-stage weight divider, and four stages fewer (4,139 registers down to 2,385). ``unit-counter-2`` removed one multiplier and two roundings by applying the reciprocal once after the sum. ``unit-counter-3`` cut the chain to the widths that the error budget allows, which gained little (a 12 by 16 product in place of 14 by 16), and moved the compares of stage 1 ahead of the input register. ``unit-counter-4`` balanced the stages for the clock with the constraint's derates: each normalization keeps its rounding carry apart, the sum's terms are compared a stage early, the weight term and the reciprocal are normalized, and a lane's round bit joins its square. That cost 129 cells and took the estimate from 121 ps short to met. The synthesis log of ``unit-counter-4`` reads::

   Note: [FLOW-040] 22173 cells, 2304 of them registers, area 2769.8; the clock of 690 ps is met with 0 ps to spare, by an estimate of the layout

The budget is missed: 18,061 cells against 8,000. What holds it is the exactness that the count rule asks of the conic. dp = P0 - 2 w P1 + P2 cancels and must be exact, so the two 16 by 24 products of w P1 stay (about 2,300 cells with their registers). R / tol - 1 cancels too, and at the smallest weight an error of R / tol is scaled by 8,191.5 in y^2, so R needs 14 bits through its squares and root (six 15-bit squarers, about 1,900 cells, and the block scale, about 1,000). Three table roots (about 2,200), four products in the chain, the pipeline's 2,304 registers (of them 499 in the configuration, kind and weight carried along with each curve) and the normalizations make up the rest. Narrower widths do not fit the error budget (a 13-bit span block would let the count reach two above the exact count at the smallest weights), and each curve needs both of its roots in the same cycle, so no root can be shared.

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

Lane level
==========

These runs take the lane (``tess_lane``) from synthesis to GDS as a block of its own, write the views that the top reads, and run the sign-off on the block. Each layout stage is one make target (``make lane-synth``, ``lane-floorplan`` to ``lane-finish``) at 8 threads, in ``build/tess_lane``. The whole flow from the netlist to GDS takes about two minutes.

=================== ======= ========================================================================================
run                 commit  what was run
=================== ======= ========================================================================================
``lane-syn-1``      23fde5f ``make lane-synth``: the lane alone at its default parameters
``lane-floor-1``    23fde5f ``make lane-floorplan`` with the width derived from the netlist
``lane-place-1``    c586e51 ``make lane-floorplan lane-place`` with the derived die fixed in the configuration
``lane-cts-1``      c586e51 ``make lane-cts``
``lane-abstract-1`` c586e51 ``make lane-abstract lane-clock-report lane-drop``: early views from the tree
``lane-grt-1``      c586e51 ``make lane-grt``
``lane-route-1``    c586e51 ``make lane-route lane-route-report``
``lane-eco-1``      c586e51 ``make lane-eco`` with the top's recovery floor of 30 ps
``lane-eco-2``      12237c7 ``make lane-eco`` with the lane's floor of 15 ps
``lane-gds-1``      12237c7 ``make lane-finish lane-route-report lane-cells-check lane-clock-report``
``lane-views-1``    c5908f3 ``make lane-views lane-drop``: the routed block's views
``lane-design-1``   10eb2d7 ``signoff run signoff/tess_lane.toml --only lock,design -j 4``
``lane-signoff-1``  c5908f3 ``signoff run signoff/tess_lane.toml -j 4`` on ``lane-gds-1``
``lane-repro-1``    c69cda2 ``make lane-synth lane-floorplan`` through ``lane-finish`` in a second build folder
``stitch-check-1``  ebb1360 the scan stitching of 3b6144b and of this commit, each on the top's floorplan database of the
                            main build, in a layout session of its own
``lane-check-1``    a124be3 ``make lane-views-check lane-clock-report`` on ``lane-gds-1``'s views
``lane-signoff-2``  c69cda2 ``lane-signoff-1`` with ``--only design,structure,power,ir,gatesim``, in a scratch clone
                            whose ``rtl/tess.sv`` lacks the top's branch for other lane counts (not committed)
``lane-boundary-1`` dccdfec ``make lane-boundary-report LANE_BOUNDARY_STAGE=3_place`` on the placed lane of ``ci-13``
``lane-boundary-2`` dccdfec ``make lane-boundary-report`` on the routed lane of ``ci-13``, with its SPEF at each corner
=================== ======= ========================================================================================

``lane-syn-1``, ``lane-floor-1`` and ``lane-design-1`` ran on working trees whose files were then committed unchanged at the commits named.

Synthesis and floorplan
-----------------------

The lane synthesizes to 29,137 cells, 5,375 of them registers, in 4,350.5 um2, against the locked limit of 37,000 cells. Synthesis estimates the clock missed by 73 ps, and its own path report by 224.5 ps, in the stage-1 arithmetic from ``offset_complement[0]`` to ``first_denominator``. The netlist's SLVT share is 34.92%, over the limit of 28%, which is left to the flavour recovery.

The floorplan holds the height at 51.84 um and derived the width at 67%::

    outline (derived from this netlist): 146.880 x 51.840 um die, 144.720 x 49.680 um core, 184 rows
    measured area: cells 4350.5, scan growth 391.8, taps 41.8 (estimate), total 4784.2 um2
    utilization: 66.54% of the core, planned 67%

That die was then fixed in the configuration, and ``lane-place-1`` rebuilt the floorplan in it with the same figures.

Density at placement and global routing
---------------------------------------

Before the top was built on the outline, the placement and the global routing judged it. Placement ended at +9.83 ps of setup at the slow corner with no failing endpoint, and the congestion estimate overflowed by 4 tracks in all (M2 2, M4 1, M6 1). After the tree and its repairs the estimate stood at -7.18 ps (TNS -7.6 ps) and +6.95 ps of hold, with 1,376 hold buffers added. Global routing overflowed by 1 track on 1 gcell edge, and its repair left -4.10 ps of WNS and TNS on ``tie_complement[1]`` with global-routing parasitics. Utilization rose from 66.5% at the floorplan to 71% after placement and 74% after global routing. The outline was kept.

Routing, ECO and flavours
-------------------------

Detailed routing ended with no violation. On the routed database before the ECO, setup at SS missed by 5.14 ps on one endpoint, the divider's tie flag ``tie_complement[1]``, from ``g_divider[7].g_axis[1].estimate_complement[1]``. The ECO mended it and kept hold above 8 ps at FF.

The flavour recovery at the top's floor of 30 ps took SLVT only from 36.28% to 31.57% (1,626 of 11,698 candidates swapped), because most of the lane's SLVT cells lie within 30 ps of the clock. At 15 ps it swapped 3,845 and left 25.13%, with the slow corner at +7.66 ps. The lane's floor is 15 ps (commit 12237c7), which is still above the ECO's aim of 8 ps.

============================================ ============= ============= =============
figure                                       lane-route-1  lane-eco-1    lane-eco-2
============================================ ============= ============= =============
setup WNS, func SS (ps)                      -5.14         +7.83         +7.66
setup TNS, func SS (ps)                      -5.14         0             0
hold, func FF (ps)                           +5.92         +9.31         +9.31
SLVT share                                   n/a           31.57%        25.13%
============================================ ============= ============= =============

Routed block
------------

``make lane-route-report`` on ``lane-gds-1`` (extracted parasitics, a session a mode and corner)::

    func_slow.rpt:worst slack max 7.66
    func_slow.rpt:worst slack min 25.30
    func_fast.rpt:worst slack min 9.31
    shift_slow.rpt:worst slack max 7745.70
    shift_fast.rpt:worst slack min 9.31
    func_fast.rpt:router violations 0

============================================ ==================================================
figure                                       lane-gds-1
============================================ ==================================================
cells                                        34,441 (1,864 hold buffers, 186 scan_en buffers)
cell area, utilization                       5,288.5 um2, 73.9%
setup WNS / TNS, func SS                     +7.66 / 0 ps (sign-off: +11.4 ps)
hold, func FF and shift FF                   +9.31 ps (sign-off: +8.4 ps)
router violations                            0 (sign-off's checker: 0)
SLVT share (``make lane-cells-check``)       25.13%, check passes
clock insertion, mean latest arrival         186.4 ps at SS, 116.8 ps at FF, skew 13.1 and 11.6 ps
scan chains                                  2,687 and 2,688 flops on ``clk``
============================================ ==================================================

The lane's share of the port paths, and the hold buffers that the records inputs took, are in the Plan (Lane block, Port budgets).

``lane-repro-1`` ran every stage from synthesis to GDS in one make call in a fresh build folder. The netlist, the placed DEF, the tree and routed databases, the final DEF, netlist and chain file came out byte for byte as ``lane-gds-1``'s, and the GDS as well once its dates are zeroed (``scripts/layout_digest.py``, sha256 2052d4d7...).

The lane shares the top's scan swap and stitching. The stitching now takes its clock ports and number of core chains from the environment, with the top's as defaults. In ``stitch-check-1`` both versions stitched the top's floorplan into the same nine chains (2,329 to 2,330 flops on ``core_clk``, 264 on ``ring_clk``, 653 ``scan_en`` buffers), with chain files equal byte for byte to each other and to the main build's.

Views for the top
-----------------

``lane-abstract-1`` wrote the abstract and the four timing models from the tree before routing, with parasitics estimated from the placement, and copied them with the chain file to the shared drop folder. Its mean latest clock arrival was 195.9 ps at SS and 122.2 ps at FF, 9.5 and 5.4 ps over the routed block's. ``lane-views-1`` replaced them with the routed block's views, the GDS, the final netlist and the SPEF of each corner. Each model is written in a session with one corner loaded, from the constraints without ``set_driving_cell``. In ``lane-check-1`` each routed model, in a wrapper under the block's port budgets moved to its clock pin, gave every port's slack within 1.3 ps of the routed block's, in both modes at both corners::

    setup: least port slack 17.63 ps in the block at out_vertex[54], 16.45 ps in the model at out_vertex[54]; largest difference -1.29 ps at out_vertex[24]
    hold: least port slack 12.65 ps in the block at in_records[254], 11.79 ps in the model at in_records[254]; largest difference -0.86 ps at in_records[18]
    model check: PASS, 0 ports beyond 5.0 ps

The first line is func at SS and the second func at FF. Both the check and the clock report take the port paths without reconvergence credit, since the top's registers share no part of the lane's tree. With the credit, the worst output had read 37.9 ps of setup slack at SS (``lane-gds-1``'s first clock report) against 17.6 ps without it. The drop folder's README gives the stage, commit, size, pin layers, M8 straps and clock figures.

Sign-off
--------

``lane-design-1`` failed on the design check's ``bench/parameters``: the top's RTL instantiates the lane with a parameter override in its branch for other lane counts (``rtl/tess.sv``, ``g_other``), which is not elaborated at the default of three lanes.

``lane-signoff-1`` ran every check on ``lane-gds-1`` and ended ``SIGNOFF FAIL``, with 20 checks passing (slack, clocks, electrical, routing, drc, lvs, grid, equiv, rtl, bench, coverage, crossings, sdc and more). Its failures:

=============== =========================================================================================================
check           cause
=============== =========================================================================================================
design          ``bench/parameters``, the override in ``g_other`` above
power, ir       the bench does not build with the lane's netlist in place of its RTL: ``%Error-PINNOTFOUND:
                rtl/tess.sv:251:10: Parameter not found: 'LANES'``, since Verilator resolves the override in ``g_other``
gatesim         the same build error
mutants         the same build error
structure       21 unread inputs, listed since in ``[[allow]]`` (commit c69cda2)
record          ``runs/signoff.csv`` has no row for ``tess_lane``; none is recorded until the checks above pass
=============== =========================================================================================================

``lane-signoff-2`` tested in a scratch clone whether the branch is the only cause. With ``g_other`` removed from the top's RTL, and the lane's netlist, DEF and GDS of ``lane-gds-1``, design and structure passed, power and ir passed, and gatesim failed on another cause::

    PASS  ir           2 of 2 items passed, 301 s
            note: static, with ideal supplies: VDD over its 6 pin shapes on M8; VSS over its 6 pin shapes on M8
    figures: power_mw=27.824
    fail synth/test=workload: fails from seed2: %Error: tess.sv:108: Assertion failed in tess_tb.dut.gate_setting

The static drop was 0.412% (2.88 mV) against the lane's limit of 0.6%, at 27.8 mW for the lane under the top's workload. These figures rest on a top RTL that is not committed, although the branch it lacks is not elaborated at three lanes. The assertion ``gate_setting`` of the top's RTL fails at time 0 from a random start state, before reset has acted, since ``disable iff (rst)`` does not hold while ``rst`` itself starts at a random value. The top's own gate simulation runs its netlist, which has no assertions, and does not see this. Mutants were not run there.

Both causes lie in the top's RTL and are left to its owner: the lane needs the top to reach other lane counts without overriding the lane's parameters, and the assertion needs to wait for reset.

Sign-off after the top's fixes
------------------------------

The top's RTL was then changed as the runs above asked: the lane instance has one form with no parameter override at every lane count, the design's package taking the lane count of the testbench's lane-count runs from their define, and the top's checks wait for the core's first reset (commits cf7a3d9 and 200cd86). ``lane-signoff-3`` is the whole ``signoff run signoff/tess_lane.toml`` on the lane rebuilt from synthesis to GDS at cf7a3d9 in the main build folder (``make lane-synth`` to ``lane-finish``, four minutes at 8 threads). It gave SIGNOFF FAIL with 22 checks passed::

    FAIL  bench        14 of 15 items passed, 90 s
            fail run/test=core_reset,seed=1: BENCH FAIL: traffic ended before a core reset in test mode
    ERROR coverage     1 of 2 items passed, 90 s
    ERROR mutants      0 of 1 items passed, 315 s
    FAIL  gatesim      0 of 24 items passed, 324 s
            fail synth/test=workload: fails from seed2: %Error: tess_intake.sv:92: Assertion failed in tess_tb.dut.u_intake: tess_intake: occupancy 497 above 256
    PASS  ir           2 of 2 items passed, 440 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... synth_cells=29137 ... power_mw=27.829 period_ns=0.68966 setup_slack_ns=0.011367 hold_slack_ns=0.008402
    SIGNOFF FAIL tess_lane (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, record

The design check passed (14 of 14), so the parameter override is gone. The static drop is 0.412% (2.88 mV, VSS) and 0.387% (VDD) against the lane's 0.6%. The failures have two causes:

- ``core_reset`` with seed 1 fails at three lanes in the locked testbench, which ends its traffic before the reset that it waits for (listed in ``tb/lanes_misses.txt`` by run ``scheduler-9``). Coverage and mutants need every run of the bench to pass, so they stop on it as well.
- From a random start state the top's intake check fired before any reset had acted, since its ``rst`` starts at a random 0. The checks of the intake, curve buffer, coefficient unit and queue, scheduler and drain now hold from the first reset on, by a flag that only the checks read and that synthesis drops (commit 200cd86; the top's synthesized netlist has no such register).

``lane-signoff-4`` ran ``--only gatesim`` at 200cd86: 22 of 24 items passed, and the two that fail are ``core_reset`` with seed 1 on the synthesized and the final netlist, the same end of traffic as in the RTL bench.

``lane-signoff-7`` ran the whole sign-off on the lane again at the RTL freeze (commit 8713567, main build after ``ci-13``), whose lane netlist is byte for byte that of ``lane-syn-1``, ahead of the top's ``top-signoff-3``. With every open item now in ``tb/pending`` before the run, it gave ``SIGNOFF OPEN tess_lane (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, record``, with the figures above (setup +11.4 ps, hold +8.4 ps, drop 0.412%, 27.8 mW) and the bench's first vertex at 55 to 56 cycles through the top.

Boundary registers
------------------

The registers behind the lane's west pins stand within 13.5 um of them, and the time that a record input spends in the lane before its register goes to hold buffers, not to wire. The tightest boundary path of ``flat-7`` (+9.46 ps at SS) spends 145.7 ps in lane 0 from the pin ``in_records[539]`` to ``in_records_q[539]``, of which 47.6 ps are the input buffer and 98.1 ps three hold buffers::

    831.27 ^ g_lane[0].u_lane/input586/Y (BUFx2_ASAP7_75t_R)
    868.83 ^ g_lane[0].u_lane/hold8414/Y (BUFx4_ASAP7_75t_R)
    902.33 ^ g_lane[0].u_lane/hold8415/Y (BUFx4_ASAP7_75t_R)
    929.35 ^ g_lane[0].u_lane/hold48750/Y (BUFx2_ASAP7_75t_R)

``make lane-boundary-report`` finds the registers from the input pins, following each pin's net through buffers and inverters to the data input of a register. For each register it gives the place, the distance from the west edge, the Manhattan distance between the centres of the pin and the register, the cells between them, and the setup slack and delay of its own path from the pin. It also lists the ten worst setup and hold paths from the pins. It reads the routed database with the SPEF of ``make lane-route-report`` at each corner, or with ``LANE_BOUNDARY_STAGE=3_place`` the placed database with estimated wires and ideal clocks, and writes ``boundary_<stage>_slow.rpt`` and ``boundary_<stage>_fast.rpt`` among the lane's reports. A port with no register behind it stops the report with an error, which was seen once with ``scan_en`` put among the ports.

``lane-boundary-1`` and ``-2`` read copies of the placed and routed databases and the SPEF files of the main build's lane, the one that ``ci-13`` built and on which ``flat-7`` and ``lane-signoff-7`` ran. They ran in ``/var/cache/tess-trial-lane`` at 4 threads. Both found all 635 registers, each named after its pin: 620 of ``in_records`` (the record bits that no logic reads have none), 11 of ``in_k``, and ``in_select_q[0]``, ``in_valid_q``, ``rst_q`` and ``gate_force_q``.

=============================================== ===================== =====================
figure                                          lane-boundary-1       lane-boundary-2
=============================================== ===================== =====================
stage, parasitics                               placed, estimated     routed, extracted
``in_records_q``: from the west edge, min       2.51 um               1.86 um
``in_records_q``: from the west edge, median    6.13 um               6.43 um
``in_records_q``: from the west edge, max       10.61 um              10.83 um
``in_records_q``: within 10 um, 20 um           608, 620 of 620       593, 620 of 620
``in_records_q``: from the pin, median, max     6.47, 12.50 um        6.72, 12.50 um
other 15 registers: farthest from the edge      12.77 um              12.77 um
``in_records_q``: cells after the pin           1                     3 to 5 (mean 3.5)
``in_records[539]`` to its register, SS         31.0 ps, +193.7 ps    149.7 ps, +73.9 ps
worst record input, SS                          32.3 ps, +192.0 ps    167.7 ps, +55.7 ps
worst hold from the pins, FF                    +3.1 ps               +12.6 ps
=============================================== ===================== =====================

Delays are from the pin to the register's data input, followed by the path's slack. The worst record inputs are ``in_records[86]`` placed and ``in_records[282]`` routed, and the worst hold paths ``in_records[573]`` and ``in_records[254]``. The placed figures take ideal clocks and come before any hold repair.

The placer did not pull the registers toward their loads. At placement each record register has only the input buffer before it, and its path from the pin takes 26 to 32 ps at SS. Those 5 um or more from their pin take 2.4 ps more on average than the nearer ones, so the wire is worth a few ps at most. The registers stayed in place through routing (``in_records_q[539]`` at 9.42 um from the edge at both stages). In between, the repairs after the tree and after global routing and the ECO put 1,548 hold buffers on the record inputs and 33 on the other registered inputs, 1,581 of the block's 1,864. At SS the record paths then take 123.4 ps on average with two hold buffers (313 registers), 153.2 ps with three (306) and 167.7 ps with four (one).

These buffers answer the hold check of the lane's own constraints, whose inputs have a minimum external delay of 0 (Plan, Lane block, Port budgets). With them the worst hold slack from the pins at FF is +12.6 ps, near the repairs' margin of 10 ps. No placement step was added and the lane's flow is unchanged, since registers still nearer their pins would save only the few ps of wire. The delay in the lane would shrink with a minimum input delay that the top guarantees: in ``flat-7`` every data path into a records register held +69.13 ps or more of hold at FF at the top (``in_records_q[457]`` of lane 2). That change lies in the lane's constraints and the port budget split, and it was not tried. How many buffers it would free was not computed, and no placement or routing was run for this record.

Not run or open
---------------

The scan chains were not shifted in simulation, and the lane's netlist was not checked by the project's own equivalence flow (sign-off's equiv and rtl passed). The flow's own drop analysis in the final report read 8.46% at SS with its default activity, which is not the sign-off's figure and was not used. The port split is open until the top's floorplan gives its wire lengths.

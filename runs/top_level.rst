Top level at three lanes
========================

The runs below take the top level through layout with the three lanes as hardened blocks. Each uses the lane's routed views of run ``lane-gds-1`` (GDS, LEF, models of ``func`` and ``shift`` at SS and FF, chain file), copied from the lane level's hand-off into ``/var/cache/wt-top-build/lane-views/lane-gds-1`` and given as ``LANE_VIEWS``, so that a later hand-off does not change a run under way. Every stage ran at 8 threads, one layout at a time, in a build folder of its own under ``/var/cache/wt-top-build``.

================ ======= ========= ============================== ===================== ==========================
run              commit  mapping   east edge                      stage reached         build folder
================ ======= ========= ============================== ===================== ==========================
``top-plan-1``   e102020 medium    drain's column                 global route (failed) ``build`` (then reused)
``top-plan-2``   e102020 medium    vertex-buffer rows, drain      routed report         ``plan2``
                                   under them
``top-plan-3``   1123fda high      vertex-buffer rows             routed report         ``plan3``
``top-plan-4``   ebd1d10 high      drain's column                 global route (failed) ``plan4``
``top-plan-5``   f3f1d31 high      vertex-buffer rows             GDS, project checks   ``build``
``top-plan-6``   29ce9b3 high      vertex-buffer rows             GDS, project checks   ``build``
``top-plan-7``   83e4345 high      vertex-buffer rows             GDS                   ``build``
``top-plan-8``   83e4345 high      vertex-buffer rows             GDS, clock check      ``build``
``top-plan-9``   83e4345 high      vertex-buffer rows             GDS, clock check      ``build``
``top-plan-10``  caa440f high      vertex-buffer rows             GDS, project checks   ``build``
``top-plan-11``  caa440f high      vertex-buffer rows             GDS, clock check      ``build``
================ ======= ========= ============================== ===================== ==========================

Runs 6 to 9 ran on the working tree of the commit named, with the change that the next commit holds: ``top-plan-6`` the first joined pins of the lane abstract, ``top-plan-7`` the abstract and the clock feed of caa440f, ``top-plan-8``, ``top-plan-9`` and ``top-plan-11`` trials on the clock that were not kept (below). ``top-plan-10`` is the layout of record, built from caa440f with the committed settings, and gave ``top-plan-7``'s figures to the last digit; after ``top-plan-11`` it was built again from the tree on at commit a88a274, with the same figures.

``top-plan-3`` ran before the SLVT bound for the stages ahead of the recovery was committed (ebd1d10): its synthesis stopped on the cell check's 28% at 31.49%, and its input record was written by hand from the same command the synthesis step runs. ``top-plan-5`` is that layout from the committed scripts and settings, and gave the same netlist and the same figures to the last digit at every stage.

Synthesis
---------

The lane's slow model of mode ``func`` is read as a macro cell and ``rtl/tess_lane.sv`` and ``rtl/tess_lane_divider_stage.sv`` are left out, so that each lane is one instance ``g_lane[l].g_default.u_lane`` (``g_lane[l].u_lane`` from commit cf7a3d9, which took the generate block out) of the cell ``tess_lane``.

=============================================== ============== ==============
figure                                          medium effort  high effort
=============================================== ============== ==============
standard cells of the top                       48,786         48,710
registers                                       9,938          9,938
clock miss estimated by synthesis (ps)          257            43
SLVT share                                      10.28%         31.49%
standard-cell area (um2)                        n/a            7,292.0
=============================================== ============== ==============

The high-effort netlist holds 48,710 standard cells, the 32 register files and the three lanes. With the lane's own synthesized count, 29,137 cells (the lane level's synthesis log, read in its build folder), all levels come to 48,710 + 3 x 29,137 = 136,121 cells, against the goal of 164,000 and the top's own limit of 53,000. The coefficient unit grew from 9,541 to 10,221 cells at high effort and the segment counter shrank from 20,668 to 20,030.

Floorplan
---------

The lane block is 146.88 x 51.84 um and must stand with its origin on a multiple of 8.64 um in y. Three blocks take 155.52 um of the height. The lowest block cannot stand below 8.64 um, so the core needs 164.16 um plus the north channel, and the die is 343.44 x 171.72 um (2:1), with the lanes at y = 112.32, 60.48 and 8.64 um. The channel heights, the placement of the lanes and the alternatives are in the Plan (Floorplan at three lanes).

A first placement on the lane's early views, those of the lane's run ``lane-abstract-1``, met timing at +4.4 ps; it is not kept as a run of its own. On the routed views, global routing first stopped because 401 of the lane's 727 pins had no access point (DRT-0073). The lane's abstract fills the strips along its west and east edges between the pins, and the spacing to those wide shapes leaves a wire no way in. The abstract that the top reads now carries the metal of the lane's GDS in those strips (``flow/lane_abstract.py``), which is 24 nm wide wire and pins on the tracks only. Global routing then ran, and overflowed at the south-west corner of the stack (133% of what detailed routing can fill at 134.5, 5.7 um). The strip between the front's rows and the lanes was 5 um wide, and every lane pin that faces a register-file row must turn there to M5 or M7.

The alternative follows from that picture: the vertex-buffer rows at the east edge with the drain and the ``vout_*`` pins under them leaves the drain column's width to the strip west of the lanes (10.7 um). Both were run on both netlists.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-plan-1``
     - ``top-plan-2``
     - ``top-plan-4``
     - ``top-plan-3``
   * - mapping, east edge
     - medium, drain
     - medium, rows
     - high, drain
     - high, rows
   * - lanes from x (um)
     - 135.36
     - 141.12
     - 135.36
     - 141.12
   * - setup WNS / TNS after placement (ps)
     - -11.41 / -40.6
     - -24.66 / -933.8
     - +16.13 / 0
     - +14.80 / 0
   * - endpoints within 34.5 ps after placement
     - 473
     - 639
     - 383
     - 131
   * - congestion estimate after placement (tracks over)
     - 4,954
     - 626
     - 8,318
     - 2,337
   * - setup WNS / TNS after the tree's repairs (ps)
     - -14.39 / -227.6
     - -35.78 / -1,353.8
     - +2.19 / 0
     - +6.56 / 0
   * - global route
     - failed (GRT-0232)
     - 389 tracks over
     - failed (GRT-0116)
     - 265 tracks over
   * - wire at global routing (um)
     - 776,419
     - 748,157
     - 833,235
     - 754,278
   * - setup WNS / TNS at global routing (ps)
     - n/a
     - -43.02 / -2,216.6
     - n/a
     - -23.96 / -63.6

Slack is at the slow corner, after placement from ``make place-report``, at global routing from the flow's report with global-routing parasitics. Tracks over are the global router's count over the adjusted capacity; where it says so, every such edge still has free tracks. ``top-plan-1`` ran the flow's repair after global routing, which inserted 10,566 buffers and ended 34,509 tracks over; ``top-plan-2`` was routed again without that repair, and its figures are those. ``top-plan-4`` stopped with 5,598 tracks over on 3,264 edges, at the same corner (143% at 134.5, 5.7 um).

The rows at the east edge are kept: with the same netlist they routed globally where the drain's column did not, with 9.5% less wire. The drain's column placed 1.3 ps better, but its congestion estimate after placement was already 8,318 tracks over against 2,337.

Repair after global routing
---------------------------

On ``top-plan-2`` the flow's repair after global routing reported 4,834 nets "into or over blocks that need sharper edges" and 3,150 long wires, inserted 6,268 buffers in 5,108 nets and left the routes 5,249 tracks over the adjusted capacity, against 389 without it. The layout therefore skips that repair (``SKIP_INCREMENTAL_REPAIR``) and leaves setup and hold to the ECO stage on the routed design. The repair that follows the tree still runs, with its 10 ps aims.

Mapping
-------

At medium effort the routed ``top-plan-2`` missed setup by 26.38 ps (TNS -1,325) in the coefficient unit, from ``operand_factor_complement`` to ``product_carried_y_complement``, a path of 651 ps of logic with about 12 ps lost to derates on the tree below the unit's clock gate. The ECO stopped there ("further steps gained less than they cost"), and a trial with area priced lower against period in the ECO moved it by 0.4 ps; the trial was not kept. At high effort the same path class left the placement at +14.8 ps, and the routed design meets setup. The high-effort netlist maps 31.49% SLVT, above the 28% limit; the flavour recovery took the routed share from 32.27% to 20.57% in ``top-plan-3``. The checks on the synthesized and placed netlists hold it to 35% since then, and the final netlist's to 28%.

Lane abstract and the routing check
-----------------------------------

The sign-off's routing check on ``top-plan-5`` (run ``top-partial-1``) found 5,409 end-of-line keep-out faults between top nets and the lane blocks, 2,190 on M4 and 3,219 on M6, all at the blocks' pin edges, while the router reported none::

    fail rules/Lef58EolKeepOut/M4: 2190 in .../top-partial-1/routing/violations.txt: _0468_ and inst:g_lane[2].g_default.u_lane at 141.204 46.080 um, ...
    fail rules/Lef58EolKeepOut/M6: 3219 in .../top-partial-1/routing/violations.txt: _0507_ and inst:g_lane[1].g_default.u_lane at 141.189 106.048 um, ...

The lane's pins are 84 nm long, and the wire that leaves each pin inward had become an obstruction of its own in the top's abstract, so the pin seemed to end where its wire goes on, with other shapes inside the end-of-line keep-out (48 nm on M4 and M6). The abstract now joins that wire to its pin. On ``top-plan-6`` the check (``top-partial-2``) found no fault on M4 and 390 on M6, all at the east pins, whose joined pieces stopped 1 nm short of the pin through rounding to 5 figures; rounded to the nanometre (``top-plan-10``, run ``top-partial-4``) the check passes::

    PASS  placement    4 of 4 items passed, 20 s
    PASS  grid         7 of 7 items passed, 45 s
    PASS  macros       11 of 11 items passed, 199 s
    PASS  routing      6 of 6 items passed, 274 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail tess_lane: no run of its own has judged this GDS; see 'signoff help levels'

A run of the routing check on ``top-plan-7`` (``top-partial-3``) passed too, but the build folder was rebuilt by ``top-plan-8`` while it read it, so its result is not counted.

Routed design
-------------

``top-plan-10``, ``make synth floorplan place cts grt route eco finish`` with ``LANE_VIEWS`` as above, then ``make route-report``:

========== ======= ================= =============== ================ ===============
mode       corner  setup WNS (ps)    setup TNS (ps)  hold WNS (ps)    hold TNS (ps)
========== ======= ================= =============== ================ ===============
``func``   SS      +8.90             0               +23.51           0
``func``   FF      +140.55           0               +10.08           0
``shift``  SS      +7,115.57         0               +23.51           0
``shift``  FF      +7,538.26         0               +10.08           0
========== ======= ================= =============== ================ ===============

::

    mode func, corner slow, extracted parasitics
    worst slack max 8.90
    worst slack min 23.51
    tns max 0.00
    unrouted nets 0
    unconnected supply pins 0
    router violations 0

The placement met setup at +6.79 ps, the tree's repairs at +11.45 ps, and global routing read -53.49 ps (TNS -357.4) with 292 tracks over the adjusted capacity; the ECO on the routed design closed it. The router left no violation and no unrouted net, with 609,676 um of wire. The final design has 74,266 standard cells (tap and fill cells aside) at 17.80% SLVT, and 73.26% of the core is taken, lane blocks and register files included (``make utilization-check``). The GDS merges the lane's GDS (``6_1_merge.log`` reads ``tess_lane.gds``, and no cell is left without a layout but the register file, which ``GDS_ALLOW_EMPTY`` names).

The project's checks on ``top-plan-10``:

=========================== ====== =============================================================================
check                       result note
=========================== ====== =============================================================================
``cells-check``             pass   synthesized and placed netlists within the approved list, SLVT 31.49% and
                                   31.74% under 35%
``gds-cells-check``         pass   final netlist and GDS, SLVT 17.80% under 28%
``utilization-check``       pass   73.26%, limit 75%
``route-check``             pass   every mode and corner
``scan-check``              pass   chains 0 to 7 of 3,224 or 3,225 flops, 9,942 stitches
``scan-sim``                pass   26,061 flops shifted, lanes included
``slack-check``             pass   placement
``clock-check``             fail   insertion 326.3 ps at SS (limit 300), skew 35.8 ps at SS and 36.0 ps at FF
                                   (limit 30)
``floorplan-check``         fail   utilization 72.24% outside 60 to 70%; every other rule passes
=========================== ====== =============================================================================

The floorplan check's band of 60 to 70% was set for the flat block. The lane blocks count whole at the top, 22,842.8 um2 of the 57,867 um2 core, and the band was not changed here.

Equivalence
-----------

At commit 4b94e6d, on ``top-plan-10``'s netlists, ``make equiv-synth`` (run ``eq-4``) and ``make equiv-final`` (run ``eq-5``) proved both equal to the RTL with the 32 register files and the three lanes as boxes compared at their pins, and ``make equiv-cases`` refused the netlist with one gate changed (exit 1, NOT-EQUIVALENT)::

    final: EQUIVALENT, exit 0, 28 s, 1508 MB
      under: inputs held at constants: scan_en=0
      under: boxes, compared at their pins alone: 35

The first try of ``equiv-final`` found the netlists apart at ``g_lane[0].g_default.u_lane.scan_in[1]``, which the stitch drives and the RTL ties low; the copy of the final netlist now ties those pins as the RTL does, so the lanes' scan inputs are not compared.

Scan shift
----------

``make scan-sim`` on ``top-plan-10`` at commit 1df7e91 (run ``scan-top-1``) simulated the final netlist's scan path, 14,431 of its 74,301 cells, with the lane's final netlist whole in each of the three lanes, and shifted random bits through the 9 chains for as many edges as the longest chain and 256 more. Every one of the 26,061 flops, the 16,125 in the lanes included, held the bit it should after every edge, and every ``scan_out`` followed::

    chain 0: 3224 flops on core_clk, 3224 inversions, 258 scan_out checks, 0 scan_out and 0 flop mismatches
    chain 6: 3225 flops on core_clk, 3225 inversions, 257 scan_out checks, 0 scan_out and 0 flop mismatches
    chain 8: 264 flops on ring_clk, 264 inversions, 257 scan_out checks, 0 scan_out and 0 flop mismatches
    scan shift: PASS

``make scan-sim-cases`` refused a chain file with two flops swapped, one with a flop moved to another chain, and one whose chains 0 and 1 trade their lane segments (``scan shift: FAIL (2 chains)``); ``make scan-check-cases`` refused its bad design with every expected message, the open scan input of a block among them.

Four-state simulation
---------------------

``make xsim`` (run ``xsim-top-1``) simulated the final netlist of ``top-plan-10`` with the lane's final netlist in each of the three lanes, from an unknown start: three curves gave 11 vertices, and 4,269 checks passed with none failed. ``make xsim-cases`` refused the netlist with the core reset cut at the synchronizer (``cin_ready`` unknown).

Clock
-----

The tree builder takes each lane's clock pin early by the insertion delay in the lane's model, and the register files keep their own branches. On the routed design (``make clock-check``, no derates):

===================================== ================= =================
pins                                  slow (ps)         fast (ps)
===================================== ================= =================
register insertion                    290.5 to 326.3    187.3 to 223.3
register skew                         35.8              36.0
register-file advance on the mean     57.7 to 83.2      44.6 to 58.5
lane clock pins ahead of the mean     161.0 to 161.7    109.8 to 111.0
===================================== ================= =================

The lane's model puts 100.6 to 101.9 ps between its clock pin and its registers at the fast corner and about 153 ps at the slow one, so the lane registers lie 8 to 9 ps ahead of the register mean by the routed check; the placement estimate after the tree put them -2.9 to +3.3 ps from it.

The clock check fails on two counts. The latest registers are the scheduler's broadcast stage (``u_scheduler.stage_complement``), which stands in the strip west of the lanes, 15 to 20 ps behind the mean; the tree builder kept 36 ps of its 20 ps bound in reserve for routing and balanced the tree to 7.5 ps, which routing did not hold there. The insertion passes 300 ps because the register-file row of lane 2 came out at 29.4 ps, short of the 35 ps aim, by the estimate once every row was fed, so the registers' tree went behind one more buffer (9.9 ps at the fast corner). That row's feed runs 316 um from the root buffer round the stack. Behind the extra buffer it stood 39.0 ps ahead by the estimate and at least 44.6 ps after routing. ``top-plan-5``, with the pins of the first abstract, passed the clock check (insertion 287.6 ps, skew 29.5 ps at SS), and needed no such buffer.

Four changes were tried on the clock. A buffer of its own for the rows beyond the lanes, on the clock port's net beside the root buffer, raised lane 2's best feed from 31.4 to 41.3 ps ahead by the estimate and is kept (``top-plan-7``). Branching lane 2's feed off the repeaters of lanes 0 and 1 gave 37.6 ps at best and was not chosen by the plan (``top-plan-8``). BUFx24 repeaters on those feeds with the tree's skew bound at 15 ps left lane 2's row at 31.2 ps, the skew at 35.0 ps and the insertion at 319.4 ps (``top-plan-9``). The plan feeds the rows in turn, and it timed lane 2's feeds while the front's rows still hung on the root buffer's net unrepeated; feeding the rows on that net first and legalizing each trial gave lane 2's best feed as 30.0 ps, so the extra buffer stayed, and the routed design came out at +1.91 ps of setup and 38.9 ps of skew (``top-plan-11``). Neither of the last three was kept.

Main build and whole sign-off
-----------------------------

After the top, the lane level, the checks and the scheduler were merged, the whole block was built again in the main build folder, the lane first: ``top-route-1`` at commit eb5c58f (with the present scheduler, whose pop leaves without a register) and ``top-route-2`` at fbd17d6 (the lanes' scan inputs wired in the RTL), each from synthesis to GDS in about five minutes after the lane's eight. The routed report of ``top-route-1`` missed setup at SS by 3.03 ps in the coefficient unit (one endpoint); ``top-route-2`` met it:

========== ======= ================= =============== ================
mode       corner  setup WNS (ps)    setup TNS (ps)  hold WNS (ps)
========== ======= ================= =============== ================
``func``   SS      +8.49             0               +23.52
``func``   FF      +152.09           0               +9.91
``shift``  SS      +7,091.13         0               +23.52
``shift``  FF      +7,526.36         0               +9.91
========== ======= ================= =============== ================

Its placement missed setup at SS by 57.65 ps (TNS -4,649 ps, 278 endpoints), where ``top-plan-10`` placed at +6.79 ps: the coefficient unit's operand-to-product path (-57.6 ps), the segment counter's span sum (-40.7 ps) and the curve buffer's record into the coefficient unit (-39.5 ps). The synthesis of this RTL estimated a miss of 47 ps against 43 ps before. The ECO on the routed design closed it, but the placed miss is more than the 5% of the period that the RTL should leave at placement, and it is listed open (``place_slack``).

The whole sign-off ran on each: ``top-signoff-1`` on ``top-route-1`` at commit 44c3575 and ``top-signoff-2`` on ``top-route-2`` at 3940370, each after the lane's own run on the same lane layout (``lane-signoff-5``, ``lane-signoff-6``). ``top-signoff-1`` gave SIGNOFF FAIL with 20 checks passed::

    FAIL  design       13 of 14 items passed
            fail macros: 1 macros of the RTL are missing from "macros": tess_lane
    FAIL  crossings    7 of 8 items passed
            fail unlisted/func: 6 crossings with no [[crossing]] entry: scan_in[5] (asynchronous) to g_lane[2].u_lane.scan_in[1] (core_clk)
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=both_reset,seed=1: fails from seed1, seed2, seed3: %Error: tess_lane.sv:107: Assertion failed in tess_tb.dut.u_g_lane[0].u_lane.select_range
    FAIL  equiv        5 of 6 items passed
            fail macros: 6 of 6652 macro inputs differ from the synthesised netlist: g_lane[2].u_lane/scan_in[0], ...
    FAIL  sdc          20 of 21 items passed
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 3 more: no [[timing.port]] gives input_ns
    FAIL  rtl          4 of 6 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL tess (not signed off): 20 passed; failed: design, bench, coverage, mutants, gatesim, equiv, rtl, crossings, sdc, levels, record

Each had its fix in commit fbd17d6 and the commits before it: the lane a macro of the design file; the lanes' scan inputs wired in the RTL to the top's scan inputs that layout stitches into them, with their budget and their crossing in func; the lane's index check from its first reset. ``top-signoff-2`` then passed design, crossings, equiv, rtl and sdc, and gave SIGNOFF FAIL with 25 checks passed::

    FAIL  bench        15 of 16 items passed
            fail run/test=core_reset,seed=1: BENCH FAIL: traffic ended before a core reset in test mode
    FAIL  gatesim      22 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    figures: bench_vertices_per_lane_cycle=1 bench_first_vertex_cycles=54 synth_cells=48881 die_area_um2=58976 ... power_mw=463.48 period_ns=0.68966 setup_slack_ns=0.013345 hold_slack_ns=0.009...
    SIGNOFF FAIL tess (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, levels, record

Its remaining failures are the locked testbench's run ``core_reset`` with seed 1 (bench, and coverage and mutants, which stop on it, and the gate-level runs), the lane's own failing run (levels) and the record of release 2.0's figures; each stands in ``tb/pending``, which was committed while this run was under way, so that the run still reads FAIL. A run of ``--only record,levels`` afterwards gave both as open. In ``top-signoff-2`` the sign-off's own timing gave setup +13.3 ps at SS and hold +9.8 ps at FF; the static drop 1.106% on VSS (at a register-file clock buffer, ``clkbuf_regfile_29``) and 1.089% on VDD (at lane 2's vertex-buffer register file) against the top's 1.4% (``top-signoff-1``: 1.167% and 1.090%); power 463.5 mW at TT, each lane counted at the 27.8 mW of its own run; the top's own cells 48,501, buffers and ties aside, against 53,000 (48,881 synthesized).

RTL freeze
----------

The placement of ``top-route-2`` was read path by path (the placement report's worst path of each pair of units, and a report of each path's cells with their places). The segment counter's span sum ran 14 um from end to end, so its miss was logic, not wire; the coefficient unit's first product took 25 cells from its operand register through the multiplier, its carry-propagate adder and the choice by kind, and the second product as many. The synthesis log put the cause beside it: the top's mapping at high effort missed its clock by 47 ps by its own estimate, and once the clock is missed the mapping no longer builds each path to it, so whole units came to placement short of the clock. The paths of that estimate, which the synthesis log now lists (Tools), ran 81 to 83 ps short in three units at once on the next RTL, each at nearly the same figure.

Two changes followed, each tried before it was kept:

- The coefficient unit forms each product in two stages, the multiplicand by the low and by the high bits of the factor and then their sum (commit a39ac46). The entry moves from count + 7 to count + 8 and the first vertex from 55 to 56 cycles (Plan, Units and pipeline). Its unit test passes 20,000 curves at latency 8, and its three faults still fail it; its trial synthesis takes 10,887 cells against 9,672 (``unit-coef-9``), and the top's synthesis 10,230 against the 9,653 of ``syn-10``.
- The top is mapped at the highest effort (commit 1bc4c40).

============ ======= =================================== ============================ ==================================================
run          commit  RTL                                 mapping                      result
============ ======= =================================== ============================ ==================================================
``syn-16``   a39ac46 split products                      high effort                  clock missed by 83 ps by the estimate, 48,475 cells
``syn-17``   a39ac46 split products                      highest effort, 56 s         met with 0 ps to spare, 49,032 cells
``syn-18``   a39ac46 split products                      high, best of four draws     missed by 3 ps (at the ``vout_valid`` port), 50,217 cells
``syn-19``   6239cfb one product a stage                 highest effort               missed by 15 ps in the first product; 35.86% SLVT, over the approved list's 35%
============ ======= =================================== ============================ ==================================================

Runs 16 to 18 ran on the working tree that commit a39ac46 holds, each on 7 threads with the estimate's paths written to the log; ``syn-19`` on the tree of 6239cfb.

``top-plan-12`` placed the netlist of ``syn-17`` at 7 threads, beside ``syn-19``'s, which stopped at the cells check: +18.60 ps at SS after detailed placement (+17.07 ps after the global placement's repair), no endpoint failing and 79 within 5% of the period. The worst paths of each pair of units were then the segment counter's span sum (+18.6 ps), the coefficient unit's first half products (+21.7 ps), the scheduler (+24.3 ps), the curve buffer into the counter (+32.0 ps) and the configuration's divider (+32.9 ps). The RTL is frozen at commit a39ac46, the last RTL change.

``top-route-3`` built the frozen RTL in the main build at 8 threads from synthesis to GDS (commit 1bc4c40): the same placement, +18.60 ps, and routed +9.87 ps of setup at SS and +10.29 ps of hold at FF. Its clock check failed at the fast corner: 24 register-file clock pins of lane 2's row and of the front's south row came out 26.2 to 27.6 ps ahead of the register mean, under the 29 ps that the register files' hold needs; insertion at SS was 306.0 ps and skew 24.5 ps. The clock plan had left lane 2's row 26.6 ps ahead by its estimate (its feed runs 333 um round the stack from a root buffer at 138.7, 110.2 um) and the front's south row at 34.5 ps, which routed 7 ps lower. The clock plan now aims the rows at 40 ps and puts the registers' tree behind a second buffer where a row is still short (commit f914db1). ``top-route-4`` rebuilt from the tree on: every register-file pin routed 36.7 to 51.8 ps ahead at FF, at an insertion of 324.4 ps at SS (listed open), skew 25.1 ps at SS and 22.5 ps at FF.

========== ======= ================= =============== ================
mode       corner  setup WNS (ps)    setup TNS (ps)  hold WNS (ps)
========== ======= ================= =============== ================
``func``   SS      +9.91             0               +23.48
``func``   FF      +147.87           0               +10.27
``shift``  SS      +7,150.32         0               +23.48
``shift``  FF      +7,551.52         0               +10.27
========== ======= ================= =============== ================

The figures are the routed report's of ``top-route-4`` with extracted parasitics. ``make ci`` on the main build at commit 9b607ae (``ci-13``) built both levels again and passed 50 of 51 jobs; the one failure was the sign-off's comparison of the committed views, which were then ``top-route-2``'s and were written anew from this layout (commit 8713567). The flat timing of both levels (``flat-7``) gave +7.99 ps of setup at SS and +9.31 ps of hold at FF in mode ``func``; the tightest boundary path runs from the scheduler's broadcast stage into lane 0's records register (+9.46 ps), and out of lane 1 +37.96 ps; hold across the boundary +27.16 ps into lane 2 and +26.17 ps out of it at FF.

The outline measured from the frozen netlist: the top's own 48,997 standard cells and 35 macros (32 register files, three lanes) place at 59.46% of the core with the lanes counted by their cells, against the floorplan band of 60 to 70% (listed open), and 61.30% after routing. The outline stays 343.44 x 171.72 um, since the stack of three 51.84 um lane blocks on their 8.64 um period sets its height; the lane block stays 146.88 x 51.84 um, whose netlist did not change.

Whole sign-off at the freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off ran on both levels in the main build after ``ci-13``, at commit 8713567 (the views of ``top-route-4`` committed): ``lane-signoff-7`` on the lane, then ``top-signoff-3`` on the top. Both gave SIGNOFF OPEN, every failing item being a row of ``tb/pending``; no check failed outside the list. The top's run::

    OPEN  bench        15 of 16 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      22 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    OPEN  levels       0 of 1 items passed
            fail tess_lane: build/signoff/tess_lane/report.json says OPEN
    OPEN  record       10 of 17 items passed
    SIGNOFF OPEN tess (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels, record; not applicable: frozen, antenna, faults

and the lane's::

    SIGNOFF OPEN tess_lane (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

``top-signoff-3`` gave setup +15.4 ps at SS and hold +10.2 ps at FF in mode ``func`` (mode ``shift`` +7.16 ns and +10.2 ps), a static drop of 1.093% against the top's 1.4%, power 463.5 mW at TT, the top's own 48,997 synthesized cells (48,757 logic cells after layout) against 53,000, and 135,679 cells over all levels against the goal of 164,000; the bench's first vertex came at 55 to 56 cycles. ``lane-signoff-7`` gave the lane's figures of ``lane-signoff-6`` again (setup +11.4 ps, hold +8.4 ps, drop 0.412%, 27.8 mW), its netlist and layout being unchanged. The sign-off's equivalence of the top notes that 898 of its 38,046 compare points, among them the coefficient unit's new half-product registers, rest on 20,000 random cycles rather than a proof; the project's own equivalence of the synthesized and final netlists with the RTL passed in ``ci-13``.

Utilization at the floorplan
----------------------------

The requirements' 62% counts the cells and register files of both levels over the top's core, each lane by its own cells. ``scripts/utilization_levels.tcl`` (commit 530c90f) read the floorplan, placed and final databases of both levels in the main build, the layouts of ``ci-13``, in the layout's report session at 4 threads: each stage of the lane first, then the top's with the lane's figures of the same stage (run ``utilization-1``). The top's closing lines at the floorplan::

    tess_lane: 3 copies, each 29210 cells of 4761.3 um2 and 24.3 um2 of taps (2_floorplan)
    whole block, each hardened block counted by its cells:
    cells and register files                         31546.5    54.52%
    cells, taps and register files                   31852.2    55.04%

=========== ================== ================== ================== ===========
stage       top's cells (um2)  a lane's cells     whole block (um2)  utilization
                               (um2)
=========== ================== ================== ================== ===========
floorplan   8,274.0            4,761.3            31,852.2           55.04%
placed      9,903.6            5,069.6            34,406.8           59.46%
routed      10,305.6           5,288.5            35,465.4           61.29%
=========== ================== ================== ================== ===========

The whole block adds the top's 232.8 um2 of taps, the 32 register files' 8,988.7 um2 and each lane's 24.3 um2 of taps. Against the floorplan, placement added 18,846 cells at the top (1,676.0 um2; 15,990 of them repair buffers, 1,405.8 um2) and removed 855 (99.3 um2), and 4,247 cells to each lane (355.5 um2) while removing 999 (93.5 um2). Routing's stages then added 4,912 cells at the top (3,067 hold and 482 clock buffers) and 1,983 to each lane (1,864 hold and 116 clock buffers). The placed figure is the floorplan check's 59.46% and the routed one the utilization check's 61.29% on the same build. The band that these figures give the floorplan check, 55 to 68%, is derived in the Plan (Three lanes in two levels, Utilization).

The script refused, with exit 2, a database that does not exist, lane figures of another width than the block's abstract, lane figures without their cell count and an unparsed line of an earlier stage's instance list. It is not a make target. The floorplan check keeps its band of 60 to 70%, and no second layout was measured.

Clock insertion at release 3
----------------------------

``top-route-4`` reached 324.4 ps of insertion at SS over both levels against the 300 ps bound. The clock plan's log of its tree gives the cause. The rows beyond the lane blocks were fed from a buffer beside the root buffer at 138.7, 110.2 um, so every such feed first ran back north to the channel, and lane 2's ran 333 um round the stack's south end. Its best feed left that row 21.6 ps ahead of the register mean by the estimate, and lane 1's came out 31.7 ps ahead once every row was fed::

    clock plan: rows lane1 (31.7 ps), lane2 (21.3 ps) short of the aim, the registers' tree 5.3 ps later behind one more buffer
    clock plan: rows lane1 (36.7 ps), lane2 (26.4 ps) short of the aim, the registers' tree 10.1 ps later behind one more buffer

From the root buffer's input to the first branch of the registers' tree the routed tree spent 89.3 ps at SS through the two buffers, and 51.2 ps without them (``top-clock-8``). The front's two feeds hung about 280 um of unrepeated wire on the root buffer's net, which slowed the registers' tree as well. The plan chose them bare because the advance that it maximizes grows when the registers come later. The chains from the port to each row and to the latest register were read with ``make clock-rows`` (``flow/clock_rows.tcl``). It times a stage's database at both corners, with the plan's estimate or a SPEF, and places each lane's registers by the clock tree paths of its model.

The clock port stands at 142.0, 171.7 um, at the west end of the north channel. The clock plan now feeds each lane row on a branch of its own from the port: a repeater at the port, then the channel east to the row. Lane 2's feed is 290 um long and lane 0's 187 um, against 333 and 243 um before. Every feed keeps one repeater at least at its source, so that no feed wire loads the root buffer's net. A row that is still short of the 40 ps aim once fed takes ``TESS_ROW_CLOCK_BUFFER`` for its macro buffers. Each macro buffer drives two register-file clock pins of 25 fF, on which the smaller master spent about 30 ps at FF. The registers' tree goes behind another buffer only where a row is short after that, which none was.

The runs were made in a copy of the main build (``/var/cache/tess-trial-clock``) from the tree on, at 4 threads. Each ran on the working tree of commit e5cd765 with a stage of the clock plan that commit 7e2445e holds, ``top-clock-8`` with that commit's script. The copied placement's input stamp differed from the present inputs only in the folder's name, the thread count and the tools' make include, whose later change touches synthesis logs only. It was written again for these inputs. ``top-clock-1`` rebuilt the tree with the plan unchanged and gave the database of ``top-route-4`` to the last byte.

=================== ===================================================== ==================================================
run                 change                                                result
=================== ===================================================== ==================================================
``top-clock-1``     none                                                  the tree of ``top-route-4``, same database
``top-clock-2``     lane rows fed from the port                           routed: 310.4 ps, skew 32.9 ps at SS, fails
``top-clock-3``     and every feed repeated                               tree: lane 2 and the front's south row short, one
                                                                          buffer before the registers again
``top-clock-4``     and every macro buffer ``BUFx16f``, on the command    tree: no row short, register mean 168.1 ps at FF
                    line
``top-clock-5``     ``top-clock-3`` with the short rows' macro buffers    routed: 297.9 ps, skew 25.9 ps at SS
                    upsized, as committed
``top-clock-6``     ``top-clock-5`` with the root buffer ``BUFx16f`` or   tree: register mean 168.9 and 171.7 ps at FF, not
                    ``BUFx24``                                            kept
``top-clock-7``     ``top-clock-5`` with the lanes' feeds behind one      tree: lane 2 short, one buffer before the
                    buffer at the port                                    registers, not kept
``top-clock-8``     ``top-clock-5`` again from the committed script       routed: the figures of ``top-clock-5``
=================== ===================================================== ==================================================

The tree figures are the clock plan's at FF and the repair's closing slack. At global routing, setup is the flow's report (no repair runs there). Routed figures come from ``make clock-check`` on the final netlists and extracted parasitics of both levels, ``make route-report`` and ``make route-check``. The top's tree is the port to the lane's clock pin, and the lane's own tree the rest, from the routed check at SS.

=============================================== ==================== ==================== ====================
figure                                          ``top-route-4``      ``top-clock-2``      ``top-clock-8``
=============================================== ==================== ==================== ====================
buffers before the registers' tree              2                    0                    0
register mean at FF, estimate (ps)              193.7                181.8                168.1
latest row's advance at FF, estimate (ps)       36.2                 39.2                 41.4
setup at SS / hold at FF after the repair (ps)  +19.42 / +10.02      +15.52 / +10.00      +17.44 / +10.00
setup at global routing (ps)                    -83.01 (TNS -439)    n/a                  -39.66 (TNS -204)
top's tree to the lane pins at SS (ps)          149.6 to 154.7       n/a                  121.9 to 129.7
lane's own tree at SS (ps)                      163.2 to 163.3       n/a                  163.4 to 163.6
insertion at SS, top / lanes (ps)               324.4 / 318.0        310.4 / 297.2        297.9 / 293.3
register skew at SS / FF (ps)                   25.1 / 22.5          32.9 / 30.3          25.9 / 23.3
register-file advance at FF (ps)                36.7 to 51.8         39.9 to 53.4         48.8 to 61.9
routed setup at SS / hold at FF (ps)            +9.91 / +10.27       +9.28 / +10.48       +9.62 / +10.11
=============================================== ==================== ==================== ====================

``top-clock-2``'s routed setup and hold are the ECO's closing figures, not the route report's. On ``top-clock-8`` the routed report passed in both modes at both corners with no unrouted net and no router violation. The clock check's slow corner reported::

    registers               26222     272.1     285.7     297.9      25.9
    register-file advance on the register mean: 76.5 to 98.0 ps, mean 82.1 ps
    FAIL: core_clk insertion delay reaches 297.9 ps, within 300 ps, but tb/pending lists it as open (row clock_insertion_slow)

The fast corner passed, with the register files 48.8 to 61.9 ps ahead. The slow corner fails only because the open list still holds ``clock_insertion_slow``, which must go when the main build takes this plan. The main build restarts from the tree (``make cts``, then grt, route, eco and finish), since placement does not change.

The three repeaters at the port added 8.4 ps at SS before the root buffer (32.8 to 41.2 ps at its input), so the bound is met by 2.1 ps only. ``top-clock-7`` took that load off the port, but its extra stage left lane 2 short by the plan's estimate. On ``top-clock-8`` the estimate put the rows 41.4 to 50.4 ps ahead, and they routed 48.8 to 61.9 ps ahead. Row by row against the top's register mean, the estimate is now low by 9 to 18 ps, where it was high by up to 7.5 ps on an unrepeated feed (``top-route-3``). The plan still times the lane rows before the front's rows are fed, so their repeater counts are chosen against a register mean that the front's feeds then lower (``top-plan-11``).

The sign-off runs of release 3 (``top-signoff-4``) judged ``top-route-4``, whose tree is the earlier plan's. Commit 1f3f487 therefore takes the clock plan back to that plan, so that the committed flow rebuilds the signed-off layout, and ``clock_insertion_slow`` stays open until the top is laid out again with commit 7e2445e's plan and signed off on it. Neither the sign-off nor the flat timing was run on ``top-clock-8``.

The clock check on the tree (``make clock-check-cts``) estimates from placement without the plan's wire model. On ``top-clock-8`` it gave 414.4 ps at SS, and register files from 21.8 ps ahead at FF, against 451.8 ps and -5.7 ps on ``top-route-4``. Both fail, as that check does on every tree, and the routed check decides. Neither the whole sign-off nor the flat timing of both levels was run on the trial layouts.

The layouts of release 3.0
--------------------------

Commit 5cfb415 put 7e2445e's clock plan back in the committed flow. ``top-route-5`` then laid out the top again in the main build from synthesis (tools' make include changed since the last placement, so every stage ran; the synthesized netlist came out byte for byte the one before), with the lane of ``ci-13``: the ECO closed at +10.12 ps setup and +10.19 ps hold and the recovery at +9.62 ps, as in ``top-clock-8``. Its clock check was not run, since the next layouts replaced it.

The lane's placement then gained its own flavour recovery (commit 796bec5, trial ``lane-slvt-1``; Plan, Threshold-voltage flavours). That changed the lane's models, and the top's synthesis, which reads the slow one, gave another netlist: 49,983 cells at 32.78% SLVT against 28.69%. On it (``ci-17``, main build, every job but two passing) the clock check failed::

    registers               26222     260.6     289.2     308.0      47.4
    FAIL: core_clk insertion delay reaches 308.0 ps, above 300 ps
    FAIL: core_clk skew among registers is 47.4 ps, above 30 ps (earliest u_drain.read_enable[3]$_DFF_P_/CLK, latest u_scheduler.stage_complement[1565]$_DFFE_PP_/CLK)

and 36.6 ps of skew at FF. Two causes, read from the clock plan's log and the routed tree:

- The front's south row came out 39.8 ps ahead by the estimate, 0.2 ps short of the 40 ps aimed at, so the registers' tree went behind one more buffer, 9.5 ps later.
- The tree builder counted 13.5 ps of skew (``top-route-4``: 7.7 ps). Routed, the branch that feeds the scheduler's broadcast registers south of the lane stack held one level more than the drain's: its last branch buffer, BUFx16f at 161.5, 7.3 um, drove 27 leaf buffers over 100 um (35.7 ps at SS), and its leaves reached 265 ps at their inputs against about 245 ps for the rest.

The top's ECO stage now evens out the routed tree before it repairs setup and hold (commits be4c7dc and 12fed0d). On a copy of ``ci-17``'s build (trial ``top-eco-1``) and again in ``ci-18`` from a fresh layout:

=============================================== ==================== ====================
figure                                          ``ci-17``            ``ci-18``
=============================================== ==================== ====================
insertion at SS (ps)                            260.6 to 308.0       273.4 to 295.2
register skew at SS / FF (ps)                   47.4 / 36.6          21.9 / 24.9
register-file advance at FF (ps)                46.7 to 64.6         43.3 to 61.2
ECO's closing setup at SS / hold at FF (ps)     +12.90 / +10.11      +13.69 / +10.39
after the recovery, setup at SS (ps)            +15.46               +13.47
final SLVT share of the top                     11.85%               11.57%
=============================================== ==================== ====================

The clock check passed at both corners with an empty open list, and ``clock_insertion_slow`` left it. ``ring_clk``'s registers came 112.5 ps after its port at SS against 72.8 ps before the step; the clock plan sets no bound on it, and the sign-off's timing judges its ports. The tool's own skew figure counts the register files' intended advance (131.1 ps before, 118.1 ps after the step). ``ci-18`` passed 50 of its 51 jobs; ``signoff-rebuilt`` failed because the committed views were still those of ``top-route-4``, and ``make views-update`` then wrote them (commit acbf8f4).

The first whole sign-off of that layout, ``top-signoff-5`` (commit acbf8f4, ``--record``), failed one item of ``electrical``::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: vout_ready

The flow buffers the top's ports before global placement (334 input buffers), and on ``top-route-4`` a wire-length buffer happened to stand at ``vout_ready``. On the new netlist the placement repair rebuilt the port's two loads and removed its buffer: the port had a buffer in ``3_3_place_gp.odb`` and none in ``3_4_place_resized.odb``. The top's placement repair now ends by adding a buffer back at every signal port whose loads (for an input) or driver (for an output) are not all buffers, marked ``set_dont_touch`` so that later repairs keep it (``flow/place_repair.tcl``, commit 7ed76b5). It added two, at ``vout_ready`` and ``scan_mode`` (held constant by case analysis in both modes, so the sign-off does not ask for one there). The first try used buffer_ports' own cell, BUFx3 in SLVT, and the flavour recovery then stopped on it, since a cell marked so may not change its master; the port buffers are LVT since. ``ci-19`` (commit 7ed76b5, main build) passed 50 of 51 jobs, ``signoff-rebuilt`` failing only on the committed views, which ``make views-update`` then wrote (commit 8599d0f). On its layout every signal port but ``scan_en`` (two buffers, one for each branch of its tree) has one buffer; setup at SS +12.60 ps, hold at FF +10.12 ps after the recovery; clock insertion 274.6 to 293.0 ps with 18.3 ps of skew at SS, 17.8 ps at FF and the register files 45.4 ps or more ahead at FF; the top's final SLVT share 10.12%, the whole block's 17.27%.

Not run or not checked
----------------------

- The sign-off's timing, size and power checks: they need a typical model of the lane, which the lane's hand-off does not hold (run ``top-partial-1`` stopped on "a macro's lib has no entry for TT"). The routed timing above is the project's own report, which times each lane by its model as given. The check ``levels`` fails until the lane level has a whole sign-off run of its own on the GDS used here.
- The clock check's insertion and skew on ``top-route-5``, whose layout ``ci-18``'s replaced.
- IR drop and power at three lanes, for the same missing typical model (run ``top-partial-5`` on ``top-plan-10``: power and ir stopped on "a macro's lib has no entry for TT"), and the denser grid over the register-file rows that the Plan asks for, which is not built without a drop to size it by.
- The lanes' insides in the equivalence, which compares them at their pins, and the views of the top.
- A second seed, and the lane stack placed ``middle`` (on this die it gives the same positions as ``high``).

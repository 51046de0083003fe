Sign-off runs
=============

Run ``ci-1`` is ``make ci`` on a fresh clone of commit 31a92a1 with an empty home folder, as CI runs it; it took 7 minutes. The sign-off command was run twice in it, on the sources and early on the placed DEF. No whole sign-off run has been made yet: coverage, gate simulation, equivalence, crossings, layout, timing with parasitics and the decks are not run.

Sources, ``signoff run signoff/tess.toml --only lock,design,bench,mutants``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 24 s
    PASS  mutants      2 of 2 items passed, 207 s
    figures: bench_vertices_per_lane_cycle=1 bench_first_vertex_cycles=62
    SIGNOFF PARTIAL tess (not signed off): 4 passed; not run: coverage, gatesim, ...

Early run on the placed DEF of the same flow::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 13 s
    PASS  constrained  19 of 19 items passed, 106 s
    OPEN  exceptions   2 of 3 items passed, 106 s
            fail paths: 2 of 10 exceptions match no path in any mode: set_false_path at constraints/tess.sdc:77, set_false_path at constraints/tess.sdc:79
    PASS  sdc          21 of 21 items passed, 106 s
    figures: timed_endpoints=74049 exceptions=10 excepted_endpoints=542 max_delays_ns=15.69

The open item is the two setup cuts on the scan ports in mode ``func``, which match paths only once the chains are stitched; it stands in the open items for the early run. The first early run had also failed sdc, because the locked limits give no budget for ``cin_ready``, ``vout_ready``, ``ring_rst_n``, the shift-mode ports, drivers and loads; the sign-off configuration now gives them from the interface document.

Whole runs
----------

Each run below is ``signoff run signoff/tess.toml`` on the layout named, in both modes at both corners, about 28 minutes on this machine. The verdicts and the failing checks:

============== =========== ======================================================== ===========================================
run            layout      failed                                                   cause and fix
============== =========== ======================================================== ===========================================
``signoff-1``  ``route-3`` gatesim, rtl, structure, crossings, ir, drc, exceptions,  see below
                           record
``signoff-2``  ``route-4`` gatesim, rtl, crossings, ir, sdc, record                 see below
``signoff-3``  ``route-5`` rtl, record                                              see below
``signoff-4``  ``route-5`` none                                                     recorded; the floorplan check refused the layout
``signoff-5``  ``route-7`` none                                                     recorded; CI's layout missed the clock plan
``signoff-6``  ``route-8`` none                                                     recorded into ``runs/signoff.csv``
============== =========== ======================================================== ===========================================

``signoff-1`` ran before the chains were stitched, so ``structure`` found the nine scan inputs unread and the nine scan outputs constant, and ``exceptions`` found the two setup cuts on the scan ports matching nothing; both passed once the chains were in. Its deck found 89 markers of rule M7.W.2, and IR drop was 4.3% on VDD and 5.7% on VSS::

    FAIL  drc          3 of 4 items passed, 1088 s
            fail rule/M7.W.2: 89 of 'Max. horizontal width of M7 : 640nm' at (48.38, 72.18) in tess, ...
    FAIL  ir           0 of 2 items passed, 1169 s
            fail drop/VDD: 4.325 % (at most 2), 30.3 mV at clkbuf_regfile_2 (245.43, 130.95)
            fail drop/VSS: 5.6874 % (at most 2), 39.8 mV at clkbuf_regfile_2 (245.43, 131.22)

The grid changes behind both are in the record of the first full pass. Gate-level simulation failed in every run, because the testbench's port monitor read ``vout_valid`` at the second edge, while from a random start the port registers take the power-up reset only at the third; the monitor now starts there. ``crossings`` asked for entries for the handshakes, the held words and the core reset, which the configuration now has.

``signoff-2`` found that synthesis had merged the reset bypass into the logic of the distribution register, so that ``core_rst_n`` reached ``rst``, ``cin_ready`` and ``vout_valid`` through gates that the case analysis of ``scan_mode`` does not make constant::

    FAIL  crossings    7 of 8 items passed, 218 s
            fail reset/core_rst_n: core_rst_n to rst: stage 1 of 2 (rst) must feed one flip-flop of its own clock and nothing else, ...

The bypass is now one AO22 cell of the kit, kept by synthesis and layout (commit b4c7aa8, the last RTL change before the freeze). Its gate-level runs then failed on the register file model's collision check, which the enables of a random start state set off before the reset reaches them; the check now starts at the first edge with both ports idle. ``sdc`` asked for the scan ports' budgets in mode ``shift``, which the configuration now gives from the interface document, and IR drop was down to 3.0% and 2.8%, at the register files' supply pins.

``signoff-3`` passed everything but ``rtl`` and ``record``::

    PASS  crossings    8 of 8 items passed, 199 s
    PASS  gatesim      24 of 24 items passed, 627 s
    PASS  drc          3 of 3 items passed, 888 s
    PASS  ir           2 of 2 items passed, 982 s
            note: static, with ideal supplies: VDD over its 25 pin shapes on M9; VSS over its 26 pin shapes on M9
    FAIL  rtl          5 of 6 items passed, 1122 s
            fail registers: 284 of 17438 registers' next states differ from the RTL: u_segment_counter.s2_lane_exponent[0][0], ...
            note: 647 registers of the RTL have no partner: g_lane[0].u_lane.denominator_partial[82], ...

The ``rtl`` check pairs registers by name. In the lane, the segment counter and the coefficient unit, synthesis names the bits of multi-dimensional registers by each dimension and shares equal squares and exponents, so 647 registers found no partner and the next states of those that feed on them could not be matched. The flow's equivalence step proves the final netlist equal to the RTL (run ``eq-1``), and the configuration lists these three units under ``[[retimed]]``. With that, ``signoff run --only rtl`` passed, with 843 of 48,586 compare points resting on 20,000 random cycles.

``signoff-4`` is the whole run on ``route-5`` with the ``[[retimed]]`` entry, made with ``--record`` so that ``runs/signoff.csv`` holds its figures::

    PASS  crossings    8 of 8 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  slack        36 of 36 items passed, 203 s
    PASS  lvs          7 of 7 items passed, 329 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  gatesim      24 of 24 items passed, 507 s
    PASS  mutants      2 of 2 items passed, 618 s
    PASS  drc          3 of 3 items passed, 630 s
            note: the deck ran on 79 of the die's 392 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 661 s
    PASS  rtl          7 of 7 items passed, 1152 s
            note: not a full proof: 843 of 48586 compare points rest on 20000 random cycles
    SIGNOFF PASS tess: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack by mode and corner, and the other main figures of that run:

========== =============== ============== ================ ===============
corner     setup func (ps) hold func (ps) setup shift (ns) hold shift (ps)
========== =============== ============== ================ ===============
SS         +11.5           +17.5          +7.49            +17.5
TT         +110.0          +8.7           +7.65            +8.9
FF         +153.6          +4.8           +7.74            +4.8
========== =============== ============== ================ ===============

IR drop is 1.08% on VDD (7.6 mV, at a register file of the coefficient queue) and 1.01% on VSS. Power at the workload is 314 mW. Coverage is 99.29% of lines and 97.71% of branches; mutants 27 of 30 and 18 of 20 are caught. Utilization is 64.2% of the core (111,027 placed cells). The deck checks 79 windows of the die's 392 in each run.

The mutant run of ``signoff-3`` and ``signoff-4`` had a new survivor, the read enable of a coefficient queue register file stuck at 1. The register file model's collision check had started at the first edge with both ports idle, which a read port that never idles does not give, so the fault went unseen; it had been caught before that change. The check now starts once the write port has been idle for eight edges in a row, which does not depend on the read port. Run ``mut-4`` (``signoff run --only gatesim,mutants``) then caught it again, 28 of 30 and 18 of 20, and gate-level simulation passed 24 of 24; the four survivors are those that ``runs/mutants.rst`` argues for.

``route-5`` failed the project's floorplan check after ``signoff-4`` (the north rows of register files stood 0.69 um off the core edge), and the next layout missed setup (``route-6``, -0.37 ps in ``signoff run --only slack,clocks,electrical``). ``signoff-5`` is the whole run on ``route-7``, again with ``--record``::

    PASS  slack        36 of 36 items passed, 285 s
    PASS  lvs          7 of 7 items passed, 514 s
    PASS  gatesim      24 of 24 items passed, 800 s
    PASS  mutants      2 of 2 items passed, 834 s
    PASS  drc          3 of 3 items passed, 1004 s
    PASS  ir           2 of 2 items passed, 1053 s
    SIGNOFF PASS tess: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============ =============== ============== ================ ===============
corner       setup func (ps) hold func (ps) setup shift (ns) hold shift (ps)
============ =============== ============== ================ ===============
SS           +5.5            +19.8          +7.49            +19.8
TT           +95.8           +11.8          +7.65            +11.8
FF           +144.1          +7.3           +7.74            +7.3
============ =============== ============== ================ ===============

TNS is 0 in every mode and corner. IR drop is 1.08% on VDD and 1.14% on VSS. Power at the workload is 314.5 mW, of which the register files' Liberty gives 250.5 mW, ten times the 2.5 mW a macro that the plan counts. Coverage is 99.29% of lines and 97.71% of branches, and 28 of 30 and 18 of 20 mutants are caught.

CI's clean-clone layout of ``route-7``'s commit then failed the project's clock check (313.8 ps of insertion, over the plan's 300), and ``route-8`` moved the register file branches off the clock port's net. ``signoff-6`` is the whole run on ``route-8`` with ``--record``, and it is the sign-off of record::

    PASS  slack        36 of 36 items passed, 387 s
    PASS  lvs          7 of 7 items passed, 548 s
    PASS  drc          3 of 3 items passed, 1001 s
    PASS  mutants      2 of 2 items passed, 1019 s
    PASS  ir           2 of 2 items passed, 1098 s
    SIGNOFF PASS tess: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============ =============== ============== ================ ===============
corner       setup func (ps) hold func (ps) setup shift (ns) hold shift (ps)
============ =============== ============== ================ ===============
SS           +12.9           +19.8          +7.49            +19.8
TT           +112.0          +11.7          +7.65            +11.7
FF           +152.6          +6.7           +7.74            +6.7
============ =============== ============== ================ ===============

TNS is 0 in every mode and corner. IR drop is 1.08% on VDD and 1.13% on VSS, power at the workload 314.5 mW, coverage 99.29% of lines and 97.71% of branches, and 28 of 30 and 18 of 20 mutants are caught. Utilization is 64.32% of the core with 111,563 placed cells.

``route-8`` was not the layout that its commit builds (run record Reproducibility). The RTL then changed for the review of the first full pass (the dead quarter branch of the sum, the curve counter's edge, clock-gate assertions), so ``route-9`` is a new layout, built in a clean clone of commit 644f927. ``signoff-7`` is the whole run on it, without ``--record``::

    PASS  slack        36 of 36 items passed, 274 s
    PASS  gatesim      24 of 24 items passed, 662 s
    PASS  drc          3 of 3 items passed, 793 s
    PASS  mutants      2 of 2 items passed, 873 s
    PASS  rtl          7 of 7 items passed, 1558 s
    FAIL  record       16 of 17 items passed, 0 s
    SIGNOFF FAIL tess (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check failed because the figures of ``runs/signoff.csv`` were still ``signoff-6``'s, on another netlist; the clone had no locked limits beside it, and the commit had no committed views yet, so lock and rebuilt had nothing to compare.

============ =============== ============== ================ ===============
corner       setup func (ps) hold func (ps) setup shift (ns) hold shift (ps)
============ =============== ============== ================ ===============
SS           +7.4            +20.6          +7.52            +20.6
TT           +100.5          +11.5          +7.67            +11.5
FF           +143.1          +5.2           +7.75            +5.2
============ =============== ============== ================ ===============

TNS is 0 in every mode and corner. The worst setup path is the segment counter's stage 0 to 1 (``s0_y`` to ``s1_lane_value``), as in ``route-8``; its capture register's clock arrives 31 ps before the launch register's inside the counter's gated tree. IR drop is 1.17% (8.2 mV), power at the workload 314.4 mW, coverage 99.53% of lines and 97.99% of branches, and 29 of 30 and 18 of 20 mutants are caught. Utilization is 64.17% of the core with 110,696 placed cells, from 97,568 synthesized.

The project's clock check then failed on ``route-9`` at the fast corner: 10 clock pins of the south row's register files lie 27.0 to 29.0 ps ahead of the register mean, under the Plan's 29 ps (the other checks passed). Three changes to the clock plan were each tried from the clock tree stage on the same placement, and each made it worse, so the flow keeps ``route-9``'s clock plan and the miss stands in ``signoff/pending``; sign-off's hold check, which counts the hold buffers on the register files' inputs, passes with +5.2 ps at FF.

============================================== ======================= ======================== ===================
trial                                          advance at FF (ps)      setup at SS, router (ps)  clock skew FF (ps)
============================================== ======================= ======================== ===================
``route-9``                                    27.0 to 45.1             +4.2                     26.4
front rows split by unit, a branch each        24.1 to 49.5             +1.5                     34.8
a BUFx24 ahead of the registers' tree          22.6 to 38.9             +5.8                     17.9
the same, aim 45 ps                            21.7 to 50.1             -1.9                     17.2
a repeater half way on branches over 120 um    14.2 to 37.8             +4.6                     24.2
============================================== ======================= ======================== ===================

The placement estimate that the clock plan steers by put the rows 8 to 18 ps later than extraction on ``route-9``, and earlier than extraction with the BUFx24, so the plan cannot aim the rows to a few ps. A branch that drives the register files' clock pins straight from a BUFx24 row buffer, without a buffer beside each macro, was also tried: its estimate put the front rows 115 ps behind the registers, and it was not taken further.

``signoff-8`` is the sign-off of record: ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit bb194e8 with an empty home folder, which built the layout from RTL to GDS, ran the project's own checks and the views' check (the register-file advance open as listed), the whole sign-off run and then the views. The layout is ``route-9``: the synthesized netlist, floorplan and placement have the digests of ``signoff-7``'s build, and the 94 figures of the two runs are equal but for the RTL simulation's time::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 4 s
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed, 627 s
    PASS  drc          3 of 3 items passed, 762 s
    PASS  mutants      2 of 2 items passed, 836 s
    PASS  rtl          7 of 7 items passed, 1262 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tess: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its slack is that of ``signoff-7`` above: +7.4 ps of setup at SS and +5.2 ps of hold at FF in mode ``func``, +7.52 ns and +5.2 ps in ``shift``, TNS 0 everywhere. The rtl check proved 15,074 of 15,981 registers' next states, and 907 of 50,758 compare points rest on its random cycles, against 852 of 49,456 in ``signoff-6`` with the lane, the segment counter and the coefficient unit listed whole under ``[[retimed]]`` (Design review F6).

Release 1.0
-----------

``signoff-9`` is ``make release`` on a clean clone of commit 2337d4f at another path (``/tmp/recB_other_path/tess``), with an empty build folder and an empty home folder: the model's tests, the testbench at three lanes, the layout from RTL to GDS, the project's own checks and the views' check, then ``signoff run signoff/tess.toml --release`` and the views. Its layout has the digests of ``signoff-8``'s (run record Reproducibility, ``repro-2``), and the record check compared its 17 figures with ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      8 of 8 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 43 s
    PASS  placement    4 of 4 items passed, 43 s
    PASS  structure    6 of 6 items passed, 57 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  macros       7 of 7 items passed, 121 s
    PASS  bench        16 of 16 items passed, 129 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  crossings    8 of 8 items passed, 138 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  parasitics   3 of 3 items passed, 211 s
    PASS  electrical   13 of 13 items passed, 213 s
    PASS  slack        36 of 36 items passed, 219 s
    PASS  corners      11 of 11 items passed, 224 s
    PASS  lvs          7 of 7 items passed, 369 s
    PASS  power        4 of 4 items passed, 577 s
    PASS  gatesim      24 of 24 items passed, 583 s
    PASS  drc          3 of 3 items passed, 733 s
    PASS  ir           2 of 2 items passed, 760 s
    PASS  routing      6 of 6 items passed, 772 s
    PASS  mutants      2 of 2 items passed, 780 s
    PASS  exceptions   3 of 3 items passed, 927 s
    PASS  constrained  19 of 19 items passed, 927 s
    PASS  clocks       16 of 16 items passed, 927 s
    PASS  sdc          21 of 21 items passed, 927 s
    PASS  rtl          7 of 7 items passed, 1280 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tess: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals ``signoff-8``'s but the RTL simulation's time. Release 1.0 is commit 2337d4f.


First full pass of release 2
----------------------------

Run ``signoff-10`` was the whole ``signoff run signoff/tess.toml`` on layout ``route-10`` (LANES = 2, commit 4bdd573's flow, the RTL frozen at f33ed77). It failed in twelve checks, every one but ``rebuilt`` and ``record`` because ``design.json`` still named the release 1.0 RTL files that the new counter had removed, so the design, bench, coverage, mutant, gate, rtl, macro, power, IR and goal checks could not read the design. ``rebuilt`` failed because the committed views were release 1.0's. The file list and the views were brought up to date (commit 21e4cc9), with the layout unchanged.

Run ``signoff-11`` repeated it on the same layout and build (commit 21e4cc9)::

    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed (90% of all mutants, 85% of the control mutants)
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1477 of 61113 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed
    FAIL  record       9 of 17 items passed
    SIGNOFF FAIL tess (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

=========================================== =================================
figure                                      ``signoff-11``
=========================================== =================================
setup slack, func, SS / TT / FF             +15.4 / +108.8 / +148.7 ps
hold slack, func, SS / TT / FF              +25.6 / +15.2 / +8.7 ps
setup slack, shift, SS                      +7.35 ns
synthesized / placed cells                  97,985 / 110,116
utilization of the core, routed             65.1%
wire length                                 625,659 um
power at the workload (register files)      368.5 mW (292.4 mW)
static IR drop                              1.39% (9.75 mV)
DRC violations                              0
first vertex, testbench at the default      55 to 56 cycles
=========================================== =================================

The only failure is ``record``: ``runs/signoff.csv`` holds release 1.0's figures of record, and eight of them moved with two lanes and the new outline (die area 39,424 against 37,478 um2, power 368.5 against 314.4 mW, the first vertex 55 against 62 cycles). It stands in ``signoff/pending`` until release 2's sign-off of record writes its own figures. The bench's rate reads 2 because the locked testbench, without its define, takes the design for one lane (testbench document); ``make bench-lanes`` gives 1.0000 vertices per lane-cycle at two lanes. Since commit 488f116 the testbench takes the design's default lane count from the design's package, and the sign-off's bench reads 1 (run record Testbench lane count, run ``bench-12``).

The rtl check's compare points on random cycles rose from 907 of 50,758 (``signoff-8``) to 1,477 of 61,113. The ``[[retimed]]`` list is empty now: the lane's and the counter's registers are one-dimensional and keep their names, and the points on random cycles are registers that hold their complement in the RTL (``constant_complement`` and others) or that synthesis shares. The flow's equivalence step proves the final netlist equal to the RTL (``equiv`` passed, 6 of 6).

Six mutants survived: two in the segment counter (a bit of ``s4_dp_shift_n`` stuck at 1, and bit 0 of a lane length stuck at 0), the inverted gate force of a lane, and three clock-gate enables (the counter's, the configuration's gate enable, a vertex buffer's write gate). The clock-gate survivors change only power and are caught by the RTL's gate assertions, which the mutant check does not read, as in release 1.0. The two counter survivors have not been analysed or given a test yet.

Run ``ci-4`` (``make ci`` through ``.ci/run`` on a clean clone of 8ae051a with an empty home folder) failed in three places: the bench at four lanes no longer failed the run that ``tb/lanes_misses.txt`` listed (``ring`` with seed 1), the cell check found 30.92% SLVT in the final netlist and the GDS against 28%, and the equivalence reference reported findings that the job did not cover (the coefficient unit's delay line read inside a function, and reads past the ends of the scheduler's and the drain's arrays). The list of misses was emptied, the SLVT share listed in ``signoff/pending`` as the project's own row, which the cell check reads, the function given its delay line as an argument (the same netlist byte for byte), and the array reads covered as the lane's were. Run ``eq-2`` then proved the synthesized netlist (92 s) and the final one (81 s) equal to the RTL.

Run ``ci-5``, the same on a clean clone of 534b2ac, passed in 41.7 minutes, against the 30 that CI aims at: the model tests, the sign-off's source checks, the bench at one to four lanes, the layout to GDS, the views and their check with its bad copies, every own check with its cases, the equivalence of both netlists and its bad case, the four-state simulation, ``signoff --early`` and the comparison of the committed views (rebuilt 8 of 8). The layout took about six of those minutes; the bench at four lane counts, the equivalence steps and the views' sessions take most of the rest.

Integration run side by side
----------------------------

Run ``ci-time-1`` timed each job of the serial ``make ci`` of commit d1e0d6f alone with ``/usr/bin/time``, one after another in a working tree, every process held to four cores (``taskset``) while the machine ran other work. The layout was built once with ``LAYOUT_THREADS=4`` (3.7 minutes, synthesis at its own 8 threads on the four cores); the checks then ran on it with the report and view sessions at 4 threads and each other job at its own count; the sign-off's runs took their default, four at once on four cores. The last column gives the count that ``make ci`` now pins for the job:

========================= ==================================================== ============== ========== ==============
job                       needs                                                threads        minutes    make ci
========================= ==================================================== ============== ========== ==============
``synth``                 sources                                              8              0.6        8
``floorplan place``       synthesized netlist                                  4              1.1        8
``cts`` to ``finish``     placed design                                        4              2.3        8
``model-test``            sources                                              1              0.7        1
``signoff-source``        sources; reads the synthesized netlist and the final 4              8.0        6
                          DEF where they exist
``bench-lanes`` 1 to 4    sources                                              2 each         0.9 to 1.0 2 each
``equiv-ref``             sources                                              1              < 0.1      1
``equiv-stages``          synthesized netlist                                  2              0.3        2
``equiv-synth``           reference, stages                                    2              1.2        2
``equiv-final``           reference, stages, finished layout                   2              0.9        2
``equiv-cases``           reference, stages, finished layout                   2              4.1        2
``signoff-early``         placed DEF                                           4              2.6        3
``cells-check``           synthesized netlist, placed design                   1              < 0.1      1
``floorplan-check``       placed design                                        1              0.2        1
``slack-check``           placed design                                        1              < 0.1      1
``views`` (six targets)   finished layout                                      4, one at once 0.9        2, two at once
``views-check``           views                                                4, one at once 0.8        2, two at once
``views-check-cases``     views                                                4              0.2        2
``signoff-rebuilt``       views                                                1              0.1        1
``route-report``          finished layout                                      4              0.4        2
``route-check``           ``route-report``                                     1              < 0.1      1
``scan-sim``              finished layout                                      2              1.5        2
``scan-sim-cases``        ``scan-check-cases``, whose swapped chain file it    2              3.0        2
                          reads
``clock-check``           finished layout                                      1              1.8        1
``clock-check-cases``     placed design, finished layout                       1              1.7        1
``floorplan-check-final`` finished layout                                      1              0.6        1
``scan-check``            finished layout                                      1              0.2        1
``scan-check-cases``      finished layout                                      1              0.2        1
``utilization-check``     finished layout                                      1              0.2        1
``gds-cells-check``       finished layout                                      1              0.1        1
``xsim``, ``xsim-cases``  cell models, finished layout                         2              < 0.1      2
the other cases           sources or the approved list                         1              < 0.1      1
========================= ==================================================== ============== ========== ==============

The jobs add up to 37.3 minutes. ``make ci`` and ``make signoff`` now hand them to ``scripts/ci_jobs.py``, which starts each job once what it needs has passed and its threads fit beside those running, at most 15 together, in the order of the Makefile's list, a job that does not fit holding back those after it: the layout's three jobs first, then the sign-off's source checks, which wait for the whole layout because they read its files, then the rest. The benches, the model's tests, the equivalence of the synthesized netlist, the early sign-off run and the checks of the placed design run beside the layout; the checks of the finished layout, the views and their checks beside the source checks. A failed job of the build stops new jobs, as make without ``-k`` did; a failed check stops only the jobs that wait for it, as under ``make -k``; any failure fails ``make ci``. Each job's log is ``build/ci/NAME.log``, and the closing summary gives each job's result and time and the tail of each failing log.

Run ``ci-par-1`` is ``make ci CI_THREADS=8 CI_MAKE_FLAGS=--trace`` in the working tree of commit ce042a1 from an empty build folder, with an empty home folder and every process on four cores. All 43 jobs passed in 23.3 minutes. The sign-off's source checks passed with the same six survivors as in ``ci-time-1`` (the six that ``signoff-11`` lists); the early run and the comparison of the committed views (8 of 8, from views built at 2 threads a session) passed; the routed report gave setup +10.74 ps at SS and hold +8.82 ps at FF. The make targets that ran, read from ``--trace``, are those of ``ci-time-1``'s jobs with the same counts, but for ``bench-lanes``, now four targets of one lane count each, and the runner's own test ``ci-jobs-test``. The routed reports at 2 and at 4 threads on the layout of ``ci-par-1`` differ only in the thread count and the run times they print. On four cores the router used 4 threads where 8 were asked, so neither run built the layout at 8 threads.

============= ============================================================ ===== ======== =======
run           what ran                                                     cores threads  minutes
============= ============================================================ ===== ======== =======
``ci-5``      ``.ci/run`` on a clean clone of 534b2ac, serial ``make ci``  15    up to 15 41.7
``ci-time-1`` each job of the serial ``make ci`` alone, added up           4     one job  37.3
``ci-par-1``  ``make ci`` side by side, ``CI_THREADS=8``                   4     up to 8  23.3
estimate      ``make ci`` side by side on 15 cores, from ``ci-time-1``'s   15    up to 15 9 to 16
              job times
``ci-6``      ``.ci/run`` on a clean clone of b28a68c, side by side        15    up to 15 10.3
``ci-7``      ``.ci/run`` on a clean clone of a9fc049, side by side        15    up to 15 8.5
============= ============================================================ ===== ======== =======

The estimate replays the runner's order on ``ci-time-1``'s times, with the layout at 3.7 to 6 minutes and the source checks at 5.3 to 10 minutes at ``-j 6``; it is not a run. The source checks after the layout are its longest chain. Run ``ci-6`` is ``.ci/run`` on a clean clone of b28a68c with an empty home folder, with one other job of four threads on the machine. All 43 jobs passed, the jobs in 10.3 minutes and ``.ci/run`` in 615 s. Its longest chain was the layout (4.2 minutes to the end of the ECO and the GDS) and then the sign-off's source checks (6.0 minutes), which passed with 27 of 30 and 17 of 20 mutants caught, the same survivors as ``signoff-13``. From the runner's summary::

   synth                          8    0.0     0.4  pass
   place                          8    0.4     1.1  pass
   layout                         8    1.4     2.8  pass
   signoff-source                 6    4.2     6.0  pass
   signoff-early                  3    1.7     4.3  pass
   equiv-cases                    2    4.2     4.6  pass
   wall time 10.3 min
   ci: 43 passed, 0 failed

The mutant check counts a mutant still undecided after about a minute as a survivor, so on a machine short of cores its count could fall; the thread budget keeps a core for each thread that ``make ci`` starts.

Release 2's sign-off of record
------------------------------

Run ``signoff-12`` (commit 684652d) was the whole sign-off on layout ``route-12``, after the flavour recovery. It failed only ``rebuilt``, because the views had not been built in its folder, and left ``record`` open on release 1.0's figures. Its figures are in the run record Flavour recovery. The views were then built from route-12 and the Liberty models committed (the LEF and the pin and scan tables did not change), and ``make views-check`` passed with the models within 3.16 ps of the block.

Run ``signoff-13`` (commit a23cf05, the same layout, with the testbench at the design's own two lanes) was the whole sign-off with ``--record``. It passed 29 checks and wrote ``runs/signoff.csv``; ``record`` failed only because ``signoff/pending`` still listed it, and the row was then removed::

   fail pending/*: nothing fails under the pending row tess:record: remove the row
   figures: bench_vertices_per_lane_cycle=1 bench_first_vertex_cycles=55 synth_cells=97985 die_area_um2=39424 core_area_um2=38519 cell_area_um2=17007 wire_length_um=6.2566e+05 power_mw=368.19 period_ns=0.68966 setup_slack_ns=0.015367 hold_slack_ns=0.008561 timed_endpoints=80477 exceptions=10 excepted_endpoints=552 max_delays_ns=15.69

========================== ============= ============= =============
figure                     signoff-11    signoff-12    signoff-13
========================== ============= ============= =============
layout                     route-10      route-12      route-12
setup, func, SS (ps)       +15.4         +15.4         +15.4
hold, FF (ps)              +8.7          +8.6          +8.6
vertices per lane-cycle    2             2             1
first vertex (cycles)      55            55            55
power (mW)                 368.5         368.2         368.2
SLVT share                 30.92%        21.87%        21.87%
failed                     record        rebuilt       record (row)
========================== ============= ============= =============

Release 2.0
-----------

Run ``signoff-14`` was ``make release`` on a clean checkout of 051dd5c with an empty home folder, as a trial of the release path with the side-by-side jobs. It gave SIGNOFF PASS with ``--release`` in 26.0 minutes. The mutant tests, the redone ``carries.txt`` and the formal check of the lane's gate force came after it.

Run ``signoff-15`` was ``make release`` on a clean checkout of 89667ed (tag ``release-2.0``) with an empty home folder, in 1,427 s::

   SIGNOFF PASS tess: 30 passed; not applicable: frozen, antenna, levels, faults

Every recorded figure equalled ``signoff-13``'s, the eight committed views equalled the rebuilt ones, and ``signoff/pending`` was empty. Coverage reached 1,204 of 1,204 lines and 423 of 423 branches, and the mutant check caught 29 of 30 and 17 of 20 (survivors 18, 90, 94 and 107, run record Mutants). Setup at SS is +15.4 ps in mode ``func`` and +7.35 ns in mode ``shift``, hold at FF +8.6 ps in both, IR drop 1.39% on VDD, power 368.2 mW at TT. ``make digests`` gave the same content digest for every stage from synthesis to GDS in its build as in the working build of route-12 at 684652d.

Run ``ci-7`` was ``.ci/run`` on a clean clone of a9fc049 (release 2.0 and its records) with an empty home folder and no other work on the machine: 43 of 43 jobs passed, in 8.5 minutes of jobs and 512 s for ``.ci/run``.

Continuous integration at two levels
------------------------------------

``ci-9`` ran ``.ci/run`` on a clean clone of commit 3940370 with an empty home folder, while the top's whole sign-off ran beside it. 44 jobs passed and 7 failed in 23.2 minutes: the equivalence reference read the lane's timing model, which the lane's views had not yet written (and the three equivalence jobs behind it did not start), the floorplan and utilization cases read the lane's abstract before it existed, and the slack check's negative case passed as open, because the list of open items held the placement slack. The reference now reads the cells and the register file only, the two cases wait for the lane's views, and the slack cases are judged against an empty list.

``ci-10`` ran ``.ci/run`` on a clean clone of commit 8adca14 with an empty home folder, alone on the machine: all 51 jobs passed in 20.4 minutes of jobs side by side (20 minutes 21 seconds for ``.ci/run``). That is both levels through detailed routing and GDS (lane synthesis 0.2 minutes, its layout and views, then the top), ``signoff run --only lock,design,bench,coverage,mutants`` and ``--early`` at both levels (open on the rows of ``tb/pending``), the flat timing and its cases, every own check of both levels with its cases, equivalence, the four-state simulation and the scan shift simulation of the whole netlist, the views and their check, and the sign-off's comparison of the committed views.

``ci-14`` ran ``.ci/run`` on a clean clone of commit 1e1b0d6, the RTL freeze with its records, with an empty home folder and no other work on the machine: all 51 jobs passed in 16.1 minutes of jobs side by side (964 s for ``.ci/run``), the committed views of ``top-route-4`` equal to the rebuilt ones.

Release 3: both levels signed off
---------------------------------

With the testbench's reset traffic mended (commit 9d15211), the first whole run of the lane, ``lane-signoff-8`` (commit 31eb5ca's layout, the freeze's), failed only on the open list: bench, coverage, gate-level simulation and mutants passed, and each of their rows failed with "nothing fails under the pending row ... remove the row". Those rows were removed at both levels, and the records' rows with them. ``lane-signoff-9`` (commit dd5fa87, ``--record``) and then ``top-signoff-4`` (commit 02edc88's list, ``--record``) were whole runs on the same GDS and RTL, one at a time, 10.4 and 33 minutes on 8 cores::

   SIGNOFF PASS tess_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tess: 30 passed; not applicable: frozen, antenna, faults, record

The top's ``levels`` check passed on the lane's run, and ``rebuilt`` found the eight committed views equal to the rebuilt ones. Neither run used ``--release``, since the open list still held two of the project's own rows.

========================== ====================== ======================
figure                     ``lane-signoff-9``     ``top-signoff-4``
========================== ====================== ======================
setup, func, SS (ps)       +11.4                  +15.4
hold, func, FF (ps)        +8.4                   +10.2
setup, shift, SS (ns)      +7.80                  +7.16
hold, shift, FF (ps)       +8.4                   +10.2
static IR drop (limit)     0.412% VSS (0.6%)      1.093% VSS (1.4%)
power at the workload, TT  27.83 mW               463.5 mW
synthesized cells          29,137                 48,997
coverage, lines            183 of 183             1,272 of 1,272
coverage, branches         32 of 32               450 of 450
mutants, all               30 of 30               29 of 30
mutants, control           15 of 20               18 of 20
gate-level runs            24 of 24               24 of 24
========================== ====================== ======================

The lane's five survivors and their unit test are in the run record Mutants. The top's three (18, 90 and 93: lane 0's gate force and two clock-gate enables) are the ones of release 2, with the reasons given there.

``ci-15`` ran ``.ci/run`` on a clean clone of commit b7afd0d with an empty home folder, with no other run on the machine: all 51 jobs passed in 34.0 minutes of jobs side by side (2,041 s for ``.ci/run``), over the 30 minutes allowed. The sign-off's source checks now run the mutants at both levels (6.4 minutes for the top's, 3.3 for the lane's), and ``flat-timing-cases`` took 12.3 minutes after ``flat-timing``, with its new cases for rows listed while met.

``ci-16`` ran the same on a clean clone of commit 2775622 with the flat cases' runs against an empty list left out (the next commit): all 51 jobs passed in 28.6 minutes (1,717 s for ``.ci/run``).

Release 3.0
-----------

The layouts were built again for release 3.0: the lane with its placement's flavour recovery, the top with the lane rows' register files fed from the clock port, its routed tree evened out in the ECO and its port buffers added back (run records *Flavour recovery* and *Top level at three lanes*). The whole runs on them, one at a time on 8 cores:

======================= ======= ============================== ==================================================================
run                     commit  layout                         verdict
======================= ======= ============================== ==================================================================
``lane-signoff-10``     acbf8f4 lane of ``ci-18``              SIGNOFF PASS, recorded
``top-signoff-5``       acbf8f4 ``ci-18``                      FAIL: ``electrical`` (``vout_ready`` meets logic with no buffer)
``top-signoff-6``       8599d0f ``ci-19``                      FAIL: ``levels``, ``goals`` (the lane's GDS of another build)
``lane-signoff-11``     8599d0f lane of ``ci-19``              SIGNOFF PASS, recorded
``top-power-1``         8599d0f ``ci-19``                      ``--only power,levels,goals --record``: power recorded
======================= ======= ============================== ==================================================================

``top-signoff-6`` failed ``levels`` with "tess_lane: no run of its own has judged this GDS". ``ci-19`` had built the lane again from the same inputs, and its DEF equalled the one that ``lane-signoff-10`` judged while its GDS did not (the stream holds its own write time), so the lane's run no longer matched. ``goals`` then had no all-levels cell count, and ``power`` counted each lane at 0 mW (379.5 mW for the block). ``lane-signoff-11`` judged the lane of ``ci-19``, and ``top-power-1`` measured the block's power again with each lane at its run's 27.53 mW (462.1 mW) and wrote it to the record. Every other figure of the record is ``top-signoff-6``'s.

Run ``release-3-1`` was ``make release`` on a clean clone of efe8d70 with an empty home folder. Its jobs passed in 24.7 minutes and both whole runs passed with the release bars, ``record``, ``levels`` and ``rebuilt`` included::

   SIGNOFF PASS tess_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS tess: 31 passed; not applicable: frozen, antenna, faults

``make views`` then stopped, in 3,101 s, on "run ci-19 is not in the run table", since the run table of that commit did not yet list the layout's run, and ``make release`` exited with 2. With the table committed (1b1ec41), run ``release-3-2`` repeated ``make release`` on a fresh clean clone with an empty home folder: its jobs passed in 21.7 minutes, both whole runs passed with the release bars as above, with the same figures, and the views were written, in 2,861 s in all. Release 3.0 is commit 1b1ec41.

======================== ====================== ======================
figure                   ``tess_lane``          ``tess``
======================== ====================== ======================
setup, func, SS (ps)     +12.26                 +22.98
hold, func, FF (ps)      +10.08                 +10.06
setup, shift, SS (ns)    +7.76                  +7.15
hold, shift, FF (ps)     +10.08                 +10.06
static IR drop (limit)   0.366% (0.6%)          1.106% (1.4%)
power, workload, TT      27.53 mW               462.1 mW
synthesized cells        29,137                 49,983; 136,520 all levels
coverage, lines          183 of 183             1,272 of 1,272
coverage, branches       32 of 32               450 of 450
mutants, all             30 of 30               29 of 30
mutants, control         15 of 20               18 of 20
gate-level runs          24 of 24               24 of 24
======================== ====================== ======================

The survivors are those of ``top-signoff-4`` and ``lane-signoff-9`` (run record Mutants). The top's comparison with the RTL rests 901 of its 38,046 compare points on 20,000 random cycles; the DRC deck ran on 126 of the die's 630 windows.

Release 4: the first full pass at 62%
-------------------------------------

Both levels were laid out again in the outline at 62% (run record Top level at three lanes, The outline at 62%) and judged by whole runs, the lane first, each from a checkout of its own commit:

======================= ======= ================================================================================
run                     commit  verdict
======================= ======= ================================================================================
``lane-signoff-12``     1385c5a FAIL on ``record`` only: the figures of a new layout (die 6,616.6 against 7,614.3 um2)
``top-signoff-7``       1385c5a FAIL on ``ir`` (1.45%), ``rebuilt`` (release 3.0's views), ``levels`` (the lane's
                                failing run) and ``record``
``grid-1``              1385c5a ``--only ir`` on the top with M8 and M9 at 5.4 um: PARTIAL, ``ir`` passing at 1.229%
``lane-signoff-13``     3213386 ``--record``: SIGNOFF PASS tess_lane, 26 passed
``top-signoff-8``       3213386 ``--record``: SIGNOFF PASS tess, 30 passed, ``levels`` and ``rebuilt`` passing
======================= ======= ================================================================================

``top-signoff-7``'s other checks passed on the first layout: setup +14.51 ps at SS, hold +9.96 ps at FF, power 460.3 mW, and the die of 52,488 um2 within the locked goal of 52,118 to 52,957 um2. The last two runs are those of ``r4-pass-2``, on the layouts with the denser grid; their figures are in the run record (First full pass at both levels). The survivors are release 3.0's: top 29 of 30 and 18 of 20 (18, 90, 93), lane 30 of 30 and 15 of 20 (92, 94, 96, 101, 107; run record Mutants). Coverage is 1,272 of 1,272 lines and 450 of 450 branches at the top, 183 of 183 and 32 of 32 in the lane, and the gate-level runs pass 24 of 24 at each level. The top's comparison with the RTL rests 893 of its 38,046 compare points on 20,000 random cycles, and the DRC deck ran on 113 of the die's 561 windows. No run was made with ``--release``.

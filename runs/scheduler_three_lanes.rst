Scheduler at three lanes
========================

Cause
-----

Release 2.0's scheduler registered its pop to the coefficient queue and wrote an arriving entry into its record stage before a run could use it. An entry therefore reached a run five cycles after the run whose retired curve made room for it. Count-1 curves at three lanes retire one and a half curves a cycle, and every second curve spans two runs and keeps its place a cycle longer, so the loop needs about eight entries held or in flight. Six gave 0.7798 vertices per lane-cycle in the unit test and 0.7781 in the block (runs ``scheduler-1`` and ``backlog-1``). More entries would have cost about 960 cells each, since every stored bit takes its flip-flop and two cells of selection.

Fix
---

The loop was shortened instead (commit ffdf2f0). The pop leaves the scheduler without a register: it is still formed for each number of retired curves and chosen when the run ends. The counts of the entries that arrive in a cycle join the held counts behind the held curves, so an arrival can be in the run of its own cycle, and its record stage takes it at the end of that cycle, before the lanes read the broadcast. An entry now reaches a run three cycles after its pop, and count-1 curves at three lanes need five entries (a depth of 4 leaves runs short, and 5 keeps them full in the unit test). The scheduler keeps six at three lanes, the most that two records of three stages hold, so its storage is unchanged there.

===== ===================== ============= ==========================
LANES depth of release 2.0  depth now     record stages now
===== ===================== ============= ==========================
1     4                     4             1 record of 4
2     6                     4             2 records of 2
3     6                     6             2 records of 3
4     6                     9             3 records of 3
===== ===================== ============= ==========================

At four lanes a depth of 6 kept count-1 curves at full rate but left one short run in 3,114 cycles of the random mix (0.9999) and one in 357 cycles of count-1 curves with a slow drain, so four lanes take nine entries, the most that three records of three stages hold.

The ports are unchanged. ``queue_pop`` now comes from logic, so the coefficient queue and the curve buffer's credit count see a pop in the cycle of its run, and the queue reads an entry one edge after its write instead of two. The idle latency is two cycles shorter: ``first_vertex_cycles`` is 53 to 54 in every run of ``make bench-lanes`` at one to four lanes (run ``scheduler-8``), against 55 to 56 before.

Rule and tests
--------------

With the east port ready, every lane must be busy in every cycle in which at least LANES vertices wait to be issued and every lane holds a credit. A vertex waits from the cycle by which release 2.0's pipeline could have issued it: in the unit test READ_LATENCY + 2 cycles after the queue counts its entry, and in the block six cycles after the queue's write. The tests therefore judge the rate and not the depth of the prefetch pipeline, and the present scheduler meets the rule two cycles earlier than that.

``tests/unit/back/tb_scheduler.sv`` checks the rule in every run at every lane count, against a model of the scheduler's credit count kept from the credit returns, and requires full runs for every mix. It keeps its earlier checks, and the check of full runs while 16 curves are queued now applies to every mix. ``tests/backlog/backlog_tb.sv`` is a new testbench around the whole block at three lanes (``make backlog``, ``tests/backlog/backlog.mk``). It configures the block through the ring master of the locked testbench with the configuration of ``counts.txt``, offers its 1,350 count-1 curves in file order, repeated to 3,000, holds ``vout_ready`` low until ``cin_ready`` has been low for 64 cycles, and then holds it high. Before the port opens the coefficient queue must have held all 256 entries. Every vertex of every east beat is compared with the case file. The issue rate is counted from the lanes' valid inputs in the cycles under the rule, and must reach 0.999 a lane-cycle over at least 200 such cycles. The coefficient unit refills the queue at one entry a cycle, so at three lanes the queue's 256 entries last about 500 cycles.

Results
-------

Unit test, vertices per lane-cycle in the cycles under the rule (``tb_scheduler`` at READ_LATENCY = 3, seed 1):

============================== ==================== ============ ==================== ============
mix                            3 lanes, release 2.0 3 lanes, now 4 lanes, release 2.0 4 lanes, now
============================== ==================== ============ ==================== ============
count 1, 256 from a full queue 0.7798               1.0000       0.6038               1.0000
1, 1, 5                        1.0000               1.0000       0.8353               1.0000
1, 1, 1, 5                     1.0000               1.0000       0.8219               1.0000
counts 1 to 6                  0.9991               1.0000       0.9836               1.0000
random, 1,024 curves           0.9994               1.0000       0.9935               1.0000
long, 64 curves                1.0000               1.0000       1.0000               1.0000
============================== ==================== ============ ==================== ============

Block backlog test, count-1 curves (``tests/backlog/run.sh``, with release 2.0's scheduler in a scratch copy of ``rtl/``):

============= =========== ======= ======================= ================================== ======
run           scheduler   LANES   vertices per lane-cycle cycles under the rule (short runs) result
============= =========== ======= ======================= ================================== ======
``backlog-1`` release 2.0 3       0.7781                  1,364 (905)                        FAIL
``backlog-2`` now         3       1.0000                  456 (0)                            PASS
``backlog-3`` now         1 and 2 1.0000 and 1.0000       5,484 (0) and 2,484 (0)            PASS
``backlog-3`` now         4       1.0000                  231 (0)                            PASS
``backlog-3`` release 2.0 4       0.6016                  1,132 (451)                        FAIL
============= =========== ======= ======================= ================================== ======

Each run also counted four cycles with vertices waiting in which a lane had no credit, the cycles right after the east port opened, and checked all 6,000 vertices. ``backlog-1`` printed::

   BACKLOG FAIL: 0.7781 vertices per lane-cycle, below 0.999 (core cycle 3463)
   FIGURE backlog_rate 0.7781 vertices per lane-cycle in 1364 cycles with LANES vertices waiting and credits, 905 of them short

and ``backlog-2``::

   FIGURE backlog_rate 1.0000 vertices per lane-cycle in 456 cycles with LANES vertices waiting and credits, 0 of them short
   vertices checked 6000
   BACKLOG PASS

Other runs:

================= ==========================================================================================================
run               result
================= ==========================================================================================================
``scheduler-1``   ``make -C tests/unit/back scheduler`` with ``ROOT`` at a copy of release 2.0's RTL and this unit test: 60 passed, 36 failed, every failure at three or four lanes; at three lanes the count-1, random and counts 1 to 6 runs fail, with ``FAIL cycle 13: run of 0 slots with 500 vertices waiting and a credit in every lane`` first in the count-1 run
``scheduler-2``   the same on this scheduler: ``scheduler: 96 passed, 0 failed``
``scheduler-3``   ``make -C tests/unit/back drain faults``: ``drain: 28 passed, 0 failed`` and ``faults: 36 caught, 0 missed``, with new faults for a depth of 4 at three lanes, a depth of 6 at four lanes, arrivals kept out of the run, and the two arrivals' counts exchanged
``scheduler-4``   trial synthesis of release 2.0's scheduler alone (``make synth-unit`` with ``constraints/scheduler_unit.sdc``, four threads), table below
``scheduler-5``   the same for this scheduler at commit ffdf2f0 at three lanes, table below
``scheduler-6``   the same at one, two and four lanes
``scheduler-7``   the whole block at LANES = 3 on four threads, with a scratch copy of the block's constraints that sets aside the segment counter, the coefficient unit and the lanes, on both schedulers (table below)
``scheduler-8``   ``make bench-lanes-1`` to ``-4``: 12 of 12 at one, two and four lanes; 11 of 12 at three, with the listed miss below; every count section and the workload at 1.0000 vertices per lane-cycle at one to three lanes; at four lanes the 1, 1, 5 and 1, 1, 1, 5 sections read 0.8333 and 0.7499, held to the west port's one curve a cycle as before
``scheduler-9``   the core reset run with seed 1 at three lanes on a scratch copy of the testbench with prints (below)
``backlog-4``     the backlog test at three lanes on a scratch RTL whose drain rotates the beat from the wrong pointer: ``BACKLOG FAIL: slot 0 holds 0000000000000000, expected vertex 0 0001d7857ef1e555``
================= ==========================================================================================================

Trial synthesis of the scheduler alone, under ``constraints/scheduler_unit.sdc`` (the core clock, 50 ps of input delay, 150 ps of output delay on ``queue_pop`` for the counters behind it and 100 ps on the other outputs):

===== ============================= ================================ ======================================
LANES release 2.0 (``scheduler-4``) now (``scheduler-5`` and ``-6``) latest path now
===== ============================= ================================ ======================================
1     4,149, +2 ps                  4,179, +8 ps                     ``held_count`` to ``remaining_is``
2     6,759, +1 ps                  4,767, +3 ps                     ``head_k`` to ``head_fresh``
3     7,154, +2 ps                  7,292, +7 ps                     ``queue_read_entry0`` to ``queue_pop``
4     7,624, +3 ps                  11,048, +1 ps                    ``lane_pointer`` to ``queue_pop``
===== ============================= ================================ ======================================

The slacks are synthesis's estimates with wires and buffers. At three lanes the scheduler has 2,110 registers, of which 1,920 hold the six entries.

Worst paths that touch the scheduler in ``scheduler-7``, by synthesis's report of the whole (ps):

=================================================== =========== =======
paths                                               release 2.0 now
=================================================== =========== =======
inside the scheduler                                -84.2       -24.9
scheduler to the coefficient queue and curve buffer -9.8        -4.7
coefficient queue to the scheduler                  +39.3       -20.7
=================================================== =========== =======

The setting aside did not reach every lane path, and the whole still missed by 105 ps (103 ps now) in a lane's divider, so synthesis did not aim at the clock on these paths and the figures compare the two designs only with each other.

Open and not run
----------------

* The scheduler misses its budget of 6,500 cells by 792 at three lanes (7,292), against 654 for release 2.0's. Four lanes take 11,048 cells for their nine entries.
* The pop now crosses into the coefficient queue and the curve buffer within a cycle, and the arrivals' counts reach the run from the queue's read register. Both were judged by synthesis estimates alone; no layout was made.
* Equivalence, the sign-off command, coverage and mutants were not run on this RTL. The equivalence reference's don't-care of the pop and place tables is unchanged, and their assertions pass in every unit and bench run.
* The trace of run ``trace-1`` was not repeated, so the Plan's figures for curves behind other curves still come from release 2.0's scheduler.
* At three lanes ``core_reset`` with seed 1 ends on ``traffic ended before a core reset in test mode``. In ``scheduler-9`` its wait before the reset in test mode is drawn at 199 cycles with this scheduler and 80 with release 2.0's, whose timing moves the random draws, and the block takes all 184 curves of the run within 199 cycles. No check of the design fails. The run is listed in ``tb/lanes_misses.txt``. Once the design's default becomes three lanes, the sign-off testbench runs it at the default as well.
* The backlog test is not yet part of ``make ci`` or the top Makefile.

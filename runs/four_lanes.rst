Figures at four lanes
=====================

The block is built at three lanes. The runs below give the backlog rate and the idle latency of the frozen RTL (commit a39ac46) at four lanes, on the tree of commit 89ccd08, each in a scratch build folder under ``/var/cache/tess-trial-docs``.

============== ==================================================================== ==================================================
run            command                                                              result
============== ==================================================================== ==================================================
``backlog-6``  ``make backlog BACKLOG_LANES=4``                                     fails at the lane's record select
``backlog-7``  the same build with the design package's lane count at four          1.0000 vertices per lane-cycle in 230 cycles, pass
``backlog-8``  ``tests/backlog/run.sh 2``                                           1.0000 in 2,484 cycles, pass, with the lanes at
                                                                                    three
``bench-17``   ``make bench-lanes-4``                                               12 of 12, workload 1.0000, first vertex 55 to 56
============== ==================================================================== ==================================================

Backlog test
------------

``backlog-6`` stopped at the first slot::

    backlog_tb: LANES 4, 3000 curves of count 1 from 1350 in counts.txt
    [73000] %Error: tess_lane.sv:117: Assertion failed in backlog_tb.dut.g_lane[0].u_lane.select_range: 'assert' failed.

The backlog test sets its lane count on the top alone. The lane is the hardened block and carries no parameter override, so it takes the design package's count, three, with two broadcast records, while the top's scheduler at four lanes selects from three. ``backlog-7`` builds the test as its script does, with the package's lane count also set to four (``+define+TESS_TB_LANES=4``), and gave::

    east port opened at core cycle 1679 with 1549 curves taken and 256 entries queued
    FIGURE backlog_rate 1.0000 vertices per lane-cycle in 230 cycles with LANES vertices waiting and credits, 0 of them short
    cycles with LANES vertices waiting and a lane without a credit 4
    vertices checked 6000
    BACKLOG PASS

``backlog-8`` ran the script as it stands at two lanes and passed, although its lanes were built for three. The test's curves all have count 1, and a lane gives both end points exactly at any lane count, so its vertex compare cannot see a lane built for another count. The rate at two lanes is the scheduler's and still holds.

Testbench
---------

``bench-17`` ran the twelve runs of the testbench at four lanes, whose script sets the package's lane count. Every run passed, the workload at 1.0000 vertices per lane-cycle with its first vertex at 55 cycles, and the runs that give the figure at 55 (``workload``, ``both_reset``) or 56 (``latency``, ``extremes`` and the reset runs). The count mixes 1, 1, 5 and 1, 1, 1, 5 read 0.8333 and 0.7499, held to the west port's one curve a cycle.

Not checked
-----------

- The backlog script still sets the lane count on the top alone, so a run at one, two or four lanes from ``make backlog`` does not build the lanes at that count. At four lanes the lane's assertion stops the run, and at two it passed unnoticed (``backlog-8``).
- The backlog test at one lane was not run, and no layout was made at four lanes.

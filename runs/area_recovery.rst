Area recovery for release 2
===========================

Release 1.0 synthesized at two to six times the plan's estimates in five units, so three lanes came to about 170,000 cells and LANES was set to 1. Release 2 cuts each of those units to a budget at three lanes, counted as synthesized cells on the approved list at release 1.0's synthesis settings, and then sets LANES again by the sizing rule of the Plan (Units and pipeline).

Run ``syn-6`` synthesized release 1.0's RTL at LANES = 3 (commit 81f0d9f, whose RTL is release 1.0's) to give the starting point by unit: 181,001 cells in all, with the lane at 36,240 each, the segment counter at 34,223, the scheduler at 12,443, the coefficient unit at 9,577, the drain at 6,828 and the rest at 9,210 (the top-level glue 1,080, the coefficient queue 2,450, the curve buffer 2,117, the configuration 1,357, the intake 864, the ring node 637, the three vertex buffers 698 and the reset synchronizer 7).

Segment counter
---------------

Release 1.0: 34,896 cells (``syn-4``), 20 stages. Budget: 8,000 cells, at most 16 stages, with an even latency.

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

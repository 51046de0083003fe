Flavour recovery
================

Route-10, the first full pass at two lanes, ended with 34,050 SLVT cells of 110,116 (30.92%), over the specification's 28%. Synthesis gives 23.04%. The table below is ``make flavour-report`` on run ``route-12`` (commit 684652d), whose stages up to the ECO are route-10's at the same inputs: its routed WNS (+10.82 ps at the slow corner by the ECO stage's timing) and hold (+8.82 ps at the fast corner) repeat route-10's.

==================== ======= ====== ====== ====== ===========
stage                cells   LVT    RVT    SLVT   SLVT share
==================== ======= ====== ====== ====== ===========
synthesis            97,985  21,402 54,006 22,577 23.04%
floorplan            99,960  32,197 49,342 18,421 18.43%
global placement     105,038 32,051 43,790 29,197 27.80%
placement repair     105,571 33,780 44,996 26,795 25.38%
clock tree           108,860 26,946 47,877 34,037 31.27%
global route         110,116 26,928 49,138 34,050 30.92%
detailed route       110,116 26,928 49,138 34,050 30.92%
ECO                  110,116 26,928 49,138 34,050 30.92%
flavour recovery     110,116 36,892 49,138 24,086 21.87%
==================== ======= ====== ====== ====== ===========

Cells are the standard cells without fill, taps and decaps, and without the 28 register files. What each stage added and changed, from the same report:

===================== =========================================================================== ======================================================
stage                 added                                                                       swapped between flavours
===================== =========================================================================== ======================================================
floorplan             1,926 LVT tie cells, 133 setup buffers                                      4,047 LVT to RVT, SLVT to others, repair of the netlist
global placement      4,520 setup buffers (2,011 SLVT), 2,570 rebuilt cells, 651 port buffers     8,424 LVT and 3,116 RVT to SLVT, 5,910 SLVT to LVT
placement repair      779 setup buffers (471 SLVT), 2,177 rebuilt cells (1,112 SLVT)              2,375 LVT and 115 RVT to SLVT, 4,601 SLVT to LVT
clock tree            860 SLVT clock buffers, 1,770 RVT hold buffers, 1,282 setup buffers (935     7,919 LVT and 108 RVT to SLVT, 2,128 SLVT to LVT
                      SLVT), 1,344 rebuilt cells (968 SLVT)
global route          1,253 RVT hold buffers, 3 RVT repair buffers                                34 LVT to SLVT
detailed route, ECO   nothing (the ECO stage met its margins)                                     none
flavour recovery      nothing                                                                     9,964 SLVT to LVT
===================== =========================================================================== ======================================================

Every hold buffer is RVT. The SLVT comes from the setup repairs, which swap a cell to SLVT before they size or buffer it: the timing-driven global placement, the repair on the placement and, most of all, the repair after the clock tree, which swapped 7,919 LVT cells to SLVT to reach its 10 ps margin.

LVT and RVT first
-----------------

Run ``route-11`` (a trial on commit d1e0d6f with changes that were not kept) barred SLVT from the global placement and the placement repair, and ran the repair after the tree once with LVT and RVT and then again with all three. The placement ended 61.45 ps short (TNS -37,812 ps) against +11.39 ps, and the first repair after the tree gained under 1 ps of setup. The second then swapped 25,010 LVT cells to SLVT. The result was worse on every count:

=============================== ========== ==========
figure                          route-10   route-11
=============================== ========== ==========
WNS after placement repair (ps) +11.39     -61.45
WNS after the tree (ps)         +11.10     -0.23
SLVT share after the tree       31.27%     30.97%
routed WNS at the ECO (ps)      +10.82     +1.45
cells at the ECO                110,116    113,578
SLVT share at the ECO           30.92%     30.39%
=============================== ========== ==========

So the repairs keep all three flavours, and the share is set by the flavour recovery at the end (Plan, Threshold-voltage flavours).

Recovery
--------

The recovery stage (``flow/flavour_recovery.tcl``, run by ``make eco`` after the ECO) visits the combinational SLVT cells that drive no clock net in order of setup slack at the slow corner, swaps each to LVT and keeps the swap where the slack through the cell and its drivers stays at the floor. Swaps along paths that still fall under the floor are taken back, then hold is timed at the fast corner in a session of its own. Run ``vt-1`` tried four floors on route-10's ECO database with an earlier form of the script, which timed a driving cell at the driving pin alone and not at all of its outputs, so it kept a few more swaps:

======= ============ =========== =========== ===============
floor   swapped      SLVT share  WNS (ps)    taken back
======= ============ =========== =========== ===============
10 ps   19,375       13.33%      +9.69       26
20 ps   15,582       16.77%      +10.62      23
30 ps   10,128       21.73%      +10.61      7
40 ps   5,891        25.58%      +10.71      0
======= ============ =========== =========== ===============

A floor of 10 ps left paths under the aim, through neighbours' loads that the swap check does not see. The 30 ps floor leaves 6.1 points of share (about 6,700 cells) and 30 ps on every path through a swapped cell for a later ECO. In ``route-12`` it gave::

   flavours before recovery: LVT 26928, RVT 49138, SLVT 34050 of 110116 cells, SLVT share 30.92%
   recovery: 9971 of 30246 SLVT cells off the clock network swapped to LVT at a floor of 30 ps
   recovery: round 0, 7 swaps taken back on paths under the floor
   flavours after recovery: LVT 36892, RVT 49138, SLVT 24086 of 110116 cells, SLVT share 21.87%
   worst slack max 10.61
   recovery: 0 swaps taken back on hold paths under 8 ps at the fast corner

Cost
----

The swaps keep every footprint, so area and routing do not change. The slack is spent below the floor's reach: WNS at the slow corner moved from +10.74 to +10.61 ps and hold at the fast corner stayed at +8.71 ps (the stage's own timing, extracted parasitics), and the count of endpoints under 40 ps rose from 1,782 to 2,508 (under 30 ps from 710 to 753, under 20 ps from 106 to 116). At the slow corner with the timer's default activity the combinational cells' leakage fell from 1.53 to 1.20 mW and their internal power from 273 to 267 mW.

The whole sign-off on route-12 (run ``signoff-12``, commit 684652d) against route-10's (``signoff-11``):

======================================= ============= =============
figure                                  signoff-11    signoff-12
======================================= ============= =============
setup, func, SS (ps)                    +15.4         +15.4
hold, func and shift, FF (ps)           +8.7          +8.6
hold, func, SS (ps)                     +25.6         +25.6
setup, shift, SS (ns)                   +7.35         +7.35
power at the workload, TT (mW)          368.5         368.2
IR drop, VDD                            1.39%         1.39%
======================================= ============= =============

The sign-off's power is taken at the typical corner, where the leakage that the swaps save is small beside the register files' 292 mW. signoff-12 failed only ``rebuilt`` (the views had not been built in its folder) and left ``record`` open.

Not checked: the recovery times mode ``func`` alone. Mode ``shift`` has 7.3 ns of setup slack, and a swap only slows a data path, so shift hold can only gain; the routed report and the sign-off time both modes.

The lane's placement at release 3
---------------------------------

The lane's placed netlist of ``ci-13`` held 38.14% SLVT against the bound of 35% before the recovery. Of its 11,715 combinational SLVT cells off the clock network, 10,588 had 15 ps of setup slack or more at placement, 5,547 had 30 ps and 1,412 had 60 ps (a count on ``3_place.odb`` with the placement's parasitics, not kept as a script). Trial ``lane-slvt-1`` (a worktree of commit 5cfb415 with the change that commit 796bec5 holds, in a build folder of its own, lane only) ran the flavour recovery's steps at the end of the lane's placement repair at a floor of 30 ps, and the lane's stages on from there:

::

    flavours before the placement's recovery: LVT 8839, RVT 11238, SLVT 12381 of 32458 cells, SLVT share 38.14%
    recovery: 2483 of 11715 SLVT cells off the clock network swapped to LVT at a floor of 30 ps
    recovery: round 0, 6 swaps taken back on paths under the floor
    recovery: round 1, 6 swaps taken back on paths under the floor
    recovery: round 2, 0 swaps taken back on paths under the floor
    flavours after the placement's recovery: LVT 11310, RVT 11238, SLVT 9910 of 32458 cells, SLVT share 30.53%

The repair after the tree then swapped less to SLVT than before, and the routed recovery at the lane's floor of 15 ps swapped 2,446 cells (3,845 before): 29.53% before it and 22.39% after, against 36.28% and 25.13%. The ECO closed at +8.54 ps setup at SS and +10.24 ps hold at FF, against +7.81 and +9.30 ps, with 207 cells fewer (34,234). ``ci-18`` repeated these figures in the main build, and the lane's whole sign-off passed on that layout (``lane-signoff-10``: setup +12.26 ps at SS, hold +10.08 ps at FF, IR 0.366%, 27.53 mW). The top's placement keeps no such step, since its placed share was within the bound.

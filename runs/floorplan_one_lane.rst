Floorplan at one lane
=====================

The runs below compare route-8's floorplan with one whose bands follow the unit areas, on the netlist of ``syn-5`` (101,505 cells) in build folders of their own. Each is ``make floorplan place cts grt`` at 8 threads and takes about 5 minutes. The region figures come from ``flow/region_report.tcl`` on each placed DEF, in the band edges that each floorplan wrote.

=========== ======= =====================================================================================================
run         commit  floorplan
=========== ======= =====================================================================================================
``plan-0``  ad676ce route-8's: front rows to 129.40 um, the vertex buffer in one row on the north edge from 211.32 um, the drain along the east edge
``plan-1``  47ea80f bands from the unit areas at 56.2% (front to 171.67 um, lanes to 246.61 um), the vertex buffer's pairs on the north and south edges at the east edge, the drain between them and ``vout_*`` between the rows
``plan-2``  badeceb ``plan-1`` with the ring, clock and reset pins over the front's strip east of its rows (130.40 to 171.67 um) instead of 130.40 to 246.61 um
=========== ======= =====================================================================================================

The scripts of commit 1d0c508 rebuild ``plan-0``'s floorplan database byte for byte and then its placed DEF and every figure below, in a fourth folder, so ``plan-0`` is the floorplan kept. Both builds have the floorplan database (sha256 e5f76e6c...) and placed DEF (99eff56d...) of ``repro-1``, so ``plan-0`` is the layout that route-8's commit builds from a clean checkout, not the working-tree layout of run ``route-8`` itself (run record *Reproducibility*).

Derived regions
---------------

At the one density that fills the core the units need a front of 170.6 um, a lane band of 76.2 um and a back of 24.8 um. The front's macro rows end at 129.4 um, and the back's four macros need 50.1 um as one row, so route-8's bands are wider in the back and narrower in the front than the areas ask. ``plan-1`` met the back's width by splitting the vertex buffer into a column of two pairs at the east edge. The Plan (Floorplan) has the unit areas.

What ``plan-1`` changed
-----------------------

More of each unit stayed in its band (segment counter 66.7% against 48.2%, lane 66.5% against 56.2%), the drain sat compact between the pairs, and the tree took 1,379 hold buffers against 1,989. Setup was worse from the tree on. The tree's repairs stopped at +3.8 ps against the 10 ps they aim at (+17.9 ps in ``plan-0``), and global routing ended at +4.75 ps::

    plan-0   15.37  u_segment_counter.s0_y[0][17]$_DFF_P_ -> u_segment_counter.s1_lane_value[5][19]$_DFF_P_
    plan-1    4.75  u_segment_counter.s0_y[0][9]$_DFF_P_ -> u_segment_counter.s1_lane_value[3][25]$_DFF_P_
    plan-2   -5.07  u_segment_counter.s0_y[0][12]$_DFF_P_ -> u_segment_counter.s1_lane_value[3][19]$_DFF_P_

The worst path is the same short path in the counter's first stages in every run, with little wire. Its slack moves with the clock tree. In ``plan-1`` the root buffer stands at the clock pin (136.3, 135.7), and besides the three register file branches it drives a single buffer of the tree about 55 um south, with 129 ps of slew at that buffer's input at the slow corner. ``plan-0``'s root buffer stands in the middle of the core (136.4, 52.0). The lane's register file branch, which the clock plan feeds from the root buffer's output, has its row buffer between the split pairs at (259.7, 82.8) with 184 ps of slew at its input, against 145 ps at the north row in ``plan-0``. In a session of its own on each global-routing database (slow corner, global-routing parasitics), 728 endpoints of ``plan-1`` lay within 20 ps of setup (428 in the segment counter, 171 in the lane) against 105 in ``plan-0``. Which part of this the floorplan causes and which the tree builder's choices was not separated.

Estimated wire by net group after placement shows the split's cost. The vertex buffer's nets took 2,990 um more and the nets between it and the drain 8,520 um more, since the south pair's read pins lie at the closed end of their channel, while the drain's own nets took 5,230 um less. In total ``plan-1`` had 1.0% more estimated wire after placement and 0.4% more at global routing.

The picture of ``plan-1`` shows the same spread of the segment counter as ``plan-0``: its first stages in the middle band beside the curve buffer's pairs, its later stages and its reciprocal along the north edge in the lane band. The reciprocal's median x was 231 um against 203 um in ``plan-0``, and the configuration sat under the ring pins, whose median the pin placer put at 226 um against 189 um.

The second try
--------------

``plan-2`` tested whether the configuration, which feeds the counter's clamp and tolerance registers, pulls the counter's tail into the lane band: the ring, clock and reset pins were held over the front's strip. The configuration moved west with them (46% of it in the front), but the reciprocal stayed in the lane band (median x 235 um), the counter kept 64.4% in the front, and setup at global routing fell to -5.07 ps WNS and -32.2 ps TNS with 930 endpoints within 20 ps. The guess was wrong, and no further try was made.

Figures
-------

=============================================== ==================== ==================== ====================
figure                                          ``plan-0``           ``plan-1``           ``plan-2``
=============================================== ==================== ==================== ====================
density after placement, front / lanes / back   50.4 / 59.2 / 55.6%  52.9 / 59.1 / 49.4%  52.9 / 59.3 / 48.9%
segment counter in the front                    48.2%                66.7%                64.4%
lane in its band                                56.2%                66.5%                66.9%
setup WNS / TNS after placement (ps)            +6.53 / 0            +6.37 / 0            +9.16 / 0
endpoints within 34.5 ps after placement        1,101                1,130                1,048
wire estimate after placement (um)              762,490              770,272              773,207
overflow estimate after placement               1                    1                    3
hold buffers after the tree                     1,989                1,379                1,521
setup after the tree's repairs (ps)             +17.88               +3.78                +1.36
setup WNS / TNS at global routing (ps)          +15.37 / 0           +4.75 / 0            -5.07 / -32.16
endpoints within 20 ps at global routing        105                  728                  930
overflow at global routing, first / final       100,511 / 0          114,465 / 0          117,896 / 0
wire at global routing (um)                     776,295              779,243              785,168
hold buffers at global routing                  1,340                1,250                1,352
standard cells at global routing                117,583              116,988              117,097
build folder                                    ``baseline``         ``plan1``            ``plan2``
=============================================== ==================== ==================== ====================

Slack is at the slow corner: after placement from ``make place-report`` with placement parasitics, at global routing from the flow's report (``5_global_route.rpt``). The endpoint counts at global routing come from the separate session above, whose worst slacks (+15.62, +4.05 and -5.07 ps) differ slightly from the flow's. Overflow after placement is the congestion estimate's total; at global routing it is the tracks over capacity after the first routes and after the last iteration. The build folders lie under ``/var/cache/wt_plan-build``, with the rebuild of ``plan-0`` in ``kept``.

``plan-0`` is kept for its setup margin at global routing and its shorter wire, which outweigh the 610 hold buffers that ``plan-1`` saved. The floorplan check passes on all three placed designs, ``plan-0`` as rebuilt.

Not run or not checked: routing, the ECO stage and sign-off of ``plan-1`` and ``plan-2``, so the choice rests on global routing; fences for the bands, since clock, repair and hold buffers join no group and the channels' hold buffers must stay by the macros; a second seed or any other sweep.

Floorplan with lane bands
=========================

The runs below compare two floorplans of release 2 on the netlist of commit e84adfe at its default LANES = 2 (96,522 cells, synthesized in each run's build folder), and the same two at LANES = 3 on the netlist of commit a23216b (136,541 cells, the count of run ``syn-9``). Each is ``make floorplan place cts grt route eco finish`` at 8 threads in a build folder of its own, about 6 minutes at two lanes, followed by ``make region-report congestion-picture units-picture route-report``, the clock check after the tree (``make clock-check-cts``) and on the routed design (``make clock-check``), and the floorplan check on the placed design. The outline is derived from each netlist at 62% (278.64 x 139.32 um at two lanes, 316.98 x 158.49 um at three).

=========== ======= ====== =============================================================================================
run         commit  LANES  floorplan
=========== ======= ====== =============================================================================================
``plan-3``  e84adfe 2      each lane's vertex buffer row of two facing pairs at the top of its band's east end, the drain in a column along the east edge, ``vout_*`` over the whole edge (``TESS_BACK=drain``)
``plan-4``  e84adfe 2      the same bands, the vertex buffer rows against the east edge, the drain and ``vout_*`` in the strips under the rows (``TESS_BACK=buffers``)
``plan-5``  a23216b 3      as ``plan-3``
``plan-6``  a23216b 3      as ``plan-4``
``plan-7``  e84adfe 2      ``plan-3`` from its placement on, with the hold margins of release 1.0 (5 ps before routing, 3 ps in the ECO stage)
=========== ======= ====== =============================================================================================

In both floorplans the front is release 1.0's: the curve buffer's and coefficient queue's register files in facing pairs on the north and south edges, to 129.32 um. The lanes lie in bands stacked north to south, and the scheduler's broadcast enters each band at its west end. The two differ only in the back. In ``plan-3`` and ``plan-5`` the drain, which merges every lane's banks into the east port, has a column of its own beside the port (5.2 um wide at two lanes, where its 410 um2 of cells need little more), and each row's read pins open onto the strip under the row, west of the column. In ``plan-4`` and ``plan-6`` the rows stand where the column was, so the read pins open toward the port, and the drain has to gather the banks across the rows and squeeze ``vout_*`` into the strips (131 pins in each of two strips of about 30 um at two lanes, 88 in each of three strips of about 10 um at three). The run of the sizing rule set LANES = 2 while these scripts were written, so the two-lane runs decide, and the three-lane runs show what the same scripts give at three lanes.

Figures
-------

=============================================== ========================== ========================== ================================ ================================
figure                                          ``plan-3``                 ``plan-4``                 ``plan-5``                       ``plan-6``
=============================================== ========================== ========================== ================================ ================================
density after placement, front / lanes / back   50.9 / 60.5, 59.4 / 49.8%  51.0 / 60.2, 60.0 / 48.1%  53.5 / 60.3, 62.9, 62.1 / 45.9%  53.4 / 60.5, 62.9, 61.7 / 42.7%
each lane in its own band                       73.9, 69.3%                78.0, 73.1%                63.2, 62.7, 77.5%                63.8, 67.8, 81.9%
setup WNS / TNS after placement (ps)            -80.7 / -39,290            -78.1 / -37,874            -77.8 / -68,185                  -78.6 / -78,115
scheduler to lanes, worst after placement (ps)  -73.8                      -58.7                      -51.3                            -63.0
wire estimate after placement (um)              793,521                    797,539                    1,130,476                        1,132,652
overflow estimate after placement               20                         12                         38                               46
demand in the back, mean / 90th percentile      23.3 / 35.3%               24.0 / 36.8%               24.3 / 38.2%                     24.1 / 37.6%
demand at the broadcast, mean / 90th percentile 29.4 / 44.5%               29.1 / 44.1%               32.6 / 47.7%                     32.6 / 47.4%
hold buffers after the tree                     1,438                      1,438                      2,383                            2,580
setup WNS / TNS at global routing (ps)          -99.0 / -73,379            -93.9 / -50,249            -104.5 / -99,565                 -87.6 / -117,106
overflow at global routing, first / final       97,965 / 9                 100,263 / 1                128,627 / 45                     133,073 / 28
wire at global routing (um)                     805,438                    807,334                    1,145,240                        1,147,361
hold buffers at global routing                  922                        898                        2,280                            1,978
register-file advance at FF, routed (ps)        40.9 to 52.3               38.6 to 52.7               36.0 to 52.9                     37.8 to 51.6
routed setup at SS / hold at FF (ps)            -94.0 / +3.9               -86.1 / +3.0               -93.4 / +3.6                     -82.3 / +3.9
build folder                                    ``plan3``                  ``plan4``                  ``pre3``                         ``pre4``
=============================================== ========================== ========================== ================================ ================================

Slack is at the slow corner unless marked: after placement from ``make place-report`` with placement parasitics, at global routing from the flow's report (``5_global_route.rpt``), routed from ``make route-report`` with extracted parasitics in mode ``func``. Demand is the estimated routing demand (RUDY) of the placed design on a grid over the free core, from ``flow/congestion_picture.tcl``; the broadcast window is 20 um either side of the edge between the front and the lane bands. No grid cell of either window is above 80% in any run. Overflow after placement is the congestion estimate's total; at global routing it is the tracks over capacity after the first routes and after the last iteration, every remaining edge with free tracks. The build folders lie under ``/var/cache/wt-plan-build``. The floorplan check passes on all four placed designs, and the router leaves no violation in any of them.

.. figure:: ../doc/images/tess_congestion_plan_3.png
   :width: 100%

   Estimated routing demand of run ``plan-3`` after placement.

.. figure:: ../doc/images/tess_congestion_plan_4.png
   :width: 100%

   Estimated routing demand of run ``plan-4`` after placement.

Cause and choice
----------------

Neither netlist meets setup yet, and the misses lie in the logic, not in the floorplan. The worst paths after placement are the same in both floorplans: the curve buffer's record into the coefficient unit (-80.7 and -78.1 ps at two lanes), the segment counter, the coefficient unit and the lanes' own stages, each within its own band. The broadcast from the scheduler into the lanes misses by 51 to 74 ps, and which floorplan does better on it changes with the lane count (``plan-4`` by 15 ps at two lanes, ``plan-5`` by 12 ps at three), as does the sign of the TNS difference at global routing, so the placements differ by noise there. The back is not congested in either: its demand stays under 40% at the 90th percentile. The tightest gcells at global routing lie in the front in ``plan-3``, ``plan-4`` and ``plan-6`` (100 to 101% of what detailed routing can fill), and in ``plan-5``'s back at (290.7, 82.1) um, at 108%, in the strip under lane 1's row; routing left no violation there.

``plan-3`` is kept. It needs 0.5% less estimated wire after placement and 0.2% less at global routing, gives its register files 2.3 ps more advance at the fast corner and 1 ps more routed hold, keeps ``vout_*`` spread over the whole east edge rather than in the strips, and leaves the drain room to grow, while ``plan-4``'s gains in setup are within the noise above.

Clock plan
----------

The register files' clock rows came out, after routing, at these advances on the register mean at the fast corner (``make clock-check``, extracted parasitics):

================== ============== ============== ==============
row                ``plan-3``     ``plan-5``     ``plan-7``
================== ============== ============== ==============
front, north       46.9 to 52.3   43.4 to 49.5   n/a
front, south       40.9 to 47.5   36.0 to 42.0   n/a
lane 0             47.5 to 48.6   51.9 to 52.9   n/a
lane 1             44.8 to 46.0   43.8 to 44.7   n/a
lane 2             n/a            50.1 to 51.0   n/a
all rows           40.9 to 52.3   36.0 to 52.9   40.6 to 52.8
================== ============== ============== ==============

Register insertion at the slow corner is 253.5 to 268.1 ps with 14.6 ps of skew in ``plan-3``, and 249.2 to 263.1 ps with 13.9 ps in ``plan-5``. The plan steers by the router's placement estimate, which put the latest pins of ``plan-3``'s rows 36.6 to 42.0 ps ahead, 4 to 9 ps less than routing gave. The clock check run after the tree on the placement estimate of the open tools gave 54.5 to 125.5 ps for ``plan-3`` and 5.2 to 92.4 ps for ``plan-4``, with insertion of up to 367 ps and skew over 30 ps at the slow corner, against 40.9 to 52.3 ps and 38.6 to 52.7 ps, and insertion of 254 to 268 ps and 220 to 240 ps, after routing: on these layouts that estimate does not predict the routed tree to within tens of ps, and the check after the tree fails where the routed design passes.

The clock plan was developed at one lane on today's RTL (85,473 cells, 261.36 x 130.68 um), routed to GDS:

=========== ======= ======================================================== ==================== ====================
run         commit  clock plan                                               estimate (ps)        routed (ps)
=========== ======= ======================================================== ==================== ====================
``clock-1`` 8ea63ac feeds repeated where the estimate gains, none here        27.0 to 35.0         29.2 to 39.4
``clock-2`` 8ea63ac the same with BUFx12f beside each macro                  29.5 to 40.2         30.9 to 44.8
``clock-3`` d224deb ``clock-1`` with the registers' tree behind one buffer   35.9 to 41.6         40.5 to 53.3
=========== ======= ======================================================== ==================== ====================

Repeating every feed by its length, one repeater each 60 um, first left the rows 3.9 to 11.7 ps ahead by the estimate, since each repeater costs a buffer's delay, so repeaters are kept only where the estimate gains. In ``clock-1`` the root buffer drove the registers' tree and the three feeds, and the front rows' latest pins came out 29.2 ps ahead after routing, on the limit. ``clock-3`` moved the tree behind one more BUFx16f beside the root buffer: register insertion grew from 207.5 to 221.0 ps to 222.7 to 235.4 ps at the slow corner, skew went from 13.6 to 12.7 ps, routed setup was +16.1 ps at SS and hold +9.3 ps at FF. ``clock-2``'s larger macro buffers gained less and were not kept. At two lanes ``plan-3`` needed no such buffer (every row reached the aim on the feeds), and ``plan-4`` used it.

Hold margins
------------

``plan-7`` rebuilt ``plan-3`` from its placement with release 1.0's hold margins, to price the 10 and 8 ps aimed at now:

=============================================== ============== ==============
figure                                          ``plan-3``     ``plan-7``
=============================================== ============== ==============
hold margin before routing / in the ECO (ps)    10 / 8         5 / 3
hold buffers after the tree                     1,438          1,196
hold buffers at global routing                  922            1,020
hold buffers in the ECO stage                   548            56
standard-cell area at the end (um2)             24,680         24,628
routed hold at FF / setup at SS (ps)            +3.94 / -94.0  +3.82 / -92.4
=============================================== ============== ==============

The higher margins cost 636 buffers and 52 um2 (0.2%), and did not move the worst hold at the fast corner, which in both lies on a scan path inside a lane (``g_lane[0].u_lane.jerk_x[12]`` QN to the SI pin of ``first_x[9]``) that the repairs left at +3.9 and +3.8 ps. Routed hold before the ECO stage was -1.9 ps in ``plan-3`` and -1.1 ps in ``plan-7``, and the ECO's hold repair stopped at that scan endpoint in both, in ``plan-3`` with the warning that it could not repair all hold checks within the margin::

    final |     138 |     548 |            0 |    +0.2% |   3.889 |   0.000 | g_lane\[0\].u_lane.first_x\[9\]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin. The 4 to 6 ps that hold can lose at a top is therefore not yet covered on this netlist.

Development on today's RTL
--------------------------

Before the release 2 netlist, the floorplan stage was run on today's RTL at LANES = 1, 2 and 4 in outlines derived from each netlist, and at LANES = 3 (180,969 cells) in an outline of 280.26 x 140.13 um given as the frozen die, where the netlist fills 98.6% of the core. Macro and pin placement, the grid and the scan swap passed the floorplan check there; utilization, keep-outs and unplaced cells failed, as they must before placement. Placement was not judged on those netlists.

Not run or not checked
----------------------

Sign-off of any of these layouts, IR drop and power at two or three lanes; a second seed; setup closure, which the logic does not yet allow, so the floorplan comparison rests on wire, congestion and the clock, and its setup figures on layouts that miss by 80 to 100 ps; the hold margins' effect on a netlist that meets setup; fences for the bands; a layout with the lane bands west to east, which would need fences because the vertex buffer rows anchor each lane to its own band.

First full pass
===============

The runs below take the full-size block (LANES = 1) from the placed design through the clock trees, global and detailed routing, filler cells and the GDS, and then through the whole sign-off run in modes ``func`` and ``shift``. Each layout run is ``make floorplan place cts grt route finish`` at 8 threads, which takes about 8 minutes, followed by ``make route-report``, which times both modes at both corners with extracted parasitics.

Macro pins and the router
-------------------------

Run ``route-1`` moved each row of register files to the nearest row height that puts their M4 pins on the M4 tracks (1.08 um from the core edge), the cause of the routing trial's missing access points. Global routing then passed, and detailed routing left 619 violations, every one at the pins of the two R0 macros of the vertex buffer::

    Viol/Layer          M4     V4     M5     V5     M6
    Metal Spacing      343      0      0      0      0
    Short              141      0      6      0      3
    eolKeepOut          91      0     16      0      6

All twenty front macros routed clean. Their x positions sit at a phase of 80 nm (R0) and 72 nm (MY) on the 144 nm grid of the M3 and M5 pitches, the two vertex buffer R0 macros at 98 nm. From ``route-2`` on the floorplan keeps every macro at the clean phases, and detailed routing ends with no violation.

Clock trees
-----------

The stock tree of the trial had 345 to 353 ps of insertion in RVT buffers. With SLVT buffers and the skew bounded at 20 ps, the builder's own report gave 213 to 219 ps at the slow corner (``route-2``). The register files' clock pins first took the nearest net of the tree whose arrival matched the advance, which hung up to eight macros on one net with 387 ps of wire delay, and in a second try loaded nets that clock registers. From ``route-3`` on each row of register files gets a branch of its own from the clock port, as the Plan's Clocks section describes.

Routed figures of ``route-5`` from ``make clock-check`` (extracted parasitics, late arrival of the rising edge, derates left out):

============================ ============ ============
core_clk                     slow         fast
============================ ============ ============
insertion, registers (ps)    270 to 283   155 to 168
skew among registers (ps)    13.0         13.2
port registers from mean     -2.9 to +5.7 -3.4 to +5.9
register-file advance (ps)   70 to 99     46 to 71
============================ ============ ============

``ring_clk`` has 66 ps of insertion and 1.2 ps of skew at the slow corner. The advance of the register files is larger than the 35 ps aimed at, because the placement estimate that sets it in the flow puts the row branches 35 to 50 ps later than extraction does; the write paths into the macros still meet setup.

Scan and the power grid
-----------------------

``route-4`` added the scan chains, stitched by location after the first global placement, and the grid changes that ``signoff-1`` called for. Stitching cost 0.6 ps of placement slack (+7.70 to +7.12 ps) and 25 mm of estimated wire.

``signoff-1`` (on ``route-3``) failed the deck's rule M7.W.2 at 89 places, the M7 pads of the stacked vias from M6 to M9 over the 1.6 um M9 straps, and IR drop of 4.3% on VDD and 5.7% on VSS, worst in the channels between register files, which had a single M5 strap each. ``route-4`` replaced the stacks with M7 straps of 0.544 um and halved the M5 pitch: the deck then passed, and the drop fell to 3.0% and 2.8% (``signoff-2``), now worst at the register files' own supply pins. ``route-5`` halves the pitch of the M7, M8 and M9 straps.

Layout runs
-----------

=========== ======= ========== ========== ========== ========== ======== ================================================
run         commit  setup slow hold fast  router     hold       util.    change
                    (ps)       (ps)       violations buffers
=========== ======= ========== ========== ========== ========== ======== ================================================
``route-1`` 9ef7967 n/a        n/a        619        2,109      n/a      macros on M4 tracks, per-macro clock buffers
``route-2`` 4e2a97a -9.6 (grt) n/a        0          n/a        n/a      macro x phase
``route-3`` 348eebc +2.0       +6.1       0          n/a        64.45%   clock branches per row, routed report
``route-4`` 55dea33 +5.4       +5.9       0          n/a        64.70%   scan chains, M7 straps, M5 at 2.7 um
``route-5`` e66f9a5 +6.5       +3.9       0          2,625      64.21%   reset bypass cell, frozen outline, upper grid
``route-6`` 6d55c92 -4.4       +6.9       0          n/a        n/a      macro rows a halo off the edge, ECO stage
``route-7`` df08c2e +0.9       +7.4       0          2,656      64.29%   repairs aim at 10 ps of setup slack
``route-8`` a982f9e +8.4       +6.9       0          2,653      64.32%   register file branches from the root buffer
=========== ======= ========== ========== ========== ========== ======== ================================================

Setup and hold are the routed report's, in mode ``func`` with extracted parasitics, and utilization is the utilization check's share of the core in cells, taps and macros; n/a marks a figure whose log was not kept. mode ``shift`` has the same hold figures and over 7 ns of setup slack. ``route-1`` and ``route-2`` had no routed report yet; ``route-2``'s figure is the flow's own at global routing. Hold buffers are those the flow inserted after the tree and at global routing together. Global routing of ``route-5`` left one gcell edge on M6 one track over the adjusted capacity, with free tracks, and no overflow on the real capacity.

The floorplan check refused ``route-5``: with the frozen outline the north rows of register files stood 0.69 um below the core edge, less than a halo. From ``route-6`` on, the search for a row height on the M4 tracks skips heights that leave a gap under the halo, and the rows stand 2.85 um below the edge. ``route-6`` then missed setup in one path of the segment counter (``s0_y`` to ``s1_lane_value``, through some 30 cells of arithmetic): the repairs had stopped 5 ps short after the tree and 9 ps short at global routing, the routed design read -5.2 ps, and the new ECO stage, which repairs setup and hold on the routed database with extracted parasitics and lays the fillers again, brought it to -4.4 ps. Sign-off's own timing of that layout gave -0.37 ps on the same endpoint. ``route-7`` has the repairs before routing aim at 10 ps of setup slack: it routed at -0.46 ps, and the ECO stage ended at +0.88 ps with 89 more hold buffers.

Routed figures of ``route-7`` from ``make clock-check``: ``core_clk`` insertion 283 to 296 ps at the slow corner (mean 290) and 163 to 182 ps at the fast one, skew 12.1 ps and 18.4 ps, port registers within -2.0 to +5.9 ps (slow) and -5.2 to +8.7 ps (fast) of the mean, register files 100 to 110 ps ahead at the slow corner and 66 to 75 ps at the fast one. Global routing left 4 gcell edges 4 tracks over the adjusted capacity, all with free tracks, and no overflow on the real capacity. The SLVT share of the final netlist and the GDS is 21.84%.

CI's layout of the same commit as ``route-7``, built in a clean clone, came out with other placements and a tree of 624 buffers in 8 levels, and its ``core_clk`` insertion reached 313.8 ps at the slow corner, which the clock check refused. The three branches of the register files hung on the clock port's net, and their wires put some 35 ps on the port before the tree's root buffer. ``route-8`` feeds them from the root buffer's output instead: insertion is 236 to 249 ps at the slow corner (skew 13.4 ps) and 148 to 166 ps at the fast one (skew 18.2 ps), port registers lie within -4.9 to +9.2 ps of the mean, and the register files are 60 to 79 ps ahead at the slow corner and 46 to 55 ps at the fast one. Global routing left no overflow, and the ECO stage took setup from +7.5 to +8.4 ps with 68 hold buffers. The SLVT share is 21.57%.

What was not run: metal density fill, since the platform gives ASAP7 no fill rules, and antenna checks, since the kit has no antenna rules.

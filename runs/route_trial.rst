Routing trial
=============

Run ``route-0`` took the placed design of ``place-2``'s netlist (commit 87d5e85, LANES = 1) on through the flow's stock clock tree, global routing and detailed routing, in a build of its own, to see how far the layout goes before the clock plan and the routing scripts exist. It is a trial: nothing in it is part of the committed flow.

The first attempt stopped at global routing:

    [ERROR DRT-0073] No access point for g_lane\[0\].u_vertex_buffer.g_bank\[0\].u_sram.u_macro/rdata_out[0] (fakeregfile_128x64). 4850 pins have none ... 4850 pins of blocks lie on no track of their layer

Diagnosis. The floorplan places each register file at an exact position (``place_macro -exact``), which keeps the macros flush with the core edge but leaves their M4 pins between routing tracks. With the macros snapped to the tracks (the same command without ``-exact``) global routing found no overflow and detailed routing finished in 13 seconds with 210 violations, all around the macros' pins: 56 metal spacing, 56 shorts, 53 end-of-line spacing and 27 end-of-line keep-out on M4, 13 cut spacing on V4, 4 on M5 and 1 short on M2. Snapping also moved some macros up to 0.3 um outside the core, which the floorplan check refused, so the committed floorplan keeps ``-exact``.

The stock clock tree, without the plan's SRAM clock handling, gave the figures below at the slow corner (from the flow's own reports):

======================= ============ ==============
figure                  after tree   global route
======================= ============ ==============
setup WNS               -154.3 ps    -155.2 ps
setup TNS               -36,846 ps   -37,260 ps
hold WNS                +1.6 ps      +0.2 ps
hold buffers            8,446        2,022 more
clock skew (setup)      230.2 ps     225.2 ps
======================= ============ ==============

Next. The macro positions are to be computed on the track grid inside the core, and the clock tree built to the plan (insertion of 300 ps or less, skew of 30 ps or less, SRAM clock pins hung ahead by the advance derived at the fast corner), with timing repaired after the tree against the mean clock arrival.

First placement
===============

Runs ``place-1`` (LANES = 3) and ``place-2`` (LANES = 1) took the synthesized netlist through floorplan, macro and pin placement, taps, the power grid, the scan swap, global placement, timing repair and detailed placement, with slow and fast corners loaded. The whole sequence takes about 80 seconds on 8 threads.

=========================== ============== ==============
figure                      place-1        place-2
=========================== ============== ==============
cells (synthesis)           189,232        113,530
WNS after global placement  n/a            -46.1 ps
WNS after detailed place    -74.7 ps       +2.7 ps
TNS after detailed place    -33,937 ps     0
failing endpoints           1,697          0
scan flops swapped          n/a            23,667
utilization                 n/a            63.7%
congestion estimate         n/a            21.8% usage, 1 overflow
=========================== ============== ==============

In ``place-1`` the worst paths were in the coefficient unit's reciprocal (-74.7 ps), the lanes (-46 to -56 ps), the segment counter (-55 ps) and the configuration unit's tolerance divider (-50 ps). At one lane the same RTL met the clock: the endpoints within 5% of the period were 568 in the lane (worst +2.7 ps), 886 in the segment counter (+4.5 ps), 122 in the coefficient unit (+7.5 ps) and 57 behind ``vout_ready`` in the drain (+16.6 ps).

Two faults of the flow were found and fixed on the way. The floorplan step resized cells before any later step applied the removed-cell list, which left 6,547 fractional-drive cells in the first placed netlist; the outline hook now applies the list first. The macros were placed in a later step than the pins, so the back region moved between them; both are now placed in one session.

Excerpt of the detailed placement report, ``place-2``::

    detailed place report_worst_slack
    worst slack max 2.71
    detailed place report_clock_min_period
    core_clk period_min = 686.94 fmax = 1455.73

Not run: clock tree, hold repair, routing. The early sign-off run on the placed DEF passed lock, taps, sdc and constrained once the implementation's port budgets were added to the sign-off configuration; two setup cuts on the scan ports match no path until the chains are stitched and stand open for that run.

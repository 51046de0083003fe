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

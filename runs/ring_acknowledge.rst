Acknowledges after a ring reset
===============================

A ring reset takes both requests of the ring node down on its reset edge (edge 0). When the core had raised the configuration acknowledge in the last ring cycle before that edge, after the ring side's sample of edge -1, the ring node's synchronizer still held that earlier low sample on edge 1. ``config_busy`` then cleared on edge 1 and the reset set's request rose on edge 2. The old acknowledge falls in the core within four ``core_clk`` edges of the request's fall, but the constraints let its route into the ring node take up to one ``ring_clk`` period, so with 3 ns or more it was still high at the sample of edge 1. On edge 3 the ring side took it for the acknowledge of the reset set, lowered the request and ended the transfer before the core had applied the set. The core saw the new request fall and dropped the reset set. The ring registers then read their reset values with STATUS bit 1 low while the core kept counting with the written tolerance. The snapshot had the same dependence: a snapshot command on the first edge after the release could complete on the abandoned snapshot's acknowledge.

Fix (commit 6f05eb9). The constraints bound the crossing into the core by one ``core_clk`` period (689.655 ps) and the one out of it by one ``ring_clk`` period (5 ns), and the core lowers an acknowledge within four ``core_clk`` edges of seeing the request fall, so a left-over acknowledge has fallen at the ring node's synchronizer at most 8.5 ns after the reset edge, before edge 2. The ring node loads a counter on the reset edge and ignores both synchronized acknowledges for the next four edges, so it judges them only from samples taken on edge 3 or later. The reset set's request still rises on edge 2, since the core then sees it low for two ring cycles, and a snapshot started on edge 2 still completes on edge 5, the earliest that its own acknowledge allows. The core reset needs no such mask: the core holds both acknowledges low for the whole reset, which the ring side sees for at least three ring cycles.

Test. ``late_ack`` in the ring unit testbench (``make -C tests/unit/ring late_ack``) puts a transport delay on each acknowledge and on the snapshot word into the ring node, and on the snapshot request into the core, within the constraints' bounds. For each delay of 2.5, 3.0, 3.5, 4.0, 4.5 and 4.9 ns and ten clock phases it resets the ring 2 to 6 ring cycles after the edge that executes a write of TOLERANCE, and 1 to 4 cycles after the edge that executes a snapshot command followed by a new command on the first edge after the release: 540 cases a seed. Each case must end with the core holding the ring registers' set, STATUS bits 1 and 2 low, and the read registers holding the snapshot that the core last acknowledged.

=================== ======= ============================================== =========================================
run                 commit  test                                           failed cases (configuration, snapshot)
=================== ======= ============================================== =========================================
``ring-unit-1``     72df22d ``late_ack``, seeds 1 to 4, error limit raised 49, 193; 50, 192; 41, 193; 50, 192
``ring-unit-2``     6f05eb9 ``late_ack``, seeds 1 to 4                     0, 0 at each seed
=================== ======= ============================================== =========================================

``ring-unit-1`` ran the new test against the ring node of 72df22d, with the testbench's limit of 20 errors raised in a scratch copy so that every case was counted. In ``ring-unit-2`` the whole ring suite passes at seeds 1 to 4 (access, burst, snapshot, ring_reset, core_reset, transfer_ring_reset, both_resets, hops, latency, late_ack, and itol at seed 1), including the latency test's edge counts, and the suite's fault list is caught 18 of 18 (``make -C tests/unit/ring faults``). Two faults are new and fail ``late_ack``: no mask, and a mask two edges short. ``stale_ack_after_ring_reset``, which clears ``config_busy`` in a reset, now only moves the reset set's request to edge 1 and fails the latency test's count of 2. A mask one edge short (samples from edge 2) passes the test and is correct under the constraints, since the left-over acknowledge has fallen 1.5 ns before edge 2; edge 3 leaves 6.5 ns.

The locked testbench passes 12 of 12 runs on 6f05eb9 (run ``bench-19``). Its ring reset runs do not delay the crossings, so only the unit test reaches the case.

The ring unit testbench had not built since the reset synchronizer's bypass became a kit cell (commit b4c7aa8), because its file list left out that cell's simulation model. It builds again from commit c7b2b46.

Latency from acceptance
=======================

The requirements bound a curve's first vertex to 64 cycles of the curve's acceptance without back-pressure. The block was built to a bound of its own, 64 cycles from the later of the acceptance and the previous curve's last departure, and the testbench measured that form until the lock's copy of 72df22d changed ``FIGURE first_vertex_cycles`` to count from acceptance. On the RTL the figure is far above 64 in every run that gives it, at every lane count:

===== ======== ======= ======== ========== ========== ============= ========== ============ =======================
LANES workload latency extremes core_reset core_reset ring_reset    both_reset later of the vertices per lane-cycle
                                seed 1     seed 2     seeds 1 and 2 seed 1     two, idle    (workload)
===== ======== ======= ======== ========== ========== ============= ========== ============ =======================
1     6,726    1,648   16,434   16,863     18,480     2,455, 2,453  2,001      56, 55 to 56 1.0000
2     3,364    752     8,235    8,375      9,176      1,160, 1,161  878        56, 55 to 56 1.0000
3     2,252    453     5,503    5,545      6,074      784, 785      504        56, 55 to 56 1.0000
4     1,698    310     4,137    5,058      4,524      596, 597      317        56, 55 to 56 1.0000
===== ======== ======= ======== ========== ========== ============= ========== ============ =======================

The figures are ``make bench-lanes`` in run ``r5-pass-1`` (run ``bench-20``, commit 6f05eb9), 12 of 12 runs passing at each lane count. ``tb/run.sh`` at three lanes gave the same figures on 72df22d and on 6f05eb9 (run ``bench-19``), since the ring node's change between them does not touch the west port. The column "later of the two" is the block's own bound, held to 64 on every curve; "idle" is the delay of a curve that enters an idle block. The count sections of ``counts`` reach 1.0000 vertices per lane-cycle at one to three lanes and 0.8333 and 0.7499 at four, where the west port paces them, and ``make backlog`` gives 1.0000 over 454 cycles at three lanes: the rates of the Interface document's Flow control and throughput, unchanged.

Cause. The intake raises ``cin_ready`` whenever the curve buffer has room, so the west port takes a curve a cycle however many vertices wait ahead of it. At three lanes a stream whose curves average more than two segments brings more vertices than the lanes send, and the wait ahead of each new curve grows until the curve buffer and the coefficient queue are full (the workload's counts average 11.3).

Not mended. To keep the requirements' bound, the intake must lower ``cin_ready`` while the work ahead of a new curve could take its first vertex past 64 cycles. A curve's count is known only when it leaves the segment counter, 22 cycles after its acceptance, and ``cin_ready`` is registered, so the curve accepted on the edge after another is taken before anything of the other is known. A curve of count 1,024 then holds back the next one by about 340 cycles at three lanes. Holding records back until every count ahead is known would admit one curve in about 23 cycles, and the workload's 12.3 vertices a curve would then leave at about 0.53 vertices a cycle, 0.18 a lane-cycle against the goal of 0.999. That is an estimate, and no run was made of it. Count-1 curves could no longer arrive back to back either. Keeping both the throughput and the bound needs an upper bound on each curve's count from the record on the west port within its 310 ps budget, so that ``cin_ready`` can fall on the edge after a long curve's transfer. That unit was not designed. The miss stands in ``tb/pending`` with its figure, and the Interface document (Latency) gives the block's own bound as what it keeps and says that the requirements' bound is not met.

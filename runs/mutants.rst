Mutants
=======

Run ``mut-1`` ran the sign-off command's mutant check on the RTL of commit 87d5e85 with the twelve testbench runs. It caught 24 of 30 mutants drawn over all modules (the bar is 26) and 15 of 20 in control logic (the bar is 14), in 529 seconds on 4 cores.

The survivors, as the check printed them::

    survivor 9 (all): rtl/tess_segment_reciprocal.sv:88: bit 11 of 'quotient_q[s] | ...' stuck at 1
    survivor 19 (all): rtl/tess_float_sum.sv:26: u_segment_counter.g_pair_sum[0].u_sum.quarter stuck at 0
    survivor 23 (all): rtl/tess_segment_limit.sv:21: u_segment_counter.u_limit.clamp[6] stuck at 0 in 'value > 13'(limit)'
    survivor 24 (all): rtl/tess_coefficient_unit.sv:126: bit 0 of 'late_part_x[0]' stuck at 1
    survivor 26 (all): rtl/tess_float_root_check.sv:13: u_segment_counter.u_root_check.square[3] stuck at 0
    survivor 29 (all): rtl/tess_sync.sv:13: u_ring_node.u_snapshot_ack_sync.sync_first inverted
    survivor 91 (control): rtl/tess_segment_counter.sv:29: 'in_valid | (|valid)' stuck at 1
    survivor 92 (control): rtl/tess_config.sv:180: u_config.cfg_gate_enable inverted
    survivor 101 (control): rtl/tess_ring_node.sv:199: 'snapshot_done & ~core_reset' inverted
    survivor 102 (control): rtl/tess_config.sv:173: u_config.apply stuck at 1
    survivor 109 (control): rtl/tess_ring_node.sv:181: '~snapshot_request & ~snapshot_acked' stuck at 1

Diagnosis. The counter's survivors change an intermediate short-float value by a unit or so, which moves a count only when the exact value sits near an integer; the case files place counts in the middle of their range, so no curve crossed. No case used a clamp with bit 6 set and counts above it. The conic's h enters the lane rounded to 4 fraction bits, so its lowest bit matters only where A or B sits at a rounding tie. The ring survivors change when a snapshot completes or what it holds, which one snapshot after a quiet workload does not show. Survivors 91 and 92 change only clock-gate enables, which save power and are invisible at the ports.

Fix. The testbench gets curves whose counts sit at the rounding boundaries, clamps of every bit pattern that matters, conics at rounding ties of A and B, and snapshots at several known counter values and around resets. The design is not changed for any mutant.

Run ``mut-2`` (commit 28cdb1e's RTL, the new draw after the RTL changes) ran with the stronger testbench: 28 of 30 caught over all modules and 18 of 20 in control logic, in 408 seconds on 4 cores, so both bars are met and the open item is removed. The four survivors change no output that the specification defines:

* 19, the quarter-scale branch of the short-float sum, is never taken: both aligned mantissas are at most 0xFFFF and the sticky bit is set only when the smaller one is shifted, so the sum stays below 2^17 - 1. The branch is dead logic, which is listed for the RTL.
* 27, bit 3 of the square in the root check: the radicand has at least 15 low zero bits and a square with bit 3 set is 9 modulo 16, so the difference is 7 modulo 16 and never lies among the eight values below zero where the sign would change.
* 91 and 93 change clock-gate enables, which only save power.

Each earlier survivor that changes behaviour was also built by hand into a scratch copy of the RTL and failed the testbench. What the testbench still does not check is listed in its README.

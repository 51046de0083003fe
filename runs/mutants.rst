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

Run ``mut-2`` (commit 28cdb1e's RTL, the new draw after the RTL changes) ran with the stronger testbench: 28 of 30 caught over all modules and 18 of 20 in control logic, in 408 seconds on 4 cores, so both bars are met and the open item is removed. Its four survivors are the ones of ``mut-3`` below.

Each earlier survivor that changes behaviour was also built by hand into a scratch copy of the RTL and failed the testbench. What the testbench still does not check is listed in its README.

Run ``mut-3`` ran the check again, with ``-j 2``, on the RTL of commit 6e8f612 (unchanged since 28cdb1e, so the draw is the same) and the testbench that adds ``carries.txt`` and the test-mode core reset. It took 748 seconds on 2 cores::

    PASS  mutants      2 of 2 items passed, 748 s
    all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The survivors are the same four as in ``mut-2``. The check's own proof settled none of them, so each is answered here. None can be caught by a test, because none changes any output in any cycle under legal inputs.

* 19 (``tess_float_sum.sv`` line 26, ``quarter`` stuck at 0). The quarter-scale branch is never taken. The sum's inputs come from the aligner, which takes rounded squares (the lane sums and the dp sum) or rounded F values (a + b). A square of a 16-bit mantissa never lies strictly between 2^31 - 2^15 and 2^31, because 46,340^2 lies below that interval and 46,341^2 above it, so no aligned mantissa rounds up to 2^16 and both are at most 0xFFFF. The sticky bit is set only when the smaller mantissa is shifted, and a shifted mantissa is at most 0x7FFF, so the sum stays below 2^17 - 1 and ``quarter`` is always 0. The coverage check reports the branch unreached for the same reason (run record Coverage). The branch has since been removed for this reason (below).
* 27 (``tess_float_root_check.sv`` line 13, bit 3 of ``square`` stuck at 0). Clearing bit 3 of a square that has it set adds 8 to the difference, which changes ``short`` only when the difference lies from -7 to -1. The radicand has at least 15 low zero bits, and a square with bit 3 set is 9 modulo 16, so the difference is 7 modulo 16 and is never in that range. The difference is held to 20 bits, which keeps these residues, and the estimate lies within one of the root, so the difference never wraps.
* 91 (``tess_segment_counter.sv`` line 29, the gate enable's ``in_valid | (|valid)`` stuck at 1). The counter's clock then runs in every cycle. Its valid pipeline shifts in zeros in the cycles that the gate would have skipped, which leaves it unchanged, and the data registers that load in those cycles are read downstream only under ``out_valid``: the coefficient unit keeps the count that arrives with ``count_valid`` and writes its entry under its own valid pipeline. No port value changes in any cycle.
* 93 (``tess_config.sv`` line 180, ``cfg_gate_enable`` inverted). This swaps the two settings of ENABLE bit 1 for every clock gate: gates held open become gated, and gated ones are held open. Both settings give the same port values in every cycle for the reason given for 91, applied to each gate. Every gate's enable holds the valid signal that loads its data, the valid registers behind it hold zeros while it is off, and the register files are written through enables that are themselves valid-qualified (``bank_write`` in the vertex buffer). The gate stays forced open while the core is in reset in both. The testbench also runs curves under both settings (ENABLE 1 and 3 in ``mixed.txt`` and ``switch.txt``).

The testbench was not changed for these four. It was changed for coverage (run record Coverage), and the new curves and the test-mode reset leave the caught set as it was: 28 and 18.

Removal of the quarter-scale branch
-----------------------------------

The proof for survivor 19 shows that the quarter-scale branch of ``tess_float_sum.sv`` is dead logic, so it was removed (commit 290ea52), with the adder and the select that fed it. This changes the RTL after the freeze, for the reason of that proof, and the layout is to be rebuilt from the new RTL. The removal also takes mutant 19 out of the draw. Against the draw of ``mut-4``, the other 29 mutants over all modules and the 20 in control logic are unchanged but for their numbers and line numbers, and the free place goes to a constant of the same module (``total + 17'd1`` in ``g_pair_sum[2]``, inverted in bit 0), which is caught.

Run mut-5
---------

Run ``mut-5`` ran ``signoff run signoff/tess.toml --only design,bench,coverage,mutants -j 6`` on commit a649714. Besides the RTL change above, the RTL holds new assertions on the clock gates, which change no logic, and the testbench checks that an offered east beat holds until it is taken, checks every curve of the configuration switches against the exact rule of the interface document (section Configuration transfer) and withdraws and replaces records while the intake is disabled. The mutants took 342 seconds on 6 cores::

    PASS  mutants      2 of 2 items passed, 342 s
    all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    survivor 27 (all): rtl/tess_float_root_check.sv:13: u_segment_counter.u_root_check.square[3] stuck at 0 (Yosys's $mul, pin Y, bit 3 of 20)
    survivor 91 (control): rtl/tess_segment_counter.sv:29: 'in_valid | (|valid)' stuck at 1, in the logic of u_segment_counter.u_clock_gate.enable
    survivor 93 (control): rtl/tess_config.sv:180: u_config.cfg_gate_enable inverted

========= ======= ========== ========== ===================
run       commit  all        control    survivors
========= ======= ========== ========== ===================
``mut-4`` ddd9658 28 of 30   18 of 20   19, 27, 91, 93
``mut-5`` a649714 29 of 30   18 of 20   27, 91, 93
========= ======= ========== ========== ===================

The same run's coverage check passed with 99.527% of the lines (1,262 of 1,268) and 97.994% of the branches (342 of 349). What it leaves unreached is the list in the testbench's README (section Unreachable code), which no longer holds the quarter-scale branch. The twelve runs took 4.9 seconds together.

Survivor 27 stands for the reason given above. Survivors 91 and 93 still change no port value in any cycle, for the reasons given above, but they are now caught by a test that the mutant check cannot run. The clock gate assertions (testbench README, section Clock gates) were built by hand with each mutant into a scratch copy of the RTL, and every one of the twelve runs failed:

* 91, the segment counter's gate enable held at 1: ``%Error: tess_segment_counter.sv:47: Assertion failed in tess_tb.dut.u_segment_counter.gate_stopped`` at 46.9 ns (47.6 ns with seed 2), in the first idle cycle after the first set has applied ENABLE bit 1 high.
* 93, the force taken from ``cfg_gate_enable`` without its inversion: ``%Error: tess.sv:108: Assertion failed in tess_tb.dut.gate_setting`` at 46.6 ns (47.3 ns with seed 2), on the edge after the first set is applied.

The mutant check reads the RTL with its assertions ignored and removed (its ``read_slang.ys``) and simulates the flat netlist ``mutated.v``, which holds no assertion, and the testbench may not reach inside the design. A ``bind`` of a checker to ``tess_clock_gate`` from a testbench file was tried and fails the design check::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/tess_tb.sv:1728 bind tess_clock_gate

So the clock gate checks stand in the RTL, where the testbench runs them and the mutant check does not, and 91 and 93 remain survivors of that check with both bars met.

Each new check was seen to fail on a bad input, each in a scratch copy and undone afterwards:

* East hold: the drain changed to invert bit 0 of ``vout_data`` on every edge at which the beat is held. ``backpressure`` seed 1 fails with ``BENCH FAIL: beat changed while vout_ready was low: vout_valid 1, vout_mask 0001, vout_data ..., held ... (test backpressure, core cycle 334, time 230460)``, and ``counts`` and ``ring`` fail the same way. ``workload``, which never stalls the east port, passes.
* Switch rule: six edits of the testbench's rule, each one edge off, fail ``ring``. With the bound taken as E at or after A: ``BENCH FAIL: curve 800 (tag 0031, count 5) vertex 1 in slot 0: got 00313cfb50dd72c9, expected 00313cfb3add72ae under the new set (loaded on edge 20871, set applied on edge 20871)``. The load edge taken as T + 5 or T + 7, the parity condition left out, and A taken as the 12th or 14th edge after the request rises fail in the same way at a curve of switch 0 or switch 12.
* Clock gates: besides 91 and 93 above, a lane gate enable without the force fails every run at 1.38 ns with ``Assertion failed in tess_tb.dut.g_lane[0].u_lane.gate_running``, because the gates are forced while the core is in reset.

Not checked: no run resets the core while a beat is held by ``vout_ready`` low, and the switch rule is not checked where records wait in the curve buffer for queue credits. Gate-level simulation runs the netlists, which hold no assertions, so the clock gate checks run on the RTL alone.

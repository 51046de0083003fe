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

Release 2 at two lanes
----------------------

Run ``mut-6`` ran ``signoff run signoff/tess.toml --only mutants -j 4`` on commit d1e0d6f (the frozen RTL of release 2, LANES = 2, the same RTL function as ``signoff-11`` at 21e4cc9, and the case files of that commit). It took 352 seconds on 4 cores (353 s wall)::

    PASS  mutants      2 of 2 items passed, 352 s
    all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    survivor 0 (all): rtl/tess_segment_counter.sv:425: u_segment_counter.s4_dp_shift_n[5] stuck at 1 (Yosys's $dff, pin Q, bit 5 of 7)
    survivor 18 (all): rtl/tess.sv:104: '~cfg_gate_enable' inverted, in the logic of g_lane[0].u_lane.gate_force
    survivor 25 (all): rtl/tess_segment_counter.sv:263: bit 0 of the value after 'lanes_length = 5'(i + 1);' stuck at 0 in 'lanes_length = 5'(i + 1);', in the logic of u_segment_counter.lanes_length (Yosys's $mux, pin A, bit 0 of 3)
    survivor 90 (control): rtl/tess_segment_counter.sv:31: 'in_valid | (|valid)' stuck at 1, in the logic of u_segment_counter.u_clock_gate.enable
    survivor 94 (control): rtl/tess_config.sv:180: u_config.cfg_gate_enable inverted
    survivor 107 (control): rtl/tess_vertex_buffer.sv:26: 'write_valid | (|bank_write)' stuck at 1 in 'write_valid | (|bank_write) | gate_force', in the logic of g_lane[1].u_vertex_buffer.u_write_gate.enable

The check's bench is the locked testbench, which at this commit takes the design for one lane in its count figures but compares every vertex at two lanes.

The segment counter's two survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* 25, the longest lane's length. The length is the position of the highest one of the OR of the six lanes (negative lanes complemented), found by a chain of selects, one a bit; the mutant clears bit 0 of the value that the select of bit 3 passes on when bit 3 is clear. It changes the length only when the longest lane has 1 or 3 bits, and then takes it one short, so the lanes are scaled up one bit further. The scaled value is exact as long as it fits: a part of 2^L (a lane of -2^L) becomes 2^15 and wraps to 0 in the 15-bit part, and two parts near 2^L give squares whose sum passes 2^30 and wraps in the 30-bit sum. A cubic whose second difference is (8, 0) under tolerance 1, count 3, then gets a span of 0 and count 1. No case file held a curve of lanes that short: curves of chosen count are found by scaling a shape up, and tolerance 1 was only given to full-range curves.
* 0, bit 5 of the complement of dp's scale. The scale is dp's length less 12, from -12 to 30; bit 5 of its 7 bits is set for -12 to -1 only, so the mutant takes every negative scale 32 lower. The parts of dp are formed in stage 4 from the unmutated scale, so only dp's exponent is wrong, 64 too low in the square and 32 too low in a = dp itol. A negative scale means dp below 2^-3 units on both axes, which for a conic needs its P1 inside the box and a weight below 2^10 over P1's offset. The term a then vanishes beside b, which changes the count only where a decides it. No case file held such a conic.

The testbench gets ``scales.txt`` (commit d296472; testbench document, section Scale cases), played by ``extremes``: cubics under tolerance 1 whose longest lane has each length from 1 to 16 bits with vectors at the top of the length, and 24 conics whose dp lies below 2^-3 and decides the count. Before the run, each survivor was turned on in the mutant check's own build of the bench with the new file in a scratch case folder: the first curve of each section failed (``curve 0 (tag 0001, count 3) vertex 1 in slot 1: got 00010007d00003f8, expected 00010007d00003ea`` for 25, ``curve 0 (tag 0001, count 8) vertex 3 in slot 1: got 0001c3ba3cf0f11f, expected 0001c3ba3cf0f11e`` for 0), and both passed without a mutant.

Run ``mut-7`` ran the same command on commit d296472, in 352 seconds on 4 cores::

    all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Mutants 0 and 25 are caught by ``extremes``. The draw is the same: the case files are not part of it.

Run ``mut-8`` ran it again on commit 07646fa, whose ``carries.txt`` was written anew for release 2's count chain (run record Coverage), in 348 seconds on 4 cores, with the same result: 29 of 30 and 17 of 20 caught, 0 and 25 by ``extremes``, and the four survivors below.

========= ======= ========== ========== =====================
run       commit  all        control    survivors
========= ======= ========== ========== =====================
``mut-6`` d1e0d6f 27 of 30   17 of 20   0, 18, 25, 90, 94, 107
``mut-7`` d296472 29 of 30   17 of 20   18, 90, 94, 107
``mut-8`` 07646fa 29 of 30   17 of 20   18, 90, 94, 107
========= ======= ========== ========== =====================

Run ``bench-12`` (``make bench-lanes`` at commit 9063b50) passed all twelve runs at one, two, three and four lanes with the two new case files, and ``signoff run signoff/tess.toml --only design,bench`` passed both checks at the same commit.

The lane's gate force
~~~~~~~~~~~~~~~~~~~~~

Survivor 18 takes the inversion out of ``gate_force = rst | ~cfg_gate_enable`` for lane 0 alone, so lane 0's gate is forced open while gating is enabled and gated while it is disabled, and still forced in reset. It changes only when lane 0's clock runs, and a lane's outputs do not depend on that:

* The gate's enable is ``in_valid | (|valid) | gate_force``, latched while ``core_clk`` is low, so whatever the force, the lane's clock runs on every edge at which a slot enters or any stage holds one. The force adds edges only while the lane is idle.
* On such an edge the valid pipeline shifts in a zero, which leaves it at zero, and in reset it is cleared either way, so the two valid pipelines are equal in every cycle.
* Every other register but the forward-difference registers loads on every edge from the stage before it, so the value that a stage holds while its valid bit is high was loaded on the edge that moved the slot there, from the stage before, which held the same slot. The forward-difference registers step only with a slot in stage 1 (``valid[1]``), so the edges that the force adds leave them alone.
* Hence ``out_valid`` (the last valid bit) is the same in every cycle, and ``out_vertex`` is the same whenever ``out_valid`` is high. ``out_vertex`` differs only while ``out_valid`` is low.
* The lane's vertex buffer loads ``write_data`` from ``out_vertex`` on every edge of its own gated clock, and writes it into a bank only on the next edge, under ``bank_write``, which it registers from ``write_valid`` (the lane's ``out_valid``) on the same edge as ``write_data``. A ``write_data`` loaded while ``out_valid`` was low is never written, so the banks, their reads and every port are unchanged.

The lane part of this argument was checked formally (``tests/formal``, README there): two lanes on the same inputs, each with its own gate force free in every cycle, from zero, with the clock gate's latch modelled. Run ``formal-1`` (``make -C tests/formal``, ``JOBS=2``, at commit 6b682c5, whose lane is the frozen RTL's) proved 19 of 19 parts in 2.3 minutes: the valid pipelines and the forward-difference registers equal in every cycle, every stage equal wherever its valid bit is high, and ``out_valid`` equal with ``out_vertex`` equal whenever ``out_valid`` is high. The constant term of stage 1 follows from a proved part and a step read from the RTL, because the solver did not decide it directly in 8 minutes (README there). Both of the proof's faults were caught with counterexamples (``make faults``): a gate enable without the valid pipeline fails the valid part, and forward-difference registers that step on every gated edge fail theirs. The vertex buffer's part of the argument, the last point above, was read from the RTL and not proved.

So 18 changes no port value in any cycle, the check's own proof did not settle it within its time, and no test that the check runs can catch it. It stands as a survivor with this proof; both bars are met without it.

The three clock-gate enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Their reasons were read again against the release 2 RTL and stand, at the new numbers and lines:

* 90 (``tess_segment_counter.sv`` line 31, the enable's ``in_valid | (|valid)`` stuck at 1, formerly 91 at line 29): the reason given above for 91. The counter's valid pipeline (lines 36 to 42) shifts in zeros on the added edges, every data register of the counter, its delay lines and its root unit is a stage register loaded from the stage before, with no register that keeps a value from slot to slot, and the coefficient unit takes the count into its delay line only on its own gated edges and uses it only for the slot that ``count_valid`` started (``tess_coefficient_unit.sv`` lines 28, 37 and 60).
* 94 (``tess_config.sv`` line 180, ``cfg_gate_enable`` inverted, formerly 93): the reason given above for 93, applied to each gate. At release 2 the gates are the segment counter's, the coefficient unit's, each lane's (as for 18 above) and each vertex buffer's write side (as for 107 below), all with enables of the form valid input, or any stage valid, or force. ``gate_force`` is ``rst | ~cfg_gate_enable`` (``tess.sv`` line 104), so the gates stay forced in reset with or without the mutant.
* 107 (``tess_vertex_buffer.sv`` line 26, ``write_valid | (|bank_write)`` stuck at 1, new at release 2): the write side's clock runs on every edge. On an added edge ``write_valid`` and ``bank_write`` are low, so ``written`` adds 0, ``bank_write`` loads 0 again, and ``write_address`` loads ``written[8:2]``, which it already holds: after the last write's two edges it was loaded with the count after that write, and the count has not moved. Only ``write_data`` loads another value, and a bank writes it only under ``bank_write``, which is low until the edge that loads ``write_data`` with the next vertex. The banks, and so every read and port, are unchanged.

Each of the four was built by hand into a scratch copy of the RTL at commit 6b682c5 and run with the testbench, whose build runs the RTL's assertions (testbench document, section Clock gates). 90, 94 and 107 (built into both vertex buffers) failed all twelve runs, at the first idle cycle after the first set applies ENABLE bit 1 high: ``tess_segment_counter.sv:51: Assertion failed in tess_tb.dut.u_segment_counter.gate_stopped`` (46.9 ns), ``tess.sv:108: Assertion failed in tess_tb.dut.gate_setting`` (46.6 ns) and ``tess_vertex_buffer.sv:48: Assertion failed in tess_tb.dut.g_lane[0].u_vertex_buffer.gate_stopped`` (46.9 ns). 18, lane 0's force taken from ENABLE bit 1 without its inversion, passed all twelve: the lane's own assertions read the force it receives, which is forced whenever gating is on, and ``gate_setting`` reads the block's force, which the mutant leaves alone. No check of the testbench or the RTL ties the force that each unit receives to ENABLE bit 1; the testbench document lists this. The mutant check reads the RTL without its assertions in any case, so the four stand as survivors with the reasons above.

Release 3: the lane level
-------------------------

Run ``lane-signoff-8`` was the first whole run of the lane after the testbench's reset traffic was mended (commit 9d15211), and ``lane-signoff-9`` (commit dd5fa87) the recorded one. The lane is tested where it stands, by the top's testbench through ``tess_tb.dut.g_lane[0..2].u_lane``. Both drew the same mutants and gave::

    PASS  mutants      2 of 2 items passed, 614 s
    all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    control  75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

The five survivors are all in ``tess_lane.sv`` and change only what the lane does on a gated edge without a slot in stage 1:

* 92 and 94 (line 317, ``valid[1] && loaded`` stuck at 1 in the logic of ``jerk_x_complement`` and ``jerk_y_complement``): the jerk registers load stage 1's third difference on every gated edge.
* 101 (line 317, ``valid[1]`` stuck at 1 in the logic of ``curvature_x_complement``): the x curvature register loads stage 1's second difference whenever stage 1's ``loaded`` is high, with or without a slot.
* 96 (line 59, ``u_records_gate.enable`` stuck at 1): the records register loads on every edge.
* 107 (line 49, ``gate_force_q`` stuck at 1): the lane's gates are forced open in every cycle.

Why the block's testbench cannot see them. Stage 1 of the lane is loaded on every gated edge from the records register, picked by the registered ``in_select``. The scheduler drives a lane's select and k only from its pending slots, and holds them while it stalls, and the records register keeps the broadcast of the lane's last slot. On a gated edge without a slot, stage 1 therefore holds the differences of the curve that the lane is stepping, or of the next curve that the lane will load, and a register loaded from it (92, 94, 101) takes the value that it already holds, or one that the next load replaces. 96 loads records that stage 0 reads only under a slot, and 107 adds gated edges, which the valid pipeline and the stepping registers ignore (section The lane's gate force). So in the block no port changes, and the check's own proof did not settle them.

Better test. The lane's unit test (``tests/unit/lane``) drives random k, select and records on every cycle without a slot, which a lane must ignore, and checks the gated clock. It now also checks that the records register's clock runs only for a slot or a forced gate. Each survivor was built by hand into a scratch copy of the RTL and run with ``tests/unit/lane/run.sh 3000 1`` (run ``mut-lane-1``), which runs 48 results at one to four lanes:

========= ====================================================== ===============================
mutant    failing results of ``run.sh``                           first failure
========= ====================================================== ===============================
92        24 of 48 (every run with gaps)                          2,276 of 3,956 vertices wrong
94        24 of 48                                                2,335 of 3,956 vertices wrong
101       22 of 48                                                1,960 of 3,956 vertices wrong
96        28 of 48 (the records clock check)                      records clock without a slot
107       28 of 48 (the records clock check, gate forced)         records clock without a slot
========= ====================================================== ===============================

The unmutated RTL passes 48 of 48. The mutant check runs only the block's testbench, so the five stay survivors there; the control bar of 70% is met without them.

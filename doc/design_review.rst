Design review
=============

The plan was reviewed against the requirements by working concrete cases through it: ordinary operation, limits and mode changes, and budgets. Each row gives the failing case, its severity, the fix taken into the plan or the reason for none, and the test or run that covers it. Rows R1 to R12 come from the first review of the plan, and R13 from a second one. The review of the first full pass, the reviews of release 2 and the reviews of the release 3 and release 4 plans follow in sections of their own.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - With one new curve allowed per run, counts 1, 1, 1, 5 at three lanes give 12 vertices in 5 cycles (0.80 per lane-cycle), and 1, 1, 5 gives 0.83, although the intake offers three vertices a cycle.
     - high
     - A run may start new curves anywhere. The scheduler broadcasts as many records as a run can span (two at two or three lanes, three at four) and prefetches two queue entries a cycle.
     - bench run ``counts`` at one to four lanes (``tb/run.sh --lanes N``, and ``make bench-lanes`` at three in CI). At two and three lanes the 1, 1, 5 and 1, 1, 1, 5 sections from a full curve buffer reach 1.0000 vertices per lane-cycle, and the 600 curves of count 1 after a 2,000-cycle east stall leave at the drain's four vertices a cycle. At four lanes both mixes average fewer than four vertices a curve and are held to the west port's rate (F5). The third broadcast record of four lanes is reached in the workload, back-pressure, reset and ring runs (3 to 31 slots each, every vertex compared)
   * - R2
     - A curve accepted one cycle after a curve of count 26 leaves 65 cycles after its acceptance, and about 400 behind a curve of count 1,024. No in-order block that buffers 256 records can bound every curve's wait from acceptance.
     - high
     - Not fixed. The block keeps its own bound, from the later of a curve's acceptance and the previous curve's last departure (Interface document, Latency). The requirements' bound from acceptance is not met and stands open with its figure. Holding records back at the west port would need each curve's count at its acceptance, and the counter gives it 22 cycles later.
     - bench runs without east back-pressure print ``first_vertex_cycles`` from acceptance (up to 6,074 cycles in run ``bench-19``) and hold every curve to 64 cycles under the block's own bound; run ``latency`` covers first counts from 1 to 1,024 and streams of count 8
   * - R3
     - Scan flops have no reset pin, so a synchronized reset left ``cin_ready`` high for several edges after ``core_rst_n`` fell, and a credit counter behind a closed clock gate kept a random value through reset.
     - high
     - The port registers are cleared by the synchronizer's output, one edge before the rest of the core, and every clock-gate enable is forced on in reset. The assertion is synchronized too (R13).
     - bench run ``core_reset``: no handshake from the second edge after ``core_rst_n`` falls; runs from a random start state
   * - R4
     - With configuration copies in both domains, a core reset alone returned the core to TOLERANCE and CLAMP reset values while the ring read back the programmed ones.
     - high
     - The ring registers are the one copy. The whole set is sent after either reset, ``cin_ready`` stays low after a core reset until it has arrived, and every reset value is legal.
     - bench runs ``core_reset`` and ``ring_reset``: non-default values, each reset alone in mid-traffic, readback and the counts of the first curves after the reset
   * - R5
     - A transfer takes several ring cycles; writes on adjacent ring cycles lost one value or changed held data, a counter read returned an old snapshot, and a command in the first cycle after ring reset was dropped.
     - medium
     - The set is frozen while a transfer is busy, writes during a transfer leave it pending, reads return the last completed snapshot with a valid bit, and the ring reset is synchronous and common to the ring.
     - bench run ``ring``: back-to-back writes at random phase, snapshot and counter reads; run ``ring_reset``: commands in each of the first five ring cycles
   * - R6
     - A 16-bit vertex number wraps from 65,535 to 0, and 65,536 mod 3 = 1, so one lane got two slots in one run and skipped a buffer entry.
     - medium
     - Vertex numbers count modulo LANES x 512, so the lane pointer and each lane's index wrap together.
     - the scheduler's assertions, in every testbench build, check at every slot that the lane is the vertex number modulo LANES and the lane index the number divided by LANES, modulo 512. At three lanes every bench run crosses the wrap at 1,536 vertices (1 to 67 times), with every vertex compared at the east port (``make bench-lanes``). A number that wrapped at 2,048 failed the assertion at its first wrap, and the vertex compare with assertions off
   * - R7
     - Exact conic coefficients with one endpoint left 13 bits of the 320-bit entry for the reciprocal, which needs about 38.
     - medium
     - The entry holds both endpoints and the coefficients with common factors taken out (the conic's A is restored from the endpoints), which leaves 40 bits for the reciprocal (plan, Coefficient queue entry).
     - model tests with full-span points, w near 4 and n = 1,024; the bench checks k = n against the last control point bit for bit
   * - R8
     - With the first region split, the lane region was at 80% density while the front's middle band was at 38%.
     - high
     - Region boundaries follow each unit's area at about 65% density, and the plan (Floorplan) keeps the area table per region.
     - density per region after global placement and the global-route overflow in the lane region
   * - R9
     - A 6 um channel between facing macros held 248 register sites against 256 read and write registers of a pair plus address and hold buffers.
     - medium
     - Channels hold only the write-side registers and hold buffers, read registers sit at the channel's open end, halos are 1 um or less, and the channel width is derived from its register count.
     - the floorplan check after macro placement compares free sites per channel with the registers bound to its macros
   * - R10
     - A 40 ps SRAM clock advance at the slow corner is about 20 ps at the fast one, while the macro's 50 ps hold does not shrink, which left -5.5 ps on every SRAM input pin.
     - medium
     - The advance is derived at the fast corner (about 35 ps there), and leftover hold is fixed with BUFx2 in the channels.
     - fast-corner hold report on every SRAM input pin after the clock tree, with the hold buffer count
   * - R11
     - ``vout_data`` timed from the clock port misses the output budget by the clock's insertion delay.
     - rejected
     - Port budgets count from the mean clock arrival at the registers, so insertion cancels and about 200 ps remain.
     - sign-off timing of the output paths at the slow corner
   * - R12
     - The unit cell table summed to 85,000, not 82,000.
     - low
     - Lanes 18,500 each and the rest 26,500.
     - cells per unit at the first synthesis, in the run records
   * - R13
     - The block alone is reset in mid-traffic while its neighbours run. An asynchronous drop of ``cin_ready`` or ``vout_valid`` lands within picoseconds of a ``core_clk`` edge, so path transform or raster setup samples a change that no timing analysis covers, and skips or repeats a transfer.
     - high
     - Both edges of ``core_rst_n`` are synchronized. The port registers are cleared by the synchronizer's output, one edge before the distribution register resets the logic behind them, so the handshakes change only on a ``core_clk`` edge and no port accepts a transfer while the logic behind it is in reset. The minimum reset length covers both edges.
     - bench run ``core_reset``: ``cin_ready`` and ``vout_valid`` low from the second rising edge after ``core_rst_n`` falls, and no transfer after it; timing of the synchronizer's output to the port registers in the sign-off timing run

Review of the first full pass
-----------------------------

The first full pass, from RTL to a signed-off layout at LANES = 1, was reviewed against the requirements, the interface document and the run records. Rows F1 to F9 give what it found.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - F1
     - The RTL accepts LANES 1 to 4 and rows R1 and R6 describe two to four lanes, but the testbench ran at LANES = 1 alone, so the runs listed for R1 and R6 could not show them. Every lane busy, in curve order, with short curves back to back, was untested where it matters.
     - high
     - The testbench takes its lane count from a define that only its run script sets (``tb/run.sh --lanes N``), so the sign-off builds the bench without a parameter override. All twelve runs pass at LANES = 1, 2, 3 and 4 with no RTL change, and CI runs them at three. Each check was broken once at three lanes and failed: the 64-cycle bound set to 60, a scheduler that ends a run at every curve boundary, a vertex number that wraps at 2,048.
     - ``make bench-lanes`` (LANES = 3) in ``make ci`` and ``make signoff``; workload 1.0000 vertices per lane-cycle and at most 63 cycles to the first vertex at every lane count (testbench document)
   * - F2
     - Nothing checked that a clock gate stops its clock. A gate enable held on (mutant 91) or inverted against ENABLE bit 1 (mutant 93) changes only power, is invisible at the ports, and survived the mutant check.
     - medium
     - Assertions beside each clock gate (``gate_stopped``, ``gate_running``) and in the top level (``gate_setting``) check that each gated clock stops while its unit is idle with ENABLE bit 1 set and runs while bit 1 is clear. They add no logic. A bind from the testbench is refused by the sign-off's bench rules, and the mutant check reads the RTL without assertions, so 91 and 93 remain survivors there, with their argument in the mutant record.
     - every bench run; mutants 91 and 93 built by hand fail all twelve runs; run ``mut-5``
   * - F3
     - The interface document did not require a stalled east beat to hold, and raster setup samples it across a channel.
     - high
     - The interface document gives the hold rule of both ports, and where a beat may be withdrawn (only in a core reset). The RTL already held it: the output register loads only when ``vout_valid`` is low or ``vout_ready`` high.
     - the testbench's hold check in every run (about 21,000 stalled edges); run ``ring`` withdraws and replaces west records; a drain that flipped one data bit while stalled failed ``backpressure``
   * - F4
     - Nothing bounded which accepted curve first uses a newly applied configuration, and the switch run accepted either set for each curve.
     - medium
     - The interface document gives the exact rule: a set applied on core edge A is used by every curve that the segment counter loads on edge A + 1 or later, so every curve accepted on A − 5 or later uses it.
     - run ``ring``: every curve of every switch checked against one set; rules one edge off fail. Where records wait for queue credits the rule is not checked
   * - F5
     - At four lanes the count mixes 1, 1, 5 and 1, 1, 1, 5 average 3.33 and 3 vertices a curve, and the west port takes one curve a cycle, so four lanes cannot stay busy: run ``counts`` at LANES = 4 read 0.9885 against 0.999.
     - low
     - No design change. The limit is the west port's one curve a cycle, and the scheduler kept all four lanes busy while the queue held curves. Such a section is held to 0.999 of its vertices per curve divided by LANES, over 14,400 curves, and fails a window that reads above that rate.
     - run ``counts`` at LANES = 4: 0.8333 and 0.7499 against 0.8325 and 0.7493
   * - F6
     - The ``[[retimed]]`` entry of the sign-off configuration listed every register of the lane, the segment counter and the coefficient unit, while the cause was the naming of multi-dimensional registers.
     - medium
     - The entry names the lane's 25 multi-dimensional registers and the segment counter. The coefficient unit pairs in full. In the segment counter, listing only the squares stage's unpacked arrays left differences from the first random cycle in the registers that they feed, so the unit is listed whole.
     - the rtl check, with the compare points that rest on random cycles before and after (run record Sign-off runs)
   * - F7
     - The integration notes said that power analysis counts 2.5 mW per macro, while the power check adds that figure to the register file's own Liberty power.
     - low
     - The Plan (Power grid) and the integration notes say what was analysed: about 7.9 mW a macro from the typical view at the workload's activity plus 2.5 mW, and IR drop at that power, both as estimates.
     - the power and IR checks of the sign-off run of record
   * - F8
     - The interface document says that a snapshot's three counters belong to one cycle, but the curve counter counted a record one edge after the vertex and stall counters counted their port events.
     - medium
     - The curve counter counts the west port registers' transfer, so all three count events up to the edge two before the copy.
     - no run checks the copy edge (interface document, Concurrent requests)
   * - F9
     - The layout of record was built in a working tree whose floorplan predated a flow setting, so a clean checkout of its commit built another layout.
     - high
     - Each layout stage records the content of what it reads and the next stage refuses a database built from other inputs. Two clean clones at different paths build byte-identical results.
     - run records Reproducibility (``repro-1`` and the builds of the sign-off of record)

Review of the release 2 plan and work
-------------------------------------

Release 2's plan (area recovery and the lane count set again) was reviewed before the work, rows D1 to D5. A second review, of the Plan's new arithmetic and pipeline against the requirements alone, worked cases through its definitions with scripts of its own, rows E1 to E6. Rows G1 to G6 were found during the work, and V1 and V2 come from the review of release 1.0's layout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - D1
     - The Horner form cannot reach the lane budget under the kept error bounds: the cubic bound of 161/256 is exactly what its widths give and all nine products multiply two variables, about 29,400 cells a lane.
     - high
     - The lane steps exact integer polynomials of 2 N and D in k by forward differences of stride LANES and divides once per axis; the products by n and n^2 are formed once a curve in the coefficient unit. Points are the correctly rounded curve points, within 1/2 unit. The lane still misses its budget (25,212 cells in the block at two lanes against 18,500), held by its registers, the start values at k0 and the divider (run record Area recovery).
     - model tests on 44,887 points against the exact curve (largest error 0.5000 at ties); lane unit bench at LANES 1 to 4 with four planted faults; ``unit-lane-1`` to ``-13``
   * - D2
     - Count-1 curves one a cycle give two vertices a cycle, 0.667 a lane-cycle at three lanes.
     - rejected
     - The west port's one curve a cycle sets the rate, as the interface document already states.
     - run ``counts`` at LANES = 2, 3 and 4 (``make bench-lanes``)
   * - D3
     - Vertex-buffer rows on the north and south edges repeat a rejected layout and leave a middle lane without a row.
     - medium
     - Each lane's four register files stand as one row of two facing pairs at the east end of its own band, with the drain in a column at the ``vout_`` pins, compared at placement and global route with the rows at the east edge.
     - runs ``plan-3`` to ``plan-6`` (run record Floorplan with lane bands); the clock check at FF on the routed layout
   * - D4
     - A counter cut to an odd depth puts both curve-buffer reads of a busy cycle in one bank, and one cycle of latency slack is left.
     - medium
     - The counter has 16 stages (SEGMENT_LATENCY = 16, even); the second read follows the first by 19 cycles. The latency table of the Plan counts every register: 56 cycles at LANES = 2.
     - the curve buffer's bank assertion in every run; first_vertex_cycles 55 to 56 at LANES 1 to 4; run ``trace-1``
   * - D5
     - The scheduler budget of 5,000 lies below its own flip-flops and select logic.
     - low
     - Budget 6,500. The scheduler holds its six entries by record in complement form and comes to 7,155 cells alone at three lanes (6,544 in the block at two), 655 over; depth 4 meets the budget but not the rate.
     - ``unit-sched-1`` to ``-6``; the counts sections at 1.0000 at LANES 2 and 3
   * - E1
     - Conic P0 = (181, 148), P1 = (168, 184), P2 = (82, 143), w = 12,945, tolerance 1: the count was 3 with the polyline 2.86 units from the curve (6 needed), and 116 once the curve moved by (100,000, 0). dp was taken about the origin while R was taken about the centre.
     - high
     - dp, the exact count and the counter are taken about the box centre, DP = (P0 + P2 - 2 C) 2^14 + 2 w (C - P1), so the count no longer depends on where a conic lies.
     - the model's polyline and translation tests, both seen to fail with the origin's dp; the review's cases in the hard count set and ``extremes.txt``; runs ``model-counter-2``, ``unit-counter-11``
   * - E2
     - Three count-1 curves accepted on edges 0, 1 and 2 at one lane: the third curve's first vertex leaves 65 cycles after its acceptance.
     - medium
     - The idle latency is now 56 cycles. Under the block's own bound, counted from the later of a curve's acceptance and the previous curve's last departure (Interface document, Latency), no case exceeds 64. The requirements' bound from acceptance is not met (R2). The Plan gives the latency table and the worst case under the block's bound.
     - ``first_vertex_cycles`` in every run without back-pressure; run ``trace-1`` (count-1 curves with gaps of 1 to 71 cycles, at most 56)
   * - E3
     - A cubic with collinear, evenly spaced points or a conic with three equal points reaches root(0), which the Plan did not define.
     - low
     - The Plan defines root(0) = 0, so y = 0 and n = 1, as the model and the RTL did.
     - the collinear and coincident cases of the hard count set, in the model tests and the counter's bench
   * - E4
     - The Plan's own step bounds add to 4.651e-4 for a cubic and 7.316e-4 for a conic, not 4.5e-4 and 7.2e-4.
     - low
     - The figures are corrected; both stay under 2^-10, so no count changes.
     - the model's measured excess of y (at most 0.367)
   * - E5
     - The unit table still named the reciprocal of n and the Horner lane, and the requirements name the count's reciprocal and endpoints copied from the control points.
     - low
     - The table is redone. The divide per axis replaces the reciprocal, and vertices 0 and n equal the control points bit for bit because the arithmetic is exact at both ends, with no copy; the Plan (Lane evaluation) says so as a departure from the requirements' wording that keeps their function.
     - the model's endpoint test; the lane unit bench runs every curve to vertex n
   * - E6
     - IR drop is analysed at the register file's own typical power plus 2.5 mW a macro, where the requirements give 2.5 mW a macro at full rate.
     - low
     - Kept, as it gives more power than the requirements' figure; the Plan (Power grid) and the run table say that the power and IR figures are estimates on the typical view.
     - the sign-off's power and IR checks
   * - G1
     - The segment counter's budget of 8,000 cannot be met under the count rule: dp and R / tol - 1 cancel, so w P1 must be exact and R needs 14 bits through six squarers at the smallest weights.
     - high
     - Shared cubic and conic datapath, table roots, a 14-bit chain and complement storage: 34,896 to 17,131 cells alone (21,365 in the block), ten runs. The miss stands, and the sizing rule takes the measured totals.
     - ``unit-counter-0`` to ``-11``; the counter's unit bench
   * - G2
     - At the measured totals three lanes come to 136,645 cells, beyond what sign-off fits, and one lane to 63,303.
     - high
     - LANES = 2 (98,013 cells, 16,013 from 82,000 against 18,697 at one lane): 28 register files, two vertices a cycle. The lane and the counter hold three lanes back; forming the start values at k0 once a record ahead of the lanes (about 8,000 cells a lane at three lanes) was not tried.
     - ``syn-10`` to ``syn-13``
   * - G3
     - The coefficient unit held the block's worst path (layout ``plan-3``: -94 ps from the curve buffer's record register into the first product).
     - medium
     - The second read delivers the record three cycles after the count, and the unit has one product a stage over four stages, the entry still at count + 7. A variant with split products closed with more margin (+20.8 ps) but cost 1,600 more cells, which would have made one lane the nearer total.
     - layouts ``route-10`` (+10.7 ps setup at SS, +8.8 ps hold at FF) and ``trial-2`` (+20.8 ps, +10.1 ps)
   * - G4
     - Run ``ring`` with seed 1 depends on the block's latency: its traffic can have no vertex leaving during the late snapshot commands. It failed at three lanes and at four lanes on intermediate RTLs, and passes at every lane count on the RTL of the freeze.
     - medium
     - The testbench is locked. ``make bench-lanes`` holds the runs at one to four lanes to a list of known misses, ``tb/lanes_misses.txt``, which is empty on this RTL; a listed run that passes fails the check as well, which was seen once when this run passed again.
     - ``make bench-lanes`` at LANES 1 to 4
   * - G5
     - Without its define the locked testbench takes the design for one lane, so at the default of two its rate figures are vertices a cycle (2.0000), and the counts sections are judged against one lane.
     - medium
     - First left as it was, with ``make bench-lanes`` giving the per-lane figures at two lanes with the define. Defining it in the sign-off's bench is refused by its design check as a parameter override. Fixed in commit 488f116: the design's package holds ``DEFAULT_LANES``, the top's default of ``LANES`` and the testbench's ``LANES`` without the define, so the sign-off's bench reads 1.0000 vertices per lane-cycle at two lanes with no override. A scratch copy whose scheduler issues one slot a cycle, so that two lanes do one lane's work, passed all 12 runs of the testbench before the fix and fails ``workload`` and ``counts`` at 0.5000 after it.
     - runs ``bench-12`` (sign-off's design and bench checks, 12 of 12), ``bench-13`` (``make bench-lanes``), ``probe-lanes-1`` and ``probe-lanes-2``
   * - G6
     - The scheduler's prefetch of six entries keeps three and four lanes busy for the count mixes but not for long runs of count-1 curves from a full queue (0.779 a lane-cycle at three lanes in the unit test).
     - low
     - At the chosen two lanes every mix runs at full rate. The Interface document's statement of the rate is given by lane count. After release 2.0 the pop leaves the scheduler without a register and an arriving entry can be in the run of its own cycle, so an entry reaches a run three cycles after its pop, and six entries keep three lanes busy through count-1 curves (Plan, section Scheduler).
     - the scheduler's unit test at LANES 1 to 4 (runs ``scheduler-1`` and ``scheduler-2``, 0.7798 before and 1.0000 after at three lanes); the block's backlog test (runs ``backlog-1`` and ``backlog-2``, 0.7781 and 1.0000)
   * - V1
     - Hold at FF of +5.2 ps in release 1.0, against the 4 to 6 ps that a top can read worse.
     - medium
     - Hold repairs aim at 10 ps before routing and 8 ps in the ECO stage.
     - ``route-10``: +8.8 ps at FF; sign-off run ``signoff-10``
   * - V2
     - Ten register-file clock pins at 27 to 29 ps ahead at FF, under the derived 29 ps.
     - medium
     - Every row of register files has its own branch from the root buffer, with feed repeaters where the estimate gains and the registers' tree one buffer later where a row falls short.
     - the clock check on the routed layout (``route-10``)

Review of the release 3 plan
----------------------------

Release 3's plan (three lanes in two levels) was reviewed before the work, by working its parts against each other and against the sign-off command's rules for levels, layout, timing and closing. Rows L1 to L5 give what that review found, with the test or run of this release that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - L1
     - A 1.0% top share of the 2% static drop lies below what release 2.0's register-file region already drops (1.39%), and the top keeps all 32 register files.
     - high
     - The drop is split 1.4% for the top and 0.6% for the lane. The split may be set again at the RTL freeze from the first full pass, the sum kept at 2%.
     - the IR check of each level's whole sign-off run: ``lane-signoff-5`` 0.412% (VSS) against 0.6%; ``top-signoff-1`` 1.167% (VSS, at a register-file clock buffer) and 1.090% (VDD) against 1.4%; at the RTL freeze ``lane-signoff-7`` 0.412% and ``top-signoff-3`` 1.093%, and the split is kept. The denser grid over the register-file rows was not built in this pass.
   * - L2
     - Registering every lane input puts ``scan_en`` behind a scan flop, which shifts chain data into the lane's scan enables and stops case analysis; a registered reset arrives a cycle late.
     - high
     - The lane registers its data and control inputs (``in_valid``, ``in_k``, ``in_select``, ``in_records``) and its reset and gate force on the free clock; ``clk``, ``scan_en`` and the scan ports are not registered. The Interface document's minimum core reset length counts the lane's reset register (Resets).
     - RTL of commit f86f275; the lane's sign-off ``crossings``, ``structure`` and ``clocks`` (``lane-signoff-5``); the scan check at the top (chains through the lane segments, ``top-plan-10``); the testbench's reset runs at the minimum length (``core_reset`` with seed 1 is a listed miss that ends its traffic before the reset, ``scheduler-9``). The scan shift simulation shifts every chain of the whole netlist, lane segments included (``scan-top-1``, 26,061 flops).
   * - L3
     - A mirrored lane fails the R0-or-MY rule of the register files, and a lane placed on the row grid alone puts its west pins off the top's M4 and M6 tracks.
     - medium
     - The floorplan check holds each macro class to its own rule (lane blocks R0 or MX, register files R0 or MY) and each lane origin to a multiple of 8.64 um in y. The lane is 51.84 um high (six periods), and all three stand in R0, since MX would need a height that keeps mirrored pins on track.
     - ``make floorplan-check-cases`` (a lane off the 8.64 um grid and one in MY, refused with exactly their listed failures); the router's pin access at the top: 401 of 727 lane pins had no access point on the first abstract and all routed once the abstract carried the lane's pin-strip metal (run record Top level at three lanes, ``top-plan-6`` on)
   * - L4
     - The outline estimate scaled the register files with the cells, and the lane stack is denser than planned.
     - medium
     - The lane block is sized from its measured area: 146.88 x 51.84 um at 66.5% at the floorplan. The top's outline follows from the stack of three blocks on their 8.64 um period with the channels' heights: 343.44 x 171.72 um, against 322 x 161 um from areas.
     - the lane's placement and global route (``lane-place-1`` 71% and +9.8 ps, ``lane-grt-1`` one track over); the top's comparison at placement and global route (``top-plan-1`` to ``top-plan-4``)
   * - L5
     - Two queued count-1 curves give four vertices, issued as three and one, so "every lane busy while the queue is not empty" fails at the tail of any backlog.
     - low
     - The rule is: with the east port ready, every lane is busy in every cycle while at least LANES vertices wait to be issued. The scheduler was redesigned for it (Plan, Scheduler).
     - the scheduler's unit test (``scheduler-1`` fails on release 2.0's scheduler, ``scheduler-2`` passes 96 of 96) and the block's backlog test (``backlog-1`` 0.7781 on release 2.0's scheduler, ``backlog-2`` 1.0000 over 456 cycles)

Found in the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One finding of the first full pass at both levels was not among L1 to L5:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - L6
     - The top's placement missed setup at SS by 57.65 ps (``top-route-2``), beyond the about 5% of the period that the RTL should leave at placement. The coefficient unit formed each of its two products whole in one stage, and the top's mapping missed its clock by its own estimate (47 ps), after which it no longer builds each path to the clock, so whole units reached placement short of it.
     - high
     - The coefficient unit forms each product in two stages, the multiplicand by the low and by the high bits of the factor and then their sum, with the entry at count + 8 and the first vertex at 56 cycles (Plan, Units and pipeline); the top is mapped at the highest effort, which met the clock by its estimate. The RTL is frozen at that change.
     - placement of ``top-plan-12`` and ``top-route-3``: +18.60 ps at SS, no endpoint failing (``top-route-2``: -57.65 ps); routed +9.87 ps (``top-route-3``); the coefficient unit's unit test at latency 8 (20,000 curves) and ``bench-16``

Review of the release 4 plan
----------------------------

Release 4's plan (both levels laid out again at the planned 62% utilization) was reviewed before the work by working its section of the plan against its own budgets, the requirements and the kit's pitches and register-file size. Rows U1 to U8 give what that review found, with the test or run of this release that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - U1
     - With the channels' halos counted outside their needs and the origin rounded to the period, the lane drops to 48.96 um and, at 66.5%, widens to 155.5 um, and front, strip and back must then fit 166.5 um.
     - high
     - The channels' needs hold a halo on each side (4.16 um south is a halo, eight rows and a halo), and the lane is the largest period multiple that fits, 49.728 um (259 periods of 0.192 um). The width table (Plan, Outline at 62%) sets each width from release 3.0's placed areas.
     - the Plan's table with the laid-out figures; the lane at 49.728 um placed and routed alone at 69.5, 71.2 and 76.8% (``lane-r4-1`` to ``-3``). Front, strip and back came to 188.78 um, beside a lane of 133.056 um at 76.8%
   * - U2
     - The plan dropped the 660 west inputs that set release 3's lane height; at 49.7 um the west edge has about 1,813 M4 and M6 tracks, 2.75 a pin.
     - high
     - The lane's pins were placed and the lane routed alone at the candidate height before the top was built, with M2 in reserve.
     - ``lane-r4-1`` to ``-3``: 660 inputs on M4 and M6 (380 and 280 at 76.8%), no standard-cell pin without an access point, global routing 0 to 8 tracks over and detailed routing with no violation; no pin needed M2. At the top the lane pins routed with no violation (``top-r4-plan-3``)
   * - U3
     - The top keeps 0.375 W and 32 register files in about 29,000 um2 outside the lanes instead of 35,000, so its drop rises from 1.106% toward 1.3%, and a lane at 70% drops about 0.43%.
     - medium
     - Static drop measured on the first top floorplan laid out; a denser grid over the register-file rows past 1.3%; the split moved only from the first full pass, the sum kept at 2%.
     - the sign-off's IR check: on the first layout at 62% the top dropped 1.45% (VDD) and 1.448% (VSS) on release 3's grid (``top-signoff-7``), and 1.229% and 1.128% with M8 and M9 at 5.4 um (``grid-1``); the lane 0.408% at 76.8% (``lane-signoff-12``). The split is kept
   * - U4
     - The M4 tracks start 3 nm off the period, so a lane in MX puts its M4 pins 6 nm off the top's tracks at any height on the 0.192 um period.
     - medium
     - Every lane block stands in R0, and the floorplan check allows R0 only for lane blocks.
     - ``make floorplan-check-cases``: the clean top with lane 1 in MX fails on that alone (commit 061733a), and a lane off the 0.192 um period fails
   * - U5
     - Two register files stacked (67.2 um) do not fit a lane's band, a column along the east edge needs the drain's column back, and the strip west of the stack can give at most about 5 um.
     - medium
     - The width comes from the front's ten pin channels and the lane's density, both judged by placement and global routing.
     - the pin channels from 7.34 to 5.33 um and the lane at 76.8% (``top-r4-plan-1`` to ``-3``); the strip stayed at 17.92 um. The narrower channels routed with no violation
   * - U6
     - A broadcast register may stand beside lane 1's west pins with almost no wire, and with 30 ps of skew the top guarantees only the flop's clock-to-output at FF less 30 ps, which is not positive.
     - medium
     - The clock check holds every register that drives a lane's data, control, reset or gate-force pin to 15 ps or less ahead of that lane's register mean at each corner, which makes the lane's minimum input delay of 0 a derived figure (21.1 ps of clock-to-output at FF, less the bound and 5 ps of derates). A positive minimum would be about 4 ps, under the 16.5 ps of one hold buffer, so the lane's hold buffers stay (Plan, Clocks at 62%).
     - ``make clock-check``: at most 13.0 ps ahead on the first layout at 62% and 4.0 ps on the layout of ``r4-pass-2``; ``make clock-check-cases``: lane 1's clock pin made late fails on this bound alone (79.4 ps ahead); the flat timing run's hold into the lanes at FF, +26.19 ps (``r4-pass-2``)
   * - U7
     - 62% is not tied to a stage, while the placed figure lies about 4.5 points above the floorplan's.
     - low
     - 62% is the floorplan figure, before placement. The floorplan check's band is derived again for the new outline: 61 to 75%.
     - ``utilization-5``: 61.93% at the floorplan, 66.59% placed, 68.16% routed; ``make floorplan-check-cases`` with the new band
   * - U8
     - The front's north register-file row stands on the north edge, so ring pins over the front would land in its pin channels.
     - low
     - The ring pins stay on the north edge over the lane column, and the north channel keeps its need (6.14 um from its nets on this netlist, 6.17 um placed).
     - the floorplan check's pin sides, passing on the layouts of ``top-r4-plan-3``

Found after release 4's first full pass
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - V1
     - A write of TOLERANCE = 0x1234, then a ring reset 3 to 5 ring cycles later, just after the core raised the acknowledge, with 3 ns or more on the acknowledge's route into the ring node, which the constraints allow: the old acknowledge ends the reset set's transfer before the core has applied it, so the ring registers read the reset values with STATUS bit 1 low while the core keeps 0x1234. A snapshot command on the first edge after the release can complete on the abandoned snapshot's acknowledge in the same way.
     - high
     - After a ring reset the ring node ignores both acknowledges as sampled before the third ring edge, by which time a left-over acknowledge has fallen under the constraints' bounds (8.5 ns after the reset edge). The reset set's request still rises on edge 2 (Interface document, Resets).
     - ring unit test ``late_ack``: 41 to 50 of 300 configuration cases and 192 to 193 of 240 snapshot cases failed before the fix (``ring-unit-1``), none after it (``ring-unit-2``)

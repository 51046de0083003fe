Area recovery for release 2
===========================

Release 1.0 synthesized at two to six times the plan's estimates in five units, so three lanes came to about 170,000 cells and LANES was set to 1. Release 2 cuts each of those units to a budget at three lanes, counted as synthesized cells on the approved list at release 1.0's synthesis settings, and then sets LANES again by the sizing rule of the Plan (Units and pipeline).

Segment counter
---------------

Release 1.0: 34,896 cells (``syn-4``), 20 stages. Budget: 8,000 cells, at most 16 stages, with an even latency.

Evaluation
----------

Release 1.0: 35,227 cells a lane (``syn-4``), 17 stages. Budget: 55,500 cells for three lanes and any per-curve setup they share.

Coefficient unit
----------------

Release 1.0: 9,623 cells (``syn-4``). Budget: 6,500 cells.

Scheduler
---------

Release 1.0: 12,604 cells at three lanes (``syn-2``). Budget: 6,500 cells.

The runs below synthesize the unit alone as the top, with the settings of the synthesis script (``tools/synth.tcl``) at four threads or fewer and ``SYNTH_PARAMETERS`` set to ``LANES=3 RECORDS=2``. The block's constraints name no port of the unit, so these counts are built for area. The same netlists with a unit clock of 689.655 ps (21 ps setup uncertainty, 50 ps input delay on the queue and credit inputs) give the timing figures, which are synthesis estimates before placement.

The start, ``unit-sched-1`` on commit c679505, has 14,687 cells and 3,348 registers. Of these registers 2,560 hold the eight prefetched entries and 640 the two broadcast records, and most of the logic selects whole 320-bit entries: the ring's write select, the window select of each record, and an inverter behind every flip-flop, whose inverted output had to be turned back for the logic after it.

================= ======== ========== ==========================================================================
run               cells    registers  change
================= ======== ========== ==========================================================================
``unit-sched-1``  14,687   3,348      none (start)
``unit-sched-2``  9,209    2,132      entries held by record, first stage drives the broadcast, depth 6
``unit-sched-3``  7,302    2,132      stages hold the complement
``unit-sched-4``  7,412    2,119      counts in an ordered queue, pop and compares prepared for each run outcome
``unit-sched-5``  5,293    1,453      depth 4 (trial, rejected)
``unit-sched-6``  7,155    2,108      vertices left from the count and k, compared with constants
================= ======== ========== ==========================================================================

``unit-sched-2``. A run spans at most RECORDS consecutive curves, so curve c can travel as record c mod RECORDS. Each record is a short queue of its curves' entries whose first stage is the broadcast itself, and a curve leaves it one cycle after the run that retires it, when the lanes have read it. The broadcast register and the window select are gone. The entries held and in flight never exceed the depth, counting the curves retired in the cycle before, so a record needs depth / RECORDS stages (three at three lanes). The depth went from 2 LANES + 2 to 6 at two to four lanes, and stays 4 at one lane. An entry popped when a curve retires can first be used five cycles later (the registered pop, the queue's three cycles and the write), and the 1, 1, 1, 5 mix at three lanes retires 1, 2, 0 and 1 curves in the four cycles of its pattern while it first uses 2, 1, 1 and 0, which six entries just cover.

``unit-sched-3``. The stages store the complement of the entry. The flip-flops' inverted outputs then drive the broadcast and the next stage directly, which removed about 1,900 inverters.

``unit-sched-4``. The counts of the held curves now move up in a queue of their own, so the run logic starts from registers instead of a one-hot window select, and the pop and the vertices-left compares are formed for every outcome of the run and chosen at its end. This was for timing, and it cost 110 cells.

``unit-sched-5`` (depth 4, two stages a record) meets the budget but not the rate. In the testbench at three lanes the workload gave 0.9965 vertices per lane-cycle and the 1-1-5 section 0.8658, both under the goal of 0.999, so depth 6 stays.

``unit-sched-6``. The register of the vertices left in the head curve and its subtractions at every position are gone. The head's vertices left are its count plus one less its k, formed from registers, and whether r vertices are left at a position is a compare of a count with a constant, off the path of the run.

What limits it. Six entries of 320 bits are 1,920 flip-flops, and each stored bit needs its flip-flop and a select among hold, the next stage and the arriving entry (two cells in the first two stages of a record, one in the last), plus a select between the two queue outputs at each record's input. That is about 5,800 cells, and counts, runs, credits and lane outputs take about 1,350. The split comes from a synthesis of ``unit-sched-4`` with entries cut to 124 bits in a copy of the package (3,846 cells, so about 3.0 cells a stored bit and 1,590 for the rest), less the 257 cells that ``unit-sched-6`` removed. The budget would need a depth of 4 or fewer bits stored an entry. ``unit-sched-6`` is the final form and misses the budget by 655 cells (10%), after the attempts at the area above (``unit-sched-2``, ``-3``, ``-5`` and ``-6``).

Final form, by lane count. The start is today's RTL at the same settings.

========= ========= ========= ===============
LANES     start     final     run
========= ========= ========= ===============
1         6,581     4,105     ``unit-sched-6``
2         10,997    6,778     ``unit-sched-6``
3         14,687    7,155     ``unit-sched-6``
4         20,540    7,586     ``unit-sched-6``
========= ========= ========= ===============

Depth stays 1 + 2: an entry written on one edge can be in a run in the next cycle and reaches the lanes on the edge after. At three lanes with the unit clock the final netlist has 7,169 cells, and synthesis's estimate with wires and buffers meets the clock with 3 ps left. With a clock of 620 ps it is still met (7,174 cells, worst path from the lane pointer through the run to a credit), so each stage has about 70 ps of margin by that estimate. The netlist's own report, without the buffers that layout adds, gives -35.3 ps on the run's nets of 39 and 68 loads; release 1.0's RTL gave -25.1 ps on the run logic in the same kind of report. No broadcast register was added: the broadcast comes from flip-flops as before, and its wire to the lane bands is not in these figures.

The prefetch is sized for the count sections, not for every run of short curves from a full queue. In the unit test at three lanes and a queue latency of 3, count-1 curves from a full queue give 0.779 vertices per lane-cycle (2.3 vertices a cycle, above the 2 that the west port supplies), and the mix of counts 1 to 6 gives 0.998, with full runs in 347 of its 348 cycles with 16 or more curves waiting. At four lanes the 1, 1, 5 and 1, 1, 1, 5 mixes from a full queue give 0.835 and 0.821 (3.3 vertices a cycle each). The unit test therefore requires full runs only where the depth is sized for them: every mix at one and two lanes, the 1, 1, 5, 1, 1, 1, 5 and long mixes at three and the long mix at four. It prints the others.

Drain
-----

Release 1.0: 6,646 cells at three lanes (``syn-2``). Budget: 4,500 cells.

The runs are made like the scheduler's, with ``LANES=3``; the unit clock adds the east port's 345 ps input and output delays.

================= ======== ========== ==========================================================================
run               cells    registers  change
================= ======== ========== ==========================================================================
``unit-drain-1``  6,672    1,911      none (start, commit c679505)
``unit-drain-2``  4,569    956        one vertex of each lane a beat, no lane data register, three-beat skid buffer
``unit-drain-3``  4,498    892        slots past LANES repeat the lower slots' registers
``unit-drain-4``  3,722    892        skid buffer and output register hold the complement
``unit-drain-5``  3,742    892        read counts and lane pointer without an adder in the path
================= ======== ========== ==========================================================================

``unit-drain-2``. A beat now takes at most one vertex from each lane, the lanes' own rate, so each lane reads one bank a cycle from one address register, and a beat has LANES slots. The lane data register is gone and the beat is rotated into place from the bank outputs, which leaves two beats in flight and a skid buffer of three beats of LANES vertices (four of four before). The global order is a run of lanes from the pointer, as in the scheduler. ``unit-drain-3`` drives the unused slots of the port from the registers of the lower slots, which the interface allows since their values are undefined, and ``unit-drain-4`` stores the complement in the skid buffer and the output register, which removed the inverter behind each of their flip-flops. ``unit-drain-5`` moved the increment of the read count and the pointer's adder out of the path after the selection, for timing.

What limits it. The skid buffer and output register hold 780 bits at three lanes, each with its write or output select. The budget is met with 758 cells to spare.

========= ========= ========= ===============
LANES     start     final     run
========= ========= ========= ===============
1         5,187     1,318     ``unit-drain-5``
2         5,848     2,456     ``unit-drain-5``
3         6,672     3,742     ``unit-drain-5``
4         6,631     4,855     ``unit-drain-5``
========= ========= ========= ===============

Depth went from 4 to 3 stages (bank read, bank output, output register), and a vertex leaves the east port 4 cycles after the lane writes it (5 before), as the unit test's limit now checks. The beat is now formed from the register files' outputs in the cycle they arrive. With the unit clock the final netlist has 3,727 cells and the estimate meets the clock with 2 ps left, at 620 ps with 6 ps left (3,864 cells), and with 280 ps of input delay on the bank outputs (the register file's 218 ps access time and wire) with 10 ps left. The worst path in all three runs goes from ``vout_ready`` to the skid buffer's pointers and write select, as in release 1.0. The netlist's own reports, without the buffers that layout adds to that fanout of about 390 bits, range from -34 to -81 ps over these runs.

Scheduler and drain together come to 10,897 cells at three lanes, against 11,000 in the two budgets. In a synthesis of the whole block at LANES = 3 with the block's constraints (run ``syn-sd-2``, commit a5f53e3's RTL, 171,479 cells) the units' own counts are 7,242 for the scheduler and 3,630 for the drain, against 12,443 and 6,828 on commit c679505 (run ``syn-sd-1``, 181,001 cells). Neither unit needed the extra broadcast or drain register that the plan allows at three lanes: the broadcast still leaves from flip-flops, and the drain's figures above include the register files' access time.

Testbench
~~~~~~~~~

The locked testbench was run with ``tb/run.sh --lanes N`` on the RTL of commit df12d84.

============== ===== ============ ========== ========== ======== ========================= =======
run            LANES runs passed  workload   1-1-5      1-1-1-5  count 1                   latency
============== ===== ============ ========== ========== ======== ========================= =======
``bench-sd-1`` 1     12 of 12     1.0000     1.0000     1.0000   1.0000                    62
``bench-sd-2`` 2     12 of 12     1.0000     1.0000     1.0000   1.0000                    62
``bench-sd-3`` 3     11 of 12     1.0000     1.0000     1.0000   1.0000                    62
``bench-sd-4`` 4     12 of 12     1.0000     0.8333     0.7499   1.0000                    62
============== ===== ============ ========== ========== ======== ========================= =======

The latency column is the largest ``first_vertex_cycles`` of the runs, 63 before at every count, one cycle less for the drain's shorter pipeline. The count-1 section now reads 1.0000 at two and three lanes (2.0000 and 1.3333 before), because the drain sends LANES vertices a cycle while the vertex buffers empty.

At three lanes ``ring`` with seed 1 fails: no vertex leaves during the late snapshot commands. The east port's ready follows random phases in that step, and a copy of the testbench with prints added (outside the repository) showed a phase of 0% ready from cycle 7,309 for 266 cycles, which covers the whole window up to the failure at cycle 7,482, with every curve already accepted. No design can send a vertex there. The same run on today's RTL passes with seed 1 and fails with seeds 2 and 4 of seeds 1 to 13 and 17 to 20; the new RTL fails with seeds 1, 4, 18 and 20. The miss stands open. Any change of the lanes' depth moves this timing again.

The unit tests (``make -C tests/unit/back all``) pass at LANES 1 to 4 and queue latencies 2 and 3: 96 scheduler runs and 28 drain runs. ``make -C tests/unit/back faults`` catches all 33 faults, among them one for each assertion added here (a record stage overfilled, a record popped while empty, the drain's count of committed beats, a push into a full skid buffer). The scheduler reads only the count field of an entry: its two entry inputs meet the count slices and the copy into the record stages and nothing else, and the unit test's entries carry random bits outside the count.

The rest
--------

Release 1.0: 8,351 cells at three lanes (``syn-2``): intake, curve buffer, coefficient queue, configuration, ring node and three vertex buffers.

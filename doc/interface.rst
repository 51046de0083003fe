Interface
=========

The tessellator ``tess`` takes one curve record per cycle on its west port and sends vertices on its east port, in curve order. Its configuration registers and counters are reached over the register ring on the north edge, which runs on its own clock. This document gives what is seen at the ports and registers, and is the reference for the testbench.

Parameters
----------

========== ======= ==================================================
name       value   meaning
========== ======= ==================================================
``LANES``  3       evaluation lanes, 1 to 4 accepted
``W``      48      ring word width
``C``      9       scan chains: 0 to 7 on ``core_clk``, 8 on ``ring_clk``
========== ======= ==================================================

Ports
-----

============================ ===== ======== =========== ==================================================
port                         dir   width    clock       function
============================ ===== ======== =========== ==================================================
``core_clk``                 in    1                    core clock, 1.45 GHz
``core_rst_n``               in    1        async       core reset, active low
``ring_clk``                 in    1                    ring clock, 200 MHz, asynchronous to ``core_clk``
``ring_rst_n``               in    1        ring_clk    ring reset, active low, synchronous
``cin_valid``                in    1        core_clk    a curve record is offered
``cin_ready``                out   1        core_clk    the block accepts a record
``cin_data``                 in    256      core_clk    curve record
``cin_tag``                  in    16       core_clk    curve tag, copied into every vertex
``vout_valid``               out   1        core_clk    a vertex beat is offered
``vout_ready``               in    1        core_clk    raster setup accepts the beat
``vout_data``                out   256      core_clk    up to four vertices
``vout_mask``                out   4        core_clk    which vertex slots of the beat are valid
``ring_in_valid``            in    1        ring_clk    a ring word arrives
``ring_in_data``             in    48       ring_clk    ring word
``ring_out_valid``           out   1        ring_clk    a ring word leaves
``ring_out_data``            out   48       ring_clk    ring word
``scan_en``                  in    1                    scan shift enable
``scan_mode``                in    1                    test mode, bypasses the core reset synchronizer
``scan_in``                  in    9                    scan chain inputs
``scan_out``                 out   9                    scan chain outputs
============================ ===== ======== =========== ==================================================

In mode ``func`` the block is specified with ``core_clk`` at 1.45 GHz and ``ring_clk`` at 200 MHz. Other frequencies are outside this specification.

Every ``cin_*`` and ``ring_in_*`` input goes straight into a register, and every ``vout_*`` and ``ring_out_*`` output and ``cin_ready`` comes straight from one. ``vout_ready`` is the one data input that reaches logic before a register: it enables the east output register.

A transfer takes place on a rising edge of ``core_clk`` at which valid and ready are both high. Valid and ready change only after a rising edge of ``core_clk``. Ready may fall while valid is high, and valid may be offered without waiting for ready.

The east port holds every beat that it offers. From the edge that raises ``vout_valid`` to the edge at which ``vout_ready`` is high, ``vout_valid``, ``vout_mask`` and all 256 bits of ``vout_data`` keep their values, because raster setup samples them across a channel and may take the beat on any of these edges. The block never changes or withdraws an offered beat, except in a core reset: ``vout_valid`` falls on the third rising edge of ``core_clk`` after ``core_rst_n`` falls (the first with ``scan_mode`` high), and a beat not taken by then is lost (`Resets`_).

The west port asks nothing of the kind from path transform. A record that has not been taken may be withdrawn, by lowering ``cin_valid``, or replaced by another record on any edge, and ``cin_data`` and ``cin_tag`` may change freely while ``cin_valid`` is low. The block takes the record and tag that are on the port at the edge of the transfer, and no other.

Port timing in mode ``func``
----------------------------

Delays count from the mean arrival of ``core_clk`` at the block's registers.

============================================== ============== =============
port                                           maximum (ps)   minimum (ps)
============================================== ============== =============
``cin_valid``, ``cin_data``, ``cin_tag`` input 310            0
``cin_ready`` output                           310            0
``vout_valid``, ``vout_data``, ``vout_mask``   345            0
``vout_ready`` input                           345            0
``ring_in_*`` input (ring_clk)                 2000           0
``ring_out_*`` output (ring_clk)               2000           0
============================================== ============== =============

Inputs are driven by a BUFx4 of the kit and outputs carry 10 fF. In mode ``shift`` both clocks run at 100 MHz, ``scan_en`` and ``scan_mode`` are held at 1, and the scan ports have 2 ns of input and output delay on the chain's clock. Chains 0 to 7 shift on ``core_clk`` and chain 8 on ``ring_clk``; ``scan_out[i]`` gives the bit shifted into ``scan_in[i]`` L edges earlier, inverted where the chain's length L is odd, and each layout's lengths and order are in its ``scan_chains.txt``. The control outputs are ``cin_ready``, ``vout_valid``, ``vout_mask`` and ``ring_out_valid``; they are known from the third ``core_clk`` edge after ``core_rst_n`` falls (``ring_out_valid`` from the first ``ring_clk`` edge with ``ring_rst_n`` low), while the data outputs and ``scan_out`` may stay unknown until their registers are loaded.

Curve record
------------

Coordinates are two's complement, 24 bits, with 8 fraction bits: a unit is 1/256 pixel. The conic weight ``w`` is unsigned, with 2 integer and 14 fraction bits, so it lies in [0, 4).

============== ============================================
bits           field
============== ============================================
[23:0]         x0
[47:24]        y0
[71:48]        x1
[95:72]        y1
[119:96]       x2
[143:120]      y2
[167:144]      x3 (ignored for a conic)
[191:168]      y3 (ignored for a conic)
[207:192]      ``w`` (ignored for a cubic)
[208]          kind: 0 cubic, 1 conic
[255:209]      reserved, ignored
============== ============================================

A cubic runs from P0 to P3 and a conic from P0 to P2.

Vertex and east beat
--------------------

A vertex is 64 bits: x at [23:0], y at [47:24] and the curve's tag at [63:48]. A curve with segment count n gives the n + 1 vertices k = 0 to n, in order. Vertex k = 0 is P0 and vertex k = n is the last control point, copied bit for bit, so that adjacent curves of a path meet exactly. The vertices of every curve follow the vertices of the curve accepted before it, with no gap and no reordering.

A beat carries up to four vertices in slots 0 to 3 (slot i at bits [64i+63:64i]). ``vout_mask`` bit i marks slot i as valid. Valid slots are always the lowest ones (masks 0001, 0011, 0111 and 1111), and they hold consecutive vertices of the stream, which may belong to more than one curve. Invalid slots hold no defined value. ``vout_valid`` is never high with a zero mask.

Segment count
-------------

The count n of a curve is computed from its control points and the configuration in force when the curve reaches the segment counter. It lies in 1 to ``clamp``, is never below the smaller of ``clamp`` and the exact count defined in the plan (chapter Arithmetic), and is at most one above the exact count. A tolerance of 0, or a conic weight of 0, gives ``clamp``. ``clamp`` is the CLAMP register when it lies in 1 to 1,024, and 1,024 when the register is 0 or above 1,024.

Vertex values
-------------

Points between the endpoints are evaluated at t = k/n by the arithmetic of the plan (chapter Arithmetic), which the reference model defines bit for bit. Conic points come from a divide that is correctly rounded to the 1/256 grid, with ties away from zero. The testbench compares every vertex with the model, bit for bit.

Flow control and throughput
---------------------------

``cin_ready`` is high while the block is out of reset, has received a configuration since its last core reset, has the intake enabled (ENABLE bit 0) and has room in the 256-record curve buffer. It is low for no other reason.

With the east port ready and curves waiting, every lane produces one vertex per cycle at LANES = 1 to 4, so the block sends LANES vertices per cycle on average, also through a long run of count-1 curves already queued (the plan, section Scheduler). Because the west port accepts one curve per cycle, a stream of curves whose counts average c gives at most c + 1 vertices per cycle, so the block sends the smaller of LANES and c + 1 vertices per cycle. Curves of count 1 therefore limit it to two vertices per cycle, and the mixes 1, 1, 5 and 1, 1, 1, 5 (3.33 and 3 vertices a curve) to that many at four lanes.

The rate of count-1 curves already queued behind the east port, counted in the cycles with LANES vertices waiting and a credit in every lane (``make backlog``), and the delay of an idle block to its first vertex, measured on the frozen RTL:

===== ======================================== ===================== ===========================
LANES vertices per lane-cycle (cycles counted) first vertex (cycles) runs
===== ======================================== ===================== ===========================
3     1.0000 (454)                             55 to 56              ``backlog-5``, ``bench-16``
4     1.0000 (230)                             55 to 56              ``backlog-7``, ``bench-17``
===== ======================================== ===================== ===========================

The block is built at three lanes. The figures at four lanes are simulations of the same RTL with the design package's lane count at four, so that the lanes hold three broadcast records.

Latency
-------

With ``vout_ready`` held high, the first vertex of a curve leaves the east port at most 64 cycles after the later of two events: the curve's acceptance on the west port, and the departure of the last vertex of the curve accepted before it. This is the block's own bound. A curve that enters an idle block leaves within it, after 56 cycles at most (the plan's pipeline table).

The requirements' bound, a first vertex within 64 cycles of the curve's acceptance without back-pressure, is not met. The west port takes a record whenever the curve buffer has room, so a curve accepted behind others waits for their vertices, which leave at LANES a cycle. The wait grows while the curves average more than LANES - 1 segments, until the curve buffer and the coefficient queue are full. From acceptance the testbench measures up to 6,074 cycles (run ``bench-19``: 6,074 in ``core_reset`` with seed 2, 5,503 in ``extremes``, 2,252 in ``workload``, 453 in ``latency``). Raster setup's bin scheduler must allow for that wait.

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk`` without back-pressure. A node registers ``ring_in_valid`` and ``ring_in_data`` on every rising edge of ``ring_clk``, executes or forwards the word on the next edge, and drives ``ring_out_valid`` and ``ring_out_data`` from a second register. A word sampled on edge 0 therefore leaves after edge 1 and is sampled by the next node on edge 2, a latency of two ``ring_clk`` cycles per node. A word with ``ring_in_valid`` low is ignored and is not forwarded, so ``ring_out_valid`` is low two cycles later.

Ring word
~~~~~~~~~

============ ==============================================================
bits         field
============ ==============================================================
[31:0]       data
[32]         snapshot valid, in the response to a read
[35:33]      reserved, zero in a response
[39:36]      register address
[43:40]      hop count
[44]         response: 0 for a command, 1 for a word that a node executed
[47:45]      opcode: 0 write, 1 read, 2 snapshot, 3 to 7 no operation
============ ==============================================================

A node that receives a command (bit 44 low) with a hop count of 0 executes it and sends a response in its place. The response is the command with bit 44 set and bits [35:33] cleared. In the response to a read, bits [31:0] carry the register's value and bit 32 the snapshot valid bit. A command with a hop count above 0 is forwarded with the count decremented by one, and a response is forwarded unchanged. Every word is executed or forwarded in the order it arrived, so each command produces exactly one word at the output.

Registers
~~~~~~~~~

======= ============= ====== ============ ===========================================================
address name          access reset        function
======= ============= ====== ============ ===========================================================
0       TOLERANCE     rw     0x0040       flatness tolerance [15:0], in coordinate units
1       CLAMP         rw     0x400        largest segment count [10:0]; 0 means 1,024
2       ENABLE        rw     0x3          bit 0 intake enable, bit 1 clock-gate enable
3       CURVES        r      0            curves accepted, from the last snapshot
4       VERTICES      r      0            vertices sent, from the last snapshot
5       STALLS        r      0            cycles with ``vout_valid`` high and ``vout_ready`` low, from the last snapshot
6       STATUS        r      0            bit 0 snapshot valid, bit 1 configuration pending or in transfer, bit 2 core in reset
7 to 15 reserved      r      0            read as 0; writes are ignored
======= ============= ====== ============ ===========================================================

Bits of a register above its width read as 0 and are ignored on a write. Writes to the read-only and reserved registers are ignored, and they are answered like any other command. Every reset value is a legal configuration. With ENABLE bit 1 low every clock gate is held open.

The counters are 32 bits in the ``core_clk`` domain and wrap. They are cleared by a core reset. CURVES, VERTICES and STALLS read the last completed snapshot, and a ring reset clears them. The snapshot valid bit is set when a snapshot completes and is cleared by a reset of either domain. It reads 0 in every cycle in which STATUS bit 2 is high.

STATUS bit 1 is high while the set is pending or a transfer is busy, and while STATUS bit 2 is high. A read that follows a write to TOLERANCE, CLAMP or ENABLE sees it high until the core has applied a set that includes the write, so a read that returns it low shows that the core holds the values of the ring registers.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The ring registers TOLERANCE, CLAMP and ENABLE are the one authoritative copy of the configuration. The whole set is sent to the core by a four-phase request and acknowledge handshake. Each direction passes its own synchronizer of two flip-flops, and the set is held in a ring-side register that changes only when a transfer starts.

A write to TOLERANCE, CLAMP or ENABLE marks the set pending, whatever its value. A transfer starts on the edge after the set becomes pending when no transfer is busy, and otherwise on the edge after the busy one ends. A write that arrives during a transfer updates the ring register and leaves the set pending, so the next transfer carries the whole set, the last write wins, and no value is ever seen torn. A ring reset makes the set pending at its reset values, and so does a core reset.

The core captures the set when it sees the request rise and derives the tolerance's reciprocal. It then applies all fields on one ``core_clk`` edge and raises the acknowledge on the same edge. Which curves use the new set is given below. If the core sees the request fall before it has applied the set, it drops the set and sends no acknowledge. The ring side lowers the request when it sees the acknowledge, and the transfer ends when it sees the acknowledge fall.

The counts below are edges of the named clock after the event in the second column. The simulation column holds the counts of the RTL simulation at the plan's clock frequencies, which do not depend on the phase between the clocks. In silicon a synchronizer can take one more edge when its input changes close to a sampling edge, and the maximum column allows for that.

========================================== ============================== ================== =======
event                                      counted from                   simulation         maximum
========================================== ============================== ================== =======
request rises                              edge that executes the write   1 ``ring_clk``     1
set captured in the core                   request rise                   3 ``core_clk``     4
set applied, acknowledge rises             capture                        10 ``core_clk``    10
request falls                              acknowledge rise               3 ``ring_clk``     4
acknowledge falls                          request fall                   3 ``core_clk``     4
transfer ends                              acknowledge fall               3 ``ring_clk``     4
transfer ends                              request rise                   7 ``ring_clk``     9
========================================== ============================== ================== =======

For a write sampled on ring edge 0 with the ring idle, the request rises on edge 2 and the transfer ends on edge 9 (11 at most). A read of STATUS sampled on edge 9 or later then returns bit 1 low unless another write followed.

A set applied on ``core_clk`` edge A, the 13th edge after the request rises in simulation, is used by every curve that the segment counter loads on edge A + 1 or later. The counter takes the tolerance and the clamp once for each curve, on the edge that loads its record, so a curve loaded on edge A or earlier, including every curve already inside the counter, finishes with the set before. The counter loads the record of a curve accepted on edge T on the first edge E that meets all of these conditions:

* E is T + 6 or later.
* E is later than the edge that loaded the curve accepted before it.
* E − R is even for a curve of even index and odd for a curve of odd index. R is the edge on which the core last left reset, the third rising edge of ``core_clk`` after ``core_rst_n`` rises (the first with ``scan_mode`` high), and the index counts the curves accepted since then from 0. The curve buffer reads a record for the counter only in a cycle of its bank's parity.
* The coefficient queue has room for the curve, counting the curves inside the segment counter and the coefficient unit (`Concurrent requests`_, full coefficient queue). It always has while fewer than 256 curves are inside the block.

Every curve accepted on edge A − 5 or later therefore uses the new set. When an idle block takes curves on consecutive edges, E − T is the same for every curve of the stream, 6 or 7, and the first curve under the new set is the one accepted on edge A − 5 or A − 6 respectively.

Counter snapshot
~~~~~~~~~~~~~~~~

A snapshot command (opcode 2) starts a snapshot transfer by the same kind of handshake, through its own pair of synchronizers. The core copies all three counters on one ``core_clk`` edge when it sees the request rise, so the three values belong to one cycle, and it raises the acknowledge on the same edge. When the ring side sees the acknowledge, it copies the values into its read registers, sets the snapshot valid bit and lowers the request. The address of a snapshot command is ignored. A snapshot command is ignored while a snapshot is busy and while STATUS bit 2 is high.

For a snapshot command sampled on ring edge 0:

=============================================== ============================= =============================
event                                           simulation                    maximum
=============================================== ============================= =============================
command executed, request rises                 ring edge 1                   ring edge 1
counters copied in the core, acknowledge rises  3rd ``core_clk`` edge after   4th ``core_clk`` edge after
                                                the request rise              the request rise
read registers and snapshot valid updated       ring edge 4                   ring edge 5
snapshot no longer busy                         ring edge 7                   ring edge 9
=============================================== ============================= =============================

A read sampled on ring edge 4 or later returns the new values. A read sampled before then returns the previous snapshot. A second snapshot command sampled on edge 7 or later starts a new snapshot, and one sampled earlier is ignored.

Resets
------

Each reset clears its own domain and leaves the other running. Both clocks must run during a reset. Traffic that is inside the block when the core is reset is lost.

``core_rst_n`` is synchronized on both edges by two flip-flops on ``core_clk``. The synchronizer's output rises at the second rising edge of ``core_clk`` after ``core_rst_n`` falls. The registers that drive ``cin_ready`` and ``vout_valid`` take it directly, so both are low from the third rising edge on. The rest of the core takes the reset one edge later, through a distribution register, and each lane one edge after that, through the register at its reset input, so no port accepts a transfer while the logic behind it is in reset, and both port handshakes change only on an edge of ``core_clk``. A lane that takes the reset one edge late may still write a vertex into its vertex buffer on that edge, which the buffer, already in reset, drops. A record accepted at the third edge is lost with the rest of the traffic inside the block. Release follows the same path: the synchronizer's output falls at the second rising edge after ``core_rst_n`` rises, and the core leaves reset one edge later. In modes that hold ``scan_mode`` high the synchronizer is bypassed and ``core_rst_n`` acts on the next edge, and STATUS bit 2 rises on the second ``ring_clk`` edge after ``core_rst_n`` falls and falls on the second after it rises.

The ring side sees the core reset through its own synchronizer on ``ring_clk``, as STATUS bit 2, which rises on the second ``ring_clk`` edge after the core reset takes effect (the third at most). While it is high both requests are low, both transfers are abandoned and the set is pending. The transfer of the set starts on the second ring edge after STATUS bit 2 falls.

``ring_rst_n`` is sampled on each rising edge of ``ring_clk`` by every control register of the ring, so every node leaves reset on the same edge. Words inside a node when the reset is sampled are lost, and a command sampled on the first edge after the release is executed. After a ring reset sampled on edge 0, the request of the configuration transfer rises on edge 2 unless STATUS bit 2 is high, so the core sees it low for two ring cycles. The ring side ignores both acknowledges as sampled before edge 3. An acknowledge raised before the reset has fallen at its synchronizer by then, since the core lowers it within four ``core_clk`` edges of seeing the request fall and the constraints bound the crossing into the core by one ``core_clk`` period and the one out of it by one ``ring_clk`` period (8.5 ns in all).

=================================== ================================================================
event                               effect
=================================== ================================================================
core reset                          curve buffer, coefficient queue, lanes and vertex buffers empty; counters 0; ``cin_ready`` low until a whole configuration has arrived from the ring side; a transfer in progress on either crossing is abandoned; the ring side reads snapshot valid 0 and STATUS bits 1 and 2 high while the reset lasts, and sends the whole set when it ends
ring reset                          ring registers at their reset values; counter read registers 0 and snapshot valid 0; ring output idle; the set is sent to the core as a new set; the core keeps running with the set it holds until the new set is applied
ring command during a core reset    executed on the ring side; a write marks the set pending, and it is sent once the core is out of reset; a snapshot command is ignored
both resets together                both domains at their reset values; the reset set is sent once both are released
=================================== ================================================================

Minimum reset lengths:

=============== ====================================================================================
reset           minimum low time
=============== ====================================================================================
``core_rst_n``  4 ``ring_clk`` cycles (20 ns), which covers the synchronizer, the distribution register, the lanes' reset register and one more ``core_clk`` cycle (5 cycles, 3.4 ns), and lets the ring side of both crossings see the reset through its own synchronizer
``ring_rst_n``  1 ``ring_clk`` cycle, sampled low on one rising edge; the core side of a crossing returns to idle once it sees the request fall
=============== ====================================================================================

A shorter core reset that the ring side does not see can leave a configuration transfer waiting until the next reset of either domain, because the core takes a request only when it sees it rise after its own reset.

Concurrent requests
-------------------

The table gives the outcome wherever two requests can meet on one register, memory address, bank or port, and the testbench run that checks it. Ring edges are counted from the ring edge that samples the first command of the case (edge 0), and the counts are those of the RTL simulation at the plan's clock frequencies. Where a synchronizer can add an edge in silicon, the maxima of `Configuration transfer`_ and `Counter snapshot`_ apply. A transfer of the set that starts on ring edge X carries the register values written by commands sampled on edge X − 2 or earlier. A write sampled on edge X − 1 takes effect on edge X, leaves the set pending and goes in the next transfer.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - case
     - outcome
     - checked by
   * - two writes to one ring register on adjacent ring cycles
     - Both are executed in ring order and answered, and the register holds the second value from ring edge 2. The first value reaches the core alone only in a transfer that starts on edge 2, as one does when no transfer is busy at the first write. The core applies it, and the next transfer starts on edge 10 and carries the second value. Curves that reach the segment counter between the two applications use the first value. In every other case the next transfer carries the second value only.
     - ``ring`` (adjacent writes at random points of a transfer, curves under the last value). No run checks that the first value alone reaches the core.
   * - write to TOLERANCE, CLAMP or ENABLE during a configuration transfer
     - The register takes the write on the edge after the one that samples it, and the set stays pending. The transfer in progress keeps the set captured at its start. The next transfer starts on the ring edge after the busy one ends and carries the whole set with every write executed before it. STATUS bit 1 stays high until the transfer that carries the last write has ended.
     - ``ring`` (adjacent writes at random points of a transfer, and configuration switches of two registers written while a transfer is busy)
   * - read of a register on the ring cycle after a write to it
     - The read returns the written value, because the write takes effect on the edge that samples the read. A STATUS read sampled on the edge after a write to TOLERANCE, CLAMP or ENABLE returns bit 1 high.
     - ``ring`` (the ring master checks every read of TOLERANCE, CLAMP and ENABLE against the writes executed before it, and STATUS bit 1 from the edge after a single write)
   * - snapshot command while a snapshot is busy
     - The second command is answered and ignored. For a first command sampled on ring edge 0, a second one sampled on edges 1 to 6 is ignored, one sampled on edges 7 and 8 starts a new snapshot in simulation and may be ignored in silicon, and one sampled on edge 9 or later starts a new snapshot.
     - ``ring`` (second command on edges 1, 5 and 6). No run checks edge 7 or later.
   * - read of CURVES, VERTICES, STALLS or STATUS during a snapshot
     - A read sampled on ring edges 1 to 3 after the snapshot command returns the previous snapshot and its valid bit. A read sampled on edge 4 returns the new snapshot with valid 1 in simulation and may return the previous one in silicon. A read sampled on edge 5 or later returns the new snapshot. Because the three read registers change on one ring edge, reads of the three counters that straddle it return values of two snapshots. Reads of one snapshot must be sampled from edge 5 on and before the next snapshot command.
     - ``ring`` (reads on each of the eight ring edges after a snapshot command, and after a ring reset)
   * - counter events near the core edge that copies the counters
     - The core copies the three counters on one ``core_clk`` edge S (`Counter snapshot`_). The copy counts the records accepted on west port edges up to S − 2, and the beats taken and the stall cycles that end on east port edges up to S − 2, so the three values belong to one cycle. An event on a later edge counts in the next snapshot.
     - ``ring`` (the three values must equal the testbench's counts at one core cycle inside the snapshot's window). No run checks the edges.
   * - snapshot command while the core is in reset
     - While STATUS bit 2 is high the command is answered and ignored. A command executed after the core reset takes effect but before STATUS bit 2 rises starts a snapshot, which the ring side abandons on the edge after bit 2 rises. Snapshot valid reads 0 until a snapshot started after bit 2 falls has completed.
     - ``core_reset`` (a snapshot command executed while bit 2 is high)
   * - core reset during a snapshot transfer
     - The ring side abandons the snapshot on the edge after STATUS bit 2 rises. The read registers keep the previous snapshot, or take the one in progress (counted before the reset) when the ring side saw the acknowledge before it saw the reset. When it sees both on one edge, the previous snapshot stays. In each case snapshot valid reads 0. The first snapshot command executed after bit 2 falls starts a new snapshot of the counters counted from the reset.
     - No run checks it.
   * - core reset during a configuration transfer
     - The core drops the set that it is deriving or has applied, and ``cin_ready`` is low. The ring side lowers the request on the edge after STATUS bit 2 rises, marks the set pending and waits for the acknowledge to fall. The whole set, with every write executed in the meantime, is sent again from the second ring edge after bit 2 falls, and ``cin_ready`` stays low until the core has applied it. A request or acknowledge left over from before the reset is never taken for a new one.
     - ``core_reset`` (a reset at each of 72 ``core_clk`` offsets after a write, each followed by three curves under the written set)
   * - ring command during a core reset and in the first ring cycles after it
     - Every command is executed on the ring side. A write updates its register and marks the set pending. A STATUS read returns bits 2 and 1 high and bit 0 low, and a counter read returns snapshot valid 0. STATUS bit 2 falls on the second ring edge after the core reset synchronizer releases (the third at most), and the transfer of the set starts on the second ring edge after that.
     - ``core_reset`` (STATUS read on every ring cycle of the reset and after it, and a set written during the reset applied after it)
   * - command in a ring reset and in the first ring cycles after it
     - A word sampled on a ring edge at which ``ring_rst_n`` is low is lost, and so is the word sampled on the edge before, which is being executed. A lost word has no effect and leaves nothing at ``ring_out``. For a reset sampled on one ring edge, counted here as edge 0, a word sampled on edge 1 is executed. Reads from edge 1 return the reset values, counters of 0 with snapshot valid 0, and STATUS bit 1 high until the transfer of the reset set has ended. That transfer starts on edge 2 (`Resets`_). A write sampled on edge 1 then goes in the next transfer, which starts on edge 10, and the core applies the reset set before the written one. A snapshot command sampled on edge 1 starts a snapshot.
     - ``ring_reset`` (reads on the first five ring cycles after the release, and a write being executed at the reset edge). No run checks a command sampled on a reset edge, or a write or snapshot command in the first cycles after the release.
   * - ring reset during a configuration transfer
     - The ring side lowers the request on edge 0, takes the reset values and raises the request of the reset set on edge 2. The core sees the request low in between, so it drops a set that it is still deriving or lowers the acknowledge of one that it has applied, and then takes the reset set. An applied set stays in force until the reset set is applied. The ring side takes no acknowledge sampled before edge 3 (`Resets`_), so a late acknowledge of the abandoned set never ends the transfer of the reset set.
     - ``ring_reset`` (a reset on each of the ten ring edges after a write, then curves under the reset set); ring unit test ``late_ack`` (a reset 2 to 6 ring cycles after the edge that executes a write, with 2.5 to 4.9 ns on the acknowledge)
   * - ring reset during a snapshot transfer
     - The snapshot is abandoned, the read registers read 0 with snapshot valid 0, and a snapshot command sampled on the first edge after the release starts a new snapshot, which completes on edge 5 (6 at most). The ring side takes no acknowledge sampled before edge 3 (`Resets`_), so the new snapshot never completes on the abandoned one's acknowledge.
     - ring unit test ``late_ack`` (a reset 1 to 4 ring cycles after the edge that executes a snapshot command and a new command on the first edge after it, with 2.5 to 4.9 ns on the acknowledge and the snapshot word)
   * - both resets together
     - Both domains are at their reset values, and the reset set is sent once both are released, as given in `Resets`_.
     - ``both_reset``
   * - new set applied with curves in flight
     - The core applies every field on one ``core_clk`` edge A. A curve takes the tolerance and the clamp once, as it enters the segment counter. It therefore uses the set before the switch or the new set whole, and curves switch in acceptance order. The curve at which the new set starts is given in `Configuration transfer`_. When the set clears ENABLE bit 0, a record can still be accepted on edge A + 1 and none after it. A set applied on edge A that lets the intake take records (the first set after a core reset, or one that sets ENABLE bit 0) raises ``cin_ready`` on edge A + 1, so the first record can be accepted on edge A + 2. ENABLE bit 1 changes the clock gating only.
     - ``ring`` (configuration switches in traffic, every curve compared under the set that `Configuration transfer`_ gives it, and ``cin_ready`` low once STATUS shows a set with ENABLE bit 0 low applied). No run checks the edge at which ``cin_ready`` falls.
   * - transfers on the ports when the core is reset
     - Records accepted on the first three rising edges of ``core_clk`` after ``core_rst_n`` falls are lost with every record and vertex inside the block, and a beat can still be taken on those edges. ``cin_ready`` and ``vout_valid`` fall on the third edge, so a beat offered with ``vout_ready`` low is withdrawn there without being taken. After the release ``cin_ready`` stays low until a whole set has been applied.
     - every run (``cin_ready`` and ``vout_valid`` low after the third edge), ``core_reset`` (resets in traffic with ``cin_valid`` held high, with ``scan_mode`` low and high). No run resets the core while a beat is held by ``vout_ready`` low.
   * - full curve buffer
     - The buffer holds exactly 256 records. ``cin_ready`` is low whenever a transfer on the coming edge would make 257, and no record is dropped. A record leaves the buffer once it has been read for the coefficient unit, and ``cin_ready`` can rise on the next edge.
     - ``counts`` (the east port stalled until ``cin_ready`` has been low for 64 cycles), ``backpressure``, and the RTL assertions against overflow in every run. No run counts the records held when ``cin_ready`` falls.
   * - full coefficient queue
     - The curve buffer reads a record for the segment counter only while it holds one of 256 credits for queue entries, which count the curves inside the segment counter and the coefficient unit. A credit returns when the scheduler takes the entry. Records then wait in the curve buffer, the counter and the coefficient unit never stall, and the queue never overflows.
     - ``counts``, ``backpressure``, and the RTL assertion against a write into a full queue in every run
   * - full vertex buffer
     - The scheduler gives a lane a slot only while it holds one of the lane's 512 credits, which count the vertices in the lane's pipeline and buffer. A credit returns when the drain reads the vertex for a beat. Curves then wait in the coefficient queue, the lanes never stall, and no vertex is overwritten before it is read.
     - ``counts``, ``backpressure``, ``ring`` (every vertex compared)
   * - back-pressure on the east port
     - A beat offered with ``vout_ready`` low stays unchanged (`Ports`_) and is taken on the first rising edge at which ``vout_ready`` is high, and every cycle in between adds one to STALLS. Behind the output register the drain holds up to three more beats and then stops reading the vertex buffers. The back-pressure reaches ``cin_ready`` only through the full buffers above. No vertex is lost, repeated or reordered.
     - ``backpressure`` (STALLS compared with the testbench's count), ``counts``, ``ring`` (stalled workload, STALLS compared), and every run (the beat compared on every stalled edge)
   * - curve buffer write and two reads on one bank
     - Records are written in order into bank 0 or 1 by the parity of their index. Each record is read twice, for the segment counter and 19 cycles later for the coefficient unit, and a first read is issued only in cycles of the parity that belongs to its bank, so the two reads of one cycle always use different banks. A bank can take a read and a write in one cycle at different addresses. A record is read at the earliest on the edge after its write, and its entry is written again only after its second read.
     - every run (RTL assertions against two reads of one bank and against a read and write of one address)
   * - coefficient queue write and two reads
     - Entries are written in order into bank 0 or 1 by the parity of their index, and the scheduler takes one or two consecutive entries a cycle, which lie in different banks. An entry is read at the earliest one edge after its write, and it is written again only after the scheduler has taken it.
     - every run (RTL assertions against a pop beyond the written entries and a write into a full queue)
   * - vertex buffer banks
     - A lane writes at most one vertex a cycle, into bank j mod 4 of its vertex index j. The drain reads at most one vertex of each lane a cycle. A bank can take a read and a write in one cycle at different addresses. A vertex is read at the earliest on the edge after its write.
     - every run (every vertex compared)

The design never reads and writes one memory address on one edge. In that case the simulation model of the memory returns the data held before the write and stops the run with an error.

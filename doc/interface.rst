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

Every ``cin_*`` and ``ring_in_*`` input goes straight into a register, and every ``vout_*`` and ``ring_out_*`` output and ``cin_ready`` comes straight from one. ``vout_ready`` is the one data input that reaches logic before a register: it enables the east output register.

A transfer takes place on a rising edge of ``core_clk`` at which valid and ready are both high. Valid and ready change only after a rising edge of ``core_clk``. Ready may fall while valid is high, and valid may be offered without waiting for ready.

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

Inputs are driven by a BUFx4 of the kit and outputs carry 10 fF. In mode ``shift`` both clocks run at 100 MHz, ``scan_en`` and ``scan_mode`` are held at 1, and the scan ports have 2 ns of input and output delay on the chain's clock.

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

The count n of a curve is computed from its control points and the configuration in force when the curve reaches the segment counter. It lies in 1 to ``clamp`` and is never below the exact count defined in the plan (chapter Arithmetic) and at most one above it. A tolerance of 0, or a conic weight of 0, gives ``clamp``. ``clamp`` is the CLAMP register when it lies in 1 to 1,024, and 1,024 when the register is 0 or above 1,024.

Vertex values
-------------

Points between the endpoints are evaluated at t = k/n by the arithmetic of the plan (chapter Arithmetic), which the reference model defines bit for bit. Conic points come from a divide that is correctly rounded to the 1/256 grid, with ties away from zero. The testbench compares every vertex with the model, bit for bit.

Flow control and throughput
---------------------------

``cin_ready`` is high while the block is out of reset, has received a configuration since its last core reset, has the intake enabled (ENABLE bit 0) and has room in the 256-record curve buffer. It may fall for reasons internal to the block for a few cycles at a time, and the west port must not depend on it staying high.

With the east port ready and curves waiting, every lane produces one vertex per cycle, so the block sends LANES vertices per cycle on average. Curves of count 1 limit the block to two vertices per cycle, because the west port accepts one curve per cycle.

Latency
-------

With ``vout_ready`` held high, the first vertex of a curve leaves the east port at most 64 cycles after the later of two events: the curve's acceptance on the west port, and the departure of the last vertex of the curve accepted before it. A curve that enters an idle block therefore leaves within 64 cycles. A curve that waits behind earlier curves waits for their vertices, at three per cycle at plan, and that wait is not part of the bound. Raster setup's bin scheduler must allow for it.

The measured delay of an idle block is given in the plan's pipeline table.

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk`` without back-pressure. A node samples ``ring_in_valid`` and ``ring_in_data`` on every rising edge of ``ring_clk`` and drives ``ring_out_valid`` and ``ring_out_data`` from registers, one cycle later. A word with ``ring_in_valid`` low is ignored and is not forwarded: ``ring_out_valid`` is low in the next cycle.

Ring word
~~~~~~~~~

============ ==============================================================
bits         field
============ ==============================================================
[31:0]       data
[32]         snapshot valid, in a response to a read of a counter
[35:33]      reserved, zero in a response
[39:36]      register address
[43:40]      hop count
[44]         response: 0 for a command, 1 for a word that a node executed
[47:45]      opcode: 0 write, 1 read, 2 snapshot, 3 to 7 no operation
============ ==============================================================

A node that receives a command (bit 44 low) with a hop count of 0 executes it and forwards the response one cycle later: the same word with bit 44 set, and for a read the register's value in [31:0] and the snapshot valid bit in [32]. A node that receives a command with a hop count above 0 forwards it with the count decremented by one. A response is forwarded unchanged. Every command is executed or forwarded, so each command produces exactly one word at the output.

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
6       STATUS        r      0            bit 0 snapshot valid, bit 1 configuration transfer busy, bit 2 core in reset
7 to 15 reserved      r      0            read as 0; writes are ignored
======= ============= ====== ============ ===========================================================

Bits of a register above its width read as 0 and are ignored on a write. Writes to the read-only registers are ignored. Every reset value is a legal configuration. With ENABLE bit 1 low every clock gate is held open.

The counters are 32 bits in the ``core_clk`` domain and wrap. They are cleared by a core reset. A read of CURVES, VERTICES or STALLS returns the last completed snapshot, with the snapshot valid bit set only when a snapshot has completed since the last reset of either domain.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The ring registers TOLERANCE, CLAMP and ENABLE are the one authoritative copy of the configuration. The whole set is sent to the core by a four-phase request and acknowledge handshake, with each direction synchronized by two flip-flops and the set held frozen in the ring domain while a transfer is busy.

A write to TOLERANCE, CLAMP or ENABLE marks the set pending. A transfer starts on the ring cycle after the set becomes pending when no transfer is busy, and otherwise on the ring cycle after the busy one ends. A write that arrives during a transfer updates the ring register and leaves the set pending, so the next transfer carries the whole set, the last write wins, and no value is ever seen torn. A ring reset makes the set pending at its reset values, and so does the end of a core reset.

In the core, a captured set is first used to derive the tolerance's reciprocal, and then applied to all fields at once, on one ``core_clk`` edge. It applies to every curve that reaches the segment counter after that edge. Curves already inside the counter finish with the set they started with. STATUS bit 1 is high from the start of a transfer until the ring side has seen the acknowledge fall.

================================================ ===================================
event                                            delay
================================================ ===================================
request raised after the set becomes pending     1 ring_clk cycle
request seen in the core                         2 to 3 core_clk cycles
set applied in the core after that               at most 24 core_clk cycles
acknowledge seen on the ring side                2 to 3 ring_clk cycles after it rises
transfer complete (busy low)                     at most 8 ring_clk cycles from its start
================================================ ===================================

Counter snapshot
~~~~~~~~~~~~~~~~

A snapshot command (opcode 2) starts a snapshot transfer by the same kind of handshake in its own pair of synchronizers. The core copies all three counters on one ``core_clk`` edge when it sees the request, so the three values belong to one cycle. The ring side copies them into its read registers when it sees the acknowledge, and sets the snapshot valid bit. A snapshot command that arrives while a snapshot is busy is ignored. A snapshot completes at most 8 ``ring_clk`` cycles after its command.

Resets
------

Each reset clears its own domain and leaves the other running. Both clocks must run during a reset. Traffic that is inside the block when the core is reset is lost.

``core_rst_n`` is synchronized on both edges by two flip-flops on ``core_clk``. Its assertion therefore takes effect on the second rising edge of ``core_clk`` after it falls, and from that edge on ``cin_ready`` and ``vout_valid`` are low. The rest of the core is reset one edge later, through a distribution register, so no port accepts a transfer while the logic behind it is in reset, and both port handshakes change only on an edge of ``core_clk``. In modes that hold ``scan_mode`` high the synchronizer is bypassed and ``core_rst_n`` acts on the next edge.

``ring_rst_n`` is sampled on each rising edge of ``ring_clk`` by every ring register, so every node leaves reset on the same edge, and a command that arrives in the first cycle after the release is executed.

=================================== ================================================================
event                               effect
=================================== ================================================================
core reset                          curve buffer, coefficient queue, lanes and vertex buffers empty; counters 0; ``cin_ready`` low until a whole configuration has arrived from the ring side; a transfer in progress on either crossing is abandoned; the ring side reads snapshot valid 0 and STATUS bit 2 high while the reset lasts, and sends the whole set when it ends
ring reset                          ring registers at their reset values; snapshot valid 0; ring output idle; the set is sent to the core as a new set; the core keeps running with the set it holds until the new set is applied
ring command during a core reset    executed on the ring side; a write marks the set pending, and it is sent once the core is out of reset; a snapshot command is ignored
both resets together                both domains at their reset values; the reset set is sent once both are released
=================================== ================================================================

Minimum reset lengths:

=============== ====================================================================================
reset           minimum low time
=============== ====================================================================================
``core_rst_n``  4 ``ring_clk`` cycles (20 ns), which covers the synchronizer, the distribution register and one more ``core_clk`` cycle, and lets the ring side of both crossings see the reset through its own synchronizer
``ring_rst_n``  1 ``ring_clk`` cycle, sampled low on one rising edge; the core side of a crossing returns to idle once it sees the request fall
=============== ====================================================================================

Requests that meet
------------------

========================================================= ====================================================================
case                                                      outcome
========================================================= ====================================================================
SRAM read and write of one entry in one cycle             never happens: an entry is read only on a later cycle than its write
ring write during a configuration transfer                the register takes the write, the set stays pending, and the next transfer carries it
two writes to one register on adjacent ring cycles        the later one wins, and both reach the core only as whole sets
read of a register on the cycle it is written             the response to a read carries the value before any later command; commands are executed in ring order
snapshot command while a snapshot is busy                 ignored; the read registers keep the snapshot in progress when it completes
ring command while the core is in reset                   executed on the ring side, as in the reset table
curve accepted while a configuration is being applied     the curve uses the set in force when it reaches the segment counter; the set changes only between curves
========================================================= ====================================================================

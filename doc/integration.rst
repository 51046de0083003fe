Integration notes
=================

``tess`` is one of the four tessellators of the geometry front end. It abuts path transform on its west edge, faces raster setup across a channel on its east edge, and sits on the register ring along its north edge. These notes collect what the top level must provide and may rely on; the ports, formats and registers are in the interface document.

Placement and pins
------------------

The block is a 2:1 rectangle, long side east-west, with the curve input on the west edge, the vertex output on the east edge, the ring, clocks and resets on the north edge over the lane region, and the scan ports on the south edge. Signals use M1 to M7, and M8 and M9 carry power only. The block is fed at its M9 power pins. The outline is fixed at RTL freeze and given in the plan.

Clocks and resets
-----------------

``core_clk`` runs at 1.45 GHz and ``ring_clk`` at 200 MHz, with no phase relation between them. Port budgets count from the mean arrival of ``core_clk`` at the block's registers, so the top level balances its own registers against that mean, not against the clock pin.

``core_rst_n`` may be asserted at any time and is synchronized inside the block on both edges. It must stay low for at least 20 ns with both clocks running. ``ring_rst_n`` comes with the ring's commands and is sampled on ``ring_clk``.

Latency bound
-------------

With the east port ready, the first vertex of a curve leaves at most 64 cycles after the later of the curve's acceptance and the departure of the previous curve's last vertex. A curve that arrives at an idle block meets 64 cycles from its acceptance. A curve that arrives behind others also waits for their vertices, at LANES vertices a cycle, and that wait has no bound inside the block: a curve behind one of count 1,024 waits about 340 cycles at three lanes. Raster setup's bin scheduler must take the bound in this form.

Throughput
----------

With the east port ready and curves waiting, the block sends one vertex per lane per cycle, whatever the mix of counts. Curves of count 1 give two vertices each, so a stream of them is limited by the west port's one curve a cycle to two vertices a cycle.

Configuration
-------------

The block executes ring commands whose hop count is 0 when they reach it, and decrements the count of every other command. After any reset the ring registers hold legal values, and ``cin_ready`` stays low after a core reset until the configuration has crossed into the core. The ring master should read STATUS until bit 1 is low before it relies on a new configuration.

Power
-----

The block holds 32 SRAM macros of 128 x 64 bits. Power analysis counts 2.5 mW per macro at full rate. The static IR-drop limit of 2% per rail is the block's share; the top level's own drop adds to it.

Integration notes
=================

``tess`` is one of the four tessellators of the geometry front end. It abuts path transform on its west edge, faces raster setup across a channel on its east edge, and sits on the register ring along its north edge. These notes collect what the top level must provide and may rely on; the ports, formats and registers are in the interface document.

Placement and pins
------------------

The block is a 2:1 rectangle, long side east-west, with the curve input on the west edge, the vertex output on the east edge, the ring, clocks and resets on the north edge over the lane region, and the scan ports on the south edge. Signals use M1 to M7, and M8 and M9 carry power only. The block is fed at its M9 power pins, straps of 1.6 um at a 10.8 um pitch that run the full height of the die. The outline is fixed at RTL freeze: 273.78 x 136.89 um.

Clocks and resets
-----------------

``core_clk`` runs at 1.45 GHz and ``ring_clk`` at 200 MHz, with no phase relation between them. Port budgets count from the mean arrival of ``core_clk`` at the block's registers, so the top level balances its own registers against that mean, not against the clock pin. In run ``route-8`` that mean lies 242 ps after the ``core_clk`` pin at the slow corner and 157 ps at the fast one, with the registers on port paths within 10 ps of it; ``ring_clk``'s lies 66 ps and 42 ps after its pin. The block's timing views carry these latencies.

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

At three lanes the block holds 32 SRAM macros of 128 x 64 bits; at LANES = 1, the configuration laid out now, it holds 24. Power analysis counts 2.5 mW per macro at full rate. The static IR-drop limit of 2% per rail is the block's share; the top level's own drop adds to it.

Views and scan
--------------

``make views`` writes the views that the top level reads: the GDS, an abstract LEF, Liberty timing models at the slow and the fast corner, each written in a session of its own from constraints without driving cells, the netlist, a SPEF per corner and the SDC. The kit's macro has no layout, so the GDS holds an empty cell in its place.

Mode ``shift`` holds ``scan_en`` and ``scan_mode`` high. Each of the nine chains inverts at every flop, so ``scan_out[i]`` gives the bit shifted in L cycles earlier, inverted where L is odd. Chains 0 to 7 shift on ``core_clk`` and chain 8 on ``ring_clk``. The lengths and order of each layout are in its ``scan_chains.txt``, which the tester's patterns need.

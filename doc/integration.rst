Integration notes
=================

``tess`` is one of the four tessellators of the geometry front end. It abuts path transform on its west edge, faces raster setup across a channel on its east edge, and sits on the register ring along its north edge. These notes are the top level's reference for placing, timing, powering and testing the block from its hand-off views. The ports, formats, registers and resets are specified in the Interface document.

Release 3 builds the block in two levels: the top ``tess`` and three copies of one hardened lane block, ``tess_lane``, inside it. The hand-off is one hard macro, and the lanes need no views of their own at the top level (see Lanes inside the block). Release 2.0's notes stand at its commit, 89667ed.

The figures quoted here are those of release 3.0's layouts, built from the RTL frozen at commit a39ac46, and each is given once, with its run, in the table under Figures. The layout of record is that of run ``ci-19`` (commit 7ed76b5, views committed in 8599d0f), which also holds the flat timing of both levels. The release run ``release-3-2`` built these layouts again from the committed files and signed off both levels, the lane first, with the release bars.

The views committed in ``views/`` since commit 00fb79a are those of release 4's second part in the outline at 62% (324.00 x 162.00 um, runs ``r5-pass-1`` and ``r5-pass-2``, run record Sign-off runs), with the ring node's acknowledge mask after a ring reset (Interface document, Resets). The lane signs off there, and the top's sign-off is open on the first-vertex goal alone (Interface document, Latency). Release 3.0's views, which these notes describe, stand at its commit 1b1ec41. These notes are written again for release 4 when it signs off.

Outline and pins
----------------

The block is a hard macro of 343.44 x 171.72 um, long side east-west, set by the stack of three lane blocks on their 8.64 um period (Plan, Floorplan at three lanes). The core lies 1.08 um inside the die. Signals are routed on M2 to M7, and M8 and M9 carry the supply only. The abstract has 660 pins: one signal pin for each of the netlist's 658 ports and the two supplies. Signal pins are on M4 on the west and east edges and on M5 on the north and south edges.

The table below is generated from the final DEF and the SDC views by ``make views`` and committed with the views. Positions are the pin centres along their edge, from the die's south-west corner. Budgets are the external delays of each mode in ps, minimum to maximum, counted from the mean arrival of the pin's clock at the block's registers (see Clocks). They are the Interface document's (Port timing in mode ``func``), and the sign-off configuration holds the same values for each port group. Inputs are driven by a BUFx4 of the kit and outputs carry 10 fF.

.. include:: ../views/pins.rst

``core_rst_n`` has an external delay of 0 ps against the mean arrival and, inside the block, a bound of one ``core_clk`` period to its synchronizer that ignores clock latency and has no hold check. In mode ``func`` the scan inputs reach the lane blocks' scan ports, which hold them off every flop while ``scan_en`` is low, and they keep the 2 ns budget of mode ``shift``. ``scan_en`` and ``scan_mode`` are held by each mode (0 in ``func``, 1 in ``shift``) and have no budget.

Lanes inside the block
----------------------

Each lane is an instance ``g_lane[l].u_lane`` of the cell ``tess_lane`` (146.88 x 51.84 um). The cell is laid out once, and its three copies share one netlist, one abstract and one GDS. Every copy is placed in R0 with its origin on a multiple of 8.64 um in y, which keeps its M4 and M6 pins on the top's tracks (Plan, Three lanes in two levels).

========================= ============================== ============
instance                  lower-left corner (x, y in um) orientation
========================= ============================== ============
``g_lane[0].u_lane``      141.12, 112.32                 R0
``g_lane[1].u_lane``      141.12, 60.48                  R0
``g_lane[2].u_lane``      141.12, 8.64                   R0
========================= ============================== ============

The top's GDS holds the lane's GDS. The layout flow merges it by name when it writes the final GDS, and the views check finds the lane cell there equal to the lane's own GDS (see Views). The block's abstract and timing models describe the block with its lanes, so a top level that places and times ``tess`` as a macro needs nothing of the lane. The views carry the lane's final netlist and its parasitics at each corner for a top level that times the block flat, and an excerpt of the lane's own sign-off run. The lane's abstract, timing models and chain file stay in the lane level's build (``make lane-views``) and are not part of the hand-off.

The lane has its own tree behind its clock pin ``clk``, and the top's tree reaches each lane's clock pin early by the insertion delay of the lane's model, so that the lane's registers are clocked with the top's. The top's M9 straps land on each lane's six ``VDD`` and six ``VSS`` straps on M8. The lane's scan inputs and outputs are segments of the top's chains (see Scan).

In ``ci-19`` the lane's final netlist holds 34,234 standard cells, 22.39% of them SLVT, since its placement gives back the SLVT cells that no path needs (commit 796bec5). Its whole sign-off passed in the release run ``release-3-2``, on the GDS that the top merges, which the top's sign-off asks for (see What was not run). The top's sign-off times each lane by its model, while the project's flat timing reads the lanes' netlists and parasitics in place (see Timing models).

Register files
--------------

The block holds 32 register files, each the kit's ``fakeregfile_128x64`` (8.36 x 33.60 um): 10 in the curve buffer, 10 in the coefficient queue and 4 in each lane's vertex buffer, which stands at the top level east of its lane block. Each instance is ``NAME.u_sram.u_macro``. Lower-left corners are from the die's south-west corner, as in the final DEF of ``ci-19``.

================================================= ===== ======== ======================================== ==================
instances                                         count y (um)   x (um), in index order                   orientation
================================================= ===== ======== ======================================== ==================
``u_curve_buffer.g_bank[0].g_column[0..4]``       5     133.920  1.080, 16.784, 27.144, 42.848, 53.208    MY, R0, MY, R0, MY
``u_curve_buffer.g_bank[1].g_column[0..4]``       5     2.160    1.080, 16.784, 27.144, 42.848, 53.208    MY, R0, MY, R0, MY
``u_coefficient_queue.g_bank[0].g_column[0..4]``  5     133.920  68.912, 79.272, 94.976, 105.336, 121.040 R0, MY, R0, MY, R0
``u_coefficient_queue.g_bank[1].g_column[0..4]``  5     2.160    68.912, 79.272, 94.976, 105.336, 121.040 R0, MY, R0, MY, R0
``g_lane[0].u_vertex_buffer.g_bank[0..3]``        4     127.440  291.096, 306.800, 317.160, 332.864       MY, R0, MY, R0
``g_lane[1].u_vertex_buffer.g_bank[0..3]``        4     75.600   291.096, 306.800, 317.160, 332.864       MY, R0, MY, R0
``g_lane[2].u_vertex_buffer.g_bank[0..3]``        4     23.760   291.096, 306.800, 317.160, 332.864       MY, R0, MY, R0
================================================= ===== ======== ======================================== ==================

The register files have a typical timing and power view only, so every path that touches one, the power and the IR drop are estimates (see Power). The kit gives the register file no layout, and the GDS holds its empty cell at each of these places.

Supply
------

The block is fed at its M9 pins only: 32 ``VDD`` and 32 ``VSS`` straps, 1.6 um wide, each net's straps at a 10.8 um pitch (``VSS`` from x = 1.78 um, ``VDD`` from x = 4.38 um, left edges), running from y = 1.071 um to 170.649 um. The top level's grid lands on these straps. The block's own M8 straps run east-west under them, so the abstract closes M8 over the whole block.

The static IR-drop limit of 2% per rail is the block's share of the chip's budget, and the top level's drop up to the M9 pins adds to it. Inside the block the 2% is split between the levels by the locked limits, 1.4% for the top and 0.6% for each lane. Each level is analysed statically at the workload's power with ideal sources at its own supply pins (the top's M9 pins, the lane's M8 pins). A lane's cells see the lane's own drop on top of the top's drop at the lane's pins, so the block meets its share where each level meets its own. The figures are in the table under Figures.

Clocks
------

``core_clk`` runs at 1.45 GHz (689.655 ps) and ``ring_clk`` at 200 MHz, with no phase relation between them. In mode ``shift`` both run at 100 MHz. Port budgets count from the mean arrival of each clock at the block's registers, so the top level balances its own registers against that mean, not against the clock pin. The timing models carry the latency in their arcs.

The Plan (Clocks) sets an insertion of at most 300 ps and a skew of at most 30 ps among registers, port registers within 30 ps of the mean, and every register-file clock pin at least 29 ps ahead of the register mean at FF, which their hold needs. The clock check times the top's and the three lanes' registers together, flat, without derates. The register files' clock pins are taken off the tree and fed ahead of it on branches of their own, one for each row. Each lane's row is fed from the clock port's net (commit 5cfb415), and the top's ECO evens out the routed tree (commits be4c7dc and 12fed0d). The lanes' registers are clocked within 4 ps of the top's register mean. On ``ci-19`` every one of these targets is met at both corners, and the register files' least lead at FF is 16.4 ps more than the 29 ps. The Plan sets no bound on the tree of ``ring_clk``. The mean arrivals, the insertion, the skew and the register files' lead are in the table under Figures.

Resets
------

Both clocks must run during a reset of either domain. The minimum lengths below are those of the Interface document (Resets), which gives what each reset does.

=============== ======================== ================== ====================================================
reset           clock                    asserted           minimum low time
=============== ======================== ================== ====================================================
``core_rst_n``  none, synchronized       at any time        4 ``ring_clk`` cycles (20 ns)
``ring_rst_n``  ``ring_clk``, sampled    with ring commands 1 ``ring_clk`` cycle, low at one rising edge
=============== ======================== ================== ====================================================

``core_rst_n`` is synchronized on both edges by two flip-flops on ``core_clk``. In mode ``shift`` ``scan_mode`` bypasses the synchronizer, and the tester drives ``core_rst_n`` in step with the test clock.

Behaviour at the ports
----------------------

Each lane's vertex buffer holds 512 vertices. The drain restores curve order and sends up to four 64-bit vertices per 256-bit valid/ready beat on the east port, with a valid mask (``vout_mask``). A beat takes at most one vertex from each lane, so at LANES = 3 it holds at most three (Plan, Order of slots). The behaviour that the top level must allow for at the ports is specified in the Interface document: the handshakes and the throughput (Flow control and throughput), the bound on a curve's first vertex (Latency), the ring protocol (Register ring), and when a new configuration applies (Configuration transfer). The block does not meet the requirements' bound of 64 cycles from a curve's acceptance to its first vertex: a curve waits for the vertices of the curves accepted before it, up to 6,074 cycles in the testbench, and raster setup's bin scheduler must allow for that wait.

Timing models
-------------

Each Liberty view is one cell ``tess`` for one mode at one corner: ``func`` at SS, TT and FF, and ``shift`` at SS and FF. Each is written in a session of its own from the routed netlist with its extracted parasitics and the lane's model of the same mode and corner, because with several corners loaded a fast view takes the slow clock-to-output. The constraints it is written from have no driving cells, since a driver on the clock port would be counted into every arc. Setup and hold arcs at the inputs and clock-to-output arcs count from the clock pins, with the tree's latency in them.

The top level times the models as follows:

* Its own derates apply to the models. The setup and hold arcs already hold the block's derates, and a cell-delay derate does not touch them. The clock-to-output arcs are at nominal delay and need the derate, since without it the outputs read better than the routed block by the derate's share of each arc.
* Each input gets the top level's real driver and each output its real load.
* The clock crossings and the cuts of the SDC views are applied at the top level as in the block (see Views).
* One mode's models are read together, one for each corner. The ``func`` and ``shift`` models differ in their arcs at the scan ports, so a session that mixes the modes finds arcs missing between its corners.

``make views-check`` times each model in a one-instance wrapper under its mode's port budgets, moved to the clock pin by the arrival of the block's reference register, and compares every port's setup and hold slack with the routed block's at that corner. The block is timed there without reconvergence credit, because the top level's registers share no part of the block's tree. The tolerance is 5 ps, under 1% of the ``core_clk`` period. A model takes each input's wire as a lumped pin capacitance, and the table lookups interpolate, which accounts for the differences below. The setup check of ``core_rst_n`` is not compared, because its bound ignores clock latency and a model arc cannot hold that.

The table gives the port slacks of ``make views-check`` on the views of ``ci-19``, which passed every model with no port beyond 5 ps. A positive difference is a model that reads better than the block.

========== ===================== ===================== ============================
model      least setup slack     least hold slack      largest difference
           block / model (ps)    block / model (ps)    setup / hold (ps)
========== ===================== ===================== ============================
func SS    30.02 / 29.96         40.45 / 40.09         -1.70 / +1.16
func TT    109.56 / 109.59       24.44 / 24.05         -1.68 / +1.15
func FF    151.79 / 151.82       11.40 / 11.47         -1.82 / +1.30
shift SS   7133.55 / 7133.61     40.45 / 40.09         -1.76 / +1.16
shift FF   7553.14 / 7553.63     11.40 / 11.47         -1.82 / +1.30
========== ===================== ===================== ============================

The least setup slack is at ``vout_ready`` in mode ``func`` and at ``ring_rst_n`` in mode ``shift``, in the block and in the models. The least hold slack is at ``ring_in_data[14]`` at SS and TT and at ``cin_data[159]`` at FF in the block, and at ``ring_in_data[47]`` and ``cin_data[161]`` in the models. The block's hold can read 4 to 6 ps worse at a top than in the block alone, which is why the Plan (Clocks) sets the hold repair's aim at 8 ps on the routed design.

What the models leave out, and why it is safe:

* Exceptions with ``-to`` or ``-through``, which the model writer does not keep: the setup cut to ``scan_out`` in mode ``func``, and the bounds and hold cuts between the two clocks. A model without them holds the arc that the exception would have removed or relaxed, which times tighter, never looser. The SDC views carry all of these exceptions for the top level's constraints.
* The bound on ``core_rst_n``, which ignores clock latency. The block meets it by itself, and the top level needs only to hold ``core_rst_n`` low for its minimum time.
* Reconvergence credit inside the block. The models include none, as the top level's own timing of the block gets none.
* Power. The models hold no power tables, and the block's power is the sign-off figure below.

A top level that times the block flat reads ``tess.v`` and ``tess_lane.v``, and each corner's ``tess_CORNER.spef`` with ``tess_lane_CORNER.spef`` annotated once under each lane instance. The project's own flat timing of both levels runs in ``make ci``, and its figures of ``ci-19`` are under Figures. Its worst setup path at SS lies inside lane 2. Its worst path into a lane runs from the scheduler's ``stage_complement`` registers to lane 0's ``in_records_q`` registers at +12.36 ps, where ``top-signoff-6``, which ends the same path at the lane model's setup arc, reads +22.98 ps.

Power
-----

Power is the sign-off's figure for the workload test of the testbench, in mode ``func`` at TT, with activity from a run without cell delays, so glitch power is left out. Each lane counts at the power of its own run, and each register file at its own Liberty power plus ``power.macro_mw`` of the locked limits, 2.5 mW a macro. The register files have a typical view only, with the fakeregfile's power tables, so the power and the IR drop are estimates that rest on that view. The figures are in the table under Figures.

Scan
----

Mode ``shift`` holds ``scan_en`` and ``scan_mode`` high. Every flop but the two of the core reset synchronizer is a scan flop whose output is QN only, so each chain inverts at every flop, and ``scan_out[i]`` gives the bit shifted into ``scan_in[i]`` L edges earlier, inverted where the chain's length L is odd. Chains 0 to 7 shift on ``core_clk`` and chain 8 on ``ring_clk``. No chain mixes clocks, so none needs a lockup latch. Each lane has two chains of its own, and chain c of lane l starts the top's chain 2l + c, so chains 0 to 5 each pass through one lane block and chains 6 and 7 hold the top's flops only.

The chains are stitched by location after the first global placement, which writes their order, lengths and inversions to ``scan_chains.txt``. ``make views`` copies that file into the views, and the tester's patterns are built from it. The lengths of ``ci-19``, lanes included, generated by ``make views``:

.. include:: ../views/scan.rst

Approved cell list
------------------

The block uses only the approved cells of the kit: no cell of fractional drive, no AND, OR, NAND or NOR of four inputs or more, no AO, OA, AOI or OAI of more than four, and an SLVT share of at most 28% in each level's final netlist. The list is derived from the installed kit by the project's set-up script, which ``make views`` copies into ``approved/`` of the views and runs there, so the folder carries the script, its output and the command that runs it::

    tclsh approved_cells.tcl $FLOW_HOME/platforms/asap7 .

It writes ``dont_use.txt`` (the removed cells), ``removed.txt`` (each with its reason), ``approved_LVT.txt``, ``approved_RVT.txt``, ``approved_SLVT.txt`` and ``physical.txt`` (taps, fillers and decaps, which stay allowed). The top level gives ``dont_use.txt`` to its synthesis as cells not to use and to its layout flow as ``DONT_USE_CELLS``, and checks its netlists and GDS against the approved lists and the SLVT share. ``make views`` stops if the installed kit gives another list than the one the block was built with. The block also bars DFFHQx4 for a reason of its own (it has no scan twin), which is not part of the list.

Views
-----

``make views VIEWS_RUN=NAME`` writes every view into ``build/views/`` from the layout of record, with a manifest that gives each file's size, SHA-256 and level, the layout's run and commit from the run table, and the commit that wrote the views. It stops at once, naming the level, where either level's whole sign-off run is missing, partial or of another layout. The abstract, the timing models and the two tables above are also committed, and sign-off compares them with a fresh build. The GDS, netlists and SPEF are built only.

=========================== ========= ===================================================== ===================================================
file                        level     contents                                              left out
=========================== ========= ===================================================== ===================================================
``tess.gds``                both      the top's final GDS as signed off, with the lane's    the register files, which are the kit's empty cell
                                      GDS merged into the cell ``tess_lane``
``tess.lef``                top       size, every pin with its layer and shape as in the    the block's own shapes, which the closed layers
                                      final DEF, M9 supply pins, M1 to M7 closed with a     stand for, the cut layers and antenna figures
                                      window at each pin, M8 closed
``tess_MODE_CORNER.lib``    top       timing models of the block with its lanes             see Timing models
``tess.v``                  top       final netlist, each lane an instance of               taps, fillers, decaps and supply pins
                                      ``tess_lane``
``tess_physical.v``         top       final netlist with every instance and supply pin      nothing
``tess_lane.v``             lane      the lane's final netlist                              taps, fillers, decaps and supply pins
``tess_CORNER.spef``        top       parasitics of the routed top at SS, TT and FF         the lanes' insides
``tess_lane_CORNER.spef``   lane      parasitics of the routed lane at SS, TT and FF        nothing
``tess_func.sdc``,          top       each mode's constraints as the timer wrote them       nothing (each port budget names a register of the
``tess_shift.sdc``                    after reading the block's constraints                 block as its reference pin)
``scan_chains.txt``         top       chain order, lengths and inversions, lanes included   nothing
``approved/``               top       the set-up script, its lists and its command          nothing
``signoff.txt``             top       verdict, each check's line and figures of the top's   the sign-off's own logs
                                      whole sign-off run on this DEF and GDS
``tess_lane_signoff.txt``   lane      the same of the lane's own run, whose GDS must be the the sign-off's own logs
                                      one that the top merged
``manifest.txt``            both      every file with its size, SHA-256 and level           nothing
=========================== ========= ===================================================== ===================================================

The kit's extraction rules hold one model, so the corners' SPEF files of a level give nearly every net the same capacitance, and the manifest counts the nets that differ. The SDC views name the input drivers without a library, so that each corner takes its own.

``make views-check`` holds the views to the layouts and fails on any of these:

* the LEF's pins unequal to the final DEF's or to the netlist's ports, or an obstruction over a pin, at either level (the lane's netlist against the lane's abstract and final DEF)
* a timing model more than 5 ps from the routed block at any port (see Timing models)
* an SDC object that the netlist lacks, at every corner of its mode, or a pin that the top's netlist connects on a lane and the lane's model lacks
* a net with loads and no parasitics, in the top's netlist with its SPEF and in the lane's netlist with its own SPEF, at each corner
* a GDS with another top cell than ``tess``, a cell of either netlist missing, a cell without layout other than the register file, a number of ``tess_lane`` placements other than the netlist's three, or a lane cell that differs from the lane's own GDS in any cell, shape or instance

``make views-check-cases`` shows the check refusing a moved pin, a covered pin, a renamed port of either level, a dropped net of either level, a setup check made 20 ps late, a lane model without one of its pins, a lane cell left as a bare reference, a lane GDS with one shape less than the merged one, and a missing lane sign-off report, and stopping with an error on a missing abstract, lane model or GDS.

Figures
-------

Figures of release 3.0's layouts. Timing is in mode ``func`` unless the row names ``shift``. The sign-off figures are those of the release run ``release-3-2``, in which each level had its own whole run on the same GDS and RTL.

================================================= ========================================= =====================
figure                                            value                                     run
================================================= ========================================= =====================
setup slack at SS, top                            +22.98 ps                                 ``release-3-2``
hold slack at FF, top (``func`` and ``shift``)    +10.06 ps                                 ``release-3-2``
setup slack at SS in ``shift``, top               +7.15 ns                                  ``release-3-2``
setup slack at SS / hold slack at FF, lane        +12.26 ps / +10.08 ps                     ``release-3-2``
setup slack at SS in ``shift``, lane              +7.76 ns                                  ``release-3-2``
setup at SS / hold at FF, both levels flat        +8.54 ps / +10.12 ps                      ``ci-19``
setup at SS / hold at FF in ``shift``, flat       +7,133.44 ps / +10.12 ps                  ``ci-19``
worst path into a lane at SS, flat                +12.36 ps (lane 0)                        ``ci-19``
``core_clk`` mean arrival, top's registers        277.9 / 210.2 / 174.9 ps at SS / TT / FF  ``release-3-2``
``ring_clk`` mean arrival, top's registers        138.6 / 104.5 / 86.6 ps at SS / TT / FF   ``release-3-2``
``core_clk`` register insertion, SS (limit 300)   274.6 to 293.0 ps                         ``ci-19``
``core_clk`` register insertion, FF               169.4 to 187.2 ps                         ``ci-19``
register skew, SS / FF (limit 30 ps)              18.3 / 17.8 ps                            ``ci-19``
lane registers' mean from the register mean       +0.0 to +0.7 ps (SS), +2.9 to +3.9 (FF)   ``ci-19``
register-file lead on the register mean           63.6 to 102.7 ps (SS), 45.4 to 57.9 (FF)  ``ci-19``
``ring_clk`` register insertion, SS / FF          136.4 to 138.1 / 84.5 to 86.4 ps          ``ci-19``
static IR drop, top (limit 1.4%)                  1.106% (7.74 mV)                          ``release-3-2``
static IR drop, lane (limit 0.6%)                 0.366% (2.56 mV)                          ``release-3-2``
power at the workload, TT, whole block            462.1 mW                                  ``release-3-2``
of it, register files and lanes                   416.9 mW                                  ``release-3-2``
of it, the top's registers / logic / clock tree   20.4 / 15.0 / 9.9 mW                      ``release-3-2``
power of one lane at the workload, TT             27.53 mW                                  ``release-3-2``
leakage, top with register files / one lane       4.27 / 0.11 mW                            ``release-3-2``
workload test, whole block                        7,319.9 ns, 3,382.8 nJ                    ``release-3-2``
workload energy of one lane                       201.5 nJ                                  ``release-3-2``
SLVT share, top / lane / whole block              10.12% / 22.39% / 17.27%                  ``ci-19``
cells, top's own synthesized / lane's             49,983 / 29,137                           ``release-3-2``
cells, all levels                                 136,520                                   ``release-3-2``
wire capacitance of the top                       108.49 pF                                 ``release-3-2``
================================================= ========================================= =====================

What was not run
----------------

Metal fill was not run, because the platform gives ASAP7 no fill rules. Antenna checks were not run, because the kit has no antenna rules, and the abstract has no antenna figures for the top level to check against. The register file has no layout, so DRC and LVS saw it only as its LEF pins. The kit has no LVS deck: the sign-off traced the GDS's metal and vias to the cells' pins and extracted no device, and it traced the lanes to their pins without checking inside them, which the lane's own run does. The DRC deck ran on 126 of the die's 630 windows in ``release-3-2`` and found no violation. The 161,564 markers in 15 rules that stock blocks break too are not judged, and the other windows were not checked.

In the merged GDS each cell of the kit that both levels' GDS define holds its shapes twice, since the merge joins the two cells of one name. The copies are identical, and the views check compares the lane cell with the lane's GDS shape for shape as sets, so it does not count them.

The sign-off's equivalence of the top compares the lanes at their pins, and rests 901 of its 38,046 compare points on 20,000 random cycles rather than a proof (``release-3-2``).

The first whole run of the top on these layouts, ``top-signoff-6``, failed ``levels`` because the lane's own run had judged the GDS of an earlier build of the same lane: a GDS stream holds its write time, so a lane built again needs its own run before the top's is accepted (run record *Sign-off runs*). The release run made both runs in one build and passed.
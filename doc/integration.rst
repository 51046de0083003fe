Integration notes
=================

``tess`` is one of the four tessellators of the geometry front end. It abuts path transform on its west edge, faces raster setup across a channel on its east edge, and sits on the register ring along its north edge. These notes are the top level's reference for placing, timing, powering and testing the block from its hand-off views. The ports, formats, registers and resets are specified in the Interface document.

The views committed in ``views/`` are those of release 3's first full pass (layout ``top-route-2``, three lanes as hardened blocks, 343.44 x 171.72 um, 32 register files), which is not signed off; release 2.0's views stand at its commit, 89667ed. The figures below are still release 2's and each names its run; they are redone for release 3 once it signs off. The figures of these notes are release 2's, and each names its run: layout ``route-12`` (LANES = 2, 280.80 x 140.40 um, 28 register files, commit 684652d), whose views are committed in ``views/``, and the whole sign-off on it, run ``signoff-12``. Later commits give the same netlists and layout (run ``syn-15``, and the content digests of every stage in ``signoff-15``). Release 2.0 (tag ``release-2.0``) is signed off by run ``signoff-15``, whose figures equal those of ``signoff-12`` and of the sign-off of record ``signoff-13`` on the same layout. Release 1.0, one lane, is commit 2337d4f (tag ``release-1.0``), which the README's releases table names, and a top that integrates it takes its views and notes from that commit.

Outline and pins
----------------

The block is a hard macro of 280.80 x 140.40 um (39,424.32 um2), long side east-west, fixed at release 2's RTL freeze; the core lies 1.08 um inside the die (278.64 x 138.24 um, run ``signoff-12``). Signals are routed on M2 to M7, with no signal wire above M7 (``signoff-12``), and M8 and M9 carry the supply only. The abstract of ``route-12`` has 660 pins: 658 signal pins, one for each port of the netlist, and the two supplies. Every signal pin is a rectangle 0.024 um wide and 0.084 um deep at the die edge: on M4 on the west and east edges (536 pins), on M5 on the north and south edges (122 pins). ``make views-check`` on ``route-12`` found the abstract's pins equal to the final DEF's and the netlist's ports, with no obstruction over a pin. Every port meets a buffer of its own inside the block, and no port meets logic directly (``signoff-12``). The table below is generated from the final DEF and the SDC views by ``make views`` and committed in ``views/pins.rst``. Positions are the pin centres along their edge, from the die's south-west corner. Budgets are the external delays of each mode in ps, minimum to maximum, counted from the mean arrival of the pin's clock at the block's registers (see Clocks). Inputs are driven by a BUFx4 of the kit and outputs carry 10 fF.

.. include:: ../views/pins.rst

``core_rst_n`` has an external delay of 0 ps against the mean arrival and, inside the block, a bound of one ``core_clk`` period to its synchronizer that ignores clock latency and has no hold check. In mode ``func`` the scan ports keep their hold check and have no setup check. ``scan_en`` and ``scan_mode`` are held by each mode (0 in ``func``, 1 in ``shift``) and have no budget.

Register files
--------------

The block holds 28 register files, each the kit's ``fakeregfile_128x64`` (8.36 x 33.60 um): 10 in the curve buffer, 10 in the coefficient queue and 4 in each lane's vertex buffer, which holds 512 vertices a lane. The netlist of the views of ``route-12`` has these 28 instances, and their places below are those of ``route-12``'s final DEF, lower-left corners from the die's south-west corner. Each instance is ``NAME.u_sram.u_macro``.

================================================ ===== ======= ======================================== ==================
instances                                        count y (um)  x (um), in index order                   orientation
================================================ ===== ======= ======================================== ==================
``u_curve_buffer.g_bank[0].g_column[0..4]``      5     103.680 1.080, 16.784, 27.144, 42.848, 53.208    MY, R0, MY, R0, MY
``u_curve_buffer.g_bank[1].g_column[0..4]``      5     2.160   1.080, 16.784, 27.144, 42.848, 53.208    MY, R0, MY, R0, MY
``u_coefficient_queue.g_bank[0].g_column[0..4]`` 5     103.680 68.912, 79.272, 94.976, 105.336, 121.040 R0, MY, R0, MY, R0
``u_coefficient_queue.g_bank[1].g_column[0..4]`` 5     2.160   68.912, 79.272, 94.976, 105.336, 121.040 R0, MY, R0, MY, R0
``g_lane[0].u_vertex_buffer.g_bank[0..3]``       4     103.680 224.424, 240.128, 250.488, 266.192       MY, R0, MY, R0
``g_lane[1].u_vertex_buffer.g_bank[0..3]``       4     34.560  224.424, 240.128, 250.488, 266.192       MY, R0, MY, R0
================================================ ===== ======= ======================================== ==================

The register files have a typical timing and power view only, so every path that touches one, the power and the IR drop are estimates (see Power). The GDS holds the kit's empty cell at each of these places (see Views).

Supply
------

The block is fed at its M9 pins only: 26 ``VDD`` and 26 ``VSS`` straps, 1.6 um wide, each net's straps at a 10.8 um pitch (``VSS`` from x = 1.78 um, ``VDD`` from x = 4.38 um, left edges), running from y = 1.071 um to 139.329 um, as the abstract of ``route-12`` gives them. The top level's grid lands on these straps. The block's own M8 straps run east-west under them, so the abstract closes M8 over the whole block.

The static IR-drop limit of 2% per rail is the block's share of the chip's budget. The top level's drop up to the M9 pins adds to it and must fit in what the chip's budget leaves. Sign-off run ``signoff-12`` found 1.39% (9.75 mV) on ``VDD`` and 1.23% (8.58 mV) on ``VSS`` at the workload's power, both at register-file clock buffers on the north edge, analysed statically with ideal sources at each of the 26 M9 pin shapes of each rail, so the block stays 0.61 points (``VDD``) and 0.77 points (``VSS``) under its share. It is an estimate, because the register file has a typical view only (see Power).

Clocks
------

``core_clk`` runs at 1.45 GHz (689.655 ps) and ``ring_clk`` at 200 MHz, with no phase relation between them. In mode ``shift`` both run at 100 MHz. Port budgets count from the mean arrival of each clock at the block's registers, so the top level balances its own registers against that mean, not against the clock pin. The timing models carry the latency in their arcs.

The table gives the mean arrival at the block's registers after the clock pin at each corner, with the pin driven by a BUFx4. The clock check (``make clock-check`` on ``route-12``) measures the tree as built, with extracted parasitics and without derates, and does not run at TT. The sign-off column is that of ``signoff-12``, the whole sign-off on ``route-12``; it is renewed with release 2's sign-off of record.

========== ====== ============================== =================================
clock      corner clock check, ``route-12`` (ps) sign-off, ``signoff-12`` (ps)
========== ====== ============================== =================================
core_clk   SS     251.0                          248.3
core_clk   TT     not run                        193.0
core_clk   FF     164.9                          164.0
ring_clk   SS     72.3                           69.7
ring_clk   TT     not run                        53.0
ring_clk   FF     45.8                           44.6
========== ====== ============================== =================================

The clock check on ``route-12`` passed at both corners against the Plan's targets (Clocks): an insertion of at most 300 ps, a skew of at most 30 ps among registers, port registers within 30 ps of the mean, and register files at least 29 ps ahead of the register mean at FF. ``core_clk`` drives a tree of 837 buffers and 6 clock gates in 8 levels to 18,696 clock pins, and ``ring_clk`` one of 23 buffers in 3 levels to 264.

================================================= ============================ ============================
clock check, ``route-12``                         SS (ps)                      FF (ps)
================================================= ============================ ============================
``core_clk`` registers (18,640), arrival          241.0 to 262.0               155.4 to 176.8
``core_clk`` skew among registers                 21.0                         21.5
``core_clk`` port registers (809), from the mean  -9.2 to +11.0                -8.6 to +10.9
register-file clock pins (56), arrival            188.2 to 198.8               118.1 to 126.1
register-file advance on the register mean        52.2 to 62.8 (mean 57.2)     38.8 to 46.8 (mean 42.5)
``ring_clk`` registers (264), arrival             71.4 to 73.2                 45.1 to 46.5
``ring_clk`` port registers (229), from the mean  -0.8 to +1.0                 -0.7 to +0.8
================================================= ============================ ============================

In ``signoff-12`` the registers on port paths lie within 10.2 ps (SS), 10.4 ps (TT) and 10.9 ps (FF) of the ``core_clk`` mean, and within 0.8 ps of the ``ring_clk`` mean; its reported clock skew is 20.7 ps and its clock slew at most 27.5 ps at TT. Every data port goes straight into or out of a register (the Interface document, Ports), so the register files, which are clocked ahead of the registers, are on no port path. Every register-file clock pin of ``route-12`` is 38.8 ps or more ahead of the register mean at FF, above the 29 ps that the Plan (Clocks) derives for their hold, so no register-file pin is under that bound and the project lists nothing open on the clock check.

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

Each lane's vertex buffer holds 512 vertices. The drain restores curve order and sends up to four 64-bit vertices per 256-bit valid/ready beat on the east port, with a valid mask (``vout_mask``); since a beat takes at most one vertex from each lane, it holds at most two at LANES = 2 (Plan, Order of slots). The behaviour that the top level must allow for at the ports is specified in the Interface document: the handshakes and the throughput (Flow control and throughput), the bound on a curve's first vertex that raster setup's bin scheduler must take in its stated form (Latency), the ring protocol and its hop count (Register ring), and when a new configuration applies (Configuration transfer).

Timing models
-------------

Each Liberty view is one cell ``tess`` for one mode at one corner: ``func`` at SS, TT and FF, and ``shift`` at SS and FF. Each is written in a session of its own from the routed netlist with its extracted parasitics, because with several corners loaded a fast view takes the slow clock-to-output. The constraints it is written from have no driving cells, since a driver on the clock port would be counted into every arc. Setup and hold arcs at the inputs and clock-to-output arcs count from the clock pins, with the tree's latency in them.

The top level times the models as follows:

* Its own 5% derates apply to the models. The setup and hold arcs already hold the block's derates, and a cell-delay derate does not touch them. The clock-to-output arcs are at nominal delay and need the derate: without it the outputs read better than the routed block by the derate's share of each arc, which holds the tree's latency. That share was not measured on ``route-12``.
* Each input gets the top level's real driver and each output its real load. The models have no driver folded in.
* The clock crossings and the cuts of the SDC views are applied at the top level as in the block (see Views).
* One mode's models are read together, one for each corner. The ``func`` models have no setup arcs at ``scan_in``, which mode ``func`` cuts, while the ``shift`` models have them, so a session that mixes the modes finds arcs missing between its corners.

``make views-check`` times each model in a one-instance wrapper under its mode's port budgets, moved to the clock pin by the arrival of the block's reference register, and compares every port's setup and hold slack with the routed block's at that corner. The block is timed there without reconvergence credit, because the top level's registers share no part of the block's tree. The tolerance is 5 ps. A model takes each input's wire as a lumped pin capacitance, so the driver's delay and slew into the block differ from those into the routed RC network, and the table lookups interpolate. On ``route-12`` that gave up to 3.16 ps, and 5 ps stays 1.84 ps above it, under 1% of the ``core_clk`` period. The setup check of ``core_rst_n`` is not compared (see below).

========== ===================== ===================== ============================
model      least setup slack     least hold slack      largest difference
           block / model (ps)    block / model (ps)    setup / hold (ps)
========== ===================== ===================== ============================
func SS    31.76 / 33.26         37.88 / 37.73         -3.12 / +2.20
func TT    108.25 / 109.80       18.98 / 18.86         -3.16 / +2.44
func FF    148.91 / 150.76       10.41 / 10.30         -2.56 / -2.30
shift SS   7348.47 / 7348.58     37.88 / 37.73         -3.12 / +2.20
shift FF   7667.94 / 7668.01     10.41 / 10.30         -2.58 / -2.30
========== ===================== ===================== ============================

These are the port slacks of ``route-12`` with its models of ``make views``, from ``make views-check`` on ``route-12``, which passed every model with no port beyond 5 ps. A positive difference is a model that reads better than the block: the largest, +2.44 ps, is the hold check of ``cin_tag[11]`` at TT, and the largest in size, -3.16 ps, its setup check at TT. At FF the largest differences are the setup checks of ``vout_data[192]`` (``func``) and ``scan_out[3]`` (``shift``) and the hold check of ``scan_in[6]``. The least slacks are at ``vout_ready`` (setup in ``func``), ``ring_in_data[19]`` (hold at SS and TT), ``ring_in_data[17]`` (hold at FF) and ``ring_rst_n`` (setup in ``shift``).

The block's hold can read 4 to 6 ps worse at a top than in the block alone, which is why the Plan (Clocks) sets the hold repair's aim at 8 ps on the routed design. In ``signoff-12`` the block's least hold slack at FF is +8.6 ps in both modes, on a scan path inside the segment counter, so 2.6 to 4.6 ps of it remain after that loss; its least port hold slack in the views check is +10.41 ps at FF in the block and +10.30 ps in the model (``ring_in_data[17]``, ``route-12``).

What the models leave out, and why it is safe:

* Exceptions with ``-to`` or ``-through``, which the model writer does not keep: the setup cut to ``scan_out`` in mode ``func``, and the bounds and hold cuts between the two clocks. A model without them holds the arc that the exception would have removed or relaxed, which times tighter, never looser. Every port path stays within its own clock, and the SDC views carry all of these exceptions for the top level's constraints.
* The bound on ``core_rst_n``, which ignores clock latency. The model's setup check at ``core_rst_n`` counts from the clock pin with the tree's latency in it, so it reads more slack than the block's own bound, by about the latency of the synchronizer's clock; ``make views-check`` leaves this check out and did not measure the difference on ``route-12``. The block meets that bound by itself with 352.9 ps at SS, 437.1 ps at TT and 482.9 ps at FF (``signoff-12``), and the top level needs only to hold ``core_rst_n`` low for its minimum time.
* Reconvergence credit inside the block. The block's own port slacks, timed against a reference register that shares the tree's trunk with the port registers, include such credit; its size was not measured on ``route-12``. The models include none, as the top level's own timing of the block gets none.
* Power. The models hold no power tables, and the block's power is the sign-off figure below.

Power
-----

Sign-off run ``signoff-12`` gives 368.2 mW for the workload test of the testbench (10,869.9 ns, 4,002 nJ), in mode ``func`` at TT with activity from a run without cell delays, so glitch power is left out. The register files take 292.4 mW of it: each counts its own Liberty power, 7.93 to 7.95 mW at the workload (222.4 mW for the 28 in the sign-off's power report by instance), and the power check adds ``power.macro_mw`` of the locked limits, 2.5 mW a macro, so each counts about 10.4 mW. The 28 register files have a typical view only, with the fakeregfile's power tables, so the power and the IR drop are estimates that rest on that view. The clock tree takes 16.7 mW, the registers 39.3 mW and the logic 19.8 mW. Leakage is 4.0 mW, of which the register files' Liberty gives 3.6 mW.

========================= ==================================
group, ``signoff-12``     power at the workload (mW)
========================= ==================================
register files (28)       292.4 (222.4 Liberty, 70.0 added)
registers                 39.3
logic                     19.8
clock tree                16.7
whole block               368.2
========================= ==================================

Scan
----

Mode ``shift`` holds ``scan_en`` and ``scan_mode`` high. Every flop but the two of the core reset synchronizer is a scan flop whose output is QN only, so each chain inverts at every flop, and ``scan_out[i]`` gives the bit shifted into ``scan_in[i]`` L edges earlier, inverted where the chain's length L is odd. Chains 0 to 7 shift on ``core_clk`` and chain 8 on ``ring_clk``. No chain mixes clocks, so none needs a lockup latch.

The chains are stitched by location after the first global placement by ``flow/scan_stitch.tcl``, which writes their order, lengths and inversions to ``scan_chains.txt`` beside the layout's results. ``make views`` copies that file into the views, and the tester's patterns are built from it. The lengths of ``route-12``, generated into ``views/scan.rst``:

.. include:: ../views/scan.rst

Approved cell list
------------------

The block uses only the approved cells of the kit: no cell of fractional drive, no AND, OR, NAND or NOR of four inputs or more, no AO, OA, AOI or OAI of more than four, and an SLVT share of at most 28%. The delivered netlist of ``route-12`` has an SLVT share of 21.87% of its standard cells (24,086 of 110,116, without fill, taps, decaps and the register files), after the flavour recovery that swaps SLVT cells off the clock network back to LVT (Plan, Threshold-voltage flavours; ``make flavour-report`` on ``route-12``). The list is derived from the installed kit by ``scripts/approved_cells.tcl``, which the views carry with its output and the command that runs it::

    tclsh approved_cells.tcl $FLOW_HOME/platforms/asap7 cells

It writes ``dont_use.txt`` (the removed cells), ``removed.txt`` (each with its reason), ``approved_LVT.txt``, ``approved_RVT.txt``, ``approved_SLVT.txt`` and ``physical.txt`` (taps, fillers and decaps, which stay allowed). The top level gives ``dont_use.txt`` to its synthesis as cells not to use and to its layout flow as ``DONT_USE_CELLS``, and checks its netlists and GDS against the approved lists and the SLVT share. ``make views`` runs the script again on the installed kit and stops if it gives another list than the one the block was built with. The block also bars DFFHQx4 for a reason of its own (it has no scan twin), which is not part of the list.

Views
-----

``make views VIEWS_RUN=route-N`` writes every view into ``build/views/`` from the layout of record, ``route-12`` for release 2, with a manifest that gives each file's size and SHA-256, the layout's run and commit from the run table, and the commit that wrote the views. The abstract, the timing models and the two tables above are also committed in ``views/``, equal byte for byte to those of ``route-12``'s build, and sign-off compares them with a fresh build; ``signoff-12`` could not, because the views had not been built in its folder. The GDS, netlists and SPEF are built only.

======================== =================================================== ===================================================
file                     contents                                            left out
======================== =================================================== ===================================================
``tess.gds``             the final layout                                    the register files, which are the kit's empty cell
                                                                             (the fakeregfile has no layout)
``tess.lef``             size, every pin with its layer and shape as in the  the block's own shapes, which the closed layers
                         final DEF, M9 supply pins, M1 to M7 closed with a   stand for, the cut layers and antenna figures
                         window at each pin, M8 closed
``tess_MODE_CORNER.lib`` timing models, above                                see Timing models
``tess.v``               final netlist, proved equal to the synthesized      taps, fillers, decaps and supply pins
                         netlist with ``scan_en`` and ``scan_mode`` at 0
                         (``signoff-12``), which run ``eq-3`` proved equal
                         to the RTL
``tess_physical.v``      final netlist with every instance and supply pin    nothing
``tess_SS.spef`` and     parasitics of the routed block at each corner       nothing: the kit's extraction rules hold one model,
TT, FF                                                                       so the three give every net the same capacitance
                                                                             (98.15 pF of wire in all, ``signoff-12``)
``tess_func.sdc``,       each mode's constraints as the timer wrote them     nothing (each port budget names a register of the
``tess_shift.sdc``       after reading ``constraints/tess.sdc``, with no     block as its reference pin)
                         other file and no mode variable
``scan_chains.txt``      chain order, lengths and inversions                 nothing
``approved/``            the set-up script, its lists and its command        nothing
``signoff.txt``          the verdict and each check's line and figures of    the sign-off's own logs (the report must be of this
                         the whole sign-off run on this layout               DEF and GDS, or the target stops)
======================== =================================================== ===================================================

The SDC views name the input drivers without a library, so that each corner takes its own. ``make views-check`` holds the views to the layout: the LEF's pins equal the final DEF's and the netlist's ports and no obstruction covers a pin, each model agrees with the routed block as above, each SDC reads on the final netlist with no unmatched object at every corner of its mode, and each SPEF annotates every net with a load. ``make views-check-cases`` on ``route-12`` showed the check refusing a moved pin, a covered pin, a renamed port, a dropped net and a setup check made 20 ps late, and stopping with an error on a missing abstract.

What was not run
----------------

Metal fill was not run, because the platform gives ASAP7 no fill rules. Antenna checks were not run, because the kit has no antenna rules, and the abstract has no antenna figures for the top level to check against. The register file has no layout, so DRC and LVS saw it only as its LEF pins, and the kit has no LVS deck: sign-off traced the GDS's metal and vias to the cells' pins, found no short and none of 122,019 nets open, and extracted no device (``signoff-12``). The DRC deck ran its 258 rules on 87 of the die's 435 windows in ``signoff-12`` and found no violation; 106,086 markers in 14 rules that stock blocks break too are not judged, and the other windows were not checked. The block is one flat level, so flat timing across a hierarchy does not apply inside it. Flat timing of a top level with this block's netlist and SPEF has not been run.

Flat timing across the levels
=============================

Release 3 lays out ``tess`` as a top with three instances of the hardened lane ``tess_lane`` (``g_lane[0].u_lane`` to ``g_lane[2].u_lane``). The top's own runs time the lanes through the lane's Liberty model, and the lane's own runs time it against its port budgets, so no level run sees a whole path across a lane's edge. ``make flat-timing`` decides those paths. It reads the lane's final netlist once and the top's final netlist, links ``tess``, reads the top's routed SPEF and the lane's SPEF at each lane instance (``read_spef -path``), and applies ``constraints/tess.sdc`` with the clocks propagated. The uncertainty (21 ps setup, 8 ps hold) and the derates (0.95 and 1.05 on cells and wires) are those of both levels' constraints. Each of the four sessions (modes ``func`` and ``shift`` at SS and FF) judges setup and hold over the whole design and fails on any negative slack, any unannotated net with a load, any check_setup item, and any warning while linking or reading the netlists, parasitics and constraints.

Results
-------

Run ``flat-3`` (commit 6bd6771, OpenSTA on 4 threads, 11.5 minutes for the four sessions) read the top's build of 02:57, whose worktree stood at 29ce9b3 with uncommitted changes, and the lane's views of run lane-gds-1 (lane commit 421f8dc). Both were copied into the run's build folder first, with their digests, because the top's build was redone while the earlier runs were read. All four sessions pass.

============ ========== ========= ============ ============= ============ ============= ===================
mode, corner setup (ps) hold (ps) setup into   setup out of  hold into    hold out of   unannotated drivers
                                  the lanes    the lanes     the lanes    the lanes     with loads
============ ========== ========= ============ ============= ============ ============= ===================
func, SS     +1.17      +23.44    +4.04        +56.29        +88.35       +81.67        0
func, FF     +146.33    +9.31     +319.83      +346.58       +30.12       +26.53        0
shift, SS    +7103.07   +23.44    +7467.10     +9366.64      +93.45       +81.67        0
shift, FF    +7532.45   +9.31     +7713.58     +9656.92      +36.33       +26.53        0
============ ========== ========= ============ ============= ============ ============= ===================

The worst setup path overall runs inside the top's coefficient unit (``operand_factor_complement[2]`` to ``product_carried_x_complement[42]``). The top's own routed report at SS gave +0.96 ps, and the lane's own +7.66 ps. The worst hold path, +9.31 ps at FF, is a scan shift inside lane 0 (``in_records_q[572]`` to ``in_records_q[266]``), which the lane's own report gives as +9.31 ps too.

Paths across the edges
----------------------

Each session lists the three worst paths into and out of each lane for setup and for hold. The arrival of each path is split at the lane's edge: the launch (clock arrival and clock to output at the start), the start level's logic and wires, the one wire that crosses the edge, and the end level's buffers, logic and wires. The worst of each kind in ``flat-3``:

============ ===== =========================================== ================================================== ========== =========== ================ ================== ==============
mode, corner check start                                       end                                                slack (ps) launch (ps) start level (ps) crossing wire (ps) end level (ps)
============ ===== =========================================== ================================================== ========== =========== ================ ================== ==============
func, SS     setup ``u_scheduler.stage_complement[190]`` (top) ``in_records_q[190]``, lane 0                      +4.04      412.4       346.5            8.2                169.3
func, SS     setup ``valid[14]``, lane 1                       ``g_lane[1].u_vertex_buffer.written[9]`` (top)     +56.29     396.5       111.2            6.2                350.5
func, FF     hold  ``scan_in[5]`` (top port)                   ``tag_delay[12]`` scan input, lane 2               +30.12     177.9       17.6             4.9                51.1
func, FF     hold  ``vertex_complement[45]``, lane 0           ``g_lane[0].u_vertex_buffer.write_data[45]`` (top) +26.53     208.6       15.8             0.3                12.1
============ ===== =========================================== ================================================== ========== =========== ================ ================== ==============

The broadcast records decide setup into the lanes. From the scheduler's stage register, launched at 412.4 ps, to a lane's records register, the top's logic and wires take 346.5 ps, the crossing wire 8.2 ps and the lane's input buffers and wires 169.3 ps. Lane 0 has the three worst of them (+4.04, +8.37 and +9.61 ps), lane 2 starts at +19.88 ps and lane 1 at +59.00 ps. Setup out of the lanes ends at the vertex buffers' write counters, with 56 ps to spare. In ``shift`` setup into the lanes is decided by the scan inputs (+7467.10 ps at SS), and hold by the scan chains that enter the lanes from the top's scan inputs and by the vertex data into the vertex buffers.

Nets without parasitics
-----------------------

No driver with a load lacked parasitics. In each session 576 drivers had none and reach no pin: 247 CON and 139 SN outputs of full adders that synthesis left unread, and 190 read-data outputs of register files whose bits nothing reads. These are excluded as having no wire, found by walking one step from each such driver and counting input pins and ports, not by name.

Earlier runs
------------

Run ``flat-1`` (commit 865c504) ran the script in the router's report session on the top's build of 02:35 (worktree at f3f1d31) and the same lane views. It failed ``func`` at SS with -40.90 ps on a path inside lane 1, from ``jerk_y_complement[13]`` to ``curvature_y_complement[52]``, which the same session on the lane alone gives +12.67 ps. Every falling carry of a full adder on that path took about 9 ps more in the flat session, at the same input slew, load and output slew. OpenSTA gave the path +12.67 ps both alone and flat, and the worst setup slack flat as +6.40 ps. The paths across the edges agreed between the two timers within 0.9 ps. Flat timing therefore runs on OpenSTA (Tools, Steps), which takes about 2.5 minutes and 2.6 GB a session on 4 threads, against 5 seconds for the router's session.

Run ``flat-2`` (commit 865c504 on OpenSTA, same inputs as ``flat-1``) passed ``func`` at both corners and failed ``shift`` with 37,435 unconstrained endpoints. With ``scan_en`` held high by case analysis, OpenSTA passes only the falling clock edge through an integrated clock gate, so every register behind one had no active edge::

   (core_clk v) r ---:--- f 5159.85:5189.47     base[0]$_DFF_P_/CLK, behind u_clock_gate.u_icg

The line is from the lane alone in ``shift`` at SS, where OpenSTA left 9,750 endpoints unconstrained. In ``shift`` the script now holds the gates' SE pins low (11 gates in the flat design), which lets the clock through as SE high does. On the lane alone that gave +7753.74 ps of setup and +25.31 ps of hold, against +7745.70 ps and +25.30 ps in the lane's own report. The gates' ENA pins then get clock gating checks that shift does not need, and in ``flat-3`` none of them set the worst slack.

Refused inputs
--------------

Run ``flat-4`` (``make flat-timing-cases`` at commit 6bd6771 on ``flat-3``'s inputs) ran ``func`` at SS on four bad copies of the lane's layout. Each was refused for its own reason:

=================================================== ====== ====================================================================
copy                                                exit   line
=================================================== ====== ====================================================================
the SS SPEF missing                                 2      ``missing input .../missing.spef``
the first cell of the netlist of an unknown type    2      ``link: 1 warnings, first: Warning 198: ... Creating black box``
the SPEF without net ``_00001_``                    1      ``unannotated drivers with loads: 3``, one for each lane
the wire from ``in_valid`` with 1000 times its R    1      ``negative slack, setup -1302.95``, the worst path into lane 2
and 100 times its C                                        ending at ``u_records_gate.u_icg/ENA``
=================================================== ====== ====================================================================

Not checked
-----------

The TT corner was not run. The top's port budgets are taken by ``at_mean_arrival`` over every register of the flat design, lanes included, so the slack at the top's own ports can differ slightly from the top's run; the paths across the lanes' edges do not depend on them. Crosstalk is not timed here, as in the level runs. ``make flat-timing`` is not among the jobs of ``make ci``. The holding low of the clock gates' SE in ``shift`` finds the gates by the cell name ``ICG*``, and the check_setup notes it lets through are matched by the timer's message text.

Runs on the main build
----------------------

``flat-5`` and ``flat-6`` ran ``make flat-timing REPORT_THREADS=2`` in the main build folder, with the lane's netlist and parasitics from its views (one database) and the lane's timing models left out of the libraries, so that each lane links to its netlist.

``flat-5`` (layout ``top-route-1`` with ``lane-gds-2``) failed in mode ``func`` at SS on -3.00 ps inside the top's coefficient unit, the path that the top's own routed report gave at -3.03 ps; every path across a lane's edge passed. ``flat-6`` (``top-route-2`` with ``lane-gds-3``) passed in both modes at SS and FF: setup +7.99 ps at SS and hold +8.52 ps at FF. Its worst paths across the lanes' edges::

    mode func, corner SS
    worst boundary max in g_lane[0].u_lane: slack 10.71 from u_scheduler.stage_complement[210]$_DFFE_PP_/QN to g_lane[0].u_lane/in_records_q[210]$_DFF_P_/D (launch 404.5, start level 374.6, crossing wire 4.9, end level 121.1)
    worst boundary max out g_lane[1].u_lane: slack 42.43 from g_lane[1].u_lane/valid[14]$_DFF_P_/QN to g_lane[1].u_vertex_buffer.written[9]$_DFF_P_/D (launch 387.8, start level 110.9, crossing wire 6.1, end level 374.7)
    mode func, corner FF
    worst boundary min in g_lane[2].u_lane: slack 28.33 from scan_in[5] to g_lane[2].u_lane/tag_delay[12]$_DFF_P_/SI (launch 172.9, start level 17.9, crossing wire 4.8, end level 51.3)
    worst boundary min out g_lane[0].u_lane: slack 27.01 from g_lane[0].u_lane/vertex_complement[28]$_DFF_P_/QN to g_lane[0].u_vertex_buffer.write_data[28]$_DFF_P_/D (launch 207.5, start level 18.7, crossing wire 1.2, end level 0.0)

The path into a lane spends 374.6 ps in the top (the scheduler's broadcast stage through its fan-out to three lanes), 4.9 ps on the wire across the edge and 121.1 ps in the lane up to its records register, which leaves 10.71 ps; that is the tightest boundary path, as in ``flat-3``. The lane's share of the port budget (0.40 ns of external delay in its constraints) is therefore close to what the top uses, and the split is revisited at the freeze.

``flat-7`` ran in ``make ci`` on the main build at commit 9b607ae (``ci-13``), on layout ``top-route-4`` and the lane as built in the same run, and passed in both modes at SS and FF: setup +7.99 ps at SS and hold +9.31 ps at FF in mode ``func``, the setup figure again inside a lane. Its worst paths across the lanes' edges::

    mode func, corner SS
    worst boundary max in g_lane[0].u_lane: slack 9.46 from u_scheduler.stage_complement[1179]$_DFFE_PP_/QN to g_lane[0].u_lane/in_records_q[539]$_DFF_P_/D (launch 421.6, start level 358.6, crossing wire 3.5, end level 145.7)
    worst boundary max out g_lane[1].u_lane: slack 37.96 from g_lane[1].u_lane/valid[14]$_DFF_P_/QN to g_lane[1].u_vertex_buffer.written[9]$_DFF_P_/D (launch 402.8, start level 110.8, crossing wire 6.0, end level 382.3)
    mode func, corner FF
    worst boundary min in g_lane[2].u_lane: slack 27.16 from scan_in[4] to g_lane[2].u_lane/in_records_q[375]$_DFF_P_/SI (launch 182.9, start level 15.1, crossing wire 0.6, end level 57.6)
    worst boundary min out g_lane[2].u_lane: slack 26.17 from g_lane[2].u_lane/vertex_complement[2]$_DFF_P_/QN to g_lane[2].u_vertex_buffer.write_data[2]$_DFF_P_/D (launch 219.7, start level 18.5, crossing wire 1.2, end level 0.0)

The tightest boundary path is again the scheduler's broadcast stage into lane 0's records register, 1.25 ps tighter than in ``flat-6``, on a new placement and clock tree of the top; where the 1.25 ps went was not traced. The port budget split between the levels is kept at the freeze: the lane's share stays 0.40 ns of external delay on its inputs, which this path meets.

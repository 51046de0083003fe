Design review
=============

The plan was reviewed against the requirements by working concrete cases through it: ordinary operation, limits and mode changes, and budgets. Each row gives the failing case, its severity, the fix taken into the plan or the reason for none, and the test or run that covers it. Rows R1 to R12 come from the first review of the plan, and R13 from a second one.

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
     - bench run ``counts``: the 1, 1, 5 and 1, 1, 1, 5 sections from a full curve buffer and 600 curves of count 1 after a 2,000-cycle east stall, each with its vertices per lane-cycle
   * - R2
     - A curve accepted one cycle after a curve of count 26 leaves 65 cycles after its acceptance, and about 400 behind a curve of count 1,024. No in-order block that buffers 256 records can bound every curve's wait from acceptance.
     - high
     - The bound is stated as the block's own delay, from the later of a curve's acceptance and the previous curve's last departure (interface document, Latency), and the integration notes say so.
     - bench runs without east back-pressure print ``first_vertex_cycles`` for every curve; run ``latency`` covers first counts from 1 to 1,024 and streams of count 8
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
     - scheduler assertions (one slot per lane per cycle, index advancing by one); every bench run of over 1,536 vertices crosses the wrap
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

========================
Rupert-PFP design review
========================

Each row is a concrete case that broke the first plan, with the fix that the plan now carries and the test or run
that checks it. Rows R are serious and rows M minor, and rows S1 to S3 come from a second review of the fixed plan. Bench
runs are plusargs of the testbench ``pfp_tb``. A named test or run is where the case is checked, not a record that
it passed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Every SRAM has its pins at y = 0, so R0 faces them south and MX north. The first row orientations (south R0,
       middle MX and R0, north MX) turned each pin edge away from its channel and made the middle rows' pins face
       each other with no room between.
     - serious
     - South MX, middle lower R0, middle upper MX, north R0. The check tests the direction each pin edge faces.
     - CI floorplan check (``flow/check_floorplan.py``)
   * - R2
     - Minimum width 8 with pre-trigger 4 decides 7 samples after the candidate opens. A stream started at the
       candidate writes discarded spikes into three banks, and one started at the gate has lost the pre-trigger and
       the first 7 samples.
     - serious
     - A 32-entry delay line. The live stream starts at the gate from the tap holding ``s - H``.
     - bench ``+test=basic`` (spikes below the minimum width, pre-trigger 15 with width 16)
   * - R3
     - Pre-trigger 4, bin width 2. Edges in the pre-trigger reached ``count`` but were never stored or replayed, so
       the first residual bins were divided by the wrong edge count.
     - serious
     - Edge flags before ``s`` are masked in the live stream, and both streams count positions from ``s - H``.
     - bench ``+test=basic`` (edges in the pre-trigger, every bin against the model)
   * - R4
     - Bin width 16 over 4,096 peak-load pulses gives a bin 65,536 samples and edges, which a 16-bit count cannot
       hold.
     - serious
     - 17-bit counts, with the low 16 bits in ``count`` and the top bits in the spare byte of ``env_sum``.
     - bench ``+test=full``
   * - R5
     - SPI at 25 MHz with ``spi_cs_n`` raised 20 ns after the last rising edge, while the core needs 17 to 33 ns to
       take the word. Resetting the whole SPI domain with ``spi_cs_n`` loses the write or makes a phantom one, and a
       ``spi_sck`` reset synchronizer loses the first two bits after ``rst_n``.
     - serious
     - ``spi_cs_n`` clears only the bit counter and shift register. The word and its request toggle are reset by
       ``rst_n`` alone and held until acknowledged. No ``spi_sck`` reset synchronizer.
     - bench ``+test=spi`` (earliest ``spi_cs_n`` rise), ``+test=resets`` (a frame right after each reset)
   * - R6
     - Bin width 4 at peak load. One ``clk`` cycle in six is idle, so a read of a bin can fall on the edge that writes
       it. The macro returns undefined data there, and a forward keyed to the previous cycle misses it.
     - serious
     - Forwarding compares with every write still in flight, kept across idle cycles, including a write on the
       read's own edge.
     - bench ``+test=binw`` (5-in-6 pattern at bin widths 2 to 16)
   * - R7
     - A run started at peak load. The 512-cycle clear and about four passing pulses all needed port A of each bank,
       and the pulse that straddled the run's end was counted in part.
     - serious
     - Pulses are tagged at gate open and the tag follows them through replay. The clear has sole use of port A.
       The run ends with the last tagged pulse's streams.
     - bench ``+test=run`` (start and end in mid-traffic, one-pulse runs)
   * - R8
     - The first latency table stopped at the output register, which put the pad at 78.3 ns against 75 ns. With
       minimum width 1 and one-sample gaps, a four-cycle stretch of the gate pushed later rises to 11 cycles or more.
     - serious
     - Compare, width count and gate register in one cycle, latency counted at the pad (70 ns worst). ``gate_out``
       is never stretched.
     - bench ``+test=workload`` (``gate_latency_cycles``), ``+test=edges`` (short-pulse trains at widths 1 to 4)
   * - R9
     - In bist mode the reset synchronizers are bypassed, so the at-speed BIST sequencer left reset on raw ``rst_n``,
       spread over about 1 ns of the core, and some of its flops started a cycle early.
     - serious
     - The sequencer has its own two-flop synchronizer that is never bypassed. ``MEN`` and ``BIST_MEN`` are 0 around
       each ``BIST_EN`` change.
     - bench ``+test=bist`` (``rst_n`` released at several phases). BIST on the final netlist is a later stage and
       has not been run yet
   * - R10
     - A 64-edge pulse followed by two one-sample echoes. The third pulse took the edge SRAM that the first was still
       waiting to replay, and needed a third set of sums.
     - serious
     - A candidate opens only while a set is free. Otherwise the pulse is dropped whole, counted in ``DROPS`` and
       raises ``sts_err``.
     - bench ``+test=edges`` (long pulse and two echoes, ``DROPS`` read over SPI)
   * - R11
     - Metal5 runs east to west and Metal1 to Metal4 are blocked over the strips, so no net can cross a strip from
       north to south. The first plan routed such nets over the strips on Metal5.
     - serious
     - The two columns at the ends of the middle rows are the only crossings, with a register at each end and a
       track budget.
     - global-route congestion map of the first placement run, a later stage
   * - R12
     - SPI mode 0 at 25 MHz with 45% budgets. Launching ``spi_miso`` on the falling edge leaves 0.8 ns for a
       clock-to-pad path of about 5.5 ns.
     - serious
     - ``spi_miso`` is launched on the rising ``spi_sck`` edge, with a dummy byte before read data.
     - setup slack in func mode at the slow corner, bench ``+test=spi`` (reads at 25 MHz)
   * - R13
     - Record port through 16 mA pads into 5 pF. Data aligned with the ``rec_clk`` edge fails the 0 ns hold by about
       0.4 ns, and data centred in the period fails the 7.5 ns setup by about 0.2 ns.
     - serious
     - Data comes from flops on the falling ``clk`` edge, a quarter ``rec_clk`` period after its rise, checked as a
       two-cycle path that a testbench assertion justifies.
     - slack in func mode at the slow and fast corners, bench ``+test=record`` (output-phase assertion)
   * - M1
     - Four cascaded carry-propagate divider steps take about 11 ns at the slow corner.
     - minor
     - The divider step uses a carry-save or parallel-compare form.
     - setup slack at the slow corner
   * - M2
     - A pulse with fewer than two edges makes the least-squares denominator zero.
     - minor
     - No solve or replay for such pulses, and a zero period in the record.
     - bench ``+test=edges`` (pulses with 0 and 1 edges)
   * - M3
     - SRAM input hold reaches 1.03 ns at the slow corner.
     - minor
     - SRAM clock pins are scheduled about 0.7 ns ahead of the flops around them.
     - hold slack at every corner
   * - M4
     - The finish figure is taken at the ports, output registers included.
     - minor
     - The design aims at ``N + 36`` cycles against the ``N + 40`` allowed.
     - bench ``+test=workload`` (``finish_cycles``)
   * - M5
     - A 64-bit record cannot carry the 36-bit period beside start, width and peak.
     - minor
     - The plan sets the field widths, the period's rounding and its saturation.
     - bench ``+test=basic`` and ``+test=record`` (records against the model)
   * - M6
     - ``res_sq`` over 65,536 edges bounds the size of a residual fraction.
     - minor
     - The fraction is signed 9 bits, clamped to plus or minus 255, as derived in the plan.
     - bench ``+test=full``, and the model's own tests
   * - M7
     - A gap shorter than the pre-trigger would need two bank updates for one sample.
     - minor
     - The pre-trigger stops at the previous pulse's last sample.
     - bench ``+test=basic``
   * - M8
     - Front-end hold at the pins is close to zero, and the input pad is slow to fall at the slow corner.
     - minor
     - The integration notes give the board's input transition, and the ``fe_clk`` tree is kept short.
     - hold and setup slack on the front-end inputs
   * - M9
     - The 5 pF board load is above the output pads' Liberty limits.
     - minor
     - The pads' outside pins are listed as macro pins in the sign-off configuration, with the reason.
     - sign-off electrical check
   * - M10
     - The plan left open what a soft reset does to a run and to a record half sent, and how ``spi_cs_n`` acts in
       test mode.
     - minor
     - Both are specified. ``spi_cs_n`` is masked in test mode.
     - bench ``+test=resets``, and the scan shift simulation of a later stage
   * - M11
     - A 512-edge pulse holds its edge SRAM for about 550 cycles, so pulses that follow one per microsecond find no
       free set.
     - minor
     - None. A third set would need a ninth SRAM. Pulses that find no free set are dropped, counted and flagged.
     - bench ``+test=edges``
   * - S1
     - Soft reset during a run left ``run_active`` set for ever, since the pulses it waited for were wiped.
     - serious
     - Soft reset aborts the run and sets ``STATUS.aborted``.
     - bench ``+test=resets``
   * - S2
     - A pulse with more than 512 edges, or with positions beyond bin 511, had no defined result.
     - serious
     - Only the first 512 edges are stored, summed and replayed, and later edge flags are masked in the live
       stream. Positions beyond bin 511 are dropped by both streams.
     - bench ``+test=edges`` (a 600-edge pulse)
   * - S3
     - A short last pulse could end the run while an earlier pulse was still being replayed.
     - serious
     - One in-order finish queue. The run ends when every tagged pulse has finished both streams.
     - bench ``+test=run`` (a short last pulse behind a long one)

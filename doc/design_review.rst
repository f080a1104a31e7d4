========================
Rupert-PFP design review
========================

Each row is a concrete case that broke the first plan, with the fix that the plan now carries and the test or run
that exercises it. Rows R are serious and rows M minor. Rows S1 to S6 came from a second review of the fixed plan
and the RTL, and row F1 turned up in the first layout run. A bench run is a plusarg of the testbench ``pfp_tb``, and
the names in parentheses are its model cases (``tests/cases``) or the sections of the run that matter. Naming a test
here says where the case is exercised, not that it has passed. Where a test covers only part of the case, the row
says so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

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
     - floorplan check in CI (``flow/check_floorplan.py``). In run 001 it passes, and a copy with ``u_edge0``
       flipped fails
   * - R2
     - Minimum width 8 with pre-trigger 4 decides 7 samples after the candidate opens. A stream started at the
       candidate writes discarded spikes into three banks, and one started at the gate has lost the pre-trigger and
       the first 7 samples.
     - serious
     - A 32-entry delay line. The live stream starts at the gate from the tap holding ``s - H``.
     - bench ``+test=detect`` (``spikes``: spikes of 1 to 7 samples at width 8 and pre-trigger 4, ``pretrig``:
       pre-trigger 15 with width 16), every bin against the model
   * - R3
     - Pre-trigger 4, bin width 2. Edges in the pre-trigger reached ``count`` but were never stored or replayed, so
       the first residual bins were divided by the wrong edge count.
     - serious
     - Edge flags before ``s`` are masked in the live stream, and both streams count positions from ``s - H``.
     - bench ``+test=detect`` (``spikes``: a spike with edges that ends in the next pulse's pre-trigger,
       ``pretrig``: slow rises with edges ahead of the opening sample), every bin against the model
   * - R4
     - Bin width 16 over 4,096 peak-load pulses gives a bin 65,536 samples and edges, which a 16-bit count cannot
       hold.
     - serious
     - 17-bit counts, with the low 16 bits in ``count`` and the top bits in the spare byte of ``env_sum``.
     - bench ``+test=full`` (4,096 pulses of 16 samples, each with an edge, at bin width 16, so bin 0 reaches
       65,536)
   * - R5
     - SPI at 25 MHz with ``spi_cs_n`` raised 20 ns after the last rising edge, while the core needs 17 to 33 ns to
       take the word. Resetting the whole SPI domain with ``spi_cs_n`` loses the write or makes a phantom one, and a
       ``spi_sck`` reset synchronizer loses the first two bits after ``rst_n``.
     - serious
     - ``spi_cs_n`` clears only the bit counter and shift register. The word and its request toggle are reset by
       ``rst_n`` alone and held until acknowledged. No ``spi_sck`` reset synchronizer.
     - every bench frame raises ``spi_cs_n`` at that earliest point. Bench ``+test=spi`` (a frame that starts as
       ``rst_n`` rises, writes read back 40 ns later at shifting phases), ``+test=resets`` (a frame right after
       each ``rst_n``, ``rst_n`` across the 48th bit, frames cut at every bit)
   * - R6
     - Bin width 4 at peak load. One ``clk`` cycle in six is idle, so a read of a bin can fall on the edge that writes
       it. The macro returns undefined data there, and a forward keyed to the previous cycle misses it.
     - serious
     - Forwarding compares with every write still in flight, kept across idle cycles, including a write on the
       read's own edge.
     - bench ``+test=binw`` (``binw2``, ``binw4``, ``binw8``, ``binw16``: pulses of 64 to 250 samples with an edge in
       every sample, so the stream runs five cycles in six), every bin against the model
   * - R7
     - A run started at peak load. The 512-cycle clear and about four passing pulses all needed port A of each bank,
       and the pulse that straddled the run's end was counted in part.
     - serious
     - Pulses are tagged at gate open and the tag follows them through replay. The clear has sole use of port A.
       The run ends with the last tagged pulse's streams.
     - bench ``+test=runctl`` (one-pulse run with a later pulse untagged, a five-pulse run started and ended inside
       a train of 48-edge pulses every microsecond, a second start ignored). The train is a little below the peak
       load of 64 edges
   * - R8
     - The first latency table stopped at the output register, which put the pad at 78.3 ns against 75 ns. With
       minimum width 1 and one-sample gaps, a four-cycle stretch of the gate pushed later rises to 11 cycles or more.
     - serious
     - Compare, width count and gate register in one cycle, latency counted at the pad (72 ns worst, with the
       pointer's flight bounded at 2 ns). ``gate_out`` is never stretched.
     - bench ``+test=workload`` (``gate_latency_cycles``), ``+test=short`` (``short1`` to ``short4``: pairs with
       one-sample gaps at widths 1 to 4). The bench checks the latency and order of every ``gate_out`` change in
       every functional run
   * - R9
     - In bist mode the reset synchronizers are bypassed, so the at-speed BIST sequencer left reset on raw ``rst_n``,
       spread over about 1 ns of the core, and some of its flops started a cycle early.
     - serious
     - The sequencer has its own two-flop synchronizer, which bist mode never bypasses. ``MEN`` and ``BIST_MEN`` are
       0 around each ``BIST_EN`` change.
     - bench ``+test=bist`` (``rst_n`` released at four phases of ``clk``) and ``+test=bist_fault`` (a stuck bit in
       ``u_ring``), both on the RTL. The bench's SRAM models check that ``MEN`` and ``BIST_MEN`` are low on the
       edge before and after every ``BIST_EN`` change, and ``+test=bist`` changes ``BIST_EN`` while a pulse is
       stored and by leaving bist mode early. Sign-off's gate-level runs repeat both on the final netlist
   * - R10
     - A 64-edge pulse followed by two one-sample echoes. The third pulse took the edge SRAM that the first was still
       waiting to replay, and needed a third set of sums.
     - serious
     - A candidate opens only while a set is free. Otherwise the pulse is dropped whole, counted in ``DROPS`` and
       raises ``sts_err``.
     - bench ``+test=short`` (``edges``: a 512-edge pulse and two echoes, ``short1`` to ``short4``: a 96-edge pulse
       and twelve short pulses), ``+test=status`` (512-edge pulse and two echoes, ``DROPS`` and ``sts_err`` read).
       The bench uses longer pulses than 64 edges, which hold the set for longer
   * - R11
     - Metal5 runs east to west and Metal1 to Metal4 are blocked over the strips, so no net can cross a strip from
       north to south. The first plan routed such nets over the strips on Metal5.
     - serious
     - The two columns at the ends of the middle rows are the only crossings, with a register at each end and a
       track budget.
     - global route of run 001: no overflow, and the columns use at most 35% of their adjusted tracks. The routed
       chip of run 006 has no router violation and passes DRC
   * - R12
     - SPI mode 0 at 25 MHz with 45% budgets. Launching ``spi_miso`` on the falling edge leaves 0.8 ns for a
       clock-to-pad path of about 5.5 ns.
     - serious
     - ``spi_miso`` is launched on the rising ``spi_sck`` edge, with a dummy byte before read data.
     - slack in func mode (``spi_miso`` +15.2 ns setup at the slow corner, +1.74 ns hold at the fast one, run 006),
       bench ``+test=spi`` (reads at 25, 21.5 and 8.2 MHz)
   * - R13
     - Record port through 16 mA pads into 5 pF. Data aligned with the ``rec_clk`` edge fails the 0 ns hold by about
       0.4 ns, and data centred in the period fails the 7.5 ns setup by about 0.2 ns.
     - serious
     - Data comes from flops on the falling ``clk`` edge, a quarter ``rec_clk`` period after its rise, checked as a
       two-cycle path that a testbench assertion justifies.
     - slack in func mode (record outputs +2.50 ns setup at the slow corner, +3.75 ns hold at the fast one, run
       006), the bench's output-phase assertion in every functional run, most records in
       ``+test=recport``
   * - M1
     - Four cascaded carry-propagate divider steps take about 11 ns at the slow corner.
     - minor
     - The divider step uses a carry-save or parallel-compare form.
     - setup slack at the slow corner: the solver's worst register has +0.63 ns in run 006
   * - M2
     - A pulse with fewer than two edges makes the least-squares denominator zero.
     - minor
     - No solve or replay for such pulses, and a zero period in the record.
     - bench ``+test=short`` (``edges``: pulses with 0, 1 and 2 edges)
   * - M3
     - SRAM input hold reaches 1.03 ns at the slow corner.
     - minor
     - SRAM clock pins are scheduled about 0.7 ns ahead of the flops around them.
     - hold slack at every corner: +0.158 ns at the worst SRAM pin, fast corner, run 006
   * - M4
     - The finish figure is taken at the ports, output registers included.
     - minor
     - The design aims at ``N + 36`` cycles against the ``N + 40`` allowed.
     - bench ``+test=workload`` (``finish_cycles``)
   * - M5
     - A 64-bit record cannot carry the 36-bit period beside start, width and peak.
     - minor
     - The plan sets the field widths, the period's rounding and its saturation.
     - every model case compares its records with the model, and bench ``+test=runctl`` reaches width and period
       saturation
   * - M6
     - ``res_sq`` over 65,536 edges bounds the size of a residual fraction.
     - minor
     - The fraction is signed 9 bits, clamped to plus or minus 255, as derived in the plan.
     - bench ``+test=full`` (65,536 edges in one bin), and ``+test=runctl`` for the clamp and the saturation of a
       residual far from the line
   * - M7
     - A gap shorter than the pre-trigger would need two bank updates for one sample.
     - minor
     - The pre-trigger stops at the previous pulse's last sample.
     - bench ``+test=detect`` (``pretrig``: a pulse five samples behind the previous one, gaps of 15 and 16 at
       pre-trigger 15)
   * - M8
     - Front-end hold at the pins is close to zero, and the input pad is slow to fall at the slow corner.
     - minor
     - The integration notes give the board's input transition, and the ``fe_clk`` tree is kept short.
     - setup and hold slack on the front-end inputs (+0.235 ns setup at the slow corner, +1.86 ns hold at the fast
       one, run 006)
   * - M9
     - The 5 pF board load is above the output pads' Liberty limits.
     - minor
     - The pads' outside pins are listed as macro pins in the sign-off configuration, with the reason.
     - sign-off electrical check (passes on the routed chip, run 002)
   * - M10
     - The plan left open what a soft reset does to a run and to a record half sent, and how ``spi_cs_n`` acts in
       test mode.
     - minor
     - Both are specified. ``spi_cs_n`` is masked in test mode.
     - bench ``+test=resets`` (soft reset at eight offsets through a pulse's life, with records cut short),
       scan-shift simulation of run 006's final netlist (``check-scan-shift``), whose chains pass through the SPI
       flops
   * - M11
     - A 512-edge pulse holds its edge SRAM for about 550 cycles, so pulses that follow one per microsecond find no
       free set.
     - minor
     - None. A third set would need a ninth SRAM. Pulses that find no free set are dropped, counted and flagged.
     - bench ``+test=short`` (``edges``), ``+test=status`` (dropped echo)
   * - S1
     - A soft reset during a run left ``run_active`` set for good, because the pulses it was waiting for had been
       wiped.
     - serious
     - Soft reset ends the run and sets ``STATUS.aborted``, which the next start clears.
     - bench ``+test=runctl`` (a 4,096-pulse run aborted after six pulses, then a normal run), ``+test=resets``
       (``STATUS.aborted`` after soft resets in traffic)
   * - S2
     - No result was defined for a pulse with more than 512 edges, or for positions past bin 511.
     - serious
     - Only the first 512 edges are stored, summed and replayed, and the live stream masks the flags of later
       edges. Both streams skip positions past bin 511.
     - bench ``+test=short`` (``edges``: a 600-edge pulse of 610 samples at bin width 1, which also runs past bin
       511), ``+test=runctl`` (pulses past bin 511 at bin width 16, and edges past position 65,535, which stay out
       of the fit)
   * - S3
     - A short last pulse could end the run while an earlier, longer pulse was still in replay.
     - serious
     - Pulses finish through one in-order queue, and the run ends only when every tagged pulse has finished both
       streams.
     - bench ``+test=runctl`` (a one-edge pulse behind a 512-edge pulse in a two-pulse run: two finishes, records in
       order, and the run ends only after both)
   * - S4
     - A tagged pulse with one edge has no solve or replay, but its edge enters ``edge_count`` through the live
       stream. ``res_sum`` gets no residual for it, so the bin's mean residual is pulled towards 0.
     - minor
     - ECO 2, from release 1.1 on: once a one-edge pulse's live stream is done, the stream takes its edge back out
       of the count bank (plan, Edges). Release 1.0 keeps the fault. The model counts only edges of pulses with two
       or more.
     - bench ``+test=one_edge`` (a one-edge pulse in a bin that holds a replayed edge, every bank word against the
       model and bin 0 by name), which fails on release 1.1's RTL without ECO 2 (``make one-edge-bad``), and
       ``+test=short`` (``edges``, ``short1`` and ``short2``) against the model's words for the new rule
   * - S5
     - A pulse finishes while 512 records wait in the ring.
     - minor
     - The new record is dropped and the waiting records are kept in order. ``DROPS[31:16]`` counts it, saturating,
       and the error flag is set. The pulse still counts in ``PULSES``.
     - bench ``+test=recport`` (ring full: 515 records with the port disabled, ``RING`` 512, ``DROPS[31:16]`` 3,
       then the 512 records in order, ``STATUS.err`` and ``sts_err``)
   * - S6
     - ``rst_n`` inside an SPI frame clears the bit counter, so after the release the rest of the frame would be
       decoded as a new frame and could make a phantom write.
     - serious
     - ``frame_void_q``, reset by ``spi_cs_n`` alone, is set when the counter reads 0 inside a started frame and
       stops it until ``spi_cs_n`` rises. A frame that starts with the release counts normally.
     - bench ``+test=resets`` (``rst_n`` released inside a frame: ``THRESH`` writes cut after 3, 16, 20, 40 and 47
       bits and ``ID`` reads cut after 3, 20 and 28, ``spi_sck`` running or paused, the release just before, just
       after and half a period from a rising edge. ``THRESH`` and ``CTRL`` keep their reset values and the next
       frame writes and reads back). Where enough bits remain after the release, they would make a command for a
       restarted counter. ``+test=spi`` starts a frame with the release
   * - F1
     - Scan data shifted through the BIST's reset synchronizer, which was never bypassed, reset the BIST
       registers in the middle of a shift and broke six of the eight chains.
     - serious
     - That synchronizer is bypassed by ``scan_en`` alone, so it stays in place in bist mode and is transparent
       while shifting.
     - scan-shift simulation of run 006's final netlist (``check-scan-shift``): all eight chains shift

ECO 1
=====

Release 1.0 was read against the specification after its sign-off, and one fault was shown by simulation of the
released RTL (row P1). The fix drains the detector's delay line in the idle cycles (``doc/plan.rst``, Detector and
Finish). That change to the plan was reviewed before the RTL was patched, by working concrete cases through it and
running the doubtful ones on the patched RTL, which gave rows E1 to E5. The cases that showed no fault are listed
below the table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - ``THRESH`` = 0x4080, ``SHAPE`` = 0x0FF (W = 16, H = 15, bin width 1), one isolated 40-sample pulse at envelope
       0xC0 with 0 to 3 edges finishes 43 cycles after ``gate_out`` falls, against ``N + 40`` (40 to 43). The live
       stream runs ``H + W - 1`` samples behind the detector at the 100 MHz sample rate, and the finish waits for
       it. The Finish budget left that tail out.
     - serious
     - ECO 1. The stream takes one more sample from the line in every ``clk`` cycle without a new sample, so the
       tail after the close is ``H + W`` cycles at most. The worst isolated finish is 37 cycles at N = 0.
     - bench ``+test=detect +finish`` in the ECO's run list (the corners of W, H, bin width, N and tagging, and a
       512-edge pulse: worst margin 3 cycles, and 18 misses on the released RTL), and every pulse alone in the
       queue of every run held to ``N + 40``, with the worst margin as the figure ``finish_margin_cycles``
   * - E1
     - W = 16, H = 15. Pulse A of exactly 16 samples with no edges, then pulse B of 16 samples with 2 edges from
       sample ``e_A + 1``. B's solve starts only when B reaches the head of the queue, after A's live tail, although
       the solver is idle. B finishes 52 cycles after its close (limit 42), and 53 with 3 edges (limit 43).
     - serious
     - The plan now states that ``N + 40`` holds for a pulse alone in the finish queue, and gives a queued pulse
       ``N + 40`` from the later of its close and the previous ``sts_done`` rise, which B meets (35 cycles). Starting
       a solve ahead of the head was not taken into ECO 1: it needs a second set of solve results held until the
       head finishes. The reading of the requirement is stated in the interface notes for the customer.
     - bench ``+test=detect +finish`` (B with 2 and 3 edges: 36 and 37 cycles from A's ``sts_done`` rise, bounds 42
       and 43), and every queued pulse of every run held to the queued bound (``queued_finish_margin_cycles``)
   * - E2
     - With one solver and an in-order finish, a pulse that closes before the pulse ahead has finished cannot meet
       ``N + 40`` from its own close at any setting: W = 1, H = 0 with 3 then 2 edges (69 cycles, limit 42), or a
       0-edge pulse behind a 64-edge pulse (87, limit 40).
     - serious
     - As E1. The requirement pairs ``N + 40`` with a throughput of back-to-back 64-edge pulses, which holds (99
       cycles in the workload). Records stay in gate-close order.
     - bench ``+test=detect +finish`` (3 and 3 edges: 37 cycles, bound 43. W = 1 with 3 then 2 edges: 36, bound 42.
       0 edges behind 64: 8, bound 40), ``+test=workload``
   * - E3
     - A ``SHAPE`` write from W = 16 to W = 1 lands while pulse A (16 samples, no edges) is open, and a one-sample
       pulse B follows at ``e_A + 1``. B's finish comes 2 cycles after A's, and ``status_out`` shows it only after
       A's 4 high and 4 low cycles: 43 cycles after B's close.
     - minor
     - B is queued behind A, so the queued bound applies, and the plan gives the ``sts_done`` spacing inside it.
     - bench ``+test=detect +finish`` (the ``SHAPE`` write lands inside A's candidate: 8 cycles after A's rise,
       bound 40)
   * - E4
     - The Sets section defined a finish without the live stream. Read literally, a 0-edge pulse at W = 16, H = 15
       would free its set with 30 samples still to stream, and a candidate at ``e + 1`` could take the set.
     - minor
     - Text only: the RTL already waits for the live stream. The sentence now names the live stream's last write.
     - bench ``+test=detect +finish`` (a 0-edge pulse at W = 16, H = 15 with a discarded candidate on the next
       sample, and with a pulse there and a third candidate that finds no free set, banks, records and ``DROPS``
       against the expectation)
   * - E5
     - The reference model streams samples before sample 0 as envelope 0 when a pulse opens within H samples of a
       reset. A pulse at sample 3 with H = 15 gets ``count`` in bins 0 to 11 in the model and none in the chip.
     - minor
     - The model clips the pre-trigger at sample 0 after a reset, as the plan and the RTL do. It cannot show at
       the pins: a run's start clears the banks for 512 cycles, so no pulse this close to a reset is tagged.
     - model self-test (``test_pretrig_clipped_at_sample_zero``: H = 4, a pulse opening at sample 2)

Cases worked without a fault:

* The isolated worst live tail at W = 16, H = 15: 37, 37, 37 and 38 cycles for N = 0 to 3, and 37 at 24 clock
  phases. The Finish tables' totals hold.
* N = 64 (99 cycles, limit 104) and N = 512 (547, limit 552) at bin widths 1 and 16, and W = 1 with H = 0 and 15.
* A gate that opens inside the previous tail, with a pre-trigger reaching back before ``e_prev``: the tap goes on
  from ``e_prev``, or restarts on an idle stream and waits for the pulse's first sample, so no sample is sent twice.
* A candidate opened and discarded inside the previous tail makes no stream job and does not move ``e_prev``.
* The drain never passes the close: the tap is two samples behind the read register at least, and the last
  sample's number is written in the closing cycle. ``D`` never exceeds 30.
* Soft reset at 12 offsets through a tail and a queued pulse, and ``rst_n``, clear every stream register, and the
  next run's records and banks were right.
* Bank updates in consecutive cycles: both writes in flight are forwarded, the newest winning, and bin width 16 with
  16 same-bin updates in a row matched the model.
* The run-start clear, tagging, a run that ends while an untagged tail drains, and bank read-out never meet a
  stream write.
* Gate latency is unchanged at 8 cycles, and the peak load finishes in 99 cycles with two sets enough.

133 MHz grade
=============

The grade's plan (Plan, 133 MHz grade) was first worked through the locked limits at 7.5 ns, which found G1 to G4.
The fixed plan, with G1's change and no other, was then given with the requirements and this table alone to a
reviewer who had no part in it, to break it by concrete cases. The grade's
second RTL change, the detector's first-bin table, was tried in a layout run while the review was under way and was
taken in after it had ended, under its finding G11. No floorplan change was made. The review gave G5 to G12. Rows G5 and G10
did not hold up against the constraints as written and are kept with the reason.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - ``spi_miso`` in bist mode: 7.5 - 0.225 - 1.5 = 5.775 ns are left, and the path takes 2.15 ns of clock,
       0.51 ns of flop and 3.64 ns of 16 mA pad into 5 pF, -0.52 ns. Port skew leaves the flop at most 0.27 ns more
       lead, and the pad alone takes 3.6 ns.
     - serious
     - The SPI port carries nothing in test mode, so ``spi_miso`` is ``miso_q`` and not ``test_mode``. The path
       leaves shift and bist mode, and the interface notes say so.
     - run 008 (-0.520 ns before), bist setup of the grade's runs, ``check-spi-miso`` on the RTL in CI and on the
       final netlist at sign-off, failing on the release 1.1 RTL (CI) and netlist (``make grade-checks-bad``)
   * - G2
     - The solver's worst register, +0.63 ns in release 1.0, becomes about -0.18 ns at 7.5 ns. 3 quotient bits a
       cycle would cost 5 cycles and bring the replay path to ``N + 41``.
     - serious
     - 4 quotient bits stay. Run 008 showed that the -0.18 ns path is the numerator engine, not the divider step
       (+0.445 ns), and the grade's synthesis at 7.5 ns closed the numerator without an RTL change.
     - run 008 by class, numerator and divider classes of runs 009 and 010, the bench's finish figures at 7.5 ns
   * - G3
     - Gate latency at 7.5 ns: the budget assumed the Gray pointer reaches its first synchronizer at once. Bounded
       only by the 7.5 ns crossing limit, the worst is 7.5 + 65.0 = 72.5 ns, 9.67 cycles against 9, and the bench
       without delays reads 8.
     - serious
     - The pointer is bounded at 2.0 ns from its ``fe_clk`` flop to the first ``clk`` stage with both clock
       latencies counted, and the budget gains that row: 67.0 ns against 67.5 ns.
     - crossing class of the timing runs (+1.479 ns in run 008), the Gate latency table of the grade
   * - G4
     - The sign-off bench adds ``+period_ns`` from the design file's first clock, so a grade that reuses the
       120 MHz design file simulates at 8.333 ns, and ``+period_ns=7.5`` in the run list fails the period check.
     - serious
     - The grade has its own design file, made with its RTL copy, with ``clk`` at 7.5 ns.
     - ``make grade-bench`` in CI, whose runs end with ``+period_ns=7.5``
   * - G6
     - The plan gave the SRAM clock lead as the tree stage's aim of 0.7 ns, while run 008 closes the read
       (+0.068 ns) and the bank update into ``DIN`` (+0.041 ns) at an extracted lead of 1.1 ns. From those figures
       both hold only for a lead of 1.03 to 1.14 ns.
     - lesser
     - The plan gives the extracted lead and the margins of the grade's own layout, in which synthesis at 7.5 ns
       shortened the write side: read and write both pass with room on either side.
     - SRAM read and bank update classes of runs 009 and 010
   * - G7
     - W = 16, H = 15, a 16-sample pulse alone with no edge: at 7.5 ns the opening and closing samples can be read in
       consecutive cycles, and the Finish table then gives 37 cycles, margin 3. The plan quoted 6, the workload
       run's figure, and said that the live stream falls further behind at 7.5 ns, which is backwards.
     - lesser
     - The plan quotes the worst margin over every run, and the bench's finish corners are run again at twelve
       phases of ``fe_clk`` across a ``clk`` period. Every phase reads 4, and the sentence is corrected.
     - ``make grade-finish-phases`` (margin 4 at all twelve phases), failing on release 1.0's RTL at 47 cycles
   * - G8
     - The review table held no row for the grade, and the RTL change of G1 was not entered.
     - lesser
     - This section.
     - this table
   * - G9
     - The bench is release 1.1's and never looks at ``spi_miso`` while ``test_mode`` is 1, so a mutant that
       removes the grade's only gate survives every bench run. The pad is now driven through a gate, not from the
       flop.
     - lesser
     - The bench is locked for the grade, so ``check-spi-miso`` covers the gate outside it, on the RTL in CI and on
       the final netlist. A survivor of the mutant draw there is listed with the known weaknesses (Rupert-PFP
       releases). The pad gets the flow's ``buf_4`` at its ``c2p`` pin, as every pad behind logic does.
     - ``make grade-miso`` and ``grade-miso-bad`` in CI, mutants of the grade's sign-off
   * - G11
     - Run 008's failing classes had no stated route: the detector's ``first_bin`` (-0.112 ns) and the numerator
       (-0.180 ns), and a fallback that adds a cycle costs the finish budget or the gate path.
     - lesser
     - ``first_bin`` becomes a table of all 256 bin widths and positions, filled by the same function, so it costs
       no cycle. The numerator keeps its schedule and closes at 7.5 ns synthesis. Neither touches the gate path.
     - detector and numerator classes of runs 009 and 010, the grade's equivalence proof
   * - G12
     - The grade gave no area against the frozen outline, whose core holds 56% with almost no room, while a
       synthesis at 7.5 ns and more repair grow the cells.
     - lesser
     - The plan gives the grade's placed utilization. The floorplan and scan check holds it to 56 +- 1% with the
       planned growth, in CI.
     - ``make grade-check-place``, the utilization row of each grade run

Cases worked without a fault:

* G5, ``rst_n`` in bist mode. The reviewer took a 1.5 ns tester budget on ``rst_n``, but ``rst_n`` has none there.
  Sign-off bounds it by ``set_max_delay -ignore_clock_latency 7.5`` from the pin, so recovery is required by
  7.5 ns less the flop's recovery time, and the flow's SDC holds the tree to the same bound. The grade's first layout
  has +0.233 ns there.
* G10, ``sts_done`` and ``sts_err`` in bist mode. The limits bind the gate and status pins to their 20 ns board
  budget in func and bist mode ahead of the tester's 20%, and the bist constraints say so. The BIST results are
  sticky levels that the tester reads once ``sts_done`` is high.
* Constraint arithmetic: 7.275 ns per ``clk`` path, ``rec_clk`` at 15 ns with 0.45 ns, -12.5 ns for gate and
  status, tester budgets of 1.5 and 10 ns, crossings at 7.5 ns.
* Gate latency 67.0 ns against 67.5 ns, and at most one new sample per ``clk`` cycle, so no FIFO backlog.
* Peak load: a set is busy about 1.4 us, under the 2 us of two sets.
* One idle cycle in four: the idle cycles are isolated, and forwarding and the ECO 1 drain hold across them.
* Record port at 15 ns: setup about +1.3 ns and hold about +3.3 ns by hand, measured in the grade's runs.
* Reset lengths: 50 ns of ``rst_n`` covers two ``clk`` edges (15 ns) and two ``fe_clk`` edges (20 ns). Soft reset's 8
  cycles are 60 ns, above 35 ns.
* SPI crossings: the read data is back within 22.5 ns, far inside the 320 ns dummy byte.
* Status stretch: 4 cycles are 30 ns high and at least 30 ns low. The integration notes give the grade's figure.
* Power, drop and current density scale by about 1.11, to about 0.64% and 0.27 of their limits.
* The SRAM macros' minimum period and pulse width at 7.5 ns are part of sign-off's slack check, which passes in the
  grade's runs.

Low-power release
=================

The low-power plan (Plan, Low-power release) was first worked at its limits, its errors, its mode changes and its
budgets against the RTL and the kit's Liberty, which found L1 to L4, and the plan and the power goal were fixed. The
plan with its savings table, gate structure and tree plan was then given with the requirements and this table alone
to a reviewer who had no part in it. The review gave L5 to L10.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The BIST checks each read one cycle later from the SRAM wrapper's read register. Port A of a bank is never
       read in ``func``, so a functional enable for its read register is always 0. In ``bist`` the reads go
       through the BIST pins, the gate never opens, March C- compares stale data and ``sts_err`` rises on a good
       die.
     - serious
     - Each read register is clocked after every read of its port, functional or through the BIST pins, and the
       BIST's own registers are open in test mode. The gate proofs run with ``test_mode`` at 1 and the SRAM models.
     - ``+test=bist`` and ``+test=bist_fault`` on the RTL, the BIST on the final netlist clean and with a planted
       stuck bit, ``make check-gate-proofs``
   * - L2
     - ``sg13g2_slgcp_1`` is the kit's only gate with a test enable. Its ``GCLK`` rise is 105 ps at 23.4 fF and
       167 ps at 39 fF (typical), and a scan flop's clock pin is 2.94 fF, so eight flops and their wire reach 160 to
       190 ps, over the 150 ps of clock-pin slew at typical, and the clock fanout limit is 8. The enable budget
       assumed the gate one stage ahead of its flops.
     - serious
     - A gate drives at most about six flops directly. The tree stage copies each gate beside every group of up to
       four of its flops. The enable budget takes the copy's lead over its flops.
     - sign-off's clocks check (slew, fanout) and the gating setup checks in ``func`` and ``bist`` at the slow
       corner, on each layout
   * - L3
     - SRAM port enables save nothing: every idle port is already at ``MEN``, ``WEN`` and ``REN`` low, which the
       Liberty puts at 0 pJ. The 133 MHz grade drew 3.1 mW more than release 1.1 for an 11% faster clock, so only
       about 28 mW follows ``clk``, and a 15% cut needs over a third of it.
     - serious
     - The power goal is 54.0 mW, 12% below release 1.1. The SRAM item is dropped and the read registers at the
       macro pins join the gating list. The savings table is sized from release 1.1's measured breakdown, and a
       power run on the first gated layout decides go or no-go.
     - run 012 (release 1.1 by class and unit), the power run of each low-power layout
   * - L4
     - The soft reset clears the datapath asynchronously through ``rst_dp_n``, so an SPI write of the soft reset bit
       while a gate is closed clears its registers in the ungated design. A check that every register keeps its
       value while the enable is low fails on a correct design, and soft reset in every enable only lengthens the
       enable paths.
     - serious
     - The proof holds while the registers' asynchronous reset is inactive. Only the register file's own
       synchronous clears go into enables.
     - ``make check-gate-proofs`` and ``check-gate-proofs-noreset``, ``+test=resets`` and ``+test=runctl``
   * - L5
     - The savings table counted 531 flops in the solver outside its dividers, where the RTL has 390, and its
       rows added to 10.5 mW against a stated total of 9.9 mW.
     - lesser
     - The flop counts are taken from the synthesized netlist, and the rows and totals are recomputed.
     - the savings table in the plan, run 014's power by unit
   * - L6
     - Gate copies and schedule buffers switch every cycle, open or closed: about 2.6 uW a copy and 21 to 28 uW a
       schedule buffer, 2.0 to 2.3 mW for 370 copies and 47 buffers, which uses up the plan's margin.
     - serious
     - No schedule buffers: the tree builder balances the copies with the free registers. The copies' cost is in
       the savings table, one gate for each four flops, and the power is read by unit on each layout. The RTL has
       one gate for each enable (27), since the copies are made in the tree stage anyway.
     - run 014's power by class and unit
   * - L7
     - A copy with seven flops spread along a macro edge (106 um of net) reaches about 0.15 ns of clock-pin slew at
       typical and 0.2 ns at slow, so the copy is slower than a leaf buffer and its lead of 0.25 ns is short. The
       project's clock slew check finds no ``set_max_transition -clock_path`` in the constraints and judges nothing.
     - serious
     - Groups of up to four flops, split by place, and the tree builder times the copies with their loads. Slew and
       fanout at each copy are judged by sign-off's clocks check at typical. The project's own slew check stays
       without a limit to judge, as for release 1.1.
     - sign-off's clocks check on each layout
   * - L8
     - The proof of each gate failed on correct RTL where the patch had moved a register's load condition into the
       gate alone (the pulse queue's records, the register file's command fields), since the ungated register then
       loads every cycle. It also compares the release only with itself, never with release 1.1.
     - serious
     - The load conditions are back in the RTL, so that each gated register keeps its own condition. The replay
       pipeline, whose data registers had been made to load only with a valid word, is ungated again (its gates
       saved nothing, run 014), so every gated register keeps release 1.1's own load condition. The release's RTL,
       with each gate taken as a wire, is proved equal to release 1.1's register by register.
     - ``make check-gate-proofs``, every bench run on the RTL and on the final netlist, ``make check-sdf-sim``,
       and ``make check-lp-rtl-equiv``: 4,912 of 4,912 register bits paired with ``test_mode`` at 0, at 1 and
       with every input free. The 13 SRAM read flags and the 4-bit BIST idle count feed only gate enables and
       are listed outside the proof. ``make check-lp-rtl-equiv-bad`` fails with a counterexample on a narrowed
       load condition that the gate proofs pass.
   * - L9
     - The review table had no rows for the release while the plan cited them.
     - lesser
     - This section.
     - this table
   * - L10
     - Runs 012 and 013, cited by the plan, had no records, and two documents gave different figures for the first
       tree's delay.
     - lesser
     - Records of runs 012 to 014, with the figures of the tree trials in one place.
     - ``runs/index.rst``

Cases worked without a fault: the target arithmetic (61.43 - 54.0 = 7.43 mW) and the window (3,000 cycles, 25
pulses); the open shares of the solver, dividers, edge reads and replay; the enable timing at the slow corner; every
gate open in ``shift`` through ``scan_en``; the BIST read register lining up with ``check_out_q``; mode changes
from ``func`` to ``bist`` and back without ``rst_n``; four-state known enables after reset; soft reset with a gate
closed; SPI writes landing while a gate is closed; the replay stages loading only with a valid word; the solver's
enable terms; the record port at idle and through a disable in a record; no gate that can stay closed while its
work waits.

Compact release
===============

The compact plan (Plan, Compact release) was first worked against its budgets with release 1.3's floorplan
document, floorplan script and figures and the kit's macro and pad sizes, which found C1 to C4, and the plan was
fixed. The plan was then given with the requirements and this table alone to a reviewer who had no part in it,
after the first placement trials of run 016 and before its first detailed route. The review gave C5 to C8.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A core of at most 1,615.2 um with the 362.88 um pad ring margin gives a 2,340.96 um die, 5,480,094 um2, over
       the 5,480,000 um2 goal. Rounded up to whole 3.78 um rows, as release 1.3 was, the core is 428 rows, the die
       2,343.60 um and 5,492,461 um2.
     - serious
     - The core rounds down: 427 rows (1,614.06 um) by 3,363 sites (1,614.24 um), a die of 2,340.00 um and
       5,475,600 um2.
     - sign-off's ``die_area_um2`` goal, run 016
   * - C2
     - The specification sized the die for 56% core utilization. The same 1.730 mm2 (placed cells plus 10%, and
       the macros) at 57% needs a 3.035 mm2 core and a 6.09 mm2 die, so 56% and 5.48 mm2 exclude each other, and
       the band's measure was not stated.
     - serious
     - The outline goal replaces the 56% sizing for this release alone. The floorplan check keeps its measure
       (placed cells plus 10%, and the macros) and centres its band on this outline's figure, 66.4 +- 1%.
     - the floorplan check on the compact layout (66.4%, run 016) and its failure in the release outline's band
       (``make compact-check-place``)
   * - C3
     - The release 1.3 baselines came from a 1,769 um core: channels of 456 um and columns of 134.7 um inside the
       halos. The frozen core gives 443.0 um channels and 131.2 um columns, 121.2 um inside the halos, 252 tracks
       a layer.
     - lesser
     - The plan uses 443 um, 121 um and 252 tracks for release 1.3 and restates the column budget on the compact
       core.
     - the crossing counts at the first global route, run 016
   * - C4
     - The SPI target's 300 um square behind the north-east pads no longer fits. The north row leaves a bay of
       224.2 um in the compact core against 351.4 um, and the square would overlap ``u_bank_env_sq``'s halo by
       75.8 x 229.8 um. The ``spi_miso`` lead rests on that region.
     - lesser
     - The ring moves to the east end of the north row, which leaves a bay of 134.2 um, and the SPI region is a
       120 x 230 um rectangle inside it. The lead stays at 0.33 ns.
     - ``spi_miso`` setup in ``bist`` (+0.131 ns) and port skew (0.419 ns of 0.5 ns), run 016
   * - C5
     - The channels split the free height evenly, but the plan gives channel A most of the logic: by run 014's
       flop counts about two thirds of the cells, so about 62% local density in A against 36% in B once the tree
       and repair have grown, close to the placer's target of 62%, and cells would spill into the columns.
     - serious
     - No change to the split. The routed layout of run 016 puts 0.392 mm2 of cells on 0.727 mm2 of rows in
       channel A (54%) and 0.284 mm2 on 0.619 mm2 in channel B (46%). The placed design routes globally without
       overflow, with the column mouths under partial blockages.
     - run 016: the cell area by channel, the global route at placement and after the tree
   * - C6
     - The columns fill beyond the half of their tracks that the release's floorplan plans for: 130 of the 261
       adjusted tracks of a compact column, against the 179 nets that release 1.3 measured at one cut.
     - lesser
     - The compact plan takes the crossing check's limit, every layer at both cuts within its adjusted tracks,
       and states the measured use. Run 016 measured at most 177 nets at one cut (the west column beside the
       lower middle row), 95% of Metal2's adjusted tracks and 56% of Metal4's. The two columns carry about as
       many nets each, so the rows stay centred.
     - the crossing check of ``make compact-place``, run 016
   * - C7
     - ``u_ring`` is 191.34 um high in a 219.77 um row, so the first compact floorplan left five rows above it,
       cut off from the channel by the north row. The ``sts_err`` flop stands at the site nearest its pad's
       ``c2p`` pin, which lay in that strip, so its input, scan and clock nets had to go round through the bay.
       The first compact layout placed it there, 78 um from its pad.
     - lesser
     - A macro lower than the north row stands against the core's top edge, which leaves no rows above it. The
       ``sts_err`` flop now stands below the north row, 302 um from its pad, as in release 1.3.
     - the floorplan of run 016, ``sts_err`` at 302 um in the pad-side report of the placement stage
   * - C8
     - Wrong figures in the plan: the SPI target has 108 flops, the lead measured at the tree stage was 0.341 ns
       and not 0.33 ns, the north pads stand 128 um apart (128.4 um before rounding to the pad site), release 1.3
       had 18 VDD and 17 VSS straps, only three record pads face channel B, and the 66.4% band comes from release
       1.3's placed cells taken over the compact core.
     - lesser
     - The plan's figures are corrected.
     - this table, the plan

Cases worked without a fault: the die, core and rounding; 63 pads as 18, 18, 14 and 13 per edge with room for 21 and
the pad placer's rows and corners; the row widths and heights, channel and column sizes and their tracks; the SPI bay
and region; the utilization band and its headroom; the ``spi_miso`` lead band; the straps, pad feeds and TopMetal2
spacing of the new ring; the record port's longer nets; the south pads over the edge SRAMs; the live stream's
length; the power margin; the routing layers, the clock period and the gate latency. The count bank's carry into
``u_bank_env_sum``'s top byte runs along the row, up to about 990 um against 720 um before, and was left to the
first timing report (run 016: setup +0.465 ns in ``func``, on the replay multiplier).

Long-burst derivative
=====================

The derivative's plan (Plan, Long-burst derivative) was first worked against its budgets and limits with the kit's
1,024-word macro views, which found D1 to D3, and the plan was fixed. The plan's section on function and budgets was
then given with the requirements and this table alone to a reviewer who had no part in it, before the RTL patch was
applied, which gave D4 to D8. The floorplan was given to another such reviewer before the first placement.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A bank read into ``b_dout_q`` at the slow corner. Run 008 read +0.068 ns at 7.5 ns with a 1.1 ns SRAM clock
       lead, so +0.876 ns at 8.333 ns with 512 words. The 1,024-word bank is 0.85 to 0.87 ns slower at every table
       point, 0.89 to 0.91 ns with the 5% derate, so the read fails by 0.02 to 0.03 ns at release 1.3's lead, on all
       13 read ports, before the larger die lengthens the clock paths.
     - serious
     - The SRAM clock lead is raised from release 1.3's 1.1 ns after extraction, with the bank update budgeted as
       the cycle less that lead. Both slacks are go or no-go items at placement and at the first routed layout. D4
       splits the lead by port.
     - the read and update slacks by name at placement and at the first routed layout, sign-off slack in ``func``
       and ``bist``
   * - D2
     - ``+test=bist`` of the locked bench waits at most 20,000 cycles for ``sts_done``, and the derivative's BIST
       takes about 20,530. Its reset points at 5,133 and 7,001 cycles fall inside the first group's March C- at
       1,024 words, so the cases meant for the address pass and the second group miss them.
     - lesser
     - The bench patch scales the wait and the reset points with the depth (D7 gives the values).
     - the derivative's bench runs ``bist`` and ``bist_fault``, and the BIST on its final netlist
   * - D3
     - The plan gave ``P``'s 36 bits as following from the slope times ``N - 1`` spanning less than 2^28. For
       ``N`` = 4 with times 0, 1, ``T - 1`` and ``T`` that product is 1.2 ``T``.
     - lesser
     - The reason is that the least-squares slope of times below 2^28 stays below 2^28 fine LSB for every ``N`` of
       2 or more, and ``B`` keeps 38 bits because the intercept stays between about ``-T/3`` and ``T``.
     - ``long_sums`` in ``+test=short +long_limits``, the solver's results against the model at ``N`` = 1,024
   * - D4
     - Slow corner, 8.333 ns, one lead for all of a bank's clock pins. On release 1.3's wiring the read needs a lead
       of at least 1.02 + 0.90 - 0.486 = 1.434 ns and the update allows at most 1.02 + 0.619 = 1.639 ns, so their
       slacks add up to 0.205 ns at any lead. The aim of 1.5 ns leaves 0.066 ns to the read and 0.139 ns to the
       update, about the tree's skew bound, while release 1.3's extracted leads came out 0.4 ns from the tree
       stage's aim. Moving the read register to the ``DOUT`` edge only shifts the window into the update.
     - serious
     - The read is clocked by ``B_CLK`` and the update's write by ``A_CLK``, so each bank's port B pins hang from
       the tree apart from its port A pins: about 1.8 ns of lead for port B and 1.1 ns for port A and the one-port
       macros, after extraction. Each side then keeps about 0.37 and 0.54 ns on release 1.3's wiring, and the read
       register stays where it was. The plan states the forwarding order with port B 0.7 ns ahead of port A.
     - the read and update slacks of every bank by name at placement and at the first routed layout, sign-off
       slack in ``func`` and ``bist``
   * - D5
     - The plan's bench changes only followed the depth. The locked ``edges`` case is a 600-edge pulse over 610
       samples at bin width 1, below both new limits, so an RTL whose edge address wraps at 1,024 and writes edge
       1,024 over address 0 passes every run, and nothing reads a non-zero word at 0x23FF.
     - serious
     - The plan lists the derivative's own cases and the runs that carry them: a 1,025-edge pulse whose last edge
       would change the record, bin 1,023 non-zero in every bank at bin width 16 with nothing from bin 1,024, a read
       of 0x23FF and of 0x2400, the widest sums, ``N + 40`` at ``N`` up to 1,024 and a full ring.
     - ``+test=short +one_edge +long_limits``, ``+test=detect +finish +one_edge_tail +long_finish``, ``+test=recport +long_ring``
   * - D6
     - Raising the lead costs its amount of setup on every path into a pin whose clock moves, and the plan
       budgeted only the bank update. It left open which pins take the lead and what happens to the edge writes,
       the ring's finish write, the clear, the port B read address and the BIST pins.
     - lesser
     - The plan gives the lead of each pin group and what it serves, and the paths into the port B address and
       enable pins are read by name with the read and update slacks.
     - the slacks by name at placement and at the first routed layout
   * - D7
     - At 1,024 words the locked points 1,777 and 2,000 fall in ``up(r0,w1)`` instead of ``up(r1,w0)``, and the
       planned "about 12,300" also falls in ``up(r0,w1)`` of the second group, so no point cuts ``up(r1,w0)``. The
       plan gave the bench's BIST reading at 512 words only.
     - lesser
     - Each point keeps its element at the same share of the depth: 3,547, 3,993, 10,253 (address 2 of the pass)
       and 13,981, from formulas that give the locked points at 512 words. The wait is 24,096 cycles, and the bench
       reads the BIST at 20,531 to 20,532 cycles.
     - ``+test=bist`` of the derivative's bench
   * - D8
     - Nothing showed that the address pass reaches the tenth address line. A pass that stops at 256 ends two
       cycles sooner, no check holds the length, and the planted faults are data bits, which March C- finds anyway.
     - lesser
     - The SRAM models check every BIST operation of every port against the March C- and the address pass, so a
       pass that stops at 256 is refused at its sixteenth step.
     - a copy of the derivative's RTL with the pass cut at 256 failed ``+test=bist`` at operation 10,254 of each
       macro's port A

Cases worked without a fault in D4 to D8: the macro sizes and the tenth address line; clock to ``DOUT`` at the slow
and fast corners, pin setup and hold within 4 ps of the 512-word tables, read and write energies; the other SRAM read
slacks and the fast-corner read hold; the widths of ``S0``, ``S1``, ``Sx``, ``Sxx``, ``D``, the solver's coefficients
and numerator at ``N`` = 1,024 and ``t`` = 2^28 - 1, and at ``N`` = 2, 513 and 600; the numerator's byte counts,
``n * 683 >> 11`` up to 2,047, the divider's normalization and dividend, the reciprocal, the slope and intercept
bounds and the replay fit; the bin limit at bin widths 1 and 16; the finish at ``N + 34`` (1,059 against 1,064 as the
bench reads it, 99 against 104 at the peak load); the BIST's 10,256 operations a port and 20,529 cycles; the bank map,
``ID``, ``RING`` and the full ring; the die, core and power estimates.

The floorplan (Plan, Long-burst derivative, Floorplan) was then given with the requirements, this table, the
floorplan script and its data from the stage before placement to a second reviewer, before the first placement,
which gave D9 to D13.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D9
     - ``spi_miso`` in bist mode with the lead fixed at 0.33 ns. The tester budget needs the flop clocked at about
       2.45 ns or earlier at the tree stage (release 1.3: 2.395 ns and +0.057 ns, compact: 2.444 ns and +0.131 ns),
       and port skew allows a lead of about 0.36 ns at most, so both hold only while the bist mean stays at about
       2.80 ns or below. The plan expected a mean of 2.85 to 3.05 ns on the larger die: at 2.95 ns the flop comes at
       2.60 ns and misses the budget by 0.03 to 0.15 ns.
     - serious
     - The bist mean at the tree stage is a go or no-go item at about 2.80 ns, judged over three placements, and a
       tree over it is mended at its cause, since no lead then meets both limits.
     - the tree stage's mean and ``spi_miso`` arrival over three placements, sign-off's tester slack and port skew
   * - D10
     - The tree stage's estimate of the SRAM lead came out 0.32 ns short of the extracted lead in release 1.3, not
       0.4 ns, and the update's upper bound came from release 1.3's rows, where the count bank's carry into
       ``u_bank_env_sum`` ran 713 um against 978 to 1,101 um in the derivative's rows. One lead aimed at 1.1 ns
       would extract 1.42 to 1.50 ns, under the read's floor of 1.43 ns, with the update's bound near 1.54 ns.
     - lesser
     - The split leads of D4 take the read off that window. The aims are 1.4 ns for port B and 0.7 ns for the rest,
       about 1.72 and 1.02 ns once extracted, and are set again from the first extraction.
     - the read and update slacks by name at placement and at the first routed layout
   * - D11
     - The core is the nearest whole rows and sites below the sized 2,136.8 um, 565 rows by 4,449 sites, where the
       placed figure projects 56.06%, not 56%.
     - lesser
     - The plan says so. The band holds up to 11% of growth from synthesis to placement.
     - the floorplan check's measure at placement
   * - D12
     - The floorplan data in the build predated the script that writes the side regions for the crossing count, and
       held no region, so the crossing check would have counted nothing and passed.
     - lesser
     - The crossing check fails when it finds no west and east region, and the floorplan stage runs again.
     - the crossing check at the first global route, and its failure on floorplan data without regions
   * - D13
     - Wrong figures: a core pad carries 10.4 mA on average and 20.8 mA at twice its share, not 13 mA; 22 VDD and 21
       VSS straps, not about 21 of each; the ring does not stand beside the east pads; the free height is 637.1 um
       and the middle rows stand 7.75 um apart once snapped; the tree's tapped nets lie four or five levels below the
       root, not two or three.
     - lesser
     - The plan's figures are corrected.
     - this table, the plan

Cases worked without a fault in D9 to D13: the sizing and the 8.6 mm2 limit; the rows, orientations, pin edges, the
ring's lift and the macro rows' own side of 2,098.6 um; the channels (321.3 and 313.9 um) and side regions (377.3 by
778.5 um, 306 and 688 adjusted tracks on Metal2 and Metal4); the SPI bay; 63 pads at 18, 18, 14 and 13 with room for
27 an edge and pitches of 122, 154 and 165 um; the ``clk`` pad 162 um from its root; the gate and status flops 402
to 447 um from their pads; the Metal5 straps over each ``VDD!`` strip and a bank's 13.4 mA at 1.25 times; TopMetal2
spacing, strap current (1.49 mA an end) and drop; the farthest SRAM clock pins reachable at 1.0 to 1.3 ns; the front
end's capture, 0.06 to 0.08 ns worse than release 1.3's +0.23 ns.

The clock tree drawn from the floorplan (Plan, Long-burst derivative, Clock tree) was given with the requirements and
this table to a third reviewer, which gave D14 to D18. Trials of the tree stage on the three placements had run while
the plan was written, so the review came after them and before the first routed layout of the new tree.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D14
     - The regions are balanced on the tree stage's wire estimate. Priced at the flow's clock wire of 2.486 ohm and
       0.145 fF a micron, the north taps come 0.61 to 0.80 ns after channel A's, and on routed Metal4 only 0.16 to
       0.26 ns after, so the regions and every target set from them would move by up to 0.77 ns at extraction.
     - serious
     - Not shown to hold. The tree stage prices trunk wires by the layers they will be routed on, not by the
       clock wire figure. On the first routed layout sign-off's extraction put the register mean at 2.195 ns against
       2.201 ns at the tree stage, and the region means at 2.07 to 2.29 ns against 2.00 to 2.35 ns.
     - the regions' means on sign-off's extraction (run 021)
   * - D15
     - The north groups' leads shrink at extraction, where their registers sit behind long tap wires: a lead of
       0.6 ns at the tree stage extracts at 0.27 to 0.39 ns, under the read's floor.
     - serious
     - Shown in part. On the first routed layout the groups of ``u_bank_count`` and ``u_bank_env_sum`` extracted at
       0.39 and 0.44 ns, and their reads had +0.102 and +0.153 ns, against +0.34 ns or more elsewhere. The ECO
       stage now reads every group's lead on the extracted wires and moves a group that is off by more than
       0.15 ns, with the extracted arrivals and the group's own measured hop.
     - the ECO stage's lead of every group, the read slacks by name at sign-off (run 021, release record)
   * - D16
     - A group moved to another net gets no repeaters, and a stub on a trunk or tap wire delays every register below
       it, after the regions' means were printed.
     - lesser
     - The regions' means are printed again once every group hangs, ahead of repair. Moves keep the distance cost
       of 0.2 ns a millimetre, and the move that the ECO stage made for ``u_ring`` took a 934 um wire.
     - the tree stage's second region report, the ECO stage's log
   * - D17
     - The ``spi_miso`` flop's lead of 0.33 ns leaves 0.033 ns of port skew spare, and the flop takes the nearest
       net of the ``spi_sck`` tree, a buffer stage apart.
     - lesser
     - None in the flow. The flop landed 0.20 to 0.25 ns ahead of the bist mean at the tree stage over the three
       placements, inside the window, and sign-off reads both the tester budget and the port skew.
     - ``spi_miso`` setup in bist and its port skew at sign-off
   * - D18
     - At an aim of 0.6 ns the SRAM inputs' hold at the fast corner is not paid by the lead (DIN hold 0.40 ns,
       about -0.10 ns before repair), where the plan said that hold gains what the lead gains.
     - lesser
     - The plan says that hold repair pays it from the bank update's setup slack. The first routed layout read
       +0.17 ns or more into every SRAM input at the fast corner.
     - hold at sign-off, the update slacks by name

Cases worked without a fault in D14 to D18: the north tap wires' slew against every limit that the constraints and the
Liberty set; the fanout of the trunk cells; registers on a region's edge, in the passage between the edge SRAMs and in
the side regions; the bank read at 0.6 ns with no wire; ``spi_miso``'s limits at a bist mean of 2.4 to 2.5 ns; the
front-end capture; the trunk's geometry; hold between regions at the fast corner.

ECO 2
=====

Two faults of release 1.6 were shown by reading the plan against the requirements after its sign-off: a one-edge
pulse's edge in the count bank (row S4, now mended by ECO 2) and the pointer's flight in the gate latency (row P2).
The fix of S4 changes the live stream, so the plan and the patched RTL were reviewed before the layouts were made, by
working cases through them and running the doubtful ones in a probe bench at six ``fe_clk`` phases. That gave rows
E6 to E8. The cases that showed no fault are listed below the table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P2
     - Gate latency at 120 MHz. The budget put the Gray write pointer at the first synchronizer stage 0 ns after the
       capture edge, but only the crossing bound of one period held it, with clock latencies ignored. A layout with
       a flight of 8.333 ns passed sign-off and gave 78.3 ns (9.4 cycles) against 75 ns, and a lead of the
       ``fe_clk`` tree over the ``clk`` tree added to it without limit.
     - serious
     - A bound of 2.0 ns with the clock latencies counted (``constraints/gate_latency.sdc``) in the sign-off of every
       120 MHz configuration and in the flow of the layouts made from release 1.3 on. The budget gains the row, and
       the worst case is 72.0 ns.
     - the sign-off's setup in func mode of every 120 MHz configuration, with the pointer's slack in each run
       record
   * - E6
     - W = 16, H = 15, bin width 1. A tagged one-edge pulse alone in the queue, followed by a pulse whose candidate
       opens on the sample after its close. The second pulse's job waits at the tap when the first pulse's stream is
       done, and the correction waited for a cycle without a sample: 38 to 43 cycles against 41 over six phases,
       and 43 in the derivative.
     - serious
     - The correction goes in the cycle after the stream is done. If the next pulse's tap would take a sample then,
       the tap keeps its place and ``D`` rises by one, up to 30. The probe then reads 38 cycles at every phase.
     - the probe bench at six phases, and bench ``+test=detect +finish +one_edge_tail`` (15 pairs at every sample phase)
   * - E7
     - The 133 MHz grade's constraint table gave no pointer bound for the 120 MHz configurations.
     - minor
     - 2.0 ns in both columns.
     - none needed
   * - E8
     - Row R8 still gave 70 ns as the worst gate latency.
     - minor
     - 72 ns, with the pointer's flight.
     - none needed

Cases worked without a fault: back-to-back one-edge pulses with both sets waiting for a correction at once (each
clears its own flag, and the finish queue keeps the stream's end per set); the edge as the first or the last sample of
the pulse, at bin widths 1 and 16, where the correction follows the pulse's last update into the same bin through the
forwarding registers; an edge in bin 511, which is corrected, and edges in bins 512 and 550, which are neither counted
nor corrected; an edge past position 65,535; untagged and dropped one-edge pulses, which get no correction; a
one-edge pulse that ends a run, whose correction is written before the run ends; soft reset and ``rst_n`` while a
correction waits; the 17-bit edge count, where the correction cannot borrow; the gate latency arithmetic; the
derivative's widened bins.

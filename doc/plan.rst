===============
Rupert-PFP plan
===============

Rupert-PFP is the measurement chip of a microwave counter. The RF front end sends one sample every 10 ns: an 8-bit
envelope and, when a prescaled RF edge fell inside the sample, that edge's 12-bit fine time. The chip finds each RF
burst with a hysteresis detector, opens a gate (also driven to a pad), fits the period and intercept of the burst's
edges by least squares, and adds envelope and phase-residual profiles of up to 4,096 bursts into five banks of 512
bins. Every burst also leaves a 64-bit record that is streamed out on an 8-bit port. An SPI port holds the
configuration and reads the banks.

The chip is built in IHP SG13G2 at 120 MHz. The first synthesis (run 001) gave 33,575 cells: 63 pads, eight SRAM
macros and 33,504 standard cells, of which 4,896 are flip-flops. That is the planned size from now on. The first
estimate had been 31,000 standard cells. The chip is laid out flat as one level, ``pfp_chip``, which holds the pads
and ``pfp_core``. At this size a hardened partition would only add abstracts and a budget split. The RTL keeps one
module per file, and the floorplan places each unit in a region of the core.

The ports, the register map and the outcome of requests that meet are specified in the interface notes
(``doc/interface.rst``). Board-level use is in the integration notes (``doc/integration.rst``).

RTL freeze
==========

The RTL is frozen at commit ``da6bf0d``, the last change to ``rtl/`` (the BIST synchronizer's bypass while
shifting). The freeze fixes these figures, all from the sign-off command's own count and the layout of run 003:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells (sign-off ``synth_cells``, pads and SRAMs included)
     - 33,517
   * - ``QUOTIENT_BITS``
     - 4
   * - core
     - 1742.40 x 1742.58 um
   * - die
     - 2468.34 um square

A later change to the RTL, an RTL test or the outline is an ECO: it is made as a patch on this frozen design, with
its own sign-off configuration and the same limits. ECO 1 (release 1.1) changes ``env_detect`` alone, so that the
live stream drains its backlog in idle cycles (Detector, Finish). It is ``eco/eco1.patch``, which ``make`` applies
to a copy of the RTL, and a scripted stage on the released routed database (``eco/eco.mk``).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - clock
     - source
     - period
     - contents
   * - ``clk``
     - pad, south
     - 8.333 ns
     - everything not listed below
   * - ``fe_clk``
     - pad, west
     - 10.0 ns, asynchronous
     - front-end capture and the write side of the sample FIFO
   * - ``spi_sck``
     - pad, north
     - 40 ns or longer, asynchronous
     - SPI shift register, bit counter and the held command word
   * - ``rec_clk``
     - output pad, east
     - ``clk`` / 2
     - no flops. It is the record port's forwarded clock, from the divider flop ``rec_clk_q``

In test mode a clock mux in front of the ``fe_clk`` and ``spi_sck`` trees selects ``clk``, so shift and BIST see one
clock. Clock muxes, clock gates (``sg13g2_slgcp_1``, test enable from ``scan_en``) and synchronizers sit behind wrapper
modules (``clk_mux``, ``clk_gate``, ``sync2``, ``rst_sync``).

The crossings use three schemes:

* ``fe_clk`` to ``clk``: an 8-entry sample FIFO whose Gray-coded write pointer is synchronized by two flops.
* ``spi_sck`` to ``clk`` and back: request and acknowledge toggles through two-flop synchronizers, with the data held
  stable in the sending domain until the toggle returns.
* Resets: ``rst_sync`` with asynchronous assertion and release after two edges of the receiving clock.

Crossing paths are bounded to one ``clk`` period (8.333 ns) of data-path delay. The FIFO never overflows, because
``clk`` reads at most one sample a cycle and 120 MHz is above the 100 MHz sample rate.

Clock tree
----------

The ``clk`` tree is built by the layout's tree builder from the ``clk`` pad, with ``sg13g2_buf_4``, ``buf_8`` and
``buf_16``, leaf clusters of up to 8 sinks (the Liberty fanout limit) within 100 um, and a skew aim of 0.15 ns. The
smallest buffer is left out because a ``buf_2`` level costs 0.15 to 0.2 ns, and clusters of 60 um left most leaves
short of 8 sinks. Both added levels: the tree of run 004 had up to 15, that of run 005 has 11. In run 005 a register
is reached through a ``buf_16`` root and nine levels in all:

.. list-table::
   :header-rows: 1

   * - levels from the pad
     - cells
   * - 1 to 4
     - root and trunk, ``buf_16``, with a few ``buf_8``
   * - 5 to 8
     - branches, ``buf_8`` and ``buf_16``, and the test clock muxes of ``fe_clk`` and ``spi_sck`` at level 5
   * - 9
     - 655 leaf buffers, 639 of them ``buf_4``, 483 with 8 sinks

Run 005's mean arrival at the ``clk`` registers, from the sign-off command's extracted timing, is 2.24 ns at the
slow corner, 1.46 ns at the typical and 1.00 ns at the fast one (run 004: 2.53, 1.64 and 1.13 ns). The worst clock
pin slew, which sign-off judges at the typical corner, is 56 ps.

Four groups of clock pins are taken off the tree and hung back on it at set arrivals by the tree stage:

* Each SRAM's clock pins, 0.7 ns ahead of the registers around the macro, for the SRAM's input hold.
* The record port's divider flop and its two groups of falling-edge data flops, at the mean arrival, so that
  ``rec_clk`` frames the data at every corner.
* The ``spi_miso`` flop, from the net of the ``spi_sck`` tree whose bist-mode arrival leads the mean by about
  0.25 ns. In bist mode its tester budget of 1.667 ns and the pad's 3.6 ns need the flop clocked no later than the
  mean, and port skew needs it no more than 0.5 ns earlier. In run 005 it leads by 0.23 ns at the slow corner.
* The ``fe_clk`` and ``spi_sck`` trees, behind their test clock muxes, are built as trees of their own, and the
  muxes' ``clk`` inputs are balanced by the tree builder against the rest of the ``clk`` tree.

This is release 1.0's tree. Release 1.1 is laid out anew since ECO 2, and the builder's own tree for it came out
three levels deeper, at a mean of 2.62 ns at the tree stage, where ``spi_miso`` has no room in bist mode between its
pad path and its port skew. Release 1.1 therefore takes the trunk of the long-burst derivative (Long-burst derivative,
Clock tree), whose anchors are found by query on the same rows of macros, with release 1.0's SRAM lead of 0.7 ns. Its
mean at the tree stage is 2.41 ns, and 2.06 ns on the routed layout's extracted wires.

Resets
======

There are three resets. ``rst_n`` and soft reset are asserted asynchronously and released through a two-flop
synchronizer of each clock that they reach. The SPI domain is the exception, as described below.

.. list-table::
   :header-rows: 1
   :widths: 14 28 30 28

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``rst_n`` (pad)
     - all flops in all domains, BIST included
     - SRAM contents
     - 50 ns low
   * - soft reset (``CTRL.soft_reset``)
     - the measurement datapath in ``clk`` and ``fe_clk``
     - ``reg_file`` configuration, ``status_out``, ``spi_target``, ``mbist``, SRAM contents
     - 8 ``clk`` cycles
   * - ``spi_cs_n`` high
     - the SPI bit counter and shift register
     - the completed command word and its request toggle
     - 40 ns high

``rst_n`` low for 50 ns covers two edges of ``fe_clk`` (20 ns) and of ``clk`` (16.7 ns) with margin for the pad and
the reset tree. After release, ``clk`` flops leave reset on the second ``clk`` edge (``rst_core_n``, ``rst_dp_n``), and
the front end on the second ``fe_clk`` edge (``rst_fe_n``), so the first sample is captured on the third ``fe_clk`` edge
at the latest. ``spi_target`` uses ``rst_n`` directly, with no ``spi_sck`` synchronizer, so the SPI port takes a frame
at once. This is safe because ``spi_sck`` is idle low whenever ``spi_cs_n`` is high. The memory BIST has its own
two-flop ``clk`` synchronizer of ``rst_n``. It is never bypassed in bist mode, and ``scan_en`` bypasses it while
shifting (see Memory BIST).

Soft reset is a level in ``CTRL``. It holds ``rst_dp_n`` (``clk``) and ``rst_fe_n`` (``fe_clk``) asserted. The units
behind them are the FIFO on both sides, the detector and delay line, the sample counter, the edge store, the
regression sums, the solver, replay, the five bank pipelines, the pulse queue, the record ring and the record port
apart from its ``rec_clk`` divider.

Eight ``clk`` cycles (67 ns) cover two ``fe_clk`` periods for the front-end reset synchronizer plus the FIFO pointer
synchronizer. The length is always met, because soft reset can only be changed by a CTRL write, and two writes are at
least 48 SPI periods apart. Soft reset is the only reset of the front-end domain apart from ``rst_n``. The ``clk``
domain has no reset of its own besides ``rst_n``, and its datapath part is reset together with the front end. Soft
reset also does the following:

* It aborts a run or a bank clear (``run_active`` falls and ``STATUS.aborted`` is set if either was active).
* It clears ``TAGGED``, ``PULSES``, ``DROPS``, ``RING`` and the error flag.
* It loses the records in the ring. A record being streamed stops at once and ``rec_valid`` falls.
* It keeps ``ID``, ``CTRL``, ``THRESH``, ``SHAPE`` and ``RUN_PULSES``. Bank contents stay as the aborted run left them.
* Sample numbering restarts at 0 when it ends, as after ``rst_n``.

``spi_cs_n`` high is the reset of the SPI domain alone. It clears only the bit counter and shift register. A write
whose 48th bit was taken is kept in flops that only ``rst_n`` resets, until ``clk`` acknowledges it, so raising
``spi_cs_n`` right after the last bit loses nothing. A frame cut short has no effect. In test mode ``spi_cs_n`` is
masked so the SPI flops shift as scan flops.

No port accepts a transfer while the logic behind it is in reset:

* While ``rst_n`` is low, SPI frames are ignored, samples are not captured and the outputs are low.
* During soft reset, samples are discarded unnumbered, ``gate_out`` and ``rec_valid`` stay low (``rec_clk`` keeps
  running), no pulse finishes, a start is ignored and a bank read returns 0 and sets ``STATUS.read_conflict``.
  Register reads and writes work as usual.
* After ``spi_cs_n`` rises, the next frame starts from bit 0.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 16 48

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk`` period
     - use
   * - func
     - 0
     - 0
     - 8.333 ns
     - normal operation
   * - shift
     - 1
     - 1
     - 50 ns
     - eight scan chains shift, all domains on ``clk``
   * - bist
     - 1
     - 0
     - 8.333 ns
     - memory BIST at speed through the SRAM BIST ports after ``rst_n`` is released

In test mode every reset synchronizer except the BIST's own is bypassed. In shift mode ``fe_env[7:0]`` are the scan
inputs and ``rec_data[7:0]`` show the scan outputs. In bist mode ``rec_data`` stays with the idle record port, so its
timing against ``rec_clk`` holds, and ``sts_done`` and ``sts_err`` show BIST done and BIST fail. ``rec_valid`` is 0
in both test modes.

Data flow
=========

The 100 MHz sample stream crosses into ``clk`` and feeds the detector. Each gated pulse then runs through two streams
that write the banks:

* The live stream leaves the detector's delay line once the gate opens and updates ``env_sum``, ``env_sq`` and
  ``count``.
* The replay stream runs after the pulse's solve and updates ``res_sum`` and ``res_sq``.

Each bank has exactly one stream, so it needs one read on port B and one write on port A per cycle. Positions in both
streams count from ``s - H``, where ``s`` is the sample that opened the candidate and ``H`` is the pre-trigger.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - unit
     - clock
     - pipeline
   * - ``fe_capture``
     - ``fe_clk``
     - The pad values ``{fe_edge, fe_time, fe_env}`` (21 bits) are written into the FIFO entry on each rising edge,
       and the Gray write pointer advances on the same edge.
   * - ``sample_fifo_rd``
     - ``clk``
     - Two synchronizer stages for the write pointer, then the read register. One sample a cycle at most.
   * - ``env_detect``
     - ``clk``
     - Threshold compare, width count and the gate register in the cycle after the read register, then
       ``gate_out_q``. A 32-entry delay line of envelope and edge flag feeds the live stream from the tap at
       ``H + W - 1``.
   * - ``edge_store``
     - ``clk``
     - One cycle from an accepted edge to the write of ``{4'b0, t}`` at address ``i`` of the set's edge SRAM.
   * - ``regress_acc``
     - ``clk``
     - Running sums per set, ``R += t`` and then ``S1 += R``, with ``S0`` and the edge count beside them.
   * - ``lsq_solver``
     - ``clk``
     - Pipelined products (at most 24 by 24 bits a cycle), then the radix ``2^QUOTIENT_BITS`` dividers for ``P`` and
       ``B``, then normalisation and the reciprocal.
   * - ``replay``
     - ``clk``
     - Edge SRAM read (two edges to ``dout_q``), fit value, residual, range check, scaling multiply in pipelined
       stages, rounding and clamp, bin. About 8 cycles to fill, then one edge a cycle.
   * - ``profile_bank`` (x5)
     - ``clk``
     - Read address on port B at edge k, ``dout_q`` after edge k+1, add and forwarding mux into port A ``DIN``,
       write at edge k+2.
   * - ``pulse_queue``
     - ``clk``
     - Set allocation at candidate open and the in-order finish queue (two entries, one per set).
   * - ``record_ring``
     - ``clk``
     - Single-port 512 x 64 FIFO. A finish write has priority over a read.
   * - ``record_port``
     - ``clk``
     - Divider flop for ``rec_clk``, byte shifter, output flops on the falling ``clk`` edge.
   * - ``spi_target``
     - ``spi_sck``
     - Shift register, bit counter, held command word and request toggle, ``miso_q`` on the rising edge.
   * - ``reg_file``
     - ``clk``
     - Register map, run control, counters and the bank read request (data back within 3 cycles).
   * - ``status_out``
     - ``clk``
     - Four-cycle pulse and hold logic for ``sts_done`` and ``sts_err``, output flops.
   * - ``mbist``
     - ``clk``
     - One sequencer, with a copy of its operation register and a comparator beside each SRAM port.
   * - ``clock_reset``
     - all
     - Test clock muxes for ``fe_clk`` and ``spi_sck``, and the reset synchronizers ``rst_core_n``, ``rst_dp_n`` and
       ``rst_fe_n``.

Detector
--------

The detector works on the sample number ``x``, a free-running 20-bit count of samples read since reset. ``THRESH`` and
``SHAPE`` are latched when a candidate opens and hold for that pulse.

* In IDLE a sample with ``env >= thr_high`` opens a candidate at ``s``.
* The gate opens on sample ``s + W - 1`` if samples ``s`` to ``s + W - 1`` all have ``env >= thr_low``. With
  ``W = 1`` it opens on ``s`` itself.
* A sample below ``thr_low`` before that discards the candidate. That sample cannot open a new candidate, the next one
  can.
* The gate closes at the first sample ``e`` below ``thr_low``. The pulse's width is ``e - s`` and its peak is the
  largest envelope of samples ``s`` to ``e - 1``. Sample ``e`` cannot open a new candidate.
* ``gate_out`` is high from the sample that opens the gate through ``e - 1`` and is never stretched, because two short
  pulses can open gates less than four cycles apart.

The live stream waits for the gate, so a discarded candidate never reaches a bank. It starts at the delay-line tap
that holds ``s - H`` and sends samples ``max(s - H, e_prev)`` to ``e - 1``, where ``e_prev`` is the ``e`` of the
previous pulse that opened its gate, dropped or not (0 after reset). Stopping the pre-trigger at the previous pulse
keeps the stream to one sample a cycle.

The tap sits ``D`` samples behind the newest sample in the line. ``D`` is set to ``H + W - 1`` (30 at most) when a
pulse's stream starts on an idle stream, and is kept when a pulse follows one that is still streaming. The line
shifts only on a new sample, but the stream may take a sample in every ``clk`` cycle. So in each cycle without a new
sample, while a gated pulse is waiting for its first sample or streaming, the tap also takes the next sample and
``D`` falls by one, down to 0. During a pulse the stream gains one sample in six cycles, and after the gate closes it
takes the ``D + 2`` samples still behind the tap at one a cycle. With ``D`` at 0 the tap is two samples behind the
detector's read register, so a pulse's last sample ``e - 1`` reaches the tap only after the close has been
registered. The samples of a later pulse start at or after ``e_prev``, so they are still ahead of the tap whatever
``D`` has become.

Release 1.0 shifted the tap only on new samples. Its live stream ended up to ``(H + W + 1) x 1.2`` cycles (about 38)
after the gate closed, and a short pulse at ``W = 16``, ``H = 15`` missed the finish limit (see Finish).

Edges
-----

An edge is accepted when ``fe_edge`` is 1 in samples ``s`` to ``e - 1``, while fewer than 512 edges have been taken
and the position ``p = x - (s - H)`` is at most 65,535. The edge index ``i`` counts accepted edges from 0. The live
stream carries an edge flag that is 1 only for accepted edges, so pre-trigger edges, edges past the 512th and edges
beyond position 65,535 are masked. A tagged pulse that closes with a single accepted edge is not replayed, but the
stream has already counted that edge. In the cycle after the pulse's stream is done, the stream sends one more update
to that edge's bin, with an edge count of -1, no sample and an envelope of 0, and only then reports the stream done.
If the next pulse's tap would take a sample in that cycle, the tap keeps its place and ``D`` rises by one. At ``D`` =
30 the correction waits for a cycle without a sample instead, so ``D`` stays within the line. The count bank
therefore holds exactly the edges that are replayed.
Samples whose bin ``p / bin_width`` is 512 or more are dropped by both streams. Release 1.0 has no correction and
counts the single edge.

Sets and pulse order
--------------------

A set is one edge SRAM (``u_edge0`` or ``u_edge1``) with its own regression sums. A candidate takes a free set: set 0
first after reset, then the one not used last. Without a free set the pulse is dropped. It is still followed by the
detector and still drives ``gate_out``, but gets no tag, edge writes, sums, bank updates or record. If it reaches its
gate it increments ``DROPS[15:0]`` and raises the error flag. A set is freed when its candidate is discarded or its
pulse has finished.

Pulses finish strictly in gate-close order through one queue. A pulse with two or more edges is solved and replayed.
A pulse with fewer edges skips both but still waits its turn. Records of pulses with fewer than two edges carry a
period of 0. A
pulse finishes when its live stream's last bank write, its last residual write (if tagged) and its record write
are done. Each finish raises
``sts_done`` and increments ``PULSES``.

Runs
----

A start clears the five banks (zeros at bins 0 to 511 through port A, 512 cycles). The clear has sole use of port A,
and no pulse is tagged until it is done. A pulse is tagged when its gate opens, if a run is active, the clear is done
and fewer pulses than programmed have been tagged. The tag follows the pulse through replay, and each stream writes
the banks only for tagged pulses. The run ends when the programmed number of pulses is tagged and every tagged pulse
has finished both streams. A short last pulse therefore cannot end the run while an earlier one is still replayed.
Records stream whenever the record port is enabled, independently of runs.

Profile banks
-------------

Each bank update reads the bin on port B, registers ``DOUT`` at the macro pins, and adds and writes through port A in
the next cycle. The macro has no conflict handling, so a read of a bin in the same cycle as its write returns
undefined data. The forwarding mux therefore compares each read with every write still in flight, including one on
the read's own edge. Its entries stay valid across idle cycles, because the 100 MHz stream leaves one idle ``clk``
cycle in six and a forward keyed only to the previous cycle would miss.

Number formats
==============

Times are in fine LSB, 10 ns / 4096 = 2.441 ps. The arithmetic is exact on integers, and the Python model
(``model/pfp_model.py``) follows it bit for bit.

Edge time
---------

``t = p * 4096 + fe_time``, unsigned 28 bits. The position ``p`` takes 16 bits, so one pulse spans at most 65,536
samples (655 us). Consecutive edges differ by at least 1 fine LSB, since at most one edge falls in a sample.

Regression sums
---------------

For edges ``t_0`` to ``t_{N-1}``:

* ``S0 = sum t_i`` needs 37 bits, because ``N <= 2^9`` and ``t < 2^28``.
* ``S1 = sum R_k`` with ``R_k = t_0 + ... + t_k`` needs 46 bits, because it is at most
  ``N(N+1)/2 * (2^28 - 1) = 3.53e13`` for ``N = 512``.
* ``Sxy = N*S0 - S1`` equals ``sum i*t_i``, so the index product needs no multiplier.
* ``Sx = N(N-1)/2`` (17 bits) and ``Sxx = (N-1)N(2N-1)/6`` (26 bits) depend on ``N`` alone.
* ``D = N*Sxx - Sx^2 = N^2(N^2-1)/12`` is positive for ``N >= 2`` and reaches 5,726,601,216 (33 bits).

Period and intercept
--------------------

``Na = N*Sxy - Sx*S0`` (never negative) and ``Nb = Sxx*S0 - Sx*Sxy`` (signed). Both results are in units of 2^-8
fine LSB:

* ``P = floor(Na * 256 / D)``, unsigned 36 bits. The slope is below 2^28 fine LSB per edge.
* ``B = floor(Nb * 256 / D)``, rounded toward minus infinity, signed 38 bits.

The least-squares slope of strictly rising times is at least 1 fine LSB, so ``P >= 256``. ``N < 2`` would make ``D``
zero, which is why such pulses skip the solve.

Reciprocal
----------

``L`` is the bit length of ``P`` (9 to 36). The mantissa ``m`` is ``P >> (L-24)`` for ``L >= 24``, else
``P << (24-L)``, so ``2^23 <= m < 2^24``. ``Rcp = floor(2^47 / m)`` lies in ``(2^23, 2^24]`` and takes 25 bits.

Residual fraction
-----------------

Replay forms, for ``i = 0`` to ``N-1``, the fit ``F_i = B + i*P`` (incremental, signed 48 bits) and
``Rr_i = t_i*256 - F_i`` (signed 48 bits). The fraction ``f_i`` is the residual in units of 1/512 period:

* If ``Rr_i < -2^L`` or ``Rr_i >= 2^L``, ``f_i`` is -255 for a negative and 255 for a positive residual.
* Otherwise ``Rs = (Rr_i << (36-L)) >>> 12`` (arithmetic, so a floor), which fits 25 bits signed because
  ``|Rr_i| < 2^L``. Then ``f_i = (Rs * Rcp + 2^37) >>> 38``, clamped to -255 to 255.

Since ``P`` is about ``m * 2^(L-24)`` and ``Rcp`` about ``2^47 / m``, the product is ``512 * Rr_i / P`` rounded half
up.

The width of ``f`` follows from ``res_sq``. A bin holds at most 65,536 edges (16 positions a bin times 4,096 pulses).
A 32-bit ``res_sq`` stays exact only if ``f^2 * 65,536 < 2^32``, so ``|f| <= 255``, and 256 would already overflow.
``f`` is therefore signed 9 bits, limited to plus or minus 255, which covers half a period each way at 0.70 degrees a
step. Residuals beyond half a period are clamped.

Bank words
----------

A fully covered bin at bin width 16 receives 65,536 samples and edges in a 4,096-pulse run. The fields are wide
enough for that, so no adder needs saturation and no field wraps.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - field
     - width
     - worst case
   * - ``sample_count``
     - 17
     - 65,536 = 2^16, one more than 16 bits hold
   * - ``edge_count``
     - 17
     - 65,536
   * - ``env_sum``
     - 24
     - 255 x 65,536 = 16,711,680
   * - ``env_sq``
     - 32
     - 255^2 x 65,536 = 4,261,478,400
   * - ``res_sum``
     - 32, signed
     - plus or minus 255 x 65,536, 25 bits used
   * - ``res_sq``
     - 32
     - 255^2 x 65,536, as ``env_sq``

The low 16 bits of both counts fill the ``count`` word. Their top bits go into the spare top byte of ``env_sum``,
which the same live stream updates in the same cycle. The word layouts are in the interface notes.

Record
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - bits
     - field
     - value
   * - 63:44
     - start
     - sample number of ``s``, 20 bits, wrapping
   * - 43:32
     - width
     - ``e - s`` in samples, saturating at 4,095
   * - 31:8
     - period
     - ``min((P + 8) >> 4, 2^24 - 1)`` in 1/16 fine LSB (0.153 ps), 0 for ``N < 2``
   * - 7:0
     - peak
     - largest envelope of the pulse

The record has 24 bits for the 36-bit period. We keep 4 fractional bits and round half up. Periods above
2^20 fine LSB (256 samples, 2.56 us) saturate.

Rounding
--------

* ``P``, ``Rcp`` and ``Rs`` are floors, and ``B`` is a floor toward minus infinity.
* ``f`` and the record period round half up, and ``f`` is clamped.
* The record width saturates and the start wraps.

Budgets
=======

Gate latency
------------

``gate_out`` must be valid at its pad within 9 ``clk`` cycles (75 ns) of the ``fe_clk`` edge that captures the sample
completing the minimum width. The testbench measures it at the port and adds the 20 ns pad allowance.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - worst time after capture
   * - FIFO entry and Gray pointer written on the capture edge
     - 0
   * - pointer at the first synchronizer stage, with the ``fe_clk`` to ``clk`` insertion difference
     - 2.0 ns
   * - first synchronizer stage, with one cycle for metastability
     - 18.7 ns
   * - second synchronizer stage
     - 27.0 ns
   * - FIFO read register
     - 35.3 ns
   * - compare, width count and gate register
     - 43.7 ns
   * - ``gate_out_q``
     - 52.0 ns
   * - valid at the pad, 20 ns after the ``clk`` pad edge
     - 72.0 ns

This leaves 3 ns below the limit. The pointer's flight is bounded at 2.0 ns from its ``fe_clk`` flop to the first
synchronizer flop, with the clock latencies of both trees counted (``set_max_delay`` without
``-ignore_clock_latency``), so a lead of the ``fe_clk`` tree over the ``clk`` tree counts against it. The general
crossing bound of one ``clk`` period ignores latencies and would allow 78.3 ns. The bench runs without delays and reads
8 cycles, so the pointer's row rests on the constraints and the sign-off timing report.

Finish
------

The specification allows ``N + 40`` cycles from the fall of ``gate_out`` to the rise of ``sts_done`` for a pulse of
``N`` edges, with 4 quotient bits per solver cycle. We take it, at every detector setting, for a pulse that is alone
in the finish queue, which means that every earlier pulse has raised its ``sts_done`` by the time this pulse's
gate closes. A pulse finishes when both of its streams are done, so the finish follows the later of two paths. We
plan each for at least 3 cycles of margin, since the figure is taken at the ports and includes the output
registers.

A pulse that closes while an earlier one is still in the queue waits for it, because there is one solver and
pulses finish in gate-close order, which keeps records in order. Its bound counts from the later of its own gate
close and the earlier pulse's ``sts_done`` rise: it raises ``sts_done`` within ``N + 40`` cycles of that. The
``sts_done`` spacing (4 cycles high, at least 4 low) is inside this bound, since a second finish that comes within
8 cycles of the first is shown at most 7 cycles late. No setting lets a queued pulse meet ``N + 40`` from its own
close in general: a pulse of 0 edges behind a 64-edge pulse waits for that pulse's solve and replay.

The replay path holds for pulses with two or more edges:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles
   * - internal gate close to ``fit_start`` (pulse at the head of the queue, solver free)
     - 2
   * - ``fit_start`` to the last residual (sums closed, solve, replay fill, then one edge a cycle)
     - N + 30
   * - last residual through the bank update
     - 3
   * - finish to ``sts_done`` at the output register
     - 2
   * - less the cycle of ``gate_out_q`` after the internal gate
     - -1
   * - total
     - N + 36

The live path holds for every pulse. Its tail is set by ``D`` at the close, which is largest for a pulse of exactly
``W`` samples, since the stream has had no idle cycle to catch up in:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles
   * - internal gate close to the last live sample at the tap, ``D + 1`` with ``D = H + W - 1``
     - H + W
   * - last live sample through the bank update, and the finish queue's wait for it
     - 5
   * - finish to ``sts_done`` at the output register
     - 2
   * - less the cycle of ``gate_out_q`` after the internal gate
     - -1
   * - total, worst at ``W = 16`` and ``H = 15``
     - 37

The live tail does not depend on ``N``, so the worst case is a pulse with no edges at ``W = 16`` and ``H = 15``: 37
cycles against 40. A tagged pulse with a single edge sends its count correction (see Edges) in the cycle after its
last live sample and takes 38 cycles against its 41. The tail drains ``D`` in every cycle without a sample, and at
most five cycles in six carry one, so ``D`` is below 30 when the stream is done and the correction never waits. A
pulse that follows at once is held back by that one cycle. Pulses with two or more edges have the replay path's 4
cycles of margin or more. The floor of the
live tail is ``H + W`` samples, which the stream can take no faster than one a cycle because each bank has one
update per cycle.

Release 1.0 took the tail only at the 100 MHz sample rate, about ``(H + W + 1) x 1.2 + 5`` cycles. A pulse with up
to 3 edges at ``W = 16`` and ``H = 15`` finished 43 cycles after its gate closed, up to 3 cycles over the limit. The
testbench had measured the finish only at the workload's ``W = 4`` and ``H = 4``.

At the peak load (64-edge pulses one microsecond apart), a pulse finishes in 100 cycles, below the limit of 104 and
within its 120-cycle slot. The testbench measured 99 cycles in run 001. A set is then busy for the pulse's 77 cycles
plus 100, about 1.5 us, so two sets serve pulses that start every microsecond. A 512-edge pulse holds its set for
about 10 us, and pulses that find no free set in that time are dropped and counted.

``QUOTIENT_BITS`` stays at 4. At 3 the solver takes 5 more cycles a pulse, which would bring the measured finish to
the limit with no margin left.

Cycle time
----------

At the slow corner (1.08 V, 125 C) with 3% uncertainty, 8.08 ns remain for a path, less 5% OCV. The long paths are:

* the SRAM read into its pin register (clock to ``DOUT`` 6.4 to 6.6 ns), which is why ``DOUT`` feeds only a register
* the bank update from ``dout_q`` through the 32-bit add and the forwarding mux to ``DIN``, fixed at one cycle
* the divider step, built in carry-save or parallel-compare form, since four carry-propagate subtractions take about
  11 ns
* the residual multiply, which is pipelined

SRAM clock pins are scheduled about 0.7 ns ahead of the flops around them. That pays the macros' input hold of up to
1.03 ns and gives the read path the same margin, while the write side has room because ``DIN`` setup is negative.

Floorplan
=========

Core and die
------------

The core is square and sized for 56% utilization of macros plus standard cells. Up to the RTL freeze the floorplan
script derived it from the synthesized netlist. Since the freeze it keeps the frozen outline, and stops when a netlist
no longer fits it. The frozen figures come from the netlist of run 003:

* Macros: 2 x (416.64 x 191.34) + 5 x (685.49 x 219.77) + 784.48 x 191.34 um = 1.063 mm2.
* Standard cells: 0.509 mm2 as synthesized, plus the scan flops that replace the plain ones, plus 10% for the clock
  tree and repair (measured in run 002), 0.637 mm2 in all.
* Core side for 56%: sqrt(1.700 mm2 / 0.56) = 1,742.1 um. The macro rows alone need 1,680 um (the widest row plus
  two columns of at least 100 um), so utilization sets the side.
* Rounded up to whole rows (3.78 um) and sites (0.48 um), the core is 1,742.40 um wide and 1,742.58 um high.

From the die edge inward, the pad ring takes the seal ring (36.4 um), 25 um from the seal ring to the bond pads, the
70 um bond pads on the pads' outer edge, the 180 um pads and 40 um for the supply ring. That is 351.4 um, rounded up
to 362.88 um so that the core corner falls on both the track grid and the row grid. The die is 1,742.58 + 2 x 362.88
= 2,468.34 um square, 6.093 mm2, inside the specification's outline of 6.12 mm2 (a 2,473 um square).

Each side has 1,845 um between the 180 um corner cells, room for 23 pads of 80 um. The fullest sides (west and
south, with the front-end bus, the clock, reset and test pins and their supply pads) need 18, so the core sets the die
and the pads do not. Placed in run 001, the core is 53.6% full, or 56.6% with the allowance for the tree and repair.

Macro rows
----------

Each SRAM has its signal pins on Metal2 along the edge at y = 0, and blocks Metal1 to Metal4 over its whole
area. R0 puts the pins on the bottom edge and MX on the top edge. The eight strips stand in four rows with their pin
edges facing the channel they serve:

.. list-table::
   :header-rows: 1
   :widths: 22 12 40 26

   * - row, from the south
     - orientation
     - macros
     - pins face
   * - south edge
     - MX
     - ``u_edge0``, ``u_edge1``, centred
     - channel A
   * - middle, lower
     - R0
     - ``u_bank_res_sum``, ``u_bank_res_sq``
     - channel A
   * - middle, upper
     - MX
     - ``u_bank_count``, ``u_ring`` at the east end
     - channel B
   * - north edge
     - R0
     - ``u_bank_env_sum``, ``u_bank_env_sq``
     - channel B

The floorplan check (``flow/check_floorplan.py``) tests which way each pin edge faces, not only the orientation
name.

Channels
--------

The rows take 191.34 + 3 x 219.77 = 850.65 um of the core height. The middle rows stand back to back with a 6 um
gap, which leaves 1,769.04 - 850.65 - 6 = 912.4 um, or 456.2 um for each channel. Row positions are then snapped to
whole cell rows.

* Channel A holds the FIFO at its west end (next to the front-end pads of the west edge and the south-west corner),
  then the detector, edge store, regression, solver, replay and the residual bank pipelines. The south row is 913 um
  wide, with an 80 um passage between the two edge SRAMs for nets to the south pads, so channel A also takes the
  428 um on either side of it.
* Channel B holds the live bank pipelines, the ring logic and record port toward the east pads, and the SPI port,
  register file and status outputs toward the north-east. The north row leaves room at its east end for the SPI and
  status pads.

Each bank pipeline sits against its own macro's pin edge, so the one-cycle update reaches the macro's pins.

Columns
-------

Nothing crosses a strip from north to south. Metal1 to Metal4 are blocked over it and Metal5 runs east to west,
along it. The only ways between the channels are the two columns at the ends of the middle rows. The upper row is
1,479.97 um long with the 10 um between its macros, so each column is (1,769.28 - 1,479.97) / 2 = 144.7 um wide, or
134.7 um inside the 10 um halo, and 446.6 um long. Each data bus through a column has a register at each end, so the
crossing gets a whole cycle.

A column offers 280 vertical tracks on each of Metal2 and Metal4 (0.48 um pitch). The global router holds back 60% of
Metal2 and 15% of Metal4 for pin access, vias and the power stacks, which leaves 112 and 238 tracks. We plan to fill
at most half of them, about 175 signals per column. A partial placement blockage keeps the columns' cell density at
40%, so buffers and the end registers fit without taking the tracks. The signals were allotted to the columns as
follows:

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14

   * - signals
     - width
     - west
     - east
   * - live stream (valid, bin, envelope, edge flag)
     - 19
     - 19
     -
   * - configuration, tag enable, clear control and address
     - 39
     - 39
     -
   * - resets (``rst_core_n``, ``rst_dp_n``, ``rst_fe_n``) and the ``clk`` trunk
     - 4
     - 4
     -
   * - scan chains, ``scan_en``, ``test_mode``
     - 18
     - 9
     - 9
   * - BIST command and fail flags
     - 20
     - 10
     - 10
   * - records at finish (fields and write strobe)
     - 65
     -
     - 65
   * - residual bank read-out (request, select, address, data, valid)
     - 46
     -
     - 46
   * - pulse events to the register file
     - 4
     -
     - 4
   * - ``gate_out`` to the north pad
     - 1
     -
     - 1
   * - total
     - 216
     - 81
     - 135

Both columns stay within the 175 planned. The global route of run 001 had no overflow. It counted at most 101 nets
across one cut of the west column and 74 across the east, so more signals take the west column than allotted, and
the fullest layer (Metal2 in the west column) uses 35% of its remaining tracks.

Pads
----

There are 63 pads: 43 signals, six core supply pairs (two north, two south, one east, one west) and four I/O supply
pairs (one per side). The front-end bus is on the west edge and wraps onto the south, the record port is on the
east, SPI and status are on the north, and clock, reset and test pins are on the south. The pin order, with supply
pads spread between signal pads, is written in the floorplan script. The pad list is in the interface notes.

Every output pad is a 16 mA pad into the board's 5 pF, about 3.6 ns at the slow corner, and its ``c2p`` input
loads its driver with 37 fF. The cell that drives ``c2p`` therefore stands at the free site nearest to the pin, over
a net of its own that repair leaves alone:

* A flop that drives a pad (``gate_out``, ``sts_done``, ``sts_err``, ``spi_miso``) is moved there at its strongest
  size, ``sg13g2_sdfrbpq_2``. A buffer beside it takes any other loads of its output and the scan chain.
* Logic that drives a pad (the record port's output muxes of ``rec_data`` and ``rec_valid``) gets a
  ``sg13g2_buf_4`` of its own at the pad. The record flops stay together near the port, since they share two
  hand-scheduled clock inverters (Clock tree).
* ``rec_clk`` keeps the forward buffer that the clock tree stage gives its divider.
* The ``spi_miso`` flop takes the ``spi_sck`` test mux along, and a placement region holds the rest of the SPI
  target to a 300 um square at the north-east corner of the core, behind the SPI pads. The ``spi_sck`` tree below
  the mux then stays short, and the flop can be clocked from it at a set lead (Clock tree).

The record pads and ``spi_miso`` sit below free core rows, so their cells stand 60 to 70 um from ``c2p``. The
status and gate pads lie above the north macro row, and their flops stand below it, 300 um away. Each strip of a
crossing column's blockage stops 10 um short of the core edge to leave room for them.

Power grid
==========

Six core supply pairs feed a ring on TopMetal1 and TopMetal2 in the 40 um between the core and the pads. TopMetal1
vertical and TopMetal2 horizontal straps cover the core. Metal5 straps run only over the macro rows, where they cross
the macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` stripes on Metal4. Standard-cell rails on Metal1 reach TopMetal1
through via stacks where they cross a TopMetal1 strap.

Peak power
----------

The peak load is back-to-back pulses with an edge every sample, all banks updating and records streaming. A bottom-up
estimate gives about 85 mW:

.. list-table::
   :header-rows: 1
   :widths: 64 16

   * - consumer
     - mW
   * - three live banks, read and write at 100 MHz (78.3 pJ an update)
     - 23.5
   * - two residual banks, read and write every cycle during replay
     - 18.8
   * - edge SRAMs, one writing at 100 MHz while the other is read at 120 MHz
     - 8.5
   * - record ring
     - 1.1
   * - standard cells, clock tree included (estimated for 6,000 flops and 25,000 gates)
     - 33

The SRAM figures use the access energies of the macros' typical Liberty. We size the grid for 150 mW, well above this
estimate, until the workload's power analysis measures the peak. Both figures are the plan's estimates. Run 001 has
fewer flops (4,896) and more cells (33,504) than the estimate, and the grid keeps its 150 mW until the power analysis
has run.

Electromigration and static drop are judged at 1.25 times peak power, 188 mW, which is 156 mA per rail at 1.2 V.

Sizing
------

Each strap, via and pad connection stays under 70% of the DC limits in the technology LEF (mA per um of width, or
per cut). The drop budget is 2% per rail at 1.25 times peak power (24 mV). We split it as 9 mV for pads and ring,
6 mV for the core mesh, 4 mV for Metal5, via stacks and rails, and 5 mV of margin. Static drop scales with current,
so the static drop that sign-off measures at peak power is then at most 1.6%.

.. list-table::
   :header-rows: 1
   :widths: 20 24 18 38

   * - item
     - worst current
     - limit at 70%
     - choice and check
   * - pad connection
     - 52 mA (twice a pair's mean share of 26 mA)
     - 10.5 mA/um (TopMetal1)
     - a 20 um strap from each core supply pad to its ring, VDD from the pad's TopMetal2 pin and VSS from its
       TopMetal1 rail. It carries 210 mA at the limit
   * - ring
     - 78 mA (half the total on one side)
     - 10.5 and 11.2 mA/um
     - 12 um on each layer, either of which carries it alone. A 450 um run between feeds drops 8.4 mV at twice
       the mean pad current
   * - core straps
     - 4.3 mA per strap end (18 straps, fed at both ends)
     - 47 mA at 4.5 um
     - 4.5 um wide, one of each net every 100 um on both layers. As a sheet that is about 0.4 ohm per square, which
       drops 4.5 mV at the core's centre
   * - Metal5 over macros
     - 9.8 mA per bank macro, five straps per net
     - 1.4 mA/um, 3.4 mA at 2.4 um
     - 2.4 um, one pair every 40 um, so each macro's supply stripes are crossed by at least five straps of each
       net. 2 mA each, under 1 mV
   * - TopVia1 at a crossing
     - 2 mA
     - 0.98 mA a cut
     - about 10 cuts where a 2.4 um Metal5 strap crosses a 4.5 um strap
   * - rails and stacks
     - under 0.1 mA per stack
     - 0.31 mA (0.44 um rail), 0.28 mA a cut
     - stacks two cuts wide every 100 um, under 0.5 mV along a rail in the densest logic

Electromigration and drop leave margin everywhere, so routing sets the pitches:

* A stack two cuts wide blocks 4 of the 208 vertical Metal2 and Metal4 tracks under each 100 um of strap, about 2%.
* The Metal5 straps over a bank row take about 75 of its 523 horizontal tracks. The rest carry signals along the
  strips.
* Core straps of 4.5 um stay below TopMetal2's 5 um wide-line class, so the normal 2 um spacing holds for them. The
  12 um rings are in that class and run side by side along whole edges, so they stand 5 um apart.

Test
====

Testbench
---------

The testbench ``pfp_tb`` drives the chip at its pins and has twelve runs, each chosen by a plusarg. Runs that name
model cases (``tests/cases``) compare every bank word and record with the Python model. In every functional run the
bench also follows the detector on the captured samples and checks the order and latency of each ``gate_out`` change,
the stretching of ``sts_done`` and ``sts_err``, and the phase of the record outputs against ``rec_clk``. It follows
every gated pulse to its ``sts_done`` rise, holds each pulse alone in the finish queue to ``N + 40`` cycles and each
queued pulse to its own bound (Finish), and prints the worst margins as ``finish_margin_cycles`` and
``queued_finish_margin_cycles``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run
     - content
   * - ``+test=workload``
     - peak load (``workload``: 40 pulses of 64 edges, one a microsecond), with the figures ``gate_latency_cycles``,
       ``finish_cycles`` and ``lost_pulses``
   * - ``+test=detect``
     - ``basic``, ``spikes`` and ``pretrig``: thresholds, minimum width, discarded candidates, pre-trigger clipped at
       the previous pulse, edges ahead of the opening sample. With ``+finish`` (release 1.1 and later) it also sends
       isolated pulses over the corners of W (1, 16), H (0, 15), bin width (1, 16), N (0 to 3, 64) and tagging, a
       512-edge pulse, and the queued pairs of the ECO 1 review. With ``+one_edge_tail`` (release 1.1 and later) it
       sends 15 one-edge pulses at W = 16, H = 15, each followed at once by a pulse, at every sample phase
   * - ``+test=binw``
     - ``binw2``, ``binw4``, ``binw8`` and ``binw16``: long pulses with an edge in every sample, so the bank
       forwarding sees the stream at its full rate
   * - ``+test=short``
     - ``short1`` to ``short4`` and ``edges``: minimum widths 1 to 4 with one-sample gaps, pulses with 0, 1, 2, 512
       and 600 edges, pulses dropped behind a long pulse. With ``+one_edge`` (release 1.1 and later) also
       ``one_edge``: a one-edge pulse whose edge lands in the bin of a replayed edge, bin 0 read by name
   * - ``+test=full``
     - ``full``: a 4,096-pulse run at bin width 16 that fills bin 0 to its largest count
   * - ``+test=resets``
     - ``rst_n`` and soft reset at many offsets in traffic, ``rst_n`` across an SPI write, frames cut at every bit,
       the resets together, then ``basic``
   * - ``+test=spi``
     - reset values, a frame that starts with the ``rst_n`` release, read-back, unmapped and read-only addresses,
       back-to-back frames, ``spi_sck`` from 8.2 to 25 MHz, bank reads refused during a clear and a run
   * - ``+test=runctl``
     - one-pulse runs, a run started and ended in traffic, ``RUN_PULSES`` = 0, an abort by soft reset, a short
       pulse behind a long one
   * - ``+test=recport``
     - records held while the port is disabled, back-to-back records, a disable during a record, a full ring
   * - ``+test=status``
     - two finishes in one ``sts_done`` stretch, a dropped echo and its ``sts_err``, ``err_clear`` around a drop
   * - ``+test=bist``
     - the memory BIST passes, with ``rst_n`` released at four phases of ``clk``
   * - ``+test=bist_fault +fault=u_ring``
     - the memory BIST fails with a stuck bit in ``u_ring``

No bench run reads a bank during soft reset, checks the ``MEN`` spacing around ``BIST_EN``, or reaches an edge past
position 65,535 or a saturated record period. The model's own tests cover the edge limit.

Scan
----

Every flop is a scan flop. There are eight balanced chains, swapped in after the floorplan and stitched by location
after global placement. Each chain takes the flops of a clock tree together, and the few falling-edge flops stand
near the end of the last chain. The flow wires the ``fe_env`` pad outputs to the first flop of each chain. The
outputs of eight kept buffer cells (``scan_tap``) are rewired to the chains' last flops and drive ``rec_data`` while
shifting. No chain ends on the first stage of a synchronizer.

The scan-shift simulation (``check-scan-shift``) shifts every chain of the stitched netlist from ``fe_env`` to
``rec_data``. In run 001 all eight chains pass, with 611 to 612 shift cycles.

Memory BIST
-----------

``mbist`` runs in bist mode after ``rst_n`` is released. On each port of each SRAM (one port on each single-port
macro, port A then port B on each bank) it applies March C- with all-zero and all-one words::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

It then runs the power-of-two address pass described in "Real-time fault detection for small computers" (section
"Core memory"), which finds stuck address lines. ``X`` is ``0x5555...`` of the word width:

* write ``X`` to address 0 and read it back, then write ``~X`` and read it back, then write ``X`` again
* write ``~X`` to addresses 1, 2, 4 and so on up to 256
* read address 0, which must still hold ``X``

A port takes 10 x 512 + 15 operations. The 13 ports run in two groups, first the three single-port macros with
port A of every bank, then port B of every bank, so the BIST is done about 10,300 cycles (86 us) after the release.
``MEN`` and ``BIST_MEN`` are 0 in the cycle before and the cycle after each ``BIST_EN`` change. A mismatch sets the
fail flag at once and it stays set. In func mode the BIST is idle and all ``BIST_EN`` inputs are 0.

The sequencer leaves reset through its own two-flop synchronizer, so all its flops start on the same ``clk`` edge at
speed. Bist mode never bypasses that synchronizer. While shifting, ``scan_en`` bypasses it, because scan data passing
through its two flops would otherwise reset the sequencer in the middle of a shift. Run 001 found six of the eight
chains broken that way before the bypass was added.

``check-bist`` repeats the bench's BIST runs on the final netlist, with a stuck bit planted in ``u_edge0``, ``u_ring``
and ``u_bank_res_sq`` in turn. On the final netlist of run 006 every run passes, and the BIST takes 10,288 to
10,289 ``clk`` cycles from the ``rst_n`` release, 85.7 us at 120 MHz.

133 MHz grade
=============

The faster grade ``pfp_chip_133`` is the chip of release 1.1 (ECO 1 included) closed at a 7.5 ns ``clk``
(133.3 MHz) at the slow corner. It keeps the die, the pad ring, the pad positions and the pin order of release 1.1,
so it fits the same package and board, and it is laid out anew from a synthesis at 7.5 ns. Its RTL is the frozen RTL
with ``eco/eco1.patch`` and then ``grade133/rtl.patch``, which ``make`` applies to a copy. The grade's patch holds the
changes listed below under RTL, each with the path report that is its reason, and the grade's design file, which
gives ``clk`` 7.5 ns so that every bench run, mutant, coverage run and the power workload simulate the grade's own
rhythm. The testbench is release 1.1's, unchanged. Every result stays in ``clk`` cycles.

Clocks and constraints
----------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - 120 MHz grade
     - 133 MHz grade
   * - ``clk`` period, setup uncertainty (func, bist)
     - 8.333 ns, 0.25 ns
     - 7.5 ns, 0.225 ns
   * - ``rec_clk`` period, setup uncertainty
     - 16.667 ns, 0.5 ns
     - 15.0 ns, 0.45 ns
   * - gate and status output delay (``period - 20``)
     - -11.667 ns
     - -12.5 ns
   * - tester budget in bist mode, 20% of the period
     - 1.667 ns
     - 1.5 ns
   * - crossing bound, one core period
     - 8.333 ns
     - 7.5 ns
   * - Gray write pointer to its first synchronizer stage, clock latencies counted
     - 2.0 ns
     - 2.0 ns
   * - ``rst_n`` to every flop, from the pin
     - 8.333 ns
     - 7.5 ns

``fe_clk``, ``spi_sck``, the front-end and SPI budgets, the record port's 7.5 ns and scan shift at 20 MHz are those of
release 1.1. The grade's constraints are ``constraints/*_133.sdc``, with ``common.sdc`` and ``shift.sdc`` shared, and
``flow/settings_133.tcl`` points the layout at them.

At 7.5 ns a sample arrives every 1.33 ``clk`` cycles, so one cycle in four has no new sample instead of one in six.
The bank forwarding keeps its last writes valid across idle cycles of any number, and the live stream of ECO 1 takes
one backlog sample in each idle cycle, so both work unchanged.

Cycle budget
------------

At the slow corner a ``clk`` path has 7.5 - 0.225 = 7.275 ns, less 5% OCV on data and clock. Release 1.1 passed with
+0.235 ns at 8.333 ns. A full-cycle ``clk`` path loses 0.833 ns and gets 0.025 ns back from the uncertainty, so to
first order every such path with less than 0.81 ns of slack there fails here, while half-cycle, port and tester paths
move by other amounts. Run 008 times the
routed database of release 1.1 at the grade's constraints (``runs/008-release-1.1-at-7.5ns.rst``). In func and bist
mode at the slow corner it misses on four classes only:

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 10 32

   * - class
     - WNS (ns)
     - TNS (ns)
     - failing
     - worst path
   * - solver numerator (8 x 54 bit product and 63-bit sum)
     - -0.180
     - -2.515
     - 23
     - ``coef_s1_q`` to ``numerator_q``
   * - detector, first bin of a pulse (``first_bin``)
     - -0.112
     - -0.863
     - 12
     - ``binw_m1`` to ``job_bin0``
   * - ``rst_n`` to the flops in bist mode (recovery)
     - -0.532
     - -14.61
     - 81
     - ``rst_n`` to ``reg_file.rdata_q``
   * - ``spi_miso`` in bist mode
     - -0.520
     - -0.520
     - 1
     - ``miso_q`` to ``spi_miso``

The classes that the plan had expected to bind all pass there: the SRAM read into its register (+0.068 ns), the bank
update into the SRAM pins (+0.041 ns), the bank update registers (+0.215 ns), the divider step (+0.445 ns), the
residual multiply (+0.197 ns) and the crossings (+1.479 ns). Hold at the fast corner is at +0.126 ns in every mode.

SRAM read and write
-------------------

The macros' clock to ``DOUT`` is 6.3 to 6.9 ns at the slow corner, 7.0 ns on the worst bank with the 5% derate. The
read register's setup (0.52 ns for the scan flop) and the uncertainty leave 7.5 - 0.225 - 0.52 = 6.76 ns from the
register's clock edge, so the read path closes only because the SRAM clock pins are clocked early. In run 008 a bank's
clock pin is reached 1.04 ns after the ``clk`` pad edge and its read register 2.14 ns after it, a lead of 1.1 ns, and
the worst read has +0.068 ns.

That lead is taken from the write side. Address, ``DIN`` and enables must be at the pins before the early edge, with
the macro's ``DIN`` setup. The bank update has the least room: ``dout_q`` and the same-bin compare, the 32-bit
saturating add, the forwarding mux and the wire to ``DIN`` a macro away, in one cycle less the lead. In run 008 it has
+0.041 ns, so at that layout's figures read and write both hold only for a lead of about 1.03 to 1.14 ns (G6).

The tree stage aims each SRAM's clock 0.7 ns ahead of the registers around it by its own estimate, as in release 1.1,
and the extracted lead comes out near 1.1 ns. The grade's synthesis at 7.5 ns shortened the write side, so the window
is wide in the grade's own layout: in run 010 the read has +0.265 ns and the bank update into ``DIN`` +0.695 ns. We
keep the schedule, since any shift of the lead moves slack from one side to the other. Hold into the SRAM pins is
+0.14 ns or more at the fast corner with the 0.1 ns hold margin of the flow. Sign-off's slack check includes the
macros' minimum period and pulse width at 7.5 ns.

Solver
------

The divider step stays at 4 quotient bits a cycle (G2): 3 bits would take 5 more cycles per pulse, which puts the
replay path at ``N + 41``. Run 008 shows that the step itself is not the binding path. The worst step register has
+0.445 ns at 7.5 ns in the routed database of release 1.1. The solver's worst path is the numerator engine, an
8 x 54 bit partial product added into a 63-bit sum in one cycle, at -0.180 ns. The grade's synthesis and layout are
aimed at 7.5 ns, which the 120 MHz layout never was, and the numerator closes there without an RTL change: +0.269 ns
in run 009 and +0.470 ns in run 010. Pipelining it would have cost the replay path a cycle of its 4 of margin.

Gate latency
------------

The pad allowance of 20 ns is absolute, so the chain of the gate latency budget has 2.5 ns less margin than at
120 MHz. The FIFO's Gray pointer is bounded at 2.0 ns from its ``fe_clk`` flop to the first synchronizer flop, with the
clock latencies of both trees counted (``set_max_delay`` without ``-ignore_clock_latency``), so a pointer written at
the capture edge is seen by the first ``clk`` edge more than 2.0 ns later.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - worst time after capture
   * - FIFO entry and Gray pointer written on the capture edge
     - 0
   * - pointer at the first synchronizer stage, with the ``fe_clk`` to ``clk`` insertion difference (G3)
     - 2.0 ns
   * - first synchronizer stage, with one cycle for metastability
     - 17.0 ns
   * - second synchronizer stage
     - 24.5 ns
   * - FIFO read register
     - 32.0 ns
   * - compare, width count and gate register
     - 39.5 ns
   * - ``gate_out_q``
     - 47.0 ns
   * - valid at the pad, 20 ns after the ``clk`` pad edge
     - 67.0 ns

The limit is 9 cycles, 67.5 ns. The bench runs without delays and reads 8 cycles, so this row rests on the constraints
and the timing report. In run 008 the pointer's path has +1.479 ns against the 2.0 ns bound.

Finish
------

The finish budgets count ``clk`` cycles and do not depend on the period (Finish). The live tail is taken at one
sample a cycle. A sample comes every 1.33 cycles at 7.5 ns, against 1.2 at 120 MHz, so one cycle in four is idle
and the live stream drains its backlog faster during a pulse. Its worst tail is still ``H + W`` samples after the
close, 37 cycles by the Finish table at ``W = 16``, ``H = 15``, when the opening and closing samples are read in
consecutive cycles (G7).

The grade's bench at 7.5 ns reads a worst margin of 4 cycles for a pulse alone in the queue (its finish corners, run
``+test=detect +finish``), 7 for a queued pulse, 98 cycles for the workload's 64-edge pulses (limit 104), 8 cycles of
gate latency and no lost pulse. The bench places the samples at one phase of ``clk`` in each run, so ``make
grade-finish-phases`` runs the finish corners again at twelve phases of ``fe_clk`` across a ``clk`` period. Every
phase reads a margin of 4.

SPI output in test mode
-----------------------

In bist mode ``spi_miso`` has the tester budget of 1.5 ns against ``clk``. The path from ``miso_q`` through the 16 mA
pad into 5 pF takes 6.29 ns from the ``clk`` pad edge in run 008, against 5.775 ns (G1). Port skew keeps the flop's
clock within 0.5 ns of the mean, and the pad alone takes 3.6 ns, so no placement closes it. The SPI port carries
nothing in test mode (``spi_cs_n`` is masked, and BIST results leave on ``sts_done`` and ``sts_err``), so the grade
drives ``spi_miso`` low while ``test_mode`` is 1. The path then leaves shift and bist mode, and the tree stage's early
clock for ``miso_q`` is kept only for the functional port skew. ``check-spi-miso`` holds ``spi_miso`` low through a
shift and a BIST run of the final netlist, and checks read data in func mode.

RTL
---

The grade's patch changes only what a path report of the grade asks for. Each change keeps every cycle target and the
function of release 1.1, and is entered in the review table.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - unit
     - change
     - reason
   * - ``spi_target``
     - ``spi_miso`` is ``miso_q`` and not ``test_mode``
     - G1, the bist-mode path of run 008 at -0.520 ns
   * - ``env_detect``
     - the pulse's first bin and its offset (``job_bin0``) come from a table of all 256 bin widths and positions,
       which the unchanged ``first_bin`` function fills when the RTL is read. The register and its cycle stay
     - G11, ``binw_m1`` to ``job_bin0`` at -0.112 ns in run 008 and -0.163 ns in the flow's report of run 009,
       through sixteen conditional subtractions. +1.4 ns in run 010

Reset in bist mode
------------------

In test mode the reset synchronizers are bypassed and ``rst_n`` reaches every flop from its pin, bounded at one
period. In run 008 the worst flop is reached 7.73 ns after the pin, through 37 cells of which four are hold delay
cells that the flow added for removal in shift mode. The grade's flow bounds the tree at 7.5 ns from the start, with
the same ``set_max_delay -ignore_clock_latency`` as sign-off, so the reset tree is built and repaired against the
same recovery check. The grade's first layout has +0.233 ns there.

Power and grid
--------------

Dynamic power scales with the clock, at most 11% above release 1.1's 61.4 mW at the workload's busy stretch. The
grid was sized for 150 mW and is unchanged. Release 1.1 measured 0.577% of static drop and 0.242 of the allowed
current density at 1.25 times its peak power. Scaled by 1.11, the grade expects about 0.64% against 2% and 0.27
against 1. Both are measured on the grade's own layout at 1.25 times the grade's peak power. Run 010 measured
64.6 mW, only 5% above release 1.1, since the pads and much of the SRAM energy follow the samples and not the clock,
with 0.621% (VDD) and 0.649% (VSS) of drop and 0.259 of the allowed current density.

Floorplan and clock tree
------------------------

The outline, macro rows, channels, columns, soft blockages, SPI bay and pad ring are those of release 1.1, and the
sign-off configuration holds the ports, pins and pin order to release 1.1's DEF (``[frozen]``). The synthesis at
7.5 ns fits the frozen core: placed at 54.8% in run 010, 56.7% with the planned 10% for the tree and repair, inside
the floorplan check's 56 +- 1% (G12). No path of the grade asked for a change of the floorplan.

The ``clk`` tree keeps its structure, the SRAM clock lead and the record port's hand-scheduled groups. Two things
change in the tree stage (``flow/settings_133.tcl``):

* The ``spi_miso`` flop gets no lead on the ``spi_sck`` tree, since its pad has no test-mode path. In run 009 that
  lead left its clock pin at 183 ps of slew at the typical corner, over sign-off's 150 ps.
* Each test clock mux is checked in bist mode: if the registers behind it come out later than the mean ``clk``
  arrival by more than 0.15 ns, its ``clk`` input is moved up the ``clk`` tree. In run 009 an ``spi_sck`` port
  register was 0.502 ns after the mean, over sign-off's 0.5 ns. In run 010 the registers behind both muxes are
  within 0.07 ns of the mean by the stage's estimate, so neither input moves, and the port skew passes.

Test
----

Scan shift stays at 20 MHz. The memory BIST runs at speed, so ``check-bist`` runs the bench's BIST runs on the final
netlist at 7.5 ns. The BIST takes the same number of cycles as in release 1.1, 10,287 from the ``rst_n`` release in
run 010, 77.15 us.

Low-power release
=================

The low-power release ``pfp_chip_lp`` is the 120 MHz chip of release 1.1 (ECO 1 included) with clock gates. It keeps
the die, pad ring, pad positions and pin order of release 1.1, the 8.333 ns ``clk``, every mode, clock, port budget
and cycle target, and the testbench. Its peak power on the workload (``test=workload``, 30 to 55 us, typical corner,
``func``) must be at most 54.0 mW, 12% below release 1.1's 61.43 mW. Its RTL is the frozen RTL with
``eco/eco1.patch`` and then ``lp/rtl.patch``, which ``make`` applies to a copy, and it is laid out anew from a
synthesis of that copy. Releases 1.0, 1.1 and 1.2 rebuild from the same checkout as before.

Where the power goes
--------------------

Run 012 measured release 1.1's final netlist with the sign-off command's power check:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - class
     - mW
     - what
   * - sequential
     - 25.15
     - 4,896 flops, mostly their clock pins
   * - macro
     - 18.13
     - eight SRAMs, fixed by the bank updates and edge accesses
   * - clock
     - 9.56
     - the clock trees
   * - pad
     - 5.65
     - outputs into 5 pF, mostly ``rec_clk``
   * - combinational
     - 2.93
     -
   * - total
     - 61.43
     -

The SRAM ports are idle at ``MEN``, ``WEN`` and ``REN`` low, which the Liberty puts at no energy, and the pads and
macros follow the function. The cut must come from the flops and the tree. Every flop of release 1.1 sees every edge
of its clock, and a flop draws about 5 uW at 120 MHz whether its data moves or not. The power of each unit is in
``runs/012-release-1.1-power.rst``, from ``checks/power_units.py``.

Savings by unit
---------------

The open cycles are those of each gate's enable in the window of the workload (2,999 ``clk`` cycles, 25 pulses),
counted on the release's RTL by ``checks/gate_activity.sv``. A closed flop saves its clock-pin power and the leaf of
the tree that drives it. We count 5 uW a flop, as the sign-off command counts an idle flop (run 012), and 2.6 uW for
each gate and each of its copies, whose clock pin switches every cycle, open or closed. The flop counts are those of
the synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 18 34 9 7 12 10 10

   * - unit
     - enable
     - flops
     - gates
     - open
     - saving, mW
     - cost, mW
   * - ``mbist``
     - ``test_mode`` or fewer than 15 idle cycles
     - 315
     - 1
     - 0%
     - 1.62
     - 0.21
   * - ``lsq_solver``
     - from ``fit_start`` to the end of the schedule
     - 389
     - 1
     - 21%
     - 1.59
     - 0.26
   * - dividers (2)
     - load or step
     - 428
     - 2
     - 8 and 15%
     - 1.95
     - 0.29
   * - SRAM read registers (13 ports)
     - a read of the port on the edge before
     - 448
     - 13
     - A 0%, B 53 to 57%, edge 26 to 28%, ring 1%
     - 1.76
     - 0.32
   * - ``reg_file``
     - the command toggle, a register operation, run and count events
     - 242
     - 5
     - 0 to 2%
     - 1.24
     - 0.17
   * - ``pulse_queue``
     - a close of the set, the period steps
     - 165
     - 3
     - 0 to 4%
     - 0.83
     - 0.12
   * - record ring and port
     - a ring read, a byte to send
     - 132
     - 2
     - 1% and 8%
     - 0.65
     - 0.09
   * - total
     -
     - 2,119
     - 27
     -
     - 9.64
     - 1.46

The cost counts each gate with its copies in the tree, one for every four flops (Clock tree). The flops behind the
gates save 9.6 mW less 1.5 mW for the gates and their copies, 8.2 mW against the 7.4 mW cut. The margin of 0.8 mW
covers flop power that follows the data and not the clock. The units that update with most samples of the busy stretch
(``env_detect``, ``regress_acc``, the bank pipelines, the sample FIFO) stay ungated, since their gates would be open
in most cycles. The replay unit was gated in the first layouts, with each pipeline stage's data loading only with a
valid word; it saved nothing (run 014: 3.34 mW against 3.26 mW), since its stages are open in 53 to 77% of the
cycles and the gate copies and the valid multiplexers cost what the flops saved, and its 280 multiplexers took 0.17%
of the core. It is ungated since. The sample FIFO's entries (``fe_clk``) stay ungated too, since gates behind the test
clock mux made the tree builder delay the whole ``clk`` tree (run 013).

The first gated layout (run 014) measured 53.38 mW, 8.05 mW below release 1.1: the flops fell by 9.5 mW and the clock
class rose by 1.5 mW with the copies. That was the go decision for the layout.

Gate structure
--------------

Every gate is an instance of ``clk_gate`` (``sg13g2_slgcp_1``, the kit's only gate with a test enable) in the unit
that owns its registers, and synthesis keeps it. The gate's latch samples the enable while ``clk`` is low, so an
enable is a flop output or shallow logic on flops, and the registers behind the gate load on the same edges as in
release 1.1. The RTL has one gate for each enable, 27 in all. The tree stage copies each gate
beside every group of up to four of its flops, so that a copy drives its flops directly, as a leaf buffer does
(fanout limit 8, clock-pin slew). Synchronizer flops, the FIFO's Gray write pointer, its entries and its binary
pointer, the gates' own enable flops and the ``rec_clk`` divider stay on the free clock.

The enable reaches the latch a whole cycle ahead of the edge that it controls, less the gate's lead over its flops.
At the slow corner a gate copy is about 0.25 ns ahead of its flops, so an enable path has
8.333 - 0.25 (uncertainty) - 0.1 (latch setup) - 0.25 = 7.7 ns, less 5% OCV. The enables are one to three levels of
logic on flops, except the solver's, which adds a 64-bit OR of the coefficients, and stand near their gates.

Test modes
----------

* ``shift``: ``scan_en`` is the gate's test enable, so every flop is clocked while shifting.
* ``bist``: the memory BIST's own registers are gated by ``test_mode`` or the idle count, so they are open throughout.
  Each SRAM read register is clocked after every read of its port, functional or through the BIST pins, so March C-
  reads the data of the edge before, as in release 1.1 (L1).
* Capture cycles with ``scan_en`` low follow the enables, which no test of this chip uses.

Reset rule
----------

Enables come from flops with a reset, so the four-state reset check sees a known gated clock. The SRAM read flags
leave reset at 1, so the first edge after reset loads the read registers as before. The soft reset clears the datapath
asynchronously through ``rst_dp_n`` and is in no enable (L4). Only the register file's own synchronous clears (soft
reset held in ``CTRL``) are.

Clock tree
----------

The first trial (run 013) let the tree builder build through the gates, with a buffer stage behind each. The
gated flops came 0.65 ns after their gate's clock pin, and the builder delayed every other leaf to match: the mean
``clk`` arrival rose from 2.24 ns (release 1.1) to 3.09 ns at the slow corner. That breaks the ``spi_miso`` tester
budget in bist mode, which needs the mean below about 2.6 ns, and adds hold buffers on every tester input.

Three more trials settled the tree (run 013):

* Gate copies beside groups of up to seven flops, with the sample FIFO's entries gated as well, still gave a mean of
  3.11 ns. The FIFO's gates sit behind the ``fe_clk`` test clock mux, whose branch the builder balances against the
  ``clk`` tree, so it delayed the whole tree. The FIFO entries are ungated since.
* The ``clk`` gates taken off the clock and hung back by schedule buffers, as the SRAM clocks are, left the free
  registers at 2.27 ns but spread the gated ones from 1.83 to 4.54 ns: the buffers found room only on nets up to
  1.6 mm away. A separate tree for the gates from the ``clk`` root put their flops 0.5 ns after the free ones.
* Gate copies beside groups of up to six flops, built into the one tree by the builder, put the mean at 2.556 ns,
  with the gated flops at 2.564 ns (2.50 to 2.68 ns), on the first RTL with 60 gates (run 014). On the RTL with one
  gate for each enable it came to 2.808 ns, and ``spi_miso`` missed its bist tester budget by 0.102 ns.
* Gate copies beside groups of up to four flops put the mean at 2.485 ns, with the gated flops at 2.489 ns (2.37 to
  2.61 ns). This is the release's tree.

The tree stage copies each gate beside every group of up to four of its flops, split by place (``flow/cts.tcl``,
``clock_gate_copies`` in ``flow/settings_lp.tcl``), and the builder balances the copies with the free registers. The
``spi_miso`` flop leads the mean by 0.33 ns instead of 0.25 ns, within the 0.5 ns of port skew, for its tester budget
in bist mode. The hand-scheduled clock pins (SRAM clocks, record port, test clock muxes) are never hung on a tree
net behind a gate: in the first layouts the record port's divider had been hung on a gated net, and ``rec_clk``
stopped, which only the gate-level runs showed. Clock-pin slew and fanout at each copy are judged by sign-off's
clocks check at the typical corner.

Placement
---------

The release keeps release 1.1's core, which the first synthesis sized for 56% utilization, and the floorplan check's
band of 56 +- 1% on its measure (macros plus placed cells with 10% more for the tree and repair). The gates, their
enables and ECO 2's registers put the placed cells near the top of the band, so two settings of
``flow/settings_lp.tcl`` keep them inside it:

* The synthesized netlist drives the constant SRAM pins from one tie net, and placement repair gives each of the
  1,087 pins a tie cell of its own (7,900 um2). Up to eight neighbouring pins of one macro, along its pin edge, share
  one tie cell at their middle instead (``tie_pins_per_cell``), 147 cells in all. The shared nets are kept out of
  later repairs, which would split them again. The fanout limit of 8 holds on them.
* Repair at placement aims at -0.10 ns of setup slack, so it stops short of paths that the tree stage and routing
  repair close anyway.

The release then places at 54.9% of the core, 56.9% with the growth (run 024). The compact release and the long-burst
derivative share their tie cells the same way.

Proofs and tests
----------------

* Each gate has a formal check on the RTL (``make check-gate-proofs``): in the design with every gate replaced by a
  wire, whenever the enable is low and the registers' asynchronous reset is inactive, every register behind the gate
  keeps its value across the edge. It runs with ``test_mode`` at 0 and at 1 and the SRAM models in place, and a
  narrowed enable must fail it. The same check without the reset assumption lists the gates whose registers a reset
  can clear while the gate is closed.
* The testbench, coverage and mutants run on the release's RTL. Enable mutants stuck at 1 change no function and are
  expected to survive; the gate proofs cover their other polarity.
* The final netlist is proved equal to the release's RTL, and a gate-level run with the extracted delays at the slow
  and fast corners shows the gates with real timing (reset, pulses and records, one SPI bank read, the first
  thousand BIST cycles).
* Scan shift through all eight chains, the four-state reset and the BIST on the final netlist (clean and with a
  planted stuck bit) run as for release 1.1.

Power grid
----------

Unchanged. Static drop and current density fall with the power, and are measured at 1.25 times the release's own
peak power.

Compact release
===============

The compact release ``pfp_chip_compact`` is the low-power release in a smaller die, for a lower die cost. Its RTL,
synthesis, clock gates, testbench, clocks, modes, port budgets and cycle targets are release 1.3's, and so is its peak
power goal of at most 54.0 mW on the workload. The die must be square and at most 5,480,000 um2, 10% below release
1.3's 6,092,700 um2. The 63 pads keep their types, edges and pin order. The die, the pad positions along each edge and
everything inside the pad ring are new. The layout runs from the low-power release's copy of the RTL with
``flow/settings_compact.tcl``, which takes ``flow/settings_lp.tcl`` first (``compact/compact.mk``). Releases 1.0 to
1.3 keep their outlines and rebuild as before.

Core and die
------------

The pad ring keeps release 1.3's margin of 362.88 um on each side (seal ring, bond pads, pads and supply ring, 351.4
um, rounded to the track and row grids), so the whole saving comes from the core. A core of at most 1,615.2 um fits
the goal. Rounded up to whole rows, as release 1.3 was, it would be 428 rows and a 2,343.60 um die of 5,492,461 um2,
over the goal, so the core rounds down:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.3
     - compact release
   * - core, rows by sites
     - 461 by 3,630
     - 427 by 3,363
   * - core, um
     - 1,742.40 x 1,742.58
     - 1,614.24 x 1,614.06
   * - core area
     - 3.036 mm2
     - 2.605 mm2
   * - die, square
     - 2,468.34 um, 6,092,702 um2
     - 2,340.00 um, 5,475,600 um2

The fullest edges (west and south) carry 18 pads of 80 um. The compact die leaves 1,717 um between the corner cells,
room for 21, so the core sets the die and the pads do not. The pad placer spreads each edge's pads evenly between its
corner cells in the pin order of release 1.3, on whole microns of the pad site: 94 um apart on the west and south
edges (101 um in release 1.3), 119 um on the east edge and 128 um on the north edge (run 016).

The floorplan check keeps its measure, macros plus placed cells with 10% more for the tree and repair, over the core.
Release 1.3's placed cells (0.607 mm2, run 014) and macros (1.063 mm2) come to 1.730 mm2 by that measure, 66.4% of
the compact core, so the check's band for this outline is centred there, 66.4 +- 1%. The outline goal replaces the
56% sizing of the specification for this release alone. The synthesized netlist with its scan flops and the same 10%
projects 65.3%.

Macro rows
----------

The four rows keep their orientations and the channels they face. In release 1.3 the middle upper row held
``u_bank_count`` and ``u_ring``, 1,479.97 um with the gap between them. In a 1,614 um core it would leave columns of
67 um, 57 um inside the halos, against 121 um in release 1.3, while the columns carry every net between the channels.
Each pair of two-port banks is 1,380.98 um, and a one-port 512 x 64 ring beside an edge SRAM would not reach the
edge store's channel. The ring therefore trades places with ``u_bank_env_sq``:

.. list-table::
   :header-rows: 1
   :widths: 22 12 40 26

   * - row, from the south
     - orientation
     - macros, west to east
     - pins face
   * - south edge
     - MX
     - ``u_edge0``, ``u_edge1``, centred, 80 um apart
     - channel A
   * - middle, lower
     - R0
     - ``u_bank_res_sum``, ``u_bank_res_sq``, centred
     - channel A
   * - middle, upper
     - MX
     - ``u_bank_count``, ``u_bank_env_sum``, centred
     - channel B
   * - north edge
     - R0
     - ``u_bank_env_sq``, ``u_ring``, from the west edge
     - channel B

Every unit keeps its channel. The ring stands at the east end of the north row, with the record port below it, and
its records at finish still come from channel A through the east column, as in release 1.3. The record pads spread
along the whole east edge, so only ``rec_data[6]``, ``rec_data[7]`` and ``rec_valid`` lie beside channel B. The ring
is 28 um lower than the banks, and stands against the core's top edge: the first compact floorplan left five rows
above it that only the bay reached, and the ``sts_err`` flop, which stands at the free site nearest its pad, was
placed there (run 016).

Channels and columns
--------------------

The rows take 850.65 um of the core height and the middle rows stand 6 um apart, which leaves 757.4 um, or 378.7 um
a channel (443 um in release 1.3). Snapped to whole rows, channel A is 379.4 um and channel B 373.7 um high.

Both middle rows are 1,380.98 um long, so each column is (1,614.24 - 1,380.98) / 2 = 116.6 um wide, 106.6 um inside
the halo, and 446.6 um long. That is 222 vertical tracks on each of Metal2 and Metal4, against 252 in release 1.3. The
partial blockage that keeps a column's cells at 40% stops 10 um short of the core edge for the pad-side cells, and the
crossing check counts the tracks over its 96.6 um: after the global router's adjustments, 80 on Metal2 and 181 on
Metal4, 261 in all. The allotment of release 1.0 (216 signals, 81 west and 135 east) stands, since no unit changes
channel. Release 1.3 measured at most 179 nets across one cut of a column (the east one, beside the ring), which
would fill 69% of a compact column, more than the half that the release's floorplan plans for. The compact columns
are held instead to the crossing check's limit: on each vertical layer, at both cuts, no more nets than adjusted
tracks. Run 016 measured at most 177 nets at one cut (the west column beside the lower middle row), 76 of 80
tracks on Metal2 and 101 of 181 on Metal4. The east column carries about as many, so the rows stay centred.

The channels split the free height evenly although channel A holds most of the logic. In run 016's routed layout
channel A has 0.393 mm2 of cells on 0.727 mm2 of rows (54%) and channel B 0.284 mm2 on 0.619 mm2 (46%).

The first placement of the compact floorplan overflowed the global route by 3 tracks on 3 gcell edges, all in the
mouth where the west column opens into channel A, where the nets turn from the channel into the column across a
TopMetal1 strap and its rail via stacks (run 016). Partial blockages at 40% now also cover each column's two mouths,
60 um deep into the channel and 40 um under the middle rows, so the turning nets find free tracks there.

SPI region
----------

The north row is 1,479.97 um long and stands against the west edge, so the bay at its east end is 134.2 um wide, 124.2
um inside the ring's halo, and 233 um from the core's top edge down to the foot of the halo. Release 1.3 held the SPI
target to a 300 um square there, which no longer fits. Its 108 flops take 6,858 um2, so a region of 120 x 230 um
inside the bay holds them and their logic at about 30% of its area (``spi_bay_width`` and ``spi_bay_height``). The
``spi_sck`` test clock mux and the ``spi_miso`` flop stand at the ``spi_miso`` pad.

The ``spi_miso`` flop leads the mean ``clk`` arrival in bist mode. It must come early enough for the tester budget of
20% of the period through a 16 mA pad into 5 pF, and no more than 0.5 ns early for port skew. The tree builder's own
tree for the compact layout came out 16 levels deep, with a routed mean of 2.97 ns, where no lead meets both
(``spi_miso`` was 0.375 ns short). The compact release therefore takes the long-burst derivative's clock trunk
(Long-burst derivative, Clock tree), with its anchors found on the compact rows of macros, and the lead stays at
0.33 ns.

Below the trunk's taps the builder's trees take only ``buf_4`` and ``buf_8`` (``clock_region_buffers``). On the
free-running ``clk`` a ``buf_16`` draws twice the internal power of a ``buf_8``, and the 107 of them in the regions'
trees took 3.2 mW, which put the release at 54.80 mW, over its goal. The pads' and test muxes' trees are built first,
with all three sizes, because the ``fe_clk`` registers need an early ``clk`` in bist mode: built from the smaller
cells alone they came 0.555 ns after the ``clk`` mean, over the port skew. Gate copies stay at four flops, since
copies of six broke the 150 ps clock-pin slew at the typical corner. Sign-off reads +0.138 ns of tester slack,
0.384 ns of port skew and 53.80 mW on the layout of run 024.

Power grid
----------

The grid keeps its structure and sizing. The ring is 128 um shorter on each side, and the straps keep their 100 um
pitch and 25 um offset from the core corner, so 16 straps of each net cross the core on TopMetal1 and
TopMetal2, in place of 18 VDD and 17 VSS straps. The Metal5 macro straps are drawn over each SRAM where it now stands, since the grid
script finds the macros by their masters. The six supply pairs and their current are unchanged, so static drop and current density change
little, and both are measured at 1.25 times the compact release's own peak power. The pad feeds move with the pads,
and the sign-off configuration names the new feed points.

Timing and power
----------------

The macros keep their pins and the tree is smaller, so the SRAM read paths and the hand-scheduled clocks keep
release 1.3's budgets. The channels are about 44% full of cells beside the macros, against 35% in release 1.3. A power
run on the first routed layout against 54.0 mW decides go or no-go, read by class and by unit against run 014, since
release 1.3 met the goal by only 0.23 mW. Placement repair aims at 0.10 ns of setup slack, as in releases 1.0 to 1.2.
Release 1.3 aimed at 0 ns to stay inside its band by 0.02 points. The compact band is centred on release 1.3's placed
cells, and the compact layout places at 66.4% with the 0.10 ns aim and the shared tie cells of the low-power release
(Low-power release, Placement, run 024).

Long-burst derivative
=====================

The long-burst derivative ``pfp_chip_1k`` (release 1.5) is release 1.3's chip, ECO 1 and the 27 clock gates included,
with every depth of 512 doubled. A pulse takes up to 1,024 edges, each of the five banks has 1,024 bins and the ring
holds 1,024 records. It keeps release 1.3's 63 pads with their pad edges and pin order, the clocks (``clk`` 8.333 ns,
``fe_clk`` 10 ns, ``spi_sck`` 40 ns or longer, ``rec_clk`` 16.667 ns), every mode, every port budget and every cycle
target. The gate latency stays within 9 cycles. Every pulse alone in the queue finishes within ``N + 40`` cycles for
every ``N`` up to 1,024, and so does a queued pulse counted from the previous finish. The peak load of 64-edge pulses,
one a microsecond, loses no pulse and finishes each within 104 cycles. Its RTL is release 1.3's copy with
``long/rtl.patch`` on top, and its testbench is the locked testbench with ``long/tb.patch``. ``make`` applies both to
a copy, so releases 1.0 to 1.4 rebuild byte for byte. Its sign-off configuration ``signoff/pfp_chip_1k.toml`` includes
the locked limits ``signoff/pfp_chip_1k.limits.toml``. What software sees at the ports and registers is in the
interface notes (Long-burst derivative). Figures below taken from the RTL, the kit's views or arithmetic are derived,
and those that need a layout are estimates until one measures them.

Macros
------

The kit's 1,024-word macros take the places of the 512-word ones under the same instance names, each still ``u_mem``
inside its wrapper, with the pins of the 512-word macros and a tenth address line. ``u_edge0`` and ``u_edge1`` become
``RM_IHPSG13_1P_1024x32_c2_bm_bist`` (416.64 x 336.46 um), the five banks ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` (685.49
x 385.37 um) and ``u_ring`` ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (784.48 x 336.46 um). They take 2 x 416.64 x 336.46 +
5 x 685.49 x 385.37 + 784.48 x 336.46 um = 1.865 mm2, against 1.063 mm2.

Clock to ``DOUT`` in the kit's slow Liberty, over its clock slews and loads, is 7.25 to 7.55 ns for the edge SRAMs,
7.41 to 7.71 ns for the banks and 7.27 to 7.58 ns for the ring, 0.85 to 0.88 ns longer than for 512 words. At the
fastest clock slew a bank gives 7.41 to 7.55 ns. In the slow, typical and fast Liberty the setup and hold of every
input pin keep their worst entries, and no entry moves by more than 4 ps at the slow corner. The minimum pulse width
stays 0.4 ns. At the fast corner clock to ``DOUT`` is at least 2.63 ns (2.30 ns for 512 words). A 32-bit read costs
48.3 pJ against 36.0 pJ at the typical corner, and a write 58.9 pJ against 42.3 pJ.

Widths
------

Every depth, address, edge index, edge count, bin, ring pointer and record count gains one bit. Edge addresses,
``edge_index``, bins, bank addresses, the clear address, the ring pointers and the BIST addresses take 10 bits. The
edge count, ``close_edges``, ``fit_n`` and ``ring_level`` take 11, and so does the live bin counter, with bit 10 as
its end flag. The position stays 16 bits, and the record and the bank words stay as they are. The sums and the
solver's terms grow with powers of ``N``. The bounds are taken at ``N = 1,024`` and ``t = 2^28 - 1``.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - quantity
     - release 1.3
     - derivative
     - bound
   * - ``S0``, ``S1``
     - 37, 46
     - 38, 48
     - ``S1 <= N(N+1)/2 x t`` = 1.409e14, just over 2^47
   * - ``Sx``, ``Sxx``, ``D``
     - 17, 26, 33
     - 19, 29, 37
     - 523,776, 357,389,824 and 91,625,881,600
   * - solver coefficients ``n``, ``n^2``, ``n(n+1)/2``, the product of two of ``n - 1``, ``n``, ``n + 1``, the
       third divided by three, ``(n-1)n(n+1)/6``
     - 10, 20, 18, 19, 8, 25
     - 11, 21, 20, 21, 9, 28
     - ``(n-1)n(n+1)/6`` = 178,956,800, four bytes
   * - numerator register (``Na``, ``Nb``)
     - 63
     - 67
     - ``Na < 2^55``, ``|Nb| < 2^65`` (2^52 and 2^61)
   * - divisor, partial remainder (sum and carry), dividend
     - 33, 36, 72
     - 37, 40, 76
     - ``D`` normalized to bit 36

``P`` keeps 36 bits because the least-squares slope of times below 2^28 stays below 2^28 fine LSB for every ``N`` of 2
or more. The slope is the sum of the steps ``t_j - t_(j-1)``, each at least 1, weighted by
``6 j (N - j) / (N (N^2 - 1))``. No weight exceeds 1 (``N = 2`` gives exactly 1, ``N >= 3`` at most 1/2), and the
steps add up to ``t_(N-1) - t_0``, which is below 2^28. The reason is not that the slope times ``N - 1`` spans less
than 2^28. That fails at ``N = 4``, where the times 0, 1, ``T - 1``, ``T`` with ``T = 2^28`` give a slope of
``(2T - 1)/5``, and three times that is 1.2 ``T``. ``B`` keeps 38 bits because the intercept of rising times, a
weighted sum of the times whose weights add up to 1, stays between about ``-T/3`` and ``T`` at every ``N``. Both
quotients stay below 2^36 in magnitude, so the dividers keep 36 quotient digits.

The numerator engine keeps three bytes for ``Na`` (``n(n+1)/2`` has 20 bits) and four for ``Nb``, and takes one byte
of each coefficient a cycle, 8 x 38 and 8 x 48 bits against 8 x 37 and 8 x 46. Its register is exact modulo 2^67.
``n mod 3`` sums six base-4 digits of ``n``, and ``floor(n/3)`` stays ``n * 683 >> 11``, which holds for ``n`` below
2,048. The divisor is ``D`` shifted left by ``36 - msb(D)`` (0 to 36), and the digit estimate reads bits 39:36 of the
remainder. The reciprocal divides by ``{m, 13'b0}`` from a first remainder of 2^32, which gives ``floor(2^47 / m)`` as
before. In replay ``i`` reaches 1,023, so ``F_i = B + i*P`` stays below 2^46 + 2^36 in magnitude and ``Rr_i`` below
2^47, inside their 48 bits. ``P``, ``B``, ``L``, ``Rcp`` and ``f`` keep their widths. The replay's bin division covers
ten position bits in its five stages, one of which takes a third restoring step, and ``p >> 10`` at or above the bin
width marks a sample past bin 1,023.

Solver and finish
-----------------

We counted the replay path cycle by cycle on release 1.3's RTL, with ``fit_start`` as cycle 0:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - step
     - cycles
   * - internal gate close to ``fit_start``
     - 2
   * - ``fit_start`` to ``replay_start``, with the coefficients in cycles 1 to 3, ``Na`` bytes 2 to 4, ``Nb``
       bytes 5 to 8, ``P`` loaded in 5 and done in 15, ``B`` in 9 and 19, and the reciprocal in 16 and 24 for the
       replay's multiply in cycle 25
     - 20
   * - edge reads, one a cycle
     - N
   * - last read to the last residual (SRAM and read register, four stages, output register)
     - 7
   * - flush for the residual bank update, then the finish
     - 4
   * - finish to ``sts_done`` at the output register, less the cycle of ``gate_out_q`` after the internal gate
     - 1
   * - total, release 1.3 and derivative
     - N + 34

No step depends on the depth. The wider coefficients fit the same byte counts, and at 4 quotient bits the dividers
still take 9 cycles and the reciprocal 7, so ``replay_start`` stays at cycle 20. The Finish table plans ``N + 36``
with rows of ``N + 30`` and 3 where the count gives ``N + 27`` and 4, so its total holds with two cycles to spare. The
bench reads ``N + 35``, since its simulated ``clk`` period is 8.334 ns (half-periods rounded to 1 ps) while it divides
by 8.333 ns and rounds up. At ``N = 1,024`` a pulse alone in the queue finishes 1,058 cycles after ``gate_out`` falls
(the bench reads 1,059), 6 below the limit of 1,064. The workload's 64-edge pulses finish in 98 (99 as read) against
104. The live path does not depend on ``N``, and the bench reads 37 cycles at ``W = 16``, ``H = 15``. The schedule
stays below ``N + 37``, so ``QUOTIENT_BITS`` stays 4. At 3 the solver takes 5 more cycles, ``N + 39``, which the bench
would read as the limit.

A start clears the banks in 1,024 cycles (8.5 us), and no pulse is tagged before the clear is done. A 1,024-edge pulse
holds its set through at least 1,024 of its own samples, about 1,230 cycles, and for ``N + 34`` cycles after its
close, about 19 us in all. Pulses that find no free set in that time are dropped and counted, as in release 1.3.

Cycle time
----------

In the sign-off timing of release 1.3's layout at the slow corner the divider step has +0.672 ns (``u_div_period``,
``carry_q[31]`` to ``sum_q[15]``) and the numerator engine +0.596 ns (``coef_s1_q`` to ``numerator_q[62]``). At 40
bits the divider step keeps its depth. Each of its four digit selections still reads a 4-bit estimate of the top bits,
and each carry-save row is one level of full adders at any width. Only each digit's fan-out grows, from 33 to 37
operand bits, which we estimate at 0.1 ns at most, leaving about +0.55 ns. The numerator engine's product grows from 8
x 46 to 8 x 48 bits and its three-operand sum from 63 to 67 bits, one more level of carry lookahead. We estimate 0.1
to 0.2 ns, leaving about +0.4 ns. Both figures are estimates until the first synthesis. The SRAM paths move most.

SRAM read and write
-------------------

The lead is the read register's clock arrival less its macro's clock pin arrival at the slow corner, as the sign-off
timing reports them. Release 1.3's worst bank read (port B of ``u_bank_res_sq``, with 1.26 ns of buffers and wire from
``DOUT`` to its register) has +0.486 ns at a lead of 1.02 ns. Its worst bank update into ``DIN`` (``u_bank_env_sum``)
has +0.619 ns at the same lead. The 1,024-word banks add 0.90 ns with the 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 82 18

   * - read of a bank at 8.333 ns, slow corner, 3% uncertainty, 5% OCV
     - ns
   * - clock to ``DOUT`` with OCV, 7.55 ns at the fastest clock slew (7.71 ns at the slowest)
     - 7.93 (8.10)
   * - cycle less uncertainty and the read register's setup (0.56 ns for the scan flop)
     - 7.52
   * - lead needed with no wire from ``DOUT`` to the register
     - 0.41 (0.58)
   * - lead needed, from run 008 (1.03 ns at 7.5 ns, plus 0.90, less the 0.81 ns that 8.333 ns gives back)
     - 1.12
   * - lead needed on release 1.3's worst bank read (1.02 + 0.90 - 0.486)
     - 1.43
   * - most lead that the bank update allows, from run 008 (1.14 ns at 7.5 ns, plus 0.81)
     - 1.95
   * - most lead that release 1.3's worst bank update allows (1.02 + 0.619)
     - 1.64

With one lead for all of a bank's clock pins, the read and the update share a window of 1.64 - 1.43 = 0.21 ns: a lead
that gains the read a picosecond takes it from the update, and on release 1.3's wiring their slacks add up to +0.486
- 0.90 + 0.619 = 0.205 ns at any lead. That is barely more than the tree's skew bound, and release 1.3's extracted
leads came out 0.32 ns away from the tree stage's aim, and run 008's 0.40 ns (Design review, D4). The read and the update use different
pins, though: the read is clocked by ``B_CLK`` and the update's write by ``A_CLK``. The tree therefore hangs each
bank's port B clock pins (``B_CLK``, ``B_BIST_CLK``) apart from its port A pins and gives them a lead of their own:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - clock pins
     - lead after extraction
     - what it serves
   * - ``B_CLK``, ``B_BIST_CLK`` of the five banks
     - about 1.8 ns
     - the bank read into ``b_dout_q``, about +0.37 ns on release 1.3's wiring. The port B address and read enable
       (from the live bin counter, the bin division and the register file) lose 0.8 ns against release 1.3
   * - ``A_CLK``, ``A_BIST_CLK`` of the five banks
     - about 1.1 ns
     - the bank update's write, about +0.54 ns on release 1.3's wiring, the clear, and the BIST's port A reads
   * - ``A_CLK``, ``A_BIST_CLK`` of ``u_edge0``, ``u_edge1`` and ``u_ring``
     - about 1.1 ns
     - the replay's edge reads and the record reads (+1.56 and +1.81 ns in release 1.3, about +0.66 and +0.93 ns
       with the slower ``DOUT``), the edge writes one cycle after an accepted edge and the finish writes

Port B's clock then runs about 0.7 ns ahead of port A's. A read of the bin being written in the same cycle still
returns undefined data, which the forwarding replaces, and a write in cycle ``k`` reaches the array about 7.6 ns
before a read of cycle ``k + 1``, so the order of the forwarding is unchanged. The tree stage aims at 1.4 ns for port
B and 0.7 ns for the rest (``flow/settings_1k.tcl``), since its estimate came out 0.32 ns short of the extracted
lead in release 1.3 (1.02 ns from 0.7 ns), which gives about 1.72 and 1.02 ns. The read and update slacks of every bank, the paths into the port B address and enable pins and
the one-port macros' read slacks are read by name at placement and at the first routed layout, and the aims are set
again from the first extraction.

The edge SRAMs, the ring and the banks' port A read with +1.56, +1.81 and +1.68 ns in release 1.3, and keep +0.64 ns
or more at the same lead.

Run 019 set the port B aim at 1.0 ns instead of 1.4 ns. Near the north banks the tree had no net early enough for
1.4 ns, and the groups hung from tree nets 1.3 to 2.1 mm away. The derivative's read registers stand at their macros'
``DOUT`` edge after placement, so the reads need far less lead than release 1.3's wiring suggested: sign-off reads
the worst bank read at +0.378 ns (port B of ``u_bank_env_sq``), the worst bank
update at +0.747 ns (``u_bank_env_sum``), and the edge SRAM and ring reads at +0.708 ns or more. At the fast corner the read register's hold had +1.71
ns in release 1.3. Clock to ``DOUT`` there gains 0.33 ns and the added lead takes about 0.3 ns (an estimate), so about
+1.7 ns remains. Hold into the SRAM pins (+0.167 ns at worst in release 1.3) gains what the lead gains, since the
pins' hold constraints are unchanged.

Release 1.6 draws the tree's top from the floorplan (Clock tree) and aims every group, port A and port B alike, at
0.6 ns. The trunk reaches channel B at about 1.3 ns at best, where the registers' mean is about 2.3 ns, so the north
half cannot give port B more. Run 019's worst bank read had +0.378 ns with its group 0.52 ns ahead at the tree stage,
and a single lead keeps each bank's update further from its 1.64 ns bound. The read and update slacks of every bank
are read again by name on the first routed layout of the new tree (run 021).

Memory BIST
-----------

The March C- makes ten operations an address over 1,024 words. The power-of-two pass writes ``~X`` to addresses 1, 2,
4 and so on up to 512, which reaches the tenth address line, so it takes 16 operations instead of 15 and its step
counter keeps 4 bits. A port takes 10 x 1,024 + 16 = 10,256 operations, and the 13 ports run in the same two groups.
Counted on the RTL, the first March C- starts 7 cycles after the ``rst_n`` release, and ``sts_done`` rises
``2 x (10 x depth + log2(depth) + 6) + 17`` cycles after it. That is 10,287 at 512 words (the bench reads 10,288 to
10,289) and 20,529 at 1,024, or 171.1 us.

The bench's BIST wait and reset points scale with the depth. The locked bench waits up to 20,000 cycles for the BIST
entered in mid-pulse. It stops or cuts the BIST at 4 and 5 cycles after the release (start-up), at 1,777 and 2,000
(the first group's ``up(r1,w0)``, which starts at cycle 7 + 3 x 512), at 5,133 (the first group's address pass at
address 2, cycles 5,127 to 5,141) and at 7,001 (the second group's ``up(r1,w0)``, 5,142 + 3 x 512 on). The derivative's
bench keeps each point in its element at the same share of the depth: 3,547, 3,993, 10,253 (address 2 of the pass,
cycles 10,247 to 10,262) and 13,981, with the start-up points as they were, and waits up to 20,000 + 8 x (depth - 512)
= 24,096 cycles. At 512 words the formulas give the locked bench's points. The bench's ``clk`` runs at 8.334 ns, so it
reads the BIST at 20,531 to 20,532 cycles.

The SRAM models check every BIST operation of every port against the March C- and the address pass, so a pass that
stops at address 256 is refused at its sixteenth step. A copy of the derivative's RTL with the pass cut at 256 failed
the ``bist`` run that way (operation 10,254 of port A, a read of address 0 where a write of ``~X`` at 512 is due).

Test and model
--------------

``long/tb.patch`` changes only what follows the depth: the bank map of its bank reads, ``ID``, the bins of the bank
words it expects, and the BIST wait and points above. The release cases run as they are and expect 0 in bins 512 to
1,023. The derivative's own cases (``tests/cases/long_*``) join runs of the locked bench through plusargs of their
own, so the bench keeps twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - run
     - cases at the new limits
   * - ``+test=short +one_edge +long_limits``
     - ``long_edges`` in place of ``edges``: 1,024 edges and a pulse of 1,025 whose last edge would change the
       record's period if it were kept. ``long_sums``: 1,024 edges just below position 65,536, with ``S0`` at 38
       bits. ``long_bins``: bin width 16 with bin 1,023 non-zero in every bank and nothing from bin 1,024, read at
       0x23FF, and 0x2400 read as unmapped. ``long_clear``: a run right after it, with the 1,024-cycle clear timed
   * - ``+test=detect +finish +one_edge_tail +long_finish``
     - ``long_finish`` and ``long_finish16``: ``N`` = 2, 64, 512, 513 and 1,024 alone in the queue at ``W`` = 16 and
       ``H`` = 15, at bin widths 1 and 16, each held to ``N + 40``
   * - ``+test=recport +long_ring``
     - ``long_ring``: 1,027 pulses with the record port disabled, so that 1,024 records wait, ``RING`` reads 1,024
       and three records are dropped and counted
   * - ``+test=bist_fault +fault=u_bank_count +fault_line=9``
     - the tenth address line of ``u_bank_count`` stuck at 1 in the model's decoder, which the BIST must fail

The stuck bit of the locked ``bist_fault`` run moves to the final netlist's BIST runs, which plant it in
``u_edge0``, ``u_ring`` and ``u_bank_res_sq`` and then hold the tenth address line of ``u_bank_count``. Every figure
that the bench prints keeps its meaning and its limit. The Python model
(``model/pfp_model.py``) takes the depth as a parameter for the bins, the edge limit and the width checks of ``S0``
and ``S1``. At 512 it gives release 1.3's results, so release 1.3's cases regenerate byte for byte, and the
derivative's cases are generated at 1,024 beside them.

Die and power
-------------

The first synthesis sets the core for 56% utilization, as release 1.0's did. Release 1.3's placed cells (0.607 mm2)
with the 10% for tree and repair come to 0.668 mm2, and the wider registers add about 3%. With the macros that is
about 2.56 mm2, a core of about 2,135 um, and with release 1.3's margin of 362.88 um on each side a die of about 2,860
um, 8.2 mm2. The limit of 8.6 mm2 is a die of 2,932 um, which leaves about 0.86 mm2 for cells at 56%. The derivative
has no power goal. With release 1.3's macro class of 18.1 mW a third higher, its workload comes to about 60 mW (an
estimate), which the power analysis measures for the grid's drop and current density at 1.25 times peak.

Differences from release 1.3
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 1.3
     - long-burst derivative
   * - level, configuration
     - ``pfp_chip`` laid out flat, ``pfp_chip_lp`` (``signoff/pfp_chip_lp.toml``)
     - ``pfp_chip`` laid out flat, ``pfp_chip_1k`` (``signoff/pfp_chip_1k.toml`` with the locked
       ``signoff/pfp_chip_1k.limits.toml``)
   * - edges a pulse, bins a bank, records in the ring, cycles of the bank clear
     - 512
     - 1,024
   * - macros
     - 512 words, 1.063 mm2
     - 1,024 words, 1.865 mm2
   * - ``S0``, ``S1``, ``Sx``, ``Sxx``, ``D``, numerator, divisor, remainder, in bits
     - 37, 46, 17, 26, 33, 63, 33, 36
     - 38, 48, 19, 29, 37, 67, 37, 40
   * - solver, ``fit_start`` to ``replay_start``
     - 20 cycles at ``QUOTIENT_BITS`` 4
     - 20 cycles at ``QUOTIENT_BITS`` 4
   * - finish at the largest ``N``, counted (bench)
     - 546 (547) at 512, limit 552
     - 1,058 (1,059) at 1,024, limit 1,064
   * - memory BIST, ``rst_n`` release to ``sts_done``
     - 10,287 cycles, 85.7 us
     - 20,529 cycles, 171.1 us
   * - bank map, ``ID``
     - 0x1000 + 0x200 b + n to 0x19FF, 0x50465031
     - 0x1000 + 0x400 b + n to 0x23FF, 0x5046504C
   * - die
     - 2,468.34 um, 6.09 mm2
     - about 2,860 um and 8.2 mm2 at 56%, from the first synthesis, at most 8.6 mm2
   * - power
     - at most 54.0 mW (53.77 mW)
     - no goal, measured for the grid at 1.25 times peak

Floorplan
---------

The first synthesis of the derivative has 34,865 cells and 5,020 flops, 0.528 mm2 of cells and 0.073 mm2 more once the
flops become scan flops (release 1.3: 33,584 cells, 0.509 and 0.071 mm2). With the 1.865 mm2 of macros and the
floorplan check's 10% for the tree and repair, that is 2.526 mm2, which 56% turns into a core of 2,124 um. Release
1.3's cells grew by 4.7% from synthesis to placement, so the core is sized for the placed figure instead: 0.629 mm2
of placed cells gives 2.557 mm2 by the check's measure and a core of 2,136.8 um. The nearest whole rows and sites
below that are 565 rows (2,135.70 um) by 4,449 sites (2,135.52 um), 4.561 mm2, where that figure projects 56.06%,
inside the band for up to 11% of growth from synthesis to placement. With release 1.3's pad ring margin of 362.88 um
on each side the die is 2,861.46 um square, 8,187,953 um2, 4.8% under the 8.6 mm2 limit. The synthesized netlist with
scan and the 10% projects 55.4%, and the floorplan check holds the placed design to 56 +- 1% as in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.3
     - long-burst derivative
   * - core, rows by sites
     - 461 by 3,630
     - 565 by 4,449
   * - core, um
     - 1,742.40 x 1,742.58
     - 2,135.52 x 2,135.70
   * - die, square
     - 2,468.34 um, 6,092,702 um2
     - 2,861.46 um, 8,187,953 um2
   * - macros, share of the core
     - 1.063 mm2, 35%
     - 1.865 mm2, 41%

The pads keep release 1.3's edges and order. The pad placer spreads each edge's pads evenly between its corner cells
on whole microns of the pad site: 122 um apart on the west and south edges (18 pads each), 154 um on the east edge
(14) and 165 um on the north edge (13), against 101, 128 and 137 um in release 1.3.

Macro rows
~~~~~~~~~~

The four rows and their channels stay. Every macro is taller (the edge SRAMs and the ring 336.46 um, the banks 385.37
um), so the rows take 1,492.57 um of the core's height instead of 850.65 um. The macros are as wide as before, so
the rows are the compact release's: both middle rows are bank pairs, and the ring stands at the east end of the north
row against the core's top edge.

.. list-table::
   :header-rows: 1
   :widths: 22 12 40 26

   * - row, from the south
     - orientation
     - macros, west to east
     - pins face
   * - south edge
     - MX
     - ``u_edge0``, ``u_edge1``, centred, 80 um apart
     - channel A
   * - middle, lower
     - R0
     - ``u_bank_res_sum``, ``u_bank_res_sq``, centred
     - channel A
   * - middle, upper
     - MX
     - ``u_bank_count``, ``u_bank_env_sum``, centred
     - channel B
   * - north edge
     - R0
     - ``u_bank_env_sq``, ``u_ring``, from the west edge
     - channel B

Release 1.3's middle upper row (``u_bank_count`` and ``u_ring``, 1,479.97 um) would also fit, with 328 um beside it.
We keep the compact rows because they make the two middle rows equal, so the regions beside them are as wide at both
rows. The ring's east end stands 655.5 um from the core's east edge, with the SPI bay between, and only
``rec_data[6]``, ``rec_data[7]``, ``rec_valid`` and ``rec_clk`` face channel B, as in the compact release. Every unit
keeps its channel.

Channels and side regions
~~~~~~~~~~~~~~~~~~~~~~~~~

The rows and the 6 um between the middle rows leave 637.1 um of the core's height. Snapped to whole rows (the
middle rows then stand 7.75 um apart), channel A is 321.3 um high (from the south row's top edge to the middle lower row) and channel B 313.9 um, against 443 um in
release 1.3. Each channel is 2,135.5 um long, so the two hold 1.36 mm2 against 1.54 mm2.

Both middle rows are 1,380.98 um long, so the region beside them is (2,135.52 - 1,380.98) / 2 = 377.3 um wide at each
end, 367.3 um inside the halos, and 778.5 um high. In release 1.3 these were columns of 131 um that only carried nets,
kept at 40% of cells by partial blockages. Here each side region is 0.29 mm2, and with the channels it gives the cells
1.94 mm2 beside the macros, so cells fill about 32% of it (release 1.3: 35%, the compact release: 44%). The side
regions therefore take logic and get no partial blockage. The placer may put any unit there, and the channels' units
spill into them at their ends.

The side regions still carry every net between the channels. Release 1.0's allotment is 216 signals (81 west and 135
east), and release 1.3 measured at most 179 nets at one cut of one column. Inside the halos a side region has 765
vertical tracks on each of Metal2 and Metal4, 306 and 688 after the global router's adjustments, 994 in all. The
crossings then take under a fifth of the vertical tracks, and the rest serve the cells placed there. The crossing
check counts the nets at two cuts of each side region, against the adjusted tracks of its whole width, and the first
global route is judged by that count, its overflow and the congestion map.

The north row is 1,479.97 um long and stands against the west edge, so the bay at its east end is 655.5 um wide and
385.6 um high, 645.5 by 375.6 um clear of the ring's halo. Release 1.3's 300 um square region for the SPI target
fits there again, behind the SPI pads.

Power grid
~~~~~~~~~~

The grid keeps its structure, strap widths, 100 um pitch and 25 um offset, and its 12 um rings. The core is 393 um
wider, so 22 VDD and 21 VSS straps cross it on TopMetal1 and TopMetal2, against 18 and 17 in release 1.3. The
Metal5 straps over the macros keep their 40 um pitch, which crosses the ``VDD!`` strip at the pin edge of each macro
(38.8 um high on the one-port macros and 47.0 um on the banks, as at 512 words), and they are 75% longer in all
since the macros are taller. The six supply pairs stay, fed at the pads that the pad placer puts at the new pitches,
and the sign-off configuration names the new feed points. The workload's power is about 60 mW (an estimate, Die and
power), a tenth more than release 1.3's, for a grid sized for 150 mW. At 1.25 times it, 62.5 mA a net, a strap end
carries about 1.5 mA and a core pad 10.4 mA on average (20.8 mA at twice its share), so current density stays near 0.3
of the allowed, and static drop near 0.7% against the 2% limit. The longest ring run between two VDD feeds is 3.2 mm,
round the north-east corner from ``vdd_n1`` to ``vdd_e0``, so the drop map is read there first. Both are measured at
1.25 times the derivative's own peak power.

Clock tree
~~~~~~~~~~

The tree reaches about 5,100 flops, 27 clock gates with their copies, the two test clock muxes and the SRAMs' 26
clock pins. Its top is drawn from the floorplan, and the tree builder makes only the levels below it, in regions
that no macro row splits.

Run 019 let the builder make the whole tree from the ``clk`` pad. The builder halves the sinks' area at each level,
and where a half falls on the middle macro rows it holds no sinks. That branch then gets a single child, so 32 to
35 buffers drove a single buffer and the deepest registers sat 12 to 14 cells from the pad, with the mean arrival
moving from 2.48 to 2.73 ns over three placements. The builder also balances each gate copy against its flops, and
a copy whose flops lie on both sides of a macro row has a long gated wire, which it matched by delaying the rest
of the tree.

Regions
^^^^^^^

The registers stand in rectangles bounded by the core's edges and the macros' edges, so a region holds no macro
and the builder's halving of it cannot fall on one. ``flow/clock_trunk.tcl`` finds the rows by query (the south row
touches the core's bottom edge, the north row its top edge, the rest are the middle rows) and names their edges.

.. list-table::
   :header-rows: 1
   :widths: 16 44 16 24

   * - region
     - rectangle
     - fed from
     - registers (placer seeds 1, 2, 3)
   * - ``south_west``
     - core's west edge to the south row, core's bottom to the middle rows
     - ``west``
     - 995, 852, 899
   * - ``south_middle``
     - above the south row, between its ends, up to the middle rows (channel A)
     - ``east``
     - 848, 1,082, 1,149
   * - ``south_east``
     - south row's east end to the core's east edge, up to the middle rows
     - ``east_side``
     - 202, 231, 211
   * - ``side_west``, ``side_east``
     - beside the middle rows, between their bottom and top edges
     - ``west``, ``east_side``
     - 0, 1, 1 and 329, 227, 131
   * - ``north_west``
     - above the middle rows to the north row, west of its first macro's east edge
     - ``west``
     - 604, 772, 441
   * - ``ring_west``, ``ring_east``
     - above the middle rows to the ring's bottom, the ring's width split in halves
     - ``west``, ``east``
     - 563, 414, 703 and 709, 737, 521
   * - ``north_east``
     - east of the north row's east end, from the middle rows to the core's top (the SPI bay included)
     - ``east``
     - 476, 410, 670

A sink outside every rectangle (a cell in the 7.75 um between the middle rows, or a gate copy placed at the middle of
its flops before legalizing) goes to the nearest region. A region with fewer than 16 sinks hands them to the nearest
other region, since a tree of one register would be a level early. A clock gate copy serves flops of one region
only: the gate's flops are split by region before they are split by place.

Trunk
^^^^^

Every trunk cell is an ``sg13g2_buf_16`` placed at a named point of the floorplan (``flow/settings_trunk.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 16 38 16 30

   * - cell
     - place
     - fed from
     - serves
   * - ``root``
     - above the ``clk`` pad, in the passage between the edge SRAMs
     - the pad
     - the hub, 487 um up the passage, and ``feed_front``
   * - ``hub``
     - the passage's mouth, on channel A's middle line
     - ``root``
     - ``west``, ``east`` and three feeds
   * - ``west``, ``east``
     - the side regions' middle lines, on channel A's middle line
     - ``hub``
     - the region taps
   * - ``east_side``
     - the middle of the east side region
     - ``east``
     - the small regions at the east end
   * - ``feed_south``
     - 40 um below the middle rows, above the ``clk`` pad
     - ``hub``
     - scheduled clock pins of the south half
   * - ``feed_front``
     - the west end of the edge SRAMs, on channel A's middle line
     - ``root``
     - the ``fe_clk`` test clock mux
   * - ``feed_west``, ``feed_east``
     - the side regions' middle lines, on channel B's middle line
     - ``hub``
     - scheduled clock pins of the north half

A wire from a cell in a side region runs up or down that region first, and any other wire runs along its channel
first, so no trunk wire crosses a macro row. Only a wire longer than 1,900 um gets a repeater, and only the path to
``feed_west`` (2,280 um) has one. Each region's tap stands at the middle of its sinks. The builder then makes a tree
under each tap with the release's settings (leaves of at most 8 loads within 100 um, a skew bound of 0.15 ns), and
the trees behind the test clock muxes and the ``fe_clk`` and ``spi_sck`` pads are built first, so that they stand when
the regions' trees are balanced.

Where a region's halving leaves a buffer that drives a single buffer, and where a tap drives only the builder's
root, the upper cell is taken out and its input net drives the lower one. That leaves no level that moves with the
placement. The buffers that may drive a single buffer on purpose are the repeater before ``feed_west``, a feed that
serves one group, and the repeaters that the scheduled clock pins get every 400 um on their own wires. Scheduled clock pins (the SRAM groups, the test clock muxes and the
record port) hang only from the feeds or from the regions' trees. A stub on a cell that feeds regions delays every
register below it, and on one placement moved groups had left stubs of up to 1.6 mm that put 0.15 ns on every
register.

Balance
^^^^^^^

A region's tree takes 3 to 7 levels of the builder, 0.45 to 0.85 ns from its tap, with the small regions at the low
end. The feeds are chosen so that each region's registers come out within about 0.2 ns of the others. The regions
along channel A hang from ``west`` and ``east``, three cells from the pad. The north regions hang from the same two
cells over wires of 1.4 to 1.8 mm up the side regions, which cost about as much as the larger trees below them
save. The two small regions at the east end hang one cell further down, from ``east_side``. At the tree stage the
region means came out at 2.07 to 2.43 ns over the three placements, and every register's arrival within 2.01 to
2.48 ns (run 021).

SRAM clock groups
^^^^^^^^^^^^^^^^^

Each macro's clock pins hang as one group from a scheduling buffer beside its pins, fed from the trunk or tree net
whose arrival comes closest to the mean of the registers within 150 um less the lead. Every group aims at a lead of
0.6 ns. The north half's groups tap ``feed_west`` and ``feed_east`` (out at about 1.3 to 1.5 ns) and the south
half's ``feed_south``, through repeaters every 400 um, or a region's tree near the macro. Each group is then timed where it hangs and moved to another net until
it lands within 0.1 ns of its aim, for at most eight trials, twice over, since groups share feeds. Feeds and
repeater chains that no group kept are removed. The tree stage's estimate missed the extracted lead of two middle-row
groups by about 0.2 ns on the first routed layout (Design review, D15), so the ECO stage reads every group's lead on
the extracted wires and moves a group that is off by more than 0.15 ns. The plan's earlier aims of 1.8 ns on port B and 1.1 ns on port A cannot be reached in the north half. The
trunk reaches channel B at about 1.3 ns at best, 2.3 mm round the middle rows, where the registers' mean is about
2.3 ns. The read needs far less than planned because the read registers stand at the macros' ``DOUT`` edge.
Run 019's worst bank read had +0.378 ns at sign-off with its group 0.52 ns ahead of its registers at the tree
stage. The lead of 0.6 ns is checked on the first routed layout's path reports (run 021). It does not pay the SRAM
inputs' hold at the fast corner (``DIN`` hold is 0.40 ns there), which hold repair pays from the bank update's setup
slack (Design review, D18).

The test clock muxes are hung as the 133 MHz grade's are. The registers behind each mux are timed in bist mode, and
a mux whose registers come out later than the mean by more than 0.15 ns takes its ``clk`` input from the net that
brings them to it, and is then timed and moved like an SRAM group. The ``spi_sck`` mux stands in the north-east
corner beside its pads and taps ``feed_east``. The ``fe_clk`` registers sit 1.0 ns behind their mux, so its ``clk``
input must come at about 0.9 ns, which only ``feed_front``, straight from the root, gives. The
``spi_miso`` flop is then hung from the ``spi_sck`` tree as before.

The ``spi_miso`` flop must meet two limits in bist mode that depend on different things. Its tester budget of 20% of
the period through the 16 mA pad into 5 pF depends on when the flop is clocked: in release 1.3 and the compact
release the flop came at 2.395 and 2.444 ns at the tree stage and sign-off read +0.057 and +0.131 ns, so it must come
at about 2.45 ns or earlier. Port skew depends on how far it leads the mean arrival: sign-off read 0.137 and 0.074 ns
more than the tree stage's lead, so the lead may be about 0.36 ns at most. Together they hold only while the bist
mean at the tree stage is at most about 2.80 ns, and a larger die pushes the mean up (Design review, D9). The mean
is therefore a go or no-go item of the tree stage, judged over the three placements. A tree over it is mended at its
cause (the trunk's route from the south pad, chains of fanout-one buffers), since no lead can then meet both limits
and neither limit can be relaxed. The lead stays at 0.33 ns while the mean allows it. The
front-end capture (``fe_clk`` pads on the west edge at the new pitch, flops at the west end of channel A) is read
there too, since release 1.3 left it about 0.23 ns of setup in func mode.

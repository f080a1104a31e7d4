====================
Rupert-PFP interface
====================

The chip has five interfaces: the front-end sample bus, the gate and status outputs, the SPI register port, the
record port, and the clock, reset and test pins. All timing here is at the pins, and cycles are ``clk`` cycles unless
a clock is named. The meaning of the measured values (positions, edge times, fits and residuals) and the resets are
specified in the plan (``doc/plan.rst``).

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 12 17 44

   * - port
     - dir
     - width
     - side
     - pad cell
     - function
   * - ``clk``
     - in
     - 1
     - south
     - ``sg13g2_IOPadIn``
     - core clock, 120 MHz (133.3 MHz in the 133 MHz grade)
   * - ``rst_n``
     - in
     - 1
     - south
     - ``sg13g2_IOPadIn``
     - reset of the whole chip, active low, asynchronous
   * - ``test_mode``
     - in
     - 1
     - south
     - ``sg13g2_IOPadIn``
     - 0 in func mode, 1 in shift and bist mode, static
   * - ``scan_en``
     - in
     - 1
     - south
     - ``sg13g2_IOPadIn``
     - 1 in shift mode, else 0, static within a mode
   * - ``fe_clk``
     - in
     - 1
     - west
     - ``sg13g2_IOPadIn``
     - front-end sample clock, 100 MHz, asynchronous to ``clk``
   * - ``fe_edge``
     - in
     - 1
     - west
     - ``sg13g2_IOPadIn``
     - an RF edge fell inside this sample
   * - ``fe_env``
     - in
     - 8
     - west
     - ``sg13g2_IOPadIn``
     - envelope, unsigned. Scan inputs 0 to 7 in shift mode
   * - ``fe_time``
     - in
     - 12
     - west, then south
     - ``sg13g2_IOPadIn``
     - fine time of the edge in 1/4096 of a sample, read only when ``fe_edge`` is 1
   * - ``rec_clk``
     - out
     - 1
     - east
     - ``sg13g2_IOPadOut16mA``
     - record clock, ``clk`` / 2
   * - ``rec_valid``
     - out
     - 1
     - east
     - ``sg13g2_IOPadOut16mA``
     - record byte valid. 0 whenever ``test_mode`` is 1
   * - ``rec_data``
     - out
     - 8
     - east
     - ``sg13g2_IOPadOut16mA``
     - record byte. Scan outputs 0 to 7 in shift mode
   * - ``spi_sck``
     - in
     - 1
     - north
     - ``sg13g2_IOPadIn``
     - SPI clock, 25 MHz at most, idle low
   * - ``spi_cs_n``
     - in
     - 1
     - north
     - ``sg13g2_IOPadIn``
     - SPI select, active low. Masked in test mode
   * - ``spi_mosi``
     - in
     - 1
     - north
     - ``sg13g2_IOPadIn``
     - SPI data in
   * - ``spi_miso``
     - out
     - 1
     - north
     - ``sg13g2_IOPadOut16mA``
     - SPI data out, always driven, 0 outside a read's data phase
   * - ``gate_out``
     - out
     - 1
     - north
     - ``sg13g2_IOPadOut16mA``
     - measurement gate
   * - ``sts_done``
     - out
     - 1
     - north
     - ``sg13g2_IOPadOut16mA``
     - pulse finished. BIST done in bist mode
   * - ``sts_err``
     - out
     - 1
     - north
     - ``sg13g2_IOPadOut16mA``
     - error flag. BIST fail in bist mode

Pad instances are named ``u_pad_<port>`` or ``u_pad_<port>_<bit>``. The 20 supply pads are listed in the integration
notes.

Port timing
===========

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - ports
     - timing at the pins
   * - ``fe_edge``, ``fe_env``, ``fe_time``
     - change 1.0 ns at the earliest and 4.5 ns at the latest after a rising ``fe_clk``, and are captured on the
       next rising ``fe_clk``
   * - ``rec_data``, ``rec_valid``
     - valid 7.5 ns before the rising ``rec_clk`` that samples them, held 0 ns after it
   * - ``spi_mosi``, ``spi_cs_n``
     - the master's launch delay may use 45% of the ``spi_sck`` period
   * - ``spi_miso``
     - launched on a rising ``spi_sck``. The master's setup before its next rising edge may use 45% of the period,
       and its hold is 0 ns
   * - ``gate_out``, ``sts_done``, ``sts_err``
     - valid 20 ns after the ``clk`` edge at its pad that launched them
   * - every output
     - 5 pF board load
   * - every port in shift mode, and the inputs and ``spi_miso`` in bist mode
     - 20% of the ``clk`` period each way for the tester. In bist mode the record, gate and status outputs keep the
       budgets above. The 133 MHz grade holds ``spi_miso`` at 0 in both test modes, so it has no timed path there
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - ``rst_n`` is asynchronous. ``test_mode`` and ``scan_en`` are static within a mode

Front end
=========

Every rising ``fe_clk`` captures one sample ``{fe_edge, fe_time, fe_env}``, and each captured sample is processed in
order. There is no valid signal, so an idle front end sends ``fe_env`` = 0 and ``fe_edge`` = 0. Samples that arrive
while the datapath is in reset are discarded, as the plan's Resets section describes.

Gate and status outputs
=======================

* ``gate_out`` follows the detector's gate one register later. It is high from the sample that opens the gate through
  the last sample of the pulse. It is never stretched. A dropped pulse still drives it.
* ``sts_done`` is high for exactly 4 cycles for each finished pulse, then low for at least 4. A finish that comes while
  ``sts_done`` is high, or in its 4 low cycles, is kept (one at most) and shown after them. A further finish in that
  time is not shown, but ``PULSES`` counts it. Dropped pulses never finish.
* ``sts_err`` shows the error flag. Each change of the pin is held for at least 4 cycles, after which the pin follows
  the flag's current value.
* In bist mode ``sts_done`` is the BIST done level and ``sts_err`` the BIST fail level. ``sts_done`` rises when the
  BIST has finished. ``sts_err`` rises at the first mismatch and stays high, so the result is read once ``sts_done``
  is high.

A pulse of ``N`` accepted edges (at most 512, see the plan's Edges) that is alone in the finish queue (every earlier
pulse has raised ``sts_done`` by the time its gate closes) raises ``sts_done`` within ``N + 40`` cycles of the fall of
``gate_out``, at every detector setting. A pulse that closes while an earlier one is still waiting raises ``sts_done``
within ``N + 40`` cycles of the later of its own ``gate_out`` fall and the earlier pulse's ``sts_done`` rise, because
pulses finish one at a time in gate-close order. Release 1.0 took up to 43 cycles for a pulse of 0 to 3 edges at
W = 16, H = 15.

The worst-case delays that the testbench checks at these pins are in the plan's Budgets section.

SPI
===

The port is a target in SPI mode 0 (``spi_sck`` idle low, ``spi_mosi`` sampled on the rising edge), most significant
bit first. A frame starts when ``spi_cs_n`` falls. It begins with a 16-bit header ``{rw, addr[14:0]}``, where ``rw``
= 1 is a read and ``addr`` is a word address.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - frame
     - bits
     - content
   * - write
     - 48
     - header, then 32 data bits on ``spi_mosi``. The write takes effect within 5 ``clk`` cycles after the 48th
       rising edge
   * - read
     - 56
     - header, 8 dummy bits (``spi_mosi`` ignored), then 32 data bits on ``spi_miso`` (``spi_mosi`` ignored)

In a read, data bit ``k`` is launched on the rising edge on which the master samples bit ``k+1`` of the data word
(the bit sent before it), and data bit 31 on the last rising edge of the dummy byte. ``spi_miso`` is 0 at all other
times. In the 133 MHz grade it is also held at 0 while ``test_mode`` is 1, in shift and bist mode, where release 1.1
shows the SPI flops' scan data on it. The value is taken in the ``clk`` domain after the 16th bit, and is back in the ``spi_sck`` domain before the
data phase at the fastest ``spi_sck``.

* ``spi_cs_n`` must rise after the last bit of each frame and stay high for at least 40 ns.
* A frame cut short by ``spi_cs_n`` has no effect. A read cut short after its 16th bit may still have made the read,
  which matters only for ``STATUS.read_conflict``.
* A write whose 48th bit was taken completes even if ``spi_cs_n`` rises right after that edge.
* Bits beyond the end of a frame are not part of the protocol, and the master must not send them.

Registers
=========

Addresses are 15-bit word addresses and every register is 32 bits wide. Writes to read-only or unmapped addresses are
ignored, and reads of unmapped addresses return 0. Reserved bits read as 0.

.. list-table::
   :header-rows: 1
   :widths: 22 14 8 56

   * - address
     - name
     - access
     - content
   * - 0x0000
     - ``ID``
     - RO
     - 0x50465031
   * - 0x0001
     - ``CTRL``
     - RW
     - run control, see below
   * - 0x0002
     - ``THRESH``
     - RW
     - detector thresholds
   * - 0x0003
     - ``SHAPE``
     - RW
     - minimum width, pre-trigger, bin width
   * - 0x0004
     - ``RUN_PULSES``
     - RW
     - pulses per run
   * - 0x0005
     - ``STATUS``
     - RO
     - run and error state
   * - 0x0006
     - ``TAGGED``
     - RO
     - pulses of the current or last run
   * - 0x0007
     - ``PULSES``
     - RO
     - pulses finished since reset
   * - 0x0008
     - ``DROPS``
     - RO
     - dropped pulses and records
   * - 0x0009
     - ``RING``
     - RO
     - records waiting
   * - 0x1000 + 0x200 b + n
     - ``BANK``
     - RO
     - bank ``b`` (0 to 4), bin ``n`` (0 to 511)

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 60

   * - register
     - bits
     - reset
     - field
   * - ``CTRL``
     - 0
     - 0
     - ``start``. Writing 1 starts a run (see Runs). Reads 0
   * - ``CTRL``
     - 1
     - 0
     - ``soft_reset``, a level. 1 holds the datapath in soft reset
   * - ``CTRL``
     - 2
     - 0
     - ``rec_enable``. 1 lets records start on the record port
   * - ``CTRL``
     - 3
     - 0
     - ``err_clear``. Writing 1 clears the error flag and ``STATUS.read_conflict``. Reads 0
   * - ``THRESH``
     - 7:0
     - 0x80
     - ``thr_high``, opens a candidate at ``env >= thr_high``
   * - ``THRESH``
     - 15:8
     - 0x40
     - ``thr_low``, keeps the pulse while ``env >= thr_low``
   * - ``SHAPE``
     - 3:0
     - 0
     - minimum width ``W`` - 1 (``W`` 1 to 16 samples)
   * - ``SHAPE``
     - 7:4
     - 0
     - pre-trigger ``H`` (0 to 15 samples)
   * - ``SHAPE``
     - 11:8
     - 0
     - bin width - 1 (bin width 1 to 16 samples)
   * - ``RUN_PULSES``
     - 12:0
     - 0
     - pulses per run. The register keeps bits 12:0 of the write and reads them back. 0 and 4,097 to 8,191 run
       4,096 pulses
   * - ``STATUS``
     - 0
     - 0
     - ``run_active``, from an accepted start to the run's end
   * - ``STATUS``
     - 1
     - 0
     - ``clear_busy``, while the start's bank clear runs
   * - ``STATUS``
     - 2
     - 0
     - ``run_done``, set when a run ends, cleared by a start
   * - ``STATUS``
     - 3
     - 0
     - ``aborted``, set when soft reset cuts a run or clear, cleared by a start
   * - ``STATUS``
     - 4
     - 0
     - ``err``, the error flag that drives ``sts_err``
   * - ``STATUS``
     - 5
     - 0
     - ``read_conflict``, set by a refused bank read, cleared by ``err_clear``
   * - ``TAGGED``
     - 12:0
     - 0
     - pulses tagged in the current or last run
   * - ``TAGGED``
     - 28:16
     - 0
     - tagged pulses finished
   * - ``PULSES``
     - 31:0
     - 0
     - pulses finished, tagged or not, wrapping
   * - ``DROPS``
     - 15:0
     - 0
     - pulses dropped for lack of a free set, saturating at 0xFFFF
   * - ``DROPS``
     - 31:16
     - 0
     - records dropped with the ring full, saturating at 0xFFFF
   * - ``RING``
     - 9:0
     - 0
     - records waiting in the ring, 0 to 512

Every ``CTRL`` write sets ``soft_reset`` and ``rec_enable`` to the written bits. A start that keeps the record port
enabled is therefore written as 0x5.

Thresholds take any values. With ``thr_low`` above ``thr_high`` the detector rules still apply as written.

The error flag is set by a dropped pulse that reaches its gate and by a dropped record. It stays set until
``err_clear``. ``TAGGED`` is cleared by a start. Soft reset clears ``TAGGED``, ``PULSES``, ``DROPS``, ``RING`` and the
error flag, sets ``aborted`` as above, and keeps ``run_done`` and ``read_conflict``. ``rst_n`` returns every register
to its reset value.

Bank words
----------

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - b
     - bank
     - word
   * - 0
     - ``env_sum``
     - [25] ``edge_count[16]``, [24] ``sample_count[16]``, [23:0] sum of envelopes, [31:26] 0
   * - 1
     - ``env_sq``
     - sum of squared envelopes
   * - 2
     - ``count``
     - [31:16] ``edge_count[15:0]``, [15:0] ``sample_count[15:0]``
   * - 3
     - ``res_sum``
     - sum of residual fractions, two's complement
   * - 4
     - ``res_sq``
     - sum of squared residual fractions

A bank read returns the bin's word if no run is active, no clear is running and ``soft_reset`` is 0. Otherwise it
returns 0 and sets ``STATUS.read_conflict``. A start clears all five banks to 0. The widths and the update rules are
in the plan's Number formats section.

The mean residual of a bin is ``res_sum`` divided by ``edge_count``. ``edge_count`` holds exactly the edges whose
residuals are added, the accepted edges of tagged pulses with two or more of them. A tagged pulse with fewer edges
adds its samples to ``sample_count``, ``env_sum`` and ``env_sq``, and nothing to ``edge_count``, ``res_sum`` or
``res_sq``. Release 1.0 adds the single edge of a one-edge pulse to ``edge_count``, which pulls the bin's mean
towards 0.

Runs
----

A start is taken when no run is active, no clear is running, and ``soft_reset`` is 0 both before the write and in
it. It latches ``RUN_PULSES``, clears ``run_done``, ``aborted`` and ``TAGGED``, sets ``run_active`` and starts the
512-cycle bank clear. Pulses whose gate opens after the clear are tagged until the programmed number is reached. The
run ends (``run_active`` falls and ``run_done`` is set) when that number is tagged and all tagged pulses have
finished. The run ends one cycle after ``TAGGED[28:16]`` counts its last tagged pulse.

Record port
===========

``rec_clk`` starts within four ``clk`` cycles after ``rst_n`` rises and then runs at ``clk`` / 2, during soft reset and
with records disabled too.
``rec_data`` and ``rec_valid`` change only on the falling ``clk`` edge that follows a rising ``rec_clk``, a quarter
``rec_clk`` period after it. The receiver samples them on the rising ``rec_clk``.

A record is 8 bytes, sent most significant byte first (bits 63:56), one byte per ``rec_clk`` period, with
``rec_valid`` high for exactly those 8 periods. Records may follow back to back. ``rec_data`` has no meaning while
``rec_valid`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - bits
     - field
     - content
   * - 63:44
     - start
     - sample number of the sample that opened the candidate (the first at or above ``thr_high``), wrapping at 2^20
   * - 43:32
     - width
     - pulse width in samples, saturating at 4,095
   * - 31:8
     - period
     - fitted period in 1/16 fine LSB, saturating at 2^24 - 1. 0 for pulses with fewer than two edges
   * - 7:0
     - peak
     - largest envelope of the pulse

Each non-dropped pulse writes one record into the ring when it finishes, in finish order. With ``rec_enable`` = 0 no
record starts (one in progress completes) and records wait in the ring. A record stops counting in ``RING`` when the
record port has read it from the ring. The port reads the next record while it sends one, so with ``rec_enable`` = 0
one record can wait in the port, outside ``RING``. It is sent first when the port is enabled again.

``rec_valid`` is 0 whenever ``test_mode`` is 1. ``rec_data`` shows the scan outputs only while shifting
(``test_mode`` = 1 and ``scan_en`` = 1). In bist mode it stays with the record port, which is idle there, so its
timing against ``rec_clk`` holds as in func mode.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - two SPI requests
     - They never overlap. Frames are sequential and each is complete before the next starts
   * - register read or write during a run
     - Allowed. A read returns the register as it stood in one ``clk`` cycle, with all its fields from that cycle
   * - read of a counter in the cycle it changes
     - The order is free. The value before or after the change is returned
   * - bank read during a run, a clear or soft reset
     - Refused. Returns 0 and sets ``read_conflict``. The streams and the clear are not disturbed
   * - bank read with no run active
     - Served on port B. No stream writes a bank then, since only tagged pulses update banks, so the word is final
   * - bank read in the cycle the run ends
     - The order is free. The read is either refused as during the run or served with the final word
   * - start while a run or a clear is active
     - Ignored. ``RUN_PULSES``, ``TAGGED`` and ``STATUS`` are unchanged
   * - start during soft reset, or in the write that ends it
     - Ignored
   * - bank clear against the streams
     - No conflict. The clear has sole use of port A and no pulse is tagged before it is done
   * - candidate opening as a finish frees a set
     - The set can be taken from the cycle after the finish. A candidate in the finish's own cycle finds it busy
   * - edge SRAM writes against replay
     - No conflict. Replay reads only the set of the pulse it serves, and that set is not given out again until the
       pulse has finished
   * - soft reset during a run or a clear
     - The run or clear stops, ``run_active`` falls and ``aborted`` is set. Banks keep their partial contents until
       the next start
   * - soft reset during a record
     - ``rec_valid`` falls at once, since the port's flops are reset asynchronously. The receiver sees fewer than 8
       bytes and must discard the record. The ring's other records are lost
   * - finish write and record-port read on the ring
     - The write goes first. The read follows in a later cycle, records keep their order, and ``rec_valid`` may
       fall between two records but never inside one
   * - finish with 512 records waiting
     - The record is dropped, ``DROPS[31:16]`` counts it and the error flag is set. The pulse still counts as finished
   * - ``THRESH`` or ``SHAPE`` write during a pulse
     - The open candidate or pulse keeps the values latched when it opened, for its live stream and replay too. The
       new values apply from the next candidate
   * - ``RUN_PULSES`` write during a run
     - Applies to the next run
   * - ``rec_enable`` cleared during a record
     - The record completes and no further record starts
   * - ``err_clear`` in the cycle of a new error event
     - The event wins. The flag stays set and ``DROPS`` counts the event
   * - ``spi_cs_n`` high against a write
     - Before the 48th bit the write is lost. After it the write completes
   * - ``rst_n`` during any transfer
     - Every domain is reset. The transfer is lost and the SPI port accepts the next frame as soon as ``rst_n`` rises.
       A frame still open at the release is ignored until ``spi_cs_n`` rises

Long-burst derivative
=====================

The long-burst derivative (``pfp_chip_1k``) has the pins, port timing, SPI frames, record format and every rule
above, with the depths doubled to 1,024 edges a pulse, 1,024 bins a bank and 1,024 records in the ring. Software tells
the parts apart by ``ID``. The table lists every difference that is seen at the ports and registers.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - item
     - release 1.3
     - long-burst derivative
   * - ``ID``
     - 0x50465031
     - 0x5046504C
   * - ``BANK`` address
     - 0x1000 + 0x200 b + n, bin ``n`` 0 to 511, last word 0x19FF
     - 0x1000 + 0x400 b + n, bin ``n`` 0 to 1,023, last word 0x23FF
   * - first unmapped address above the banks
     - 0x1A00
     - 0x2400
   * - ``RING``
     - bits 9:0, 0 to 512 records waiting
     - bits 10:0, 0 to 1,024 records waiting
   * - record dropped with the ring full
     - finish with 512 records waiting
     - finish with 1,024 records waiting
   * - edges accepted a pulse
     - the first 512, later edges masked
     - the first 1,024, later edges masked
   * - bins updated
     - ``p / bin_width`` 0 to 511, later samples dropped by both streams
     - ``p / bin_width`` 0 to 1,023, later samples dropped by both streams
   * - bank clear at a start
     - 512 cycles
     - 1,024 cycles
   * - finish of a pulse alone in the queue
     - within ``N + 40`` cycles for ``N`` up to 512
     - within ``N + 40`` cycles for ``N`` up to 1,024
   * - memory BIST in bist mode, ``sts_done`` after ``rst_n`` rises
     - about 10,300 cycles
     - about 20,500 cycles

The bank words, the record fields and their saturation are unchanged. The position stays 16 bits, so at bin width
16 only positions below 16,384 reach a bin. A pulse of 1,024 edges holds its set for up to about 1,060 cycles after its gate
closes, so further pulses are dropped and counted while both sets are busy, as in release 1.3 for 512 edges.

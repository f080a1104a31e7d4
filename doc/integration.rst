============================
Rupert-PFP integration notes
============================

Rupert-PFP is delivered as one flat die, ``pfp_chip``, 2468.34 um square, with its own ring of 63 IHP SG13G2 pads:
43 signal pads and 20 supply pads. The board provides two supplies, three clocks, a reset and two static mode pins.
The pin functions and their timing budgets are in the interface notes ("Rupert-PFP interface", sections Pins and Port
timing), and these notes do not repeat them. Every figure below comes from the layout and the whole sign-off of run
006, the clean-checkout sign-off of release 1.0 (commit ``25c068b``), or from the hand-off items that ``make
handover`` reads out of that sign-off.

Release 1.1 is release 1.0 with ECO 1, which changes only the detector's live stream inside the core (26 cells
added and 3 removed, 55 nets rerouted). Its die, pads, pins, supply grid and clock tree are those of release 1.0.
Run 007 gave it the same port timing and static drop, and 61.4 mW of peak power against 61.5. Its hand-off items
are built in ``build/pfp_chip_eco1`` by ``make signoff``. The finish bound that a board's software can rely on is in
the interface notes (section Gate and status outputs).

The 133 MHz grade, ``pfp_chip_133`` (release 1.2), is the same die with the same pads, pin order and supply grid,
for a 7.5 ns ``clk``. Its differences for the board are listed in its own section below, and its hand-off items are
built in ``build/pfp_chip_133`` by ``make signoff``. Its figures come from run 010.

The low-power release, ``pfp_chip_lp`` (release 1.3), is the 120 MHz chip of release 1.1 with clock gates, in the
same die with the same pads, pin order and supply grid. It behaves as release 1.1 at every pin. Its differences for
the board are listed in its own section below, and its hand-off items are built in ``build/pfp_chip_lp`` by ``make
signoff``. Its figures come from run 014.

Supplies
========

.. list-table::
   :header-rows: 1
   :widths: 18 22 16 44

   * - supply
     - nominal
     - pads
     - use
   * - ``VDD`` / ``VSS``
     - 1.2 V (1.08 to 1.32 V across the timing corners)
     - six pairs
     - core logic, SRAMs and the pad cells' core side
   * - ``IOVDD`` / ``IOVSS``
     - 3.3 V (3.0 to 3.6 V across the pad corners)
     - four pairs
     - pad drivers and receivers

Every supply pad must be bonded. The core grid is sized for the current split over all six core pairs, and a missing
pair raises the current in its neighbours beyond the plan.

In run 006 peak power is 61.5 mW on the peak workload (func mode, typical corner), of which 55.8 mW is drawn by the
core and its SRAMs. The activity comes from a simulation without cell delays, so glitch power is not included. The
grid is judged at 1.25 times peak power, and we scale the measured static drop by 1.25 because the grid is linear:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - rail
     - drop at peak power
     - drop at 1.25 times peak
     - share of the 2% limit
   * - ``VDD``
     - 5.54 mV (0.462%)
     - 6.93 mV (0.577%)
     - 28.9%
   * - ``VSS``
     - 5.59 mV (0.466%)
     - 6.99 mV (0.582%)
     - 29.1%

At 1.25 times peak power the current-density check finds every wire, via and pad feed of the grid at or below 0.242
of 70% of its DC limit, the worst being a Metal1 rail. Both analyses leave out the pads' own current, and neither covers
``IOVDD`` and ``IOVSS``.

Pads
====

Each side is listed in order of increasing coordinate, so the west and east sides run from south to north and the
south and north sides from west to east. Coordinates are in um from the die's lower-left corner. The grid feed is the
point on the pad strap where the sign-off's power-grid analysis connects the rail.

.. csv-table::
   :header: "side", "order", "pad", "cell", "signal", "bond pad centre", "grid feed"
   :widths: 7, 4, 20, 20, 19, 14, 16

   west, 1, ``u_pad_fe_time_3``, ``sg13g2_IOPadIn``, "``fe_time[3]``", "96.4, 372.4", ""
   west, 2, ``u_pad_fe_time_2``, ``sg13g2_IOPadIn``, "``fe_time[2]``", "96.4, 473.4", ""
   west, 3, ``u_pad_fe_time_1``, ``sg13g2_IOPadIn``, "``fe_time[1]``", "96.4, 574.4", ""
   west, 4, ``u_pad_fe_time_0``, ``sg13g2_IOPadIn``, "``fe_time[0]``", "96.4, 675.4", ""
   west, 5, ``u_pad_vdd_w0``, ``sg13g2_IOPadVdd``, "``VDD``, core pair w0", "96.4, 776.4", "TopMetal2 (280.4, 773.4)"
   west, 6, ``u_pad_fe_clk``, ``sg13g2_IOPadIn``, "``fe_clk``", "96.4, 877.4", ""
   west, 7, ``u_pad_fe_edge``, ``sg13g2_IOPadIn``, "``fe_edge``", "96.4, 978.4", ""
   west, 8, ``u_pad_iovss_w``, ``sg13g2_IOPadIOVss``, "``IOVSS``, I/O pair", "96.4, 1079.4", ""
   west, 9, ``u_pad_fe_env_0``, ``sg13g2_IOPadIn``, "``fe_env[0]``", "96.4, 1180.4", ""
   west, 10, ``u_pad_fe_env_1``, ``sg13g2_IOPadIn``, "``fe_env[1]``", "96.4, 1281.4", ""
   west, 11, ``u_pad_fe_env_2``, ``sg13g2_IOPadIn``, "``fe_env[2]``", "96.4, 1382.4", ""
   west, 12, ``u_pad_fe_env_3``, ``sg13g2_IOPadIn``, "``fe_env[3]``", "96.4, 1483.4", ""
   west, 13, ``u_pad_iovdd_w``, ``sg13g2_IOPadIOVdd``, "``IOVDD``, I/O pair", "96.4, 1584.4", ""
   west, 14, ``u_pad_fe_env_4``, ``sg13g2_IOPadIn``, "``fe_env[4]``", "96.4, 1685.4", ""
   west, 15, ``u_pad_fe_env_5``, ``sg13g2_IOPadIn``, "``fe_env[5]``", "96.4, 1786.4", ""
   west, 16, ``u_pad_fe_env_6``, ``sg13g2_IOPadIn``, "``fe_env[6]``", "96.4, 1887.4", ""
   west, 17, ``u_pad_fe_env_7``, ``sg13g2_IOPadIn``, "``fe_env[7]``", "96.4, 1988.4", ""
   west, 18, ``u_pad_vss_w0``, ``sg13g2_IOPadVss``, "``VSS``, core pair w0", "96.4, 2089.4", "TopMetal1 (300.4, 2089.4)"
   south, 1, ``u_pad_fe_time_4``, ``sg13g2_IOPadIn``, "``fe_time[4]``", "372.4, 96.4", ""
   south, 2, ``u_pad_fe_time_5``, ``sg13g2_IOPadIn``, "``fe_time[5]``", "473.4, 96.4", ""
   south, 3, ``u_pad_fe_time_6``, ``sg13g2_IOPadIn``, "``fe_time[6]``", "574.4, 96.4", ""
   south, 4, ``u_pad_fe_time_7``, ``sg13g2_IOPadIn``, "``fe_time[7]``", "675.4, 96.4", ""
   south, 5, ``u_pad_vdd_s0``, ``sg13g2_IOPadVdd``, "``VDD``, core pair s0", "776.4, 96.4", "TopMetal2 (773.4, 280.4)"
   south, 6, ``u_pad_fe_time_8``, ``sg13g2_IOPadIn``, "``fe_time[8]``", "877.4, 96.4", ""
   south, 7, ``u_pad_fe_time_9``, ``sg13g2_IOPadIn``, "``fe_time[9]``", "978.4, 96.4", ""
   south, 8, ``u_pad_vss_s0``, ``sg13g2_IOPadVss``, "``VSS``, core pair s0", "1079.4, 96.4", "TopMetal1 (1073.4, 300.4)"
   south, 9, ``u_pad_fe_time_10``, ``sg13g2_IOPadIn``, "``fe_time[10]``", "1180.4, 96.4", ""
   south, 10, ``u_pad_fe_time_11``, ``sg13g2_IOPadIn``, "``fe_time[11]``", "1281.4, 96.4", ""
   south, 11, ``u_pad_iovdd_s``, ``sg13g2_IOPadIOVdd``, "``IOVDD``, I/O pair", "1382.4, 96.4", ""
   south, 12, ``u_pad_clk``, ``sg13g2_IOPadIn``, "``clk``", "1483.4, 96.4", ""
   south, 13, ``u_pad_iovss_s``, ``sg13g2_IOPadIOVss``, "``IOVSS``, I/O pair", "1584.4, 96.4", ""
   south, 14, ``u_pad_rst_n``, ``sg13g2_IOPadIn``, "``rst_n``", "1685.4, 96.4", ""
   south, 15, ``u_pad_vdd_s1``, ``sg13g2_IOPadVdd``, "``VDD``, core pair s1", "1786.4, 96.4", "TopMetal2 (1773.4, 280.4)"
   south, 16, ``u_pad_test_mode``, ``sg13g2_IOPadIn``, "``test_mode``", "1887.4, 96.4", ""
   south, 17, ``u_pad_scan_en``, ``sg13g2_IOPadIn``, "``scan_en``", "1988.4, 96.4", ""
   south, 18, ``u_pad_vss_s1``, ``sg13g2_IOPadVss``, "``VSS``, core pair s1", "2089.4, 96.4", "TopMetal1 (2102.4, 300.4)"
   east, 1, ``u_pad_vdd_e0``, ``sg13g2_IOPadVdd``, "``VDD``, core pair e0", "2371.4, 399.4", "TopMetal2 (2187.4, 402.4)"
   east, 2, ``u_pad_rec_data_0``, ``sg13g2_IOPadOut16mA``, "``rec_data[0]``", "2371.4, 527.4", ""
   east, 3, ``u_pad_rec_data_1``, ``sg13g2_IOPadOut16mA``, "``rec_data[1]``", "2371.4, 655.4", ""
   east, 4, ``u_pad_rec_data_2``, ``sg13g2_IOPadOut16mA``, "``rec_data[2]``", "2371.4, 783.4", ""
   east, 5, ``u_pad_iovdd_e``, ``sg13g2_IOPadIOVdd``, "``IOVDD``, I/O pair", "2371.4, 911.4", ""
   east, 6, ``u_pad_rec_data_3``, ``sg13g2_IOPadOut16mA``, "``rec_data[3]``", "2371.4, 1039.4", ""
   east, 7, ``u_pad_rec_data_4``, ``sg13g2_IOPadOut16mA``, "``rec_data[4]``", "2371.4, 1167.4", ""
   east, 8, ``u_pad_rec_data_5``, ``sg13g2_IOPadOut16mA``, "``rec_data[5]``", "2371.4, 1295.4", ""
   east, 9, ``u_pad_iovss_e``, ``sg13g2_IOPadIOVss``, "``IOVSS``, I/O pair", "2371.4, 1423.4", ""
   east, 10, ``u_pad_rec_data_6``, ``sg13g2_IOPadOut16mA``, "``rec_data[6]``", "2371.4, 1551.4", ""
   east, 11, ``u_pad_rec_data_7``, ``sg13g2_IOPadOut16mA``, "``rec_data[7]``", "2371.4, 1679.4", ""
   east, 12, ``u_pad_rec_valid``, ``sg13g2_IOPadOut16mA``, "``rec_valid``", "2371.4, 1807.4", ""
   east, 13, ``u_pad_rec_clk``, ``sg13g2_IOPadOut16mA``, "``rec_clk``", "2371.4, 1935.4", ""
   east, 14, ``u_pad_vss_e0``, ``sg13g2_IOPadVss``, "``VSS``, core pair e0", "2371.4, 2063.4", "TopMetal1 (2167.4, 2063.4)"
   north, 1, ``u_pad_vdd_n0``, ``sg13g2_IOPadVdd``, "``VDD``, core pair n0", "408.4, 2371.4", "TopMetal2 (408.4, 2187.4)"
   north, 2, ``u_pad_gate_out``, ``sg13g2_IOPadOut16mA``, "``gate_out``", "545.4, 2371.4", ""
   north, 3, ``u_pad_vss_n0``, ``sg13g2_IOPadVss``, "``VSS``, core pair n0", "682.4, 2371.4", "TopMetal1 (673.4, 2167.4)"
   north, 4, ``u_pad_sts_done``, ``sg13g2_IOPadOut16mA``, "``sts_done``", "819.4, 2371.4", ""
   north, 5, ``u_pad_iovdd_n``, ``sg13g2_IOPadIOVdd``, "``IOVDD``, I/O pair", "956.4, 2371.4", ""
   north, 6, ``u_pad_sts_err``, ``sg13g2_IOPadOut16mA``, "``sts_err``", "1093.4, 2371.4", ""
   north, 7, ``u_pad_vdd_n1``, ``sg13g2_IOPadVdd``, "``VDD``, core pair n1", "1230.4, 2371.4", "TopMetal2 (1223.4, 2187.4)"
   north, 8, ``u_pad_spi_sck``, ``sg13g2_IOPadIn``, "``spi_sck``", "1367.4, 2371.4", ""
   north, 9, ``u_pad_iovss_n``, ``sg13g2_IOPadIOVss``, "``IOVSS``, I/O pair", "1504.4, 2371.4", ""
   north, 10, ``u_pad_spi_cs_n``, ``sg13g2_IOPadIn``, "``spi_cs_n``", "1641.4, 2371.4", ""
   north, 11, ``u_pad_vss_n1``, ``sg13g2_IOPadVss``, "``VSS``, core pair n1", "1778.4, 2371.4", "TopMetal1 (1773.4, 2167.4)"
   north, 12, ``u_pad_spi_mosi``, ``sg13g2_IOPadIn``, "``spi_mosi``", "1915.4, 2371.4", ""
   north, 13, ``u_pad_spi_miso``, ``sg13g2_IOPadOut16mA``, "``spi_miso``", "2052.4, 2371.4", ""

The core pairs stand two on the north side, two on the south, and one each on the east and west. Each side has one
I/O pair.

Board load and input edges
==========================

Every output is timed into 5 pF. That is above the 2.1 pF limit of the 16 mA pad's Liberty, but within its delay
tables, so sign-off times the pads at 5 pF and does not judge their output slew. Every input, clocks included, is
timed as driven by the kit's ``sg13g2_buf_4``. At the pins that gave transitions of 0.40 ns at the slow corner,
0.26 ns at the typical corner and 0.16 ns at the fast corner in run 006. A board with more load or slower edges must
be timed again with the views.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - clock
     - source
     - requirement
   * - ``clk``
     - board oscillator, 120 MHz
     - Timed with a 50% duty cycle and 0.25 ns of setup uncertainty. The record port launches on the falling edge,
       so any duty-cycle error comes out of its margin. Must run whenever ``rst_n`` is high.
   * - ``fe_clk``
     - RF front end, 100 MHz
     - Any phase against ``clk``. The front end launches ``fe_*`` on its rising edge. Their capture has the smallest
       setup margin of func mode (0.23 ns at the slow corner in run 006), so the ``fe_clk`` and ``fe_*`` traces must
       be matched.
   * - ``spi_sck``
     - SPI host, 25 MHz at most
     - Idle low while ``spi_cs_n`` is high.
   * - ``rec_clk``
     - output, ``clk`` / 2
     - Forwarded with ``rec_data`` and ``rec_valid`` to the record receiver.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - reset
     - minimum
     - note
   * - ``rst_n`` low
     - 50 ns
     - two edges of ``clk`` and of ``fe_clk``, with margin for the pad and the reset tree
   * - ``spi_cs_n`` high between frames
     - 40 ns
     - a frame cut short has no effect
   * - soft reset (``CTRL.soft_reset``)
     - 8 ``clk`` cycles
     - always met, since two ``CTRL`` writes are at least 48 ``spi_sck`` periods apart

The reset behaviour of each domain is described in the plan ("Rupert-PFP plan", section Resets). In normal use:

1. Bring up both supplies with ``rst_n``, ``test_mode`` and ``scan_en`` low.
2. Start ``clk`` and ``fe_clk`` and hold ``rst_n`` low for at least 50 ns.
3. Release ``rst_n``. The SPI port accepts a frame at once.
4. Write ``THRESH``, ``SHAPE`` and ``RUN_PULSES``, then write 0x5 to ``CTRL`` to enable the record port and start a
   run.
5. Poll ``STATUS`` (or count ``sts_done``) until ``run_done`` is set, then read the banks.

To recover the measurement datapath without touching the configuration, write ``CTRL`` with ``soft_reset`` = 1 and
then with ``soft_reset`` = 0. Every ``CTRL`` write also sets ``rec_enable``, so both writes must carry the wanted
``rec_enable`` bit.

Record receiver
===============

The receiver samples ``rec_data`` and ``rec_valid`` on the rising edge of ``rec_clk``. At the pins they are valid
7.5 ns before that edge and held 0 ns after it ("Rupert-PFP interface", section Port timing). In run 006 sign-off met
both with margin, at least 2.50 ns for setup at the slow corner and 3.75 ns for hold at the fast corner. The
receiver's own setup and hold and the skew between the traces must fit in those margins, so ``rec_clk``, ``rec_valid``
and ``rec_data`` should be routed as one matched group.

A record is eight consecutive bytes with ``rec_valid`` high, most significant first. Gaps with ``rec_valid`` low may
fall between records. A group of fewer than eight bytes is left by a reset during a record and must be discarded. The
start field wraps every 2^20 samples (10.49 ms), so a receiver that needs absolute times keeps its own count of wraps.

SPI host
========

The host drives SPI mode 0 at up to 25 MHz. The timing takes ``spi_mosi`` and ``spi_cs_n`` as launched up to 45% of
the period after a rising ``spi_sck`` edge, and in run 006 the slowest of their paths had 16.6 ns to spare at the slow
corner. A host that launches on the falling edge therefore has up to 14.6 ns for its own delay at 25 MHz.

The chip launches each ``spi_miso`` bit on the rising edge on which the host takes the one before, so the host's setup
may use 45% of the period and its hold must not exceed 0 ns. In func mode the sign-off of run 006 met that budget with
at least 15.2 ns for setup (slow corner) and 1.74 ns for hold (fast corner). A read frame carries one dummy byte
between header and data, and needs no extra wait at any ``spi_sck`` rate.

Test modes
==========

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 16 44

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - tester budget at the pins
   * - func
     - 0
     - 0
     - 120 MHz
     - none, the board's
   * - shift
     - 1
     - 1
     - 20 MHz (50 ns)
     - 20% of the period each way on every port
   * - bist
     - 1
     - 0
     - 120 MHz
     - 20% of the period on the inputs and ``spi_miso``. The record, gate and status outputs keep their func budgets

The tester budget lets each input change up to 20% of the period after a rising ``clk`` edge, and each output be
strobed in the last 20% of the period before the next one. In test mode a clock mux puts the ``fe_clk`` and
``spi_sck`` domains on ``clk``, so the tester holds ``fe_clk`` and ``spi_sck`` low, and ``spi_cs_n`` has no effect.
``rec_valid`` stays 0. The mode pins are held for the whole of a mode. Outputs after a return to func mode without
``rst_n`` were not verified, so the chip must be reset before it is used again.

Scan shift
----------

There are eight chains, with ``fe_env[k]`` as the input and ``rec_data[k]`` as the output of chain ``k``. Every chain
holds 612 flops, and chain 7 shifts in 611 cycles since it passes from a falling-edge flop to a rising-edge one, as
the scan-shift check found on the final netlist of run 006.

1. Hold ``rst_n`` high and set ``test_mode`` = 1 and ``scan_en`` = 1.
2. Drive ``clk`` at 50 ns. Change ``fe_env`` within 10 ns after each rising edge, and strobe ``rec_data`` in the
   10 ns before the next one.
3. The first bit shifted in appears on ``rec_data`` after 612 rising edges (611 for chain 7).

In test mode every reset synchronizer except the BIST's own is bypassed, so ``rst_n`` low clears the chains at once.

Memory BIST
-----------

The BIST runs March C- and a power-of-two address pass on each port of the eight SRAMs, in two groups of ports.

1. Set ``test_mode`` = 1 and ``scan_en`` = 0, drive ``clk`` at 120 MHz and hold ``rst_n`` low for at least 50 ns.
2. Release ``rst_n`` at any phase of ``clk``. The BIST leaves reset through its own synchronizer.
3. ``sts_done`` is high 10,289 ``clk`` cycles after the release at most, 85.7 us at 120 MHz.
4. Read ``sts_err`` once ``sts_done`` is high, 0 for a pass. It may rise earlier, at the first mismatch, and stays
   high.

The cycle count comes from the testbench on the final netlist of run 006, with ``rst_n`` released at 0.4, 2.3, 4.6 and
7.1 ns after the rising ``clk`` edge: 10,289 cycles at the first phase and 10,288 at the others. On that netlist the BIST passed at all four
phases, and it raised ``sts_err`` for a stuck bit planted in ``u_edge0``, ``u_ring`` and ``u_bank_res_sq`` in turn.

Hand-off views
==============

``make views`` builds the views from the final layout into ``build/pfp_chip/views/`` and reads each of them back
before it finishes. ``make handover`` lists them with their sizes and SHA-256 digests, together with the final GDS
and netlist, and collects the drop, current-density and BIST figures quoted here. The views are build outputs and are
not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - view
     - file
     - content and what it leaves out
   * - GDS
     - ``pfp_chip.gds``
     - copy of the merged, filled and sealed layout of the GDS stage, the one that sign-off checked
   * - LEF
     - ``pfp_chip.lef``
     - abstract of the die, with the 43 signal pins and the ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` pins on the
       TopMetal2 bond pads. Every layer in use is blocked over the whole die
   * - netlist
     - ``pfp_chip.v``
     - final Verilog netlist after scan and routing. It leaves out the supply pins, bond pads, pad fillers and
       corner cells, which are only drawn
   * - Liberty
     - ``pfp_chip_<corner>.lib``
     - timing model of func mode at one corner, with arcs from the pins and no board driver
   * - SPEF
     - ``pfp_chip_<corner>.spef``
     - parasitics at one corner
   * - SDC
     - ``pfp_chip_<mode>.sdc``
     - constraints of one mode as the timer holds them after the clock tree, every clock propagated

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, and the modes func, shift and bist.

Parasitics are extracted once from the routed database with the kit's nominal rules, as in sign-off. The slow and
fast corners scale every capacitance by 1.12 and 0.88 and keep the nominal resistance, as sign-off does. The bond
pads are not in the netlist, so their pins become inner nodes of the port nets, and their metal still loads the pads.

Each timing model is written in a layout session of its own corner, because with several corners loaded the fast
model would take the slow clock-to-output times. The user adds the board driver of their own board. The model writer
leaves out exceptions given with ``-through`` or ``-to``, which are the record port's multicycle path and the
test-path false paths of func mode. Such paths are therefore tighter in the model than on the chip. The SRAMs have no
fast view at -40 C, so the fast model uses their -55 C view.

The read-back checks stop ``make views`` on any failure, or on any warning while a view is read:

* The netlist links against the kit's slow Liberty, with no cell left as a black box.
* Each model has exactly the netlist's ports and directions, its own corner's voltage and temperature, and a clock to
  ``gate_out`` time that falls from slow to typical to fast.
* Each SPEF reads onto the netlist and annotates every driven net, and its first net carries the typical capacitance
  times the corner's factor.
* Each SDC reads onto the netlist, with the mode's clocks, all propagated.
* The LEF reads after the technology LEF and holds a block whose pins match the netlist's ports, with shapes inside
  the outline, and blockages.

To try the views before routing is done, ``VIEW_DB`` names another database and ``VIEW_PARASITICS`` (``placement`` or
``global_route``) replaces extraction by wire estimates. Such views are only for trying the scripts.

133 MHz grade
=============

The grade uses the board of release 1.1 unchanged. What differs:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - 120 MHz grade
     - 133 MHz grade
   * - ``clk``
     - 120 MHz, 0.25 ns setup uncertainty
     - 133.3 MHz (7.5 ns), 0.225 ns setup uncertainty
   * - ``rec_clk``
     - 60 MHz
     - 66.7 MHz. ``rec_data`` and ``rec_valid`` are still valid 7.5 ns before its rising edge
   * - ``gate_out``, ``sts_done``, ``sts_err``
     - valid 20 ns after the ``clk`` pad edge
     - the same 20 ns. ``sts_done`` and ``sts_err`` hold each value four cycles, 30 ns
   * - ``spi_miso`` in test mode
     - shows the SPI flops' scan data
     - held at 0 in shift and bist mode
   * - memory BIST
     - 10,288 cycles, 85.7 us
     - 10,287 cycles, 77.15 us at 7.5 ns
   * - peak power on the workload
     - 61.4 mW
     - 64.6 mW
   * - static drop at 1.25 times peak power
     - 0.577% (VDD), 0.582% (VSS)
     - 0.621% (VDD), 0.649% (VSS)
   * - worst current density at 1.25 times peak power
     - 0.242 of the allowed
     - 0.259 of the allowed

The grade's hand-off views are built into ``build/pfp_chip_133/views/`` by the same rules and read back by the same
checks, with the grade's constraints in the SDC of each mode. The BIST procedure above holds with ``clk`` at 133.3 MHz,
and the scan shift procedure is unchanged at 20 MHz.

Low-power release
=================

The release uses the board of release 1.1 unchanged, with the same clocks, port budgets, tester budgets and test
procedures. What differs:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - release 1.1
     - low-power release
   * - peak power on the workload
     - 61.4 mW
     - 53.8 mW
   * - static drop at 1.25 times peak power
     - 0.577% (VDD), 0.582% (VSS)
     - 0.528% (VDD), 0.496% (VSS)
   * - worst current density at 1.25 times peak power
     - 0.242 of the allowed
     - 0.256 of the allowed
   * - mean ``clk`` arrival at the registers, slow corner
     - 2.24 ns
     - 2.47 ns
   * - memory BIST
     - 10,288 cycles, 85.7 us
     - the same
   * - clock gates in the netlist
     - none
     - 535 ``sg13g2_slgcp_1``: 27 of the RTL and 508 copies that the tree stage placed beside their flops

The gates pass every clock edge while ``scan_en`` is 1, so scan shift is unchanged. In bist mode the memory BIST and
the SRAM read registers are clocked as in release 1.1. A tool that reads the final netlist sees the gate copies as
latches of their own: the equivalence proof of the final netlist folds each copy into its gate after checking that it
takes the gate's enable and test enable (``checks/gate_copies.py``). The worst current density is higher than release
1.1's although the power is lower; it is judged on the new layout's own worst Metal1 segment.

Compact release
===============

Release 1.4 is the low-power release's netlist in a smaller die, with the same clocks, port budgets, tester budgets,
test procedures and pin order. Each pad keeps its edge and its place in the order, but the pads stand closer
together, so the package's bond diagram changes:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - low-power release
     - compact release
   * - die, square
     - 2,468.34 um
     - 2,340.00 um
   * - pad pitch, west and south edges (18 pads)
     - 101 um
     - 94 um
   * - pad pitch, east edge (14 pads)
     - 128 um
     - 119 um
   * - pad pitch, north edge (13 pads)
     - 137 um
     - 128 um
   * - peak power on the workload
     - 53.8 mW
     - 53.8 mW
   * - static drop at 1.25 times peak power
     - 0.528% (VDD), 0.496% (VSS)
     - 0.510% (VDD), 0.584% (VSS)
   * - worst current density at 1.25 times peak power
     - 0.256 of the allowed
     - 0.317 of the allowed

The pad coordinates are in the release's LEF and DEF (``build/pfp_chip_compact/views``). The hand-off views, the
test procedures and the memory BIST (10,289 cycles) are as for the low-power release.

Long-burst derivative
=====================

Release 1.5 adds ``pfp_chip_1k``, a second part for counters that measure long bursts: 1,024 edges a pulse, 1,024 bins
in each bank and 1,024 records in the ring, on the kit's 1,024-word SRAMs. It has release 1.3's pads, pad edges and
pin order, clocks, port budgets, tester budgets and test procedures, so a board takes either part. Its die is larger,
and the pads stand further apart, so the bond diagram is its own:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - low-power release
     - long-burst derivative
   * - die, square
     - 2,468.34 um
     - 2,861.46 um
   * - pad pitch, west and south edges (18 pads)
     - 101 um
     - 122 um
   * - pad pitch, east edge (14 pads)
     - 128 um
     - 154 um
   * - pad pitch, north edge (13 pads)
     - 137 um
     - 165 um
   * - peak power on the workload
     - 53.8 mW
     - 61.3 mW (run 019)
   * - static drop at 1.25 times peak power
     - 0.528% (VDD), 0.496% (VSS)
     - 0.549% (VDD), 0.596% (VSS)
   * - worst current density at 1.25 times peak power
     - 0.256 of the allowed
     - 0.248 of the allowed

The pad coordinates are in the derivative's LEF and DEF (``build/pfp_chip_1k/views``). Software tells the parts apart
by ``ID``, 0x5046504C for the derivative. Its register map differs only in the bank addresses (0x1000 + 0x400 b + n,
up to 0x23FF), in ``RING``, which counts up to 1,024 in bits 10:0, and in a bank clear of 1,024 cycles at a run's
start. The interface notes list the differences ("Rupert-PFP interface", section Long-burst derivative). The memory
BIST takes 20,532 cycles (171.1 us, run 019) from the ``rst_n`` release to ``sts_done``, about twice release 1.3's, and a tester that
waits for ``sts_done`` in bist mode must allow for it. The scan chains and shift procedure are as for the low-power
release, with 627 to 628 flops a chain.

Known weaknesses
================

* The mean residual of a bin, ``res_sum`` divided by the edge count, is pulled towards 0 by tagged pulses with one
  edge. Such a pulse has no fit, so it adds no residual, but its edge still enters the bin's count. A bin that holds
  one edge of an eight-edge pulse at +0.10 of a period reads +0.05 once a one-edge pulse puts its edge in the same
  bin. The host cannot correct this from the records, because a pulse with one edge and a pulse with none both give a
  period of 0 ("Rupert-PFP interface", section Bank words).
* The current density of each supply pad's connection is judged at the strap where the grid analysis feeds the rail,
  with the current fed there (worst 0.070 of the allowed, at ``u_pad_vss_s0``). The pad cell's own metal is the kit's
  and is not judged.
* Output slew at the pads is not judged, since the 5 pF load lies beyond the pad's Liberty limit.
* No scan test patterns are delivered. The chains were verified by shifting alone.
* Pulses longer than 65,536 samples (655 us) and periods that saturate the record field were not simulated on the
  chip. Only the model's own tests cover them.

============================
Rupert-PFP integration notes
============================

Rupert-PFP is delivered as one flat die, ``pfp_chip``, with its own pad ring of 63 IHP SG13G2 I/O cells. The board
provides two supplies, three clocks, a reset and two static mode pins. These notes cover what the board and the
receiving system must do. Pin functions and timing figures are in the interface notes (``doc/interface.rst``).

Supplies and pads
=================

.. list-table::
   :header-rows: 1
   :widths: 18 16 22 44

   * - supply
     - nominal
     - pads
     - use
   * - ``VDD`` / ``VSS``
     - 1.2 V
     - six pairs
     - core logic, SRAMs and the pad cells' core side
   * - ``IOVDD`` / ``IOVSS``
     - 3.3 V
     - four pairs
     - pad drivers and receivers

The timing corners span 1.08 V at 125 C to 1.32 V at -40 C on the core supply. Signal levels at the pads are those
of the I/O supply.

.. list-table::
   :header-rows: 1
   :widths: 12 28 28 32

   * - side
     - core pairs
     - I/O pair
     - signals
   * - north
     - ``u_pad_vdd_n0``, ``u_pad_vdd_n1`` and their ``vss``
     - ``u_pad_iovdd_n``, ``u_pad_iovss_n``
     - SPI, ``gate_out``, ``sts_done``, ``sts_err``
   * - east
     - ``u_pad_vdd_e0``, ``u_pad_vss_e0``
     - ``u_pad_iovdd_e``, ``u_pad_iovss_e``
     - record port
   * - south
     - ``u_pad_vdd_s0``, ``u_pad_vdd_s1`` and their ``vss``
     - ``u_pad_iovdd_s``, ``u_pad_iovss_s``
     - ``fe_time[11:4]``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
   * - west
     - ``u_pad_vdd_w0``, ``u_pad_vss_w0``
     - ``u_pad_iovdd_w``, ``u_pad_iovss_w``
     - ``fe_time[3:0]``, ``fe_clk``, ``fe_edge``, ``fe_env``

Every supply pad must be bonded. The core grid is sized for the current split over all six core pairs, so a missing
pair raises the current in its neighbours beyond the plan. The pad order within each side is set in the floorplan script
(``flow/floorplan.py``), with the supply pads spread between signal pads.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - clock
     - source
     - requirement
   * - ``clk``
     - board oscillator, 120 MHz
     - Duty cycle between 45% and 55%, because the record port launches its data on the falling edge. Must run
       whenever the chip is out of reset.
   * - ``fe_clk``
     - RF front end, 100 MHz, sent with its data
     - Any phase against ``clk``. The front end launches ``fe_*`` on its rising edge.
   * - ``spi_sck``
     - host controller
     - Idle low while ``spi_cs_n`` is high. Any rate up to the interface's maximum.
   * - ``rec_clk``
     - output, ``clk`` / 2
     - Forwarded with ``rec_data`` and ``rec_valid`` to the record receiver.

The board must drive every input with a transition (10% to 90%) of 1 ns or less at the pad, and keep the ``fe_clk``
and ``fe_*`` traces matched, since the front-end hold at the pins is close to zero.

Reset sequence
==============

1. Bring up both supplies with ``rst_n`` low and ``test_mode`` and ``scan_en`` low.
2. Start ``clk`` and ``fe_clk``, and keep ``rst_n`` low for at least the minimum given in the plan's Resets section.
3. Release ``rst_n``. The SPI port accepts a frame at once.
4. Write ``THRESH``, ``SHAPE`` and ``RUN_PULSES``, then write 0x5 to ``CTRL`` to enable the record port and start a
   run.
5. Poll ``STATUS`` (or count ``sts_done``) until ``run_done`` is set, then read the banks.

To recover the measurement datapath without touching the configuration, write ``CTRL`` with ``soft_reset`` = 1, then
write it again with ``soft_reset`` = 0. Because each ``CTRL`` write also sets ``rec_enable``, both writes must carry the
wanted ``rec_enable`` bit.

Mode pins
=========

``test_mode`` and ``scan_en`` select the mode (func 0 and 0, shift 1 and 1, bist 1 and 0). In normal use both are tied
low. They must not change while ``rst_n`` is high. In test mode ``spi_cs_n`` has no effect and ``rec_valid`` stays 0.
While shifting, ``fe_env`` carries scan data in and ``rec_data`` carries it out.

For the memory BIST, hold ``test_mode`` = 1 and ``scan_en`` = 0, run ``clk`` at full speed, release ``rst_n`` and wait
for ``sts_done`` to rise (the plan gives the BIST's length). ``sts_err`` then gives the result. It may rise earlier, at
the first mismatch, and stays high. ``rec_data`` shows the idle record port in bist mode.

Record receiver
===============

The receiver samples ``rec_data`` and ``rec_valid`` on the rising edge of ``rec_clk``. The chip changes them a quarter
of a ``rec_clk`` period after that edge, so at the pins they stay stable from the setup time given in the interface
notes before the edge until after it. Route ``rec_clk``, ``rec_valid`` and ``rec_data`` as one matched group, and
budget the receiver's own setup, hold and any trace skew inside that window.

A record starts with the first byte that has ``rec_valid`` high and takes eight consecutive bytes, most significant
first. Gaps with ``rec_valid`` low may fall between records. A group of fewer than eight bytes (only after a soft
reset) must be discarded. The start field wraps every 2^20 samples (10.5 ms), so a receiver that needs absolute
times keeps its own count of wraps.

SPI host
========

The host drives SPI mode 0. It launches ``spi_mosi`` after each falling ``spi_sck`` edge and samples ``spi_miso`` on
the rising edge. The chip launches each ``spi_miso`` bit on the same rising edge on which the host takes the previous
one. The host's hold requirement at its pin must therefore not exceed the 0 ns of the interface's timing table, and
the chip's output path delay adds to that margin. A read frame carries one dummy byte between header and data, and the
host needs no extra wait at any clock rate. ``spi_cs_n`` must rise between frames for the time given in the interface
notes.

Hand-off views
==============

``make views`` builds the views from the final layout into ``build/pfp_chip/views/`` and reads each of them back
before it finishes. They are build outputs and are not kept in the repository. Each corner has its own Liberty and
SPEF file (``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``), and each mode its own SDC file
(``func``, ``shift`` and ``bist``).

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - view
     - file
     - content
   * - GDS
     - ``pfp_chip.gds``
     - copy of the merged layout of the GDS stage
   * - LEF
     - ``pfp_chip.lef``
     - abstract of the die, with the 43 signal pins and the ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` pins on
       the TopMetal2 bond pads, and every layer in use blocked over the die
   * - netlist
     - ``pfp_chip.v``
     - final Verilog netlist after scan and routing, without supply pins, bond pads, pad fillers and corner cells
   * - Liberty
     - ``pfp_chip_<corner>.lib``
     - timing model of the functional mode at one corner
   * - SPEF
     - ``pfp_chip_<corner>.spef``
     - extracted parasitics at one corner
   * - SDC
     - ``pfp_chip_<mode>.sdc``
     - constraints of one mode, as the timer holds them after the clock tree

Parasitics are extracted once from the routed database with the nominal rules of the kit's flow
(``IHP_rcx_patterns.rules``), which are the same as sign-off's. The slow and fast corners multiply every capacitance
by 1.12 and 0.88 and keep the nominal resistance, as sign-off does. The bond pads are not in the netlist, so their pins
become inner nodes of the port nets, and their metal still loads the pads.

The timing models are written in one layout session for each corner. With several corners loaded, the fast model
would take the slow clock-to-output times. The models use the functional constraints with propagated clocks, but
without the board driver of ``constraints/common.sdc``, so their arcs start at the pins and the user adds the driver
of their own board. Note that the model writer leaves out exceptions given with ``-through`` or ``-to`` (the record
port's multicycle path and the test-path false paths of the functional mode), so such paths are tighter in the model
than on the chip. The SRAMs have no fast view at -40 C, and the fast model uses their -55 C view.

The SDC files are written by the timer after it has read the mode's constraint files, with every clock propagated.

The read-back checks stop ``make views`` on any failure, or on any warning while a view is read:

* The netlist links against the kit's slow Liberty, with no cell left as a black box.
* Each model has exactly the netlist's ports and directions, its own corner's voltage and temperature, and a clock to
  ``gate_out`` time that falls from slow to typical to fast.
* Each SPEF reads onto the netlist and annotates every driven net, and its first net carries the typical
  capacitance times the corner's factor.
* Each SDC reads onto the netlist, with the mode's clocks, all propagated.
* The LEF reads in OpenROAD after the technology LEF, and holds a block whose pins match the netlist's ports, with
  shapes inside the outline and blockages.

To try the views before routing is done, ``VIEW_DB`` names another database and ``VIEW_PARASITICS`` (``placement``
or ``global_route``) replaces extraction by wire estimates. Such views are only for trying the scripts.

===========================================================================
021: the kit's whole DRC deck on release 1.5, and the derivative's new tree
===========================================================================

This record covers two pieces of work ahead of release 1.6. The kit's extra DRC rules were run for the first time, on
the GDS files of release 1.5 (run 020), to measure what they add to ``make signoff``. The long-burst derivative's
clock tree was then drawn from its floorplan and judged at the tree stage over three placer seeds, and its first
routed layouts were read on sign-off's extraction.

The kit's whole deck
====================

Each layout's filled, sealed GDS from run 020's build was checked by the sign-off command's own drc check with
``[decks] extra_rules = true``, two layouts at a time beside other work on the 15 cores. The command runs the extra
rules as six KLayout jobs of one core each (the maximal rule set in parts: 194 rules in the first, 93 in the last and
one or two latch-up rules in each of the others), beside the main rules (542 back-end, 41 front-end and 9 well rules)
and the density rules (37). The first part of the extra rules sets the time.

.. list-table::
   :header-rows: 1
   :widths: 26 14 16 18 26

   * - layout (run 020's GDS)
     - drc check, wall
     - longest extra job
     - largest process
     - rules that fired
   * - release 1.0 ``pfp_chip``
     - 30.9 min
     - 27.6 min
     - 3.6 GB
     - none
   * - low-power release ``pfp_chip_lp``
     - 33.3 min
     - 29.8 min
     - 3.7 GB
     - none
   * - compact release ``pfp_chip_compact``
     - 26.6 min
     - 23.4 min
     - 3.4 GB
     - none
   * - derivative ``pfp_chip_1k``
     - 39.1 min
     - 34.0 min
     - 4.5 GB
     - none

::

    PASS  drc          3 of 3 items passed, 2346 s
            note: not counted: 796 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2,
            Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

ECO 1 and the 133 MHz grade were not run here. Their layouts are release 1.0's die and pad ring with its fill, and
they were first checked with the whole deck in the release run (run 022). The check's folder holds two copies of the
GDS (240 and 200 MB for the derivative) and the marker databases, about 0.6 GB a layout, so the disk that the deck
adds is small. Run 020's sign-off parts already ran their drc check for 24 to 61 minutes while the other checks ran,
so the extra rules, started at once beside the main ones, add their 23 to 34 minutes to a part only where no other
check outlasts them. Memory sets the parallelism. Two drc checks side by side took the machine from about 6 to 21 GB
in use while their extra rules ran, about 7.5 GB a check, against about 3.5 GB for the main rules alone, and run 020's
four sign-off runs had taken up to 37 GB without the extra rules. Four parts at a time would reach about 53 GB of the
machine's 47, so ``make signoff`` now runs three at a time, starts its two longest parts first (release 1.0 with
ECO 1, and the derivative) and the grade last.

The derivative's clock tree
===========================

Run 019 let the tree builder make the whole tree from the ``clk`` pad. It halves the sinks' area, and where a half
fell on the middle macro rows the branch got a single child: 32 to 35 buffers drove a single buffer, registers sat 12
to 14 cells from the pad, and the bist mean arrival moved from 2.59 to 2.82 ns over three placements. The new tree
(Plan, Long-burst derivative, Clock tree) has a trunk of cells at points of the floorplan, nine register regions
bounded by the macros' edges, and the builder's trees only below the regions' taps.

Trials at the tree stage
------------------------

The tree stage runs in under a minute, so each idea was tried on all three placements.

* Regions that held the edge SRAMs, with taps on the trunk's nearest cell, put the region means 1.7 to 2.7 ns apart.
  Clock gate copies whose flops lay on both sides of a macro row had long gated wires, and the builder delayed a whole
  region by up to 1.4 ns to match one (``reaches a clock gate or divider 1578.9 ps before its last register``). Gate
  copies now serve one region's flops only.
* Feeding each tap from the trunk cell whose measured arrival best matched its region's needs moved taps across the
  die, and the second round put the mean at 3.12 ns. Dropped.
* Regions as rectangles between macro edges, with the builder's single-load buffers and the taps that drove only the
  builder's root taken out, left the region means 1.64 to 2.38 ns apart. Hanging the two small regions at the east end
  from ``east_side`` and the north regions from ``west`` and ``east`` over long wires brought them within about
  0.3 ns.
* The SRAM groups found no early net in the north half (up to 0.97 ns late), so feeds were added there, and each group
  is now timed and moved up to eight times, twice over.
* The ``spi_sck`` registers came out 0.8 ns late in bist mode, since the builder built the trees behind the test
  clock muxes apart from the regions'. The muxes now take their ``clk`` input from a feed, as the 133 MHz grade's
  do.
* Moved SRAM groups had left unrepeated stubs of up to 1.6 mm on the root, ``hub`` and ``east`` nets, and on one
  placement every register below ``east`` came 0.15 ns later. Scheduled clock pins now hang only from the feeds or
  from the regions' trees.
* The ``fe_clk`` registers sit 1.0 ns behind their test clock mux, so in bist mode the mux's ``clk`` input must come
  at about 0.9 ns, earlier than any feed off the hub. They came out 0.26 ns late at the tree stage, and sign-off read
  the port skew of a front-end capture flop at 0.535 ns against 0.5 ns on a routed layout (below). A feed straight
  from the root at the west end of the edge SRAMs now serves that mux, whose input is timed and moved like an SRAM
  group.

The kept tree, at the tree stage, slow corner:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - figure
     - seed 1 (kept)
     - seed 2
     - seed 3
     - run 019, seeds 1 to 3
   * - mean ``clk`` arrival, func
     - 2.281 ns
     - 2.254 ns
     - 2.277 ns
     - 2.570, 2.734, 2.484 ns
   * - mean ``clk`` arrival, bist (go or no-go at 2.80 ns)
     - 2.453 ns
     - 2.414 ns
     - 2.461 ns
     - 2.627, 2.823, 2.590 ns
   * - region means, func
     - 2.102 to 2.417 ns
     - 2.067 to 2.374 ns
     - 2.089 to 2.425 ns
     - no regions
   * - cells from the ``clk`` pad to a register
     - 3 to 8
     - 3 to 9
     - 3 to 9
     - 12 to 14
   * - buffers that drive a single buffer
     - 3, all planned
     - 10, all planned
     - 6, all planned
     - 32, 35, 32
   * - SRAM groups, furthest from the 0.6 ns lead
     - 0.061 ns
     - 0.079 ns
     - 0.098 ns
     - up to 0.476 ns from their aims
   * - ``fe_clk`` registers in bist mode (behind their mux)
     - 2.310 ns
     - 2.245 ns
     - 2.232 ns
     - not read
   * - ``spi_miso`` flop, bist arrival and lead
     - 2.211 ns, 0.242 ns
     - 2.157 ns, 0.257 ns
     - 2.181 ns, 0.280 ns
     - 2.332, 2.530, 2.258 ns
   * - worst setup at the tree stage
     - +0.03 ns
     - +0.01 ns
     - +0.07 ns
     - -1.85 ns (seed 1)

The planned single-load cells are the feeds that serve one group, the repeater before ``feed_west``, and repeaters
every 400 um on the scheduled pins' own wires. The bist mean spreads over 0.047 ns, against 0.233 ns in run 019, and
the ``spi_miso`` flop leads the bist mean by 0.24 to 0.28 ns, inside the window of Design review, D17.

First routed layouts
--------------------

An earlier version of the tree (before the gate copies' span limit and the feeds-only rule) was routed, filled and
run through the whole sign-off command (``make long-signoff``). It failed one check:

::

    FAIL  clocks       18 of 21 items passed, 177 s
            fail slew/func/typ_1p20V_25C: 191.79 ps (at most 150), u_core.u_lsq_solver.numerator_q[57]$_DFFE_PN0P_/CLK; 8 of 5030 pins over

The flop hangs on a copy of the solver's clock gate whose four flops lay 440 um apart within one region, driven by
the gate's one size from their middle. Copies under a trunk now serve flops within 120 um (``clock_gate_span``). Every
other check that had finished passed, and on sign-off's extraction:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - bank, slow corner
     - read (port B)
     - update (port A)
     - hold into port B, fast
     - hold into port A, fast
     - lead of its group
   * - ``u_bank_count``
     - +0.102
     - +1.488
     - +0.208
     - +0.179
     - 0.387
   * - ``u_bank_env_sq``
     - +0.343
     - +0.538
     - +0.192
     - +0.182
     - 0.613
   * - ``u_bank_env_sum``
     - +0.153
     - +0.694
     - +0.168
     - +0.179
     - 0.442
   * - ``u_bank_res_sq``
     - +0.462
     - +0.604
     - +0.238
     - +0.214
     - 0.729
   * - ``u_bank_res_sum``
     - +0.457
     - +0.304
     - +0.191
     - +0.180
     - 0.687

The register mean came out at 2.195 ns against 2.201 ns at the tree stage, so the regions did not move at extraction
(Design review, D14). The two middle-row groups came out 0.16 and 0.21 ns short of their lead, where the tree stage's
estimate of their long feeds was poor (D15), and their reads fell to +0.102 and +0.153 ns against run 019's worst of
+0.378 ns. The ECO stage now reads every group's lead on the extracted wires and moves a group that is 0.15 ns off.

The kept layout
---------------

With the span limit, the feeds-only rule, the feed for the ``fe_clk`` mux, repair on the global routes aimed at
0.15 ns (the global routes' estimate had read the detector's bin arithmetic 0.15 ns better than the extracted wires,
and at no margin the ECO stage ended at -0.038 ns) and the ECO stage's group moves, seed 1 was laid out again from
commit ``6c57095``, and a ``--record`` run of placement, routing, power, slack, constrained, exceptions, clocks and
electrical renewed the derivative's figures in ``runs/signoff.csv``:

::

    PASS  slack        63 of 63 items passed, 45 s
    PASS  clocks       21 of 21 items passed, 83 s
    PASS  power        5 of 5 items passed, 241 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=6.8875e+05 wire_length_um=2.4807e+06 power_mw=60.462 ... setup_slack_ns=0.31542 hold_slack_ns=0.12429

The ECO stage moved four SRAM groups whose extracted leads were 0.20 to 0.35 ns short, and by the flow's extraction
left every group within 0.11 ns of its lead, with setup +0.168 ns. On sign-off's extraction (slow corner for setup,
fast for hold):

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - figure
     - run 019 (release 1.5)
     - this layout
   * - setup, worst of func and bist
     - +0.076 ns (bist, ``spi_miso``)
     - +0.315 ns
   * - hold
     - +0.133 ns
     - +0.124 ns
   * - worst bank read (port B)
     - +0.378 ns (``u_bank_env_sq``)
     - +0.307 ns (``u_bank_env_sum``)
   * - worst bank update (port A)
     - +0.747 ns (``u_bank_env_sum``)
     - +0.498 ns (``u_bank_env_sq``)
   * - edge SRAM and ring reads
     - +0.767 and +0.708 ns
     - +0.505 and +0.533 ns
   * - SRAM groups' leads on the extracted wires
     - not read by group
     - 0.537 to 0.594 ns
   * - region means on the extracted wires
     - no regions
     - 1.970 to 2.111 ns, register mean 2.053 ns
   * - power on the workload
     - 61.27 mW
     - 60.46 mW (clock buffers 664 against 1,368)
   * - cell area, wire length
     - 713,346 um2, 2.508 m
     - 688,753 um2, 2.481 m

The reads and updates lose 0.07 to 0.25 ns against run 019 because every group now leads by about 0.57 ns, where
run 019's far groups led by more than their aims, and they stay positive. The whole sign-off of this layout, with
the whole DRC deck, ``spi_miso``'s port skew, the front-end capture and the drop, is the release run (run 022).

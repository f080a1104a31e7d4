=====================================================
010: the 133 MHz grade closed, first whole sign-off
=====================================================

The grade's second layout, with the first bin read from a table (G11), no lead for the ``spi_miso`` flop and the test
clock mux check in the tree stage. It was built from synthesis to the filled and sealed GDS and the views, and judged
by ``make grade-signoff SIGNOFF_FLAGS=--record`` on the working tree of ``b3bd7ed`` (28 minutes on 8 threads, the
whole sign-off command, the own checks and the hand-off items). ``routed.png`` is the layout and
``010-grade-signoff/classes.txt`` the table by class, made by ``flow/timing_classes.py``.

What sign-off said
==================

::

    PASS  slack        63 of 63 items passed
    PASS  clocks       21 of 21 items passed
    PASS  frozen       4 of 4 items passed
    PASS  mutants      2 of 2 items passed
      note: survivor 17 (all): regress_acc.sv:42: bit 30 of the value after 'prefix_q[set] <= 37'(edge_time);'
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    figures: setup_slack_ns=0.214395 hold_slack_ns=0.116576 power_mw=64.55 ir_drop_pct=0.519 utilisation_pct=56.07
    SIGNOFF PASS pfp_chip_133: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own checks all passed on the grade's layout: equivalence of the final netlist with the grade's RTL
(eqcheck, exit 0), current density at 1.25 times peak power (worst 0.259 of the allowed, a Metal1 rail), TopMetal2
spacing, scan shift through all eight chains (611 to 612 cycles), the four-state reset on the RTL and the synthesized
netlist, the BIST on the final netlist at 7.5 ns (10,287 cycles, 77.15 us, and each planted fault found), and
``spi_miso`` held low through shift and BIST on the final netlist. The clock-pin slew check has nothing to judge,
since no constraint limits clock-path slew. Static drop at 1.25 times peak power is 0.621% (VDD) and 0.649% (VSS).

Before and after
================

Setup at the slow corner, func mode unless named, from the sign-off timing of each run.

.. list-table::
   :header-rows: 1

   * - class
     - run 008, release 1.1 at 7.5 ns
     - run 009
     - run 010
   * - solver numerator
     - -0.180
     - +0.269
     - +0.470
   * - detector (``job_bin0``)
     - -0.112
     - +0.226
     - +1.144 (bist), +1.367
   * - ``rst_n`` release, bist mode
     - -0.532
     - +0.233
     - +0.214
   * - ``spi_miso``, bist mode
     - -0.520
     - no path
     - no path
   * - SRAM read into its register
     - +0.068
     - +0.176
     - +0.265
   * - bank update into the SRAM pins
     - +0.041
     - +0.321
     - +0.695
   * - solver divider step
     - +0.445
     - +0.489
     - +0.656
   * - residual multiply
     - +0.197
     - +0.374
     - +0.648
   * - Gray pointer against its 2.0 ns
     - +1.479
     - +1.583
     - +1.450
   * - hold, fast corner
     - +0.126
     - +0.141
     - +0.117
   * - ``miso_q`` clock slew, typical (limit 150 ps)
     - passes
     - 183 ps
     - passes, 57 ps on the worst clock pin
   * - bist port skew (limit 0.5 ns)
     - passes
     - 0.502 ns
     - passes, 0.148 ns on the worst port register

Cause and fix
=============

The table took the detector off the top of the list: the flow's report after its ECO stage moved from -0.163 ns to
+0.152 ns, and sign-off's worst path is now the bist-mode reset release at +0.214 ns. With the ``spi_miso`` lead gone,
the flop hangs from an ordinary leaf of the ``spi_sck`` tree, and its clock slew and the bist port skew returned to
release 1.1's figures. The tree stage found the registers behind both test clock muxes within 0.07 ns of the mean by
its own estimate, so it moved neither input.

Peak power on the workload is 64.55 mW, against 61.4 mW at 120 MHz, since the pads and much of the SRAM energy do
not scale with the core clock. The cells take 0.640 mm2, and with the macros fill 56.07% of the frozen core.

The stricter antenna deck ran on its own afterwards on the same GDS (``make grade-antenna-strict``, 31 minutes on 4
threads): ``ANTENNA STRICT PASS``, 0 pins over the kit's limit, the worst a hold buffer's input at a metal ratio of
165.5. Not run: the kit's extra DRC rules, as for the releases.

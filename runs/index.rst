====
Runs
====

One row for each run that decided something. Timing is at the slow corner (slow_1p08V_125C) with
5% derates and the specification's uncertainty. Rows 001 use placement parasitics and ideal clocks;
the others are the sign-off command's figures on the extracted layout. Runs 008 to 011 are of the
133 MHz grade (``pfp_chip_133``, 7.5 ns), or time a layout at its constraints, and runs 012 on
measure release 1.1's power or are of the low-power release (``pfp_chip_lp``, 8.333 ns). Run 016 is of
the compact release (``pfp_chip_compact``, 8.333 ns, a 2,340 um die), and run 019 of the long-burst
derivative (``pfp_chip_1k``, 8.333 ns, a 2,861 um die).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - 001
     - da6bf0d
     - placement, global route for congestion
     - -0.016 placed
     - -0.028 placed
     - not judged
     - 0
     - not run
     - die 2495.04 um, core 1769.28 um, 53.6% placed
     - ``001-trial-placement.rst``
   * - 002
     - 3849b9b
     - filled, sealed GDS; whole sign-off
     - +0.101
     - 0
     - +0.132
     - 0
     - 0 (lvs pass)
     - die 2495.04 um, 54.3%
     - ``002-first-full-signoff.rst``
   * - 003
     - 944bfa7
     - filled, sealed GDS; whole sign-off
     - -0.049 (bist, spi_miso)
     - -0.049
     - +0.133
     - 0
     - 0 (lvs pass)
     - die 2468.34 um, core 1742.40 um, 56.3%
     - ``003-sized-core.rst``
   * - 004
     - bf3d569
     - filled, sealed GDS; whole sign-off, SIGNOFF OPEN
     - -0.049 (bist, spi_miso; pending)
     - -0.049
     - +0.133
     - 0
     - 0 (lvs pass)
     - die 2468.34 um, core 1742.40 um, 56.3%
     - ``004-spi-miso.rst``
   * - 005
     - b9093f0
     - filled, sealed GDS; whole sign-off under its own name
     - +0.121 (bist, spi_miso)
     - 0
     - +0.126
     - 0
     - 1 (M2.j density; 0 with the new fill, dd05f92)
     - die 2468.34 um, core 1742.40 um, 55.9%
     - ``005-pad-drivers.rst``
   * - 006
     - 25c068b
     - release 1.0: clean-checkout make signoff, SIGNOFF PASS
     - +0.121 (bist, spi_miso)
     - 0
     - +0.126
     - 0
     - 0 (lvs pass)
     - die 2468.34 um, core 1742.40 um, 55.9%
     - ``006-release-1.0.rst``
   * - 007
     - 4d0c70b
     - release 1.1: clean-checkout make signoff of release 1.0 and of ECO 1 on its database, SIGNOFF PASS for both
     - +0.121 (bist, spi_miso), both
     - 0
     - +0.126, both
     - 0
     - 0 (lvs pass), both
     - die 2468.34 um, core 1742.40 um, 55.9%; ECO 26 cells added, 3 removed, 55 nets rerouted
     - ``007-eco1.rst``
   * - 008
     - 0aa7210
     - release 1.1's routed database timed at the grade's constraints, sign-off timing group
     - -0.532 (bist, ``rst_n`` recovery), -0.180 func (numerator)
     - -14.612 (bist recovery), -3.378 func setup
     - +0.126
     - not run
     - not run
     - die 2468.34 um, core 1742.40 um, 55.9%
     - ``008-release-1.1-at-7.5ns.rst``
   * - 009
     - G1 alone in the grade's patch, before fe3d96b
     - the grade's first layout, routed; sign-off timing group
     - +0.176; clocks fail (``miso_q`` clock slew 183 ps, bist port skew 0.502 ns)
     - 0
     - +0.141
     - 0
     - 0 (router)
     - die 2468.34 um, core 1742.40 um, 56.3% after the ECO stage
     - ``009-grade-first-layout.rst``
   * - 010
     - working tree of b3bd7ed
     - the grade's filled, sealed GDS; whole sign-off with --record, SIGNOFF PASS
     - +0.214 (bist, ``rst_n`` recovery)
     - 0
     - +0.117
     - 0
     - 0 (lvs pass)
     - die 2468.34 um, core 1742.40 um, 56.1%
     - ``010-grade-signoff.rst``
   * - 011
     - 9c4693d
     - release 1.2: clean-checkout make signoff of release 1.0, ECO 1 and the 133 MHz grade, SIGNOFF PASS for all three
     - +0.121 (1.0, 1.1), +0.214 (grade)
     - 0
     - +0.126 (1.0, 1.1), +0.117 (grade)
     - 0
     - 0 (lvs pass), all three
     - the routed DEFs of runs 007 and 010, byte for byte
     - ``011-release-1.2.rst``
   * - 012
     - 932984e
     - release 1.1's final netlist through the sign-off command's power check alone
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 61.43 mW, by class and unit
     - ``012-release-1.1-power.rst``
   * - 013
     - working trees of f3921fa
     - the low-power release's tree trials, placed to routed
     - -0.369 (``spi_miso``, first tree) to -0.047 (``spi_miso``, copies of seven)
     - flow's own figures
     - not judged
     - 0
     - not run
     - mean ``clk`` arrival 3.09 to 2.49 ns against 2.24 ns in release 1.1
     - ``013-lp-tree-trials.rst``
   * - 014
     - 91364dc
     - the low-power release's filled, sealed GDS; whole sign-off with --record, SIGNOFF PASS
     - +0.057 (bist, ``spi_miso``), func +0.261
     - 0
     - +0.142
     - 0
     - 0 (lvs pass)
     - die 2468.34 um, core 1742.40 um, 54.98% placed, 57.5% final; 53.77 mW
     - ``014-lp-signoff.rst``
   * - 015
     - 91364dc, moved forward to 6f30861 before the low-power release's stages
     - release 1.3: clean-checkout make signoff of release 1.0, ECO 1, the 133 MHz grade and the low-power release,
       SIGNOFF PASS for all four
     - +0.121 (1.0, 1.1), +0.214 (grade), +0.057 (low power)
     - 0
     - +0.126 (1.0, 1.1), +0.117 (grade), +0.142 (low power)
     - 0
     - 0 (lvs pass), all four
     - the routed DEFs of runs 007, 010 and 014, byte for byte
     - ``015-release-1.3.rst``
   * - 016
     - 23ccce3 to 2746845
     - the compact release: placement trials, two routed layouts, whole sign-off on the second
     - +0.131 (bist, ``spi_miso``), func +0.465; first placement -0.209 placed
     - 0
     - +0.136
     - 3 tracks on 3 edges at the first placement, then 0
     - 0 (lvs pass)
     - die 2340.00 um, core 1614.24 um, 64.1% placed, 67.5% final; 53.82 mW
     - ``016-compact-layout.rst``
   * - 017
     - be35342
     - release 1.4: clean checkout, make signoff for release 1.0 and ECO 1, then the grade, low-power and compact
       parts side by side after the disk filled; SIGNOFF PASS for all five
     - +0.121 (1.0, 1.1), +0.214 (grade), +0.057 (low power), +0.131 (compact)
     - 0
     - +0.126 (1.0, 1.1), +0.117 (grade), +0.142 (low power), +0.136 (compact)
     - 0
     - 0 (lvs pass), all five
     - the routed DEFs of runs 007, 010, 014 and 016, byte for byte
     - ``017-release-1.4.rst``
   * - 018
     - 0b22996
     - release 1.4: one make signoff on a clean checkout, four parts side by side, SIGNOFF PASS for all five
     - +0.121 (1.0, 1.1), +0.214 (grade), +0.057 (low power), +0.131 (compact)
     - 0
     - +0.126 (1.0, 1.1), +0.117 (grade), +0.142 (low power), +0.136 (compact)
     - 0
     - 0 (lvs pass), all five
     - the routed DEFs of runs 007, 010, 014 and 016, byte for byte
     - ``018-release-1.4-one-run.rst``
   * - 019
     - 31d0d16 to 94e4c89
     - the long-burst derivative: placement and tree trials over three seeds, routed layout, whole sign-off
       with ``--record`` (frozen and drc failed, both mended before run 020)
     - +0.076 (bist, ``spi_miso``), func +0.206; placed -0.042 with ideal clocks
     - 0
     - +0.133
     - 0
     - 1 (M1Fil.h density at one window, mended); lvs pass
     - die 2861.46 um, core 2135.52 um, 54.6% placed, 56.5% final; 61.27 mW
     - ``019-long-burst-layout.rst``
   * - 020
     - 8eec3b8
     - release 1.5: one make signoff on a clean checkout, four parts at a time of five, SIGNOFF PASS for all six,
       and ``--release`` on the derivative
     - +0.121 (1.0, 1.1), +0.214 (grade), +0.057 (low power), +0.131 (compact), +0.076 (derivative)
     - 0
     - +0.126 (1.0, 1.1), +0.117 (grade), +0.142 (low power), +0.136 (compact), +0.133 (derivative)
     - 0
     - 0 (lvs pass), all six
     - the routed DEFs of runs 018 and 019, byte for byte
     - ``020-release-1.5-one-run.rst``
   * - 021
     - 9e9bad5 to 127631b
     - the kit's whole DRC deck on release 1.5's GDS (four layouts, no rule fired); the derivative's tree drawn
       from its floorplan, tree trials over three seeds, routed layouts, ``--record`` of eight checks
     - +0.315 (derivative, on the kept layout)
     - 0
     - +0.124
     - 0
     - 0 on release 1.5's GDS with the extra rules
     - derivative: cell area 688,753 um2; 60.46 mW
     - ``021-whole-deck-and-tree.rst``
   * - 022
     - 127631b
     - release 1.6: one make signoff on a clean checkout with the kit's whole DRC deck, three parts at a time of
       five, SIGNOFF PASS for all six, and ``--release`` on the derivative
     - +0.121 (1.0, 1.1), +0.214 (grade), +0.057 (low power), +0.131 (compact), +0.315 (derivative)
     - 0
     - +0.126 (1.0, 1.1), +0.117 (grade), +0.142 (low power), +0.136 (compact), +0.124 (derivative)
     - 0
     - 0 with the extra rules (lvs pass), all six
     - the routed DEFs of releases 1.0 to 1.4 as in run 020; the derivative's new
     - ``022-release-1.6.rst``
   * - 023
     - 58a9340, d722ec4
     - release 1.7: ECO 2 and the gate latency bound; releases 1.1 to 1.5 laid out anew, release 1.1 and the
       compact release on the clock trunk; SIGNOFF PASS for release 1.0 and the low-power release, the derivative's
       gate-level runs timed out, the other three unfinished when recorded
     - +0.121 (1.0), +0.327 (1.1), +0.257 (grade), +0.300 (low power), +0.203 (compact), +0.283 (derivative)
     - 0
     - +0.126 (1.0), +0.147 (1.1), +0.132 (grade), +0.131 (low power), +0.121 (compact), +0.137 (derivative)
     - 0
     - 0 with the extra rules on release 1.0 and the low-power release
     - release 1.1: cell area 634,398 um2, 61.96 mW; compact 54.80 mW, over its goal
     - ``023-release-1.7.rst``
   * - 024
     - 241cbf6, 1d88dfe, 136f29f
     - release 1.7 signed off: shared tie cells (low power 56.9%), the compact release's region trees without 16x
       buffers (53.80 mW); one make signoff on a clean clone, SIGNOFF PASS for release 1.0, release 1.1, the grade and the low-power release, and for the compact
       release and the derivative on a second run after a stale pending row and a figure not yet recorded
     - +0.121 (1.0), +0.327 (1.1), +0.257 (grade), +0.250 (low power), +0.138 (compact), +0.144 (derivative)
     - 0
     - +0.126 (1.0), +0.147 (1.1), +0.132 (grade), +0.138 (low power), +0.122 (compact), +0.138 (derivative)
     - 0
     - 0 with the extra rules (lvs pass), all six
     - low power: cell area 679,549 um2, 53.65 mW; compact 664,789 um2, 53.80 mW; derivative 679,645 um2, 61.30 mW
     - ``024-release-1.7-signoff.rst``

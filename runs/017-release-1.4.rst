============================================
017: release 1.4, all five from one checkout
============================================

Commit ``be35342``, cloned into an empty folder with an empty build folder and an empty home, and built and judged
on 8 threads. ``make signoff`` rebuilt release 1.0 from its RTL to the filled and sealed GDS and signed it off, then
made ECO 1 on that database and signed it off. During the 133 MHz grade's layout the machine's disk filled, mostly
with earlier builds kept in other folders, and the grade's GDS, the low-power release's copy of the RTL and the rest
of the run failed on it. After those folders were removed, the grade's, the low-power release's and the compact
release's partial builds were deleted from the clone, and the three remaining parts of ``make signoff``
(``make grade-signoff``, ``make lp-signoff`` and ``make compact-signoff``) ran in the same clone, side by side.
So the five verdicts come from one clean checkout and the targets that ``make signoff`` calls, but not from one
uninterrupted ``make signoff``.

The command also ran on the compact release's build in the working checkout with the release bars, ``signoff run
signoff/pfp_chip_compact.toml --release``; that build has the same routed DEF as this run's.

The builds
==========

.. list-table::
   :header-rows: 1

   * - layout
     - routed DEF (MD5)
     - as
   * - release 1.0, ``build/pfp_chip``
     - ``d18528a443efa44034c75a2c1a974559``
     - run 007
   * - ECO 1, ``build/pfp_chip_eco1``
     - ``ca3d363c22dd51a22efd7e38bdc06120``
     - run 007
   * - 133 MHz grade, ``build/pfp_chip_133``
     - ``48e9aafabc0984ec22c0dd228b09fc2e``
     - run 010
   * - low-power release, ``build/pfp_chip_lp``
     - ``42a730de3eaf0b2933dc07c4738c80c7``
     - run 014
   * - compact release, ``build/pfp_chip_compact``
     - ``9a0ef979e8389e8ddae2667a564189ab``
     - run 016

The compact release's synthesized netlist is the low-power release's, byte for byte (SHA-256 ``1dfc1f39``).

What sign-off said
==================

::

    make signoff (release 1.0, then ECO 1), 63 minutes
    SIGNOFF PASS pfp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pfp_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults

    make grade-signoff, make lp-signoff and make compact-signoff, side by side, 48 to 53 minutes
    SIGNOFF PASS pfp_chip_133: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pfp_chip_lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pfp_chip_compact: 31 passed; not applicable: rebuilt, levels, faults
    exit 0, each

    signoff run signoff/pfp_chip_compact.toml --release (on run 016's build, the same routed DEF)
    PASS  record       21 of 21 items passed
    SIGNOFF PASS pfp_chip_compact: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed on each of the five layouts: current density, TopMetal2 spacing, scan shift, the four-state
reset, the BIST on the final netlist clean and with planted stuck bits, the equivalence proofs of the final netlists
of ECO 1, the grade, the low-power release and the compact release with their RTL (the gate copies folded first),
the grade's ``spi_miso`` test-mode check, and the low-power and compact releases' runs with extracted delays at the
slow and fast corners. All five hand-offs passed, four items each.

Before and after
================

Release 1.3 (run 014) against the compact release of this run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - compact release
   * - die, square
     - 2,468.34 um, 6,092,702 um2
     - 2,340.00 um, 5,475,600 um2 (goal 5,480,000)
   * - core
     - 1,742.40 x 1,742.58 um
     - 1,614.24 x 1,614.06 um
   * - floorplan check's measure, final utilization
     - 56.98% (band 56 +- 1), 57.5%
     - 66.4% (band 66.4 +- 1), 67.5%
   * - peak power on the workload, typical corner
     - 53.77 mW
     - 53.82 mW (goal 54.0)
   * - sequential, clock, combinational power
     - 16.23, 10.74, 3.01 mW
     - 16.39, 10.71, 2.94 mW
   * - macro and pad power
     - 18.12, 5.67 mW
     - 18.12, 5.67 mW
   * - setup at the slow corner: func, shift, bist
     - +0.261, +5.296, +0.057 ns
     - +0.465, +5.625, +0.131 ns
   * - hold at the fast corner
     - +0.142 ns
     - +0.136 ns
   * - port skew, at most
     - 0.490 ns (bound 0.5)
     - 0.419 ns
   * - static drop at 1.25 times peak power
     - 0.528% (VDD), 0.496% (VSS)
     - 0.510% (VDD), 0.584% (VSS)
   * - current density at 1.25 times peak power
     - 0.256 of the allowed
     - 0.317 of the allowed
   * - stricter antenna deck, worst ratio
     - 139.9
     - 172.9 (run 016's GDS)
   * - memory BIST on the final netlist
     - 10,289 cycles
     - 10,289 cycles
   * - coverage, mutants (all, control)
     - 99.1%, 96.6%; 90.0%, 95.0%
     - 99.1%, 96.6%; 90.0%, 95.0% (90.0% of control in run 016's draw)

Not run
=======

* One uninterrupted ``make signoff``: the disk filled during the grade, and the last three parts ran by their own
  targets in the same clone.
* The kit's extra DRC rules, on all five layouts (``[decks] extra_rules = false``).
* The stricter antenna deck ran on run 016's GDS of the compact release, whose routed DEF this run repeats, not
  again here.
* The gate proofs and the proof of the low-power RTL against release 1.1's are part of the landing check, not of
  ``make signoff``.
* No scan test patterns.

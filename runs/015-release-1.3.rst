============================================
015: release 1.3, all four from one checkout
============================================

Commit ``91364dc``, cloned into an empty folder with an empty build folder and an empty home, and built and judged by
one command, ``make signoff`` (136 minutes on 8 threads). It rebuilt release 1.0 from its RTL to the filled
and sealed GDS and signed it off, made ECO 1 on that database and signed it off, laid out the 133 MHz grade and then
the low-power release from their own syntheses and signed each off, with the whole sign-off command, the project's
own checks and the hand-off items. While release 1.0 to the grade were being built, the clone was moved forward to
``6f30861``, which adds the low-power release's sign-off record (``runs/signoff.csv``), the gate copy check's
handling of inverter pairs, a comment and documents; none of them is read by a layout stage before the low-power
release's. The command also ran on the low-power release's build with the release bars, ``signoff run
signoff/pfp_chip_lp.toml --release``.

What sign-off said
==================

::

    SIGNOFF PASS pfp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pfp_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pfp_chip_133: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pfp_chip_lp: 31 passed; not applicable: rebuilt, levels, faults
    exit 0

    signoff run signoff/pfp_chip_lp.toml --release (on run 014's build, the same routed DEF)
    PASS  record       21 of 21 items passed
    SIGNOFF PASS pfp_chip_lp: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed on each of the four layouts: current density, TopMetal2 spacing, scan shift, the four-state
reset, the BIST on the final netlist, the equivalence proofs of the final netlists of ECO 1, the grade and the
low-power release with their RTL, the grade's ``spi_miso`` test-mode check, and the low-power release's runs with
extracted delays at the slow and fast corners. All four hand-offs passed, four items each.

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

Before and after
================

Release 1.1 (run 012 for power, run 007 for the rest) against the low-power release of this run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - low-power release
   * - peak power on the workload, typical corner
     - 61.43 mW
     - 53.77 mW (goal 54.0)
   * - sequential, clock, combinational power
     - 25.15, 9.56, 2.93 mW
     - 16.23, 10.74, 3.01 mW
   * - macro and pad power
     - 18.13, 5.66 mW
     - 18.12, 5.67 mW
   * - setup at the slow corner: func, shift, bist
     - +0.235, +5.489, +0.121 ns
     - +0.261, +5.296, +0.057 ns
   * - hold at the fast corner
     - +0.126 ns
     - +0.142 ns
   * - port skew, at most
     - 0.34 ns
     - 0.490 ns (bound 0.5)
   * - mean ``clk`` arrival at the registers, slow corner
     - 2.24 ns
     - 2.47 ns
   * - static drop at 1.25 times peak power
     - 0.577% (VDD), 0.582% (VSS)
     - 0.528% (VDD), 0.496% (VSS)
   * - current density at 1.25 times peak power
     - 0.242 of the allowed
     - 0.256 of the allowed
   * - core filled by the final layout
     - 55.9%
     - 57.5% (floorplan check on the placed design: 56.98%)
   * - synthesized cells, clock gate cells in the final netlist
     - 33,407, none
     - 33,627, 535
   * - memory BIST on the final netlist
     - 10,288 cycles
     - 10,289 cycles, 85.74 us
   * - coverage, mutants (all, control)
     - 99.2%, 98.3%; 93.3%, 100%
     - 99.1%, 96.6%; 90.0%, 95.0%

Not run
=======

* The kit's extra DRC rules, on all four layouts (``[decks] extra_rules = false``).
* The stricter antenna deck ran on run 014's GDS of the low-power release, whose routed DEF this run repeats (worst
  139.9, none above 200), not again here.
* The gate proofs are part of the landing check, not of ``make signoff``; the proofs without the reset assumption
  leave one proof undecided.
* No scan test patterns.

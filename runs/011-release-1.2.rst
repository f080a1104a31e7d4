==============================================
011: release 1.2, all three from one checkout
==============================================

Commit ``9c4693d``, cloned into an empty folder with an empty build folder, and built and judged by one command,
``make signoff`` (78 minutes on 8 threads). It rebuilt release 1.0 from its RTL to the filled and sealed GDS and
signed it off, made ECO 1 on that database and signed it off, then laid out the 133 MHz grade from its own synthesis
and signed it off, each with the whole sign-off command, the project's own checks and the hand-off items. The
command then ran once more on the grade's build with the release bars, ``signoff run signoff/pfp_chip_133.toml
--release``.

What sign-off said
==================

::

    SIGNOFF PASS pfp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pfp_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS pfp_chip_133: 31 passed; not applicable: rebuilt, levels, faults
    exit 0

    signoff run signoff/pfp_chip_133.toml --release --out build/signoff/pfp_chip_133_release   (15 minutes)
    PASS  record       21 of 21 items passed
    SIGNOFF PASS pfp_chip_133: 31 passed; not applicable: rebuilt, levels, faults

The ``record`` item of the grade compared the run's figures with those that run 010 wrote into
``runs/signoff.csv``, and all 21 agree. Every own check passed on each of the three layouts: current density,
TopMetal2 spacing, scan shift, the four-state reset, the BIST on the final netlist (at 7.5 ns for the grade), the
equivalence proofs of ECO 1's and the grade's final netlists with their RTL, and the grade's ``spi_miso`` test-mode
check on its RTL and final netlist. All three hand-offs passed, four items each.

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

The before-and-after table against run 008, release 1.1 at the grade's constraints, is in run 010's record, whose
layout this one repeats. The grade's flow is the release's own stages run with the grade's design file, constraints
and settings, and the
changes that made that possible leave releases 1.0 and 1.1 byte for byte as they were. Every figure of the grade
equals run 010's: setup +0.214 ns (bist, the ``rst_n`` release), hold +0.117 ns, 64.55 mW, 0.519% of drop at peak
power, 56.07% of the core.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1 (release 1.1)
     - 133 MHz grade
   * - setup, hold (ns)
     - +0.121, +0.126
     - +0.121, +0.126
     - +0.214, +0.117
   * - peak power, static drop at peak
     - 61.45 mW, 0.466%
     - 61.43 mW, 0.466%
     - 64.55 mW, 0.519%
   * - lines, branches
     - 99.2%, 98.3%
     - 99.2%, 98.3%
     - 98.9%, 97.9%
   * - mutants, all and control
     - 93.3%, 95%
     - 93.3%, 100%
     - 96.7%, 100%

A fresh clone of ``e4472a9``, whose commits since ``9c4693d`` change only documents, records and the rule
``grade-checks-bad``, was built and judged the same way (75 minutes): SIGNOFF PASS for all three, with the same three
routed DEFs, and every own check and hand-off item passing.

Not run: the kit's extra DRC rules (as the command allows at this size), the stricter antenna deck on this build (it
passed on run 010's GDS, whose DEF is the same), gate simulation with cell delays, and scan patterns.

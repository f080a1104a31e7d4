==========================================================
022: release 1.6, one make signoff with the whole DRC deck
==========================================================

Commit ``127631b``, cloned into an empty folder with an empty build folder, built and judged by ``make signoff`` on
8 threads a part, three parts at a time of the five, the two longest first: release 1.0 and then ECO 1, the
long-burst derivative, the low-power release, then the compact release and the 133 MHz grade. Every sign-off run
checked its layout against the kit's whole DRC deck, the extra rules included. ``signoff run
signoff/pfp_chip_1k.toml --release`` ran on the same build once the low-power part was done, beside the others,
from the derivative's layout. A 24 GB swap file was switched on before the run as a margin against running out of
memory.

What sign-off said
==================

::

    SIGNOFF PASS pfp_chip_lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pfp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pfp_chip_1k: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pfp_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pfp_chip_compact: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pfp_chip_133: 31 passed; not applicable: rebuilt, levels, faults
    exit 0, after 166 minutes

``--release`` on the derivative (64 minutes, beside the other parts):

::

    PASS  lvs          26 of 26 items passed, 2367 s
    PASS  drc          3 of 3 items passed, 3172 s
    PASS  mutants      2 of 2 items passed, 3430 s
    PASS  gatesim      24 of 24 items passed, 3852 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pfp_chip_1k: 31 passed; not applicable: rebuilt, levels, faults

Every own check and hand-off item passed on all six layouts, the derivative's mutant proofs (``make
long-mutant-proofs``) among them.

The whole DRC deck
==================

Each drc check ran the kit's main rules (542 back-end, 41 front-end, 9 well and 37 density rules) and its 292 extra
rules in six jobs of one core each. No rule of either set fired on any layout. The bond pads' markers inside the
kit's black boxes (``Pad.fR``) are noted and not counted by the command, as before. The drc check's time, counted from
the start of each sign-off run, under the load of three parts and the ``--release`` run:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - layout
     - drc check
     - rules that fired
   * - release 1.0 ``pfp_chip``
     - 3,134 s
     - none
   * - ECO 1 ``pfp_chip_eco1``
     - 3,549 s
     - none
   * - 133 MHz grade ``pfp_chip_133``
     - 1,968 s
     - none
   * - low-power release ``pfp_chip_lp``
     - 3,353 s
     - none
   * - compact release ``pfp_chip_compact``
     - 3,102 s
     - none
   * - long-burst derivative ``pfp_chip_1k``
     - 4,711 s
     - none

The drc check was the last check to end in every run, as in run 020, where it took 1,429 to 3,659 s with the main
rules alone.

Layouts against run 020
=======================

.. list-table::
   :header-rows: 1

   * - layout
     - routed DEF (MD5)
     - against run 020
   * - release 1.0
     - ``d18528a443efa44034c75a2c1a974559``
     - the same
   * - ECO 1
     - ``ca3d363c22dd51a22efd7e38bdc06120``
     - the same
   * - 133 MHz grade
     - ``48e9aafabc0984ec22c0dd228b09fc2e``
     - the same
   * - low-power release
     - ``42a730de3eaf0b2933dc07c4738c80c7``
     - the same
   * - compact release
     - ``9a0ef979e8389e8ddae2667a564189ab``
     - the same
   * - long-burst derivative
     - ``3fa98933bc36b84e4cd6b05c6402aff7``
     - new: the clock tree drawn from the floorplan (run 021)

Run 020's own GDS files were not kept. The GDS files of releases 1.0 to 1.4 from this run equal those
that the same DEFs gave in the working build folder, record for record, except the creation and modification dates
that a GDS stream writes into its library and cell headers. The derivative's DEF and GDS change because its tree
changed. The flow changes of release 1.6 act only where a clock trunk is set, which only the derivative sets.

The derivative against release 1.5
==================================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.5 (runs 019, 020)
     - release 1.6 (this run)
   * - setup, func, shift and bist (slow corner)
     - +0.206, +5.666, +0.076 ns
     - +0.315, +6.169, +0.315 ns
   * - hold (fast corner)
     - +0.133 ns
     - +0.124 ns
   * - ``spi_miso`` in bist, its port skew
     - +0.076 ns, 0.376 ns
     - +0.357 ns, 0.176 ns (the bist port skew's worst register is now a front-end flop)
   * - front-end capture setup, func
     - +0.368 ns
     - +0.709 ns
   * - worst bank read and bank update
     - +0.378, +0.747 ns
     - +0.307, +0.498 ns (run 021, the same layout)
   * - power on the workload (clock, sequential, combinational, macro, pad)
     - 61.27 mW (11.85, 16.52, 2.99, 24.25, 5.65)
     - 60.46 mW (11.06, 16.50, 2.99, 24.25, 5.65)
   * - static drop at 1.25 times peak power, VDD and VSS
     - 0.549%, 0.596%
     - 0.565%, 0.609%
   * - current density at 1.25 times peak power
     - 0.248 of the allowed
     - 0.280 of the allowed
   * - BIST on the final netlist
     - 20,532 cycles
     - 20,532 cycles, clean and with planted faults
   * - DRC, LVS
     - clean, main rules
     - clean, whole deck

The drop rises by 0.013 to 0.016 points and the current density by 0.032 of the allowed with a new placement of the
same grid.

Time, memory and disk
=====================

``make signoff`` took 166 minutes (18:13 to 20:59), against 148 minutes for run 020 with four parts at a time and
the main rules alone. The grade's part, which took the last slot, ended last, and its sign-off alone, with no other
part beside it for most of its run, took 33 minutes for its drc check. The run was sampled every 15 seconds. Memory in
use peaked at 47.1 GB (47,082 MiB of 48,327 MiB) at 19:45, while the ECO, derivative and compact sign-off runs and
the ``--release`` run were open together, and stayed over 44 GB for about a minute. The swap file's use was not
sampled. Three parts at a time therefore leave no room for a fourth run beside them. The build folder grew to 19 GB
and the root file system's use rose by 16.0 GB, from 70.8 to 86.8 GB.

What was not run
================

The stricter antenna deck was not run on this build (run 019 for the derivative's earlier GDS, before its new tree),
nor the clock gate proofs and the depth-512 proof (landing check), nor scan test patterns. The landing check of commit
``86fabb5`` passed in 814 s beside this run.

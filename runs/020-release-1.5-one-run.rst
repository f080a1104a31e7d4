================================================
020: release 1.5, one make signoff, side by side
================================================

Commit ``8eec3b8``, cloned into an empty folder with an empty build folder, built and judged by ``make signoff`` on 8
threads a part, four parts at a time of the five: release 1.0 and then ECO 1, the 133 MHz grade, the low-power
release, the compact release and the long-burst derivative. The ECO's layout is made first, and the grade and the
low-power release wait for it before their sign-off; the compact release and the derivative wait for the low-power
release's layout, which their frozen checks start from. The derivative's part started when the grade's part ended,
65 minutes in. ``signoff run signoff/pfp_chip_1k.toml --release`` ran on the same build beside the derivative's own
sign-off, from its layout.

What sign-off said
==================

::

    SIGNOFF PASS pfp_chip_133: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pfp_chip_lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pfp_chip_compact: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pfp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pfp_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pfp_chip_1k: 31 passed; not applicable: rebuilt, levels, faults
    exit 0, after 148 minutes

``--release`` on the derivative:

::

    PASS  frozen       2 of 2 items passed, 220 s
    PASS  lvs          26 of 26 items passed, 2080 s
    PASS  ir           2 of 2 items passed, 3228 s
    PASS  mutants      2 of 2 items passed, 3507 s
    PASS  drc          3 of 3 items passed, 3687 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pfp_chip_1k: 31 passed; not applicable: rebuilt, levels, faults

Every own check and hand-off item passed on each of the six layouts: six hand-offs of four items, the final
netlists' equivalence proofs (the low-power, compact and derivative netlists with their gate copies folded, 508, 508
and 524 copies), and the low-power, compact and derivative runs with extracted delays at the slow and fast corners.
On the derivative the BIST on the final netlist ran clean, with stuck bits in ``u_edge0``, ``u_ring`` and
``u_bank_res_sq`` and with the tenth address line of ``u_bank_count`` stuck (20,532 cycles, 171.09 us), and scan shift
passed through eight chains of 627 to 628 flops. Its DRC passed with the fill inside the fill cells that run 019's
density failure asked for, and its frozen check with the 512-word SRAM LEFs. The three surviving mutants of the
derivative's draw are those listed in the README. The sign-off figures of the derivative equal run 019's (``record``,
21 items).

The routed DEFs of releases 1.0 to 1.4 are those of run 018, byte for byte, and the derivative's is that of run
019:

.. list-table::
   :header-rows: 1

   * - layout
     - routed DEF (MD5)
   * - release 1.0
     - ``d18528a443efa44034c75a2c1a974559``
   * - ECO 1
     - ``ca3d363c22dd51a22efd7e38bdc06120``
   * - 133 MHz grade
     - ``48e9aafabc0984ec22c0dd228b09fc2e``
   * - low-power release
     - ``42a730de3eaf0b2933dc07c4738c80c7``
   * - compact release
     - ``9a0ef979e8389e8ddae2667a564189ab``
   * - long-burst derivative
     - ``96d5663bd848bca91d98d986526f0dad``

Memory and disk
===============

The run was sampled every 15 seconds (memory in use, and the root file system's use). Memory in use peaked at 40.7
GB of 47 GB, at 39 minutes, while the sign-off runs of release 1.0, the grade, the low-power and the compact release
were open together. The derivative's own sign-off alone peaked at 14.1 GB in run 019, so a fifth part beside those
four would have come near the machine's 47 GB; ``SIGNOFF_JOBS`` stays at 4, and the derivative's part starts when
the first part ends. The clone's build folder grew to 19 GB, 11 GB of it sign-off outputs (1.9 GB of those from the
``--release`` run), and the root file system's use rose from 39.5 to 59.1 GB, with about 95 GB free at the start. Each part now removes its layout's ECO-stage extractions
(about 220 MB a layout) once it is done, since no later stage reads them.

The derivative against release 1.3
==================================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 (run 014)
     - derivative (run 020)
   * - die, core
     - 2,468.34 um; 1,742.40 x 1,742.58 um
     - 2,861.46 um; 2,135.52 x 2,135.70 um
   * - floorplan check's measure, final utilization
     - 56.98%, 57.5%
     - 56.0%, 56.5%
   * - setup, func, shift and bist (slow corner)
     - +0.261, +5.296, +0.057 ns
     - +0.206, +5.666, +0.076 ns
   * - hold (fast corner)
     - +0.142 ns
     - +0.133 ns
   * - ``spi_miso`` port skew in bist mode
     - 0.490 ns
     - 0.376 ns
   * - worst bank read and bank update
     - +0.486, +0.619 ns
     - +0.378, +0.747 ns
   * - finish alone at N = 64, 512 and 1,024 (limit N + 40)
     - 99, 547 of 104, 552
     - 99, 547, 1,059 of 104, 552, 1,064
   * - power on the workload
     - 53.77 mW
     - 61.27 mW
   * - static drop at 1.25 times peak power, current density
     - 0.528% (VDD), 0.496% (VSS); 0.256
     - 0.549% (VDD), 0.596% (VSS); 0.248
   * - DRC, LVS
     - clean
     - clean

Not run: the kit's extra DRC rules, the stricter antenna deck in this run (run 019 for the derivative's GDS), the
gate proofs and the depth-512 proof (landing check), and scan test patterns.

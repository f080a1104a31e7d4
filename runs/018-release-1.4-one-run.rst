================================================
018: release 1.4, one make signoff, side by side
================================================

Commit ``0b22996``, cloned into an empty folder with an empty build folder and an empty home, built and judged by
``make signoff`` on 8 threads a part, with its four parts side by side: release 1.0 and then ECO 1, the 133 MHz
grade, the low-power release and the compact release. The ECO's layout is made first, and the grade and the
low-power release wait for it before their sign-off, since their frozen checks start from its routed DEF; the
compact release waits for the low-power release's layout. The layouts were all done after 16 minutes. Memory in
use peaked at about 36 GB of 47 GB while four sign-off runs were open.

What sign-off said
==================

::

    SIGNOFF PASS pfp_chip_133: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pfp_chip_lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pfp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pfp_chip_compact: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pfp_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults
    exit 0, after 86 minutes

Every own check and hand-off item passed on each of the five layouts, as in run 017: five hand-offs of four items,
the final netlists' equivalence proofs, and the low-power and compact releases' runs with extracted delays at the
slow and fast corners. Not run: the kit's extra DRC rules, the stricter antenna deck (run 016 for the compact GDS),
the gate proofs (landing check) and scan test patterns.

The routed DEFs are those of run 017, byte for byte:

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

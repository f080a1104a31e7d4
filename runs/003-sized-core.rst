====================================================
003: core sized from the measured growth, sign-off
====================================================

Commit ``944bfa7``. The core was sized again from the cell growth that run 002 measured, and the
whole chip went through the flow, the GDS stage and a whole sign-off run with ``--record``, which
wrote ``runs/signoff.csv``.

.. image:: 003-sized-core/routed.png
   :width: 360

Cause and fix
=============

Run 002 ended at 54.3% utilization because the floorplan allowed 18% of cell growth for the clock
tree and repair, where 10% was measured. With 10% the core is 1742.40 x 1742.58 um and the die
2468.34 um square. The narrower channels then overflowed by one track at the mouth of the 10 um gap
between two macros of one row (``u_bank_res_sum`` and ``u_bank_res_sq``). That gap was never a planned
crossing, so Metal2 to Metal4 are closed across every in-row gap, and Metal4's global-route adjustment
went from 0.15 to 0.10. The congestion stage then ended with no overflow (worst column at 37% of its
tracks).

Result
======

From the report::

    PASS  lvs          26 of 26 items passed, 799 s
    PASS  drc          3 of 3 items passed, 1211 s
    PASS  mutants      2 of 2 items passed, 451 s
    PASS  coverage     3 of 3 items passed, 110 s
    PASS  gatesim      24 of 24 items passed, 384 s
    FAIL  slack        62 of 63 items passed, 99 s
            fail output_setup/bist/slow_1p08V_125C: -0.049293 ns (at least 0),
            u_core.u_spi_target.miso_q$_DFF_PN0_/Q to spi_miso
    SIGNOFF FAIL pfp_chip (not signed off): 28 passed; failed: slack

.. list-table::
   :header-rows: 1

   * - figure
     - run 002
     - run 003
   * - utilization (sign-off ``utilisation_pct``)
     - 54.3%
     - 56.3%
   * - die
     - 2495.04 um
     - 2468.34 um
   * - worst setup, func slow
     - +0.101 ns
     - +0.190 ns
   * - worst setup, bist slow
     - +0.127 ns
     - -0.049 ns (spi_miso)
   * - worst hold (fast)
     - +0.132 ns
     - +0.133 ns
   * - power at the workload
     - 61.6 mW
     - 62.4 mW
   * - static drop
     - 0.53%
     - 0.62%
   * - lines and branches covered
     - not run
     - 99.2%, 98.3%
   * - mutants caught (all, control)
     - not run
     - 96.7%, 90%

The project's own checks all passed on this run: current density, TopMetal2 spacing, scan shift
through all eight chains, the four-state reset check on RTL and netlist, and BIST on the final
netlist (a pass, and a planted fault caught in ``u_edge0``, ``u_ring`` and ``u_bank_res_sq``). The
clock-slew check reports N/A, since no SDC limits clock-path slew.

The one miss, ``spi_miso`` in bist mode, is the subject of run 004.

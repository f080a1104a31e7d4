=================================================
004: spi_miso in bist mode, three attempts
=================================================

Run 003 left one sign-off miss::

    fail output_setup/bist/slow_1p08V_125C: -0.049293 ns (at least 0),
    u_core.u_spi_target.miso_q$_DFF_PN0_/Q to spi_miso

In bist mode every port but the record, gate and status outputs has the tester budget of 20% of the
period, so ``spi_miso`` must be valid 1.667 ns before the next ``clk`` edge. Its path at the slow
corner::

    clk pad and eight tree buffers to the spi_sck test mux   2.206 ns
    miso_q clock to Q, two inverters                         0.642 ns
    16 mA pad into 5 pF                                      3.618 ns
    arrival 6.465 ns, required 8.333 - 0.25 - 1.667 = 6.416 ns

The clock may therefore reach ``miso_q`` no later than about 2.15 ns. ``miso_q`` is also a register
on a port path, which sign-off keeps within 0.5 ns of the mean ``clk`` arrival (2.57 ns), so no
earlier than about 2.07 ns. That leaves a window of some 80 ps at the slow corner.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - 1
     - the ECO repairs setup to a margin of 0.15 ns
     - unchanged, -0.049 ns: the path is clock latency and pad, which repair cannot move
   * - 2
     - the test mux's ``clk`` input hung from the root of the ``clk`` tree
     - setup met (+0.49 ns worst over all modes), but ``miso_q`` at 1.16 ns is 1.41 ns ahead of the
       mean: port skew fails in bist mode at every corner
   * - 3
     - the test mux's ``clk`` input hung from the tree net that puts ``miso_q`` 0.45 ns ahead of the
       mean, by placement estimates
     - the estimates missed by up to 0.17 ns from one tree net to the next, and after routing the
       path read -0.356 ns in the flow's own timing; the attempt was stopped there

We kept attempt 1 (the layout of run 003 with the ECO margin) and list the miss in ``signoff/pending``
with its figure. A lasting fix needs either a lower ``clk`` tree latency (its mean of 2.57 ns comes
from the pad and eight buffer levels), or a clock for ``miso_q`` of its own in the RTL, which the
freeze now makes an ECO.

Whole sign-off
==============

The kept layout (commit ``bf3d569``) went through the GDS stage and a whole sign-off run with
``--record``; ``runs/signoff.csv`` holds its figures::

    OPEN  slack        62 of 63 items passed, 95 s
    PASS  lvs          26 of 26 items passed, 766 s
    PASS  drc          3 of 3 items passed, 1081 s
    PASS  mutants      2 of 2 items passed, 469 s
    figures: power_mw=62.371 setup_slack_ns=-0.049205 hold_slack_ns=0.132857
    SIGNOFF OPEN pfp_chip (not signed off): 28 passed; open: slack

Setup at the slow corner is +0.190 ns in func and +5.484 ns in shift; hold is +0.133 ns at the fast
corner. Utilization is 56.3%, static drop 0.62% at 62.4 mW, coverage 99.2% of lines and 98.3% of
branches, mutants 93.3% and 90%. The project's own checks passed again: current density, TopMetal2
spacing, scan shift, the four-state reset check and BIST on the final netlist.

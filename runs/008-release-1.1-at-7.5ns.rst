===================================================
008: release 1.1 timed at the 133 MHz constraints
===================================================

The routed database of release 1.1 (ECO 1 on release 1.0, the DEF of run 007, rebuilt unchanged) was timed by the
sign-off command's timing group with the grade's constraints: ``signoff/pfp_chip_133.toml`` with its files pointed at
``build/pfp_chip_eco1``, run as ``signoff run CONFIG --only timing``. Parasitics were extracted afresh, and every
mode was timed at the slow, typical and fast corners. Nothing was changed in the layout. The table by class was made
from the run's timing facts by ``flow/timing_classes.py``, and its whole output is
``008-release-1.1-at-7.5ns/classes.txt``.

What sign-off said
==================

::

    FAIL  slack        59 of 63 items passed
      fail setup/func/slow_1p08V_125C: -0.18024 ns, u_core.u_lsq_solver.coef_s1_q[26] to
           u_core.u_lsq_solver.numerator_q[54]; 35 of 10744 endpoints miss, by 3.378 ns in all
      fail recovery/bist/slow_1p08V_125C: -0.53221 ns, rst_n to u_core.u_reg_file.rdata_q[12]/RESET_B;
           81 of 2530 endpoints miss, by 14.61 ns in all
      fail setup/bist/slow_1p08V_125C: -0.18024 ns (the same path); 35 of 10313 endpoints miss
      fail output_setup/bist/slow_1p08V_125C: -0.51989 ns, u_core.u_spi_target.miso_q to spi_miso
    figures: period_ns=7.5 setup_slack_ns=-0.53221 hold_slack_ns=0.12601

Shift mode has +5.489 ns of setup. Hold is met everywhere, by +0.126 ns at the fast corner.

By class
========

Setup at the slow corner. Func and bist mode give the same figures for every class that both have. "near" counts the
endpoints under +0.1 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 8 8 34

   * - class
     - WNS (ns)
     - TNS (ns)
     - failing
     - near
     - worst path
   * - solver numerator (the engine's product and sum)
     - -0.180
     - -2.515
     - 23
     - 31
     - ``coef_s1_q[26]`` to ``numerator_q[54]``
   * - detector
     - -0.112
     - -0.863
     - 12
     - 14
     - ``binw_m1[1]`` to ``job_bin0[0][6]``
   * - ``rst_n`` release, bist mode (recovery)
     - -0.532
     - -14.612
     - 81
     - 1338
     - ``rst_n`` to ``reg_file.rdata_q[12]``
   * - ``spi_miso``, bist mode
     - -0.520
     - -0.520
     - 1
     - 1
     - ``spi_target.miso_q`` to ``spi_miso``
   * - SRAM read into its register
     - +0.068
     - 0
     - 0
     - 1
     - ``u_bank_res_sum.u_mem`` to ``b_dout_q[31]``
   * - bank update into the SRAM pins (early SRAM clock)
     - +0.041
     - 0
     - 0
     - 2
     - ``u_profile_env_sq.hit1`` to ``u_bank_env_sq.u_mem``
   * - other writes into SRAM pins
     - +1.308
     - 0
     - 0
     - 0
     - ``reg_file.clear_active_q`` to ``u_bank_res_sq.u_mem``
   * - bank update registers
     - +0.215
     - 0
     - 0
     - 0
     - ``u_profile_res_sq.hit1`` to ``write1_data[31]``
   * - solver divider step
     - +0.445
     - 0
     - 0
     - 0
     - ``u_div_period.sum_q[33]`` to ``sum_q[10]``
   * - residual multiply (replay)
     - +0.197
     - 0
     - 0
     - 0
     - ``lsq_solver.solve_recip[2]`` to ``replay.s3_prod_lo_q[37]``
   * - crossings
     - +1.479
     - 0
     - 0
     - 0
     - Gray pointer ``wr_ptr_gray[2]`` to ``stage1_q[2]``, against 2.0 ns with the clock latencies
   * - other ports (func)
     - +0.235
     - 0
     - 0
     - 0
     - ``fe_env[0]`` to ``fe_capture.fifo_data[91]``
   * - regression sums
     - +0.231
     - 0
     - 0
     - 0
     - ``prefix_q[0]`` to ``total_q[45]``

Hold at the fast corner is +0.126 ns at worst (a scan lockup latch behind ``rst_fe_sync``), and no class has a
failing endpoint in any mode.

Diagnosis
=========

The grade takes 0.833 ns from every ``clk`` path and gives back 0.025 ns of uncertainty, and release 1.1's worst
``clk`` path had +0.235 ns, so paths fail where the 120 MHz layout had less than 0.81 ns. Only four classes do.

* The solver's worst path is the numerator engine, an 8 x 54 bit product and a 63-bit sum in one cycle, 38 cells
  deep. The plan had taken the divider step to be the solver's worst register (G2), but the step has +0.445 ns.
* The detector's ``first_bin`` divides the pulse's first position by the bin width in sixteen conditional
  subtractions, from registers to ``job_bin0`` in one cycle.
* In bist mode ``rst_n`` reaches 2,530 flops past the bypassed synchronizers, through 37 cells to the worst one, four
  of them hold delay cells that the flow had added for removal in shift mode. It arrives 7.73 ns after the pin.
* ``spi_miso`` in bist mode is G1: 2.15 ns of clock, 0.51 ns of flop and 3.64 ns of pad into 5 pF, against 5.775 ns.

The SRAM read (+0.068 ns) and the bank update into the SRAM pins (+0.041 ns) are the tightest classes that pass.
With the SRAM clocks 1.1 ns ahead of their read registers they have about the same margin, so the SRAM clock
schedule stays as it is.

What followed
=============

The grade's own layout is synthesized and placed at 7.5 ns, and its flow bounds ``rst_n`` at 7.5 ns from the start.
``spi_miso`` is held low in test mode (G1). The detector and the numerator are judged again on the grade's first
layout (run 009) before any RTL change.

Not run here: the bench, power, drop and the decks, which do not depend on the constraints.

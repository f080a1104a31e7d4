=============================================================
005: output pads driven from their pads, and a shallower tree
=============================================================

This is the fourth attempt on the one row that run 004 left open, ``spi_miso`` in bist mode at the slow
corner. Run 004's path was 2.206 ns of ``clk`` tree to the test mux, 0.642 ns from ``miso_q`` through two
inverters, and 3.618 ns of pad into 5 pF, against a required time of 6.416 ns::

    u_core.u_spi_target.miso_q$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)   2.2054
    u_core.u_spi_target.miso_q$_DFF_PN0_/Q                         2.6676   22.5 fF
    rebuffer10488/Y (sg13g2_inv_8)                                 2.7612   81.5 fF
    rebuffer10486/Y (sg13g2_inv_16)                                2.8477   110.2 fF, slew 0.062 ns
    u_pad_spi_miso/pad (sg13g2_IOPadOut16mA)                       6.4652   5 pF
    slack (VIOLATED)                                              -0.0492

Output pads
===========

We read the ``c2p`` transition and driver of every output pad in run 004's sign-off timing reports. The
``spi_miso`` edge at ``c2p`` was sharp (0.062 ns), but the flop stood 650 um from its pad and drove it through
two inverters. The record pads were driven by the record port's output muxes (``nand3_1``, or ``buf_1`` that
repair had added) over 58 to 117 fF of wire, with ``c2p`` edges of 0.38 to 1.0 ns. At the slow corner a rising
pad took up to 3.94 ns from a 0.59 ns edge, against 3.59 ns from a 0.1 ns one. The gate and status flops stood
in the channels, up to 1.5 mm from their pads, with more than 11 ns to spare.

The layout stage before global placement now drives each output pad's ``c2p`` from a cell at the nearest free
site, over a net that repair leaves alone (``doc/plan.rst``, Pads). Flops that drive a pad are moved there at
``sg13g2_sdfrbpq_2``, and logic behind a pad gets a ``sg13g2_buf_4`` there. ``rec_clk`` keeps the forward
buffer that the tree stage gives its divider. The ``c2p`` nets are now 44 to 49 fF with edges of 0.09 to
0.19 ns.

A first trial layout with only this change passed slack (``spi_miso`` +0.296 ns) but failed port skew in
bist mode::

    fail port_skew/bist/slow_1p08V_125C/clk: 0.86228 ns (at most 0.5),
         u_core.u_spi_target.miso_q$_DFF_PN0_/CLK at 1.829, mean 2.692

The spi_sck test mux had moved to the pad with the flop, while the rest of the SPI target stayed 1 mm away,
so the ``spi_sck`` tree below the mux grew deep, and the flop, clocked straight from the mux, led the mean by
0.86 ns. The mean itself had also risen, from 2.53 to 2.69 ns, with a tree of up to 15 levels.

Clock tree and SPI bay
======================

Three changes followed, each from that cause:

* The tree builder no longer takes ``sg13g2_buf_2``, whose levels cost 0.15 to 0.2 ns, and fills its leaf
  clusters of 8 within 100 um instead of 60, which had left most leaves with 6 or 7 sinks and the tree a level
  deeper. On the trial's placement, the tree stage's estimate of the mean fell from 2.86 to 2.29 ns with
  everything else held (a buffer list without ``buf_2`` alone: 2.59 ns, clusters of 150 um: worse, 17 levels).
* A placement region holds the SPI target's 106 cells to a 300 um square at the north-east corner of the core,
  behind the SPI pads, where the flop and the mux now stand.
* The flop is fed from the net of the ``spi_sck`` tree whose bist-mode arrival leads the mean by about
  0.25 ns, halfway between the port skew bound and the latest arrival that its pad path allows.

The second trial layout passed slack, clocks and electrical (``--only``, its own output folder)::

    port_skew/bist/slow_1p08V_125C/clk 0.22649 ns (at most 0.5), miso_q/CLK at 2.016, mean 2.243
    slack max output setup spi_miso (bist, slow)  +0.121168
    figures: setup_slack_ns=0.12117 hold_slack_ns=0.12601

The same path after the change, from the sign-off of run 006 on the same layout::

    u_core.u_clock_reset.u_spi_sck_mux.u_mux/X (sg13g2_mux2_2)     1.8106
    clkbuf_0__00495_/X (sg13g2_buf_16)                             1.9979
    clkbuf_2_0_0__00495_/X (sg13g2_buf_16)                         2.1320
    u_core.u_spi_target.miso_q$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)   2.1461
    u_core.u_spi_target.miso_q$_DFF_PN0_/Q                         2.6524   49.2 fF, slew 0.185 ns
    u_pad_spi_miso/pad (sg13g2_IOPadOut16mA)                       6.2948   5 pF
    slack (MET)                                                    0.1212

.. list-table:: Slack at the output pads, slow corner setup and fast corner hold (ns)
   :header-rows: 1

   * - port
     - func setup, run 004
     - run 005
     - bist setup, run 004
     - run 005
     - func hold, run 004
     - run 005
   * - ``spi_miso``
     - +15.466
     - +15.209
     - -0.049
     - +0.121
     - +1.669
     - +1.739
   * - ``rec_data``, worst
     - +2.757
     - +2.505
     - +2.757
     - +2.505
     - +3.773
     - +3.750
   * - ``rec_valid``
     - +2.726
     - +2.756
     - not timed
     - not timed
     - +3.894
     - +3.919
   * - ``gate_out``
     - +12.312
     - +12.876
     - +12.312
     - +12.876
     - +2.422
     - +2.232
   * - ``sts_done``, ``sts_err``, worst
     - +11.978
     - +12.473
     - +11.978
     - +12.473
     - +2.424
     - +2.268

The tree now reaches a register through nine levels from the pad, with 655 leaf buffers, and its mean
arrival is 2.24 ns at the slow corner, 1.46 at the typical and 1.00 at the fast one (run 004: 2.53, 1.64 and
1.13). Port skew in shift mode, which shares the bist tree, is 0.226 ns against its bound of 1.5 ns.

Whole sign-off
==============

The second trial layout (commit ``b9093f0``) went through the GDS stage and a whole sign-off run under its
own output folder. Everything passed but one density rule::

    PASS  slack        63 of 63 items passed, 165 s
    PASS  clocks       21 of 21 items passed, 401 s
    PASS  ir           2 of 2 items passed, 696 s
    PASS  lvs          26 of 26 items passed, 767 s
    PASS  gatesim      24 of 24 items passed, 812 s
    PASS  mutants      2 of 2 items passed, 921 s
    FAIL  drc          3 of 4 items passed, 1234 s
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
    figures: power_mw=61.45 setup_slack_ns=0.12117 hold_slack_ns=0.12601

(The run's ``record`` item also failed, since the run had a name of its own and no row in
``runs/signoff.csv``.) The fill had brought Metal2 to 34.9% of the die, against 35.1% in run 004: the new
layout's Metal2 wiring is the same 17.5%, and a little less room was left between it. The fill now starts
with 4.8 um squares (the kit allows 5 um), which gives Metal2 39.1% and Metal1 39.2% on the same layout.
The DRC check alone, run again on the layout with the new fill (its own output folder)::

    PASS  drc          3 of 3 items passed, 844 s

The strict antenna check (``make check-antenna-strict``) passed on this GDS in 33 minutes. The worst
ratios are 139.7 at an SRAM input (``u_edge0`` ``A_DIN<9>``), 139.2 on a signal net and 69.7 on a clock net.
No gate is above the kit's 200, so no diode was added.

Utilization is 55.9%, static drop 0.47% at 61.5 mW, coverage 99.2% of lines and 98.3% of branches, and
mutants 93.3% (all) and 85% (control logic).

.. image:: 005-pad-drivers/routed.png
   :width: 480
   :alt: routed pfp_chip, run 005

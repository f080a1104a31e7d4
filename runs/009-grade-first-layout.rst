=====================================
009: the 133 MHz grade's first layout
=====================================

The first layout of the grade, from a synthesis at 7.5 ns of the release 1.1 RTL with G1 alone in the grade's patch
(``spi_miso`` held low in test mode), through the release's own stages with the grade's constraints and no other
setting changed. It ran from synthesis to the routed database in about two minutes on 8 threads. The routed DEF was
then judged by ``signoff run signoff/pfp_chip_133.toml --only timing``. The table by class is
``009-grade-first-layout/classes.txt``, made by ``flow/timing_classes.py``, and ``placed.png`` is the placed picture.

Placement and routing
=====================

Placed at 54.8% of the frozen core, 56.7% with the planned growth, with no overflow at the congestion route and none
at the global route after the tree. The router and the ECO stage left no DRC or antenna violation. The flow's own
report after its ECO stage read -0.163 ns, on ``binw_m1`` to ``job_bin0`` in the detector, with the numerator next at
-0.097 ns.

What sign-off said
==================

::

    PASS  slack        63 of 63 items passed
    FAIL  clocks       17 of 21 items passed
      fail slew/func/typ_1p20V_25C: 182.73 ps (at most 150), u_core.u_spi_target.miso_q/CLK; 1 of 4906 pins over
      fail slew/shift/typ_1p20V_25C: 182.73 ps (the same pin)
      fail slew/bist/typ_1p20V_25C: 182.73 ps (the same pin)
      fail port_skew/bist/slow_1p08V_125C/clk: 0.50157 ns (at most 0.5), u_core.u_spi_target.shift_q[0]/CLK at
           2.636, mean 2.135; 1 of 191 port registers over
    figures: setup_slack_ns=0.17561 hold_slack_ns=0.14147

Setup and hold pass in every mode. The detector's ``first_bin`` path has +0.226 ns and the numerator +0.269 ns at
the slow corner, against -0.112 and -0.180 ns in run 008, and the bist-mode reset release +0.233 ns.

Diagnosis
=========

* The tree stage still gave the ``spi_miso`` flop its lead of release 1.1, hanging it from a net high on the
  ``spi_sck`` tree. With G1 the pad has no test-mode path and the lead serves nothing, while the long net left the
  flop's clock pin at 183 ps of slew.
* One ``spi_sck`` port register came 0.502 ns after the mean ``clk`` arrival in bist mode. The tree builder balances
  the test clock mux's ``clk`` input against the ``clk`` registers, but not the ``spi_sck`` tree behind it.
* ``first_bin`` passed at sign-off, but by 0.226 ns against the flow's -0.163 ns, through sixteen conditional
  subtractions in one cycle. It is the grade's deepest logic path.

What followed
=============

Run 010 drops the ``spi_miso`` lead in the grade (``spi_miso_lead`` empty), adds the test clock mux check to the tree
stage, and reads the first bin from a table (G11).

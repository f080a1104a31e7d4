=============================================
002: routed, filled and sealed, full sign-off
=============================================

The first run to a filled GDS with seal ring, and the first whole sign-off run on it. Layout from
commit ``f749da3`` (clock tree, routing and the record-port ECO), GDS and sign-off configuration from
``3849b9b``. It showed that every layout, timing and deck check can pass on this floorplan, and set
the figures that run 003 corrected.

What passed
===========

From the sign-off report (``signoff run signoff/pfp_chip.toml``, 17 minutes)::

    PASS  lvs          26 of 26 items passed, 711 s
    PASS  drc          3 of 3 items passed, 1042 s
    PASS  slack        63 of 63 items passed, 93 s
    PASS  clocks       21 of 21 items passed, 140 s
    PASS  electrical   28 of 28 items passed, 92 s
    PASS  routing      6 of 6 items passed, 368 s
    PASS  ir           2 of 2 items passed, 404 s
    PASS  rtl          7 of 7 items passed, 431 s
    figures: power_mw=61.616 setup_slack_ns=0.1014 hold_slack_ns=0.13239 ir_drop_pct=0.526

Worst slack in ns (setup / hold):

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - func
     - 0.101 / 0.394
     - 1.735 / 0.225
     - 2.443 / 0.132
   * - shift
     - 6.021 / 0.394
     - 8.911 / 0.225
     - 10.394 / 0.132
   * - bist
     - 0.127 / 0.395
     - 2.163 / 0.225
     - 2.762 / 0.132

The kit's extra DRC rules were not run (``[decks] extra_rules = false``, as for designs of over
10,000 cells). 796 markers where a bond pad meets its I/O cell (Pad.fR) are noted by the command and
not counted. The router's own check found no DRC marker and no antenna violation.

What failed and what followed
=============================

* ``bench``, ``coverage``, ``mutants`` and ``gatesim`` failed on an intermediate testbench whose SRAM
  models had just gained the check of ``MEN`` and ``BIST_MEN`` around ``BIST_EN`` changes. The bench
  cut the BIST short through shift mode, which scrambles the scan chains on a netlist. The cut now
  goes through functional mode, and the gate-level runs pass 24 of 24.
* ``record`` failed because ``runs/signoff.csv`` did not exist yet.
* Earlier sign-off runs of the same layout found, and the flow fixed: the forwarded clock's driver
  sharing its net's name (no parasitics, netlist not readable), signal ports on TopMetal2 over the
  bond pads (routing top layer), front-end scan inputs reaching the first flop of a chain across the
  die with no crossing bound (-2.0 ns once the hiding false path was removed; chains now start at an
  ``fe_clk`` flop near their scan-in pad), record-port flops 0.63 ns ahead of the mean clock arrival
  (port skew over 0.5 ns), and the pad straps' top-metal spacing (TM1.b, TM2.b, TV2.a, TV2.b).

Utilization
===========

The core was sized with an allowance of 18% for the tree and repair. The scanned cell area grew
from 0.579 to 0.637 mm2, 10%, so the core ended at 54.3% (signoff ``utilisation_pct``) against the
specification's 56%. Run 003 sizes the core from the measured growth.

Own checks
==========

Current density (worst 0.33 of the allowed current, Metal1), TopMetal2 spacing, scan shift (eight
chains, 611 to 612 cycles) and the four-state reset check passed. The clock-slew check reports N/A,
since no SDC limits clock-path slew. The BIST check on the final netlist was not run in this run.

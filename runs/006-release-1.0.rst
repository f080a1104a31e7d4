=========================================
006: release 1.0, clean-checkout sign-off
=========================================

Commit ``25c068b``, cloned into an empty folder with an empty build folder, and built and judged by one
command, ``make signoff SIGNOFF_FLAGS=--record`` (27 minutes on 8 threads: synthesis, every layout stage, the
GDS with seal ring and fill, the hand-off views, the whole sign-off command and the project's own checks). The
layout is the one of run 005: the routed DEF is the same, line for line, apart from its header, and the GDS
differs only in the fill of ``dd05f92``. ``runs/signoff.csv`` holds this run's figures.

Sign-off
========

From the report::

    PASS  bench        17 of 17 items passed, 56 s
    PASS  slack        63 of 63 items passed, 70 s
    PASS  coverage     3 of 3 items passed, 84 s
    PASS  clocks       21 of 21 items passed, 113 s
    PASS  power        5 of 5 items passed, 314 s
    PASS  gatesim      24 of 24 items passed, 332 s
    PASS  ir           2 of 2 items passed, 357 s
    PASS  mutants      2 of 2 items passed, 362 s
    PASS  lvs          26 of 26 items passed, 587 s
    PASS  drc          3 of 3 items passed, 997 s
    SIGNOFF PASS pfp_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks that ``make signoff`` runs after the command all passed::

    CURRENT DENSITY PASS
    TM2 SPACING PASS
    SCAN SHIFT PASS: 8 chains, 611 to 612 shift cycles
    RESET X PASS: 6 control outputs known for 3000 ns after release      (RTL and synthesized netlist)
    BENCH PASS                          (BIST pass run and the three stuck-bit runs, final netlist)
    CLOCK SLEW N/A: no set_max_transition -clock_path in ..., clock-pin slew is not limited   (every mode)

.. list-table::
   :header-rows: 1

   * - figure
     - run 004
     - run 006
   * - setup, slow corner: func, shift, bist (ns)
     - +0.190, +5.484, -0.049
     - +0.235, +5.489, +0.121
   * - hold, fast corner (ns)
     - +0.133
     - +0.126
   * - mean ``clk`` arrival, slow corner (ns)
     - 2.53
     - 2.24
   * - port skew, worst (ns)
     - 0.47
     - 0.34
   * - utilization
     - 56.3%
     - 55.9%
   * - power, peak workload (mW)
     - 62.4
     - 61.5
   * - static drop, worst rail
     - 0.62%
     - 0.47%
   * - mutants caught, all and control
     - 93.3%, 90%
     - 96.7%, 100%

Release bars
============

``signoff run signoff/pfp_chip.toml --release`` on the same build, in its own output folder (18 minutes)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pfp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

No bar is held open. As the command does at a release of over 10,000 cells, its DRC left out the kit's extra
rules ("the kit's extra rules were not run: this is a release of over 10,000 cells").

The commit that carries this record and the README (``a591b67``), cloned afresh, gave the same verdict with
``make signoff SIGNOFF_FLAGS=--release``, its ``record`` check now against the committed figures::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pfp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

and its own checks passed again.

Hand-off items
==============

``make handover`` on the same build (excerpts of ``build/pfp_chip/handover``)::

    IR 1.25 PASS
    rail     measured at peak  at 1.25 times peak  of the 2% limit
    VDD       5.54 mV  0.462%     6.93 mV  0.577%            28.9%
    VSS       5.59 mV  0.466%     6.99 mV  0.582%            29.1%
    The second figure is scaled, not measured. The grid is linear, so it is the measured drop times 1.25.
    peak power 61.45 mW, corner typ_1p20V_25C, supply 1.2 V
    VDD worst nodes 1.194456 V (FILLER_296_1200, Metal1, 939.36 1485.54 um, and four more)
    VSS worst nodes 0.005591 V (clkbuf_3_0__f__00472_, Metal1, 1940.40 1209.99 um, and one more)

    EM 1.25 PASS: worst Metal1 0.242 of the allowed
    wires: Metal1 0.242, Metal5 0.185, TopMetal1 0.070, TopMetal2 0.059; no grid segment outside pin shapes on Metal2, Metal3, Metal4
    vias: Via1 0.109, Via2 0.109, Via3 0.109, Via4 0.109, TopVia1 0.096, TopVia2 0.029
    pad connections: VDD TopMetal2 0.059 (u_pad_vdd_n1), VSS TopMetal1 0.070 (u_pad_vss_s0)

    BIST PASS: 4 runs, 10289 cycles, 85.74 us
    BIST length per release phase: 10289, 10288, 10288, 10288 cycles (0.4, 2.3, 4.6, 7.1 ns after clk)

    VIEWS PASS: 13 files (GDS, LEF, netlist, Liberty and SPEF for three corners, SDC for three modes)

The figures of the IR item at 1.25 times peak power are the measured drop scaled by 1.25, not a second analysis.
The EM item's currents are those of the same analysis, scaled by the current-density check. The BIST ran on the
final netlist without cell delays, with the testbench's own SRAM models.

Strict antenna check
====================

``make check-antenna-strict`` on the same GDS (34 minutes), which counts a diode only from the metal level that
joins it to the gate::

    layer      class        worst  >200  >220  location (um)     instance  pin
    Metal4     sram         139.7     0     0  881.76,546.84     u_core.u_edge0.u_mem  A_DIN<9> input
    Metal4     signal       139.2     0     0  1234.03,558.43    load_slew9513  A input
    Metal4     clock         69.7     0     0  706.65,1868.28    sram_6_schedule  A input
    Via4       signal         1.7     0     0  810.87,962.88     hold13196  A input
    Via4       sram           1.3     0     0  1009.05,1434.47   u_core.u_bank_count.u_mem  B_BIST_DIN<22> input
    0 pins over the kit's limit, 0 over 220 (metal) or 22 (via)
    ANTENNA STRICT PASS

The pads have no gate at or above the report's floor of 50. No net needed a diode.

Earlier attempts
================

Two clean-checkout runs came before this one, and each found something that the working build had hidden:

* At ``fd319d2`` every sign-off check passed but the pending row itself, which the command wants removed once
  nothing fails under it, and the TopMetal2 spacing check stopped because ``build/checks`` did not yet exist. The
  row was removed and the check makes its folder (``d5651b4``).
* At ``bf8fa94`` gatesim failed in 22 of 24 runs: the SRAM models' new check of the BIST sequence counted the
  cycles before reset, when a netlist started from all ones holds ``BIST_EN`` high. The check now waits until
  ``BIST_EN`` has been low (``25c068b``).

Not run
=======

* The kit's extra DRC rules, as above.
* Gate-level simulation with cell delays. Every netlist run here is without them.
* Scan test patterns. The chains are only shifted through.

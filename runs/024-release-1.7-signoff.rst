================================================================
024: release 1.7, the last two misses closed and its sign-off
================================================================

Run 023 left release 1.7 with two open items, the compact release's power (54.80 mW against its 54.0 mW goal) and the
low-power release's utilization (57.2% with the planned growth against 56 +- 1%), and with only release 1.0 and the
low-power release signed off. This run closes both items with two flow settings and lays out the low-power release,
the compact release and the derivative again. One ``make signoff`` on a clean clone of commit ``241cbf6`` signed off
four configurations, and a second run of the sign-off command on the same layouts signed off the other two. All trial
layouts ran on 4 to 8 threads in a working build. Each new layout made at 4 and at 8 threads gave the same DEF, byte
for byte, and so did release 1.0's (``d18528a443efa44034c75a2c1a974559``).

Low-power utilization
=====================

The floorplan check counts the macros and the placed cells, with 10% more for the tree and repair. At placement the
low-power release held 612,861 um2 of cells, and 7,933 um2 of that was 1,093 tie cells, each with one load. 1,087 of
them held a constant SRAM pin: the synthesized netlist drives every constant pin from one tie net, and placement
repair splits that net into a tie cell a pin.

The placement stage now lets up to eight neighbouring pins of one macro share one tie cell at their middle
(``tie_pins_per_cell``), and marks the shared nets so that later repairs leave them. That alone gave 57.003%, still
over the band by three thousandths, so repair at placement also aims at -0.10 ns, as run 023's first trial did.

.. list-table::
   :header-rows: 1

   * - low-power release
     - run 023
     - tie cells shared
     - shared, repair at -0.10 ns (this release)
   * - tie cells, their area
     - 1,093, 7,933 um2
     - 153, 1,110 um2
     - 153, 1,110 um2
   * - placed cells
     - 612,861 um2
     - 607,245 um2
     - 604,182 um2
   * - floorplan check (placed, with growth)
     - 55.2%, 57.2%, fail
     - 55.0%, 57.0%, fail
     - 54.9%, 56.9%, pass
   * - setup (bist), hold, power on the routed layout
     - +0.300, +0.131 ns, 53.48 mW
     - not routed
     - +0.250, +0.138 ns, 53.66 mW

The shared tie cells hold on to the end: the final layout has 153 of them.

Compact power
=============

By instance (the sign-off command's power table, summed by kind), the compact layout of run 023 drew 1.32 mW more
than the low-power release, 0.74 mW of it in clock buffers. Its regions' trees below the trunk held 107 ``buf_16``
on the free-running ``clk``, 16.6 uW each of internal power against 8.0 uW for a ``buf_8``, 3.22 mW in all. The
low-power release's own tree runs 66 ``buf_16`` there. Four trial layouts, each with the sign-off command's power,
slack, clocks and electrical checks:

.. list-table::
   :header-rows: 1

   * - trial
     - power
     - setup bist, hold
     - clocks check
   * - run 023's layout
     - 54.80 mW (clock class 11.67 mW)
     - +0.203, +0.121 ns
     - pass
   * - 1: every tree below the trunk from ``buf_4`` and ``buf_8``
     - 53.18 mW (10.04 mW)
     - +0.209, +0.122 ns
     - fail: port skew in bist 0.555 ns, ``fifo_data`` registers at 2.715 ns against a mean of 2.16 ns
   * - 2: gate copies of up to six flops
     - 53.52 mW (10.40 mW)
     - +0.264, +0.121 ns
     - fail: clock-pin slew 164.9 ps against 150 ps at the typical corner
   * - 3: both
     - 52.48 mW (9.38 mW)
     - +0.061, +0.121 ns
     - fail: slew 156.1 ps, port skew 0.510 ns
   * - 4: regions' trees from ``buf_4`` and ``buf_8``, the pads' and test muxes' trees first with all three
     - 53.80 mW (10.66 mW)
     - +0.138, +0.122 ns
     - pass

In trial 1 the ``fe_clk`` tree behind its test mux, built from the smaller cells too, came late in bist mode.
Trial 4 builds the pads' and muxes' trees in a run of their own first, with every clock buffer, then the regions'
trees with ``clock_region_buffers`` (``flow/cts.tcl``), and is the release's tree. Releases that keep one list build
every tree in one run as before, so release 1.1's and the derivative's trees are unchanged by the script. The margin
under the goal is 0.20 mW.

The derivative
==============

The derivative takes the shared tie cells too (``flow/settings_lp.tcl``, which its settings start from) and keeps
repair at placement at 0 ns. Its placed cells come to 55.8% with the growth (56.0% in run 023), and on the routed
layout setup is +0.144 ns (+0.283 ns in run 023), hold +0.138 ns and power 61.30 mW (60.83 mW).

What sign-off said
==================

``make signoff`` ran on a clean clone of ``241cbf6`` under ``/var/cache`` with 8 threads a part, three parts at a
time, from 11:24, and ended after 231 minutes with make's error status. The clone stood where the lock check finds no
locked files to compare with, so that check was not applicable there. It passed on every configuration in the working
checkout (``signoff run ... --only lock``). Beside the run, for parts of it, were the landing check on another clean
clone (1,069 s at two parts a time, passed), ``--record`` runs, the rebuilds of the compact release's and the grade's
layouts, whose folders were copied into the clone before their parts started, and two reruns below. Load stood at 25
to 45 on 15 cores, and memory reached 41 GB with 6 GB of swap::

    SIGNOFF PASS pfp_chip_lp: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS pfp_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL pfp_chip_1k (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults
    SIGNOFF FAIL pfp_chip_compact (not signed off): 29 passed; failed: goals; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS pfp_chip_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS pfp_chip_133: 30 passed; not applicable: lock, rebuilt, levels, faults

The derivative's record check failed on one figure, since the runs' figures had not been recorded before the run::

    fail excepted_endpoints: 5766, recorded as 5762 (within 0.02)

The compact release's goals check failed on the pending row that ``241cbf6`` was meant to remove (a ``grep -v`` with
no line left returned 1, and the copy after it never ran)::

    pass power_mw: 53.802 (at most 54)
    fail pending/power_mw: nothing fails under the pending row pfp_chip_compact:goals:power_mw: remove the row

Every other check of both passed, and so did their own checks and hand-off items but one. The compact release's
``compact-equiv-final`` stopped before its proof::

    GATE COPIES FAIL: u_core.u_mbist.u_bist_gate.u_icg_copy49 takes GATE from net9562, its gate from _04619_

Repair had rebuilt that copy's enable, the OR3 of the gate's own enable, as two OR2 of the same three nets, and the
check followed only buffers and copies of the same cells. It now also takes a rebuilt cone as the same signal when
both cones, traced back to registers, ports or constants, give the same value for every input (``2ae7aaf``). On the
same netlist it then folds 574 copies, and the proof of the folded netlist against the RTL passes (the equivalence
checker's verdict EQUIVALENT, in 25 s). The low-power release's folded netlist is unchanged, byte for byte, and a
copy moved onto another gate's enable still fails.

After the figures were recorded (``1d88dfe``) and the pending list emptied (``136f29f``), one whole sign-off command
run of each, on the same build from clean clones of those commits::

    SIGNOFF PASS pfp_chip_1k: 31 passed; not applicable: rebuilt, levels, faults   (4,632 s)
    SIGNOFF PASS pfp_chip_compact: 31 passed; not applicable: rebuilt, levels, faults   (2,666 s)

The own checks and hand-off items passed on all six, the compact release's proof after the mend above: scan shift
through all eight chains, the four-state reset check, BIST on the final netlist with planted faults, the views, and
the gate-level runs with SDF delays at both corners for the low-power release, the compact release and the derivative
(the last two not run in run 023). Static drop and current density at 1.25 times peak power, now measured on every
layout:

.. list-table::
   :header-rows: 1

   * - configuration
     - drop VDD, VSS
     - current density, worst share
     - Gray pointer slack
   * - release 1.0
     - 0.577%, 0.582%
     - 0.242 (Metal1)
     - +1.103 ns
   * - release 1.1
     - 0.601%, 0.595%
     - 0.299 (Metal1)
     - +0.578 ns
   * - 133 MHz grade
     - 0.647%, 0.602%
     - 0.314 (Metal1)
     - +0.943 ns (own 2.0 ns bound)
   * - low power
     - 0.553%, 0.571%
     - 0.280 (Metal1)
     - +1.340 ns
   * - compact
     - 0.542%, 0.641%
     - 0.369 (Metal1)
     - +0.649 ns
   * - derivative
     - 0.588%, 0.611%
     - 0.320 (Metal1)
     - +0.404 ns

The stricter antenna deck (``make check-antenna-strict`` on each GDS, 27 to 32 minutes each, after the sign-off
runs) passed on four layouts, with no pin over the kit's limit of 200:

.. list-table::
   :header-rows: 1

   * - layout
     - worst gate, cumulative metal
     - where
   * - release 1.1
     - 139.6
     - ``_51470_`` B1, TopMetal2
   * - 133 MHz grade
     - 140.0
     - ``_37272_`` A2, TopMetal2
   * - low power
     - 140.0
     - ``u_core.u_mbist.u_bist_gate.u_icg_copy55`` SCE, TopMetal2
   * - compact
     - 199.3
     - ``rebuffer8569`` A, on ``u_core.u_mbist.seq_addr_q[5]``, TopMetal2

The mutant draws leave ``fix_go`` stuck at 1 in ``fix_wait``'s clear alive in release 1.1's, the low-power release's,
the compact release's and the derivative's draws, as in run 023.

What failed or went unchecked
=============================

* The one ``make signoff`` did not give SIGNOFF PASS for the compact release and the derivative, for the two
  reasons above, and the compact release's own equivalence check failed in it. Their PASS comes from a second run of
  the sign-off command alone, on the same layouts, and the compact release's proof from a rerun of its step by hand
  with the mended check.
* ``241cbf6``'s message says that the compact power row left the pending list. It did not, until ``136f29f``.
* The compact release meets its power goal by 0.20 mW, with no second layout to show how the figure moves with a
  placement seed.
* The stricter antenna deck was not run on the derivative's GDS of release 1.7.
* The ``fix_go`` survivor has no better test. The difference needs ``D`` = 30 when a correction is due, which the
  sample rate rules out as reasoned in the releases document, not proved.
* Scan test patterns were not made.

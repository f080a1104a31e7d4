=====================================================================
023: release 1.7, ECO 2 and the gate latency bound, six layouts again
=====================================================================

Release 1.7 mends two faults of release 1.6. A tagged pulse with a single accepted edge added that edge to
``edge_count`` without a residual, and the sample FIFO's Gray pointer, on which the gate latency budget rests, was
bounded only by the crossing bound of one period with clock latencies ignored. ECO 2 (``eco/eco2_rtl.patch``,
``eco/eco2_bench.patch``) goes into every configuration after release 1.0, and ``constraints/gate_latency.sdc``
bounds the pointer at 2.0 ns with the latencies counted in every 120 MHz configuration. All layouts but release 1.0's
were made again on 8 threads in the working build (``build`` under ``/var/cache``) from commits ``1324712`` to
``1e5d34e``, and signed off from commit ``58a9340`` on, in a build that had not been cleaned first. Release 1.0's
routed DEF is run 007's, ``d18528a443efa44034c75a2c1a974559``.

ECO 2
=====

The count bank's edge count is corrected by one extra update at the end of a one-edge pulse's live stream
(``doc/plan.rst``, Edges). The first version waited for a cycle without a sample for a waiting pulse. A review of the
change found that a one-edge pulse alone in the queue at W = 16, H = 15, followed at once by another pulse, then
finished in 38 to 43 cycles against its 41, over six ``fe_clk`` phases (Design review, E6). The correction now goes in
the cycle after the stream is done, and the next pulse's tap keeps its place for that cycle. The probe then read 38
cycles at every phase, and the bench's new ``+one_edge_tail`` run, 15 pairs at every sample phase, reads 43 cycles on
the first version and 38 on the second::

    one-edge-bad (release 1.1's RTL without ECO 2):
      one_edge: count bin 0 is 0x00020002
      BENCH ERROR at 350550.6 ns: one_edge count bin 0: got 0x20002, expected 0x10002
      failed as it must: one_edge run on release 1.1 without the mend
    first ECO 2 RTL, +test=detect +finish +one_edge_tail:
      pulse of 1 edges (W 16, H 15, bin width 1) finished 43 cycles after gate_out fell, limit 41
    signoff run signoff/pfp_chip_eco1.toml --only lock,design,bench:
      PASS  bench        17 of 17 items passed
      figures: bench_gate_latency_cycles=8 bench_finish_cycles=99 bench_lost_pulses=0
               bench_finish_margin_cycles=5 bench_queued_finish_margin_cycles=6

On release 1.1's RTL the count words that the old rule gave differ in four of the model's cases (``short1``,
``short2``, ``edges`` and, at 1,024 bins, ``long_edges``) and in the bench's own one-pulse and finish runs, and every
difference is one edge a one-edge pulse's bin. The grade's twelve-phase finish check reads a margin of 4 with the tail
case, and release 1.0's RTL still fails it.

Release 1.1 laid out anew
=========================

ECO 2 adds 25 registers. The functional ECO stage that made release 1.1 on release 1.0's routed database takes new
cones into existing registers only, and stopped with ``ECO NETLIST: cone input u_core.u_env_detect.job_edge_bin[0][6]
... is not in the released netlist``. Release 1.1 is now laid out with release 1.0's flow in its outline.

The tree builder's own tree for it had 14 levels against release 1.0's 11, registers at depth 12 and 13 against 9, and
a latency of 2.416 to 3.150 ns against 2.047 to 2.774 ns. The bound did not cause it: the tree stage without it built
the same tree to the picosecond, and so did a longer buffer distance. ``spi_miso`` in bist mode then read -0.114 ns in
the flow's timing, and its window was closed: the pad path allows ``miso_q``'s clock no later than 2.269 ns and port
skew none earlier than the bist mean less 0.5 ns, 2.434 ns. The derivative's floorplan-drawn trunk, whose anchors are
found by query on release 1.0's rows, put the mean at 2.408 ns at the tree stage and gave +0.157 ns setup and +0.138 ns
hold after the ECO stage. The compact release, laid out again, had the same trouble: 16 levels, a routed mean of 2.969
ns and ``spi_miso`` at -0.375 ns. With the trunk it closed at +0.157 ns.

The derivative's ECO stage
==========================

Laid out again with ECO 2, the derivative's ECO stage moved four SRAM clock groups onto one repeater's net, each over
600 um of wire. The moved groups gained no lead, the group on the net that fed the repeater lost 0.32 ns, and the hold
repair then put 3 ns of delay cells into ``u_bank_env_sq``'s write data::

    after the ECO: setup -1.414 ns, hold 0.129 ns
    -1.414  clk  u_bank_env_sq  u_core.u_bank_env_sq.u_mem/A_DIN[28]

Each net now takes one moved group at most. The same layout then gave +0.158 ns and +0.131 ns.

Gate latency
============

``make NAME-pointer-slack`` times the Gray pointer against the 2.0 ns bound on each configuration's hand-off views
(func mode, slow corner, extracted wires). The slack is the bound less the pointer's flight with both clock
latencies counted, so the worst gate latency is 72.0 ns less the slack.

.. list-table::
   :header-rows: 1

   * - configuration
     - pointer slack
     - worst gate latency
   * - release 1.0 ``pfp_chip``
     - +1.103 ns
     - 70.9 ns
   * - release 1.1 ``pfp_chip_eco1``
     - +0.578 ns
     - 71.4 ns
   * - 133 MHz grade ``pfp_chip_133`` (its own 2.0 ns bound, 67.5 ns limit)
     - +0.943 ns
     - 66.1 ns
   * - low power ``pfp_chip_lp``
     - +1.271 ns
     - 70.7 ns
   * - compact ``pfp_chip_compact``
     - +0.573 ns
     - 71.4 ns
   * - derivative ``pfp_chip_1k``
     - +0.562 ns
     - 71.4 ns

Figures
=======

From ``--record`` runs of placement, routing, power, slack, constrained, exceptions, clocks and electrical on each
layout, which renewed ``runs/signoff.csv``. Setup at the slow corner, hold at the fast corner, power on the workload at
the typical corner.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup func, shift, bist
     - hold
     - ``spi_miso`` bist
     - port skew
     - power
   * - release 1.0
     - +0.235, +5.489, +0.121 ns
     - +0.126 ns
     - +0.121 ns
     - 0.339 ns
     - 61.45 mW
   * - release 1.1
     - +0.550, +6.201, +0.327 ns
     - +0.147 ns
     - +0.327 ns
     - 0.345 ns
     - 61.96 mW
   * - 133 MHz grade
     - +0.257, +6.249, +0.257 ns
     - +0.132 ns
     - held low
     - 0.107 ns
     - 64.56 mW
   * - low power
     - +0.392, +6.139, +0.300 ns
     - +0.131 ns
     - +0.300 ns
     - 0.407 ns
     - 53.48 mW
   * - compact
     - +0.557, +6.114, +0.203 ns
     - +0.121 ns
     - +0.203 ns
     - 0.373 ns
     - 54.80 mW, over 54.0
   * - derivative
     - +0.283, +6.197, +0.283 ns
     - +0.137 ns
     - +0.386 ns
     - 0.268 ns
     - 60.83 mW

What sign-off said
==================

``make signoff`` ran from commit ``58a9340`` on 8 threads a part, three parts at a time: release 1.0, the low-power
release and the derivative. The landing check at ``ca82bf2`` (1,428 s, passed) and the ``--record`` runs ran beside
them, memory ran into 24 GB of swap, and one extra rule job of each drc check ran for over two and a half hours.
At 08:15 the top ``make`` was stopped, so that the remaining parts could start at once by hand (``make eco-signoff``,
``make grade-signoff``, ``make compact-signoff``, from commit ``d722ec4``); the three running parts went on::

    SIGNOFF PASS pfp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pfp_chip_lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL pfp_chip_1k (not signed off): 30 passed; failed: gatesim; not applicable: rebuilt, levels, faults
    FAIL  gatesim      17 of 24 items passed, 8851 s
        fail final/test=detect,finish,one_edge_tail,long_finish: fails from seed1, seed2, seed3, ones:
             no verdict after 20 minutes
        fail final/test=short,one_edge,long_limits: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes

Release 1.0's and the low-power release's own checks and hand-off items passed: scan shift through all eight chains,
the four-state reset check, BIST on the final netlist with three planted faults, the views, static drop at 1.25 times
peak power (0.577% and 0.582% for release 1.0, as in run 006; 0.538% and 0.539% for the low-power release), current
density (0.242 and 0.286 of the allowed) and, for the low-power release, the gate-level runs with SDF delays at both
corners. Release 1.0's figures equal run 006's, since its layout is the same.

The derivative's drc check, with the extra rules, passed. When this record was written, a rerun of its gate-level
runs with a 30-minute limit (patience 6) had not ended. The runs of release 1.1 and the grade had passed every check
but drc, goals and record, which had not ended: mutants, gate-level runs, LVS and static drop among them. The compact
release's had passed every check that had ended, and its mutants, gate-level runs, static drop, LVS and drc had not.
Their verdicts are not recorded here.

What failed or went unchecked
=============================

* Not a clean checkout, and not one ``make signoff``: the layouts were made in the session's build over commits
  ``1324712`` to ``1e5d34e``, and the sign-off parts were started from ``58a9340`` and ``d722ec4``. Later commits change
  only documents and records.
* ``runs/signoff.csv`` was renewed by ``--record`` runs during the sign-off runs, before their record checks.
* The derivative's gate-level runs timed out under load; the derivative is not signed off.
* The compact release draws 54.80 mW against its 54.0 mW goal, with the trunk's region trees and gate copies taking
  11.65 mW of clock power; the low-power release, on the builder's own tree, draws 53.48 mW. One attempt only.
* The low-power release's utilization is 57.2% with the planned growth against 56 +- 1%. Placement repair at
  -0.10 ns gave 57.1%, and with the slack beyond the aim spent on area 57.1%.
* New mutant survivors in ECO 2 (``fix_go`` stuck at 1 as ``fix_wait``'s clear) in the low-power release's and the
  derivative's draws, with no better test yet.
* The gate-level SDF runs of the derivative and the compact release, the stricter antenna deck on any new GDS and
  scan test patterns were not run in this session.

===================
Rupert-PFP releases
===================

Rupert-PFP, the measurement chip of a microwave counter, is a burst-gated pulse frequency and phase profiler in IHP
SG13G2 with a 120 MHz core clock, built in six configurations that share their pads, pad edges and pin order.

Releases
========

Release 1.7 mends two faults of release 1.6 in every configuration after release 1.0. ECO 2 takes the edge of a
tagged pulse with a single accepted edge back out of the count bank once its live stream is done, so each bin's
``edge_count`` holds exactly the edges whose residuals are in ``res_sum`` and ``res_sq`` (``doc/plan.rst``, Edges). A
lone one-edge pulse finishes one cycle later than before, in 38 cycles against its 41, and the peak load's figures
are unchanged. The bench gains the one-edge case (``+test=one_edge``, run with the short cases) and one-edge pulses
followed at once by another pulse (``+one_edge_tail``, run with the finish corners), and ``make one-edge-bad`` shows
the first failing on release 1.1's RTL without ECO 2. The reference model follows the same rule, and release 1.0's
expected files keep its own. The second fault was the gate latency: every 120 MHz configuration is now timed against
a bound of 2.0 ns on the sample FIFO's Gray pointer with the clock latencies counted
(``constraints/gate_latency.sdc``), which gives 72.0 ns against the 75 ns limit. ECO 2 adds registers, so release 1.1
is laid out anew in release 1.0's floorplan instead of being made by a functional ECO on release 1.0's database, and
all five configurations after release 1.0 are laid out again. Release 1.1 and the compact release take the
derivative's clock trunk, since the tree builder alone gave them trees of 14 and 16 levels (release 1.0's has 11),
which left ``spi_miso`` no room in bist mode. Release 1.0's layout is unchanged, byte for byte, and it keeps the
count fault, since its RTL is frozen.

Release 1.7 also lays the low-power release, the compact release and the derivative out again. Up to eight
neighbouring constant SRAM pins share one tie cell, where placement repair had given each its own, and the low-power
release's repair at placement aims at -0.10 ns, which brings its placed cells to 56.9% with the planned growth, inside
the floorplan check's band (``doc/plan.rst``, Low-power release, Placement). The compact release's clock trees below
the trunk take 4x and 8x buffers only, which brings it to 53.80 mW against its 54.0 mW goal (``doc/plan.rst``,
Compact release). ``signoff/pending`` is empty.

Run 024 (``runs/024-release-1.7-signoff.rst``) signed release 1.7 off. One ``make signoff`` on a clean clone of
``241cbf6`` gave **SIGNOFF PASS** for release 1.0, release 1.1, the 133 MHz grade and the low-power release, with the
kit's whole DRC deck and every own check and hand-off item passing on each. It gave the compact release and the
derivative SIGNOFF FAIL on one bookkeeping item each, a pending row left in place and a recorded figure not yet
renewed, with every other check passing. The compact release's own proof of its final netlist stopped on a gate copy
whose enable repair had rebuilt from other cells, which the gate copy check now follows by function, and every other
own check and hand-off item passed. With those files mended, one whole sign-off command run of each on the same layouts gave **SIGNOFF PASS**, and
the compact release's proof passed.

Release 1.6 checks every layout against the kit's whole DRC deck, its 292 extra rules included, in ``make signoff``,
and no rule fired on any of the six layouts. It gives the long-burst derivative a clock tree whose top is drawn from
its floorplan (``doc/plan.rst``, Long-burst derivative, Clock tree): a trunk from the ``clk`` pad through the edge
SRAMs' passage, nine register regions bounded by the macros' edges, and the tree builder's trees only below the
regions' taps. Over three placer seeds its bist mean arrival at the tree stage is 2.414 to 2.461 ns (2.590 to
2.823 ns in release 1.5) with only planned single-load cells, and every SRAM clock group lands within 0.1 ns of one
lead of 0.6 ns (run 021). The derivative's setup rises to +0.315 ns in func and bist and ``spi_miso``'s bist slack to
+0.357 ns, its bank reads and updates keep +0.307 and +0.498 ns, and it draws 60.46 mW. The derivative's three
surviving mutants are proved harmless within stated assumptions (``make long-mutant-proofs``). No function, pad,
target or limit changes, and the layouts of releases 1.0 to 1.4 are unchanged.

Release 1.6 is commit ``127631b``. One ``make signoff`` on a clean checkout of it (run 022,
``runs/022-release-1.6.rst``, 166 minutes on 8 threads a part, three parts at a time out of five) rebuilt all six
layouts and gave **SIGNOFF PASS** for every configuration with the kit's whole DRC deck, every own check and
hand-off item passing on each. The routed DEFs of releases 1.0 to 1.4 are byte for byte those of run 020.
``signoff run signoff/pfp_chip_1k.toml --release`` on that build gave SIGNOFF PASS. ``signoff/pending`` is empty.
Later commits change only documents and records.

Release 1.5 adds the long-burst derivative ``pfp_chip_1k``: release 1.3's function, ECO 1 and the 27
clock gates included, with every depth of 512 doubled, so a pulse takes up to 1,024 edges, each
profile bank has 1,024 bins and the ring holds 1,024 records, on the kit's 1,024-word SRAMs. It keeps
release 1.3's 63 pads, pad edges and pin order, clocks, port budgets and cycle targets, so a board
takes either part, and software tells them apart by ``ID`` (``doc/interface.rst``, Long-burst
derivative). Its RTL and testbench are release 1.3's with patches of its own (``long/``), and its
RTL with the depth set back to 512 is proved equal to release 1.3's. Its die of 2,861.46 um
(8,187,953 um2, against the limit of 8.6 mm2) is sized for 56% core utilization from its first
synthesis, with the compact release's macro rows, the edge SRAMs' passage over the ``clk`` pad and
open side regions beside the middle rows (``doc/plan.rst``, Long-burst derivative). Run 019
(``runs/019-long-burst-layout.rst``) met every target on its layout: setup +0.206 ns in func and
+0.076 ns in bist, hold +0.133 ns, the worst SRAM read +0.378 ns, 61.27 mW on the workload, and
every pulse alone in the queue within N + 40 up to N = 1,024 (1,059 cycles against 1,064).

Release 1.5 is commit ``8eec3b8``. One ``make signoff`` on a clean checkout of it (run 020,
``runs/020-release-1.5-one-run.rst``, 148 minutes on 8 threads a part, four parts side by
side out of five) rebuilt all six layouts and gave **SIGNOFF PASS** for ``signoff/pfp_chip.toml``,
``signoff/pfp_chip_eco1.toml``, ``signoff/pfp_chip_133.toml``, ``signoff/pfp_chip_lp.toml``,
``signoff/pfp_chip_compact.toml`` and ``signoff/pfp_chip_1k.toml``, with every own check and hand-off
item passing on each. The routed DEFs of releases 1.0 to 1.4 are byte for byte those of run 018, and
the derivative's that of run 019. ``signoff run signoff/pfp_chip_1k.toml --release`` on that build
gave SIGNOFF PASS with 31 items passed. ``signoff/pending`` is empty. Later commits change
only documents, records and one comment in ``flow/settings_1k.tcl``.

Release 1.4 adds the compact release ``pfp_chip_compact``: release 1.3's RTL, synthesis and 27 clock
gates, laid out anew in a square die of 2,340 um (5,475,600 um2, against 6,092,702 um2 for release
1.3 and the goal of at most 5,480,000 um2) with release 1.3's pads, pad edges and pin order. Its core
is 427 rows by 3,363 sites. The ring moves from the middle upper row to the east end of the north
row, where it leaves 117 um columns between the channels instead of 67 um, and partial blockages
cover the columns' mouths (``doc/plan.rst``, Compact release). Its layout runs from the low-power
release's copy of the RTL with ``flow/settings_compact.tcl`` (``compact/compact.mk``), and its
sign-off configuration ``signoff/pfp_chip_compact.toml`` holds its ports and pin order to release
1.3's DEF. Run 016 (``runs/016-compact-layout.rst``) met every target on its layout, at 53.82 mW on
the workload against the goal of 54.0 mW, and the command gave it **SIGNOFF PASS** with ``--record``
(30 items passed) and then with ``--release`` (31 items passed), with every own check and hand-off
item passing.

Release 1.4 also proves release 1.3's RTL equal to release 1.1's with each clock gate taken as a
wire (``make check-lp-rtl-equiv``), decides the last gate proof without the reset assumption, and
runs the landing check's parts side by side (Checks).

Release 1.4 is commit ``0b22996``. One ``make signoff`` on a clean checkout of it (run 018,
``runs/018-release-1.4-one-run.rst``, 86 minutes on 8 threads a part, four parts side by side)
rebuilt all five layouts and gave **SIGNOFF PASS** for ``signoff/pfp_chip.toml``,
``signoff/pfp_chip_eco1.toml``, ``signoff/pfp_chip_133.toml``, ``signoff/pfp_chip_lp.toml`` and
``signoff/pfp_chip_compact.toml``, with every own check and hand-off item passing on each. All five
routed DEFs are byte for byte those of runs 007, 010, 014 and 016. An earlier clean checkout of
``be35342`` (run 017) had given the same five verdicts in two goes after the disk filled.
``signoff/pending`` is empty.

Release 1.3 adds the low-power release ``pfp_chip_lp``: the function of release 1.1 at the same
8.333 ns ``clk``, with 27 clock gates (``sg13g2_slgcp_1`` behind the ``clk_gate`` wrapper) on the
registers that stand idle in most cycles of the busy stretch: the memory BIST, the solver and its
dividers, the SRAM read registers, the register file, the pulse queue and the record ring and port.
Its RTL is the frozen RTL with ECO 1's patch and then ``lp/rtl.patch``, which ``make`` applies to a
copy, and every gated register keeps release 1.1's own load condition. The tree stage copies each
gate beside every group of up to four of its flops (``flow/settings_lp.tcl``). Its sign-off
configuration ``signoff/pfp_chip_lp.toml`` holds its ports, pins, pin order and outline to release
1.1's DEF. Run 014 (``runs/014-lp-signoff.rst``) gave it **SIGNOFF PASS** at 53.77 mW on the
workload, against 61.43 mW for release 1.1 and the goal of 54.0 mW, with every own check and
hand-off item passing. ``signoff run signoff/pfp_chip_lp.toml --release`` on that build also gave
SIGNOFF PASS, with 31 items passed.

Release 1.3 is commit ``6f30861``. One ``make signoff`` on a clean checkout (run 015,
``runs/015-release-1.3.rst``, 136 minutes) rebuilt all four layouts and gave **SIGNOFF PASS** for
``signoff/pfp_chip.toml``, ``signoff/pfp_chip_eco1.toml``, ``signoff/pfp_chip_133.toml`` and
``signoff/pfp_chip_lp.toml``, with every own check and hand-off item passing on each. Its four routed
DEFs are byte for byte those of run 007 (releases 1.0 and 1.1), run 010 (the grade) and run 014 (the
low-power release). ``signoff/pending`` is empty.

Release 1.2 adds the 133 MHz grade. It is the function of release 1.1 closed at a 7.5 ns ``clk``
with a layout of its own from a synthesis at 7.5 ns. Its RTL is the frozen RTL with ECO 1's patch
and then ``grade133/rtl.patch``, which ``make`` applies to a copy. That patch makes two changes,
each with a path report as its reason (``doc/plan.rst``, 133 MHz grade): ``spi_miso`` is held low
while ``test_mode`` is 1, since its test-mode pad path could not meet the tester's 1.5 ns, and the
detector reads a pulse's first bin from a table instead of sixteen conditional subtractions. The
grade's constraints are ``constraints/*_133.sdc`` and its layout settings ``flow/settings_133.tcl``.
Its sign-off configuration ``signoff/pfp_chip_133.toml`` holds its ports, pins, pin order and outline
to release 1.1's DEF. Run 010 (``runs/010-grade-signoff.rst``) gave it **SIGNOFF PASS**, with every
own check and hand-off item passing.

Release 1.2 is commit ``9c4693d``. One ``make signoff`` on a clean checkout of it (run 011,
``runs/011-release-1.2.rst``, 78 minutes) rebuilt all three layouts and gave **SIGNOFF PASS** for
``signoff/pfp_chip.toml``, ``signoff/pfp_chip_eco1.toml`` and ``signoff/pfp_chip_133.toml``, with
every own check and hand-off item passing on each. Its three routed DEFs are byte for byte those of
run 007 (releases 1.0 and 1.1) and run 010 (the grade). ``signoff run signoff/pfp_chip_133.toml
--release`` on that build also gave SIGNOFF PASS, with 31 items passed. A fresh clone of ``e4472a9``,
which differs from ``9c4693d`` only in documents, records and the rule ``grade-checks-bad``, gave all
three verdicts again with plain ``make signoff`` (75 minutes). ``signoff/pending`` is empty.

Release 1.1 is commit ``4d0c70b``: release 1.0 with ECO 1, which makes the live stream drain its
backlog in idle cycles so that every pulse alone in the finish queue meets N + 40. The ECO is
``eco/eco1.patch`` and a scripted stage on the released routed database (``eco/eco.mk``,
``flow/functional_eco.tcl``). Run 007 (``runs/007-eco1.rst``) signed it off.

Release 1.0 is commit ``25c068b``, signed off in run 006 (``runs/006-release-1.0.rst``), with one
miss: an isolated short pulse at W = 16, H = 15 finished 43 cycles after ``gate_out`` fell, against
N + 40 (see Known weaknesses). Its RTL is frozen at ``da6bf0d``.

How each is built
-----------------

All six are built from one checkout. Release 1.0's routed DEF, which ``make`` builds from its frozen RTL and
scripts, is byte for byte that of run 007. Since release 1.7 every other configuration carries ECO 2 and is laid
out anew. ECO 1 and ECO 2 are the patches ``eco/eco1.patch``, ``eco/eco2_rtl.patch`` and ``eco/eco2_bench.patch``,
which every configuration after release 1.0 applies first.

* Release 1.0: ``make route gds views`` from ``rtl/`` and ``design.json`` into ``build/pfp_chip``,
  signed off with ``signoff/pfp_chip.toml``.
* Release 1.1: ``make eco``, which applies the ECO patches to a copy of the RTL in
  ``build/pfp_chip_eco1`` and runs release 1.0's layout stages with the gate latency bound and the
  clock trunk (``flow/settings_eco1.tcl``), signed off with ``signoff/pfp_chip_eco1.toml``. Up to
  release 1.6 it was a functional ECO on release 1.0's routed database (``eco/eco_netlist.py``,
  ``eco/scan_form.py``, ``flow/functional_eco.tcl``, ``make eco`` at commit ``127631b``). ECO 2 adds
  registers, which that stage cannot place, clock and stitch, so the build no longer runs it.
* Release 1.2, the 133 MHz grade: ``make grade``, which applies the ECO patches and
  ``grade133/rtl.patch`` to a copy of the RTL in ``build/pfp_chip_133`` and runs the same layout
  stages with the grade's constraints and settings (``grade133/grade133.mk``), signed off with
  ``signoff/pfp_chip_133.toml``.
* Release 1.3, the low-power release: ``make lp``, which applies the ECO patches and
  ``lp/rtl.patch`` to a copy of the RTL in ``build/pfp_chip_lp`` and runs the same layout stages
  with the release's settings (``lp/lp.mk``), signed off with ``signoff/pfp_chip_lp.toml``.
* Release 1.4, the compact release: ``make compact``, which synthesizes the same copy of the RTL into
  ``build/pfp_chip_compact`` (the same netlist, byte for byte) and runs the layout stages in the
  compact outline with ``flow/settings_compact.tcl`` (``compact/compact.mk``), signed off with
  ``signoff/pfp_chip_compact.toml``.
* Release 1.5, the long-burst derivative: ``make long``, which applies the ECO patches,
  ``lp/rtl.patch`` and the derivative's own ``long/rtl.patch``, ``long/tb.patch`` and
  ``long/design.patch`` to a copy in ``build/pfp_chip_1k``, makes its 1,024-word SRAM models from the
  testbench's 512-word ones (``long/sram_models.py``) and runs the layout stages in its own outline
  with ``flow/settings_1k.tcl`` (``long/long.mk``), signed off with ``signoff/pfp_chip_1k.toml``.

``make signoff`` rebuilds all six from a clean checkout and signs them off, three parts side by side
out of five since release 1.6 (four before): release 1.0 and release 1.1 in turn, and each other release once the
layout that its frozen check starts from is done. Release 1.1's frozen check starts from release 1.0's routed DEF, the
grade's and the low-power release's from release 1.1's, and the compact release's and the derivative's from the
low-power release's.

Targets and results
===================

Every figure is the sign-off command's, or one of the project's own checks', from the run named in
its column, the first sign-off of each release. The layouts of release 1.7 have their figures in the README's table
and in run 024's record. Limits are the specification's. Every target is met by releases 1.1 to 1.5. Release 1.0
misses only the finish limit, at some detector settings (Known weaknesses).

Release 1.3, release 1.4 and release 1.5
----------------------------------------

Release 1.1 against release 1.3 is in ``runs/014-lp-signoff.rst``.

.. list-table::
   :header-rows: 1
   :widths: 28 14 19 19 20

   * - target
     - limit
     - release 1.3, low power (run 014)
     - release 1.4, compact (run 016)
     - release 1.5, long-burst (run 019)
   * - die area, square
     - 6.12 mm2 (release 1.3), 5.48 mm2 (release 1.4), 8.6 mm2 (release 1.5)
     - 6,092,702 um2, 2,468.34 um
     - 5,475,600 um2, 2,340.00 um
     - 8,187,953 um2, 2,861.46 um
   * - peak power, workload 30 to 55 us, typical corner
     - 54.0 mW (releases 1.3 and 1.4)
     - 53.77 mW
     - 53.82 mW
     - 61.27 mW (no goal)
   * - setup, every mode, slow corner, 3% uncertainty, 5% OCV
     - 0 ns
     - func +0.261, shift +5.296, bist +0.057
     - func +0.465, shift +5.625, bist +0.131
     - func +0.206, shift +5.666, bist +0.076
   * - hold, every mode, fast corner, 50 ps uncertainty
     - 0 ns
     - +0.142
     - +0.136
     - +0.133
   * - front-end, record, SPI, gate and status port budgets, tester budgets in shift and bist
     - as specified
     - met, port skew at most 0.490 ns (bound 0.5)
     - met, port skew at most 0.419 ns (bound 0.5)
     - met, port skew at most 0.376 ns (bound 0.5)
   * - gate output latency (testbench, at the pad)
     - 9 cycles
     - 8 cycles
     - 8 cycles
     - 8 cycles
   * - pulse finish alone in the queue, from the fall of ``gate_out`` to the rise of ``sts_done``
     - N + 40 cycles
     - worst margin 3 cycles, 99 cycles for the workload (limit 104)
     - worst margin 3 cycles, 99 cycles for the workload (limit 104)
     - worst margin 3 cycles, 99 cycles for the workload (limit 104), 1,059 at N = 1,024 (limit 1,064)
   * - pulse finish of a queued pulse, from the later of its close and the previous finish
     - N + 40 cycles
     - worst margin 6 cycles
     - worst margin 6 cycles
     - worst margin 6 cycles
   * - lost pulses at peak load (testbench)
     - 0
     - 0
     - 0
     - 0
   * - core utilization (floorplan check: macros and placed cells with 10% for tree and repair)
     - 56 +- 1% (releases 1.3 and 1.5), 66.4 +- 1% (release 1.4)
     - 56.98% (54.98% placed), 57.5% in the final layout
     - 66.4% (64.1% placed), 67.5% in the final layout
     - 56.0% (54.6% placed), 56.5% in the final layout
   * - static IR drop at 1.25 times peak power, each rail
     - 2%
     - 0.528% (VDD), 0.496% (VSS)
     - 0.510% (VDD), 0.584% (VSS)
     - 0.549% (VDD), 0.596% (VSS)
   * - current density at 1.25 times peak, every strap, via and pad connection (own check)
     - 70% of the DC limit
     - worst 0.256 of the allowed (Metal1)
     - worst 0.317 of the allowed (Metal1)
     - worst 0.248 of the allowed (Metal1)
   * - TopMetal2 wide-line spacing (own check)
     - 5 um
     - no violation
     - no violation
     - no violation
   * - DRC (kit deck, density included) and LVS of the filled, sealed GDS
     - clean
     - clean
     - clean
     - clean (DRC in run 020, with Metal1 fill inside the fill cells)
   * - antenna ratio, the kit's deck with diodes counted only from the level that joins them (own check)
     - 220
     - worst 139.9, none above 200
     - worst 172.9 (a buffer's input), none above 200 (``make compact-antenna-strict``)
     - worst 196.4 (a hold buffer's input), none above 200 (``make long-antenna-strict``, 88 minutes)
   * - coverage of lines and branches
     - 90%
     - 99.1%, 96.6%
     - 99.1%, 96.6%
     - 99.2%, 96.6%
   * - mutants caught, all and control logic
     - 85%, 70%
     - 90.0%, 95.0%
     - 90.0%, 90.0%
     - 96.7%, 90.0%
   * - scan shift through all eight chains, BIST on the final netlist, four-state reset (own checks)
     - pass
     - pass, BIST 10,289 cycles at 8.333 ns
     - pass, BIST 10,289 cycles at 8.333 ns
     - pass, BIST 20,532 cycles at 8.333 ns, clean, with stuck bits and with a stuck tenth address line
   * - proof of each clock gate (own check, ``make check-gate-proofs``)
     - every gate
     - 54 of 54 proofs, 27 gates at ``test_mode`` 0 and 1
     - the same RTL
     - 54 of 54 proofs on the derivative's RTL (``make long-gate-proofs``)
   * - final netlist with extracted delays, slow and fast corners (own check, ``make check-sdf-sim``)
     - pass
     - pass at both corners
     - pass at both corners
     - pass at both corners
   * - equivalence of the final netlist with the RTL (own check)
     - proved
     - proved with the gate copies folded into their gates
     - proved with the gate copies folded into their gates (``make compact-equiv-final``)
     - proved with the gate copies folded into their gates (``make long-equiv-final``)
   * - SRAM read into its register and bank update, worst of each, slow corner, ``func``
     - 0 ns
     - read +0.486 (``u_bank_res_sq`` port B), update +0.619 (``u_bank_env_sum``), sign-off timing of the run 014 layout
     - not read
     - read +0.378 (``u_bank_env_sq`` port B), update +0.747 (``u_bank_env_sum``)
   * - finish of a pulse alone at N = 64, 512 and 1,024, W = 16, H = 15 (testbench)
     - N + 40 cycles
     - 99, 547 of 104, 552
     - 99, 547 of 104, 552
     - 99, 547, 1,059 of 104, 552, 1,064

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - release 1.3 (run 014)
     - release 1.4 (run 016)
     - release 1.5 (run 019)
   * - core
     - 1,742.40 x 1,742.58 um, 3.036 mm2
     - 1,614.24 x 1,614.06 um, 2.605 mm2
     - 2,135.52 x 2,135.70 um, 4.561 mm2
   * - channels A and B
     - 443.0 um each
     - 379.4 um and 373.7 um
     - 321.3 um and 313.9 um
   * - columns beside the middle rows, inside the halos
     - 131.2 um, 121.2 um
     - 116.6 um, 106.6 um
     - side regions of 377.3 um, 367.3 um, open to logic
   * - ring
     - middle upper row, east end
     - north row, east end
     - north row, east end
   * - SPI region in the north-east bay
     - 300 x 300 um
     - 120 x 230 um
     - 300 x 300 um
   * - nets across the west column, lower and upper cut (Metal2 + Metal4)
     - 33 + 34, 43 + 56
     - 76 + 101, 45 + 63
     - 52 + 59, 44 + 60
   * - nets across the east column, lower and upper cut (Metal2 + Metal4)
     - 55 + 64, 67 + 112
     - 55 + 79, 56 + 79
     - 204 + 174, 60 + 74
   * - worst use of a layer's adjusted tracks at a cut
     - 73% (Metal2, 92 tracks)
     - 95% (Metal2, 80 tracks)
     - 69% (Metal2, 297 tracks)

Power by class and by unit
--------------------------

The sign-off command's power check on the workload, from 30 to 55 us at the typical corner. Units are
summed from its per-instance power by ``checks/power_units.py``: a clock cell, gate copies included,
is shared among the units below it by clock pin count, and an unnamed cell goes to the unit whose
registers it reaches first. The flop counts are release 1.3's, and the derivative's are in run 019's record.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - class
     - release 1.3, mW (run 014)
     - release 1.4, mW (run 016)
     - release 1.5, mW (run 019)
   * - sequential
     - 16.230
     - 16.391
     - 16.519
   * - clock (tree, gates and their copies)
     - 10.741
     - 10.705
     - 11.850
   * - combinational
     - 3.011
     - 2.941
     - 2.994
   * - macro
     - 18.122
     - 18.121
     - 24.254
   * - pad
     - 5.668
     - 5.666
     - 5.652
   * - total
     - 53.772
     - 53.824
     - 61.270

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - unit
     - flops
     - release 1.3, mW (run 014)
     - release 1.4, mW (run 016)
     - release 1.5, mW (run 019)
   * - ``u_env_detect``
     - 752
     - 5.988
     - 6.073
     - 6.290
   * - ``u_bank_env_sq``
     - 66
     - 3.694
     - 3.681
     - 4.811
   * - ``u_bank_env_sum``
     - 66
     - 3.655
     - 3.611
     - 4.772
   * - ``u_replay``
     - 318
     - 3.426
     - 3.588
     - 3.413
   * - ``u_bank_count``
     - 66
     - 3.561
     - 3.526
     - 4.673
   * - ``u_bank_res_sum``
     - 66
     - 3.450
     - 3.496
     - 4.468
   * - ``u_bank_res_sq``
     - 67
     - 3.422
     - 3.268
     - 4.234
   * - ``u_lsq_solver``
     - 819
     - 3.079
     - 3.084
     - 3.340
   * - ``u_regress_acc``
     - 252
     - 1.915
     - 1.952
     - 2.095
   * - ``u_profile_res_sum``
     - 202
     - 1.775
     - 1.862
     - 1.822
   * - ``u_profile_env_sq``
     - 203
     - 1.696
     - 1.676
     - 1.752
   * - ``u_edge0``
     - 33
     - 1.574
     - 1.556
     - 1.941
   * - ``u_profile_res_sq``
     - 202
     - 1.620
     - 1.551
     - 1.602
   * - ``u_profile_env_sum``
     - 203
     - 1.565
     - 1.541
     - 1.626
   * - ``u_edge1``
     - 33
     - 1.501
     - 1.505
     - 2.014
   * - ``u_profile_count``
     - 202
     - 1.438
     - 1.446
     - 1.538
   * - ``u_fe_capture``
     - 177
     - 1.236
     - 1.389
     - 1.461
   * - ``u_mbist``
     - 321
     - 0.516
     - 0.483
     - 0.600
   * - ``u_pulse_queue``
     - 191
     - 0.486
     - 0.454
     - 0.506
   * - ``u_reg_file``
     - 247
     - 0.464
     - 0.449
     - 0.455
   * - ``u_sample_fifo_rd``
     - 38
     - 0.433
     - 0.438
     - 0.518
   * - ``u_record_port``
     - 78
     - 0.439
     - 0.431
     - 0.413
   * - ``u_core (own)``
     - 35
     - 0.393
     - 0.406
     - 0.529
   * - ``u_record_ring``
     - 96
     - 0.344
     - 0.335
     - 0.374
   * - ``u_ring``
     - 65
     - 0.217
     - 0.201
     - 0.202
   * - ``u_status_out``
     - 9
     - 0.070
     - 0.070
     - 0.082
   * - ``u_clock_reset``
     - 6
     - 0.052
     - 0.044
     - 0.047
   * - ``u_spi_target``
     - 108
     - 0.081
     - 0.023
     - 0.022
   * - ``u_edge_store``
     - 2
     - 0.012
     - 0.016
     - 0.018
   * - ``u_scan_tap*``
     - 
     - 0.001
     - 0.001
     - 0.000
   * - pads
     - 
     - 5.668
     - 5.666
     - 5.652
   * - total
     - 4,923
     - 53.772
     - 53.824
     - 61.270

133 MHz grade
-------------

Run 007 for the 120 MHz grade (release 1.1) and run 010 for the 133 MHz grade. The grade fills its core to 56.1%,
against the 56% that sized the frozen core and die it shares with the 120 MHz grade (see Known weaknesses).

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 14 22

   * - target
     - limit at 120 MHz
     - 120 MHz, release 1.1 (run 007)
     - limit at 133 MHz
     - 133 MHz, release 1.2 (run 010)
   * - setup, every mode, slow corner, 3% uncertainty, 5% OCV
     - 0 ns
     - func +0.235, shift +5.489, bist +0.121
     - 0 ns
     - func +0.219, shift +6.270, bist +0.214
   * - hold, every mode, fast corner, 50 ps uncertainty
     - 0 ns
     - +0.126
     - 0 ns
     - +0.117
   * - front-end, record, SPI, gate and status port budgets, tester budgets in shift and bist
     - as specified, period 8.333 ns
     - met, port skew at most 0.34 ns (bound 0.5)
     - as specified, period 7.5 ns
     - met, port skew at most 0.148 ns (bound 0.5)
   * - gate output latency (testbench, at the pad)
     - 9 cycles
     - 8 cycles
     - 9 cycles
     - 8 cycles
   * - pulse finish of a pulse alone in the queue, from the fall of ``gate_out`` to the rise of
       ``sts_done`` (testbench, every run)
     - N + 40 cycles
     - worst margin 3 cycles, 99 cycles for the workload's 64-edge pulses (limit 104)
     - N + 40 cycles
     - worst margin 4 cycles, also at twelve ``fe_clk`` phases, 98 cycles for the workload (limit 104)
   * - pulse finish of a queued pulse, from the later of its close and the previous finish
     - N + 40 cycles
     - worst margin 6 cycles
     - N + 40 cycles
     - worst margin 7 cycles
   * - lost pulses at peak load (testbench)
     - 0
     - 0
     - 0
     - 0
   * - core utilization, square core
     - 56%
     - 55.9%, core 1742.40 x 1742.58 um
     - 56%, the same core
     - 56.1%, 54.8% placed and 56.7% with the planned growth (floorplan check, 56 +- 1%)
   * - die area
     - 6.12 mm2
     - 6.093 mm2, 2468.34 um square
     - 6.12 mm2
     - 6.093 mm2, release 1.1's outline, pads and pin order (sign-off's frozen check)
   * - static IR drop at 1.25 times peak power, each rail
     - 2%
     - 0.577% (VDD), 0.582% (VSS), at 61.4 mW
     - 2%
     - 0.621% (VDD), 0.649% (VSS), at 64.6 mW
   * - current density at 1.25 times peak, every strap, via and pad connection (own check)
     - 70% of the DC limit
     - worst 0.242 of the allowed (Metal1)
     - 70% of the DC limit
     - worst 0.259 of the allowed (Metal1)
   * - TopMetal2 wide-line spacing (own check)
     - 5 um
     - no violation
     - 5 um
     - no violation
   * - DRC (kit deck, density included) and LVS of the filled, sealed GDS
     - clean
     - clean
     - clean
     - clean
   * - antenna ratio, the kit's deck with diodes counted only from the level that joins them (own check)
     - 220
     - worst 139.7 (an SRAM input), none above 200
     - 220
     - worst 165.5 (a hold buffer's input), none above 200 (run 010's GDS)
   * - coverage of lines and branches
     - 90%
     - 99.2%, 98.3%
     - 90%
     - 98.9%, 97.9%
   * - mutants caught, all and control logic
     - 85%, 70%
     - 93.3%, 100%
     - 85%, 70%
     - 96.7%, 100%
   * - scan shift through all eight chains, BIST on the final netlist, four-state reset (own checks)
     - pass
     - pass, BIST 10,288 cycles at 8.333 ns
     - pass
     - pass, BIST 10,287 cycles at 7.5 ns (77.15 us)
   * - ``spi_miso`` held low in test mode, on the RTL and the final netlist (own check)
     - not a target
     - not held
     - held
     - pass

Checks
======

The landing check is ``make ci``. For the 120 MHz grade it runs the model's self-test and its
comparison with the committed cases, ``signoff run signoff/pfp_chip.toml --only
lock,design,bench,coverage,mutants``, the same command's lock, design and bench of
``signoff/pfp_chip_eco1.toml`` on the patched copy of the RTL, synthesis, the layout flow to a placed
and globally routed database, the floorplan and scan check with its negative test, the layout's own
placement, supply and constraint checks, an equivalence proof of the placed netlist against the
RTL, and ``signoff run --early`` on the placed DEF. For the 133 MHz grade (``make grade-ci``) it
runs ``signoff run signoff/pfp_chip_133.toml --only lock,design,bench`` at 7.5 ns, the
``spi_miso`` test-mode check on the grade's RTL and its failure on release 1.1's, the finish corners
at twelve ``fe_clk`` phases and their failure on release 1.0's RTL, and the grade's own flow to a
placed database with the same placed checks, equivalence proof and early sign-off. For the low-power
release (``make lp-ci``) it runs ``signoff run signoff/pfp_chip_lp.toml --only lock,design,bench``,
the proof of each clock gate (``make check-gate-proofs``) and its failure on a narrowed enable
(``make check-gate-proofs-bad``), and the release's own flow to a placed database with the same
placed checks, equivalence proof and early sign-off. ``make check-lp-rtl-equiv``, also in
``lp-ci``, proves the low-power release's RTL equal to release 1.1's register by register with each
``clk_gate`` taken as a wire: every register's next state and every output, with ``scan_en`` and
``test_mode`` at 0, with ``test_mode`` at 1, and with every input free. 4,912 of 4,912 register
bits pair. The 14 registers that only the clock gates read (the 13 SRAM read flags and the BIST
idle count) and 3 bits that nothing reads in either release are named in
``checks/lp_rtl_equiv.mk``, and the check fails if either list changes. ``make
check-lp-rtl-equiv-bad`` shows it failing, with a counterexample, on a register-file command
register whose load condition was narrowed, which the gate proofs let pass. For the compact release
(``make compact-ci``) it runs ``signoff run signoff/pfp_chip_compact.toml --only lock,design,bench``,
and the release's own flow to a placed database with the same placed checks, the floorplan check
against its own band and its failure in the release outline's band, the equivalence proof and the
early sign-off. For the long-burst derivative (``make long-ci``) it runs ``signoff run
signoff/pfp_chip_1k.toml --only lock,design,bench`` with the derivative's bench, the proof of each of
its clock gates and its failure on release 1.3's narrowed enable (``make long-gate-proofs``),
``make check-long-depth512``, which proves the derivative's RTL with its depth set back to 512
(``long/depth512.patch``) equal to release 1.3's RTL register by register (4,956 bits, ``test_mode``
at 0, at 1 and free) and ``make check-long-depth512-bad``, which shows that proof failing with a
difference at the ring's drop register when the drop is taken from the wrong bit of the level, and
the derivative's own flow to a placed database with the same placed checks, the floorplan check
against its band and its failure in the compact band, the equivalence proof and the early sign-off.

The parts run side by side, four at a time at four threads each (``CI_JOBS`` and ``THREADS``), and
``make ci`` prints each part's wall time. From clean checkouts with an empty ``HOME``, through
``.ci/run``:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - part
     - one at a time, 7 cores (``146dce3``)
     - four at a time, 15 cores (``664655a``)
     - four at a time, 15 cores (``8017adf``)
   * - ``model-check``
     - 10 s
     - 13 s
     - 25 s
   * - ``bench``
     - 209 s
     - 218 s
     - 217 s
   * - ``eco-bench``
     - 56 s
     - 81 s
     - 86 s
   * - ``release-ci``
     - 72 s
     - 117 s
     - 102 s
   * - ``grade-ci``
     - 187 s
     - 255 s
     - 247 s
   * - ``lp-ci``
     - 271 s
     - 256 s
     - 291 s
   * - ``compact-ci``
     - 170 s
     - 177 s
     - 204 s
   * - ``long-ci``
     - not a part
     - not a part
     - 189 s
   * - all parts
     - 976 s (16.3 minutes)
     - 337 s (5.6 minutes)
     - 407 s (6.8 minutes)

The first two ran beside a sign-off run of the compact release, the first on cores of its own, and
the third beside the derivative's fill step, which takes one core. One at a time the check stays
under 20 minutes, and side by side it takes about a third of that. The landing check of ``b34e47a``
ran in 955 s (15.9 minutes, ``long-ci`` 466 s) beside two sign-off runs of the derivative, which took
most of the cores.

``make`` builds the placed chip and its picture from a clean checkout. ``make route``, ``make gds``
and ``make views`` go on to the routed database of release 1.0, the filled and sealed GDS and the
hand-off views (LEF, Liberty and SPEF for each corner, netlist, SDC for each mode). ``make eco``
makes ECO 1 on that database under ``build/pfp_chip_eco1``, ``make grade`` lays out the 133 MHz
grade under ``build/pfp_chip_133``, ``make lp`` the low-power release under ``build/pfp_chip_lp``,
``make compact`` the compact release under ``build/pfp_chip_compact`` and ``make long`` the long-burst
derivative under ``build/pfp_chip_1k``, each with its own GDS, views and picture. ``make signoff``
rebuilds all of it and runs, for release 1.0, ECO 1, the grade, the low-power release, the compact
release and the derivative, the whole sign-off command, the project's own checks
(``checks/checks.mk``) and the hand-off items (static drop and current density at 1.25 times peak
power, BIST on the final netlist at the grade's own period, the views with their digests). For ECO 1,
the grade, the low-power and compact releases and the derivative it also proves the final netlist
equal to their RTL (``make eco-equiv-final``, ``make grade-equiv-final``, ``make lp-equiv-final``, ``make
compact-equiv-final``, ``make long-equiv-final``), for the grade it runs the ``spi_miso`` test-mode
check on the final netlist, and for the low-power and compact releases and the derivative the final
netlist with the SDF delays of its extracted parasitics at the slow and fast corners (``make
check-sdf-sim``). The derivative's own checks use its patched bench and its 1,024-word SRAM models,
and its BIST on the final netlist also runs with the tenth address line of ``u_bank_count`` stuck.
``SIGNOFF_FLAGS`` passes ``--record`` or ``--release`` to the command. Open items stand in
``signoff/pending``. ``make check-antenna-strict``, ``make grade-antenna-strict``, ``make
lp-antenna-strict``, ``make compact-antenna-strict`` and ``make long-antenna-strict`` run the stricter
antenna deck on a closed GDS (over half an hour each, so they are not part of ``make signoff``).
``make checks-bad`` and ``make handover-bad`` show each own check and item failing on a damaged input,
and ``make grade-checks-bad`` the grade's own checks failing on release 1.0's and 1.1's RTL and
release 1.1's netlist. ``make mutant-proofs`` proves that two mutants which the bench lets through
change nothing observable, and ``make long-mutant-proofs``, part of the derivative's sign-off, does the same for
the three survivors of the derivative's draw (Known weaknesses and what was not run).

Known weaknesses and what was not run
=====================================

* Release 1.5's derivative tree moved with the placement (a bist mean of 2.590 to 2.823 ns over three placer
  seeds, 32 to 35 buffers that drove a single buffer, run 019). Release 1.6 draws the tree's top from the floorplan,
  and over the same seeds the bist mean is 2.414 to 2.461 ns with only planned single-load cells (run 021). What
  stays: the regions' means lie up to 0.35 ns apart at the tree stage (0.14 ns on the extracted wires), which setup
  and hold repair pay; the flow keeps seed 1 as every release does; and the ``spi_miso`` flop takes the nearest net
  of the ``spi_sck`` tree, so its lead lands 0.24 to 0.28 ns against the aim of 0.33 ns.
* The derivative's SRAM clock groups all aim at one lead of 0.6 ns, not the plan's earlier 1.8 and 1.1 ns, since the
  trunk reaches channel B at about 1.3 ns at best. The tree stage's estimate left the extracted leads up to 0.35 ns
  short, which the ECO stage mends by moving those groups on the extracted wires (0.537 to 0.594 ns on sign-off's
  extraction). The bank reads and updates have +0.307 and +0.498 ns at worst, 0.07 and 0.25 ns less than run 019's.
* The tree's trials at the tree stage (run 021) ran while the tree's plan was written, so its reviewer saw the plan
  after them and before the first routed layout of the new tree, not before the first tree run. Its findings D14 to
  D18 are in the review table.
* Three mutants of the derivative's draw survive its bench, and ``make long-mutant-proofs`` (part of the
  derivative's sign-off, about 4 minutes) proves each of them harmless within stated assumptions, every proof
  failing on a broken variant. The ring read gate's test enable inverted leaves the ring's read register unchanged,
  on the assumption that the macro's ``DOUT`` moves only on a clock edge that reads, as the bench's models do. The
  BIST enable register without reset leaves every BIST output unchanged with ``scan_en`` at 0, as in every bench
  run; in shift mode, where the reset synchronizer is bypassed, the mutant is visible and no proof covers it, and
  its broken variant shows at the macros' BIST pins, not at a pad. The period divider's ``iterate`` stuck at 1
  changes nothing with ``scan_en`` at 0, and with the gates held open release 1.0's two proofs carry over at the
  derivative's widths. No proof covers ``scan_en`` changing during a solve. The proofs assume zero delays and a
  reset held over two ``clk`` edges at the start, and model the clock gate cell from its function.
* The derivative's RTL at 512 words is proved equal to release 1.3's (``make check-long-depth512``),
  but at 1,024 words it rests on its bench, the model's cases at the new limits and the sign-off
  command's checks. Its bench's BIST runs plant the stuck address line in ``u_bank_count`` only.
* The derivative needs Metal1 fill inside the fill cells (``--metal1-in-fill-cells``), since its
  placement leaves rows empty in the south-west of a core whose macros take 41%.
* The compact release meets the power goal by 0.18 mW (53.82 against 54.0 mW, run 016), 0.05 mW above
  release 1.3, and its west column uses 76 of Metal2's 80 adjusted tracks at one cut (95%), with
  Metal4 at 56%.
* The clock tree of the compact layout moves with small changes of placement. At the tree stage the
  mean ``clk`` arrival ranged from 2.26 to 3.21 ns over three placement seeds of the first compact
  floorplan, and from 2.56 to 2.67 ns over three of the kept one (run 016). ``spi_miso``'s tester
  budget in bist mode needs the mean below about 2.9 ns at the 0.33 ns lead, so a later change to the
  compact placement can break it. The kept layout uses the flow's own seed, with +0.131 ns.
* The compact plan went to its reviewer after the first placement trials (run 016), not before the
  first placement. Its faults C5 to C8 and their fixes are in the review table.
* The sign-off command's frozen check of the compact release holds only its ports and pin order to
  release 1.3's DEF. Its logic item counts the scan chains stitched anew by place as 4,707 changes,
  so the logic is proved by the command's equiv and rtl checks and the project's final equivalence
  proof instead.
* The proof of the low-power release's RTL against release 1.1's takes each clock gate as a wire, so
  it says nothing of the gates' enables, and the 13 SRAM read flags and the BIST idle count, which
  only the gates read, are left out of it. The gate proofs cover those. It compares next states over
  all states, not only reachable ones, and leaves out glitches on clocks and resets. Both references
  are lowered to one-bit cells by Yosys, an open tool standing in for one step, and each lowered
  copy is proved against its own reference first (``tools/README.rst``).
* The gate proofs cut the ``fe_clk`` and ``spi_sck`` registers and the falling-edge record port
  flops to free values, model each SRAM read as any data, and step one rising ``clk`` edge at a
  time, so a reset pulse shorter than a period is not modelled. They do not show that a gate ever
  closes. The proofs without the reset assumption (``make check-gate-proofs-noreset``) list the gates
  whose registers a reset clears while the gate is closed, 21 of 54 as expected. The register
  file's run gate at ``test_mode`` 1 fails only 565 ``clk`` edges from reset, once a run started by
  the single SPI frame that test mode allows per reset has swept its 512 clear addresses, so the
  target finds it with a bounded search on CaDiCaL of frames 580 to 600 (about 8 of its 9.4
  minutes). That search skips the frames below 580 on a count of the RTL's timing, so a change that
  moved the failure past frame 600 would leave the proof without an answer and the target would
  fail. The failing traces come from the solvers' witnesses and are not replayed on z3.
* The equivalence checker gives no answer on the low-power final netlist with the tree's 508 gate
  copies (``tools/README.rst``). It proves the netlist with each copy folded into its gate, after
  ``checks/gate_copies.py`` has checked that every copy takes its gate's enable and test enable. The
  copies' clocks rest on the sign-off command's equivalence check, which proves every register's
  clock of the final netlist against the synthesized one.
* The gate-level runs with SDF delays leave out the SRAMs' internal timing checks (their models
  carry none; the macros are timed at their pins) and the scan data checks, and run one ``fe_clk``
  phase. They use the locked testbench's reference cases through a bench of their own, since the
  locked bench's checks assume zero delay.
* The low-power release stays inside the floorplan check's utilization band by 0.1 point (56.9% with the planned
  growth against 57%) only with shared tie cells and repair at placement aimed at -0.10 ns, and its final layout
  fills more of the core than the band's centre, as in release 1.3. Eight SRAM pins share a tie cell, at the
  Liberty fanout limit.
* The sample FIFO, the detector, the regression sums, the bank pipelines and the replay unit stay
  ungated; they load in most cycles of the busy stretch.
* The low-power release meets its power goal by 0.35 mW (53.66 against 54.0 mW), and the compact release by
  0.20 mW (53.80 mW), both in run 024. The gate copies cost the clock class about 1.2 mW. In the compact release's
  trials, copies of up to six flops drew 1.3 mW less than copies of four, but broke the clock-pin slew limit at the
  typical corner (164.9 against 150 ps, run 024).

* Release 1.0 misses the finish limit of N + 40 cycles at some legal detector settings. With
  ``THRESH`` = 0x4080 and ``SHAPE`` = 0x0FF (W = 16, H = 15, bin width 1), an isolated 40-sample pulse
  at envelope 0xC0 finishes 43 cycles after ``gate_out`` falls, with 0, 1, 2 or 3 edges, against
  limits of 40 to 43. At ``SHAPE`` = 0x043 it takes 15 cycles with no edge and 37 with two. The live
  stream runs H + W - 1 samples behind the detector, and the pulse leaves the finish queue only when
  that stream is done. The plan's finish budget left this tail out, and the testbench measured the
  finish only in the workload (W = 4, H = 4, 64 edges), so run 006 did not show it. Release 1.1
  mends it.
* A pulse that closes while an earlier one has not yet finished waits for it, since there is one
  solver and pulses finish in gate-close order. Such a queued pulse meets N + 40 only from the
  earlier pulse's ``sts_done`` rise, not from its own close: a 0-edge pulse behind a 64-edge pulse
  takes 87 cycles from its own close. The plan and the interface notes state this reading of the
  requirement, which the customer must accept. Starting a solve ahead of the queue's head would
  need a second set of solve results, and is not in ECO 1.
* The mutant draws of runs 023 and 024 leave a survivor in ECO 2 in release 1.1, the low-power and
  compact releases and the derivative: ``fix_go`` stuck at 1 as the condition that clears ``fix_wait``
  (``env_detect.sv``). It differs from the design only when the correction has to wait at ``D`` = 30,
  which no bench run reaches (see the next entry). No better test or proof exists yet. The low-power release's draw also leaves
  ``g_port[3].men_q`` of the BIST stuck at 0 and bit 30 of a regression prefix stuck at 0, the second as
  in release 1.0's draw.
* ECO 2's correction goes in the cycle after a one-edge pulse's stream is done unless ``D`` is 30
  then. That ``D`` is below 30 there rests on the sample rate (at most five cycles in six carry a
  sample, and the tail drains ``D`` in the others), not on a proof. At ``D`` = 30 the correction
  waits, which keeps the banks right but would cost the finish bound up to about five cycles.
* The stricter antenna deck ran on release 1.7's layouts of release 1.1, the grade, the low-power
  release and the compact release (worst 139.6, 140.0, 140.0 and 199.3, none over 200, run 024), not on
  the derivative's. The sign-off command's own antenna check passed on all six. The compact release's worst
  gate stands 0.7 below the kit's limit.
* The bench runs the one-edge pulse followed at once by another (``+one_edge_tail``) at every whole
  sample phase within its detect run, at one ``fe_clk`` phase. Phases between samples were run only
  by hand, at five ``fe_clk`` phases (run 023). At 7.5 ns the grade's twelve-phase finish check runs
  it too, but there the first ECO 2 RTL also met the bound, so that check cannot tell the two apart.
* No test puts a one-edge pulse's edge in a bin at or beyond 512, where the RTL counts no edge and so
  sends no correction; a review traced it by simulation outside the bench (run 023). The bound of
  65,521 edges a bin, which keeps the correction from borrowing into ``env_sum``'s bit 25, is argued,
  not tested.
* The patched bench reads ``NAME.fitted.bank.hex`` where the file opens and ``NAME.bank.hex``
  otherwise, so a lost fitted file shows as a bank mismatch on the mended RTL rather than as a missing
  file; ``make model-check`` checks that every fitted file is present and current.
* Release 1.1 and the compact release take the derivative's clock trunk unchanged, with its anchors
  found on their own rows of macros. That use was not reviewed on its own. It rests on the
  derivative's review (Design review, D14 to D18) and on run 023's sign-off, and their region means
  spread more than the derivative's: 2.10 to 2.53 ns at release 1.1's tree stage.
* Release 1.1 is laid out anew since release 1.7, so the ECO goals of earlier runs (no cell moved, the
  cells and nets the ECO touched) no longer apply, and its layout shares nothing with release 1.0's
  beyond the outline, pad ring and pin order.
* Release 1.0 counts the edge of a tagged one-edge pulse in ``edge_count``, which has no residual, so
  such pulses pull a bin's mean residual (``res_sum`` over ``edge_count``) towards 0. ECO 2 mends this
  from release 1.1 on, and release 1.0's RTL is frozen.
* Since release 1.6 ``make signoff`` runs the kit's whole DRC deck, its extra rules included, on every layout
  (``[decks] extra_rules = true``), and no extra rule fired on release 1.5's GDS (run 021). The ``--release`` run
  leaves the extra rules out, as the sign-off command does at a release of over 10,000 cells.
* The mutant figures move with the draw: 96.7% of all and 100% of control in run 006, 93.3% and 95%
  in a clean-checkout sign-off of ``b43e5e3``, 96.7% and 100% (release 1.0) and 93.3% and 100% (ECO 1)
  in run 007, 96.7% and 100% for the 133 MHz grade in runs 010 and 011, and 93.3% and 95% (release
  1.0) and 93.3% and 100% (ECO 1) in run 011. Three mutants have
  survived a draw, and none can be caught. Bit 30 of a regression prefix sum forced to 0 on load:
  the edge time that it loads is 28 bits wide, so the bit is always 0.
  ``bank_wait_count_q[2]`` inverted in the register file, and ``iterate`` stuck at 1 in the period
  divider: ``make mutant-proofs`` proves that neither changes anything the chip puts out. The
  divider's proof rests on the solver's fixed schedule, proved apart, and the register file's on
  the counter being read in one block only, which the proof's copy script checks.
* The sign-off's RTL check rests 169 of its 16,858 compare points on 20,000 random cycles instead of a
  proof, all in the least-squares solver (``u_lsq_solver.d_q`` among them).
* The bench's check that ``rst_n`` stops a BIST run at once tells an asynchronous stop from a clocked
  one by the time of the ``BIST_EN`` fall, which holds only in simulations without cell delays, as
  every run here is.
* The SRAM models judge the BIST operation sequence only after ``BIST_EN`` has been low for six clock
  edges in a row, the shortest ``rst_n``. BIST activity from a netlist's random start state before
  its first reset is not judged.
* No scan test patterns are delivered. The chains are only shifted through, on the final netlist.
* Release 1.0, ECO 1 and the 133 MHz grade have no gate-level run with cell delays (runs 006, 007 and
  011). The runs with SDF delays (``make check-sdf-sim``) cover only the low-power and compact
  releases and the derivative.
* The slew at the output pads' board pins is not judged, since the 5 pF board load lies beyond the
  pad Liberty's own limit (``signoff/pfp_chip.toml``, output pads).
* The 133 MHz grade runs release 1.1's testbench unchanged, and that bench never looks at
  ``spi_miso`` while ``test_mode`` is 1. The grade's gate there is checked only by ``check-spi-miso``
  outside the bench, so a mutant that removed it would survive the bench's runs. None was drawn in
  run 010.
* At 7.5 ns the gate latency budget keeps 0.5 ns below its 9 cycles (67.0 against 67.5 ns), and that
  rests on the constraints (the Gray pointer held to 2.0 ns with the clock latencies, +1.450 ns in
  run 010) rather than on the bench, which runs without delays and reads 8 cycles.
* The bench places the front-end samples at one phase of ``clk`` in each run. At 7.5 ns the samples
  fall at three phases, so the finish corners are run again at twelve ``fe_clk`` phases (``make
  grade-finish-phases``), but the other runs are not.
* The 133 MHz grade's cells and macros fill 56.07% of the core that was sized for 56%, 0.07 points
  over the plan inside the same die. The floorplan check holds the placed design to 56 +- 1% with the
  planned growth.

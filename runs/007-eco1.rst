=====================================================
007: ECO 1, the live stream drains, and release 1.1
=====================================================

Commit ``4d0c70b``, cloned into an empty folder with an empty build folder, and built and judged by one command,
``make signoff SIGNOFF_FLAGS=--record`` (49 minutes on 8 threads). It rebuilt release 1.0 from its RTL to the
filled and sealed GDS and signed it off, then made ECO 1 on that database and signed the ECO off with its own
configuration, ``signoff/pfp_chip_eco1.toml``. ``runs/signoff.csv`` holds both runs' figures.

The fault
=========

A pulse of N edges must finish N + 40 cycles after its gate closes. In release 1.0 the live stream ran
``H + W - 1`` samples behind the detector at the 100 MHz sample rate, and a pulse left the finish queue only once
that stream was done. At ``W = 16``, ``H = 15`` a short pulse finished 43 cycles after ``gate_out`` fell, with 0 to 3
edges, against 40 to 43. The plan's finish budget had left the tail out, and the bench measured the finish only in
the workload (``W = 4``, ``H = 4``).

Tests first. The bench now follows every gated pulse to its ``sts_done`` rise, holds each pulse alone in the finish
queue to N + 40 and each queued pulse to N + 40 from the previous rise, in every run, and the detect run with
``+finish`` sends the corners of the detector settings and the review's queued cases. On the released RTL that run
fails with 18 misses and ``FIGURE finish_margin_cycles -3``, and the twelve runs of the release's list pass with a
worst margin of 5.

The fix
=======

``eco/eco1.patch`` changes ``env_detect`` alone: in every ``clk`` cycle without a new sample, while a gated pulse's
stream is waiting or streaming, the tap takes one more sample from the delay line and its delay falls by one, down to
0. The tail after the close is then ``H + W`` cycles at most, and the worst isolated finish is 37 cycles. The change
to the plan was reviewed before the patch (``doc/design_review.rst``, ECO 1).

.. list-table::
   :header-rows: 1

   * - W, H
     - N
     - release 1.0 (cycles)
     - release 1.1 (cycles)
     - limit
   * - 16, 15
     - 0, 1, 2, 3
     - 43, 43 to 44, 43, 43
     - 37, 37, 37, 38
     - 40, 41, 42, 43
   * - 1, 15 or 16, 0
     - 0, 1
     - 25 to 26
     - 22
     - 40, 41
   * - 1, 0
     - 0, 1
     - 6 to 7
     - 6 to 7
     - 40, 41
   * - any
     - 2, 3, 64
     - 37, 38, 99
     - 37, 38, 99
     - 42, 43, 104
   * - 16, 15
     - 512
     - 547
     - 547
     - 552

The figures are the bench's, from the simulator, over bin widths 1 and 16, tagged and untagged. Pulses of two or
more edges follow the replay path at N + 35 in both releases.

The ECO stage
=============

The patched copy of the RTL was synthesized with the release's own script. Its netlist differs from the release's
all over, since synthesis of the whole design moves with any change, so it is not taken as it stands. The stage takes
the released synthesis, puts it in the routed database's scan form (scan flops with their chain pins, the lockup
latches and the chain taps), and gives the data input of each register of ``env_detect`` a copy of that register's
fan-in cone from the patched synthesis (``eco/eco_netlist.py``: 751 registers, 3,894 gates copied). The layout tool
then kept every cell that still served: all but three gates of the released layout stayed, and only the gates that
compute the new ``tap_delay`` and the step of the tap came.

.. list-table::
   :header-rows: 1

   * - ECO size (sign-off's frozen check)
     - count
   * - cells added
     - 26 (17 gates of the patched cones, 8 inverters, 1 tie cell)
   * - cells removed
     - 3 (the gates that drove ``tap_delay[2:0]``)
   * - cells moved, resized
     - 0, 0
   * - nets rerouted
     - 55
   * - fill cells, by name
     - 54 gone, 53 new, 7 at a smaller size

The new cells were placed with every other cell locked and the changed nets routed. At global route the stage read
setup +0.156 ns and hold +0.110 ns (the flow's own estimate), with no overflow, and detailed routing left no DRC
violation and no antenna. No register came or went, so no flop had to be stitched into a chain or hung from a tree
leaf: the stage stops on a new or removed register rather than leave it out of the chains. The stage itself took
under 10 seconds, and the GDS, with its fill, about 9 minutes.

A sign-off of the ECO in the working build, before this run, found two faults, both mended before the clean
checkout:

* Gate-level simulation of the ECO's netlist from a random start (seed 3) failed at 13 ns in every run, before the
  first ``rst_n``: the SRAM model took a BIST enable that was low at the first edge and high at the second, from
  the flops' random values, as a BIST run out of sequence. The models now judge the sequence only after six low
  edges in a row, the shortest ``rst_n``.
* The current-density check found 69 VDD segments at the supply pads with no pad pin under them. The bond pads,
  which the stage sets aside while the netlist comes in, and the pad supply pins had come back as plain
  connections, so the DEF listed them apart from the grid. The stage now marks every supply pin special again,
  and the DEF's supply nets read as the release's.

Two other ways were tried first, on the same database (the layout tool's reports are in ``tools/logs`` and its
notes in ``tools/README.rst``):

* The patched RTL's own synthesis, in the routed scan form: the tool's solver could not match one net of the
  residual multiplier, which synthesis had built anew, and rebuilt that cone. 269 cells came, and setup missed by
  2.35 ns in ``u_replay``.
* The routed database's own netlist as the base: the tool rebuilt the scan-enable and reset buffer trees, 1,512 cells
  going and 59 coming for no change at all.

Timing
======

.. list-table::
   :header-rows: 1

   * - figure (sign-off, extracted)
     - release 1.0 (run 007)
     - ECO 1 (run 007)
   * - setup, slow corner: func, shift, bist (ns)
     - +0.235, +5.489, +0.121
     - +0.235, +5.489, +0.121
   * - hold, fast corner (ns)
     - +0.126
     - +0.126
   * - worst setup into ``tap_delay`` and ``tap_number`` (flow's extraction, ns)
     - +6.206, +2.748
     - +6.020, +2.735

The chip's worst paths lie outside the changed logic, whose registers keep 2.7 ns or more of setup slack.

Sign-off
========

Both configurations passed. From the reports, release 1.0 first::

    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed, 401 s
    PASS  mutants      2 of 2 items passed, 422 s
    PASS  drc          3 of 3 items passed, 911 s
    SIGNOFF PASS pfp_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its lock check had nothing to compare with, since the clone had no locked limits beside it. Its routed DEF is
byte for byte the one of run 006. Then ECO 1::

    PASS  bench        17 of 17 items passed, 65 s
    PASS  frozen       7 of 7 items passed, 109 s
    PASS  equiv        6 of 6 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 271 s
    PASS  gatesim      24 of 24 items passed, 371 s
    PASS  rtl          7 of 7 items passed, 380 s
    PASS  mutants      2 of 2 items passed, 381 s
    PASS  lvs          26 of 26 items passed, 506 s
    PASS  drc          3 of 3 items passed, 848 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS pfp_chip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The equivalence check compared the ECO's final netlist with the synthesis of the patched RTL, and the RTL check with
the patched RTL itself. The own checks passed on both layouts, with the same lines for each::

    CURRENT DENSITY PASS
    TM2 SPACING PASS
    SCAN SHIFT PASS: 8 chains, 611 to 612 shift cycles
    RESET X PASS: 6 control outputs known for 3000 ns after release      (RTL and synthesized netlist)
    BENCH PASS                          (BIST pass run and the three stuck-bit runs, final netlist)
    IR 1.25 PASS                        (VDD 0.577%, VSS 0.582% at 1.25 times peak)
    EM 1.25 PASS: worst Metal1 0.242 of the allowed
    BIST PASS: 4 runs, 10289 cycles, 85.74 us
    VIEWS PASS: 13 files

The bench figures of the ECO's runs: ``bench_min_finish_margin_cycles`` 3, ``bench_min_queued_finish_margin_cycles``
6, gate latency 8 cycles, workload finish 99 cycles, no lost pulse. Mutants: 96.7% of all and 100% of control for
release 1.0, 93.3% and 100% for ECO 1, whose two survivors are the ones that ``make mutant-proofs`` proves equivalent
or that cannot be caught (README, Known weaknesses).

The project's own equivalence proof of the ECO's final netlist against the patched RTL (``make eco-equiv``, which
``make signoff`` runs from ``0e7a194`` on) was run on this build after the sign-off, and took 33 s::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0

Against the release's RTL the same netlist must fail (``make eco-equiv-bad``): the proof ended undecided, exit 2,
after 7.5 minutes.

``make check-antenna-strict`` on the ECO's GDS of this run, after the sign-off (about 30 minutes)::

    0 pins over the kit's limit, 0 over 220 (metal) or 22 (via)
    ANTENNA STRICT PASS

Its worst ratios are those of run 006: 139.7 at an SRAM input, 139.2 at a cell input and 69.7 on the clock.

Release bars
============

``signoff run signoff/pfp_chip_eco1.toml --release`` on the same build, in its own output folder (19 minutes)::

    PASS  drc          3 of 3 items passed, 1115 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pfp_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults

No bar is held open. As at release 1.0, its DRC left out the kit's extra rules ("the kit's extra rules were not run:
this is a release of over 10,000 cells").

Not run or open
===============

* The kit's extra DRC rules, which the command leaves out at a release of over 10,000 cells, for both.
* Gate-level simulation with cell delays, and scan test patterns.
* The stage's handling of a new register: ECO 1 adds none, so the stitching and clock hook-up were never needed,
  and the stage stops on one.

Confirmation
============

The commit that carries this record (``7cf14ac``), cloned afresh beside the locked limits, gave the same verdicts
with plain ``make signoff`` (52 minutes), its ``record`` checks now against the committed figures, and its ECO run
now with the own equivalence proof inside::

    SIGNOFF PASS pfp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pfp_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults
    Verdict: EQUIVALENT (exit 0) ...

Every own check and hand-off item passed again on both layouts.


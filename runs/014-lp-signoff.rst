Run 014: the low-power release, from the first gated layout to SIGNOFF PASS
===========================================================================

The release ``pfp_chip_lp`` is release 1.1's RTL with clock gates, laid out anew in release 1.1's
outline, pad ring and pin order. This record covers the layouts after the tree trials of run 013,
each at 8 threads, and the sign-off run that passed (commit ``91364dc``, with ``--record``).

Go or no-go
-----------

The first gated layout (60 gates, copies of up to six flops, replay pipeline gated) drew 53.38 mW
on the workload in the sign-off command's power check, against 61.43 mW for release 1.1 and the goal
of 54.0 mW. Sequential power fell from 25.15 to 15.64 mW, and the clock class rose from 9.56 to
11.09 mW with the copies. That was the go decision. The same power check found no records on the
port: the tree stage had hung the ``rec_clk`` divider on a clock net behind a gate (run 013).

Failures on the way
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - what failed
     - cause
     - fix
   * - bench ``+test=spi`` in the sign-off command's two-state simulator: THRESH read 0x0 after reset,
       expected 0x4080
     - the simulator applies an asynchronous reset on its edge; with ``rst_n`` low from time 0 and the
       gate closed in reset, no clock edge loaded the reset value
     - every gate over registers with an asynchronous reset is open while that reset is asserted
   * - sign-off's RTL check: ``$mem_v2`` in no Liberty file
     - the pulse queue's per-set records, an unpacked array now written on two clocks, read as a
       memory
     - packed arrays
   * - the project's final-netlist equivalence: no answer (exit 2)
     - the gate copies' latches have no partner in the RTL (``tools/logs/lp_equiv_final.txt``)
     - ``checks/gate_copies.py`` checks each copy's enable and test enable and folds it into its gate;
       the folded netlist proves equal in about 90 s
   * - floorplan check, utilization: 57.047% with the planned growth, over 57%
     - the replay unit's data registers, made to load only with a valid word, took about 280
       multiplexers, 0.17% of the core; and the gates, flags and enables
     - replay ungated again (its gates had saved nothing: 3.34 mW against 3.26 mW in release 1.1),
       one gate for each enable (27), repair at placement aimed at 0 ns: 54.98% placed, 56.98%
   * - slack, output setup in bist mode at the slow corner: ``spi_miso`` -0.102 ns
     - with 27 gates the copies of up to six flops made slower branches, and the builder put the
       mean ``clk`` arrival at 2.808 ns; the ``spi_miso`` flop can lead it by at most 0.5 ns
     - copies of up to four flops: mean 2.485 ns
   * - the folding of the gate copies before the equivalence proof
     - repair had passed one copy's enable through two inverters
     - the check follows inverter pairs and repair's copies of a driving cell

The run that passed
-------------------

Report lines of the sign-off command::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  antenna      1 of 1 items passed, 65 s
    PASS  placement    3 of 3 items passed, 94 s
    PASS  grid         11 of 11 items passed, 97 s
    PASS  equiv        6 of 6 items passed, 120 s
    PASS  crossings    15 of 15 items passed, 126 s
    PASS  bench        17 of 17 items passed, 129 s
    PASS  parasitics   3 of 3 items passed, 162 s
    PASS  electrical   28 of 28 items passed, 165 s
    PASS  corners      15 of 15 items passed, 172 s
    PASS  slack        63 of 63 items passed, 172 s
    PASS  frozen       4 of 4 items passed, 215 s
    PASS  coverage     3 of 3 items passed, 222 s
    PASS  macros       15 of 15 items passed, 247 s
    PASS  constrained  26 of 26 items passed, 248 s
    PASS  clocks       21 of 21 items passed, 248 s
    PASS  sdc          34 of 34 items passed, 248 s
    PASS  exceptions   3 of 3 items passed, 248 s
    PASS  routing      6 of 6 items passed, 523 s
    PASS  rtl          7 of 7 items passed, 750 s
    PASS  power        5 of 5 items passed, 949 s
    PASS  lvs          26 of 26 items passed, 1156 s
    PASS  ir           2 of 2 items passed, 1289 s
    PASS  mutants      2 of 2 items passed, 1453 s
    PASS  drc          3 of 3 items passed, 1547 s
    PASS  gatesim      24 of 24 items passed, 1731 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... synth_cells=33627 ... power_mw=53.772 period_ns=8.333 setup_slack_ns=0.056642 hold_slack_ns=0.14153 ...
    SIGNOFF PASS pfp_chip_lp: 30 passed; not applicable: rebuilt, levels, faults, record

Power by class, against run 012 (release 1.1):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - class
     - release 1.1, mW (run 012)
     - release 1.3, mW (run 014)
   * - sequential
     - 25.149
     - 16.230
   * - clock (tree, gates and their copies)
     - 9.564
     - 10.741
   * - combinational
     - 2.931
     - 3.011
   * - macro
     - 18.129
     - 18.122
   * - pad
     - 5.655
     - 5.668
   * - total
     - 61.428
     - 53.772

Power by unit, from ``checks/power_units.py`` on the run's per-instance power (generated, copied
unchanged):

======================  =====  ========  ========  =============  ==============  ========  =======  ========  =======
row                     flops  flops mW  comb. mW  clock leaf mW  clock trunk mW  macro mW  pads mW  total mW  share %
======================  =====  ========  ========  =============  ==============  ========  =======  ========  =======
u_env_detect              751     4.070     0.394          1.008           0.516     0.000    0.000     5.988     11.1
u_bank_env_sq              66     0.154     0.051          0.099           0.147     3.242    0.000     3.694      6.9
u_bank_env_sum             66     0.145     0.053          0.103           0.139     3.216    0.000     3.655      6.8
u_bank_count               67     0.105     0.018          0.111           0.147     3.179    0.000     3.561      6.6
u_bank_res_sum             66     0.226     0.076          0.104           0.122     2.923    0.000     3.450      6.4
u_replay                  320     1.922     0.727          0.474           0.303     0.000    0.000     3.426      6.4
u_bank_res_sq              66     0.118     0.189          0.094           0.161     2.861    0.000     3.422      6.4
u_lsq_solver              818     0.783     0.266          0.638           1.392     0.000    0.000     3.079      5.7
u_regress_acc             253     1.251     0.150          0.331           0.182     0.000    0.000     1.915      3.6
u_profile_res_sum         203     1.264     0.084          0.272           0.154     0.000    0.000     1.775      3.3
u_profile_env_sq          203     1.179     0.098          0.268           0.150     0.000    0.000     1.696      3.2
u_profile_res_sq          202     1.056     0.143          0.267           0.154     0.000    0.000     1.620      3.0
u_edge0                    33     0.059     0.079          0.056           0.062     1.318    0.000     1.574      2.9
u_profile_env_sum         202     1.103     0.030          0.268           0.163     0.000    0.000     1.565      2.9
u_edge1                    33     0.074     0.005          0.054           0.059     1.309    0.000     1.501      2.8
u_profile_count           202     1.032     0.005          0.265           0.137     0.000    0.000     1.438      2.7
u_fe_capture              177     0.678     0.209          0.195           0.154     0.000    0.000     1.236      2.3
u_mbist                   321     0.049     0.019          0.008           0.440     0.000    0.000     0.516      1.0
u_pulse_queue             189     0.139     0.009          0.055           0.283     0.000    0.000     0.486      0.9
u_reg_file                248     0.041     0.002          0.018           0.402     0.000    0.000     0.464      0.9
u_record_port              78     0.102     0.145          0.055           0.137     0.000    0.000     0.439      0.8
u_sample_fifo_rd           38     0.235     0.109          0.055           0.033     0.000    0.000     0.433      0.8
u_core (own)               35     0.180     0.141          0.047           0.024     0.000    0.000     0.393      0.7
u_record_ring              96     0.161     0.003          0.046           0.134     0.000    0.000     0.344      0.6
u_ring                     65     0.012     0.003          0.015           0.115     0.073    0.000     0.217      0.4
u_spi_target              108     0.004     0.001          0.002           0.075     0.000    0.000     0.081      0.2
u_status_out                9     0.048     0.001          0.014           0.008     0.000    0.000     0.070      0.1
u_clock_reset               6     0.031     0.000          0.016           0.005     0.000    0.000     0.052      0.1
u_edge_store                2     0.008     0.000          0.003           0.002     0.000    0.000     0.012      0.0
u_scan_tap*                 0     0.000     0.001          0.000           0.000     0.000    0.000     0.001      0.0
pads                        0     0.000     0.000          0.000           0.000     0.000    5.668     5.668     10.5
fill and antenna cells      0     0.000     0.000          0.000           0.000     0.000    0.000     0.000      0.0
total                    4923    16.230     3.011          4.943           5.798    18.122    5.668    53.772    100.0
======================  =====  ========  ========  =============  ==============  ========  =======  ========  =======

The own checks and hand-off items on the layout. In this run the folding of the gate copies stopped
on one copy, whose enable repair had passed through two inverters; the check follows such pairs and
repair's copies of a driving cell since, and ``make lp-equiv-final`` on the same netlist then gave::

    GATE COPIES PASS: 27 gates, 508 copies folded into them, each on its gate's enable and test enable
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

The rest of ``make lp-signoff``:

    CURRENT DENSITY PASS
    TM2 SPACING PASS
    PASS: build/checks_lp/scan_shift/final.log: SCAN SHIFT PASS: 8 chains, 614 to 614 shift cycles
    PASS: build/checks_lp/reset_x/rtl.log: RESET X PASS: 6 control outputs known for 3000 ns after release
    PASS: build/checks_lp/reset_x/synth.log: RESET X PASS: 6 control outputs known for 3000 ns after release
    PASS: build/checks_lp/bist/bist.log: BENCH PASS
    PASS: build/checks_lp/bist/fault_u_edge0.log: BENCH PASS
    PASS: build/checks_lp/bist/fault_u_ring.log: BENCH PASS
    PASS: build/checks_lp/bist/fault_u_bank_res_sq.log: BENCH PASS
    IR 1.25 PASS
    EM 1.25 PASS: worst Metal1 0.256 of the allowed
    BIST PASS: 4 runs, 10289 cycles, 85.74 us
    VIEWS PASS: 13 files
    HANDOVER PASS: 4 items
    build/pfp_chip_lp/handover/ir_1p25.txt: IR 1.25 PASS
    build/pfp_chip_lp/handover/em_1p25.txt: EM 1.25 PASS: worst Metal1 0.256 of the allowed
    build/pfp_chip_lp/handover/bist.txt: BIST PASS: 4 runs, 10289 cycles, 85.74 us
    build/pfp_chip_lp/handover/views.txt: VIEWS PASS: 13 files
    records: 40 received, 40 expected
    SDF SIM PASS: slow_1p08V_125C func
    SDF SIM PASS: slow_1p08V_125C bist
    SDF SIM PASS: fast_1p32V_m40C func
    SDF SIM PASS: fast_1p32V_m40C bist

The stricter antenna deck on the filled GDS (``make lp-antenna-strict``)::

    0 pins over the kit's limit, 0 over 220 (metal) or 22 (via); report build/checks_lp/antenna_strict/report.txt
    ANTENNA STRICT PASS

Its worst metal ratio is 139.9, at a repair buffer's input.

Not run: the kit's extra DRC rules (``[decks] extra_rules = false``), scan test patterns, and the
gate proofs without the reset assumption to a full answer (one stays undecided after 30 minutes).

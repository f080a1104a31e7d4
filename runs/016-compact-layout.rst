Run 016: the compact release, from the first placement to a routed layout that meets every target
=================================================================================================

The release ``pfp_chip_compact`` is release 1.3's synthesized netlist (the same file, SHA-256 ``1dfc1f39``) laid
out anew in a 2,340 um die with the pads, pad edges and pin order of release 1.3 (Plan, Compact release). This
record covers the placement trials, the first routed layouts and the sign-off run on the layout that the release
keeps (commit ``2746845``, 8 threads, the trials at 4). Placement, the tree and routing gave the same databases at
4 and 8 threads.

Placement and global route
--------------------------

The first placement overflowed the global route at placement by 3 tracks on 3 gcell edges, all in one gcell
column at x 482 to 490 um, just below the west end of ``u_bank_res_sum``, where the west column opens into
channel A. A TopMetal1 strap pair stands there (25 um past every 100 um from the core's corner) with its rail via
stacks, and the nets that turn from the channel into the column cross it beside the bank's own pin nets. Lower
placement densities moved the spot without clearing it (0.58: 14 tracks on 12 edges; 0.55: 8 on 8). Partial
blockages at 40% over each column's two mouths, 60 um deep into the channel and 40 um under the middle rows,
cleared it.

A placement region that held the residual bank pipelines to channel A was also tried, since the placer had pulled
their bin registers into channel B. The placer treats a region as a fence for every other cell too, so all of
channel A's logic was pushed out: setup at placement fell to -22 ns. The region was dropped.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - at placement, slow corner
     - first placement
     - kept layout
   * - global route overflow
     - 3 tracks on 3 edges
     - none
   * - worst column use of adjusted tracks
     - not reached
     - 95% (Metal2, west column beside the lower middle row, 76 of 80); Metal4 56%
   * - floorplan check's measure
     - 66.5%
     - 66.4% (64.1% placed)
   * - setup with ideal clocks, clk
     - -0.209 ns (replay multiplier)
     - +0.100 ns

Review finding C7 (Design review, Compact release) then showed five rows left above ``u_ring``, which is 28 um
lower than the north row, reachable only through the bay. The first routed layout had put the ``sts_err`` flop
there, 78 um from its pad. The ring now stands against the core's top edge, and the flop 302 um away below the
north row, as in release 1.3. The kept layout is that floorplan.

Clock tree
----------

The tree builder gave quite different trees for small changes of placement. At the tree stage the mean ``clk``
arrival at the slow corner was:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - floorplan
     - seed 1
     - seed 2
     - seed 3
   * - ring at the foot of the north row
     - 2.257 ns
     - 2.588 ns
     - 3.214 ns
   * - ring against the core's top edge (kept)
     - 2.666 ns
     - 2.613 ns
     - 2.561 ns

Seed 3 of the first floorplan had twelve buffer levels from the root to a register file flop, against eight in seed
1, most of them with a fanout of one. A longest distance between tree buffers of 300 um gave means of 3.37 to
4.51 ns and was not kept. The kept layout uses the flow's seed 1. Its ``spi_miso`` flop comes 0.345 ns ahead of
the bist mean of 2.789 ns, against 0.353 ns ahead of 2.748 ns in release 1.3, so the lead of 0.33 ns stays.

Sign-off
--------

The whole sign-off command ran on the kept layout (``make compact-signoff``), then once more with ``--record``
after the frozen check's setting was fixed. The first run's lines:

.. code-block:: text

    PASS  slack        63 of 63 items passed, 123 s
    PASS  clocks       21 of 21 items passed, 162 s
    FAIL  frozen       2 of 3 items passed, 202 s
            fail logic: 4707 changes: rec_data[0] (its logic differs from _37639_.Y, _37640_.Y on), ...
    PASS  power        5 of 5 items passed, 777 s
    PASS  ir           2 of 2 items passed, 920 s
    PASS  lvs          26 of 26 items passed, 974 s
    PASS  drc          3 of 3 items passed, 1417 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... die_area_um2=5.4756e+06 core_area_um2=2.6055e+06 ... power_mw=53.824 ...
             setup_slack_ns=0.13114 hold_slack_ns=0.13649 ...

The frozen check's logic item counts the scan chains, stitched anew by place, as changed logic on nearly every
flop, so the configuration now holds only the ports and the pin order and says why. The record item needs the
release's first row in ``runs/signoff.csv``, which the ``--record`` run writes. Every own check and hand-off item
passed: the final netlist's equivalence with the release's RTL (gate copies folded), current density, TopMetal2
spacing, scan shift through eight chains, the four-state reset, the BIST on the final netlist clean and with
planted stuck bits, static drop and current density at 1.25 times peak power (Metal1 at 0.317 of the allowed), the
hand-off views, and the final netlist with SDF delays at the slow and fast corners in ``func`` and ``bist``.

Power, go or no-go
------------------

53.824 mW on the workload against the goal of 54.0 mW, 0.052 mW above release 1.3: a go, with 0.176 mW in hand.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - class
     - release 1.3, mW (run 014)
     - compact, mW (run 016)
   * - sequential
     - 16.230
     - 16.391
   * - clock (tree, gates and their copies)
     - 10.741
     - 10.705
   * - combinational
     - 3.011
     - 2.941
   * - macro
     - 18.122
     - 18.121
   * - pad
     - 5.668
     - 5.666
   * - total
     - 53.772
     - 53.824

By unit (``checks/power_units.py``), the largest rises are in channel A: ``u_replay`` +0.162 mW, ``u_fe_capture``
+0.153 mW, ``u_profile_res_sum`` +0.087 mW and ``u_env_detect`` +0.085 mW. The largest falls are
``u_bank_res_sq`` -0.154 mW and ``u_profile_res_sq`` -0.069 mW.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 (run 014)
     - compact (run 016)
   * - die
     - 2,468.34 um, 6,092,702 um2
     - 2,340.00 um, 5,475,600 um2
   * - core
     - 1,742.40 x 1,742.58 um
     - 1,614.24 x 1,614.06 um
   * - floorplan check's measure, final utilization
     - 56.98%, 57.5%
     - 66.4%, 67.5%
   * - setup, func and bist (slow corner)
     - +0.261, +0.057 (``spi_miso``) ns
     - +0.465, +0.131 (``spi_miso``) ns
   * - hold (fast corner)
     - +0.142 ns
     - +0.136 ns
   * - port skew, bist
     - 0.490 ns
     - 0.419 ns
   * - power
     - 53.772 mW
     - 53.824 mW
   * - router DRC, antenna
     - 0, 0
     - 0, 0

The stricter antenna deck (``make compact-antenna-strict``, 34 minutes) passed on the filled GDS: worst ratio
172.9 at the input of a buffer on ``u_bank_res_sum``'s read data, none above the kit's 200. Not run: the kit's
extra DRC rules and scan test patterns. The pictures are
``016-compact-layout/placed.png`` (with the column and mouth blockages) and ``016-compact-layout/routed.png``.

Run 019: the long-burst derivative, from its first placement to a routed layout that meets every target
=======================================================================================================

The long-burst derivative ``pfp_chip_1k`` is release 1.3's function with every depth of 512 doubled, on the kit's
1,024-word SRAMs, in a die of its own with release 1.3's pads, pad edges and pin order (Plan, Long-burst
derivative). Its first synthesis has 34,865 cells, 5,020 flops and 0.528 mm2 of cells, which set the core at 565 rows
by 4,449 sites and the die at 2,861.46 um. This record covers the placement trials, the clock tree judged over three
placements, the first routed layouts and the sign-off run with ``--record`` (commits ``31d0d16`` to ``94e4c89``, the
layout at 8 threads and the trials at 4).

Placement and global route
--------------------------

The first placement routed globally without overflow, and the crossing check counted at most 204 nets on Metal2 at
one cut of the east side region (69% of its 297 adjusted tracks). The side regions hold logic, so that count
includes the nets of the cells placed there. Placed timing with ideal clocks was -0.042 ns on ``clk`` (the
detector's first-bin registers) and -0.171 ns on ``rec_clk``, which the tree stage's schedule of the record port
mends. The SRAM reads into their registers read -0.042 ns at worst there (``u_bank_res_sum``'s
``a_dout_q``), with ideal clocks and so without the SRAM clock lead that pays them. The floorplan check read 56.0% by
its measure (54.6% placed) against 56 +- 1%.

Clock tree
----------

The first tree put the mean ``clk`` arrival at 2.80, 2.40 and 2.60 ns in func mode over the placer's seeds 1, 2 and
3, and the bist mean at 2.98 ns for seed 1, where ``spi_miso``'s tester path read -0.376 ns at the tree stage. Two
causes were found:

* The ``clk`` pad stands under ``u_edge1`` (336 um high), so the tree's root buffer sat at the macro's far corner
  (1,897, 362 um) and its trunk went round it. The passage between the edge SRAMs now stands over the ``clk`` pad,
  and the root sits in it (1,729, 362 um).
* The SRAM groups that need more lead than the trunk gives near them were hung from the root net itself, up to
  2.1 mm away. The five long stubs loaded the root so that every register came 0.41 ns later (bist mean 2.98 against
  2.57 ns). Scheduling cells fed from further than 400 um now get repeaters along the way.

With both, the tree stage gives:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - at the tree stage, slow corner
     - seed 1 (kept)
     - seed 2
     - seed 3
   * - mean ``clk`` arrival, func
     - 2.570 ns
     - 2.734 ns
     - 2.484 ns
   * - mean ``clk`` arrival, bist
     - 2.627 ns
     - 2.823 ns
     - 2.590 ns
   * - ``spi_miso`` flop's bist arrival, tester slack at the tree stage
     - 2.332 ns, -0.104 ns
     - 2.530 ns, -0.312 ns
     - 2.258 ns, -0.039 ns
   * - cells from the ``clk`` pad to a register
     - 12 to 13
     - 13 to 14
     - 12
   * - clock buffers that drive a single buffer
     - 32
     - 35
     - 32

Seed 2 misses the plan's go or no-go item (a bist mean of about 2.80 ns) by 0.023 ns. Its extra level and the other
fanout-one buffers are branches of the tree builder's halving of the sinks' area, where a half falls on the middle
macro rows and holds no sinks. Two trials aimed at that cause were not kept: 40 um of rows between the middle rows
spread the func means over 2.395 to 3.285 ns, and sink clusters of 200 um over 2.625 to 2.956 ns. The kept layout
uses seed 1, the flow's own seed as in every release, and the cause stays open (README, Known weaknesses).

The SRAM clock pins hang in groups: port B of each bank aims at 1.0 ns of lead, the rest at 0.7 ns. The first aim
for port B, 1.4 ns, could only be met from tree nets 1.3 to 2.1 mm away. At the tree stage the kept layout reads
every bank read with +0.344 ns or more (``u_bank_env_sq``) and every bank update with +0.303 ns or more
(``u_bank_env_sum``), before repair and routing.

Sign-off
--------

The layout routed with no router DRC and no antenna violation, setup +0.13 ns and hold +0.13 ns by the flow's own
extraction. The first run of the whole command (``make long-signoff``) stopped at the views check: a repeater's net
had the name of its instance, and the SPEF reader took the net's nodes for the instance's pins. The nets are now
named apart. The second run, with ``--record``, gave:

.. code-block:: text

    ERROR frozen       0 of 1 items passed, 130 s
            error run: openroad exited with 1: [WARNING ODB-0229] Error: library (RM_IHPSG13_1P_1024x32_c2_bm_bist) already exists
    PASS  slack        63 of 63 items passed, 140 s
    PASS  clocks       21 of 21 items passed, 198 s
    PASS  power        5 of 5 items passed, 595 s
    PASS  ir           2 of 2 items passed, 1070 s
    PASS  lvs          26 of 26 items passed, 1127 s
    FAIL  drc          3 of 4 items passed, 1783 s
            fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 800.00) in pfp_chip
    PASS  mutants      2 of 2 items passed, 1943 s
    PASS  gatesim      24 of 24 items passed, 2145 s
    SIGNOFF FAIL pfp_chip_1k (not signed off): 28 passed; failed: frozen, drc; not applicable: rebuilt, levels, faults, record

Both failures were mended before the release run (run 020):

* The frozen check reads release 1.3's DEF, whose macros are the 512-word ones, with the derivative's LEFs, which
  named only the 1,024-word macros. The configuration now lists both. ``--only lock,frozen`` then passed.
* The window from (400, 400) to (1,200, 1,200) um held 21.7% of Metal1. It covers the south-west of the core, where
  the placer left rows empty and fill cells carry only their rails, since the macros take 41% of the core and the
  cells gather at their pins. The fill now puts Metal1 inside the fill cells, clear of their rails, for the
  derivative (``--metal1-in-fill-cells``), which raised the chip's Metal1 fill from 38.5% to 43.2%.

Every own check and hand-off item passed on this layout: equivalence of the final netlist with the derivative's RTL
(524 gate copies folded), current density and TopMetal2 spacing, scan shift through eight chains of 627 to 628
flops, the four-state reset on the RTL and the synthesized netlist, the BIST on the final netlist clean, with stuck
bits in ``u_edge0``, ``u_ring`` and ``u_bank_res_sq`` and with the tenth address line of ``u_bank_count`` stuck
(20,532 cycles, 171.09 us), static drop and current density at 1.25 times peak power, the hand-off views, and the
final netlist with SDF delays at the slow and fast corners in func and bist mode.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 (run 014)
     - derivative (run 019)
   * - die, core
     - 2,468.34 um; 1,742.40 x 1,742.58 um
     - 2,861.46 um; 2,135.52 x 2,135.70 um
   * - cells at synthesis, flops
     - 33,584, 4,913
     - 34,865, 5,020
   * - floorplan check's measure, final utilization
     - 56.98%, 57.5%
     - 56.0%, 56.5%
   * - setup, func, shift and bist (slow corner)
     - +0.261, +5.296, +0.057 ns
     - +0.206, +5.666, +0.076 ns
   * - hold (fast corner)
     - +0.142 ns
     - +0.133 ns
   * - ``spi_miso`` port skew in bist mode
     - 0.490 ns
     - 0.376 ns
   * - worst bank read, worst bank update (slow corner, func)
     - +0.486 ns, +0.619 ns
     - +0.378 ns (``u_bank_env_sq`` port B), +0.747 ns (``u_bank_env_sum``)
   * - edge SRAM and ring reads
     - not read
     - +0.767 ns (``u_edge1``), +0.708 ns (``u_ring``)
   * - front-end capture setup (func)
     - about +0.23 ns
     - +0.368 ns
   * - mean ``clk`` arrival at sign-off, slow corner
     - not read
     - 2.433 ns
   * - power on the workload, by class
     - 53.77 mW: sequential 16.23, clock 10.74, combinational 3.01, macro 18.12, pad 5.67
     - 61.27 mW: sequential 16.52, clock 11.85, combinational 2.99, macro 24.25, pad 5.65
   * - static drop at 1.25 times peak power
     - 0.528% (VDD), 0.496% (VSS)
     - 0.549% (VDD), 0.596% (VSS)
   * - current density at 1.25 times peak power
     - 0.256 of the allowed
     - 0.248 of the allowed (Metal1)
   * - coverage, mutants (all, control)
     - 99.1%, 96.6%; 90.0%, 95.0%
     - 99.2%, 96.6%; 96.7%, 90.0%

The macros draw 6.13 mW more than the 512-word ones (each access costs about a third more) and the larger tree 1.11
mW more. By unit, the five banks rise from 3.42 to 3.69 mW each to 4.23 to 4.81 mW. The pictures are
``019-long-burst-layout/placed.png`` and ``019-long-burst-layout/routed.png``. Not run on this layout: the kit's extra
DRC rules and scan test patterns. The stricter antenna deck (``make long-antenna-strict``, 88 minutes) passed on
this layout's GDS with the first fill: worst ratio 196.4 at the input of a hold buffer, none above the kit's 200. The
later fill adds only floating metal, which no antenna ratio counts.

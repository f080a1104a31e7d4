=====================================
001: trial netlist to placed database
=====================================

The first run of the whole RTL through synthesis, floorplan, scan swap, grid, timing-driven
placement, scan stitch, repair and a global route, at commit ``da6bf0d``. It set the size of the
chip and showed that placement meets the core clock.

.. image:: 001-trial-placement/placed.png
   :width: 360

Size
====

Synthesis at the slow corner gave 33,575 cells: 63 pads, 8 SRAMs and 33,504 standard cells, of
which 4,896 are flip-flops. The plan's estimate was 31,000. We kept ``QUOTIENT_BITS`` at 4, since
at 3 the solver alone takes 5 more cycles a pulse and the testbench's finish figure (99 of 104
cycles) would have no margin left. Placement adds the repair and tie cells, for 37,362 standard
cells. The core is 1769.28 x 1769.04 um, sized for 56% with an 18% allowance for the tree and
repair, and the die is 2495.04 um square with the bond pads and the seal ring's room.

Timing
======

From ``reports/place_timing.txt``::

    group              wns_ns       tns_ns    failing
    asynchronous        0.206        0.000          0
    clk                -0.016       -0.028          2
    fe_clk              2.740        0.000          0
    rec_clk             0.084        0.000          0
    spi_sck             2.538        0.000          0

The two failing endpoints are the detector's bin registers (``u_env_detect.job_bin0``), and the
solver's numerator registers follow at +0.13 ns. Both are within the trial bar of 5% of the period
(-0.42 ns). The global route's own parasitics read -0.42 ns, as expected before the clock tree.

Congestion
==========

Global route with adjustments of 0.60 on Metal2, 0.50 on Metal3 and 0.15 on Metal4 and Metal5
ended with no overflow; the tightest gcell is at 91%. The two columns beside the middle macro rows
are the only north-south crossings, and use at most 35% of their adjusted tracks
(``reports/column_crossings.txt``). With 0.65 on Metal2, 5 tracks overflowed in the 10 um gap
between ``u_bank_count`` and ``u_ring``.

.. image:: 001-trial-placement/congestion.png
   :width: 360

Scan
====

The first stitch broke six of the eight chains at their first BIST flop: scan data passing through
the BIST's never-bypassed reset synchronizer reset the whole sequencer. The synchronizer is now
bypassed by ``scan_en`` (not in bist mode), and the scan-shift simulation of the stitched netlist
passes all eight chains (611 to 612 shift cycles).

Checks run
==========

* Floorplan and scan targets: 8 of 8 pass; a copy with ``u_edge0`` flipped fails, as it must.
* Placement and the VDD and VSS grid pass under the router's run record. The same script on the
  database before the grid fails (illegal placement, VDD not connected).
* Netlist with the flow's SDC: every register clocked and every endpoint constrained. An SDC line
  naming a missing port stops the check.
* Equivalence of the placed netlist with the RTL in functional mode: proved.
* ``signoff run --early`` on the placed DEF: lock, sdc, constrained and exceptions pass.

Not run: clock tree, detailed routing, hold, GDS, DRC, LVS, IR drop and current density. The pad
ring's IOVDD and IOVSS are joined only by the pads' abutting rails, which the router's grid check
reports as not whole; it is left to the next stage.

====
Runs
====

One row for each run that decided something. Timing is at the slow corner (slow_1p08V_125C) with
5% derates and the specification's uncertainty. Rows 001 use placement parasitics and ideal clocks;
the others are the sign-off command's figures on the extracted layout.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - 001
     - da6bf0d
     - placement, global route for congestion
     - -0.016 placed
     - -0.028 placed
     - not judged
     - 0
     - not run
     - die 2495.04 um, core 1769.28 um, 53.6% placed
     - ``001-trial-placement.rst``
   * - 002
     - 3849b9b
     - filled, sealed GDS; whole sign-off
     - +0.101
     - 0
     - +0.132
     - 0
     - 0 (lvs pass)
     - die 2495.04 um, 54.3%
     - ``002-first-full-signoff.rst``
   * - 003
     - 944bfa7
     - filled, sealed GDS; whole sign-off
     - -0.049 (bist, spi_miso)
     - -0.049
     - +0.133
     - 0
     - 0 (lvs pass)
     - die 2468.34 um, core 1742.40 um, 56.3%
     - ``003-sized-core.rst``
   * - 004
     - bf3d569
     - filled, sealed GDS; whole sign-off, SIGNOFF OPEN
     - -0.049 (bist, spi_miso; pending)
     - -0.049
     - +0.133
     - 0
     - 0 (lvs pass)
     - die 2468.34 um, core 1742.40 um, 56.3%
     - ``004-spi-miso.rst``
   * - 005
     - b9093f0
     - filled, sealed GDS; whole sign-off under its own name
     - +0.121 (bist, spi_miso)
     - 0
     - +0.126
     - 0
     - 1 (M2.j density; 0 with the new fill, dd05f92)
     - die 2468.34 um, core 1742.40 um, 55.9%
     - ``005-pad-drivers.rst``
   * - 006
     - 25c068b
     - release 1.0: clean-checkout make signoff, SIGNOFF PASS
     - +0.121 (bist, spi_miso)
     - 0
     - +0.126
     - 0
     - 0 (lvs pass)
     - die 2468.34 um, core 1742.40 um, 55.9%
     - ``006-release-1.0.rst``
   * - 007
     - 4d0c70b
     - release 1.1: clean-checkout make signoff of release 1.0 and of ECO 1 on its database, SIGNOFF PASS for both
     - +0.121 (bist, spi_miso), both
     - 0
     - +0.126, both
     - 0
     - 0 (lvs pass), both
     - die 2468.34 um, core 1742.40 um, 55.9%; ECO 26 cells added, 3 removed, 55 nets rerouted
     - ``007-eco1.rst``

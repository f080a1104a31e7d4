====
Runs
====

One row for each run that decided something. Timing is at the slow corner (slow_1p08V_125C) with
the flow's SDC, 5% derates and the specification's uncertainty. "Placed" figures use placement
parasitics and ideal clocks, so hold is not yet meaningful there.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - 001
     - da6bf0d
     - global route (congestion only)
     - -0.016 placed, -0.42 at global route
     - -0.028 placed, -0.99 at global route
     - not judged
     - 0
     - not run
     - die 2495.04 um square, core 1769.28 x 1769.04 um, 53.6% placed
     - ``001-trial-placement.rst``

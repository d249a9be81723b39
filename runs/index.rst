==================
Lyddite-RTM runs
==================

Each run that decided something has a record in this folder. The table gives the stage that each
run reached and its main figures at the slow corner for clk_mon (setup), with the global-route
overflow where it was estimated. Hold, DRC and IR drop are not yet measured by any run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 2026-12-21-place-1
     - 74e65df
     - detailed placement and repair
     - -58.1
     - -10.5
     - not run
     - 26,166 edges (adjustment 0.5)
     - not run
     - not recorded
   * - 2026-12-21-place-2
     - 9b12088
     - detailed placement and repair
     - +2.6
     - 0
     - not run
     - 0 (adjustment 0.25)
     - not run
     - 18,291 (cells and macros)

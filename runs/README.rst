Runs
====

Each row is one run that decided something. Slack is in ps at SS with 5% OCV (hold at FF), area is standard-cell area, and a dash is a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis
     - slice
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 2,361
     - Sizing at first synthesis
   * - first placement
     - slice
     - detailed placement
     - +95.3
     - 0
     - -8.1
     - 46,522 (trial global route)
     - -
     - 2,807
     - Slice placement
   * - bench and mutants, first
     - top
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - Bench, coverage and mutants
   * - bench and mutants, second
     - top
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - Bench, coverage and mutants

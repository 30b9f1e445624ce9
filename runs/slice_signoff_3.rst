Slice sign-off 3: the slice with the registered read word
=========================================================

Runs: ``signoff run signoff/rmt_slice.toml -j 6 --record`` at commit 9505ca4 on the slice of record Slice read
register (the new RTL through the committed flow to GDS at 8 threads), with the pending list of Slice sign-off 2.
26 minutes, beside CI.

.. code-block:: text

   SIGNOFF FAIL rmt_slice (not signed off): 26 passed; failed: slack; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record
   FAIL  slack        36 of 37 items passed, 456 s
           fail pending/*: nothing fails under the pending row rmt_slice:slack: remove the row

The only failure is the pending row of the old setup miss, which had nothing left to cover; the row is removed. Every
other check passed, among them equivalence and RTL comparison against the new RTL, the gate-level bench, DRC on 36 of
174 windows (14,370 markers in 13 stock classes, not judged), LVS, crossings, bench, coverage and mutants. No run with
the row removed has been made yet, so the slice has no ``SIGNOFF PASS`` line.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice sign-off 2
     - Slice sign-off 3
     - Limit
   * - setup at SS, hold at FF
     - -56.4 ps, +6.9 ps
     - +68.8 ps, +6.1 ps
     - 0
   * - static drop VDD, VSS
     - 0.987%, 0.806%
     - 0.938%, 0.891%
     - 1.0%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 85%, 70%
   * - lines and branches covered
     - 100%, 100%
     - 100% (227), 100% (73)
     - 90%
   * - synthesized cells, cell area
     - 15,427, 3,276.7 um2
     - 15,179, 3,287.6 um2
     - -
   * - power on the workload
     - 53.8 mW
     - 53.8 mW
     - -

The top has not yet been rebuilt on this slice's views, so Top sign-off 2 and Flat timing 2 still read the slice of
Slice sign-off 2.

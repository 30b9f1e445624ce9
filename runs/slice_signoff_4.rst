Slice sign-off 4: first pass
============================

Runs: ``signoff run signoff/rmt_slice.toml -j 3 --record``, started by ``make signoff`` (record Make signoff 2) at
commit 59a0514 on the slice of record Slice read register, beside the top's flow. 36 minutes on 3 cores.

.. code-block:: text

   SIGNOFF PASS rmt_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  slack        36 of 36 items passed, 898 s
   PASS  ir           2 of 2 items passed, 1333 s
   PASS  drc          3 of 3 items passed, 2074 s
   PASS  mutants      2 of 2 items passed, 2134 s

The database is the one of Slice sign-off 3, and the pending list no longer holds the slice's old setup row, so every
check passes and the slice is signed off. The figures equal those of Slice sign-off 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice sign-off 4
     - Limit
   * - setup at SS, hold at FF
     - +68.8 ps, +6.1 ps
     - 0
   * - skew at the port registers, SS
     - 23.5 ps (576 registers)
     - 47.2 ps
   * - clock-pin slew, TT
     - 42.8 ps
     - 60 ps
   * - static drop VDD, VSS
     - 0.938%, 0.891%
     - 1.0%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 85%, 70%
   * - lines and branches covered
     - 100% (227), 100% (73)
     - 90%
   * - synthesized cells, cell area
     - 15,179, 3,287.6 um2
     - -
   * - power on the workload
     - 53.8 mW
     - -

Not judged by the run, as its notes say: DRC ran on 36 of the die's 174 windows, and 14,370 markers in 13 rules that
stock blocks break too are not judged; the SRAMs' power and timing come from their typical-only views plus the
specification's macro power; the static drop is computed with ideal supplies on the nine VDD and ten VSS M6 pin shapes.
How far that last assumption holds under the top's M7 straps is in record Flat IR 1.

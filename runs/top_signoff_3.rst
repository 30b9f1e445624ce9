Top sign-off 3: the top on the signed-off slice
===============================================

Runs: ``make signoff`` at commit 59a0514 (record Make signoff 2) rebuilt the top from its netlist on the views of the
slice of Slice sign-off 4 and ran ``signoff run signoff/riverine_rmt.toml -j 14 --record`` on it (run A, 29 minutes).
With the pending list and the feed points corrected after it, the same database was run again,
``signoff run signoff/riverine_rmt.toml -j 8 --out build/signoff_top4 --record`` (run B, 53 minutes beside the
project's own scripts).

Verdicts
--------

.. code-block:: text

   run A: SIGNOFF FAIL riverine_rmt (not signed off): 26 passed; failed: clocks; open: ir, slack, electrical;
          not applicable: frozen, antenna, rebuilt, record
          fail pending/*: nothing fails under the pending row riverine_rmt:clocks: remove the row
          error drop/VDD: power.sources: ['M7', 293.94, 10.0] lies on no wire of VDD
   run B: SIGNOFF OPEN riverine_rmt (not signed off): 27 passed; open: ir, slack, electrical; not applicable: frozen,
          antenna, rebuilt, record

Run A failed only on the pending row of the port-register skew, which now passes, and it could not judge the drop on
VDD: the floorplan of this build ends its last VDD strap at x = 291.408 um rather than 293.940 um, and the feed points
of ``signoff/riverine_rmt.power.toml`` were those of the earlier floorplan. The feed points were generated again from
this floorplan (``scripts/flow/power_sources.tcl``, which now also writes the table's header), the clocks row was
removed, and run B judged the same database.

The levels check passes now that the slice under the top is signed off. DRC ran on 294 of the die's 1,470 windows and
found no marker beyond the 16 rules that stock blocks break too (91,937 markers there, not judged). LVS traced the
GDS to every pin with no short and no open (30,814 nets). The bench, coverage (100% of 423 lines, 100% of 143
branches), mutants (28 of 30, the two known override-reset survivors; 20 of 20 in control), equivalence, RTL
comparison, gate-level bench, structure, crossings, placement, grid, routing, power (441.8 mW on the workload),
corners, parasitics, SDC, constraints, exceptions, macros, goals and the planted faults pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Top sign-off 2
     - Top sign-off 3
     - Limit
   * - slack, setup at SS (func)
     - -61.5 ps, 62 of 13,803 endpoints
     - -47.4 ps, 33 of 13,817 endpoints, 0.45 ns in all (``u_slice6/evt_subif_hit`` into ``u_counters.g_counter[6]``)
     - 0
   * - slack, hold at FF, SS, TT
     - -28.6 ps (208 endpoints, into the slices' ``cmd_data``), -, -13.2 ps
     - -14.4 ps (53 endpoints, scan hops between command buffer words), -8.9 ps (5), -2.1 ps (3)
     - 0
   * - clocks, skew at the port registers (SS)
     - 66.3 ps, 1 of 8 over
     - 35.9 ps, none over (``g_slice[7].u_buffer.cmd_data[22]``)
     - 47.2 ps
   * - clocks, clock-pin slew at typical
     - met
     - 56.5 ps
     - 60 ps
   * - electrical, slew at SS, TT, FF
     - 25, 4 and 1 pins over, worst 434.6 ps
     - 17, 5 and 2 pins over, worst 422.8 ps (``_25900_/B2``)
     - 320 ps
   * - ir, static drop VDD and VSS
     - 10.1%, 9.85%
     - 10.05% (70.3 mV at ``u_slice0``), 9.86% (69 mV at ``u_slice7``)
     - 2.0%
   * - synthesized cells, routed cell area
     - 19,775, 4,377.1 um2
     - 19,767, 4,369 um2
     - -

Causes of what stays open
-------------------------

Setup and hold are as the flow left them: this build has no timing ECO round at the top. The flow's own extraction
after routing read setup -10.0 ps and hold -14.4 ps with 17 slew and load misses; sign-off reads setup 37 ps worse. The worst setup path leaves ``u_slice6/evt_subif_hit`` through a BUFx3 that drives 37 fF (168 ps of
slew), into an INVx1 (161 ps) and six levels of OR gates of a 48-bit counter's carry detection. The hold misses are scan
hops between command buffer words that the flow's repair left at -9.4 ps (RSZ-0066). Both are for a timing ECO round at
the top.

The port-register skew passes in this build without a change: its chains end on flops 10.5, 7.9, 7.9 and 15.8 ps from
the tree's mean at the tree step. A step that moves each core_clk chain's end onto the flop nearest the tree's mean
(``flow/riverine_rmt/clock.tcl``) is written for the next build, so that this no longer rests on the placement. It
was run on this build's tree database in a scratch session (two chains moved, to 1.0 and 6.1 ps from the mean), not
yet in a flow run.

The static drop is analysed in record Flat IR 1: laid out flat the top reads 6.66% on VDD, and its M7 straps are the
main cause.

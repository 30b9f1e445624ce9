Top sign-off 2: the top rebuilt on the routed slice
===================================================

Runs: ``make signoff`` at commit 5fa753f (record Make signoff 1), which rebuilt the top of record Top route 3 and ran
``signoff run signoff/riverine_rmt.toml -j 14 --record`` on it, with the pending list of Top sign-off 1.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL riverine_rmt (not signed off): 23 passed; failed: macros, lvs; open: ir, slack, clocks, electrical,
   levels; not applicable: frozen, antenna, rebuilt, record

The run took 50 minutes at 14 cores, 49 of them in the DRC deck, which ran on 294 of the die's 1,470 windows and found
no marker beyond the 16 rules that stock blocks break too (94,543 markers there, not judged). The planted faults were
caught. Power on the workload reads 441.6 mW for the whole block, cell area 4,377.1 um2 (28,441 cells in the routed
netlist, the slices not counted).

LVS and the macro check failed only because their pending rows had nothing left to cover (``fail pending/*: nothing
fails under the pending row``): the top's database now carries the routed slice's abstract, and no top wire lies
inside a slice. Their rows are removed. The bench, coverage, mutants (the same two override-reset survivors as in record
Bench, coverage and mutants), equivalence, RTL comparison, gate-level bench, structure, crossings, placement, grid,
routing, power, corners, parasitics, SDC, constraints and exceptions pass. The output setup of ``scan_out[5]`` and the
clock-pin slew of the spare flops, both open in Top sign-off 1, pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Top sign-off 1
     - Top sign-off 2
     - Limit
   * - slack, setup at SS (func)
     - -46.1 ps, 28 of 13,779 endpoints
     - -61.5 ps, 62 of 13,803 endpoints, 1.30 ns in all (``u_slice6/evt_subif_miss`` through a counter's carry chain)
     - 0
   * - slack, output setup at SS (func)
     - -53.5 ps on ``scan_out[5]``
     - met
     - 0
   * - slack, hold at FF and TT
     - -18.4 ps (165 endpoints), -3.8 ps
     - -28.6 ps (208 endpoints, command buffer registers into the slices' ``cmd_data``), -13.2 ps (12)
     - 0
   * - clocks, skew at the port registers (SS)
     - 55.6 ps, 2 of 8 over
     - 66.3 ps, 1 of 8 over (``u_counters.g_counter[22].value[30]``, the last flop of a scan chain)
     - 47.2 ps
   * - clocks, clock-pin slew at typical
     - 71.7 ps on 3 spare flops
     - met
     - 60 ps
   * - electrical, slew at SS
     - 21 pins over, worst 443.4 ps
     - 25 pins over, worst 434.6 ps
     - 320 ps
   * - ir, static drop VDD and VSS
     - 33.0%, 13.6%
     - 10.1% (71 mV at ``u_slice0``'s supply pins), 9.85% (at ``u_slice7``)
     - 2.0%
   * - lvs
     - 5 shorts through the slices
     - clean (traced to the pins, slices not checked inside)
     - none
   * - macros
     - the slice's LEF differs on 12 layers
     - met
     - none
   * - drc
     - no marker beyond the stock classes on 294 windows
     - the same
     - none

Causes of what stays open
-------------------------

Setup and hold are as the flow left them, with no timing ECO round at the top in this build: the flow's final report
read setup -61.5 ps too (record Top route 3). The port-register skew comes from the chains' last flops, which the
stitching picks by location among the counters, and which the tree clocks 66 ps after the mean of the port registers.
The static drop now peaks at the slices' own supply pins rather than in the channels, so the M6 to M7 feed into the
slices comes next.

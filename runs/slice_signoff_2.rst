Slice sign-off 2: the rebuilt slice after its timing ECO
========================================================

Runs: ``signoff run signoff/rmt_slice.toml -j 4 --record`` on the slice of record Slice route 5 (flow files of commit
6973c38, the pending list of record Slice sign-off 1), and ``make sram-hold`` on its FF extraction. The run took
29 minutes while the top's clock tree and global route ran beside it.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL rmt_slice (not signed off): 23 passed; failed: ir, clocks, electrical; open: slack;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

ir, clocks and electrical failed only because their pending rows had nothing left to cover
(``fail pending/*: nothing fails under the pending row``): every item under them passed, and the rows are removed.
Setup at SS stays open. Everything else passed: equivalence, RTL comparison, crossings, gate-level bench, bench,
coverage, mutants, DRC (0 markers beyond the stock classes), LVS, routing (0 router violations), placement, grid, macros,
power, corners, parasitics, SDC, constraints and exceptions.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice sign-off 1
     - Slice sign-off 2
     - Limit
   * - setup at SS (func)
     - -77.6 ps, 51 endpoints, 1.73 ns in all
     - -56.4 ps, 39 of 8,922 endpoints, 0.75 ns in all
     - 0
   * - hold at FF
     - -4.8 ps
     - +6.9 ps
     - 0
   * - clock-pin slew at typical
     - 104.9 ps, 79 pins over
     - 53.3 ps (a spare flop), none over
     - 60 ps
   * - skew at the port registers (SS)
     - 44.4 ps
     - 24.7 ps
     - 47.2 ps
   * - clock latency (SS), skew
     - 246 ps, 105.6 ps
     - 257.3 ps, 96.6 ps
     - -
   * - data slew at SS
     - 77 pins over, worst 355.9 ps
     - none over, worst 313.2 ps
     - 320 ps
   * - static drop, VDD and VSS
     - 1.60% (VDD)
     - 0.987% (6.91 mV at ``clkbuf_0_core_clk_regs``), 0.806%
     - 1.0%
   * - utilization, cells, cell area
     - 54.5%, 21,280, 3,241.6 um2
     - 54.8%, 21,228, 3,276.7 um2
     - 54%
   * - power (workload)
     - 53.5 mW
     - 53.8 mW, of which the macros 42.9 mW
     - -

The clock-pin slew and the drop at the 64x28 macro are gone with the clone span limit and the macro's own grid.
The drop now peaks in the logic at the root of the register tree, 0.013 points under the limit.
The worst setup path is the read-back path, as before: ``u_command.read_index_q[4]`` to ``u_command.rsp_data[52]``.

SRAM clocks (R5)
----------------

``make sram-hold`` (``scripts/flow/sram_hold.tcl`` on sign-off's FF extraction, mode func):

.. list-table::
   :header-rows: 1

   * - Macro
     - Inputs
     - Worst hold at FF (ps)
     - Clock lead over the mean of its launching registers (ps)
   * - ``u_default_table``
     - 36
     - +87.9
     - 60.6
   * - ``u_mac_way0``
     - 74
     - +51.3
     - 37.1
   * - ``u_mac_way1``
     - 74
     - +67.2
     - 36.7
   * - ``u_subif_way0``
     - 74
     - +23.9
     - 28.7
   * - ``u_subif_way1``
     - 74
     - +48.6
     - 56.1
   * - ``u_subif_way2``
     - 74
     - +66.2
     - 59.7
   * - ``u_subif_way3``
     - 74
     - +45.2
     - 57.1

Every SRAM input meets hold at FF. At the tree every macro was within 3 ps of its 25 ps target over the registers that
drive it directly (record Slice route 5), but measured here over every register in each macro's fan-in, on the routed
and repaired slice, the leads are 28.7 to 60.6 ps: only ``u_subif_way0`` is inside the planned 20 to 30 ps.

Own scripts on the routed slice
-------------------------------

``make check-scan-rmt_slice check-slvt-rmt_slice check-spares-rmt_slice CHECKS_STAGE=final`` and
``make check-floorplan FLOORPLAN_STAGE=final CHECK_ROUTED=1``: all pass. Six chains of 671 or 672 flops shifted;
SLVT 8.1% (1,718 of 21,228 cells); spares 3.45% of cell area (102 flops, 816 gates), worst point 21.6 um from a spare
flop and 19.6 um from a spare gate; utilization 54.8%, core 282.26 x 49.41 um.

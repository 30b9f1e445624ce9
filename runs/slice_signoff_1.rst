Slice sign-off 1: the first routed slice
========================================

Runs: ``make rmt_slice-final`` (8 threads) from the global route of Slice global route 4, then
``signoff run signoff/rmt_slice.toml -j 6 --record`` on the result, at commit 606ce85 (the flow files of that commit;
the pending list was brought up to date after the run). The whole run took 22 minutes.

Detailed routing took 48 minutes and ended with no violation (9,490 after the first pass, 1,763 after the second).
Fill, the final report and the GDS took 5 minutes more.

A first whole run on the same layout could not read its netlist:

.. code-block:: text

   ERROR: Cannot add cell `\tie_spare_band0_0' because a signal with the same name was already created

The spare clusters name each tie net after its tie cell, and Verilog has one name space for both. The final stage of
each level now renames such nets before it writes the database and netlist (``flow/common/names.tcl``, 102 nets in the
slice), and the run was repeated.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL rmt_slice (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, placement,
   macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, record;
   open: ir, slack, clocks, electrical

Every check under "failed" failed only because its pending row had nothing left to cover
(``fail pending/*: nothing fails under the pending row``). Those rows are removed, so the same layout now reads OPEN.
Equivalence, RTL comparison, crossings, gate-level simulation of the bench, DRC (0 markers beyond the stock classes),
LVS, routing (0 router violations), placement, grid and macros passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - slack, setup at SS (func)
     - -77.6 ps, 51 of 8,818 endpoints, 1.73 ns in all
     - 0
   * - slack, hold at FF
     - -4.8 ps, 3 endpoints (``in_header`` into ``r1_header``)
     - 0
   * - clocks, clock-pin slew at typical
     - 104.9 ps on 79 of 4,133 pins
     - 60 ps
   * - clocks, skew at the port registers
     - 44.4 ps
     - 47.2 ps (5% of the period)
   * - electrical, slew at SS
     - 77 pins over, worst 355.9 ps
     - 320 ps
   * - ir, static drop on VDD
     - 1.60% (11.2 mV) at the 64x28 macro
     - 1.0%
   * - utilization
     - 54.5%
     - 54%
   * - cells placed, cell area
     - 21,280, 3,241.6 um2
     -
   * - power (workload)
     - 53.5 mW, of which the macros 42.9 mW
     -

The worst setup path runs from ``u_command.read_index_q[4]`` through the read-back multiplexer to
``u_command.rsp_data[43]``. Its select fans out to 64 and 44 loads with 99 ps and 45 ps of wire, and the launching
register is clocked 30 ps after the capturing one. At global route the same slice had +6.0 ps, so the loss comes with
the detailed wires, which the flow does not repair. The clock-pin slew comes from clones of the ``r2`` stage gate whose
registers spread over up to 44 x 32 um. The drop on VDD is worst at the 64x28 macro on the north edge: sign-off's voltage table puts that macro's supply
terminal at 0.6888 V, while the next worst node anywhere reads 0.6940 V (0.86%). The macro's current enters M4 supply
bars 0.096 um wide, and the M5 straps at a 5.4 um pitch cross its 14.6 um width only three times, so a denser macro
grid over it is the fix to try.

SRAM clocks
-----------

``scripts/flow/sram_hold.tcl`` on sign-off's FF extraction (mode func):

.. list-table::
   :header-rows: 1

   * - Macro
     - Inputs
     - Worst hold at FF (ps)
     - Clock lead over the mean of its launching registers (ps)
   * - ``u_default_table``
     - 36
     - +68.9
     - 45.1
   * - ``u_mac_way0``
     - 74
     - +29.4
     - 13.9
   * - ``u_mac_way1``
     - 74
     - +30.2
     - 13.2
   * - ``u_subif_way0``
     - 74
     - +45.3
     - 35.5
   * - ``u_subif_way1``
     - 74
     - +68.1
     - 49.5
   * - ``u_subif_way2``
     - 74
     - +35.9
     - 44.0
   * - ``u_subif_way3``
     - 74
     - +36.1
     - 43.6

Every SRAM input meets hold at FF. The leads are measured here over every register in the fan-in of each macro, and
the tree stage aimed at 25 ps over the mean of the registers that drive the macro's inputs directly, before the hold
buffers and routing. None of the seven leads measured this way lies within the planned 20 to 30 ps.

Not run: a timing ECO after routing, which the setup, hold and slew misses call for.

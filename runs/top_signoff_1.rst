Top sign-off 1: the first routed top
====================================

Runs: ``make riverine_rmt-final`` (12 threads) at commit 6973c38 with the views of the slice of Slice sign-off 2, then
``signoff run signoff/riverine_rmt.toml -j 8 --record`` on the result with the pending list of the previous session,
the top's own scripts on the final database, and ``signoff run ... --only structure,crossings --out
build/signoff_top_cross`` after the configuration gained the entries below.

Layout
------

Clock tree and global route: record Top clock tree 2.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - detailed route (12 threads)
     - 77 min; violations after each pass 9,239, 1,107, 727, 66, 6, 6, 0 (first pass 26 min, against 45 min at 10 threads in Top clock tree and global route 1)
   * - eco stage (``ECO_ROUNDS`` 0)
     - extraction only: setup +3.9 ps (SS), hold -25.6 ps (FF, TNS -1,192.8 ps), 21 slew and load misses
   * - final report (flow constraints)
     - setup -68.1 ps at the slow corner, hold -18.4 ps at the fast corner
   * - whole make from the views to GDS
     - 123 min

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL riverine_rmt (not signed off): 7 passed; failed: gatesim, equiv, rtl, placement, grid, routing,
   antenna, power, drc, corners, parasitics, sdc, constrained, exceptions, faults, record; open: structure, crossings,
   macros, ir, lvs, slack, clocks, electrical, levels; not applicable: frozen, rebuilt

The run took 67 minutes at 8 cores, 66 of them in the DRC deck, which ran on 294 of the die's 1,470 windows and found
no marker beyond the 17 rules that stock blocks break too (93,947 markers there, not judged). The planted faults were
caught. Power on the workload reads 441.6 mW for the whole block.

Every check named under "failed" below, except where a figure is given, failed only because its pending row had nothing
left to cover (``fail pending/*: nothing fails under the pending row``): gate-level bench, equivalence, RTL comparison,
placement, grid, routing, antenna, power, DRC, corners, parasitics, SDC, constraints, exceptions, faults and record
pass on the top, and their rows are removed. Bench, coverage, mutants (the same two override-reset survivors as in record Bench, coverage
and mutants), size and design passed outright.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - slack, setup at SS (func)
     - -46.1 ps, 28 of 13,779 endpoints, 0.34 ns in all (``u_slice0/evt_mac_miss`` into the hit and miss counters)
     - 0
   * - slack, output setup at SS (func)
     - -53.5 ps on ``scan_out[5]`` against the 30% budget of scan ports in func
     - 0
   * - slack, hold at FF and TT
     - -18.4 ps (165 endpoints, scan hops between the command buffers), -3.8 ps (1)
     - 0
   * - clocks, skew at the port registers
     - 55.6 ps (SS), 50.9 (TT), 47.6 (FF): 2 of 8 port registers over, ``u_counters.g_counter[28]``
     - 47.2 ps
   * - clocks, clock-pin slew at typical
     - 71.7 ps on 3 of 5,680 pins (spare flops in the band)
     - 60 ps
   * - electrical, slew at SS
     - 21 pins over, worst 443.4 ps
     - 320 ps
   * - ir, static drop
     - VDD 33.0% (231 mV at ``clkbuf_4_0__f_core_clk_regs``, on one M1 rail at y = 172 um), VSS 13.6%
     - 2.0%
   * - lvs
     - 5 shorts, each through the inside of a slice
     - none
   * - macros
     - the slice's LEF differs from the one in the top's database on 12 layers
     - none
   * - structure
     - ``ahb_htrans[0]`` unread
     - none unlisted
   * - crossings
     - 2,665 crossings with no entry
     - none unlisted

Causes read so far
------------------

- macros and lvs: the top's database was made at its synthesis stage with the placed slice's abstract, whose
  obstructions end at 50.513 um from the slice's edge, where the routed slice's end at 51.431 um (die 51.57 um). The
  top's DEF has 683 to 1,455 wire segments on M1 to M6 per slice inside the slice outline, in that strip. The flow now
  builds the top's database from the routed slice's abstract (Makefile, commit after this record); the top must be
  rebuilt from that stage.
- structure: the AHB-Lite subordinate starts a transfer on ``ahb_htrans[1]`` alone (interface specification, section
  AHB-Lite transfers), so ``ahb_htrans[0]`` is unread by design; the configuration lists it under ``[[allow]]``.
- crossings: the configuration listed only the reset. It now lists the synchronizers (Gray pointers, flush handshake,
  request and acknowledge toggles, core-ready flag, each slice's ``init_done``) and, as qualified data, the request
  fields, the response register and the command buffer words (plan, section Crossings). The ``--only structure,crossings``
  run then passed every item of both but the stale pending row (7 of 8 each).
- slack, electrical: the top had no timing ECO (``ECO_ROUNDS`` 0). A trial of one round on a copy of the routed top
  (6 threads) read setup +3.9 ps and hold -25.6 ps before repair and inserted 215 cells (12 of them hold buffers, the
  rest for slew); it was stopped after the first pass of its detailed route (9,218 violations) to free memory for
  flat timing, so it gives no figure after routing.
- ir: not analysed beyond the location of the worst node; the worst terminals lie along one M1 rail in the top strip.

Own scripts on the routed top
-----------------------------

``make check-scan-riverine_rmt check-slvt-riverine_rmt check-spares-riverine_rmt check-outline CHECKS_STAGE=final``: all
pass. 57 chains of 582 to 672 flops shifted; SLVT 5.6% (1,573 of 28,278 cells); spares 3.49% of cell area (137 flops,
1,096 gates), worst point 20.7 um from a spare flop and 19.9 um from a spare gate; aspect 1.635, widest channel 5.41 um.

Slice route 5: the slice rebuilt with clone spans, the 64x28 grid and a setup margin
====================================================================================

Runs: ``make rmt_slice-floorplan``, then ``make NUM_CORES=8 rmt_slice-route`` (8 threads) at commit 5430a67, from the
synthesized slice of the RTL freeze. The spare tie nets' new names, the 64x28 macro's own grid, the clone span limit,
the rebuilt delay chain and the setup margin of 25 ps were all new in this run. The first attempt stopped in the
clock script on a method name; the second ran through.

Floorplan
---------

The 64x28 macro's grid put 14 M5 stripes of each supply across it (pitch 1.08 um), with 112 M4-M5 vias for each net and
14 (VDD) and 28 (VSS) M5-M6 vias, in place of the three core straps that crossed it before. The core straps stop at its
2 um halo.

Clock tree (10 min 59 s)
------------------------

- 56 clock gates resized to ICGx4, with 324 clones (at most 20 registers and 24 um of width plus height each).
- Delay chain ahead of the ungated register tree, mean arrival of the ungated registers less that of the gated ones
  (mean of SS and FF): none -40.1 ps, one buffer -29.0 to -18.0 ps, two buffers -8.1 to +0.6 ps, three +11.5 to
  +20.0 ps. Kept: two buffers, the last a BUFx4 (+0.6 ps), where the tree builder had two BUFx24 (-1.5 ps).
- SRAM clock buffers: every macro within 3 ps of its target at FF (117.7 to 125.0 ps).
- Repair: setup to +21.7 ps against the margin of 25 (placement parasitics), hold to +10.0 ps with 2,612 buffers
  (area +2.6%), most of them on scan hops.

Global route (9 min 2 s)
------------------------

No overflow after the router's extra iterations. Usage M2 40.4%, M3 33.7%, M4 41.7%, M5 12.0%, M6 41.0%.
Repair added 53 buffers for slew and load and 363 hold buffers. Worst setup slack +14.6 ps, total negative slack 0.

Detailed route (49 min 17 s, 8 threads, 16.7 GB)
------------------------------------------------

Violations after each pass: 9,889, 1,985, 1,708, 67, 7, 7, 0. The stage took 70 min in all.

Timing ECO (stage ``eco``, 8 threads)
-------------------------------------

``make rmt_slice-final`` at commit 6973c38 ran the eco stage and the final stage. Extraction (its own session), then
the figures the resizer read on the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After one round
   * - setup WNS, TNS (SS)
     - -75.1 ps, -1,530.6 ps
     - -56.4 ps, -750.5 ps
   * - hold WNS, TNS (FF)
     - -8.1 ps, -61.7 ps
     - +6.9 ps, 0
   * - slew and load misses
     - 53
     - 0

Repair inserted 7 buffers on 5 nets for slew, resized 34 cells, swapped pins on 4 and inserted 2 buffers for setup
(57 endpoints), and inserted 223 hold buffers (224 endpoints): 232 cells added and 32 resized, 589 nets with changed
pins. Every signal net was then routed again along its guides: violations after each pass 9,731, 1,984, 1,734, 51, 7,
6, 6, 0. The final report reads the same -56.4 ps (TNS -750.5 ps). The whole make took 57 min.

The worst path is still the read-back path (``u_command.read_index_q[4]`` to ``u_command.rsp_data[6]``). Before the
ECO it read -75.1 ps from the extraction and +43.0 ps from the global-route estimate of the same database: 118.6 ps more
data-path delay, most of it on x1 cells of the read-back mux driving 10 to 19 fF, whose wire capacitance the extraction
puts 25 to 35% above the estimate.

Make signoff 3: the first build from a clean checkout
=====================================================

Runs: ``make signoff NUM_CORES=14`` at commit 8ac68bc, started at 09:44 in a checkout whose build folder was empty, and
ended after 171 minutes (10,269 s, exit status 2). Every stage of both levels ran, from synthesis to GDS. An earlier
start of the same command at commit c57d628 was cut off when its machine stopped, and left no results.

.. code-block:: text

   signoff: PASS rmt_slice-flow (2196 s)
   signoff: PASS riverine_rmt-flow (5474 s)
   signoff: FAIL rmt_slice (872 s)      SIGNOFF FAIL rmt_slice: 26 passed; failed: electrical
   signoff: FAIL riverine_rmt (998 s)   SIGNOFF FAIL riverine_rmt: 25 passed; failed: clocks, levels;
                                        open: ir, slack, electrical
   signoff: PASS checks (560 s)
   signoff: PASS checks-fails (49 s)
   signoff: FAIL floorplan (2 s)        FAIL chain 0 does not reach scan_out[0]; FAIL 321 scan flops are on no chain
   signoff: PASS xprop (1 s)
   signoff: FAIL flat-timing (351 s)    FLAT FAIL: func fast: setup 178.0 ps, hold -10.6 ps
   signoff: PASS flat-timing-fails (150 s)
   signoff: PASS flat-timing-fails-annotation (91 s)
   signoff: FAIL flat-ir (270 s)        analysis of VDD stopped: PSM-0069; VSS 5.989% (slices), 4.790% (top)
   signoff: PASS flat-ir-fails (127 s)

Slice (sized with the measured cell growth): routed utilization 53.6% (own floorplan check), setup +21.8 ps at SS,
hold +8.6 ps at FF, 53.6 mW. Its one failure is slew: 17 pins over 320 ps, worst 339.1 ps at FF, all on one scan-enable
net (``net4531``, a BUFx10 driving 40 loads over 82 um of M2 and M3 at the masked entries). The timing ECO's
``repair_design`` estimates that net from the global route and reads 240.0 ps at ``place4529/A``, where the extracted
wires give 282.5 ps, so it does not repair it; the ECO's own count on the extraction left 24 slew and load misses.

Top: setup -4.4 ps at SS on one output (``u_slice0/scan_out[4]`` to ``scan_out[4]``), hold -10.6 ps at FF on 2 of
13,734 endpoints (scan hop ``g_slice[6].u_buffer.g_word[3].word[26]`` to ``g_slice[7].u_buffer.g_word[0].word[42]``),
slew 338.3 ps on 3 pins, VSS drop 9.20%; VDD's drop was not analysed, since one feed point on M7 (291.408, 10.0) lies
on no wire of the grid built on the resized slice. Every clock check passes now, so the pending row of the hclk
clock-pin slew has nothing left to cover (``clocks`` fails for that reason alone); ``levels`` fails because the slice's
report says FAIL.

Flat timing: func FF hold -10.6 ps, the same figure and endpoint class as the top's own run (difference 0.0 ps); the
slices' input registers, 11 to 25 ps worse flat in Top sign-off 4, no longer miss after the top's added hold margin at
the slices' clock pins. Setup flat +15.3 ps at SS.

The own floorplan check on the routed slice fails on its scan chain tracing (chain 0 does not reach ``scan_out[0]``,
321 flops on no chain), while the scan shift simulation through every chain in ``checks`` passes: not analysed in this
session, listed as a miss. The flat IR check stopped on VDD for the same feed point as the top's sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - slice, synthesis to GDS and views (14 threads)
     - 37
   * - top, synthesis to GDS (12 threads)
     - 91
   * - slice sign-off beside the top's flow (3 cores)
     - 15
   * - top sign-off (14 cores)
     - 17
   * - own scripts
     - 26

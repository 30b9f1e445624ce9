Flat IR 1: the top's static drop with the slices laid out flat
==============================================================

Runs: ``scripts/checks/flat_ir.tcl`` (``make flat-ir``) on the top's database of Top sign-off 3 with the slice of Slice
sign-off 4 copied into each of its eight places, the top's instance power of Top sign-off 3, the slice's of Slice
sign-off 4 plus the specification's 3.5 mW and 1.0 mW for each SRAM, and the feed points of the top's power
configuration (336 per rail). One thread, 12 minutes for both nets. The what-if rows ran the same script on the top of
Top sign-off 2 (the same grid; the as-built figures differ by less than 0.01 point) with a case script that changes
the copied database before the analysis; they are estimates for the next grid, not layouts.

Cause
-----

The top's sign-off run reads 9.86% of drop on VSS at the slices' supply pins (Top sign-off 3). The analysis draws a
hardened block's whole power (53.8 mW a slice) at the centre of each of its pin shapes, so each slice pulls 77 mA
through nine points in one column at x = 147.6 um, and the two M7 straps beside that column carry it. The real slice
draws its current where its cells and SRAMs stand, so the flat analysis copies the slice's cells, SRAMs and supply
wires into the top and feeds the same points.

Flat, the drop is lower but still far over the budget: 6.66% on VDD and 6.05% on VSS, against 3% for the slices'
cells (both levels' drops add there) and 2% for the top's own. The mean drop is 11.2 mV (1.6%).

.. code-block:: text

   flat ir: VDD worst drop in the slices' cells 46.59 mV (6.656%) at u_slice6/clkbuf_1_1_0_core_clk_regs at (188.2140, 93.1860)
   flat ir: VDD worst drop in the top's cells 29.45 mV (4.207%) at FILLER_3_2202 at (120.0420, 1.3500)
   flat ir: VSS worst drop in the slices' cells 42.33 mV (6.047%) at u_slice0/u_default_table.u_sram.u_macro at (113.7730, 472.9920)
   flat ir: VSS worst drop in the top's cells 33.22 mV (4.746%) at FILLER_1783_2202 at (120.0420, 482.2200)
   FLAT IR FAIL: VDD drops 6.656% in the slices' cells, over 3.0%; VDD drops 4.207% in the top's cells, over 2.0%; ...

The SRAMs draw 43 of each slice's 53.8 mW (2.98 mW from the fakeram view and 3.5 mW from the specification for each
256x64 macro, 2.98 mW and 1.0 mW for the 64x28 macro), all in the east half, so the drop follows the macro columns.
Each M7 strap is 0.544 um wide (the deck allows at most 0.64 um, rule M7.W.2), one per rail every 10.8 um, and is fed
every 40 um along its length. Making M7 ideal in the analysis takes VDD from 6.66% to 1.94%, so the M7 straps carry
most of the drop. With ideal M7 the worst place is the 64x28 macro, 6 um tall and drawing 5.7 mA, which only one M6
strap pair of the slice crosses. The slice's own run feeds its M6 pins as ideal supplies and does not see this (0.938%,
Slice sign-off 4).

.. list-table:: VDD, worst drop in percent of 0.7 V
   :header-rows: 1

   * - Case
     - Slices' cells
     - Top's cells
   * - sign-off run of the top (lumped slices, Top sign-off 2)
     - 10.14 (at the pins)
     - 5.6
   * - flat, as built (Top sign-off 3)
     - 6.66
     - 4.21
   * - flat, M7 at a third of its resistance
     - 4.22
     - 2.28
   * - flat, a second M7 strap per rail halfway (5.4 um pitch), with its feed points
     - 4.50
     - 2.91
   * - flat, three M7 straps per rail in 10.8 um (3.6 um pitch), with their feed points
     - 3.64
     - 2.33
   * - flat, four M7 straps per rail in 10.8 um (2.7 um pitch), with their feed points
     - 3.15
     - 1.95
   * - flat, feed points every 5 um along the present M7 straps
     - 3.04
     - 0.91
   * - flat, ideal M7
     - 1.94
     - 0.54
   * - flat, ideal M6 and V6
     - 4.63
     - 2.59

The worst place in the denser-strap rows is the 64x28 macro of u_slice7 at the die's south edge, and the worst top cell
sits in the south margin below it.

Next
----

At a 2.7 um pitch the top's own cells meet 2.0% on VDD (1.95%) and the slices' cells miss 3.0% only at the 64x28
macro of u_slice7 at the die's south edge (3.15%). On VSS the same grid reads 2.90% in the slices' cells and 2.14% in
the top's, in the north margin above u_slice0's 64x28 macro. Such a grid gives about half of M7 to the supply, where
the top also routes its signals to the far slices, so it is to be judged at the top's global route. The slice needs
more M6 over its 64x28 macro as well. Neither fits this build, whose top was already placed. The lumped analysis of
the sign-off run will read higher than the flat one on any grid, because it draws each slice at one column of points.

``make flat-ir`` on the build of Make signoff 2 gave the same figures as above. The check is seen to fail on a bad
input: with the V6 vias over u_slice0 removed (``tests/cases/checks_flat_ir_slice_unjoined.tcl``, ``make
flat-ir-fails``), the analysis stops with PSM-0069 and the check fails.

.. code-block:: text

   case: 494 M6 to M7 vias removed over u_slice0
   [ERROR PSM-0069] Check connectivity failed on VDD.
   FLAT IR FAIL: analysis of VDD stopped: PSM-0069

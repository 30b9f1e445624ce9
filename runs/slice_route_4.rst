Slice global route 4: the band after the clock tree
===================================================

Runs: ``make rmt_slice-grt`` (8 threads) four times on the working tree between commits 28bc6a1 and 5483ea8, from the
slice with its clock tree, spare cells and hold repair.

Cause
-----

The placed slice had routed globally with no overflow (Slice global route 3). After the tree the first run ended with
an overflow of 8, all of it horizontal and in the band under the macros, at the joint of subinterface ways 1 and 2:

.. code-block:: text

   M2              265953        117268           44.09%             1 /  0 /  4
   M4              273834        117193           42.80%             1 /  0 /  3
   M6              240111        105383           43.89%             1 /  0 /  1
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 17%
   [ERROR GRT-0116] Global routing finished with congestion.

Below M6 the band is the only way past the row of macros, and it carries the command data, the read data of the
ways and the stage enables. The band is held to a low placement density, but one spare cluster of six units (72
cells) stood in it at x = 160 um. The band then held 8.5 um2 of cells in 26 x 8.4 um around the hot spot, so the
overflow is wire demand, not pin access.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Result
   * - 1
     - none
     - 8 (M2 4, M4 3, M6 1)
     - stopped, GRT-0116
   * - 2
     - band spare clusters of one unit each, the other clusters larger (spares stay 3.94% of the placed cell area)
     - 24 (M4 9, M5 13, M6 2)
     - stopped; the hot spot moved to x = 163 um, the joint itself
   * - 3
     - and a region adjustment of 10% over the band on M2, M4 and M6
     - 14
     - stopped; a region adjustment adds to the layer's derating, so the band lost capacity
   * - 4
     - region adjustment removed, M2, M4 and M6 derated by 20% in place of the platform's 25%
     - 0 after 3 extra iterations
     - passed

Run 2 placed and clocked the slice again, which changed the hold buffers (2,853 against 2,290) and the tree; its
overflow shows that the spare cluster was not the whole cause. The derating of run 4 applies to the whole slice,
because the router has no way to give one region more capacity than the layer's setting.

Figures of run 4
----------------

Setup after the repair at global route: +6.0 ps (worst endpoint at the scan enable of ``u_default_table.r3_vrf[1]``, a
path that neither sign-off mode times, since ``scan_en`` is constant in both). Hold: 296 endpoints repaired with 606
further hold buffers. The stage took 13.5 minutes, 8 of them in timing repair.

.. image:: slice_route_4_congestion.png
   :width: 700

Congestion of run 4 (``make report-route-rmt_slice``, the global route repeated on the stage's database with the
stage's settings): the west zone with the masked entries and the band under the first three subinterface ways are the
most used. North is up, the macros' pin channels face each other in pairs.

Open: the flow constraints of the slice still time ``scan_en`` into the scan flops' SE pins, which costs repair effort
for paths that do not exist in either mode. The top's clock-tree hook sets that false path. For the slice it needs a new
synthesis and placement and is left for the next full run.

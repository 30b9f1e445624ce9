Top placement with the chains turned south and M8 closed
========================================================

Run: ``make riverine_rmt-place`` from the working tree on commit 7f6adf9, 6 threads, after the fixes of the previous top placement record. The placement report and a global route with the flow's own settings (50 rounds) followed on the same database.
The slice was taken as its abstract of 251.91 x 51.57 um, so every figure here rests on that abstract.

Two changes separate this run from the first. Each scan chain now runs north through the west half of its column and back south through the east half, so its last flop lies beside the scan ports on the south edge.
The top's ``fastroute.tcl`` gives the router M8, closed over the whole die by a routing obstruction, and is read at the floorplan, so placement and every later stage see the same routing model.

The chains keep their lengths (582 or 583 flops on ``core_clk``, 642 or 643 on ``hclk``), and each ends on a command register of slice 7 or on a counter bit.
A trace of the placed database from ``scan_in[56:48]`` to ``scan_out[56:48]`` finds every flop of each chain on one clock, and no chain ending on a synchronizer's first stage.

.. code-block:: text

   worst slack max -34.5
   tns max -50.8
   worst slack min 7.5
   cells 23700, cell area 3719.3 um2, SLVT 6.0%

   u_read_return.response_data[37]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  891.98  926.50  -34.52 (VIOLATED)
   u_read_return.response_data[34]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  890.78  899.62   -8.83 (VIOLATED)
   u_read_return.response_data[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  891.81  896.97   -5.16 (VIOLATED)
   u_read_return.response_data[43]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  891.58  893.91   -2.34 (VIOLATED)

Slack is at SS with ideal clocks and placement parasitics, and hold at FF before any repair.
A rebuild from the floorplan after edits to the comments of both scripts gave the same figures and chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - This run
   * - ``core_clk`` WNS (ps)
     - -334.2
     - -34.5
   * - ``core_clk`` TNS (ps)
     - -484.1
     - -50.8
   * - ``hclk`` WNS (ps)
     - +93.4
     - +60.0
   * - ``hclk`` TNS (ps)
     - 0
     - 0
   * - worst hold (ps)
     - -6.0
     - +7.5
   * - cells
     - 23,742
     - 23,700
   * - global-route overflow (10 rounds)
     - 144,100 (88 with M8 closed)
     - 0
   * - global-route wire length (um)
     - 487,343
     - 361,628

The four misses are the read-response multiplexer, which selects one of eight slices' ``rsp_data`` from its ``select_slice`` register with a fanout of 21 and then of 18.
The response pins of slices 0 and 7 lie about 180 um from the strip, so the path carries long wires. It has not been repaired yet, because timing repair follows the clock tree.

The global route with the flow's settings and 50 rounds also left no overflow (M7 at 19.9% of its derated capacity, M8 unused, 358,721 um).
Detailed routing was not started, so the absence of wires on M8 and the router's DRC count are unchecked.

.. image:: top_place.png

Top placement with scan, and the M7 overflow
============================================

Run: ``make riverine_rmt-place`` from the working tree on commit 7f6adf9, 6 threads, then the placement report (``scripts/flow/report_place.tcl``) twice on the same placement, once with the platform's global-route settings and once with the top's own.
The slice was taken as its abstract of 251.91 x 51.57 um, so every figure here rests on that abstract.

Synthesis keeps ``-noabc``. It gives 19,775 cells (5,543 flops), against 20,106 with Yosys's generic ABC pass and 22,644 with the ABC area script.
The stock adder map would give 18,648 cells, but it brings in HAxp5, which the flow does not use. The count stands against the specification's estimate of 13,000.
The block is 262.71 x 482.76 um (1.84 high to 1 wide).

The top's flops are swapped to SDFH cells after the floorplan and stitched during global placement by clock domain:

.. list-table::
   :header-rows: 1

   * - Ports
     - Domain
     - Flops per chain
   * - ``scan_in[51:48]``
     - ``core_clk``
     - 582, 582, 582, 583
   * - ``scan_in[56:52]``
     - ``hclk``
     - 642, 643, 643, 643, 643

No chain ends on a synchronizer's first stage. A trace of the placed database from each port confirms the chains, and each of ``scan_in[47:0]`` reaches its slice pin through buffers only.

Timing
------

.. code-block:: text

   worst slack max -334.2
   tns max -484.1
   worst slack min -6.0
   cells 23742, cell area 3722.9 um2, SLVT 6.0%

   scan_out[48] (output)                 632.00  966.19 -334.19 (VIOLATED)
   scan_out[49] (output)                 632.00  779.36 -147.36 (VIOLATED)
   u_read_return.response_data[34]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  891.06  893.65   -2.59 (VIOLATED)

The chains were walked band by band from south to north, so two ``core_clk`` chains ended on command registers beside slice 0, 480 um from their ports on the south edge.
Each chain now runs north through the west half of its column and back south through the east half, so that both ends lie near the south edge.
Apart from those two ports, ``core_clk`` misses by 2.6 ps on the read-response register, and ``hclk`` has 93 ps to spare.

Global route
------------

The trial global route overflowed by 144,100, on M3 (118,047) and M5 (26,053), while M7 carried 1.8% of its capacity.
The overflowing edges lie over the slices, with a capacity of 0 and a usage of 1:

.. code-block:: text

   violation type: Vertical congestion
   	srcs: net:net6720
   	comment: capacity:0 usage:1 overflow:1

The top's maximum routing layer is M7 and the layer adjustment is the platform's 0.25, as intended.
The M7 supply straps take about 10% of the M7 tracks. The slice's pins sit on M4 and M5 along its top-facing edge.
The slice abstract obstructs M1 to M6 over its whole area, and the router then leaves M7 over the slices without capacity too.
Probes of the router's resource count on this placement show the cause:

.. list-table::
   :header-rows: 1

   * - Probe
     - M7 resources
   * - as placed
     - 585,845
   * - slices removed
     - 3,069,040
   * - slice abstract without its M6 obstruction
     - 3,069,040
   * - supply straps removed
     - 678,065
   * - routing layers up to M8, M8 closed by a routing obstruction
     - 1,641,230

With M7 as its top layer, the router counts no M7 capacity over a block whose obstructions fill M2 to M6. Without the M6 obstruction, or with M8 in its range, it does.
The slice's M6 obstruction is real (the header bus and the supply pins run there), so the abstract stays as it is.
Instead the top gives the router one layer more than it routes on, and closes that layer (M8) over the whole die with a routing obstruction, because the chip above owns M8 and M9.
The top's own ``fastroute.tcl`` does this, and ``MAX_ROUTING_LAYER`` stays M7.

.. list-table::
   :header-rows: 1

   * - Global route (10 rounds)
     - M3
     - M5
     - M7
     - Total overflow
     - Wire length (um)
   * - platform settings
     - 118,047
     - 26,053
     - 0
     - 144,100
     - 487,343
   * - M8 closed above M7
     - 0
     - 0
     - 88
     - 88
     - 367,283

The remaining 88 lie on M7 over slice 3, above the strip at x = 120 to 140 um, where the command and response nets of slices 0 to 2 climb to M7 beside the slices' pin cluster.
M7 over the slices keeps only about half its tracks in the router's count even with M8 open to it, for a reason not yet found.
Detailed routing was not started, and no signal wire on M8 has been checked for, because no database was routed.

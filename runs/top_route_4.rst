Top route 4: closer M7 straps against the top's vertical wires
==============================================================

Runs: the top's flow from its floorplan to global route (``make riverine_rmt-grt``, 12 threads) at commits b0fe486,
db0c5ea and 3d34595, and at 3 threads in a second checkout (commit db0c5ea with the pitch changed) for the 3.6 um and 5.4 um grids, each on the slice of Slice sign-off 4
(ECO and final stages rebuilt at commit a7b57d3). None of the closer grids went on to detailed routing.

The flat analysis of Flat IR 1 and Flat IR 2 asked for M7 straps three to four times closer than one pair every
10.8 um. Over the slices M7 is also the only layer on which the top's wires reach slices 0 to 2 and 5 to 7, so each
grid was judged at the global route.

.. list-table:: overflowed gcells reported during the global route's extra iterations
   :header-rows: 1

   * - M7 straps of each rail
     - after 5
     - after 10
     - after 15
     - after 20
     - end
   * - every 2.7 um, every 1.6 um from 101.4 to 123.8 um
     - 10,004
     - 6,245
     - 2,384
     - 1,074
     - stopped
   * - every 2.7 um
     - 10,000
     - 3,966
     - 1,465
     - 764
     - stopped
   * - every 2.7 um, M7 derated by 10% in place of 25%
     - 10,000
     - 4,500
     - 905
     - -
     - stopped
   * - every 3.6 um (3 threads)
     - 4,860
     - 540
     - -
     - -
     - no overflow
   * - every 5.4 um (3 threads)
     - 2,250
     - 90
     - -
     - -
     - no overflow
   * - every 10.8 um (Top sign-off 3)
     - -
     - -
     - -
     - -
     - no overflow

The reports cap at 10,000 entries. With the band, most overflow stood in vertical gcells at x = 100 to 124 um over
slices 1 to 6, where the band leaves no M7 track, and at x = 150 to 170 um. Without it, the vertical overflow moved to
x = 70 to 90 um and 160 to 170 um between y = 171 and 342 um, around the strip, with horizontal overflow in the
channels at x = 60 to 90 um.

The 3.6 um grid routed, but its wires were 500,645 um long against 410,335 um on the 10.8 um grid, and the read
response paths from the slices came out 372 ps short of setup after the global route (``u_read_return.response_data[17]``),
where the repair after the tree had left +28 ps. The repair after the global route inserted 694 buffers for slew and
stood at -85.8 ps against its 30 ps margin (-55.8 ps of slack) after 230 iterations, below the detailed route's gate of
-30 ps, and was stopped.

.. code-block:: text

   M7         Vertical      1203289        864382          28.17%     (3.6 um, resources)
   M7              864382        175814           20.34%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 500645 um

At 5.4 um the wires were 430,685 um long, the
read response paths 194 ps short of setup before the repair after global route, and -26.7 ps after it (-56.7 ps
against its margin), within the gate but with little room. The flat estimate for that grid is 4.50% in the slices'
cells (Flat IR 1), so no M7 pitch that the top's wires leave room for meets the 3% budget by itself.

The top is built on with one pair every 10.8 um for now. On that grid, rebuilt at commit d7ffc39 at 12 threads, the
global route had no overflow and the flow's gate read +26.7 ps of setup and +0.1 ps of hold. The static drop is then left to the slice's grid around its
64x28 macro, where the flat analysis puts the worst place at every pitch, and to a top grid that leaves the columns of
the top's wires to the far slices free.

The first of these runs also stopped in the clock tree stage: the root delay chain of the register tree came to 129
buffers, since its length was taken from the first buffer, which adds little delay while it takes over the port's
wire, and the hold repair then stopped at its buffer limit (RSZ-0060, 6,903 buffers). The chain's length is now taken
from its second buffer: 10 buffers, the slice pins within 7.3 ps (SS) and 7.7 ps (FF) ahead of their targets, and 1,264
hold buffers at 832 endpoints, where the top of Make signoff 2 had 21 buffers and its slice pins 213 ps ahead of their
targets at SS before padding.

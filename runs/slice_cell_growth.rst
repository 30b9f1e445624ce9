Slice cell growth: the outline for 54% routed
=============================================

Runs: the slice's flow from its floorplan to global route (``make rmt_slice-grt``) at 3 threads in a separate checkout
with the cell growth set to 1.43, from the synthesized slice of Slice sign-off 4; a trial, since the slice's flow is
pinned at 8 threads. The own floorplan check (``tests/floorplan/check_floorplan.tcl``) ran on its placement.

The outline script sizes the core for 54% once the synthesized cell area has grown by ``CELL_GROWTH``. The slice of
Slice sign-off 4 grew from 2,350.5 um2 to about 3,351 um2 (1.43) where 1.36 had been planned, and its routed
utilization read 55.1% (53% to 55% allowed). With 1.43 the core is 287.23 by 49.41 um (281.07 by 49.41 um before),
6.2 um wider, and the top's block would be about 300.3 um wide, an aspect of 1.61.

.. list-table::
   :header-rows: 1

   * - Figure
     - Growth 1.36 (Slice sign-off 4, 8 threads)
     - Growth 1.43 (trial, 3 threads)
   * - utilization after placement
     - 51.9%
     - 50.9%
   * - hold buffers after the tree
     - 3,428
     - 2,852
   * - global route overflow
     - 0
     - 0
   * - wire length after global route
     - 310,707 um
     - 317,307 um
   * - setup after the repair at global route, against its 25 ps margin
     - +25.5 ps
     - +21.5 ps

At the growth measured from Slice sign-off 4 the routed slice would read about 53.9%. The change is in the
slice's configuration; the slice of Slice sign-off 6 and the top of Top sign-off 4 were built with 1.36, and it takes
effect with the next rebuild of both levels, since it changes the slice's outline and so the top's floorplan.

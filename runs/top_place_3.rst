Top placement on the routable slice
===================================

Run: ``make riverine_rmt-place report-riverine_rmt check-outline`` after commit 850dc5e, 7 threads, with the slice views written from the slice that routes globally with no overflow (core 282.26 x 49.41 um).

The wider slice widens the block to 295.27 um, so the outline reads 1.635 high to 1 wide, against 1.838 with the earlier slice.
Placement meets setup at SS with ideal clocks. The read-response multiplexer that missed by 34.5 ps in the previous run now has slack,
because the response pins of every slice moved below its router-MAC pair, nearer the strip's read logic.

.. code-block:: text

   worst slack max 46.4
   tns max 0.0
   worst slack min 9.9
   cells 23708, cell area 3716.7 um2, SLVT 6.0%
   OUTLINE PASS riverine_rmt: aspect 1.635, widest channel 5.41 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous run
     - This run
   * - block (um)
     - 262.71 x 482.76
     - 295.27 x 482.76
   * - aspect
     - 1.838
     - 1.635
   * - worst setup slack (ps)
     - -34.5
     - +46.4
   * - worst hold slack (ps)
     - +7.5
     - +9.9
   * - cells
     - 23,700
     - 23,708

Not run on this placement: a global route (the previous placement routed with no overflow on the narrower slice), the clock tree and detailed routing.
The typical-corner view of the slice was added in this run, because the top's early check reads every corner of a hardened block.

.. image:: top_place_final.png

Slice placement
===============

Run: ``make rmt_slice-place report-rmt_slice`` at commit 4cab6cb, 8 threads, with 16 masked entries.

The slice core is 249.75 x 49.41 um, sized from the synthesized area at 54%. The six 256x64 macros stand in three facing pairs along the north edge and the 64x28 macro sits west of them.
Flops are swapped to SDFH cells after the floorplan and stitched into six chains of 671 or 672 flops during global placement.
Placement meets setup with 95 ps to spare at SS with ideal clocks. Hold misses by up to 8 ps on scan inputs, before any hold repair.

.. code-block:: text

   worst slack max 95.3
   tns max 0.0
   worst slack min -8.1
   cells 16967, cell area 2807.1 um2, SLVT 12.7%

The worst setup path runs from the command read index through a fanout of 25 into the read-data register (796 ps). The SRAM read cycle has 372 ps of slack.

A trial global route of this placement (10 rounds) left an overflow of 46,522, almost all on the horizontal layers (M4 24,279, M2 16,908, M6 5,201).
About 1,190 nets cross the middle of the macro band, where the 42 um macros leave only the 7.41 um command band and M6 over the macros, about 750 horizontal tracks after derating.
The masked-entry flops were spread from x = 7 to 234 um, so their keys and results crossed the band as well.
A taller command band routes, but the block then grows far taller than its outline of about 1.6 to 1:

.. list-table::
   :header-rows: 1

   * - Command band (um)
     - Slice core (um)
     - Overflow
     - Block aspect
   * - 7.41
     - 249.75 x 49.41
     - 46,522
     - 1.84
   * - 13.5
     - 221.83 x 55.62
     - 16,700
     - about 2.3
   * - 16.2
     - 211.57 x 58.32
     - 3,900
     - about 2.4
   * - 18.9
     - 202.23 x 61.02
     - 700
     - about 2.6

Confining the masked entries to the west zone with a tight region raised the overflow to 289k, so that region was dropped.
The fix is sought in the crossing demand itself (see the next slice routing record). Detailed routing was not started.

.. image:: slice_place_congestion.png

Slice global route 2: one write-data bus and a wire band
========================================================

Run: ``make report-rmt_slice`` on the working tree after commit 4cab6cb, 6 threads, with 16 masked entries.

After the first fix (Slice global route 1) the slice overflowed a trial global route by 4,027, all of it horizontal and between
x = 110 and 185 um, over the default macro, the first subinterface macro and the back-to-back pair of ways 1 and 2.

Cause
-----

Two groups still crossed the macro band more often than their width.

* Command data crossed each cut 160 to 200 times for a 64-bit bus. Every way gated the write data with its own
  ``init_active`` term, so six gated copies of the bus left the command register, one for each macro.
* The band below the macros was filled with cells at the placement density. Their pins use M1 to M3 and their local
  wires M2, so the band gave fewer than its 165 M2 and 154 M4 tracks to the wires that cross it.

The masked entries had moved into the west zone (about 60 nets left it, against 250 before).

Fix
---

* The command data register loads zeros in every cycle in which the tables initialize (``init_done_next`` low), so all
  seven macros take their write data from the one register bus. Commands execute only after initialization, so no
  command sees the cleared register.
* A partial placement blockage of 20% covers the band under each 256x64 macro (``BAND_DENSITY``). The pin channels
  stay open.

The testbench passed all ten runs of the design file at 0.943 ns.

Result
------

.. code-block:: text

   outline: cells 2340.9 um2 (x 1.36), macros 4301.2 um2, core 280.53 x 49.41 um at 54%
   worst slack max 146.9
   M2    264083   108812   41.20%   2 / 0 / 139
   M4    271504   105761   38.95%   2 / 0 / 232
   M6    238662   104457   43.77%   2 / 0 / 275
   Total                             7 / 1 / 650

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (route 1)
     - After
   * - nets crossing the joint of ways 1 and 2
     - 802
     - 740
   * - command data at the first channel, at that joint
     - 203, 163
     - 165, 146
   * - masked entries at the first channel
     - 202
     - 65
   * - placed WNS (ps)
     - +152
     - +147
   * - cells after placement, area (um2)
     - 16,554, 2,782
     - 16,391, 2,752
   * - global-route overflow (M2 / M4 / M6)
     - 4,027 (799 / 1,498 / 1,714)
     - 650 (139 / 232 / 275)

The overflow that remains lies between x = 140 and 180 um. Read data is now the largest group at the joint of ways 1 and 2
(251 nets): the compare cells and S3 registers of all six ways gather in the second pin channel beside the merge logic,
and the command read mux collects all six buses near the response register.
The placed utilization is 51.3% against the 53% lower bound of the floorplan check, because the core is sized for 54%
after the clock tree, hold repair and spares.

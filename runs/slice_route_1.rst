Slice global route 1: masked priority and read data
===================================================

Run: ``make report-rmt_slice`` on the working tree after commit 4cab6cb, 6 threads, with 16 masked entries.

The first placed slice (16 masked entries, core 249.75 x 49.41 um) met timing but overflowed a trial global route by 46,522.
Across the back-to-back 256x64 macros only the 7.41 um band below them (M2, M4) and M6 above them carry horizontal wires,
about 750 tracks in all.

Cause
-----

Nets were counted at vertical cuts through the middle of each pin channel and each back-to-back joint of the macro band,
grouped by the register, port or macro that drives them (traced back through buffers and logic).

.. list-table:: Nets crossing each cut, before
   :header-rows: 1

   * - Group
     - 85.78
     - 109.52 (joint)
     - 133.26
     - 157.00 (joint)
     - 180.74
   * - header pipeline
     - 146
     - 137
     - 136
     - 136
     - 139
   * - keys (with the header bits merged into them)
     - 123
     - 125
     - 133
     - 133
     - 133
   * - command data
     - 285
     - 293
     - 288
     - 282
     - 283
   * - read data
     - 164
     - 214
     - 282
     - 299
     - 294
   * - masked entries
     - 182
     - 253
     - 253
     - 218
     - 239
   * - SRAM addresses
     - 43
     - 32
     - 24
     - 16
     - 8
   * - clock, reset, other
     - 37
     - 23
     - 31
     - 14
     - 27
   * - total
     - 980
     - 1,077
     - 1,147
     - 1,098
     - 1,123

The 2,112 masked-entry flops were spread from x = 7 to 234 um, because every entry sent its VRF and override flag
(176 wires) to the S3 priority select in the merge area, and the command read mux gathered all six read buses at one spot.
The west and east zones had the same width, although the east zone holds only the merge and output stages.

A region that confines the masked entries to the west zone cannot help in this OpenROAD: the global placer treats every
region as blocked for cells outside its group, so the entries' compare logic, which has no module name after flat synthesis,
was pushed out of the west zone (the earlier attempt overflowed by 289k).

Fix
---

* The S3 priority select (lowest hitting entry, its index, override flag and VRF) moved into ``rmt_masked_table``, so 16
  wires leave the west zone. The pipeline stages and every output are unchanged.
* The command read data is an OR of per-table gated words collected west to east in the order of the macro pairs.
* The core is sized for 54% at routing, with the synthesized cell area grown by 1.36 (scan, taps, buffering, clock tree,
  hold repair and spares). The east zone is 24 um, and the west zone takes the rest.

The testbench passed all ten runs of the design file at 0.943 ns after the change.

Result
------

.. code-block:: text

   outline: cells 2380.0 um2 (x 1.36), macros 4301.2 um2, core 282.53 x 49.41 um at 54%
   worst slack max 152.1
   M2    267314   116861   43.72%   3 / 0 /  799
   M4    274248   101681   37.08%   3 / 0 / 1498
   M6    240654   106117   44.10%   3 / 0 / 1714
   Total                             9 / 4 / 4027

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - core width (um)
     - 249.75
     - 282.53
   * - placed WNS (ps)
     - +95
     - +152
   * - cells after placement, area (um2)
     - 16,967, 2,807
     - 16,554, 2,782
   * - global-route overflow (M2 / M4 / M6)
     - 46,522 (16,908 / 24,279 / 5,201)
     - 4,027 (799 / 1,498 / 1,714)
   * - largest count at a joint
     - 1,098
     - 802

What remained is horizontal overflow between x = 110 and 185 um: the compare logic of the subinterface ways and the
command read mux still gathered in the second pin channel, and each macro carried its own gated copy of the write data.

Sizing at first synthesis
=========================

The number of masked entries per slice was set from the first synthesis of the slice, at commit 3f4b1c0.
A quick mapping with Yosys and ABC onto the RVT cells at SS, before buffering, scan and clock tree, gave the counts below.

.. list-table::
   :header-rows: 1

   * - ``MASKED_ENTRIES``
     - Cells
     - Area (um2)
     - Flops
   * - 8
     - 7,225
     - 1,608
     - 2,963
   * - 12
     - 8,803
     - 1,956
     - 3,499
   * - 16
     - 10,552
     - 2,306
     - 4,031

Every value lies below the estimate of 21,000 cells per slice, so 16 is the value nearest it and was chosen.
The flow's synthesis (``make rmt_slice-synth``, LVT, RVT and SLVT, ``-noabc``, no adder map) gave 15,297 cells and 2,361 um2 at 16 entries, 19.5% of them SLVT.
The slice is therefore about 27% smaller than planned. No logic was added to close the gap.
The plan's standard-cell area and core width are derived from this figure in place of the first-cut estimate.

The top, with the slices as black boxes, synthesized to 19,767 cells with ``-noabc`` against its estimate of 13,000. A quick ABC mapping of the same RTL gave 14,072 cells.
Its counters (32 of 48 bits) and command buffers (eight of four 76-bit entries) hold 5,543 flops, 3,214 of them on ``hclk`` and 2,329 on ``core_clk``.
The ``hclk`` flops need five scan chains of at most 800 and the ``core_clk`` flops four, so the block has 57 scan ports.

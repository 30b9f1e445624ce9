Cell breakdown: the routed levels of Make signoff 4
===================================================

Runs: ``make -f scripts/checks/cells.mk cell-breakdown cell-breakdown-fails`` with ``CELLS_DIR`` outside the build
folder, 2 threads, 7 s in all, on the final databases of record Make signoff 4 (top sha256 24c3b287..., slice
afb2a652..., the digests that both sign-off reports name). The fragment is not yet included by the project's Makefile,
so the targets ran from the fragment alone.

``scripts/checks/cell_breakdown.tcl`` puts every instance of a level in one class. Cells that the flow adds are
classed by name (``spare_*``, ``clkbuf_*``, ``hold*``, ``input*``, ``place*`` and so on, and the project's own trunk,
SRAM clock, scan-out and slice-output buffers), and a cell that drives a clock net counts in the clock tree whatever its
name. That takes in 23 ``wire*`` and ``max_length*`` buffers of the top, which the tree's repair of the clock nets
inserted. Clock gates and their clones count in the clock tree. Flops are grouped by name. Logic is counted with a group
when every register or clock gate that it feeds belongs to that group, and as other logic otherwise, so the counters'
read multiplexer, which feeds the read-return register, is other logic. Taps (``CORE_WELLTAP``), fillers and decaps
(``CORE_SPACER``) and the macros or slices are listed but not counted, as the report's ``placed_cells`` leaves out fill,
decap and taps. The check fails unless the count and area equal the report's ``placed_cells`` and ``cell_area_um2``, the
report names this database by its digest, and every cell falls in a class.

.. code-block:: text

   riverine_rmt                     cells   area (um2)
   counters flops                   1536       559.87
   command buffers flops            3208      1169.32
   other flops                       799       291.24
   counters logic                   4882       490.22
   command buffers logic            4402       388.53
   other logic                      3683       376.78
   port buffers                     3801       287.14
   hold buffers                     4997       364.28
   other repair cells               2058       253.07
   clock tree                        983       307.32
   spares                           1370       157.80
   placed cells                    31719      4645.55
   taps                             7907       230.57   (not counted)
   fillers                         21095       439.37   (not counted)
   decaps                          52578     13512.19   (not counted)
   macros                              8    119389.09   (not counted)
   CELLS PASS riverine_rmt: 31719 placed cells and 4645.55 um2, as the report reads

   rmt_slice                        cells   area (um2)
   masked entries flops             2188       797.53
   header stages flops              1288       469.48
   other flops                       609       221.98
   masked entries logic             6357       746.42
   header stages logic              1060        46.41
   other logic                      2587       266.46
   port buffers                      582        42.59
   hold buffers                     3432       250.19
   other repair cells               1821       202.72
   clock tree                        445       141.86
   spares                           1010       116.33
   placed cells                    21379      3301.98
   CELLS PASS rmt_slice: 21379 placed cells and 3301.98 um2, as the report reads

The top's port buffers are 1,566 input and 1,905 output buffers of the flow's port buffering, 9 scan-out buffers and
321 slice-output buffers. Its other repair cells are 1,519 ``place*`` buffers from global placement, 451 ``wire*``,
63 ``rebuffer*``, 41 ``load_slew*``, 3 ``max_length*`` and 4 cloned gates, less the 23 on clock nets. The header
stages' logic of the slice is 1,060 inverters between the SDFH outputs (QN) and the next stage.

Hold buffers by what they feed (the same runs):

.. list-table::
   :header-rows: 1

   * - Hold buffers feeding
     - Top
     - Slice
   * - ``hclk`` registers, scan inputs only
     - 2,561
     - -
   * - ``hclk`` registers, data inputs (with or without scan inputs)
     - 400
     - -
   * - ``core_clk`` registers, scan inputs only
     - 294
     - 1,386
   * - ``core_clk`` registers, data inputs (with or without scan inputs)
     - 128
     - 2,045
   * - slice or SRAM inputs only
     - 1,600
     - 0
   * - mixed, or output ports
     - 14
     - 1

At the top, most hold buffers stand on scan paths between ``hclk`` registers, where the skew of that build's ``hclk``
tree sets the need (its level-2 nets drive 13 or 14 leaf buffers each, record Make signoff 4). Counted by name in the
stage databases of the same build with a scratch script, the top held 1,897 hold buffers after the clock tree, 3,477
after global route and 4,997 after the timing ECO. In the slice no hold buffer feeds SRAM inputs alone.

The failing case (``tests/cases/checks_cells_stray_buffer.tcl``) adds a buffer named ``stray_buffer`` to the slice:

.. code-block:: text

   FAIL cell stray_buffer (BUFx2_ASAP7_75t_R) falls in no class
   FAIL 21380 placed cells, where the report reads 21379
   FAIL 3302.05 um2 of cell area, where the report reads 3301.98 um2
   CELLS FAIL rmt_slice: 3 failures

The digest test was also seen to fail by hand (the slice's report given for the top, a missing report, and a report
with one digest altered); those cases are not kept. Not run: the targets through the project's Makefile, and any build
other than that of Make signoff 4.

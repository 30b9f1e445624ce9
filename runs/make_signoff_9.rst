Make signoff 9: the fabric-reset repair, stopped at the top's global route
==========================================================================

Runs: the slice's flow (``make build/rmt_slice/final.odb``, 14 threads) in a fresh clone of the repository at commit
7fc564f whose build folder was empty, started at 17:32 UTC; then, in the same clone brought to commit 6792a91 (the
fabric-reset repair, which changes only the top's RTL and the project's own checks), ``make signoff NUM_CORES=14`` from
18:41 UTC. The slice's stages were therefore built at 7fc564f, whose slice inputs equal those of 6792a91: the second
start found every slice stage up to date (``rmt_slice-flow`` 185 s, for the views). The clone sees the locked limits
through a link beside it, so the lock check ran.

What changed before it
----------------------

- ``ahb_hresetn`` no longer enters the next state of any register that keeps its value through a fabric reset
  (commit 6792a91): a push writes its storage word whatever the port, and ``write_pending`` takes the port and moves
  the write pointer one edge later; the request is sent whatever the port. ``make fabric-reset`` checks it on the top's
  RTL, and fails on the RTL before the change (write pointers, 2,432 storage bits and the request register read the
  port) and on its fault patch.
- In a generic synthesis of one command buffer (Yosys ``synth``, gates only), the change adds 14 cells to 1,007.

The slice
---------

.. code-block:: text

   signoff: PASS rmt_slice-flow (185 s)
   signoff: PASS rmt_slice (1925 s)
   signoff: PASS a1-slice-flow (4426 s)

   SIGNOFF PASS rmt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice's figures are those of Make signoff 7 and 8: setup +33.6 ps, hold +8.4 ps, 34.75 mW, 18,638 timed endpoints,
and each of the six view sessions logged 310 outputs with delays without derating (620 tables moved to their early
arrivals in the fast and typical views, none in the slow view).

The top, to its global route
----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Make signoff 8
     - This run
   * - synthesis to clock tree
     - -
     - 27 minutes
   * - clock tree, setup repair
     - -
     - -444.0 ps before repair at ``g_slice[2].u_buffer.u_command_gate`` clone ENA, -2.6 ps after
   * - clock tree, hold repair
     - 1,425 hold buffers
     - 1,506 hold buffers (1,102 endpoints with hold misses), hold clean after
   * - global route
     - no overflow
     - 30 extra iterations with overflow left, then the router took the non-default rule off the hclk root net
       ``net8448`` and a second series ended with no overflow: 28.7 minutes
   * - global route, repair
     - setup +32.3 ps, 564 hold buffers (324 endpoints with hold misses)
     - setup +11.3 ps (RSZ-0062 on 77 endpoints before), hold -74.3 ps after 115 hold buffers (556 endpoints with hold
       misses; RSZ-0066), worst at ``g_slice[7].u_buffer.g_word[2].word[14]/SI`` (-119.7 ps while the repair ran)
   * - global route after the repair
     - -
     - the incremental route had not ended after 40 minutes; the stage was stopped at 20:47 UTC

The congestion reports of the first series of extra iterations grew from 2 overflowing edges (iteration 10) to 7, 81 and
196 (iteration 25), all but a few horizontal, at x 60 to 80 um in the channels beside the south-facing command pins of
slices 5 and 6 (y 170 to 176 um and 113 to 119 um) and the channel of slice 2 (y 306 to 311 um). The edges at iteration 10
name the storage-word clocks and gate enables of the command buffers of slices 5 and 6 among their nets. Cells in the
30 x 30 um window at x 55 to 85 um, y 155 to 185 um take 59.5 um2, 116 of them from those two command buffers.

Even had the incremental route ended, the route stage's gate (detailed routing only from a global route within 30 ps of
timing) would have stopped the flow at the hold figure above. The top's sign-off, own scripts and A1 did not run.

Reading
-------

The command buffers' logic grows by 1.4% with the repair, and the top's placement moved with the netlist. The global
router's negotiation, which on this floorplan had cleared its overflow within about ten extra iterations in earlier
records (Top closure 1), here spread overflow from two edges to hundreds while it pushed the buffers' clock and enable
nets around in the channels, and hold at the storage words' scan inputs then read up to 120 ps short. The cause is not
yet isolated: trial global routes on this run's clock-tree database follow below where they ended.

What was not run or not checked
-------------------------------

- The top was not detailed-routed, signed off or judged by the own scripts, and the top's A1 was not built, on the new RTL.
- The second start did not run from an empty build folder: the slice's stages came from the first start at 7fc564f.

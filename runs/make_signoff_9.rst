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
yet isolated below the level of the router's negotiation.

Trial global routes
-------------------

Each trial loaded this run's clock-tree database in a session of its own (2 to 4 threads, beside each other), ran the
flow's pin access and ``global_route -congestion_iterations 30 -allow_congestion``, and then timed the level on the
global route's estimate, before any repair:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflowing edges at iterations 5, 10, 15, 20
     - Outcome
   * - adjustment 0.25 (the flow's)
     - 1,890, 2, 7, 81
     - repeats the flow's counts; stopped at iteration 20
   * - adjustment 0.20
     - 2,070, then none
     - no overflow after 9 extra iterations, 423,184 um of wire (the flow's route: 440,234 um); hold -80.2 ps at
       ``u_read_return.response_data[42]`` (behind a counter), the storage-word path from ``wdata_lo[8]`` -26.8 ps
   * - adjustment 0.25, the 21 clock nets' non-default rules taken off
     - 2,160, 186, 4
     - stopped at iteration 15

So the top's global route takes 0.20 in its own hook from commit 5d63084, with the placement's 0.25 left as it was, and
the level restarts from its clock tree.

Third start (commit 5d63084)
----------------------------

``make signoff NUM_CORES=14`` again in the same clone from 21:07 UTC; the slice's stages and the top's stages up to its
clock tree were up to date, and the slice's two sign-off runs ran again beside the top's flow.

The global route ended with no overflow after 9 extra iterations in 4.4 minutes (423,184 um), as in the trial. Its repair:

.. code-block:: text

   repair_design: 120 slew and 7 capacitance violations, 240 buffers, 37 resized
   setup: 38 endpoints before; final WNS +30.7 ps (1 buffer removed, 4 inserted, 57 resized)
   hold: 269 endpoints before, WNS -80.2 ps at u_read_return.response_data[42]/SI;
         final WNS -24.2 ps (TNS -284.8 ps) after 81 hold buffers, RSZ-0066
   route: worst slack after global route -60.5 ps (setup), -24.2 ps (hold)
   [ERROR FLW-0941] route: slack below -30 ps, detailed routing not started

A session on the stage's database (the same estimate) gives the setup miss at ``u_read_return.response_data[57]/D``,
from ``u_read_return.select_slice[2]`` through the eight-way response mux: two of the stage's hold buffers
(``hold11026``, ``hold10314``) sit on that path after the mux, between the AO221 that joins the slices' data and the
register, where they delay the select path as well as the slices' data. The hold misses that remain are on the same
registers (``response_data[51]``, ``[38]``, ``[50]``, ``[53]``, -24.2 to -22.2 ps), behind the slices' outputs, whose
fast views now hold their early arrivals. The other core_clk endpoints keep +1.2 ps or more, hclk +31.1 ps or more.
So with the channels' overflow gone, the top stops at the route gate on the response register, where hold and setup
share the mux's last gates.

On that database the path's AO221 (``_26089_``) stands at (262.2, 173.1) um, in the channel beside slice 5's command
pins, the hold buffer ``hold11026`` at (262.6, 229.0) um at the strip's edge, the OA21 after it at (262.2, 247.3) um in
the strip and ``hold10314`` at (229.5, 247.3) um: the mux's first gate drives 22.7 fF across slice 4 (195 ps of slew at
SS), and the hold buffers add their delay to that leg, which the select path shares.

Where this record ends
----------------------

This record was written at 21:45 UTC. The top did not reach detailed routing in this run, on the RTL of commit 6792a91.

What was not run or not checked
-------------------------------

- The top was not detailed-routed, signed off or judged by the own scripts, and the top's A1 was not built, on the new RTL.
- The second start did not run from an empty build folder: the slice's stages came from the first start at 7fc564f.

Top closure 2: far registers of the hclk register tree, slew margin, one route session an attempt
=================================================================================================

Runs: a static timing session at TT on the top of record Top closure 1 (its database without the timing ECO and the
sign-off command's TT extraction), ``make flat-ir`` on the same databases, a clock tree trial on that top's placement
(2 threads), and the new timing ECO on its routed database (12 threads, stopped). All at commit 3cf6fc7 or its
parent, in the build folder of Top closure 1.

Clock-pin slew at TT
--------------------

The sign-off run of Top closure 1 read:

.. code-block:: text

   OPEN  clocks  fail slew/func/TT: 95.371 ps (at most 60), g_slice[0].u_buffer.g_pointer_sync[1].u_sync_read.stage1$_DFF_P_/CLK; 11 of 5711 pins over

All 11 pins hang on two leaves of the ``hclk`` register tree, which holds the AHB registers and the read sides of the
command buffers' pointer synchronizers:

.. list-table:: leaves of ``hclk_regs`` on the routed top, TT, sign-off extraction
   :header-rows: 1

   * - Leaf net
     - Driver and place
     - Registers
     - Worst clock-pin slew
   * - ``clknet_4_11__leaf_hclk_regs``
     - BUFx24 at (155, 254)
     - 6 at y 308, the AHB read data and pointer synchronizers, 20.7 fF of wire
     - 95.4 ps
   * - ``clknet_4_13__leaf_hclk_regs``
     - BUFx24
     - 15 AHB read-data registers, up to 98 um away
     - 60.5 ps

The tree builder stands the leaf buffers of this sparse tree at the taps of its H-tree, and five leaves had every
register 55 to 99 um away at the strip's north edge. Sixty registers of the tree lie farther than 25 um from their
leaf buffer, and none of the ``core_clk`` register tree's leaves reaches more than 63 um (one register). The fix
(``flow/riverine_rmt/register_clock.tcl``, sourced after the spare flops' buffers) moves every register of an
``hclk_regs`` leaf that lies farther than 25 um from the leaf buffer, with its neighbours (at most 20 within 24 um),
behind a BUFx12 at their centre, on the same leaf net.

.. list-table:: trial on the placement of Top closure 1, after the tree, SS, placement estimate with the clock wire on M5
   :header-rows: 1

   * - Leaf net
     - Farthest register before
     - Worst clock-pin slew before
     - After
   * - ``clknet_4_13__leaf_hclk_regs``
     - 98.3 um
     - 119.1 ps
     - 21.4 ps (all 15 behind one buffer, farthest 7.3 um)
   * - ``clknet_4_12__leaf_hclk_regs``
     - 99.2 um
     - 105.2 ps
     - under 20 ps
   * - ``clknet_4_15__leaf_hclk_regs``
     - 97.0 um
     - 97.5 ps
     - under 20 ps
   * - every ``hclk_regs`` leaf
     - -
     - 119.1 ps
     - 24.2 ps

The trial moved 60 registers behind 8 buffers. It read placement estimates at SS only; the routed figure at TT is
that of the next sign-off run. The same trial run inside the flow's own clock tree session printed the same worst
figure before and after the script, which was not explained; the figures above are from a session of its own on the
saved tree.

Slew on signal pins
-------------------

The 43 signal pins over the limit at SS (worst ``_25647_/C``, 403.7 ps against 320) were repaired to the limit on the
global-route estimate after the tree and after global route, and read up to 26% over it once extracted. Most are the
QN outputs of SDFHx1 registers and scan inputs on long nets in the strip. The top's flow now repairs slew to 20% under
the limit from placement on (``SLEW_MARGIN``), so that the timing ECO has less to mend.

Timing ECO route
----------------

The second route attempt of Top closure 1 began with as many violations as a route of every net (10,668 after the first
pass), because the first attempt had stopped inside the router (DRT-1231), and its session's wires were then no longer
those of the routed top. The ECO now writes the legalized database once, and routes each attempt in a session of its
own from that copy (``flow/common/eco_route.tcl``), with the nets named by the failed attempts stripped as well. The
fill, the placement check and the figures after the round are made in sessions of their own too. A pre-strip of the
nets of every cell within 1.0 um of a changed cell was tried first and dropped: it named 10,842 nets, a third of the
top's.

The new ECO ran on the routed top of Top closure 1 with its 649 new cells and 1,278 changed nets. The first attempt's
first pass reached 80% after 35 minutes, against 15 minutes for the whole pass in Top closure 1, because the clean
run of record Make signoff 5 had started beside it on 14 threads. It was stopped there, and the new ECO is judged in
that run.

Static drop, flat, on the top of Top closure 1
----------------------------------------------

``make flat-ir`` on the top of Top closure 1 and the slice of its sign-off, with every one of the 1,344 feed points of
each rail fed, about 10 minutes:

.. code-block:: text

   flat ir: VDD fed at 1344 of 1344 points
   flat ir: VDD worst drop in the slices' cells 10.93 mV (1.561%) at u_slice0/u_default_table.u_sram.u_macro at (119.9290, 473.3760)
   flat ir: VDD worst drop in the top's cells 4.15 mV (0.592%) at wire8464 at (3.6720, 347.4900)
   flat ir: VSS fed at 1344 of 1344 points
   flat ir: VSS worst drop in the slices' cells 6.98 mV (0.996%) at u_slice5/u_default_table.u_sram.u_macro at (119.9290, 123.7680)
   flat ir: VSS worst drop in the top's cells 3.98 mV (0.569%) at wire8464 at (3.6720, 347.7600)
   FLAT IR PASS: worst drop 1.561% of 0.70 V, limits 2.0% in the top's cells and 3.0% in the slices'

The sign-off command read 2.86% and 2.69% on the same top, with each slice drawn at the centres of its M6 pins.

Not run here: the sign-off command on a top with these changes (record Make signoff 5 runs it), and flat timing.

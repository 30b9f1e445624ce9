Slice clock tree 2: clock gates as leaves
=========================================

Runs: six trials of the stage ``do-4_1_cts`` in scratch folders, each from the placed slice of the working tree after
commit 80a8145 (the flow constraints with the clock-gate exemption described below), 6 threads, then one trial of the
whole stage with the SRAM taps and timing repair. Figures were read with the flow constraints, estimated parasitics
(clock wires on M5) and propagated clocks, before timing repair unless stated.

Cause
-----

The first trial (Slice clock tree 1) left 95 ps of skew at FF, and hold repair stopped at its buffer limit.
Its log shows how the tree builder treats the slice:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 56 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 111 sinks.

The builder takes the 56 clock gates for macros and builds a tree over them alone, then a second tree for the 111
ungated registers, and balances the two with a chain of delay buffers. Under each gate it then builds a further tree
of its own. A header stage gate drives up to 351 registers across the whole 282 um of the slice, so its subtree alone
spread its registers over 83 ps (SS).

Fix
---

* ``flow/common/gates.tcl`` splits each gate's registers by halving along the longer side of their bounding box until
  no part holds more than 20 (``GATE_GROUP``), and gives each part a clone of the gate (ICGx4) at its centre, sharing
  the gate's clock, enable and test-enable nets. The 56 gates became 276.
* The gated nets are passed to ``set_cts_config -skip_nets``, so each clone drives its registers directly. Left to
  the builder, a clone with 15 registers within 5 um got two levels of BUFx24 below it. The names are passed as one
  plain string, because the builder splits its argument at spaces and the braces of a Tcl list around escaped
  brackets (``entry\[9\]``) then matched no net.
* The builder's macro clustering is set to 10 sinks within 20 um. Its defaults left clones of one gate 70 ps (SS)
  apart at their clock pins. The register clustering settings changed nothing in these trials (identical databases).
* The flow constraints exempt the clock gates' test-enable pins from the scan enable. Both sign-off modes hold
  ``scan_en`` constant, so the path exists in neither, and it had cost -75.8 ps of gating slack in the first trial.

Trials
------

Latencies in ps over every register, hold counts over every D and SI pin at FF before repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - SS min / median / p95 / max
     - FF min / median / p95 / max
     - Hold < 0 / < 10 / < 20 ps
     - Worst hold (ps)
     - Clock buffers
   * - t_g20
     - gates cloned, at most 20 registers
     - 278.8 / 305.7 / 328.8 / 366.9
     - 171.8 / 189.7 / 209.2 / 248.4
     - 439 / 893 / 1926
     - -60.1
     - 1231
   * - t_skip2
     - and the gated nets left to the clones
     - 233.6 / 251.5 / 307.7 / 331.4
     - 142.5 / 155.9 / 207.8 / 221.4
     - 392 / 618 / 1345
     - -72.8
     - 109
   * - t_mA
     - and macro clustering 10 sinks, 20 um
     - 207.3 / 236.2 / 260.4 / 293.6
     - 122.7 / 144.9 / 170.0 / 178.3
     - 318 / 612 / 1281
     - -35.7
     - 62
   * - t_mB
     - macro clustering 6 sinks, 12 um
     - 211.7 / 238.5 / 262.8 / 300.5
     - 124.5 / 148.5 / 171.4 / 186.4
     - 306 / 611 / 1428
     - -39.5
     - 93
   * - t_mD
     - macro clustering 20 sinks, 30 um
     - 196.8 / 235.8 / 258.5 / 287.0
     - 115.6 / 149.1 / 169.2 / 178.7
     - 419 / 723 / 1476
     - -35.4
     - 41

Trial t_mA was kept. Before the fix the same measure gave 274.6 / 338.6 / 386.2 / 389.2 ps at SS.

Whole stage
-----------

Trial t_full ran the kept tree with the SRAM taps and the repair of the stage (hold margin 10 ps, down from 20; the
sign-off hold uncertainty of 8 ps comes on top).

.. code-block:: text

   [INFO RSZ-0046] Found 1367 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2779 hold buffers.
   Took 53 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose

Setup repair ended at +1.3 ps and hold at +10.0 ps (estimated parasitics). Most hold buffers sit on scan inputs, whose
path from the neighbour's QN is a bare wire. Each SRAM clock came within 4 ps of its target 25 ps (FF) ahead of its
launching registers, except ``u_subif_way2`` (11.4 ps after its target) and ``u_mac_way1`` (12.7 ps before).
Register latencies after repair: 179.9 / 237.3 / 273.0 / 293.6 ps (SS) and 110.2 / 145.9 / 177.3 / 186.2 ps (FF).

SRAM clocks
-----------

The taps of the kept tree lie 15 to 20 ps apart, and in the stage on the slice with spare cells three macros missed
their target by 13 to 19 ps with one buffer size. A first joint search over eight taps of nearest arrival and four
sizes (trial t_full3) missed every target by 18 to 31 ps late, because taps that are near in arrival can be far away
and the wire to them is not in their arrival. The kept search (trial t_full4) moves every buffer to the tap that the
last round called for, as before, and times four sizes (BUFx2, BUFx4, BUFx6f, BUFx16f) on it in each of six rounds.

.. list-table::
   :header-rows: 1

   * - Macro
     - Tap and buffer
     - Clock at FF (ps)
     - Target (ps)
     - Lead over its launching registers (ps)
   * - ``u_default_table``
     - ``clknet_2_1__leaf_core_clk``, BUFx6f
     - 114.2
     - 114.7
     - 25.5
   * - ``u_mac_way0``
     - ``clknet_1_1_0_core_clk``, BUFx2
     - 109.3
     - 117.5
     - 33.2
   * - ``u_mac_way1``
     - ``clknet_1_1_0_core_clk``, BUFx2
     - 109.7
     - 117.5
     - 32.8
   * - ``u_subif_way0``
     - ``core_clk_regs``, BUFx2
     - 115.8
     - 116.1
     - 25.3
   * - ``u_subif_way1``
     - ``core_clk_regs``, BUFx2
     - 107.8
     - 116.1
     - 33.3
   * - ``u_subif_way2``
     - ``clknet_1_0_0_core_clk``, BUFx2
     - 119.3
     - 116.1
     - 21.8
   * - ``u_subif_way3``
     - ``clknet_1_1_0_core_clk``, BUFx2
     - 112.2
     - 116.1
     - 28.9

Three macros lead by 33 ps, 3 ps over the 30 ps of the plan; the figures on the routed layout decide.
The stage then inserted 2,290 hold buffers and met hold at its 10 ps margin.

Not yet run: global and detailed routing, extracted timing.

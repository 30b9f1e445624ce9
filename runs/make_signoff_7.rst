Make signoff 7: the top's timing ECO in two rounds
==================================================

Runs: ``make signoff NUM_CORES=14`` in a fresh clone of the repository at commit 78591d7 whose build folder was empty
(first start, on a new machine with no earlier build), then again in the same clone at commit 0d1d00d (second start).
The clone sees the locked limits through a link beside it, so the lock check ran.

What changed before it (commit 78591d7)
---------------------------------------

- The top's timing ECO repairs hold to 5 ps in its first round, as in record Make signoff 5, where it added about 650
  cells and routed clean; with 15 ps in record Make signoff 6 it added about 2,950 cells and its route stalled.
- A second round, the stage ``eco2``, runs the same script on the first round's routed database in a session of its own,
  with hold repaired to 5 ps (``ECO2_HOLD_MARGIN``) and no nets routed anew by pin name. It repairs on the wires that the
  first round's route laid, whose re-laid nets moved a scan hop from +6.0 to -7.8 ps in Make signoff 5. On the slice the
  stage passes the database through.
- Each route attempt of the ECO that keeps wires ends after 12 passes (``ECO_ROUTE_END_ITERATION``), so that one that stalls
  hands the nets in its violations to the next attempt.
- The top's flow constraints set a fanout limit of 64, against the slew miss on the AHB read-data select (112 loads).

First start (commit 78591d7)
----------------------------

.. code-block:: text

   signoff: PASS rmt_slice-flow (2690 s)
   signoff: FAIL riverine_rmt-flow (2033 s)
   signoff: PASS rmt_slice (889 s)
   signoff: PASS a1-slice-flow (2007 s)
   signoff: PASS rmt_slice_a1 (1000 s)
   signoff: failed: riverine_rmt-flow after 109 min

CI ran beside the slice's flow at the lowest priority, which is why that flow took 2690 s against 2132 s in Make signoff 6.
The slice was built from synthesis and signed off with the same figures as in Make signoff 5 and 6, lock included:

.. code-block:: text

   SIGNOFF PASS rmt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=15179 die_area_um2=14924 ... power_mw=34.81 period_ns=0.943 setup_slack_ns=0.033627 hold_slack_ns=0.008411

Revision A1 of the slice took the same 3 spare cells as in Make signoff 6 (``spare_default_inv_5``, ``spare_band2_inv_1``,
``spare_default_nor2_10``); its whole-level route stopped once at ``r2_header[27]$_DFF_P_/SE``, routed that cell's 4 nets
anew and was clean in 28 minutes, with 18 nets routed in all. Its sign-off run:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 71 s
   SIGNOFF PASS rmt_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=14888 ... power_mw=34.811 period_ns=0.943 setup_slack_ns=0.033546 hold_slack_ns=0.008193

The top stopped at the gate before detailed routing:

.. code-block:: text

   route: worst slack after global route -85.4 ps (setup), -0.2 ps (hold)
   [ERROR FLW-0941] route: slack below -30 ps, detailed routing not started

With the fanout limit, the timing-driven placement repaired 45 fanout violations and the placement changed. At global route
the setup repair began at -187.7 ps on ``u_read_return.response_data[49]`` (the read-data select's cone), and the hold
repair there began at -78.8 ps on 1,402 endpoints (scan inputs of the AHB registers and command buffers) and inserted
1,746 hold buffers, against 505 in Make signoff 6; the gate then read -85.4 ps of setup. The top's inputs up to detailed
routing differ from those of Make signoff 6 only by that limit, so the limit was taken out (commit 0d1d00d) and the slew
miss it aimed at stays open. A session on the CTS database read 6 fanout violations left (138 loads the most), which
the repair after global route then mended.

Second start (commit 0d1d00d)
-----------------------------

Commit 0d1d00d also narrows the inputs of a level's synthesis key to its own constraints and the two files that they
source, so that the top's constraints no longer rebuild the slice. That changed the slice's keys and none of their
inputs' content, so the slice's stages and A1 were marked up to date with ``make -t`` before the second start, which then
ran ``make signoff NUM_CORES=14`` in the same clone. (A first try with ``-o`` in ``MAKEFLAGS`` did not reach the inner
makes and rebuilt the slice's synthesis and floorplan databases from the same inputs before it was stopped; each later
stage starts from its own saved database, which that try did not touch, and the two were not compared with the old ones.)

.. code-block:: text

   signoff: PASS rmt_slice-flow (0 s)
   signoff: FAIL riverine_rmt-flow (6257 s)
   signoff: PASS rmt_slice (1071 s)
   signoff: PASS a1-slice-flow (1 s)
   signoff: PASS rmt_slice_a1 (1012 s)
   signoff: failed: riverine_rmt-flow after 104 min

Both revisions of the slice signed off again at this commit. The top, without the fanout limit, repeated the figures of
Make signoff 5 up to its first ECO round: setup +32.3 ps and hold 0.0 ps after the repair at global route (512 hold
buffers), then a detailed route clean after 7 passes. The first ECO round:

.. code-block:: text

   eco before: setup WNS -27.6 ps TNS -42.6 ps (slow), hold WNS -22.7 ps TNS -396.0 ps (fast)
   eco before: 46 slew and load misses
   eco round 1: 653 cells added, 52 resized, 0 removed
   eco round 1: 1290 nets rerouted
   eco round 1: 357 nets on pins SE routed anew too
   eco round 1: route with the other wires kept clean
   eco after round 1: setup WNS -28.5 ps TNS -114.1 ps (slow), hold WNS -7.8 ps TNS -78.3 ps (fast)
   eco after round 1: 42 slew and load misses

The kept-wire route went 8,520, 737, 475, 16 and 0 violations in five passes, 45 minutes for the round in all. The
figures after it are those that sign-off read on the top of Make signoff 5 (hold -7.8 ps); the setup figure is the port
budgets' reference registers of the placed tree (record Make signoff 6, diagnosis). The second round stopped at its first
repair:

.. code-block:: text

   eco before: setup WNS -28.5 ps TNS -114.1 ps (slow), hold WNS -7.8 ps TNS -78.3 ps (fast)
   repair_design -verbose -slew_margin 35
   [ERROR EST-0104] inconsistent parasitics state

The first round's copy carries the guides of its incremental global route, which no longer match the nets that its route
laid. In a session on that database, ``repair_design`` stopped on them (RSZ-0074 on the net
``g_slice[4].u_buffer.g_word[1].u_word_gate.enable``, "found route to 2 pins, expected 3"); after a global route of the
whole level with the flow's layer adjustments it repaired (83 slew violations found there on the global-route estimate,
92 buffers). The stage ``eco2`` now runs that global route (``flow/riverine_rmt/eco2.tcl``) before its round (commit
b6837f1), which changes only the top's ``eco2`` key.

Third start (commit b6837f1)
----------------------------

.. code-block:: text

   signoff: PASS rmt_slice-flow (1 s)
   signoff: FAIL riverine_rmt-flow (79 s)

The stage's global route printed nothing and the second round stopped again at its first repair, after the extraction:

.. code-block:: text

   eco before: setup WNS -28.5 ps TNS -114.1 ps (slow), hold WNS -7.8 ps TNS -78.3 ps (fast)
   eco before: 42 slew and load misses
   repair_design -verbose -slew_margin 35
   [ERROR EST-0104] inconsistent parasitics state

Two later sessions on the same database, each reading the round's extraction, found the cause. A global route run in
the session that repairs routes no net (every net has wires: "Routed nets: 0", "Total wirelength: 0 um") but sets up the
router's state, and ``repair_design`` then repaired (19 slew violations, 15 nets). So did a session that estimated from
the placement in place of the global route before reading the extraction. The stage's global route had run in a session
of its own, and the round's session began again from the stale guides. The fix belongs in the round's own session, that
is in ``flow/common/eco.tcl``, whose change rebuilds the slice's ECO stage and with it both levels; it was left for a
run from an empty build folder. The second round now runs only where the level has its preparation script
(``flow/LEVEL/eco2.tcl``), and the top's was taken out (commit b6dcaf3), so that its final stage takes the first round's
database, as in Make signoff 5.

Fourth start (commit b6dcaf3)
-----------------------------

The top's final stage took the first round's database (``eco2`` passed it through). The top's sign-off run, lock included:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 67 s
   OPEN  slack        27 of 30 items passed, 69 s
   OPEN  ir           0 of 2 items passed, 549 s
   PASS  drc          3 of 3 items passed, 1377 s
   SIGNOFF OPEN riverine_rmt (not signed off): 27 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, record
   figures: ... synth_cells=19518 die_area_um2=1.4494e+05 ... cell_area_um2=4455.2 ... power_mw=290.06 period_ns=0.943 setup_slack_ns=-0.000768 hold_slack_ns=-0.007805

   slack output_setup/func/SS: -0.000768 ns, u_slice1/scan_out[5] to scan_out[11]; 1 of 1955 endpoints miss
   slack hold/func/FF: -0.007805 ns, g_slice[5].u_buffer.g_word[1].word[64]$_DFF_P_/QN to g_slice[5].u_buffer.g_word[2].word[64]$_DFF_P_/SI; 39 of 13768 endpoints miss
   electrical slew/func/SS: 12 pins over; worst _25263_/B1 0.3241 ns (at most 0.32)
   electrical slew/func/FF: 42 pins over; worst _25263_/B1 0.3543 ns (at most 0.32)
   ir drop/VDD: 2.8646 % (at most 2), 20.1 mV at u_slice3
   ir drop/VSS: 2.6911 % (at most 2), 18.8 mV at u_slice5
   clocks port_skew/func/SS/core_clk: 0.031077 ns (at most 0.04715); port_skew/func/SS/hclk: 0.06683 ns (at most 0.1)
   clocks slew/func/TT: 44.735 ps (at most 60); 0 of 5711 pins over

Every figure of the top equals that of Make signoff 5, whose build had the same inputs up to its ECO: the flow repeats
at its pinned thread counts. The 'tool:' row on the drop was tried again here and gives the same figures.

The slice's sign-off run of this start stopped at once ("another run is using build/signoff/rmt_slice"); the run of the
third start had been left going in the same clone when this one began. It was run again alone, with its own output folder,
at the same commit: ``SIGNOFF PASS rmt_slice: 28 passed``, with the figures above. The A1 slice's run of this start passed
(943 s).

The project's own scripts on the routed levels:

.. code-block:: text

   SCAN PASS rmt_slice: 6 chains of 680 to 681 flops shifted
   SCAN PASS riverine_rmt: 57 chains of 590 to 681 flops shifted
   SLVT PASS rmt_slice: 12.0% SLVT (2564 of 21379 cells), limit 35%
   SLVT PASS riverine_rmt: 5.0% SLVT (1440 of 28854 cells), limit 35%
   OUTLINE PASS riverine_rmt: aspect 1.608, widest channel 5.41 um
   SPARES PASS rmt_slice: 101 flops, 808 gates, 3.39% of cell area, worst point 21.5 um from a spare flop and 20.0 um from a spare gate
   SPARES FAIL riverine_rmt: 136 flops, 1088 gates, 3.46% of cell area, worst point 20.9 um from a spare flop and 20.1 um from a spare gate
   FAIL spare spare_east10_flop_0_clock is a BUFx4_ASAP7_75t_L, neither a spare flop nor a spare gate

The spare check counted as spares the buffers that the top's spare clock step puts beside far spare flops, which it names
after the flop with ``_clock``; the spare map would have stopped on the same names. Both now count such a buffer as clock
tree (commit 9530e06), and the check then passes on the same database:

.. code-block:: text

   SPARES PASS riverine_rmt: 136 flops, 1088 gates, 3.38% of cell area, worst point 20.9 um from a spare flop and 20.1 um from a spare gate

Flat timing across both levels (``make flat-timing``):

.. code-block:: text

   mode   corner    setup WNS  setup TNS   hold WNS   hold TNS  top setup   top hold setup diff  hold diff
   func   slow            4.1        0.0       13.3        0.0       -0.8       15.5        4.8       -2.3
   func   fast          185.9        0.0      -18.5     -180.8      210.6       -7.8      -24.8      -10.7
   shift  slow          395.4        0.0       22.5        0.0      258.1       15.5      137.3        6.9
   shift  fast          588.5        0.0       -0.6       -0.6      476.1       -7.8      112.3        7.2
   FLAT FAIL: func fast: setup 185.9 ps, hold -18.5 ps; shift fast: setup 588.5 ps, hold -0.6 ps

Flat, setup passes in both modes. Hold misses at FF by 18.5 ps at ``g_slice[7].u_buffer.cmd_data[19]/SI`` (a slice's scan
output into the top's chain), and slice outputs into ``u_read_return.response_data`` follow at -9.2 ps. These paths leave
a slice; the top's own run, on the slice's timing views, reads them better by up to 10.7 ps. The failing cases of both
flat checks failed as they must.

Flat drop (``make flat-ir``), every feed point fed:

.. code-block:: text

   flat ir: VDD worst drop in the slices' cells 10.93 mV (1.561%) at u_slice0/u_default_table.u_sram.u_macro
   flat ir: VDD worst drop in the top's cells 4.05 mV (0.578%) at wire8464
   flat ir: VSS worst drop in the slices' cells 6.98 mV (0.996%) at u_slice5/u_default_table.u_sram.u_macro
   flat ir: VSS worst drop in the top's cells 3.89 mV (0.555%) at wire8464
   FLAT IR PASS: worst drop 1.561% of 0.70 V, limits 2.0% in the top's cells and 3.0% in the slices'

The hand-off views of A0 (``make handoff-A0``) were built for both levels in 166 s, with the spare map written by the
corrected script: 1,224 spare cells at the top, none used.

Revision A1 of the top was built beside the top's sign-off at 3 threads (a1-top-flow, 6886 s). Change 2 takes 18 spare
cells (17 gates and ``spare_bus_flop_0``) and changes 34 nets. The route of the whole level was clean in 110 minutes; 25
other nets got new wires, the clock roots ``clknet_0_core_clk``, ``core_clk_regs`` and ``hclk_regs`` among them. The rest
of the start:

.. code-block:: text

   signoff: PASS a1-top-flow (6886 s)
   signoff: FAIL riverine_rmt_a1 (1006 s)
   signoff: PASS a1-spares (4 s)
   signoff: PASS a1-spares-fails (2 s)
   signoff: PASS a1-layers (37 s)
   signoff: PASS handoff-A1 (268 s)
   signoff: PASS a1-bench-fails (30 s)
   signoff: failed: rmt_slice riverine_rmt checks flat-timing riverine_rmt_a1 after 152 min

   A1 SPARES PASS rmt_slice: 3 spare gates, under 30
   A1 SPARES PASS riverine_rmt: 17 spare gates, under 30
   LAYERS PASS rmt_slice: 18 base layers identical
   LAYERS PASS riverine_rmt: 18 base layers identical

   PASS  frozen       3 of 3 items passed, 111 s
   SIGNOFF FAIL riverine_rmt_a1 (not signed off): 28 passed; failed: ir, slack, electrical; not applicable: antenna, rebuilt, record
   slack setup/func/SS: -0.071551 ns, ahb_haddr[10] to u_ahb.ahb_hrdata[17]$_SDFFE_PN0P_/D; 1 of 13831 endpoints miss

Without rows of its own in ``signoff/pending`` the A1 top's misses failed rather than stood open. Besides A0's drop, hold
and slew, A1 misses setup by 71.6 ps on the status read of change 2: five spare gates in a chain from the address to
``ahb_hrdata[17]``. Only new or resized cells could mend that, so it is listed (rows ``riverine_rmt_a1:*``) and not mended.
The layer comparison keeps every base layer; the changed shapes are counted in the integration notes (section Revision A1).
The rmt_slice and checks failures of this start are the stopped slice run and the spare check, both taken up above.

What was not run, or not finished, when this record was written
----------------------------------------------------------------

- Nothing else of the stages above. The A1 top's sign-off run was run again alone with those rows, with its own output
  folder, at commit d96ec0b (1,006 s before, about 18 minutes here):

  .. code-block:: text

     SIGNOFF OPEN riverine_rmt_a1 (not signed off): 28 passed; open: ir, slack, electrical; not applicable: antenna, rebuilt, record
- The second round of the top's timing ECO (stopped at EST-0104 twice; off).
- A single start from an empty build folder to the end: the record took four starts in one clone, the last three from
  saved stages, each named above with its commit.

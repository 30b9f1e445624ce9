Make signoff 13: the whole flow from an empty build folder, with chain ends on the register tree and one ECO round
=================================================================================================================

Run: ``make signoff NUM_CORES=14`` at commit 2c5d414 from 01:00 UTC on 26 December, in a fresh clone under
``/var/cache``, whose build folder held only what the same clone had built since 23:53 UTC at commits bb99796 to
2c5d414: the slice's stages (from an empty folder) and the top's stages up to its clock tree. The clone sees the locked
limits through a link beside it, so the lock check ran.

What changed before it
----------------------

- The top's ``core_clk`` chain ends (``flow/riverine_rmt/clock.tcl``). On the top of record Make signoff 12 the port
  registers' skew read 49.5 ps at SS and 48.0 ps at FF against 47.2 ps, on the last and first flops of chain 48
  (``g_slice[6].u_buffer.cmd_data[45]`` and ``g_slice[7].u_buffer.cmd_index[7]``), both behind command clock gates. An
  end now stays only when it is a flop on a register-tree leaf, with no clock gate ahead of it, within 5 ps of the
  placed tree's mean latency; otherwise it trades its scan connections with the nearest such flop in the middle of any
  of the top's ``core_clk`` chains, so that each chain keeps its length and polarity.
- The second ECO round (stage ``eco2``, ``flow/riverine_rmt/eco2.tcl``) is out of the build; the final stage takes the
  first round's database. The script stays in the tree as run at commit 9729fad.

Starts that did not count
-------------------------

Two starts in the same clone were stopped at the top's global route, after their clock tree stage had shown ends far
from the mean (``4_1_cts.log``):

.. code-block:: text

   commit bb99796 (the first ungated flop met among the chain's first or last 64, widened until one is found):
   clock: chain 48 now ends on u_reset_ctrl.core_reset$_DFF_P_, 22.8 ps from the mean, in place of
          g_slice[7].u_buffer.cmd_data[35]$_DFF_P_ at 59.7 ps
   clock: chain 48 now begins on u_reset_ctrl.g_slice_reset[7].rst_n_q$_DFF_P_, 122.6 ps from the mean, in place of
          g_slice[7].u_buffer.cmd_data[14]$_DFF_P_ at 59.6 ps
   commit d5b7be9 (search widened until a flop within 10 ps, else the closest seen):
   clock: chain 48 now begins on u_reset_ctrl.g_slice_reset[5].rst_n_q$_DFF_P_, 77.2 ps from the mean, in place of
          g_slice[7].u_buffer.cmd_data[14]$_DFF_P_ at 59.6 ps

A walk of chain 48 on the second start's clock tree (scratch session, placement estimate, after the stage's repair)
found 590 flops: 579 command registers of slices 6 and 7, every one behind a command clock gate (+25 to +114 ps from
the mean at SS), and 11 registers of the reset controller, ungated (``core_reset``, the reset synchronizer and the eight
``g_slice_reset[k].rst_n_q``). No flop of its own could end it near the mean, which led to the swap across chains
(commit c236097), first at 10 ps and then at 5 ps (commit 2c5d414); each version's clock tree stage was run alone
(``make riverine_rmt-cts``) and read before the third start. The slice's sign-off run of the first start passed (28
checks, setup +33.6 ps, hold +8.4 ps); the first start's A1 slice build and the second start's slice sign-off run were
stopped unfinished when the next start began.

The clock tree
--------------

.. code-block:: text

   clock: chain 48 now ends on g_slice[3].u_buffer.g_pointer_sync[0].u_sync_write.stage2$_DFF_P_, 3.3 ps from the mean,
          in place of g_slice[7].u_buffer.cmd_data[35]$_DFF_P_ at 59.7 ps, which takes its place
   clock: chain 48 now begins on g_slice[4].u_buffer.read_outstanding$_SDFFE_PP0P_, 3.1 ps from the mean,
          in place of g_slice[7].u_buffer.cmd_data[14]$_DFF_P_ at 59.6 ps, which takes its place
   clock: chain 49 now ends on u_counters.g_counter[20].value[37]$_SDFF_PP0_, 5.0 ps (in place of 5.2 ps)
   clock: chain 49 now begins on g_slice[3].u_buffer.g_pointer_sync[2].u_sync_write.stage2$_DFF_P_, 3.3 ps
          (in place of g_slice[7].u_buffer.cmd_data[61]$_DFF_P_ at 72.1 ps)
   clock: chain 50 now ends on u_counters.g_counter[2].value[19]$_SDFF_PP0_, 4.8 ps (in place of 5.7 ps)
   clock: chain 50 now begins on u_counters.g_counter[3].value[32]$_SDFF_PP0_, 4.0 ps (in place of 5.3 ps)
   clock: chain 51 now ends on u_counters.g_counter[19].value[14]$_SDFF_PP0_, 4.3 ps (in place of 11.3 ps)
   clock: chain 51 now begins on u_counters.g_counter[2].value[20]$_SDFF_PP0_, 4.8 ps (in place of 5.3 ps)

The global route
----------------

.. code-block:: text

   grt: 480 nets of the response mux after a join of slices kept from buffering, 958 branch nets
        from a single slice left to the repairs (64 registers)
   global route: no overflow after 11 extra iterations, 428,964 um, 30,640 nets
   repair_design: 117 slew and 11 capacitance violations, 246 buffers in 117 nets, 37 resized
   setup: 119 endpoints before, -334.4 ps at u_read_return.response_data[38]; 16 buffers, 198 resized
   hold: 907 endpoints before, -82.5 ps at g_slice[3].u_buffer.read_discard; final +0.003 ps after 977 hold buffers
   grt hold: 4 endpoints, 5 hold buffers
   worst slack max +13.49 ps, min 0.00 ps
   grt hold: dont-touch released on 480 nets

The stage took 12.0 minutes (27.0 in record Make signoff 12, with other runs beside it). Setup ended at +13.5 ps
(-14.2 ps in record Make signoff 12).

The detailed route
------------------

Clean after 35.0 minutes on 12 threads: 10,738, 1,250, 679, 23, 6, 6 and 0 violations in seven passes (first pass
13.1 minutes; 102.1 minutes in all in record Make signoff 12, with scratch sessions beside it).

The timing ECO
--------------

.. code-block:: text

   eco before: setup WNS -24.5 ps TNS -50.7 ps (slow), hold WNS -20.0 ps TNS -3859.9 ps (fast)
   eco before: 79 slew and load misses
   repair_design (35% slew margin): 264 slew violations, 373 buffers in 232 nets, 54 resized
   setup: 4 endpoints; the repair's table reads -39.2 ps at scan_out[7] first and +7.0 ps last; 8 resized
   hold: 1641 endpoints, -20.0 ps at g_slice[6].u_buffer.cmd_target[0]/SI; final +5.0 ps (RSZ-0032: 219 hold buffers in its last pass)
   eco round 1: 2147 cells added, 59 resized, 0 removed
   eco round 1: 4288 nets rerouted
   eco round 1: 5528 nets on pins SE SI routed anew too
   route, other wires kept: attempt 1 stopped in its third pass (12,462 and 793 violations) at a pin without access
        (u_counters.g_counter[27].value[28]/D, DRT-1231); attempt 2, with that cell's 2 nets routed anew too:
        12,469, 801, 489, 19, 1, 1 and 0 violations in seven passes (31.6 minutes, 12 threads)
   eco round 1: route with the other wires kept clean
   eco after round 1: setup WNS -65.0 ps TNS -65.0 ps (slow), hold WNS -2.9 ps TNS -4.4 ps (fast)
   eco after round 1: 0 slew and load misses

The stage took 67.2 minutes (01:50 to 02:57 UTC). The final stage's report reads the same: setup -65.0 ps at SS
(hold +15.9 ps there), hold -2.9 ps at FF (setup +139.7 ps there). The top's flow step took 121.4 minutes in all, from
synthesis to GDS.

The one setup miss is new on this layout. A scratch timing session on the stage's database and extraction (the flow's
constraints, read again with the built tree) gives its path at SS:

.. code-block:: text

   u_slice0/core_clk at 314.3 ps, clock to u_slice0/scan_out[4] 376.3 ps (690.6)
   u_slice0_scan_out_4_buffer BUFx4     42.5  (x 285, y 424 um)   net hpwl  35.7 um, M1-M3
   place7909 BUFx6f                     34.1  (x 296, y 399)      net hpwl 123.1 um, M1-M3
   place7908 BUFx12f (SLVT)            102.1  (x 265, y 308)      net hpwl  96.3 um, M1-M5
   place7907 BUFx6f (SLVT)              85.3  (x 248, y 229)      net hpwl  36.1 um, M1-M5
   wire11401 BUFx16f                    45.9  (x 283, y 230)      net hpwl 164.2 um, M1-M4, most on M2 and M3
   place7906 BUFx12f (SLVT)            138.3  (x 232, y 118)      net hpwl 132.1 um, M1-M7
   wire6765 BUFx16f (SLVT)              53.7  (x 215, y 4)        net hpwl  59.0 um, M1-M5
   scan_out[4] (x 161, y 0) at 1201.5 ps; required 1128.9 ps (capture at the registers' mean less 28 ps and the
   283 ps output budget): slack -72.6 ps in the scratch session, -65.0 ps in the stage's report

Slice 0 stands at the die's north end and its chain's scan output port on the south edge, so the net runs about
500 um along the die's east margin beside the slices, which block M1 to M6, largely on M2 and M3. The next worst
``core_clk`` endpoints are scan_out[13] (+10.8 ps), scan_out[11] (+19.2 ps) and scan_out[7] (+21.2 ps) on the same
kind of path. The stage's setup repair worked on the global-route estimate of the nets that it changed, and its route
laid those nets again with every other wire kept.

The chain ends on the same extraction (scratch session; each flop's clock latency against the mean of the eight):

.. code-block:: text

                                                                 SS               FF
   chain 48 end    g_slice[3].u_buffer.g_pointer_sync[0].u_sync_write.stage2   469.4 (+4.2)   307.7 (+0.6)
   chain 48 start  g_slice[4].u_buffer.read_outstanding                        469.1 (+3.9)   307.4 (+0.4)
   chain 49 end    u_counters.g_counter[20].value[37]                          463.5 (-1.7)   308.2 (+1.2)
   chain 49 start  g_slice[3].u_buffer.g_pointer_sync[2].u_sync_write.stage2   469.3 (+4.1)   307.6 (+0.6)
   chain 50 end    u_counters.g_counter[2].value[19]                           461.6 (-3.6)   305.4 (-1.6)
   chain 50 start  u_counters.g_counter[3].value[32]                           464.5 (-0.7)   308.2 (+1.1)
   chain 51 end    u_counters.g_counter[19].value[14]                          462.4 (-2.8)   306.2 (-0.8)
   chain 51 start  u_counters.g_counter[2].value[20]                           461.7 (-3.5)   305.5 (-1.5)
   mean                                                                        465.2          307.0

On that reading the port-skew rows of ``signoff/pending`` (A0 and A1) would be stale, so they were removed, and the A1
slew row with them (A0 reads no slew miss), before the sign-off runs began (commit cf2495c, pulled into the clone
while its script waited after the top's flow); the slack row was brought to this layout.

The slice's sign-off runs
-------------------------

Both ran beside the top's flow, the slice's on its database rebuilt from an empty folder:

.. code-block:: text

   SIGNOFF PASS rmt_slice: 28 passed (setup +33.6 ps, hold +8.4 ps, 34.751 mW, cell area 3,302 um2)
   SIGNOFF PASS rmt_slice_a1: 29 passed (setup +33.5 ps, hold +8.2 ps)

The rebuilt slice gives the figures of records Make signoff 7 to 10 again.

The top's sign-off run
----------------------

``signoff run signoff/riverine_rmt.toml -j 8 --record`` beside the top's A1 build (27.4 minutes), with the pending list
of commit cf2495c:

.. code-block:: text

   SIGNOFF OPEN riverine_rmt (not signed off): 28 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, record
   OPEN  slack   output_setup/func/SS: -0.059196 ns, u_slice0/scan_out[4] to scan_out[4]; 1 of 1955 endpoints miss
                 hold/func/FF: -0.002933 ns, u_reset_ctrl.g_slice_reset[6].rst_n_q/QN to g_slice[6].u_buffer.cmd_target[0]/SI;
                 3 of 13873 endpoints miss, by 0.006135 ns in all (hold/shift/FF alike)
   PASS  clocks  port_skew/func/SS/core_clk: 0.0141 ns (at most 0.04715), u_counters.g_counter[2].value[19]/CLK at 0.4616,
                 mean 0.4757; 0 of 8 port registers over (TT 0.012949 ns, FF 0.012762 ns)
                 port_skew/func/SS/hclk: 0.08177 ns (at most 0.1); clock-pin slew at TT 42.985 ps (at most 60)
   PASS  electrical  0 pins over at every corner; worst slew place7906/A 0.2641 ns at SS (at most 0.32)
   OPEN  ir      drop/VDD: 2.8593 % (at most 2), drop/VSS: 2.6869 %
   figures: setup_slack_ns=-0.059196 hold_slack_ns=-0.002933 power_mw=290.41 cell_area_um2=4684
            wire_length_um=3.7416e+05 synth_cells=19768

The three hold misses at FF (``hold.rpt``):

.. code-block:: text

   -2.9 ps  u_reset_ctrl.g_slice_reset[6].rst_n_q      ->  g_slice[6].u_buffer.cmd_target[0]/SI
   -1.8 ps  scan_in[53]                                ->  g_slice[7].u_buffer.g_word[3].word[6]/SI
   -1.4 ps  g_slice[1].u_buffer.g_word[0].word[38]     ->  g_slice[0].u_buffer.g_word[2].word[34]/SI

Lock, design, bench, coverage, mutants, gate-level simulation, equivalence, RTL comparison, crossings, routing, LVS,
DRC, power, parasitics, constraints, exceptions, levels, goals and faults pass. The port-register skew of ``core_clk``,
49.5 ps in record Make signoff 12, reads 14.1 ps. Setup misses at one output, the new miss above; hold misses by less
than in record Make signoff 12 (-4.5 ps on 5 endpoints). The layout picture is ``make_signoff_13_top.png``
(``make picture-riverine_rmt`` on this run's database).

The own scripts
---------------

After the top's sign-off run: ``make checks`` (508 s), ``checks-fails``, ``check-floorplan``, ``xprop``,
``fabric-reset`` and ``fabric-reset-fails`` pass. ``make flat-timing`` (534 s) fails in func, at SS on setup and at FF
on hold; its failing cases ``flat-timing-fails`` and ``flat-timing-fails-annotation`` pass (each fails as it must).

.. code-block:: text

   mode   corner    setup WNS  setup TNS   hold WNS   hold TNS  top setup   top hold setup diff  hold diff
   func   slow          -20.9      -20.9       15.9        0.0      -59.2       15.9       38.3        0.0
   func   typical        79.4        0.0       10.1        0.0       80.6       10.1       -1.2        0.0
   func   fast          135.9        0.0       -2.9       -6.1      144.0       -2.9       -8.0       -0.0
   shift  slow          375.7        0.0       26.6        0.0      296.6       15.9       79.1       10.6
   shift  typical       504.5        0.0       14.8        0.0      450.6       10.1       53.9        4.8
   shift  fast          577.1        0.0        2.4        0.0      525.3       -2.9       51.8        5.4
   FLAT FAIL: func slow: setup -20.9 ps, hold 15.9 ps; func fast: setup 135.9 ps, hold -2.9 ps

Flat, the ``scan_out[4]`` path reads 38.3 ps better than the top's own run, which takes slice 0's clock-to-output from
the slice's slow view; it still misses.

``make flat-ir`` passes (375 s; worst drop 1.562% of 0.70 V in the slices' cells against 3.0%, and in the top's cells
0.644% on VDD and 0.655% on VSS against 2.0%, every one of the 1,344 feed points of each rail fed, 290.4 mW), and its
failing cases ``flat-ir-fails`` and ``flat-ir-fails-feed`` pass. ``make cell-breakdown`` passes (31,298 placed cells,
4,683.99 um2, as the sign-off report reads; 4,246 hold buffers) and ``cell-breakdown-fails`` passes. The A0 hand-off
(``make handoff-A0``, 226 s) wrote both levels' views. The spare check reads 137 spare flops and 1,096 spare gates at the
top (3.24% of cell area, worst point 20.9 um from a spare flop and 20.2 um from a spare gate), and the scan check 57
chains of 590 to 681 flops shifted through, with the chains' lengths and polarities as before.

The top's revision A1
---------------------

Built on this run's A0 database beside the top's sign-off run and own scripts (6 threads, 59.0 minutes): change 2 on
18 spare cells beside the AHB registers, the whole level routed again (76, 41, 28, 1, 1 and 0 violations in six passes).

Its sign-off run (``-j 14``, 17.3 minutes), with A0's database as its frozen start:

.. code-block:: text

   SIGNOFF OPEN riverine_rmt_a1 (not signed off): 29 passed; open: ir, slack; not applicable: antenna, rebuilt, record
   OPEN  slack   setup/func/SS: -0.029898 ns, ahb_haddr[9] to u_ahb.ahb_hrdata[17]/D (change 2's status read)
                 output_setup/func/SS: -0.058782 ns, u_slice0/scan_out[4] to scan_out[4] (A0's miss)
                 hold/func/FF: -0.00187 ns, u_reset_ctrl.g_slice_reset[6].rst_n_q/QN to
                 g_slice[6].u_buffer.cmd_target[0]/SI; 3 of 13874 endpoints miss, by 0.00482 ns in all
   PASS  clocks  port_skew/func/SS/core_clk: 0.014155 ns (at most 0.04715); TT 0.013001 ns; FF 0.012816 ns
   PASS  electrical  0 pins over at every corner; worst slew spare_band5_5_aoi22_0/B1 0.2749 ns at SS
   PASS  frozen  base_layers, pins, outline: 0 changes
   OPEN  ir      drop/VDD: 2.8593 %, drop/VSS: 2.687 %

``make a1-spares`` passes (18 spare gates used at the top, under 30) and ``a1-spares-fails`` passes. ``make a1-layers``
passes: every base layer of both levels identical to A0's (18 layers); the top's GDS changes M1 234, M2 5,536,
M3 6,854, M4 2,375, M5 856, M6 549 and M7 42 shapes. Change 2's status read misses by 29.9 ps (-25.4 ps in record Make
signoff 10, -71.6 ps in record Make signoff 7).

``make handoff-A1`` (361 s) wrote both levels' A1 views, and ``make a1-bench-fails`` passes. The A1 layout picture is
``make_signoff_13_top_a1.png`` (``make picture-a1-riverine_rmt``).

The run
-------

The start ended at 04:33 UTC after 212 minutes: ``signoff: failed: riverine_rmt flat-timing riverine_rmt_a1`` (the
top's two sign-off runs end in ``SIGNOFF OPEN``, which the script counts as not passed, and the own flat timing fails).
Every step of the script ran. Its timings on this machine, with nothing else but the scratch sessions named here beside
it: the slice's flow 12.6 minutes from its detailed route on (its earlier stages ran in the same clone from 23:53 UTC,
25 minutes), the top from synthesis to GDS 121.4 minutes, the top's sign-off run 27.4 minutes, the own scripts and the A0
hand-off 39.4 minutes, the top's A1 59.0 minutes beside them, A1's sign-off run 17.3 minutes.

``runs/signoff.csv`` holds the figures that the four sign-off runs wrote (``--record``).

Reading
-------

- Port skew: with every chain end on a register-tree leaf within 5 ps of the placed tree's mean, the eight ``core_clk``
  port registers lie within 14.1 ps of their mean at SS (49.5 ps in record Make signoff 12), and the scratch reading on
  the ECO's extraction (4.2 ps from the eight registers' own mean) agreed in kind. The swaps move four gated command
  registers and four counter registers into the chains' middles; every chain keeps its length and polarity.
- Setup: ``scan_out[4]`` misses by 59.2 ps. Its path is as long as before (slice 0's scan output to a port on the south
  edge); its wires came out slower on this layout. A scratch session rerouted the path's four longest nets (incremental
  global route, M2 and M3 capacity cut to 5%, and again with ``-resistance_aware``): their guides kept M2 and M3, and the
  detailed route of those nets alone went over the whole die (20% of its first pass in 5.7 minutes on 5 threads), so it
  was stopped; no repair was tried on the layout.
- The same path on the detailed route before the ECO (scratch session: the route stage's database extracted afresh, the
  flow's constraints read with the built tree) read -19.1 ps at SS, with ``scan_out[11]`` at -12.3 ps and ``scan_out[7]``
  at -3.2 ps: ``place7907`` then drove one 47 fF net straight to ``place7906`` (70.8 ps of wire), and ``place7908`` was a
  BUFx6f. The ECO's slew repair (35% margin) split that net with ``wire11401`` and its setup repair sized ``place7908``
  up, both judged on the global-route estimate of the nets that they changed; laid again with every other wire kept,
  the two nets came out at 44.5 and 86.8 ps of wire, and the path at -61.0 ps in the same scratch reading. So the miss
  comes from the round's own changes on a long path, read on estimates and then laid on low metal.
- Hold: 3 misses, the worst -2.9 ps, of the kinds seen before (a reset register into a command register's scan input, a
  scan input into a command word, a command-buffer scan hop).

Repeater trial on the routed top (scratch session, not in any layout)
---------------------------------------------------------------------

On a copy of this run's ECO database (``build/riverine_rmt/eco.odb``), two BUFx12f (SLVT) were put by ``insert_buffer`` at
the east ends of two channels, in front of ``place7908/A`` at (283, 366) um and of ``place7906/A`` at (283, 173) um,
legalised with every other cell locked; their 4 nets lost their wires and were routed with every other wire kept
(``detailed_route``, 14 threads: 101, 23, 23, 1, 1 and 0 violations in six passes, 23.0 minutes, most of it full passes
over the die). Extracted afresh and timed with the flow's constraints (the scratch reading of the ECO's database above gave
-61.0 ps on this path):

.. code-block:: text

   trial timing: setup +23.9 ps at SS (worst endpoint scan_out[13]), hold -1.9 ps at FF
   scan_out[4]: place7909 -> trial_rep_0 7.7 ps of wire, trial_rep_0 -> place7908 7.6 ps,
                wire11401 -> trial_rep_1 22.2 ps, trial_rep_1 -> place7906 0.0 ps; arrival 1087 ps (1201.5 before)

The trial's database is not the layout of record, was not run through the final stage or sign-off, and its two cells are
not in the committed flow.

What was not run or not checked
-------------------------------

- No repair of the ``scan_out[4]`` setup miss is in the layout of record; the repeater trial above ran in a scratch
  session only. The top is not signed off in either revision.
- The second ECO round (``eco2.tcl``) is outside the build and was not run.
- The port-skew and A1 slew rows were removed on a scratch reading before the sign-off runs, and both runs confirmed it
  (clocks and electrical pass in both).

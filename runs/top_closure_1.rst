Top closure 1: the ECO keeps wires, the hclk tree gets a level, M7 every 5.4 um
===============================================================================

Runs: ``make NUM_CORES=14 build/rmt_slice/final.odb build/rmt_slice/views/rmt_slice.lef``, then ``make NUM_CORES=14
build/riverine_rmt/final.odb build/riverine_rmt/power.toml``, at commit ad62f1d with the build folder of Make signoff 4.
The slice's stages up to its detailed route were kept from that build: the new netlist key (each level keys on the RTL
of its own hierarchy, commit 8e465ec) left the slice's RTL and settings as they were, and the stage keys were set to
the kept outputs by hand. Its timing ECO, final stage and views ran again, since the ECO script changed. The top ran
from synthesis, because its RTL changed. This is not a run from a clean checkout.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Miss of Make signoff 4
     - Cause
     - Fix in this run
   * - setup -16.4 ps, ``u_slice6/evt_mac_miss`` to ``u_counters.g_counter[30].value[47]``
     - a far slice's event wire and a 48-bit increment in one cycle
     - each event registered once in the top before its increment (plan, section Counters)
   * - hclk slew 462.5 ps on ``clknet_2_1_0_hclk`` and ``clknet_2_2_0_hclk``
     - the gate clones of hclk stand in the strip and in every channel (270 um end to end), and the tree builder's
       H-tree stops at two levels for them, so each level-2 net drove 13 or 14 BUFx24 leaves over 170 um
     - ``flow/riverine_rmt/bus_clock.tcl``: one more level under every level-2 net (leaves in groups of at most 4
       within 40 um, each behind a BUFx24), and one BUFx24 at the root of the hclk register tree to keep the balance
   * - clock-pin slew 69.2 ps at TT on ``spare_band3_7_flop_0/CLK``
     - spare flops in the channels joined leaves up to 107 um away (44 of 137 farther than 25 um)
     - ``flow/riverine_rmt/spare_clock.tcl``: a BUFx4 beside each spare flop farther than 25 um from its leaf buffer
   * - the ECO's hold moved from +5.0 ps to -9.0 ps at sign-off
     - its detailed route laid every net again
     - the ECO keeps every wire but those of the changed nets; a pin that loses access (DRT-1231) has its cell's nets
       routed anew, and the route starts again
   * - static drop
     - see record IR breakdown
     - M7 straps every 5.4 um; feed points every 20 um per rail (1,344 per rail)

Settings that the builder offers were tried first on the top's placement of Make signoff 4, at the clock tree step
with placement parasitics (2 threads each, about 80 s):

.. list-table:: worst clock-net slew at SS after the tree, placement estimate
   :header-rows: 1

   * - Trial
     - Worst net
     - ps
   * - as in Make signoff 4
     - ``clknet_2_2_0_hclk`` (14 pins)
     - 178.7
   * - ``-num_static_layers 4``
     - no change: the H-tree still stops at two levels for hclk
     - -
   * - sink clusters of at most 20 within 25 um
     - a core_clk leaf (8 pins)
     - 292.8
   * - ``-sink_clustering_levels 2``
     - the same as the row above
     - 292.8
   * - macro clusters of 30 within 50 um
     - a core_clk leaf, and an hclk leaf with 31 pins at 206.3
     - 291.8
   * - ``set_max_fanout 4`` (the H-tree's stop criterion)
     - 414 register leaves of 4 sinks in core_clk_regs
     - -
   * - ``bus_clock.tcl``
     - an hclk gate-clone net (6 pins)
     - 142.6

The fanout limit is read by the builder for every clock, so it cannot serve hclk alone. The level added by script
leaves the builder's settings as they were.

Slice
-----

The timing ECO read setup -24.7 ps and 45 slew and load misses on its own extraction. It added 490 cells and resized
16, and routed 897 changed nets with every other wire kept: 6,184 violations after the first pass, none after the
fourth, no pin without access. Its own figures after the round were setup -8.4 ps (this extraction reads setup about
45 ps worse than sign-off's) and hold +8.4 ps. The slice's whole sign-off run (``signoff run signoff/rmt_slice.toml -j 3
--record``) then ended:

.. code-block:: text

   SIGNOFF PASS rmt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: power_mw=34.81 setup_slack_ns=0.033627 hold_slack_ns=0.008411 die_area_um2=14924 cell_area_um2=3302

.. list-table::
   :header-rows: 1

   * - Slice
     - Make signoff 4 (every net laid again)
     - This run (wires kept)
   * - setup at SS
     - +40.0 ps
     - +33.6 ps
   * - hold at FF
     - +6.4 ps
     - +8.4 ps
   * - power (limits of the specification's SRAM power)
     - 34.8 mW
     - 34.8 mW

Top
---

Clock tree: 25 group buffers under the level-2 nets of hclk, 35 spare flops behind a buffer of their own. The repair
after the tree inserted 1,427 hold buffers and the repair after global route 1,100 more.

Global route, with M7 every 5.4 um: no overflow after 10 extra iterations, M7 at 20.3% of its derated capacity (M2
18.8%). The repair at global route started at setup -138.9 ps (``u_read_return.response_data[50]``) and ended at +14.9 ps
under its 30 ps margin. The detailed route ended with no violation after its fifth pass.

The timing ECO read setup -19.5 ps, hold -14.1 ps (TNS -331.9 ps) and 68 slew and load misses on its own extraction.
It inserted 312 buffers in 180 nets for slew, 229 hold buffers to +5.0 ps and resized 42 cells. Setup stayed at -9.7 ps
on ``u_slice2/scan_in[4]``. 1,278 changed nets were routed with every other wire kept. The first attempt stopped in
the router's third pass on DRT-1231 at ``g_slice[7].u_buffer.cmd_data[61]$_DFF_P_/SE``, an untouched scan flop beside
new buffers. Its five nets, the scan enable among them, were stripped too, and the second attempt began at 10,668
violations.
The second attempt ran the router's passes to its last and stayed at 165 violations from the sixth on: 55 shorts, 54
spacing, 27 end-of-line keep-out, 8 cut spacing and 18 to recheck, most of them between kept clock trunks
(``core_clk_regs``, ``clknet_0_hclk_regs``, ``delaynet_0_core_clk``) or the rails and new cells in the strip near y
241 um. The ECO then laid every net again along its guide (32,186 nets), as it did before it kept wires. The ECO now
strips the nets that the violations name and routes again before it gives up the kept wires (commit c76cd70, not yet
run).

The laying of every net again began with the same counts as the second attempt (10,668 violations after the first
pass, 1,346 after the second), so that attempt had in effect routed every net anew too, and the same 165 violations
were to be expected at its end. It was stopped there. The final stage then ran on the routed top without its ECO, by
hand with the flow's own steps (``do-6_1_fill`` to ``do-gds`` on ``route.odb``), and that top had a whole sign-off run.
Its figures are those of a top without a timing ECO.

Sign-off of the top without its ECO
-----------------------------------

``signoff run signoff/riverine_rmt.toml -j 14`` (without ``--record``, since the top lacks its timing ECO), about 30
minutes:

.. code-block:: text

   OPEN  ir           fail drop/VDD: 2.8646 % (at most 2), 20.1 mV at u_slice3; drop/VSS: 2.6911 %, 18.8 mV at u_slice5
   OPEN  clocks       fail slew/func/TT: 95.371 ps (at most 60), g_slice[0].u_buffer.g_pointer_sync[1].u_sync_read.stage1$_DFF_P_/CLK; 11 of 5711 pins over
   OPEN  electrical   fail slew/func/SS: 43 pins over; worst _25647_/C 0.4037 ns (at most 0.32)
   OPEN  slack        fail hold/func/FF: -0.014084 ns, u_counters.g_counter[31].value[40] to u_counters.g_counter[3].value[39]/SI; 89 of 13768 endpoints
   FAIL  record       the figures differ from those recorded for Make signoff 4 (the run was not recorded)
   figures: power_mw=290.14 setup_slack_ns=0.004492 cell_area_um2=4411.8 die_area_um2=1.4494e+05
   SIGNOFF FAIL riverine_rmt (not signed off): 26 passed; failed: record; open: ir, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Top
     - Make signoff 4 (with its ECO)
     - This run (no ECO)
   * - setup at SS
     - -16.4 ps
     - +4.5 ps
   * - hold at FF
     - -13.2 ps (28 endpoints)
     - -14.1 ps (89 endpoints, scan inputs among the counters)
   * - worst slew
     - 462.5 ps on hclk level-2 nets
     - 403.7 ps on signal nets that no ECO repaired; no clock net over
   * - clock-pin slew at TT
     - 69.2 ps, 2 pins (spare flops)
     - 95.4 ps, 11 pins (a pointer synchronizer's first stage in ``g_slice[0].u_buffer``), not analysed yet
   * - static drop, VDD and VSS
     - 9.77%, 9.22% (slices at 53.7 mW)
     - 2.86%, 2.69% (slices at 34.8 mW, M7 every 5.4 um, feed points every 20 um)
   * - power
     - 441.2 mW
     - 290.1 mW

Setup is met without a timing ECO, so the registered counter events removed the old miss. The hclk tree no longer
appears among the slew misses. Hold and slew wait for the ECO, and the new clock-pin slew is not analysed. The drop of
2.86% is still drawn at the slices' pin centres. Not run on this top: the own scripts (flat timing, flat drop, checks).

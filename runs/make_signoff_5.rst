Make signoff 5: the slice signs off again from a clean checkout; the top's ECO needs its scan enables routed anew
=============================================================================================================

Runs: ``make signoff NUM_CORES=14`` in a fresh clone of the repository at commit 732a04e whose build folder was empty
(first start), then again at commit 28e6168 on the stages that the first start had saved (second start). The top's
timing ECO of the second start was stopped and run again by hand at commit 7d11348, and the later steps were run by
hand as well (below). The clone sees the locked limits through a link beside it, so the lock check ran.

First start (commit 732a04e)
----------------------------

.. code-block:: text

   signoff: PASS rmt_slice-flow (3287 s)
   signoff: FAIL riverine_rmt-flow (1668 s)
   signoff: PASS rmt_slice (828 s)
   signoff: failed: riverine_rmt-flow after 82 min

The slice's flow ran from synthesis with the timing ECO's new route sessions. Its ECO read setup -24.7 ps and 45 slew
and load misses, added 490 cells, routed 897 changed nets with every other wire kept at the first attempt, and read
setup -8.4 ps and hold +8.4 ps on its own extraction afterwards, exactly as in record Top closure 1.

The top stopped before detailed routing:

.. code-block:: text

   route: worst slack after global route -54.8 ps (setup), -53.8 ps (hold)
   [ERROR FLW-0941] route: slack below -30 ps, detailed routing not started

With slew repaired to 20% under the limit from placement on, the placement changed, and the repair after global route
could not mend hold at ``g_slice[6].u_buffer.cmd_valid/SI`` (a scan hop from a register behind a clock-gate clone,
clocked 139 ps earlier than its capture on the ungated register tree) nor setup at ``u_slice2/scan_in[4]``, whose input
wire from the port read 836 ps of slew on the estimate. The margin was taken out (commit 28e6168).

Second start (commit 28e6168)
-----------------------------

The slice's stages were kept. Its sign-off step of this start did not run, because a whole slice sign-off run started
by hand in the same folder at the same commit, to include the lock check, was still running; that run is the slice's
result (below). The top ran from global placement:

.. list-table::
   :header-rows: 1

   * - Stage
     - Top of Top closure 1
     - This start
   * - clock tree
     - 25 bus-clock group buffers, 35 spare flop buffers, 1,427 hold buffers
     - the same, and 60 far registers of the hclk register tree behind 8 buffers; 1,425 hold buffers
   * - global route, after repair
     - setup +14.9 ps, 1,100 hold buffers
     - setup +32.3 ps, hold 0.0 ps, 512 hold buffers; no overflow, M7 at 20.3%
   * - detailed route
     - 0 violations
     - 0 violations
   * - timing ECO before repair
     - setup -19.5 ps, hold -14.1 ps, 68 slew and load misses
     - setup -27.6 ps, hold -22.7 ps, 46 slew and load misses
   * - timing ECO repair
     - 649 cells added, 42 resized
     - 653 added (325 slew buffers in 195 nets, 207 hold buffers), 52 resized; 1,290 changed nets

The ECO's route with the other wires kept, each attempt in a session of its own from the same legalized copy:

.. code-block:: text

   eco round 1: attempt 1 stopped at u_counters.g_counter\[30\].value\[24\]$_SDFF_PP0_/SE, 5 more nets routed anew
   eco round 1: attempt 2 stopped at g_slice\[4\].u_buffer.g_word\[1\].word\[11\]$_DFF_P_/SE, 5 more nets routed anew

The first attempt stopped 3 minutes into the router's first pass, the second 17 minutes in, in its third pass. Each
pin without access was a scan enable of an untouched flop, as in Top closure 1. Stripping one flop's nets at a time
would have cost about 20 minutes an attempt, so the start was stopped in its third attempt. The ECO now routes anew
every net on the pins that a level names (``ECO_STRIP_PINS``, the top names ``SE``: 357 nets) from the first attempt
on (commit 7d11348).

Timing ECO by hand (commit 7d11348)
-----------------------------------

The stage's own orders, ``make -f $FLOW_HOME/Makefile ... run RUN_SCRIPT=flow/common/eco.tcl`` with the settings of
the top's configuration and ``ECO_STRIP_PINS=SE``, on the routed top of the second start.

.. code-block:: text

   eco before: setup WNS -27.6 ps TNS -42.6 ps (slow), hold WNS -22.7 ps TNS -396.0 ps (fast)
   eco before: 46 slew and load misses
   eco round 1: 653 cells added, 52 resized, 0 removed
   eco round 1: 1290 nets rerouted
   eco round 1: 357 nets on pins SE routed anew too
   eco round 1: route with the other wires kept clean
   eco after round 1: setup WNS -28.5 ps TNS -114.1 ps (slow), hold WNS -7.8 ps TNS -78.3 ps (fast)
   eco after round 1: 42 slew and load misses

The route with the other wires kept was clean at its first attempt (43 minutes in all for the stage, 12 threads), so
stripping the scan enable nets removed the stops on pins without access. The ECO's own figures after the round are
not those that its repair reached: setup, hold and slew read about as before it. The 357 scan enable nets and the
changed nets were routed anew after the repair had read their old wires, and the figures after the round were not
analysed further in this session. The final stage (``do-6_1_fill`` to ``do-gds``) and a whole sign-off run of the top
(``signoff run signoff/riverine_rmt.toml -j 14 --record``, about 30 minutes) then ran by hand on this database.

.. code-block:: text

   fail slew/func/SS: 12 pins over; worst _25263_/B1 0.3241 ns (at most 0.32)
   fail slew/func/FF: 42 pins over; worst _25263_/B1 0.3543 ns (at most 0.32)
   fail output_setup/func/SS: -0.000768 ns (at least 0), u_slice1/scan_out[5] to scan_out[11]
   fail hold/func/FF: -0.007805 ns (at least 0), g_slice[5].u_buffer.g_word[1].word[64]$_DFF_P_/QN to g_slice[5].u_buffer.g_word[2].word[64]$_DFF_P_/SI; 39 of 13768 endpoints miss
   fail drop/VDD: 2.8646 % (at most 2), 20.1 mV at u_slice3
   fail drop/VSS: 2.6911 %, 18.8 mV at u_slice5
   fail pending/*: nothing fails under the pending row riverine_rmt:clocks: remove the row
   figures: power_mw=290.06 setup_slack_ns=-0.000768 hold_slack_ns=-0.007805 cell_area_um2=4455.2 die_area_um2=1.4494e+05
   SIGNOFF FAIL riverine_rmt (not signed off): 26 passed; failed: clocks; open: ir, slack, electrical

Every clock pin now meets the clock checks, so the far-register buffers removed the clock-pin slew of Top closure 1,
and the row of that item was removed. Against Top closure 1 without its ECO, hold moved from -14.1 ps on 89
endpoints to -7.8 ps on 39, and slew from 43 pins at SS (403.7 ps) to 12 (324.1 ps). Setup misses by 0.8 ps on one
scan output. The drop is the command's centre draw (record IR breakdown 2).

Revision A1 of the slice
------------------------

``make build/a1/rmt_slice/final.odb`` in a clone at commit a5aca79, on the slice of this run (3 threads), stopped in
its eighth route attempt on ``clknet_0_core_clk_regs``, whose tapered routing its wire copier cannot read. With clock
nets kept (commit b033505) it ran again, and the violation between ``subif_read_data2[41]`` and
``clknet_0_core_clk_regs`` stayed through ten attempts while the set of nets routed again grew to 24. It was stopped
there. The A1 slice of record A1 ECO 1, made on the same slice by an earlier copy of the script, routed clean at its
fourth attempt; the present script does not, which is a listed miss.

Not run in this record: the own scripts and hand-off views on this top, the A1 top, and a start from a clean
checkout that reaches the end.

The routed top after its ECO and final stage (``make picture-riverine_rmt``, ``runs/make_signoff_5_top.png``): eight
slices in one column with the strip between slices 3 and 4, and the top's M7 wiring over them.

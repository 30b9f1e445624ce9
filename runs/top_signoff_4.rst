Top sign-off 4: the top with its first timing ECO round
=======================================================

Runs: the top's flow from its floorplan (``make riverine_rmt-grt``, then ``make riverine_rmt-final``, 12 threads) at
commit d7ffc39, on the slice of Slice sign-off 6, and ``signoff run signoff/riverine_rmt.toml -j 14 --record`` on the
result. Route stage 69 minutes of detailed routing, ECO stage 69 minutes (64 of them its detailed route of the whole
top), final stage 6 minutes.

Changes since Top sign-off 3
----------------------------

- The clock trunk, pad and delay nets are named apart from their buffers (record Top ECO parasitics). The ECO stage
  read its SPEF with no STA-1652 warning, where it had dropped 1,001 nodes before.
- The root delay chain of the register tree takes its length from its second buffer (record Top route 4): 9 buffers
  and the slice pins 6.2 ps (SS) and 8.8 ps (FF) ahead of their targets, where 21 buffers had left them 213 ps ahead
  at SS before padding. On placement estimates u_slice0 is clocked at 272.0 ps at SS, where it was at 496.5 ps.
- Repair after the tree and after global route works to 30 ps of setup. The flow's gate before detailed routing read
  +26.7 ps setup and +0.1 ps hold (+0.4 ps and -9.9 ps in Top sign-off 3).
- One ECO round (``ECO_ROUNDS = 1``). It read setup -13.6 ps, hold -10.8 ps and 27 slew and load misses on the
  extracted routed top, added 23 buffers for slew, resized 7 cells and added 35 hold buffers (63 cells in all), and
  routed the whole top again with no violation. After it the flow read setup +21.6 ps, hold -3.9 ps and one slew miss.
- The last chain flops of the core_clk chains 48 to 51 were moved to the tail flop nearest the tree's mean latency
  where one lay within reach: chain 48 now ends 6.0 ps from the mean in place of 13.8 ps, and chains 49 to 51 already
  ended within 4.5 ps.

Result
------

.. code-block:: text

   SIGNOFF FAIL riverine_rmt (not signed off): 26 passed; failed: clocks; open: ir, slack, electrical
   slack setup/func/SS pass 0.021589 ns (at least 0), u_slice2/evt_subif_hit to u_counters.g_counter[2].value[45]$_SDFF_PP0_/D
   slack hold/func/FF fail -0.003913 ns (at least 0), u_ahb.g_slice_regs[0].wdata_hi[1]$_DFF_P_/QN to u_ahb.g_slice_regs[1].wdata_hi[8]$_DFF_P_/SI; 5 of 13755 endpoints miss
   electrical slew/func/SS: 1 pins over; worst scan_out_buffer_50/Y 0.3346 ns (at most 0.32)
   clocks slew/func/TT fail 82.619 ps (at most 60), g_slice[1].u_buffer.g_pointer_sync[2].u_sync_read.stage1$_DFF_P_/CLK; 4 of 5680 pins over
   ir drop/VDD: 10.047 % (at most 2), 70.3 mV at u_slice0 (147.039, 449.385)

.. list-table::
   :header-rows: 1

   * - Figure
     - Top sign-off 3
     - Top sign-off 4
   * - setup at SS (func)
     - -47.4 ps
     - +21.6 ps
   * - hold at FF
     - -14.4 ps (53 endpoints)
     - -3.9 ps (5 endpoints)
   * - hold at SS, TT
     - -8.9 ps, -2.1 ps
     - +0.7 ps, +5.8 ps
   * - slew over 320 ps (SS)
     - 17 pins
     - 1 pin
   * - clock-pin slew at TT
     - 56.5 ps
     - 82.6 ps (4 of 5,680 pins over 60 ps)
   * - port-register skew, core_clk and hclk (SS)
     - 35.9 ps
     - 36.0 ps and 57.0 ps
   * - static drop, VDD and VSS
     - 10.05% and 9.86%
     - 10.05% and 9.85%
   * - placed cells, cell area
     - 28,077, 4,369 um2
     - 28,038, 4,364 um2

The function checks, equivalence, crossings, routing, LVS, DRC on the deck's windows and the levels check pass. The
clocks group failed because its miss is new and was not on the pending list when the run started; it is now listed.

Causes of the remaining misses:

- Hold: the ECO round repaired hold without margin, and the flow's extraction after the round's detailed route of the
  whole top read the same -3.9 ps, so the new wires most likely moved those scan hops between AHB slice registers by
  a few ps (not examined further). A margin of about 5 ps in the round is the next step.
- Clock-pin slew: the hclk leaf buffer ``clkbuf_4_11__f_hclk_regs`` in the strip (y = 244 um) drives the command
  buffer's pointer synchronizers of slice 1, which stand in the channel between slices 2 and 3 (y = 308 um), 64 um
  away. The tree builder has no slew target on that leaf; the timing ECO does not repair clock nets.
- Slew: ``scan_out_buffer_50`` drives a scan output port 14.6 ps over the limit. The flow also counted one slew miss
  after the round, so its repair left this pin; why was not examined.
- Static drop: the grid is that of Top sign-off 3 (record Top route 4).

Own scripts on this build
-------------------------

``make flat-ir`` (12 minutes) reads the same drop as Flat IR 1, since the grid and the slice are the same: 6.654% on
VDD and 6.048% on VSS in the slices' cells, 4.206% and 4.747% in the top's (FLAT IR FAIL).

``make flat-timing`` (record of the same form as Flat timing 3) fails on hold in func at the fast corner:

.. code-block:: text

   mode   corner    setup WNS  setup TNS   hold WNS   hold TNS  top setup   top hold setup diff  hold diff
   func   slow           28.5        0.0        0.7        0.0       21.6        0.7        6.9       -0.0
   func   fast          243.1        0.0      -14.9     -286.4      182.0       -3.9       61.1      -11.0
   shift  slow          399.5        0.0       18.3        0.0      252.6        0.7      146.9       17.7
   shift  fast          594.2        0.0        1.4        0.0      494.5       -3.9       99.7        5.3
   FLAT FAIL: func fast: setup 243.1 ps, hold -14.9 ps

The flat hold misses are at the input registers of ``u_slice2`` (``r1_header[189]`` -14.9 ps, ``u_command.cmd_data_q[43]``
-9.5 ps), which the top's own run, timing the slice by its Liberty view, does not see: at ``u_slice2/in_header[189]``
it read +10.4 ps, 25 ps more than flat. The flat setup at SS is 6.9 ps better than the top's own. A hold margin of
about 15 ps on the slice inputs in the top's ECO round is the next step.
The checks' failing cases (``flat-timing-fails``, ``flat-ir-fails``) were not run again on this build.

``make picture-riverine_rmt`` drew ``runs/top_final.png`` from this build.

Slice clock tree 1: the SRAM clocks lead, the register tree does not balance
============================================================================

Run: ``make rmt_slice-cts NUM_CORES=6`` on the working tree after commit 1bffcc5, from the placed slice of that commit
(WNS +64.8 ps and hold -7 ps with ideal clocks). The figures after the tree were measured with the constraints of mode
``func``, estimated parasitics and propagated clocks, on a copy of the same tree and SRAM taps taken before timing repair.
The stage itself stopped in hold repair.

The clock tree is built on the stage's own settings: clock wires estimated on M5 (``set_wire_rc -clock -layer M5``), and
the seven SRAM clock pins taken off ``core_clk`` before the tree builder runs. After the tree each macro gets its own
BUFx6f beside its clock pin, because the 256x64 clock pin loads 25 fF. The buffer input is moved between the buffer outputs
of the ungated tree in six rounds, each aimed at an arrival 25 ps (FF) ahead of the mean of the registers that launch into
that macro's inputs. The constraints are then read again with the tree built, and setup and hold are repaired at SS and FF
with a hold margin of 20 ps.

SRAM clocks
-----------

The SRAM clocks come out ahead of their launching registers at every macro, and hold at every SRAM input pin is met
without a hold cell. The worst SRAM input is ``u_subif_way1`` ``wd_in[63]`` at +13.3 ps (FF), launched by
``u_command.cmd_data_q[63]``. The S1 to SRAM path keeps +10.7 ps (``u_mac_way1`` ``addr_in[3]``, SS).

.. list-table::
   :header-rows: 1

   * - Macro
     - Tap
     - Lead at FF (ps)
     - Lead at SS (ps)
   * - ``u_default_table``
     - ``clknet_leaf_1_core_clk``
     - 25.5
     - 45.2
   * - ``u_subif_way0``
     - ``clknet_leaf_4_core_clk``
     - 34.0
     - 62.6
   * - ``u_subif_way1``
     - ``delaynet_0_core_clk``
     - 28.4
     - 59.2
   * - ``u_subif_way2``
     - ``delaynet_1_core_clk``
     - 16.0
     - 36.2
   * - ``u_subif_way3``
     - ``delaynet_1_core_clk``
     - 16.6
     - 36.9
   * - ``u_mac_way0``
     - ``delaynet_9_core_clk``
     - 33.7
     - 73.6
   * - ``u_mac_way1``
     - ``delaynet_9_core_clk``
     - 33.4
     - 73.4

The lead nearly doubles from FF to SS, because the taps sit on chains of buffers whose delay scales with the corner.
Five macros lie outside 20 to 30 ps at FF. The taps are chosen before the new buffer inputs load the tree, and that load
then delays the launching registers by up to 7 ps.

Register tree
-------------

The tree builder balances the 56 clock gates against the 111 ungated registers only coarsely. Register latencies spread
from 275 to 389 ps at SS (167 to 262 ps at FF) around a mean of 348 ps. The ungated registers (command, response, event
and reset) hang behind a chain of eight BUFx24 delay buffers, and their leaf buffers lie up to 54 ps (FF) of wire away.
The scan chains are stitched by location across the gate groups, so a scan input whose flop is clocked late misses hold
against its neighbour:

.. code-block:: text

   u_command.rsp_valid$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)  288.67  189.12  -99.55 (VIOLATED)
   u_command.read_target_q[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  282.96  183.45  -99.52 (VIOLATED)

The launching flop ``r4_header[20]`` is clocked at 158 ps and ``u_command.rsp_valid`` at 268 ps (FF).
With the flow's constraints, 501 endpoints miss hold by more than 20 ps, 261 of them scan inputs.
Repair then ran out of buffers:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 3893 endpoints with hold violations.
       final |       0 |    3906 |            0 |    +3.8% | -66.486 | -8761.809 | u_command.rsp_valid$_SDFF_PN0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3906 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The setup misses that repair left (-75.8 ps, 18 endpoints) are all clock-gate enables such as ``u_r4_gate.u_icg/SE``.
The flow's constraints time ``scan_en`` as data at the core period, and a gate is clocked about 230 ps before the mean
arrival that the input delay counts from. Mode ``func`` holds ``scan_en`` at 0 and mode ``shift`` runs at 10 ns, so
neither mode has this path.

Other tree settings did not narrow the spread at FF. Each was built with the SRAM clock pins left off and no repair:

.. list-table::
   :header-rows: 1

   * - Tree builder options
     - Latency at FF (ps)
     - Hold WNS (ps)
   * - stock, clustered sinks
     - 167 to 262
     - -121.0
   * - with ``-balance_levels``
     - 167 to 262
     - -121.0
   * - without sink clustering
     - 194 to 276
     - -127.5
   * - BUFx12 root, BUFx4f to BUFx8 tree
     - 161 to 274
     - -134.3

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed, ideal clocks
     - Tree built, before repair
   * - WNS at SS (ps)
     - +64.8
     - +4.4 (SRAM read path into ``u_mac_way0.r3_vrf[2]``)
   * - TNS at SS (ps)
     - 0
     - 0
   * - hold WNS at FF (ps)
     - -7
     - -121.0
   * - worst hold at an SRAM input, FF (ps)
     - not measured
     - +13.3
   * - hold buffers
     - 0
     - 3,906 when repair stopped (RSZ-0060), -66.5 ps left
   * - register latency at SS, mean (range) (ps)
     - ideal
     - 348 (275 to 389)
   * - port registers, farthest from the mean, SS and FF (ps)
     - ideal
     - 41.0 and 45.2
   * - clock-pin slew at typical (ps)
     - ideal
     - 196 at ``r7_valid``, 10 pins over 60
   * - cells, cell area
     - 16,487, 2,766.5 um2
     - 17,376, 3,045.4 um2 (542 clock buffers)
   * - utilization (cells and macros over the core)
     - 50.7%
     - 52.7%

Not run: signoff's own timing on extracted parasitics, routing, and the shift mode. The SRAM timing rests on the
fakeram's typical-only view, so its figures are estimates.

Next
----

The SRAM taps stand as they are. The tree needs its gate branches and the ungated registers balanced within about
30 ps before hold repair can be judged, for example by giving the ungated registers leaf buffers near them instead of the
delay chain, and by clocking each wide header stage from gates placed near its registers. The flow's constraints also need
the clock-gate enables exempted from the ``scan_en`` input delay, with a written reason.

Make signoff 6: both revisions of the slice sign off from a clean checkout; the top's ECO does not finish
=======================================================================================================

Runs: ``make signoff NUM_CORES=14`` in a fresh clone of the repository at commit 90c42fa whose build folder was empty
(first start), then again at commit a9e21d7 on the stages that the first start had saved (second start). The clone sees
the locked limits through a link beside it, so the lock check ran. From this run on, ``make signoff`` builds revision A1
of the slice and judges it beside the top's flow, and builds the top's A1 beside the top's sign-off.

First start (commit 90c42fa)
----------------------------

.. code-block:: text

   signoff: PASS rmt_slice-flow (2132 s)
   signoff: FAIL riverine_rmt-flow (5879 s)
   signoff: PASS rmt_slice (963 s)
   signoff: PASS a1-slice-flow (1795 s)
   signoff: PASS rmt_slice_a1 (1001 s)
   signoff: failed: riverine_rmt-flow after 98 min

The slice was built from synthesis and signed off with the same figures as in record Make signoff 5, lock included:

.. code-block:: text

   SIGNOFF PASS rmt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=14924 ... power_mw=34.81 period_ns=0.943 setup_slack_ns=0.033627 hold_slack_ns=0.008411

Revision A1 of the slice was built on that database by ``make a1-eco``. Change 1 takes 3 spare cells
(``spare_default_inv_5``, ``spare_band2_inv_1``, ``spare_default_nor2_10``) and changes 9 nets. The route of the whole level
stopped once on a pin without access (``r2_header[27]$_DFF_P_/SE``), whose cell's 4 nets were then routed anew too, and was
clean 26 minutes after it began. Besides the 9 nets of the patch, 9 nets got new wires, ``core_clk_regs`` and a scan enable
among them. The A1 slice's sign-off, with the A0 database as its frozen start, passes:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 61 s
   SIGNOFF PASS rmt_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=14888 ... power_mw=34.811 period_ns=0.943 setup_slack_ns=0.033546 hold_slack_ns=0.008193

The top met timing at global route with no overflow (505 hold buffers there) and routed with no violation. Its timing
ECO read setup -27.2 ps, hold -19.4 ps and 39 slew and load misses before repair, with the port budgets' reference
registers chosen again on the extraction (commit 1f6b51e). Its setup repair then removed buffers, and the global router
stopped on the net that a removal merged:

.. code-block:: text

   [ERROR GRT-0013] Net u_slice7_init_done_wire is not present in FastRouteCore structures when trying to merge with net net7844
   Error: eco.tcl, 178 GRT-0013

The repair began at the clock gates' enables of the command buffers (-8.4 ps at ``g_slice[2].u_buffer.u_command_gate``),
which the reference registers of the placed tree had not shown, and took the buffer-removal move there. The top's
configuration no longer reads the constraints again at the ECO (commit a9e21d7), which returns its repair to that of
record Make signoff 5. A fix in ``flow/common/eco.tcl`` itself, such as a repair without buffer removal, changes the
slice's ECO key too and would have rebuilt both levels from the start, which this session had no time for.

Second start (commit a9e21d7)
-----------------------------

The slice's stages and its A1 were kept, and its two sign-off runs ran again with the same verdicts. The top began at its
timing ECO, which read setup -20.3 ps, hold -19.4 ps and 39 slew and load misses before repair, and stopped at the same
buffer removal on ``u_slice7_init_done_wire``, the net behind the buffer that the placement puts on that slice output.

Top ECO by hand (commit bc753cb)
--------------------------------

The ECO's setup repair now removes no buffer where a level sets ``ECO_SKIP_BUFFER_REMOVAL``, which the top does. That change
to ``flow/common/eco.tcl`` alters the slice's ECO key too, so a ``make signoff`` would have rebuilt both levels from the
start. The top's ECO was therefore run by hand in the same clone, with the flow's own command and that commit's
``eco.tcl``, on the routed top of the second start. The repair ran through:

.. code-block:: text

   eco before: setup WNS -20.3 ps TNS -31.9 ps (slow), hold WNS -19.4 ps TNS -249.4 ps (fast)
   [INFO RSZ-0038] Inserted 300 buffers in 181 nets.
   [INFO RSZ-0032] Inserted 250 hold buffers.
   eco round 1: 2991 cells added, 52 resized, 0 removed
   eco round 1: 5957 nets rerouted
   eco round 1: 352 nets on pins SE routed anew too

With hold repaired to 15 ps in place of 5, the hold repair's passes added about 2,400 cells, and 5,957 nets were routed
anew. The first route attempt stopped on a pin without access (``g_slice[3].u_buffer.g_word[0].word[11]$_DFF_P_/D``)
after its second pass, 25 minutes in. The second attempt, with that flop's nets routed anew too, went from 10,642
violations to 160 in six passes and then held between 136 and 160 up to its 13th pass, 55 minutes in. It was stopped there,
since the session had no time left for a third attempt or for the sign-off runs after it.

The route that keeps wires had as much to do here as a route of every net: the 15 ps hold margin brought about 2,400 new
cells besides the 550 of slew and setup repair, against 653 in all with 5 ps in record Make signoff 5, and each new cell
beside a routed flop can take its pin's last access. The margin came from the 12.8 ps that a re-laid scan hop lost in that
record. A margin for the re-laid nets alone, or fewer hold cells with the hold repair given the extraction's view of the
scan hops, are the next steps; neither was run.

What was not run
----------------

The top's final stage, its sign-off run, the project's own scripts on the top, the hand-off views of both revisions and
revision A1 of the top did not run in this record. The top's last whole sign-off run is that of record Make signoff 5.
CI passed at commit bc753cb (17 passed, 0 failed).

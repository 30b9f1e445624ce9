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
``g_slice_reset[k].rst_n_q``). No flop of its own could end it near the
mean, which led to the swap across chains (commit c236097), first at 10 ps and then at 5 ps (commit 2c5d414). The
slice's sign-off run of the second start passed (28 checks, setup +33.6 ps, hold +8.4 ps, as in records Make signoff 9
and 10) and was stopped with its A1 when the third start began.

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

Make signoff 11: the top's clock tree with chosen chain starts, stopped at global route
========================================================================================

Run: ``make signoff NUM_CORES=14`` at commit 36c2e7e (flow of commit 410f328) from 09:40 UTC on 25 December, in a
fresh clone whose build folder was copied from that of record Make signoff 10, so that the slice's stages and the top's
stages up to placement were current and the top began at its clock tree. It ran at the lowest scheduling priority beside
the top's A1 and its sign-off run of record Make signoff 10. The clone sees the locked limits through a link beside it.

What changed before it
----------------------

Commit 410f328, from the reading of record Make signoff 10's top sign-off run:

- the clock tree stage (``clock.tcl``) chooses each core_clk chain's first flop near the tree's mean latency, as it
  already chose the last, following buffers after the scan input port;
- the global route's hook (``grt_hold.tcl``) releases the dont-touch flags of the response mux's nets at the end of the
  stage, after its hold repairs.

The clock tree
--------------

.. code-block:: text

   clock: chain 48 now begins on g_slice\[7\].u_buffer.cmd_index\[7\]$_DFF_P_, 19.1 ps from the mean,
          in place of g_slice\[7\].u_buffer.cmd_data\[14\]$_DFF_P_ at 59.6 ps
   clock: chain 49 now begins on g_slice\[5\].u_buffer.g_pointer_sync\[2\].u_sync_write.stage2$_DFF_P_, 9.8 ps
          from the mean, in place of g_slice\[7\].u_buffer.cmd_data\[61\]$_DFF_P_ at 72.1 ps
   clock: chain 50 begins on u_counters.g_counter\[13\].value\[34\]$_SDFF_PP0_, 5.3 ps from the mean
   clock: chain 51 begins on u_counters.g_counter\[19\].value\[19\]$_SDFF_PP0_, 5.3 ps from the mean

The chain ends and the slice clock pins' padding are as in record Make signoff 10. The stage took 6.1 minutes.

The global route
----------------

The hook kept the 480 nets of the response mux after a join of slices from buffering, as before. The global route
ended with no overflow (423,177 um). The stage's repair then read 103 endpoints with setup violations after its slew
repair, the worst -302.7 ps at ``u_read_return.response_data[42]``, where the second start of record Make signoff 10
read 38 endpoints, the worst -177.9 ps at ``response_data[53]``, before the same repair took it to +31.1 ps. The two
clock tree stages read alike in their logs (124 setup and 1,102 hold endpoints before repair; 1,496 hold buffers here
against 1,506). After 94 iterations of that repair (setup -22.6 ps at
``g_slice[4].u_buffer.u_command_gate.u_icg_clone2/ENA``) the stage stopped:

.. code-block:: text

   [ERROR ODB-0372] Attempt to disconnect iterm _26133_/A2 of dont_touch net _13885_
   Error: global_route.tcl, 121 ODB-0372

``_26133_`` is a cell of the response mux and ``_13885_`` one of the nets kept from buffering; the repair's move on that
cell (a pin swap or a gate clone, whose columns were not zero) needed to disconnect a pin from a dont-touch net.

What was not run or not checked
-------------------------------

- Why the response registers read about 300 ps of setup miss at the global route on this clock tree is not read.
- Nothing after the top's global route ran: no detailed route, ECO, sign-off, own scripts or A1 of this top.
- The slice's two sign-off runs ran beside it and are not read here.

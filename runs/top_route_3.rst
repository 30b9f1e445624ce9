Top route 3: the top rebuilt on the routed slice
================================================

Runs: ``make signoff`` (12 threads for the top's flow), which rebuilt the top from its floorplan on the abstract and
timing views of the routed slice of Slice sign-off 2, at commits 812f44b (stopped at global route), 210bd06 and
5fa753f. A floorplan run at commit 210bd06 came first, alone.

Power grid
----------

In Top sign-off 1 the static drop reached 33.0% on VDD, at a clock buffer in the channel between ``u_slice4`` and
``u_slice5`` (y = 172 um). The macro grid of the slices had a halo of 1.0 um, and the core grid's M5 straps in each
channel stopped short of the first row beside a slice, so that row's rails met no strap over the channel's whole
length of 291 um and were fed only from the block's margins. With a halo of 0.5 um every rail of the floorplan meets
an M5 strap at least every 5.4 um, and no core-grid shape below M7 lies inside a slice's outline.

.. list-table::
   :header-rows: 1

   * - Floorplan grid
     - Halo 1.0 um
     - Halo 0.5 um
   * - rail ends with a gap over 12 um between M5 straps
     - 4 of 6,752 (three channels' first rows, 291.4 um; one row at y = 310.8 um, 16.2 um)
     - 0 of 6,752
   * - longest gap between M5 straps along a rail
     - 291.4 um
     - 5.4 um

Global route stop and the slice-output buffers
----------------------------------------------

The first rebuild (commit 812f44b) stopped before detailed routing, at the flow's 30 ps gate:

.. code-block:: text

   route: worst slack after global route -48.7 ps (setup), -9.1 ps (hold)
   [ERROR FLW-0941] route: slack below -30 ps, detailed routing not started

Every failing endpoint was an enable of a clock-gate clone of the command buffers (``u_command_gate``), through the
AND of the eight slices' ``init_done``. The worst path left ``u_slice7`` at 872 ps (SS): the slice's view gave
``core_clk`` to ``init_done`` 530.6 ps into 38.7 fF with a slew of 248 ps, since the net ran from the bottom slice to
the strip before its first buffer. The slice is timed with 4 fF on each output. The top now puts a BUFx4 beside every
slice output whose loads lie 20 um or more away (324 outputs, ``flow/riverine_rmt/slice_outputs.tcl``), before the
repair after global placement. ``insert_buffer`` stopped global placement there with EST-0104 (inconsistent
parasitics state), so the buffers are made by odb.

.. list-table::
   :header-rows: 1

   * - Global route (SS, estimate)
     - Commit 812f44b
     - With the slice-output buffers
   * - worst setup slack
     - -48.7 ps, a command-buffer clock gate
     - +0.9 ps
   * - setup TNS
     - -273.8 ps
     - 0
   * - worst hold slack
     - -9.1 ps
     - -0.7 ps

Detailed route
--------------

Detailed routing started from that global route and ended with no violation after 1 h 41 min at 12 threads (9,246
violations after the first pass, 355,322 um of wire, 302,534 vias), against 1 h 17 min for the top of Top sign-off 1.
The flow's final report, on its own extraction, reads setup -61.5 ps (TNS -1,296.9 ps) at SS. The worst path runs
from ``u_slice6/evt_subif_miss`` through a counter's carry chain, which carries hold buffers, to
``u_counters.g_counter[14].value[45]``; the counters are clocked late, behind the root delay that brings the slices'
clock pins to their targets. The global-route estimate had read the worst setup slack 62.4 ps better (+0.9 ps).

No timing ECO ran at the top in this build (``ECO_ROUNDS`` 0): a round routes the whole top again.

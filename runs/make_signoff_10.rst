Make signoff 10: the top's global route repaired on the response mux's branches
================================================================================

Runs: ``make signoff NUM_CORES=14`` in the clone of record Make signoff 9, whose stages up to the top's clock tree were
current for the RTL of commit 6792a91 (the fabric-reset repair). Three starts: from the top's global route at commit
2501b1c from 22:37 UTC and at commit 92594c7 from 23:21 UTC (24 December), and from the top's timing ECO at commit
db8ce0a from 05:19 UTC (25 December). The slice's stages were up to date in all three, and the slice's two sign-off
runs ran again beside the top's flow in each start. The clone sees the locked
limits through a link beside it, so the lock check ran.

What changed before it
----------------------

Record Make signoff 9 ended at the route gate (setup -60.5 ps, hold -24.2 ps on ``u_read_return.response_data``). A
session on that run's databases read the cause in two parts:

- The setup miss was made by the stage's hold repair. After the clock tree the select path to
  ``response_data[57]/D`` had +88.7 ps (placement estimate). The stage's repair walks each hold path from its start and
  puts a buffer at every driver whose loads miss hold. Two of its buffers went on the legs after the mux's joins
  (``hold11026`` between the AO221 ``_26089_`` and the OA21 ``_26090_``, ``hold10314`` before the register), which the
  select path shares, and after legalisation they read 84.1 ps and 62.3 ps at SS.
- The hold misses come from the register's clock. At FF, ``response_data[51]``'s clock pin is reached at 381.0 ps on
  the clock tree's placement estimate and at 470.6 ps on the global route's. The net ``net8431``
  (``max_length8432`` at (128.8, 309.4) um to ``max_length8431`` at (123.9, 252.2) um, six loads) crosses slice 3. Its
  guide goes west on M6 to x = 46.7 um, down M7 there and back east on M4, and that stage takes 110.4 ps at FF against
  43.4 ps on the estimate. Every register behind ``clkbuf_1_1__f_core_clk``'s south branch is late by about the same.

So, commit 2501b1c: the global route's hook (``grt.tcl``) sets the database's dont-touch flag on the 480 nets of the
response registers' fan-in that join two or more slices. The 958 branch nets, each from one slice output to its first
join, stay open to the repairs, and each has over 380 ps of setup slack. The detour of ``net8431`` is not mended.

First start (commit 2501b1c)
----------------------------

The global route ended with no overflow after its extra iterations (285 s). Its repair:

.. code-block:: text

   grt: 480 nets of the response mux after a join of slices kept from buffering, 958 branch nets
        from a single slice left to the repairs (64 registers)
   repair_design: 97 slew and 7 capacitance violations, 203 buffers, 31 resized
   setup: 38 endpoints before; final WNS +31.1 ps
   hold: 269 endpoints before, WNS -80.2 ps; final WNS -32.4 ps (TNS -968.9 ps) after 141 hold buffers, RSZ-0066
   [ERROR FLW-0941] route: slack below -30 ps, detailed routing not started

A session on the stage's database (the same estimate) read setup +7.97 ps (``scan_out[3]``; the select path now met)
and hold -32.44 ps at ``response_data[51]/D``, whose path from ``u_slice2`` carries no hold buffer on its branch.
With the debug output of ``repair_timing -hold`` in that session, one pass put a buffer on ``u_slice2/rsp_data[51]``'s
branch. The same repair with the stage's margins (setup 30 ps, hold 0), all passes, then legalisation and an incremental
global route, in a session of its own:

.. code-block:: text

   Found 159 endpoints with hold violations.
   final WNS +0.015 ps; Inserted 475 hold buffers; repair took 59 s
   detailed_placement: max displacement 3.1 um
   worst slack max 7.97 ps, min -0.31 ps (TNS -0.36 ps)

Why the stage's own repair left those branches is not found. Commit 92594c7 runs the same hold repair once more at the
end of the stage (``grt_hold.tcl``, POST_GLOBAL_ROUTE_TCL), with legalisation and an incremental global route, and writes
the guides again.

Second start (commit 92594c7)
-----------------------------

.. code-block:: text

   (stage's repair as in the first start: setup +31.1 ps; hold -32.4 ps after 141 buffers, RSZ-0066)
   grt hold: hold repair again on the legalised global route
   Found 55 endpoints with hold violations.  final WNS +0.015 ps; Inserted 371 hold buffers.
   detailed_placement: max displacement 3.1 um
   worst slack max 31.10, min -0.38
   route: worst slack after global route 31.1 ps (setup), -0.4 ps (hold)

The global route ended with no overflow (257 s, 423,184 um, as in record Make signoff 9's third start). The stage took 29.0 minutes, 5.6 of them in the hook. Detailed routing started at 23:54 UTC.

.. code-block:: text

   detailed route: 10,662, 1,361, 856, 31, 4 and 0 violations in six passes; 99.1 minutes (12 threads)
   eco before: setup WNS -10.8 ps TNS -10.8 ps (slow), hold WNS -23.3 ps TNS -563.5 ps (fast)
   eco before: 77 slew and load misses
   eco round 1: 877 cells added, 40 resized, 0 removed
   eco round 1: 1747 nets rerouted
   eco round 1: 341 nets on pins SE routed anew too

The first pass of the detailed route took 39 minutes, against 28 in record Make signoff 8; CI ran beside it from
00:31 UTC at a lower priority.

The round's route with the other wires kept went 7,646 and 810 violations in its first two passes and then stopped at
pins without access (DRT-1231 at ``g_slice[1].u_buffer.g_word[3].word[67]/SI`` and
``g_slice[0].u_buffer.g_word[2].word[8]/SI``) about 60 minutes in; its next attempt routes that cell's nets anew as well,
and was running from 03:09 UTC.

The slice
---------

.. code-block:: text

   SIGNOFF PASS rmt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rmt_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures as in Make signoff 8 and 9: setup +33.6 ps (A1 +33.5 ps), hold +8.4 ps (A1 +8.2 ps), 34.75 mW. The first start's
slice runs were stopped with that start, and these are the second start's.

CI
--

``.ci/run`` in a fresh clone at commit 92594c7 with an empty HOME: ``19 passed, 0 failed``.

Reading
-------

- Kept from buffering, the response mux's joins no longer take hold buffers, and the select path met setup at the
  global route (+7.97 ps worst of the level in the first start, +31.1 ps in the second, where the path of record Make
  signoff 9 read -60.5 ps). The hold delay went on the slices' branches and on the counters' read paths.
- The late clock of the response registers (``net8431``'s detour over slice 3, about 90 ps at FF) is not mended; the
  hold buffers on the branches make up for it.
- The stage's own hold repair stopping short, and the same repair mending every miss when run again, is not explained.

Third start (commit db8ce0a)
----------------------------

The second start's timing ECO ended with the session, in the first pass of its second route attempt. Its first attempt
had stopped in its third pass at the scan inputs of two command-buffer flops, and the next would route only the first
of them anew. Commit db8ce0a routes the scan input nets anew from the first attempt on, as the scan enable nets were
already: 5,160 of the 5,720 scan inputs share their net with the previous flop's functional output, so those nets took
new wires after the repair. The start ran ``make signoff NUM_CORES=14`` in the same clone from 05:19 UTC; the stages up
to the detailed route were current, and the timing ECO ran again from its start.

.. code-block:: text

   eco before: setup WNS -10.8 ps TNS -10.8 ps (slow), hold WNS -23.3 ps TNS -563.5 ps (fast)
   eco before: 77 slew and load misses
   eco round 1: 877 cells added, 40 resized, 0 removed
   eco round 1: 1747 nets rerouted
   eco round 1: 5523 nets on pins SE SI routed anew too
   route, other wires kept: 11,294, 844, 578, 22, 2, 2 and 0 violations in seven passes; 100.0 minutes (12 threads)
   eco round 1: route with the other wires kept clean
   eco after round 1: setup WNS 3.5 ps TNS 0.0 ps (slow), hold WNS -9.0 ps TNS -23.1 ps (fast)
   eco after round 1: 17 slew and load misses
   signoff: riverine_rmt eco2: no round 2 at this level

The top's flow step took 116.6 minutes (timing ECO, final stage and GDS).

The top's sign-off run
~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   SIGNOFF FAIL riverine_rmt (not signed off): 25 passed; failed: clocks, electrical, faults; open: ir, slack;
                not applicable: frozen, antenna, rebuilt, record
   FAIL  electrical  slew/func/SS: 17 pins over; worst _26135_/C 0.4189 ns (at most 0.32), _26094_/C 0.4026 ns
                     (TT 5 pins, FF 4 pins; the same in shift)
   OPEN  slack       hold/func/FF: -0.008991 ns, u_reset_ctrl.g_slice_reset[6].rst_n_q/QN to
                     g_slice[6].u_buffer.cmd_target[0]/SI; 8 of 13873 endpoints miss, by 0.02313 ns in all (shift alike)
   OPEN  ir          drop/VDD: 2.8593 % (at most 2), drop/VSS: 2.6869 %
   FAIL  clocks      port_skew/func/SS/core_clk: 0.11872 ns (at most 0.04715), g_slice[7].u_buffer.cmd_data[61]/CLK
                     at 0.592, mean 0.4733; 3 of 8 port registers over (TT 103.5 ps, FF 96.7 ps)
   ERROR faults      fabric_reset_raw_push: the patch must say in its first lines that it is a deliberate test bug
   PASS  mutants     2 of 2 items (survivors 19 and 29: the masked entries' override reset branch, as in record
                     Bench, coverage and mutants)
   figures: setup_slack_ns=0.00665 hold_slack_ns=-0.008991 power_mw=289.88 synth_cells=19768

The own flat timing (``make flat-timing``) fails on hold at FF in func at -9.0 ps (TNS -32.9 ps), as the top's own run
reads; setup passes in both modes (+6.6 ps) and shift passes hold (+1.1 ps). The own flat drop (``make flat-ir``) passes:
VDD 1.562% in the slices' cells and 0.702% in the top's, VSS 0.997% and 0.731%, at 289.9 mW, with all 1,344 feed points of
each rail fed. ``make checks``, ``check-floorplan``, ``xprop``, ``fabric-reset`` and their failing cases pass. ``make cell-breakdown``
passes: 30,257 placed cells (4,580.7 um2), 3,369 of them hold buffers (1,228 on core_clk register inputs, 442 on
core_clk scan inputs only, 1,064 on hclk scan inputs only, 572 on slice inputs), 1,146 clock tree cells, 1,370 spares.

Setup is met at every corner and mode (+6.65 ps). Bench, coverage, equivalence, RTL comparison, gate-level simulation,
crossings, LVS, DRC and the lock check pass.

Reading of the sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Slew: the worst pins (``_26135_``, ``_26094_``, ``_26115_``, ``_26110_``, ``_26089_`` and others) are the response
  mux's cells after a join of slices. The dont-touch flags that the global route set on those 480 nets stay in the
  database, so neither the route's repair nor the timing ECO's could buffer them.
- Port skew: the core_clk port registers are the first and last flops of chains 48 to 51. The clock tree stage chose
  each chain's last flop near the tree's mean (``clock.tcl``), not its first. Chains 48 and 49 began on slice 7's
  command registers (``cmd_data[14]`` and ``cmd_data[61]``) behind its command clock gate, 59.6 and 72.1 ps from the
  mean on the tree's estimate, and the repairs put 12 and 15 hold buffers between ``scan_in[48]`` and
  ``scan_in[49]`` and those flops.
- Hold: the eight misses are a reset register's output into a scan input, read-pointer paths into slice 7's command
  register (whose clock reaches it at 442.6 ps at FF through ``max_length8429`` and ``max_length8428``, against
  284.3 ps at the launching register), and three scan hops between command-buffer words. The round repaired hold to
  +5 ps on the extracted wires before its route laid the scan input nets again.
- Faults: the bad-input patch of ``make fabric-reset`` had no line naming it a deliberate test bug; commit 26c4132
  adds it, and ``make fabric-reset-fails`` still fails on the patched RTL.
- IR: the 'tool:' row was tried again: the command's figures are VDD 2.8593% and VSS 2.6869%, as before.

The top's revision A1
~~~~~~~~~~~~~~~~~~~~~

Built on this start's database beside the top's sign-off run (6 threads, 157 minutes): change 2 on 18 spare gates
(1 AOI22, 5 INV, 5 NAND2, 6 NOR2, 1 OAI22) and 1 spare flop, and the whole level routed again (99, 42 and 0 violations
in three passes).

.. code-block:: text

   SIGNOFF FAIL riverine_rmt_a1 (not signed off): 27 passed; failed: clocks; open: ir, slack, electrical;
                not applicable: antenna, rebuilt, record
   FAIL  clocks      port_skew/func/SS/core_clk: 0.11807 ns (at most 0.04715), as A0
   OPEN  slack       setup/func/SS: -0.025381 ns, ahb_haddr[9] to u_ahb.ahb_hrdata[17]/D, 1 of 13936 endpoints;
                     hold/func/FF: -0.007484 ns, 6 of 13874 endpoints (shift alike)
   OPEN  electrical  slew/func/SS: 18 pins over; worst _26135_/C 0.4189 ns
   OPEN  ir          drop/VDD: 2.8593 %, drop/VSS: 2.687 %
   A1 SPARES PASS riverine_rmt: 18 spare gates, under 30
   LAYERS PASS riverine_rmt: 18 base layers identical
   changed shapes: M1 244, M2 5570, M3 6834, M4 2346, M5 809, M6 504, M7 25; V1 841, V2 3353, V3 1378, V4 242,
                   V5 321, V6 17

The frozen check (A0 as the start), bench, equivalence, RTL comparison, LVS, DRC and the faults pass. The hand-off
views of A0 and A1 were written (``make handoff-A0``, ``handoff-A1``), and ``make a1-bench-fails`` failed as it must.
The third start ended at 10:46 UTC after 326 minutes: ``signoff: failed: riverine_rmt flat-timing riverine_rmt_a1``. Layout pictures: ``make_signoff_10_top.png`` (A0,
``make picture-riverine_rmt``) and ``make_signoff_10_top_a1.png`` (A1, ``make picture-a1-riverine_rmt``) beside this
record.

A second ECO round, tried in scratch sessions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a copy of this start's first-round database, with the stage's own commands in sessions of 2 or 4 threads:

- the repair stopped at EST-0104 (inconsistent parasitics state) at its first step, as in records Make signoff 7
  and 8; the detailed route's own database (``route.odb``) repaired with the same commands;
- a global route in the session routed no net (``Routed nets: 0``) on either database;
- with the fillers removed before the parasitics estimate, EST-0104 did not come; the slew repair then stopped at
  RSZ-0074 (``net _05394_``: the stored route reaches 1 of its 2 pins), and the hold repair alone ran and left hold at
  +5.1 ps (26 buffers, on that session's estimate);
- with every net's guide replaced by a fresh global route of the copy without its wires (``read_guides``), the slew
  repair stopped at RSZ-0074 again (``net7026``, 1 of 5 pins).

No second round is in the flow; what stops its repair is not found beyond this.

After the run
~~~~~~~~~~~~~

Commit 410f328 makes two changes to the top's flow from this reading, neither laid out yet:

- the clock tree stage also moves each core_clk chain's first flop to one near the tree's mean (a scratch clock tree
  stage on this record's placement: chain 48 now begins 19.1 ps from the mean in place of 59.6 ps, chain 49 9.8 ps in
  place of 72.1 ps); chains 50 and 51 begin behind buffers that the placement's repair put after their ports, which
  that trial's version did not follow (FLW-0935, chain left as it is); the committed version follows them, which a
  session on the placed database showed (it found both chains' first flops and moved a flop to the front of chain 50
  in the right order on made-up latencies), not a clock tree stage;
- the global route releases the response mux's dont-touch flags at the end of the stage, after its hold repairs.

What was not run or not checked
-------------------------------

- The stages up to the top's detailed route came from the second start and, before the global route, from record Make
  signoff 9; no start ran from an empty build folder.
- The clock tree and global route changes of commit 410f328 are not laid out; only the clock tree stage ran, in a
  scratch session, with the version before the chain start followed buffers after a port.
- No timed gate-level simulation of an asynchronous ``ahb_hresetn`` fall was run; the structural check stands.

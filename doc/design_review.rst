Design review
=============

The plan was reviewed against the requirements alone before design work began, by working concrete cases through it.
A second set of cases was later worked through the plan and the interface specification.
Each row gives the failing case, its severity, the fix, and the test or run that covers it.
Bench runs are named by their plusargs (for example ``test=workload``).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Headers during table initialization had two opposite rules, so a header in cycle 100 of the 256-cycle initialization could not be checked, and dropping them lost about 240 headers per slice after each core reset.
     - serious
     - Headers are dropped only while the slice's registered reset is asserted, and leave marked ``init`` and L2 until ``init_done``. The edge count to the first accepted header is specified.
     - bench run ``test=core_reset``
   * - R2
     - Two queued reads to one slice on an idle link execute in consecutive slots, so the second response overran the single response register.
     - serious
     - A table read is one AHB read that queues behind the writes and holds the bus until its data returns, so one read is outstanding.
     - bench run ``test=reads``
   * - R3
     - A fabric reset with a command presented either withdrew it without ``cmd_ack`` or replayed stale storage entries.
     - serious
     - The core side moves the buffer head into a command register that only ``cmd_ack`` or the core reset clears. Buffers are emptied without resetting a pointer (see C2).
     - bench run ``test=fabric_reset``
   * - R4
     - A synchronized fabric reset answered a transfer in the first cycle after release while the registers were still in reset, and held ``ahb_hreadyout`` low into reset.
     - serious
     - ``ahb_hresetn`` is the ``hclk`` domain's synchronous reset. ``ahb_hreadyout`` resets to 1.
     - bench runs ``test=fabric_reset`` and ``test=core_reset``
   * - R5
     - Delaying the SRAM clocks made every SRAM input about 20 ps short of hold at FF.
     - serious
     - SRAM clock pins hang 20 to 30 ps earlier than their launching flops, and two delay cells per SRAM input are budgeted in the pin channels.
     - slice clock tree and hold repair run, with FF hold on every SRAM input reported by ``make sram-hold`` (records Slice route 5 and Slice sign-off 2: on the routed slice after its timing ECO every SRAM input meets hold at FF, worst +23.9 ps, but the measured clock leads of 28.7 to 60.6 ps miss the planned 20 to 30 ps for six of the seven macros; the tree put each macro within 3 ps of its 25 ps target before routing). A setting of each lead on the extracted wires in the timing ECO stage (record Slice SRAM clock leads), now chosen in a session of its own and built before the stage sets its parasitics, routed clean in a trial at 3 threads with five of seven leads within 20 to 30 ps (26.4 to 29.0 and 22.6 ps); subinterface way 0 reads 19.1 ps and way 1 -4.5 ps, which only an earlier clock can mend. The slice so built left 96 nets without wires (record Slice sign-off 5), so the tuning is switched off again and the range stays open. Built inside the ECO session with the level routed globally again, the tuning stopped the round's repair (RSZ-0074, record Slice SRAM clock leads, trial 3). After these three attempts the range is missed and stays open in ``signoff/pending`` (row ``sram_clock_leads``); subinterface way 1's clock arrives with its registers' clocks, so only an earlier tap on the clock trunk can give it a lead. The tuning is off, and every SRAM input meets hold at FF
   * - R6
     - Letting any overriding masked hit win needs a second 16-way priority select, well over the 30 spare gates of a metal-only change.
     - serious
     - Change 1 is read as the lowest masked hit winning over an exact hit when its own override flag is set. A0 carries that flag to the merge stage.
     - bench run ``test=lookup`` (A0 reading), A1 bench cases and equivalence proof (not built yet)
   * - R7
     - A spare grid of 35 um cannot land in all three 14 um pin channels, leaving points over 40 um from a spare.
     - serious
     - Clusters placed by region, one in each pin channel.
     - spare-cell script (``make check-spares-rmt_slice``, ``check-spares-riverine_rmt``), seen to fail with a cluster removed (``make check-spares-fails``). It passes on the placed slice (3.94%, worst point 21.5 um from a spare flop), on the routed slice (3.45%, 21.6 um, record Slice sign-off 2), in a trial on the placed top (3.92%, 20.6 um), and on the routed top (3.49%, 20.7 um, record Top sign-off 1; 3.47%, 20.7 um, record Top sign-off 2).
   * - R8
     - A top grid on M8 and M9 collided with the chip's own grid.
     - serious
     - The top's grid ends at M7, whose straps are the supply pins, fed at the chip grid's M8 pitch.
     - ``signoff run`` ir at both levels, and routing with M7 as the top layer. The slice read 1.60% against its 1.0% (record Slice sign-off 1) and, with its 64x28 macro's own grid, 0.987% (record Slice sign-off 2). The top, fed at the generated points on its M7 straps (written from its floorplan by ``scripts/flow/power_sources.tcl``), read 33.0% on VDD against its 2.0% (record Top sign-off 1), where channel rails met no M5 strap; with the core grid 0.5 um from the slices it reads 10.1% on VDD and 9.85% on VSS, now at the slices' own supply pins (records Top route 3 and Top sign-off 2), and 10.05% and 9.86% on the top rebuilt on the signed-off slice (record Top sign-off 3; the slice reads 0.938%, Slice sign-off 4). That analysis draws each slice's power at its pins' centres. Laid out flat by the project's own check (record Flat IR 1) the drop is 6.66% on VDD and 6.05% on VSS, mostly in the M7 straps between feed points 40 um apart; about three times their present share of M7 brings it near the 3% budget. Such grids take the M7 tracks of the top's wires to the far slices: at 2.7 um the global route kept overflow, and at 3.6 um and 5.4 um those wires lost 56 ps and 27 ps of setup after repair (record Top route 4). With the SRAMs at the specification's 3.5 mW and 1.0 mW, which the sign-off configuration adds to each macro's own 2.98 mW, one pair every 5.4 um meets both budgets in the flat analysis (2.73% and 1.49% on VDD, record Flat IR 2). With the feed points written from each build's floorplan by make, the top reads 9.77% on VDD and 9.22% on VSS, and the slice 0.898% (record Make signoff 4). Open.
   * - R9
     - Four slice chains of at most 1,000 flops overflow at 16 masked entries.
     - minor
     - Six chains per slice, at most 800 flops each.
     - scan shift simulation through every chain (``make check-scan-rmt_slice``, ``check-scan-riverine_rmt``) and the chain lengths in the floorplan check. Six chains of 671 or 672 flops per slice, also on the routed slice.
   * - R10
     - A masked control word gated by its write never saw the synchronous reset, so a valid entry survived a core reset.
     - minor
     - A gated register with a reset value has the reset in its gate enable.
     - bench run ``test=core_reset``
   * - R11
     - The header bus could not cross the macros on M5, which runs vertically.
     - minor
     - The bus crosses on M6 over the macros and in the band beside them.
     - slice global route with no overflow and its congestion map after the clock tree (record Slice global route 4), and detailed routing with no violation (records Slice sign-off 1 and Slice route 5).
   * - R12
     - A throughput window from the first input to the last output reads 7.497 against a limit of 7.5.
     - minor
     - Headers are counted over whole 16-cycle periods after the pipeline has filled.
     - bench run ``test=workload`` and its ``FIGURE headers_per_cycle`` line
   * - R13
     - The top's spare flops in the channels and margins had no clock leaf nearby.
     - minor
     - They are clock-tree sinks in A0.
     - spare-cell script, which checks that every spare flop's clock pin is on a clock net; it passes on the placed and routed slice, in a trial on the placed top with spare flops on both ``core_clk`` and ``hclk``, and on the routed top (record Top sign-off 1).
   * - R14
     - Slice timing views written with ``set_driving_cell`` on the clock read hold about 23 ps better at the top than flat timing.
     - minor
     - Views are written from an SDC without it, one corner per session.
     - views written without the clock's driving cell, one corner per session, from the routed slice with its extraction (``scripts/flow/write_views.tcl``), and the flat-timing script (``make flat-timing``, with its failing cases ``make flat-timing-fails`` and ``flat-timing-fails-annotation``). On the final netlists of both levels it read setup -51.7 ps and hold -53.7 ps at SS in func (record Flat timing 1), and on the rebuilt top -53.9 and -57.4 ps, against -61.5 and +6.1 in the top's own run (record Flat timing 2). On the signed-off slice the reference gap no longer shows, and hold in func reads 3.3 to 6.2 ps worse flat than in the top's own run (record Flat timing 3); on the top rebuilt with one timing ECO round, setup passes flat (+28.5 ps at SS) and hold misses by -14.9 ps at FF at ``u_slice2``'s input registers, 25 ps worse at that pin than the top's own run (record Top sign-off 4). The top's clock tree now gives the slices' clock pins 30 ps more hold margin (``flow/riverine_rmt/clock.tcl``): on that build flat hold equals the top's own figure at the slices' inputs (difference 0.0 ps, records Make signoff 3 and Make signoff 4), while both read -13.2 ps at FF on the top's own input paths (record Make signoff 4): open until a flat run passes.

Second review cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With two consecutive idle slots, a command held until ``cmd_ack`` executed again in the second slot, and the second ack made the top drop the next command unexecuted.
     - serious
     - After executing a command the slice executes no other until it has seen ``cmd_valid`` low. The top lowers ``cmd_valid`` for a cycle after each ack.
     - bench run ``test=bypass`` with consecutive idle slots
   * - C2
     - At the start of a fabric reset the write pointer cleared before the core saw the reset, so the core read an old, completed write from the buffer and executed it again.
     - serious
     - No pointer is reset while the other side reads it. Buffers are emptied by loading the read pointer with the synchronized write pointer, under a four-phase flush handshake.
     - bench run ``test=fabric_reset``, and the crossing structure in ``signoff run`` crossings
   * - C3
     - A table read presented to a slice survived a short fabric reset, and its response answered the next AHB read with wrong data.
     - serious
     - The core marks a read presented or in flight at the flush as discarded and drops its response. The request and acknowledge phases are aligned before a new read is taken.
     - bench run ``test=fabric_reset``, which resets the fabric at eight offsets while a read waits in a busy slice's command register
   * - C4
     - An untagged header with a leftover value in its outer VID field missed a router MAC installed with VID 0.
     - serious
     - The effective VID, zero when absent, is formed once and used by the subinterface, exact MAC and masked MAC keys.
     - bench run ``test=lookup``
   * - C5
     - An exact edge count to the first accepted header cannot hold when ``core_rst_n`` rises within the synchronizer's window.
     - serious
     - Acceptance begins at E5, or at E6 when the rise falls in the window. A parser starts at E6.
     - bench run ``test=core_reset``, which accepts either edge and requires nothing earlier

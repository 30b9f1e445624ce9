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
     - Each SRAM clock pin has a buffer of its own on the register-tree tap that puts it 25 ps (FF) ahead of its launching registers at the clock tree step.
     - ``make sram-hold``: every SRAM input holds at FF on the signed-off slice (record Slice SRAM clock leads). Three attempts to hold the leads to 20 to 30 ps failed (records Slice sign-off 2, Slice SRAM clock leads, Slice sign-off 5), so the plan sets no lead range.
   * - R6
     - Letting any overriding masked hit win needs a second 16-way priority select, well over the 30 spare gates of a metal-only change.
     - serious
     - Change 1 is read as the lowest masked hit winning over an exact hit when its own override flag is set. A0 carries that flag to the merge stage.
     - bench run ``test=lookup`` (A0), the A1 bench on the patched sources and ``make a1-bench-fails``, and the equivalence check of the A1 sign-off runs
   * - R7
     - A spare grid of 35 um cannot land in all three 14 um pin channels, leaving points over 40 um from a spare.
     - serious
     - Clusters placed by region, one in each pin channel.
     - spare-cell script (``make check-spares-rmt_slice``, ``check-spares-riverine_rmt``), seen to fail with a cluster removed (``make check-spares-fails``). It passes on both routed levels (records Slice sign-off 2, Top sign-off 2).
   * - R8
     - A top grid on M8 and M9 collided with the chip's own grid.
     - serious
     - The top's grid ends at M7, whose straps are the supply pins, fed at the chip grid's M8 pitch.
     - ``signoff run`` ir at both levels and the flat check ``make flat-ir``. The slice meets its 1.0%. At the top the command's figure is held up by its draw at the slices' pin centres (record IR breakdown 2), a 'tool:' row for which the flat check stands in. Open.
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
     - Views are written from an SDC without it, one corner per session, from the routed slice and its extraction. A model keeps one late delay per output arc, which the top derated again: its delays to the outputs are written without derating, and the fast and typical views hold the early arrivals (record Make signoff 8).
     - ``make flat-timing``, with its failing cases ``flat-timing-fails`` and ``flat-timing-fails-annotation``. The driving-cell gap is gone (record Flat timing 3); the late-delay gap was 10.7 ps in record Make signoff 7. Open until a flat run passes.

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
   * - C6
     - ``ahb_hresetn`` falling asynchronously, as AHB-Lite allows, inside the setup window of the edge that ends a WRITE_CMD's data phase: the buffer's write-pointer registers took the push while the storage word's clock gate did not, so the pointer moved over a word that held an old command, which the core then executed again. A request toggle could likewise move without its fields.
     - serious
     - The port stays out of the next state of every register that keeps its value through a fabric reset. A push writes its storage word whatever the port, and one register a buffer decides from the port whether the write pointer takes the word at the next edge. A request is sent whatever the port, and the flush discards one sent in the reset's first cycle.
     - ``make fabric-reset``: on the top's RTL, every flop whose next state reads ``ahb_hresetn`` is set to a constant with the port low; it fails on RTL whose push reads the port (``make fabric-reset-fails``, and a fault of the top's sign-off)

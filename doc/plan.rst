riverine-rmt plan
=================

riverine-rmt resolves the logical interface, the VRF and the L2/L3 decision of the headers of one ingress pipe group.
Eight identical slices sit under a top that holds the AHB-Lite port, the command buffers, the counters and the resets.
Each slice takes one 192-bit header per ``core_clk`` cycle on its west edge and returns it seven cycles later on its east edge with a 40-bit result.
The design is built in ASAP7 with the flow's fakeram macros and runs at 1.06 GHz (943 ps) at SS, 0.63 V and 100 C.

The ports, formats, register map and ordering rules are given in the interface specification.
This document gives the internal structure, the clocking and the physical plan, and derives the main sizes and margins.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - slice
     - ``rmt_slice``
     - ``u_slice0`` to ``u_slice7``
     - header pipeline, key builder, seven SRAMs, masked entries, merge, command execution, initialization
   * - top
     - ``riverine_rmt``
     - 1
     - AHB-Lite subordinate, registers, eight command buffers and command registers, read handshake, 32 counters, reset synchronizers, port buffers

The slice is a hardened partition. The top instantiates it eight times with no parameter override.

Sizing
~~~~~~

The number of masked entries per slice, ``MASKED_ENTRIES``, sets most of the slice's size. It may lie between 8 and 16.
It is chosen as the value whose synthesized slice comes nearest 21,000 cells. Every value gives fewer cells than that,
so ``MASKED_ENTRIES`` is 16, and the slice synthesizes to about 15,300 cells. The planned size of the slice is corrected to that figure.
The top, with the slices as black boxes, synthesizes to about 19,800 cells, of which 5,543 are flops, against its estimate of 13,000.

The planned size of the top is corrected to about 32,000 placed cells, the slices not counted: the routed top of record
Make signoff 4 placed 31,719, and that of record Make signoff 7 places 28,854. The estimate left out most of what the top
holds. The planned counters and command buffers alone take 4,776 flops and 9,240 cells of logic, more than the whole
estimate, and the flow adds port buffers, hold buffers, repair buffers, the clock tree and spares. In the table below
(``make cell-breakdown`` on the routed top of record Make signoff 7), logic is counted with a group when every register
that it feeds belongs to that group. Taps (7,907), fillers and decaps (73,881) are not counted, as in the sign-off
report's cell count.

.. list-table::
   :header-rows: 1

   * - Part of the routed top
     - Cells
     - Area (um2)
   * - counters, flops and logic
     - 1,568 and 4,594
     - 1,014
   * - command buffers, flops and logic
     - 3,208 and 4,646
     - 1,568
   * - AHB registers, read return, resets and synchronizers, flops and logic
     - 799 and 3,412
     - 654
   * - port buffers (top ports and slice outputs)
     - 3,798
     - 287
   * - hold buffers
     - 2,265
     - 165
   * - other repair buffers and cloned gates
     - 2,183
     - 289
   * - clock tree, with the clock gates, their clones and the spare flops' own clock buffers
     - 1,021
     - 322
   * - spares, with their tie cells
     - 1,360
     - 157
   * - total
     - 28,854
     - 4,455

Part of the hold buffers is there for a fixable cause: 1,670 of the 2,265 feed scan inputs only (1,166 of them on
``hclk`` registers), where a chain hops between registers of different clock leaves, and 360 feed the slices' inputs,
which the top's hold repair treats with 30 ps more margin (design review R14). That part is not yet fixed. With the
slice at 21,379 placed cells, the block places about 200,000 cells against the 181,000 of the requirements.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 850dc5e. Later changes need a reason from a report, a review finding or a failing test.

Slice pipeline
--------------

A header sampled at edge e is held in stage register R1 in cycle e and reaches R7, which drives the east ports, in cycle e+6.
The parser's cycle c is sampled at edge c+1, so the header leaves in cycle c+7. Every header takes this path, so the latency is fixed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - S1
     - e
     - input registers. Effective VIDs, subinterface and MAC keys, four subinterface hashes, two MAC hashes and the default-table address are formed and driven into the SRAM address pins, unless the cycle is a slot with a command or initialization owns the SRAMs.
   * - S2
     - e+1
     - SRAM read cycle. Read data, same-cycle bypass, key compares of the six ways, default entry valid, masked compares with their own bypass.
   * - S3
     - e+2
     - lowest subinterface way or default fallback, exact MAC way or lowest masked entry, masked priority.
   * - S4
     - e+3
     - L3 decision, exception code, result word, counter events.
   * - S5, S6
     - e+4, e+5
     - transport across the east zone
   * - S7
     - e+6
     - output registers

The 192-bit header is carried through all seven registers beside the lookup. Each stage's data registers load only with their valid bit,
through a clock gate, so the east outputs hold their values when ``out_valid`` is low. Only the valid bits have a reset.

SRAM read cycle
~~~~~~~~~~~~~~~

The fakeram read data arrives 218 ps after the clock (typical view, 240 ps with its 10% derate).
The rest of S2 holds a two-input bypass multiplexer and an equality compare of 32 bits (subinterface) or 52 bits (router MAC).
The bypass select is formed from registered values (the command's target and index against the header's registered indices), in parallel with the SRAM access,
so that it arrives before the read data.

.. list-table::
   :header-rows: 1

   * - S2 path item
     - ps
   * - SRAM clock to read data, derated
     - 240
   * - bypass multiplexer
     - 25
   * - 52-bit compare and hit
     - 130
   * - wire across the pin channel
     - 40
   * - setup and uncertainty
     - 60
   * - total against 943
     - 495

The margin covers the wire of the 64x28 table, and the read cycle needs no early SRAM clock.

Commands and initialization
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice registers the ``cmd_*`` inputs in every cycle. A command executes in cycle t when its registered ``cmd_valid`` is high,
R1 holds no header, initialization has finished, and the slice has not executed a command since it last saw ``cmd_valid`` low.
A write drives the SRAM pins in cycle t, so the SRAM writes at the edge that ends it, and a masked word loads at the same edge.
The header in S2 during t compares against the written data through the bypass. ``cmd_ack`` is registered and high in cycle t+1.
A read addresses the SRAM in cycle t, its data is registered in t+1, and ``rsp_valid`` is high in t+2.
A read of the masked entries selects the addressed word in cycle t by the command's registered index and registers it
beside the entries at the edge that ends t, as an SRAM registers its read data, so that every table's word enters the
read-data chain from a register in t+1.

After reset an address counter owns the six 256x64 SRAMs and the 64x28 SRAM for 256 cycles and writes zeros at every index.
A header in S1 while the counter runs cannot read the SRAMs, so it is marked with the ``init`` exception and has no lookup and no event.
The control words of the masked entries are cleared by the reset. Their clock gates include the reset in the enable, so the reset reaches them.

The SRAM chip enable is high only in cycles that read or write.

Top
---

Command buffers
~~~~~~~~~~~~~~~

Each slice has a buffer of four commands, an asynchronous FIFO whose storage is written in the ``hclk`` domain.
Its Gray-coded pointers cross through two-stage synchronizers. The core side moves the head into the slice's command register when that register is empty,
and the read pointer advances at the move. The register drives the ``cmd_*`` ports until ``cmd_ack`` and is cleared in the cycle after it,
so ``cmd_valid`` is low for at least one cycle between two commands.

No pointer is ever reset while the other side may be reading it. The write pointer is reset only by the core reset, seen in the ``hclk`` domain.
The core side empties a buffer by loading its read pointer with the synchronized write pointer in every cycle (catch-up) while the core domain is in reset,
while the tables initialize, and while a fabric flush is in progress. A pointer therefore only moves forward through Gray values,
and the start of either reset can never make old storage look valid.

Fabric flush
~~~~~~~~~~~~

A fabric reset is passed to the core domain by a four-phase handshake. The ``hclk`` register ``flush_req`` is set while ``ahb_hresetn`` is low,
and cleared once the reset has ended and the synchronized ``flush_ack`` is high. The core register ``flush_ack`` follows the synchronized ``flush_req``.
While ``flush_ack`` is high, the core side empties every buffer by catch-up and marks a table read already presented to a slice as discarded.
The ``hclk`` side stalls an access that needs the core domain while ``flush_req`` or the synchronized ``flush_ack`` is high.
The handshake works for a reset of any length.

Reads
~~~~~

Table and counter reads share one response register in the core domain and a two-phase handshake.
The ``hclk`` side holds the request (kind, slice, counter) stable and toggles ``req_phase``. The core side sees the synchronized toggle,
takes the request, and either snapshots the counter or waits for the slice's ``rsp_valid``. It then loads the response register and toggles ``ack_phase``.
The ``hclk`` side completes the stalled transfer when the synchronized ``ack_phase`` equals ``req_phase``.
Because the bus is held, at most one read is outstanding.

Each slice has a flag ``read_outstanding``, set when a read command moves into its command register and cleared by ``rsp_valid``,
and a flag ``read_discard``, set from ``read_outstanding`` when a flush starts. A response that arrives with ``read_discard`` set is dropped.
During a flush the core side also completes any pending request without data. During a core reset or initialization it does the same with an error bit,
which gives an ERROR response.

Counters
~~~~~~~~

Each slice has four 48-bit counters in the ``core_clk`` domain, incremented by its event pulses. A 48-bit counter at 1.06 GHz wraps after more than three days.
Each event pulse is registered in the top once before its increment. The event wires of the far slices cross up to
four slices, and the top of record Make signoff 4 missed setup by 16.4 ps at SS from ``u_slice6/evt_mac_miss`` through a
48-bit increment in the same cycle. A count therefore lags its event by one cycle, which the counting rule of the
interface specification (section AHB-Lite transfers) already allows: a read after 16 idle cycles counts every header.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Domain
   * - ``core_clk``
     - 943 ps
     - 10 ns
     - slices, counters, command registers, read response
   * - ``hclk``
     - 2.0 ns
     - 10 ns
     - AHB-Lite subordinate, registers, command buffer storage and write pointers

The clocks are asynchronous, and either may run slower than its rated period. Scan capture is timed as ``func``.

``core_rst_n`` is synchronized by two stages (edges E1 and E2), registered in the top for each slice (E3) and registered again in the slice (E4).
The top's own core logic uses the same E3 register. ``ahb_hresetn`` may be asserted asynchronously and is released synchronously to ``hclk``.
It is used directly as the synchronous reset of the ``hclk`` registers that have a reset value, and it never enters the next state of a register that keeps its value through a fabric reset.
A push writes its command buffer storage word at its edge whatever the port, and one register of each buffer, ``write_pending``, samples the port and lets the write pointer take the word one ``hclk`` edge later.
The read request is sent whatever the port, and the flush discards one sent in the reset's first cycle. ``make fabric-reset`` checks on the top's RTL that no register that keeps its value reads the port.
Its copy in the core domain passes only through the flush handshake. Every register has a synchronous reset or none, because ASAP7 has no scan flop with an asynchronous reset.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``core_rst_n``
     - ``core_clk``
     - two-stage synchronizer
   * - core reset
     - ``hclk``
     - two-stage synchronizer
   * - ``init_done`` of each slice
     - ``hclk``
     - two-stage synchronizer
   * - write pointers
     - ``core_clk``
     - Gray code, two-stage synchronizers
   * - read pointers
     - ``hclk``
     - Gray code, two-stage synchronizers
   * - command buffer storage
     - ``core_clk``
     - held stable while the synchronized pointers show it full
   * - ``flush_req``, ``flush_ack``
     - across
     - two-stage synchronizers
   * - ``req_phase`` and request fields
     - ``core_clk``
     - toggle through a synchronizer, fields held stable while it is pending
   * - ``ack_phase`` and response register
     - ``hclk``
     - toggle through a synchronizer, data held stable while it is pending

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of one core period (943 ps) with ``set_false_path -hold``.

Clock gates
~~~~~~~~~~~

Clock gates use the wrapper ``rmt_clock_gate`` around the ASAP7 ICG cell, with ``scan_en`` as the test enable.
The header pipeline stages are gated by valid, the masked-entry words by their write, the masked entries' read register by its read, the command buffer storage and the response register by their load.

Before the clock tree, every gate that drives more than 20 registers, or registers spread over more than 24 um of width plus height, is cloned,
with its registers split by location into groups within both limits.
Each clone sits among its group and drives it directly, so that the gates are the leaves of the tree and the tree balances them against the leaf buffers of the ungated registers.
A header stage gate drives up to 351 registers across the whole slice, which a single gate with a tree of its own below it left 83 ps apart (SS).
Groups of 20 without the span limit left registers spread over up to 44 x 32 um, whose clock pins had 105 ps of slew at the typical corner against the limit of 60 (record Slice sign-off 1).
After the tree, the delay chain that the tree builder puts ahead of the ungated register tree is rebuilt with the count and size
that bring the gated and ungated registers' mean arrivals closest (mean of SS and FF).

At the top, three steps follow the tree builder. Each level-2 net of the gated ``hclk`` tree drives its leaf buffers through
one more level, in groups of at most 4 within 40 um, and the ``hclk`` register tree gets one buffer at its root to keep the
balance. A spare flop farther than 25 um from its leaf buffer gets a buffer of its own. A register of the ``hclk`` register
tree farther than 25 um from its leaf buffer is moved, with its neighbours, behind a buffer near them. That tree is sparse,
and the builder stood some of its leaf buffers up to 99 um from their registers at the strip's edge (record Top closure 1).

SRAM clocks
~~~~~~~~~~~

The seven SRAM clock pins are taken off ``core_clk`` before the tree is built, so that the tree builder makes no macro tree for them.
After the tree, each pin gets a buffer of its own beside the macro, hung on a buffer output of the register tree.
The tap and the buffer's size are those that put the pin 25 ps (FF) ahead of the mean of its launching registers on estimated wires.
No step sets the SRAM clocks again after routing: the tuning in the timing ECO stage is left off, because its cells went without wires (record Slice sign-off 5).
Routing delays the registers' leaves by about 30 ps and the SRAM clocks by less, so the routed slice of record Make signoff 4 has leads of 36.5 to 57.7 ps (FF).

The planned leads of 20 to 30 ps were the means to give the SRAM read cycle its time and every SRAM input its hold.
The slice meets both with the leads as built: its worst setup is +40.0 ps at SS, and every SRAM input holds at FF with at least +33.3 ps (record Slice SRAM clock leads).
No lead range is therefore planned. Three attempts to hold the leads to 20 to 30 ps on the routed slice failed (design review R5).

Scan
~~~~

Scan is mux-D. Flops are swapped to SDFH cells after synthesis and stitched by location. Each slice has six chains and the top its own chains per clock domain,
at most 800 flops each, with no chain ending on a synchronizer's first stage. The slice chains are brought to block ports directly.

Physical plan
-------------

Slice
~~~~~

The slice spans the block from the west edge to the east edge along its own data flow.
In its own frame (orientation R0) the top-facing edge is the south edge, where the command, response, event, reset, scan and clock pins are placed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - macro area
     - 4,301 um2
     - six 16.72 x 42 um macros and one 14.63 x 6 um macro
   * - standard-cell area, synthesized
     - 2,351 um2
     - 16 masked entries (see Sizing)
   * - standard-cell area, routed
     - about 3,361 um2
     - 1.43 times the synthesized area, for taps, scan, buffering, the clock tree, hold repair, spares and the timing ECO, as the routed slice grew in record Slice cell growth
   * - core area at 54%
     - about 14,190 um2
     - (4,301 + 3,361) / 0.54
   * - core height
     - 49.41 um
     - 183 rows of 0.27 um, the 42 um macros plus a command band of 7.41 um
   * - core width
     - 287.23 um
     - core area over core height, rounded up to the 0.054 um site
   * - die
     - 289.39 x 51.57 um
     - core and a margin of 1.08 um on every side
   * - macro band
     - 157.1 um
     - the 64x28 macro and three pairs of 2 x 16.72 um with a 14.04 um pin channel each
   * - east zone
     - 24 um
     - merge and output stages
   * - west zone
     - 106.2 um
     - the rest of the width

The six 256x64 macros stand upright in three facing pairs, flush with the north edge, with their pins facing into a shared channel of at least 14 um.
A channel of that width gets tap cells in its rows, and it holds the bypass, compare and hold cells of both ways.
The subinterface ways are the two western pairs and the router-MAC ways the eastern pair. The 64x28 macro sits beside the subinterface pairs.
The west zone holds S1, the key builder and the masked entries. The band between the macros and the south edge carries the command path.
The east zone holds the merge and output stages. The header bus crosses the macro band on M6 over the macros and in the band beside them.

Horizontal wires can cross the macro band only in the command band and on M6, about 750 tracks after derating, so the logic is arranged to keep its buses short.
The masked entries select their lowest hit within the west zone, so only its 16-bit result crosses the band.
The write data leaves one command register as a single bus. The read data of the seven tables is collected as an OR chain in macro-pair order,
ending at the response register below the router-MAC pair, where the response, event and status pins sit (0.74 to 0.92 of the south edge).
The S3 registers of each way stand fixed in its own pin channel, beside the read-data pins.
The band under each 256x64 macro carries a partial placement blockage of 20%, so that its tracks stay free for the wires that cross it.

The slice routes on M1 to M6. Its grid has M1 and M2 rails, M5 straps that also cross each macro to reach its M4 supply pins,
and M6 straps that are the slice's supply pins.

Block
~~~~~

The block is one column of eight slices. Slices 0 to 3 sit north of a horizontal top strip in orientation R0, and slices 4 to 7 south of it, mirrored (MX),
so that every slice's top-facing edge faces the strip. The strip holds the top's logic.
The top's signals reach slices 0 to 2 and 5 to 7 vertically on M7 over the slices in between.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - channel between slices
     - 5.4 um
     - 20 rows, within the 12 um limit
   * - edge margins
     - 5.4 um
     - port buffers
   * - top strip height
     - 16.2 um
     - 60 rows
   * - block width
     - 300.24 um
     - slice width plus two margins, rounded up to the site
   * - block height
     - 482.76 um
     - eight slices, the strip, eight channels and two margins
   * - aspect
     - 1.608
     - height over width, against about 1.6

The top routes on M1 to M7. Its grid adds M7 straps over the whole block, joined to the slices' M6 pins, and the M7 straps are the block's supply pins.
The grid ends at M7, because the chip that carries four such blocks owns M8 and M9.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

The 3% static drop of the requirements is shared between the levels, because their drops add: 1.0% inside the slice and 2.0% at the top.
Each 256x64 macro is taken at 3.5 mW. The 64x28 macro is taken at its view's 2.98 mW, above the 1.0 mW of the requirements, because the sign-off command cannot lower a macro's own figure. The slice is fed over its M6 pins.
The chip's M8 straps run east to west, 20 um apart for each rail with VDD and VSS offset by 10 um, so the top is fed wherever one of its M7 straps crosses an M8 strap of its rail, every 20 um along each strap (integration notes, section Supplies).
The top's M7 straps are 0.544 um wide, the widest that the technology allows, with one pair of rails every 5.4 um.
Closer pairs lower the drop but take the M7 tracks on which the top's signals reach the far slices, and with pairs every 2.7 um or 3.6 um the top's global route either kept overflow or lengthened those signals beyond repair.

Spare cells
~~~~~~~~~~~

Spare clusters are placed by region so that every point of each level's logic area lies within 25 um of a spare flop and a spare gate.
A slice has one cluster at mid-height in each macro pin channel, one beside the 64x28 macro, and a grid of at most 35 um pitch over the west and east zones and the band.
The top has a grid over the strip, the channels and the margins, whose spare flops are clock-tree sinks, and spare flops on both the ``core_clk`` and ``hclk`` trees near the AHB registers.
Each cluster holds a scan flop on an existing clock leaf and a few NAND2, NOR2, INV, AOI22 and OAI22 cells, sized so that spares are 3 to 4% of the level's cell area.

Revision A1
-----------

A1 changes M1 and above only. Every lower layer matches A0, and no cell is added, moved or resized.

Change 1 is read as follows. The masked result is still the lowest masked entry that hits, and it wins over an exact hit when its own override flag is set.
A0 already carries that entry's override flag to the merge stage and reports it in the result, so Change 1 rewires the select of the MAC result.

Change 2 adds STATUS bit 17, a sticky write-one-to-clear bit set when a WRITE_CMD write stalls on a full buffer.
A0's STATUS register already decodes write-one-to-clear, so Change 2 takes one spare ``hclk`` flop and a few gates.

A1 logic
~~~~~~~~

Change 1 sits in stage S3, in ``rmt_resolve``, where the MAC result is selected and registered for S4.
The masked result is selected by ``r3_masked_hit & (~exact_hit | r3_masked_override)``, where ``r3_masked_override`` is the flag of the lowest masked hit that A0 already brings to S3.
Only the S4 registers ``r4_mac_from_masked`` and ``r4_mac_vrf`` get a new next state, and the merge stage in S4 is unchanged.
In the A0 netlist one net carries the select to all 11 registers, so the change takes an inverter and a NOR2 between that net and its driver.

Change 2 sits in the ``hclk`` domain of ``rmt_ahb_subordinate``.
The register ``write_stall`` is set at the address phase of a WRITE_CMD that finds its buffer without room outside the fabric flush, and it is read as bit 17 of STATUS, which changes the next state of ``ahb_hrdata[17]``.
Its set term is the product of four signals that the A0 netlist already has: ``ahb_hreadyout``, the inverted next state of ``ahb_hreadyout``, the next state of ``dp_write_cmd`` and the inverted flush state.
The change takes one spare ``hclk`` flop and 15 spare gates (4 INV, 5 NAND2, 4 NOR2, one OAI22 and one AOI22), 10 of them for the register's next state and 5 for bit 17 of the read data.

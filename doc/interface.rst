Interface
=========

This document gives what is seen at the ports and registers of ``riverine_rmt`` and of its slice ``rmt_slice``.
Each rule that a testbench checks is stated here once. Edge n is a rising edge of the clock named, and cycle n is the cycle that begins at edge n.

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 943 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``in_valid``
     - in
     - 8
     - ``core_clk``
     - west
     - bit k qualifies the header of slice k
   * - ``in_header``
     - in
     - 1536
     - ``core_clk``
     - west
     - header of slice k in bits 192k+191 to 192k
   * - ``out_valid``
     - out
     - 8
     - ``core_clk``
     - east
     - bit k qualifies the outputs of slice k
   * - ``out_header``
     - out
     - 1536
     - ``core_clk``
     - east
     - header of slice k, unchanged
   * - ``out_result``
     - out
     - 320
     - ``core_clk``
     - east
     - result of slice k in bits 40k+39 to 40k
   * - ``hclk``
     - in
     - 1
     -
     - north
     - fabric clock, 2.0 ns, asynchronous to ``core_clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - fabric reset, active low, asserted asynchronously, released synchronously to ``hclk``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``hclk``
     - north
     - AHB-Lite subordinate inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - ``hclk``
     - north
     - AHB-Lite subordinate outputs
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 57
     -
     - south
     - scan chains (see Scan)

Every output is driven by a register. The east outputs of slice k come from the output registers of slice k,
and the AHB outputs from registers in the ``hclk`` domain.
Either clock may run slower than its rated period. A figure given at the rated clocks holds only at those periods.

Header vector
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - source port
   * - 7:6
     - tag state: 0 untagged, 1 outer tag only, 2 outer and inner tag, 3 priority-tagged
   * - 19:8
     - outer VID
   * - 31:20
     - inner VID
   * - 79:32
     - DMAC
   * - 191:80
     - passed through

The outer VID is present for tag states 1 and 2, and the inner VID for tag state 2 only.
A priority-tagged header carries VID 0 by definition, so its outer VID is absent.
Every lookup key uses the effective VIDs, which are the header's VIDs with zero in place of an absent one.
Whatever the parser leaves in an absent VID field never changes a result.

Result
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - ``lif``
     - logical interface
   * - 21:12
     - ``vrf``
     - VRF of the logical interface
   * - 22
     - ``l3``
     - 1 routes the header (L3), 0 bridges it (L2)
   * - 25:23
     - ``exception``
     - exception code (table below)
   * - 26
     - ``subif_hit``
     - a subinterface way hit
   * - 28:27
     - ``subif_way``
     - lowest way that hit, 0 without a hit
   * - 29
     - ``default_hit``
     - no way hit and the source port's default entry is valid
   * - 30
     - ``exact_hit``
     - a router-MAC way hit
   * - 31
     - ``exact_way``
     - lowest router-MAC way that hit, 0 without a hit
   * - 32
     - ``masked_hit``
     - a masked my-MAC entry hit
   * - 36:33
     - ``masked_index``
     - lowest masked entry that hit, 0 without a hit
   * - 37
     - ``masked_override``
     - override flag of that entry, 0 without a hit
   * - 38
     - ``mac_from_masked``
     - the MAC result is the masked entry's
   * - 39
     - ``vrf_match``
     - a MAC hit exists, an interface was found, and their VRFs are equal

The interface is the one of the lowest subinterface way that hits.
Without a way hit it is the source port's default entry, if that entry is valid.
Otherwise no interface is found, and ``lif``, ``vrf`` and ``l3`` are 0.

In revision A0 the MAC result is the exact hit of the lowest router-MAC way, or, without an exact hit, the lowest masked entry that hits.
In revision A1 the lowest masked entry that hits also gives the MAC result over an exact hit when its own override flag is set.
Only the flag of that lowest entry counts, so a higher masked entry that hits with its flag set changes nothing.
``mac_from_masked`` is 1 when the masked entry gives the MAC result.
The MAC VRF is the VRF field of the entry that gives the MAC result.

.. list-table::
   :header-rows: 1

   * - Exact hit
     - Lowest masked entry that hits
     - MAC result in A0
     - MAC result in A1
   * - yes
     - none
     - exact
     - exact
   * - yes
     - override flag clear
     - exact
     - exact
   * - yes
     - override flag set
     - exact
     - masked
   * - no
     - any
     - masked
     - masked

``l3`` is 1 exactly when a MAC hit exists, an interface was found, the interface's L3 enable is set and ``vrf_match`` is 1.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Condition, in priority order
   * - 4
     - ``init``
     - the header was in stage S1 while table initialization ran. Every other result field is 0.
   * - 3
     - ``no_interface``
     - no way hit and the default entry is invalid
   * - 1
     - ``l3_disabled``
     - a MAC hit exists and the interface's L3 enable is clear
   * - 2
     - ``vrf_mismatch``
     - a MAC hit exists and ``vrf_match`` is 0
   * - 0
     - ``none``
     - every other case, routed or bridged

Tables
------

Each slice has four tables. A command names its table with ``target`` and its entry with ``index``.

.. list-table::
   :header-rows: 1

   * - ``target``
     - Table
     - ``index``
     - Entry
   * - 0 to 3
     - subinterface way 0 to 3
     - 8-bit bucket
     - subinterface entry
   * - 4, 5
     - router-MAC way 0, 1
     - 8-bit bucket
     - router-MAC entry
   * - 6
     - default interface
     - source port in bits 5:0, bits 7:6 ignored
     - default entry, in data bits 27:0
   * - 7
     - masked my-MAC
     - entry in bits 3:0, word in bits 5:4 (0 value, 1 mask, 2 control), bits 7:6 ignored
     - one word of a masked entry

A masked command that names an entry of ``MASKED_ENTRIES`` or above, or word 3, writes nothing and reads 0.
``MASKED_ENTRIES`` is 16 and can be read in the CONFIG register.

Subinterface entry
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - key: source port in 5:0, tag state in 7:6, effective outer VID in 19:8, effective inner VID in 31:20
   * - 43:32
     - logical interface
   * - 53:44
     - VRF
   * - 54
     - L3 enable
   * - 62:55
     - spare, stored and read back
   * - 63
     - valid

A way hits when its entry is valid and the entry's key equals the header's key.
Way w is indexed by ``B0 ^ rotl(B1, a) ^ rotl(B2, b) ^ rotl(B3, c)``, where B0 to B3 are the key bytes from bit 7:0 up,
``rotl`` rotates a byte left, and (a, b, c) is (0, 0, 0) for way 0, (1, 2, 3) for way 1, (3, 5, 7) for way 2 and (5, 1, 6) for way 3.

Router-MAC entry
~~~~~~~~~~~~~~~~

The MAC key is 60 bits, with the DMAC in bits 47:0 and the effective outer VID in bits 59:48.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 51:0
     - MAC key bits 59:8
   * - 61:52
     - VRF
   * - 62
     - spare, stored and read back
   * - 63
     - valid

A way hits when its entry is valid and bits 51:0 equal MAC key bits 59:8.
Split key bits 59:8 into bytes C1 to C7 from bit 15:8 up, with C7 holding bits 59:56 in its low half.
Way 0 is indexed by ``key[7:0] ^ C1 ^ C2 ^ ... ^ C7``, and way 1 by ``key[7:0] ^ rotl(C1, 1) ^ rotl(C2, 2) ^ ... ^ rotl(C7, 7)``.
Because the stored bits and the index give back key bits 7:0, a hit matches the whole key.
Software places each entry at its index in one way.

Default entry
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - logical interface
   * - 21:12
     - VRF
   * - 22
     - L3 enable
   * - 26:23
     - spare, stored and read back
   * - 27
     - valid

Data bits 63:28 of a write are dropped, and read back as 0.

Masked my-MAC entry
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - value
     - 47:0, 59:48
     - MAC, VID
   * - mask
     - 47:0, 59:48
     - MAC mask, VID mask (1 compares the bit)
   * - control
     - 9:0, 10, 11
     - VRF, override, valid

Unused bits are dropped on a write and read back as 0.
Entry e hits when it is valid and ``((key ^ value) & mask) == 0`` over the 60-bit MAC key.
The override flag is stored and reported in the result. It changes the MAC result in revision A1 only (see Result).

Latency and throughput
----------------------

A header on the west ports of slice k in cycle c, with ``in_valid[k]`` high, is sampled at edge c+1 and appears on the east ports of slice k in cycle c+7
with ``out_valid[k]`` high and its result. The latency is the same for every header, and every slice accepts a header in every cycle.
When ``out_valid[k]`` is low, ``out_header`` and ``out_result`` of slice k hold their last values.

Table writes and lookups
------------------------

A table command is executed in an idle slot, which is a cycle in which stage S1 of the slice holds no header.
A header sampled on the west ports at edge e is in S1 in cycle e and in S2 in cycle e+1, so cycle t is an idle slot of slice k when ``in_valid[k]`` was low at edge t.
The parser leaves at least one idle slot in every 16 cycles.

For a write executed in slot t, the outcome for a header of the same entry depends on the edge e at which it was sampled.

.. list-table::
   :header-rows: 1

   * - Header sampled at
     - Reads
   * - t-2 or earlier
     - the old entry
   * - t-1 (in S2 during the slot)
     - the new entry, through the same-cycle bypass
   * - t+1 and later
     - the new entry

This holds for all four tables, each word of a masked entry included.
A read executed in slot t returns the entry as written by every command executed before t.
Commands to one slice execute in the order of their AHB transfers. Commands to different slices have no order between them.

Slice command ports
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``cmd_valid``
     - in
     - 1
     - a command is presented
   * - ``cmd_read``
     - in
     - 1
     - 1 reads, 0 writes
   * - ``cmd_target``, ``cmd_index``, ``cmd_data``
     - in
     - 3, 8, 64
     - table, entry and write data
   * - ``cmd_ack``
     - out
     - 1
     - the command was executed
   * - ``rsp_valid``, ``rsp_data``
     - out
     - 1, 64
     - read data of a read command
   * - ``evt_subif_hit``, ``evt_subif_miss``, ``evt_mac_hit``, ``evt_mac_miss``
     - out
     - 1 each
     - one pulse of each pair for each header with a lookup
   * - ``init_done``
     - out
     - 1
     - table initialization has finished
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, active low

The ``cmd_*`` inputs are held stable while ``cmd_valid`` is high, until ``cmd_ack``.
The slice registers them at its edge, so a command presented in cycle p can be executed from cycle p+1 on.
A command executed in slot t raises ``cmd_ack`` for cycle t+1 only, and a read raises ``rsp_valid`` with its data for cycle t+2 only.
After executing a command the slice executes no other until it has seen ``cmd_valid`` low for at least one cycle,
and the top lowers ``cmd_valid`` for at least one cycle after each ``cmd_ack``.
A command is therefore executed exactly once, even in consecutive idle slots.
Commands are executed only while ``init_done`` is high.

The event outputs pulse once for each header that is not marked ``init``. ``evt_subif_hit`` or ``evt_subif_miss`` tells whether a subinterface way hit,
and ``evt_mac_hit`` or ``evt_mac_miss`` whether a MAC hit (exact or masked) exists.
For the header sampled at edge e, the pulses are high in cycle e+4 only.

Registers
---------

Every register is 32 bits wide. Only 32-bit accesses at aligned addresses are served.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - CONFIG
     - RO
     - bits 4:0 ``MASKED_ENTRIES``, bits 11:8 the number of slices (8)
   * - 0x004
     - STATUS
     - RO, W1C
     - bits 7:0 ``init_done`` of each slice, bit 16 ``access_error`` (sticky, write 1 to clear), bit 17 ``write_stall`` (A1 only, sticky, write 1 to clear, reads as 0 in A0)
   * - 0x008
     - READ_HI
     - RO
     - upper word of the last table or counter read of any slice that ended with OKAY, 0 after ``ahb_hresetn``
   * - 0x100 + 0x40k
     - WDATA_LO
     - RW
     - write data bits 31:0 for slice k
   * - 0x104 + 0x40k
     - WDATA_HI
     - RW
     - write data bits 63:32 for slice k
   * - 0x108 + 0x40k
     - WRITE_CMD
     - WO
     - a write with ``target`` in bits 10:8 and ``index`` in bits 7:0 queues a table write of {WDATA_HI, WDATA_LO}. Reads return 0.
   * - 0x10C + 0x40k
     - READ_SEL
     - RW
     - ``target`` in bits 10:8 and ``index`` in bits 7:0 of the next table read
   * - 0x110 + 0x40k
     - READ_LO
     - RO
     - a read queues a table read of READ_SEL, waits for it and returns data bits 31:0. READ_HI takes bits 63:32.
   * - 0x120 + 0x40k
     - CNT_SUBIF_HIT
     - RO
     - a read takes a snapshot of the 48-bit counter, returns bits 31:0, and READ_HI takes bits 47:32
   * - 0x124 + 0x40k
     - CNT_SUBIF_MISS
     - RO
     - as above
   * - 0x128 + 0x40k
     - CNT_MAC_HIT
     - RO
     - as above
   * - 0x12C + 0x40k
     - CNT_MAC_MISS
     - RO
     - as above

Unused bits read as 0 and writes to them are ignored. Writes to read-only registers are ignored with an OKAY response.
RW registers reset to 0 on ``ahb_hresetn``, and STATUS bits 16 and 17 as well. The counters reset to 0 on the core reset and wrap at 2^48.

In revision A1, ``write_stall`` is set at the address phase of a WRITE_CMD transfer that is stalled because the command buffer of its slice is full (see AHB-Lite transfers).
A WRITE_CMD that is stalled only by the flush after a fabric reset (see Fabric reset) leaves it unchanged, since the flush empties the buffers.
A STATUS write with bit 17 set clears it, and one with bit 17 clear leaves it set. A WRITE_CMD that stalls in the transfer right after the clearing write sets it again.
A core reset leaves it unchanged.

AHB-Lite transfers
------------------

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high at an ``hclk`` edge. IDLE and BUSY transfers get a zero-wait OKAY.
A transfer gets the two-cycle ERROR response, and sets ``access_error``, in any of these cases:

- ``ahb_hsize`` is not 2 (32 bits), or ``ahb_haddr[1:0]`` is not 0
- the address is not in the register table
- it needs the core domain (a write to WRITE_CMD, or a read of READ_LO or a counter) while the core domain is in reset or its tables initialize

The ERROR response starts in the first cycle of the data phase, unless a core reset ends a stalled transfer, which then gets wait states first (see Core reset).
Other registers answer with no wait state. Accesses that need the core domain are answered as follows.

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - WRITE_CMD, buffer of slice k not full
     - queued, OKAY without wait state
   * - WRITE_CMD, buffer full
     - ``ahb_hreadyout`` low until an entry frees, then queued and OKAY
   * - READ_LO
     - the read is queued behind the writes already queued for slice k. ``ahb_hreadyout`` is low until the data returns, then OKAY with the data
   * - counter
     - ``ahb_hreadyout`` low until the snapshot returns, then OKAY with the data

Each slice has a command buffer of four entries. Because every read holds the bus until its data returns, at most one read is outstanding in the block.
A counter snapshot is taken in one ``core_clk`` cycle between the start of the transfer and its response.
Headers still in the pipeline at that time may or may not be counted, so the order of a counter read and headers in flight is free.
A counter read after the east ports have been idle for 16 cycles counts every header that has left.

Resets
------

``core_rst_n`` and ``ahb_hresetn`` are asserted for at least three ``hclk`` cycles and at least six ``core_clk`` cycles. Either can be asserted alone.

Core reset
~~~~~~~~~~

``core_rst_n`` is synchronized in the top by two stages, registered in the top for each slice, and registered again in each slice.
Call E1 the first ``core_clk`` edge after ``core_rst_n`` rises. The first header accepted is the one sampled at edge E5.
If ``core_rst_n`` rises within the synchronizer's setup and hold window, acceptance begins one edge later, so a parser must start sending at E6 or later.
Headers sampled before then are dropped, and no header leaves while ``out_valid`` is low.
When ``core_rst_n`` falls, the slices enter reset at the fourth ``core_clk`` edge after the fall (one later when the fall is in the synchronizer's window).
From the fifth edge every header in flight is dropped, no header is accepted, and ``out_valid`` is low until the first accepted header after the release leaves.
Headers that leave before then carry correct results.

Each slice then writes zeros into every entry of its seven SRAMs over 256 cycles and clears the control words (valid, override and VRF) of its masked entries. The value and mask words keep their contents.
Headers sampled at E5 to E259 leave with exception ``init`` and ``l3`` 0. ``init_done`` rises at E260,
and the header sampled at E260 is the first to be looked up. All SRAM entries then read as 0, which is an invalid entry.
With the later acceptance, every edge number moves one later.

A core reset empties the command buffers, drops a command in a command register, clears the counters, and ends a read in progress and a stalled WRITE_CMD with an ERROR response.
The ``hclk`` side sees the core reset through a register and a two-stage synchronizer.
A WRITE_CMD whose transfer starts after ``core_rst_n`` falls, up to the second ``hclk`` edge after the slices enter reset (the third when that synchronizer resolves late), may still get OKAY.
Its command is dropped with the buffers. At the rated clocks that edge comes within six ``hclk`` cycles after the fall.
Later accesses that need the core domain get ERROR until every slice has finished initialization.
STATUS shows the end of initialization from the third ``hclk`` edge after E260, and such accesses are served from the third ``hclk`` edge after E261 (each one edge later when its synchronizer resolves late).
At the rated clocks this is at most five ``hclk`` cycles after E260. Other registers and the ``hclk`` domain are unaffected.

Fabric reset
~~~~~~~~~~~~

``ahb_hresetn`` may be asserted asynchronously and is released synchronously to ``hclk``.
It is the synchronous reset of the ``hclk`` registers that have a reset value.
``ahb_hreadyout`` is high from the first ``hclk`` edge at which the reset is sampled, which is the first or the second edge after an asynchronous fall,
and a transfer that was being stalled is abandoned. Headers, lookups and counters go on without a break.

The command buffers are emptied. A command already in a slice's command register is executed.
A command in a buffer when the reset is sampled may still move into the command register before the core side sees the reset, so the order of the reset and that one command is free.
A WRITE_CMD whose data phase ends at the edge where the reset is first sampled is either executed or dropped with the buffer,
and a table or counter read request sent at that edge is discarded.
No other command in a buffer is executed, and no command is executed twice. The response of a table read that was in progress is discarded.

A transfer in the first cycle after the reset ends is served. One that needs the core domain is stalled with ``ahb_hreadyout`` low
until the core side has seen the reset and its end, then served as usual.
The stall ends within six ``core_clk`` cycles plus six ``hclk`` cycles after the first edge that samples the reset high, which is within ten ``hclk`` cycles at the rated clocks.

Scan
----

``scan_en`` high selects shift in every scan flop and enables every clock gate.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops
   * - ``scan_in[6k+5:6k]`` to ``scan_out[6k+5:6k]``
     - slice k, ``core_clk``
     - at most 800 each
   * - ``scan_in[51:48]`` to ``scan_out[51:48]``
     - top, ``core_clk``
     - at most 800 each
   * - ``scan_in[56:52]`` to ``scan_out[56:52]``
     - top, ``hclk``
     - at most 800 each

Each chain holds flops of one clock domain. A chain inverts its data an odd or even number of times, as its length gives.

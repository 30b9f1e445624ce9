Integration notes
=================

``riverine_rmt`` is integrated as one hard block in ASAP7, 300.24 um wide and 482.76 um high and routed on M1 to M7.
It contains eight hardened slices (``rmt_slice``), which the chip never sees apart from the top: the chip connects to the top's
pins and its M7 supply straps and times it with the top's views. Two revisions are delivered. A0 is the block as built, and A1
is a metal-only respin of A0 (see Revision A1).

Neither revision of the top is signed off. The A0 top of record is that of record Make signoff 13, built from the current
RTL (with the fabric-reset change of commit 6792a91). Its sign-off run ends in ``SIGNOFF OPEN``: setup misses by 59.2 ps
at SS on one output (``scan_out[4]``, a long path from slice 0's scan output to its port, open to be repaired), hold by
2.9 ps at FF on 3 endpoints, and the sign-off command's static drop is above its limit; each miss is listed with its
figure among the project's pending items. The clock checks pass, the ``core_clk`` port registers within 14.1 ps of their
mean. The A1 top of record is built on this A0 in the same run and ends in ``SIGNOFF OPEN`` as well (see Revision A1).
A figure below that was not measured on the build of record Make signoff 13 names the build that gave it (the slice's, of
record Make signoff 7, are the same). The timing of the SRAM paths rests on the fakeram typical-only views and is an
estimate.

Views
-----

``make handoff`` writes the views of both revisions and both levels into ``build/handoff/REVISION/LEVEL/``, and
``make handoff-A0`` or ``make handoff-A1`` writes one revision. A0 is taken from the routed databases in ``build/LEVEL/``, and A1
from those in ``build/a1/LEVEL/`` (make variable ``HANDOFF_A1_DIR``). The A1 part stops with an error while those databases are
missing. Nothing in ``build/`` is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout with fill. The top's file contains the slice's layout as the cell ``rmt_slice``.
   * - ``LEVEL.lef``
     - abstract, every layer that the level occupies blocked
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model of mode ``func``, one corner per OpenROAD session
   * - ``LEVEL.v``
     - netlist, spare cells included, without the tap, fill and decap cells
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode
   * - ``spare_map.csv``, ``spare_map.rst``
     - spare cells, one line each, and their summary
   * - ``layers.log`` (A1)
     - layer comparison against A0

The timing models are written without a driving cell on the clock ports, because the model would count that cell's delay into
every arc. The chip's own clock driver takes its place.

Each timing model holds one delay table per arc to an output. Those delays are written without on-chip derating, so that the
level that places the block applies its own derating to them once; the setup and hold checks at the inputs keep the block's
derating (5% on cells and wires, 10% on the SRAMs), since a level above does not derate checks. In the fast and typical
models each clock-to-output arc holds the early (shortest) arrival, for hold; in the slow model it holds the late one, for
setup. Setup at FF and TT and hold at SS, on paths that leave the block, therefore read optimistic through these models:
judge them with the netlist and SPEF, as the project's flat timing check does at SS and FF.

The kit's extraction rules (``rcx_patterns.rules``) hold one process corner, so the SPEF of every corner is the extraction of
the final stage (OpenROAD ``extract_parasitics`` with those rules). The sign-off run's SS, TT and FF extractions of the same
databases are identical to it apart from the date line.

Each SDC is written by OpenROAD (``write_sdc``) after the mode's constraints are read on the routed database with its
parasitics, at SS. The project's constraints give each port delay from the mean clock arrival at the level's registers. The
written file keeps that reference as the clock pin of the register nearest the mean, so it times the block without the
procedures of the sign-off command.

Outline and pins
----------------

The die is 300.24 by 482.76 um with the core inset by 0.54 um on every side. Slices 0 to 3 lie north of the top strip and slices
4 to 7 south of it, so the header bits of slice 0 are the northernmost. The pins below are read from the abstract of
``make handoff`` on the routed top (3,613 signal pins).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position (um)
   * - west
     - M4
     - ``core_clk``, ``core_rst_n``
     - y 240.88 and 241.88, at the height of the top strip
   * - west
     - M4
     - ``in_valid[7:0]``, ``in_header[1535:0]``
     - bit k and bits 192k+191 to 192k at the height of slice k, from y 435.5 to 476.2 (slice 0) down to y 6.6 to 47.3 (slice 7)
   * - east
     - M4
     - ``out_valid[7:0]``, ``out_header[1535:0]``, ``out_result[319:0]``
     - at the height of the slice that drives them, as on the west edge
   * - north
     - M5
     - ``hclk``, ``ahb_hresetn``, ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hready``, ``ahb_hwdata[31:0]``, ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - in that order from x 61.1 to x 239.2
   * - south
     - M5
     - ``scan_en``, ``scan_in[56:0]``, ``scan_out[56:0]``
     - ``scan_en`` at x 31.1, ``scan_in`` from x 33.2 to 150.1, ``scan_out`` from x 152.4 to 269.2

Supplies
--------

``VDD`` and ``VSS`` are pins on M7 only. Each rail has 56 vertical straps, 0.544 um wide, over the whole height (y 0.53 to
482.23). The VDD straps are centred at x = 2.34 + 5.4n um for n = 0 to 55, and each VSS strap lies 0.8 um west of its VDD
strap. The block's grid ends at M7 and leaves M8 and M9 to the chip.

The static drop is analysed with each rail fed at 1,344 points on these straps, 24 along each strap: VDD at y = 5 + 20n um
and VSS at y = 15 + 20n um. The points are committed in the top's sign-off configuration, written from its floorplan
(``make check-power-sources`` fails when they differ from it). The points are ideal sources, so the drop in the chip's grid
down to them is not part of the block's figures.

The feed points are a requirement on the chip's grid. The block draws about 290 mW on 0.145 mm2 (2.0 W/mm2, 2.86 uA/um2
on each rail at 0.7 V). Of a 5% static budget per rail the block holds 3%, which leaves the chip 14 mV from the bump to the
block's M7. With M8 and M9 at 0.401 ohm a square and M9 straps over 30% of M9 for each rail, bumps of each rail 80 um
apart need about 10% of M8 for each rail to stay within that. The chip grid assumed here therefore has one 2.0 um M8 strap
of each rail every 20 um, east to west over the whole block, with VDD and VSS offset by 10 um, and a V7 array wherever an
M8 strap crosses an M7 strap of its rail. Each crossing is a feed point. The derivation is in record IR breakdown. A grid
with narrower M8 straps closer together gives the block more feed points and is equally valid.

The specification's static drop of 3% per rail is shared between the levels, because their drops add: 1.0% inside the slice
and 2.0% at the top. Each 256x64 macro is taken at the specification's 3.5 mW. The 64x28 macro is taken at its view's 2.98 mW,
above the specification's 1.0 mW, because the sign-off command cannot lower a macro's own figure. The top's analysis draws each
slice's power (34.8 mW) at the centres of its M6 pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - slice
     - 1.0%
     - 0.784%
     - 0.891%
     - record Make signoff 7
   * - top, by the sign-off command (each slice drawn at its M6 pins' centres)
     - 2.0%
     - 2.86%
     - 2.69%
     - record Make signoff 13
   * - top's cells, laid out flat with the slices
     - 2.0%
     - 0.644%
     - 0.655%
     - record Make signoff 13 (``make flat-ir``)
   * - slices' cells, laid out flat in the top
     - 3.0%
     - 1.562%
     - 0.997%
     - record Make signoff 13 (``make flat-ir``)

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period, mode ``func``
     - Period, mode ``shift``
     - Domain
   * - ``core_clk``
     - west
     - 943 ps
     - 10 ns
     - slices, counters, command registers, read response
   * - ``hclk``
     - north
     - 2.0 ns
     - 10 ns
     - AHB-Lite port and registers

The two clocks are asynchronous. Every path between them ends on a synchronizer, a Gray-coded pointer or data held under a
synchronized qualifier, and the SDC bounds it to one core period (943 ps) without a hold check.

Insertion delay from the clock port to the clock pins (rising edge, ps), from the timing views of ``make handoff`` (record Make
signoff 13; the slice's are those of record Make signoff 7 again):

.. list-table::
   :header-rows: 1

   * - View
     - Clock
     - SS
     - TT
     - FF
   * - ``riverine_rmt``
     - ``core_clk``
     - 353.1 to 600.2
     - 276.5 to 489.9
     - 232.1 to 426.6
   * - ``riverine_rmt``
     - ``hclk``
     - 296.1 to 441.8
     - 236.1 to 348.7
     - 201.5 to 296.6
   * - ``rmt_slice``
     - ``core_clk``
     - 160.3 to 256.6
     - 121.7 to 208.1
     - 99.7 to 180.2

The top's range for ``core_clk`` includes the clock pins inside the slices. The port budgets count from the mean arrival at the
level's own registers, which at SS is 475.7 ps for ``core_clk`` and 363.4 ps for ``hclk`` at the top (record Make signoff 13)
and 238.8 ps in the slice (record Make signoff 7), as the sign-off runs read it in mode ``func``. The top's port registers
lie within 14.1 ps (``core_clk``) and 81.8 ps (``hclk``) of that mean at SS, against 5% of each period (47.2 ps and 100 ps);
the slice's within 39.1 ps.

Resets
------

Both resets are active low and must be asserted for at least three ``hclk`` cycles and at least six ``core_clk`` cycles.
Either can be asserted and released alone, and either clock may run slower than its rated period.
The interface specification (section Resets) gives what each does at the ports.

.. list-table::
   :header-rows: 1

   * - Reset
     - Port
     - Timing
   * - ``core_rst_n``
     - west
     - asynchronous, synchronized in the top by two ``core_clk`` stages; bounded to 943 ps from the port, no hold check
   * - ``ahb_hresetn``
     - north
     - asserted asynchronously, released synchronously to ``hclk``; input delay 1.0 ns, as the other AHB inputs

After ``core_rst_n`` rises, let E1 be the first ``core_clk`` edge. The first header accepted is the one sampled at E5, or at E6
when the release falls in the synchronizer's window, so the parser must start sending at E6 or later. The slices then
initialize their tables: headers sampled at E5 to E259 leave with exception ``init`` and L2, and the header sampled at E260 is
the first to be looked up. Until every slice has finished, an AHB access that needs the core domain gets an ERROR response.
When ``core_rst_n`` falls, the slices enter reset at the fourth ``core_clk`` edge after the fall (the fifth when the fall is in
the synchronizer's window) and drop every header from the next edge on.

A fabric reset leaves headers, lookups and counters running. ``ahb_hresetn`` may fall at any moment, and no register that
keeps its value through the reset reads it (``make fabric-reset`` checks this on the top's RTL). ``ahb_hreadyout`` is high from
the first ``hclk`` edge that samples it low. A transfer in the first cycle after the release is served, and one that needs the
core domain is stalled while the core side sees the reset end (interface specification, section Fabric reset).

Port budgets and constraints
----------------------------

Use ``riverine_rmt_func.sdc`` for functional timing and scan capture, and ``riverine_rmt_shift.sdc`` for scan shift. The
project's sources of both are in ``constraints/``. Budgets are maximum delays in ps, counted from the mean clock arrival at the
top's registers, and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``in_valid``, ``in_header`` (input)
     - ``core_clk``
     - 380
     - 3000
   * - ``out_valid``, ``out_header``, ``out_result`` (output)
     - ``core_clk``
     - 425
     - 3000
   * - AHB inputs, ``ahb_hresetn`` included
     - ``hclk``
     - 1000
     - 3000
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp`` (output)
     - ``hclk``
     - 1000
     - 3000
   * - ``scan_en``, ``scan_in[51:0]``, ``scan_out[51:0]``
     - ``core_clk``
     - 283
     - 3000
   * - ``scan_in[56:52]``, ``scan_out[56:52]``
     - ``hclk``
     - 600
     - 3000
   * - ``core_rst_n``
     - none
     - 943 (maximum delay)
     - 943 (maximum delay)

Every input, the clock ports included, is driven by ``BUFx4_ASAP7_75t_R``. Every output is loaded with 4 fF, the AHB outputs
with 10 fF. Clock uncertainty is 28 ps for setup and 8 ps for hold, with 5% on-chip variation (10% on the fakeram macros).

Scan and test mode
------------------

Scan is mux-D. ``scan_en`` high selects shift in every scan flop and enables every clock gate. The block has 57 chains, each of
one clock domain and at most 800 flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
   * - ``scan_in[6k+5:6k]`` to ``scan_out[6k+5:6k]``
     - slice k, ``core_clk``
   * - ``scan_in[51:48]`` to ``scan_out[51:48]``
     - top, ``core_clk``
   * - ``scan_in[56:52]`` to ``scan_out[56:52]``
     - top, ``hclk``

The routed block's chains hold 590 to 681 flops, and a shift simulation passes through all 57 (record Make signoff 13). Shift
runs at 10 ns on both clocks, and capture is timed as mode ``func``. The interface specification (section Scan) gives each
chain's polarity.

Spare cells
-----------

Each spare unit is an ``SDFHx1`` flop on an existing clock leaf, two ``NAND2x1``, two ``NOR2x1``, an ``INVx1``, an ``INVx2``, an
``AOI22x1`` and an ``OAI22x1`` (LVT), with a tie-low cell that holds every input of the unit low but the flop's clock. ``make spare-map`` lists the spare cells of
each routed level with their master, location, region and clock, and whether their inputs are tied or on logic, so the map of
an A1 database shows the cells that its changes use.

.. list-table::
   :header-rows: 1

   * - Level
     - Units
     - Flops
     - Gates
     - Share of cell area
     - Farthest point from a spare flop, a spare gate
   * - slice
     - 101
     - 101 on ``core_clk``
     - 808
     - 3.39%
     - 21.5 um, 20.0 um
   * - top
     - 137
     - 135 on ``core_clk``, 2 on ``hclk``
     - 1,096
     - 3.24%
     - 20.9 um, 20.2 um

In the slice, the west zone holds 54 units in 8 clusters, the three pin channels 21 units, the side of the 64x28 macro 7, the
east zone 14, and the band under the macros 5 clusters of one unit each. The top has 9 clusters in each of its 9 horizontal
bands (the south margin with 10 units, the 6 channels between slices, the strip and the north margin with 11 each), 17 units
along the west margin, 18 along the east margin, and 4 beside the AHB registers, whose flops are two on ``hclk`` and two on
``core_clk``. A spare flop far from its clock leaf has a buffer of its own beside it, named after the flop with ``_clock``; it is
part of the clock tree and not a spare. No spare is used in A0. These figures come from ``make spare-map`` and the spare check
on the build of record Make signoff 13 (the slice's as in record Make signoff 7).

Revision A1
-----------

A1 changes M1 and above only. Every layer below M1 matches A0, and no cell is added, moved or resized. Its views are built from
the A1 databases as A0's are from A0's.

.. list-table::
   :header-rows: 1

   * - Change
     - Level
     - A1 behaviour
   * - 1
     - slice, merge stage
     - when the lowest masked my-MAC entry that hits has its override flag set, it wins over an exact router-MAC hit
       (interface specification, section Result)
   * - 2
     - top
     - STATUS bit 17 (``write_stall``), sticky and write-one-to-clear, is set when a WRITE_CMD transfer stalls on a slice's
       full command buffer (interface specification, section Registers)

``make check-layers`` compares the A1 GDS of each level with A0's: every base layer must be identical, and it counts the
changed shapes on each metal and via layer. It fails on a copy of the slice with one cell moved by a site
(``make check-layers-fails``).

A1 as built (record Make signoff 13). Change 1 takes 3 spare gates of the slice (``spare_default_inv_5``,
``spare_band2_inv_1``, ``spare_default_nor2_10``); change 2 takes 18 spare gates and one spare flop of the top, beside the
AHB registers (``spare_bus_*``) and in band 5. Each level was routed again whole around the changed nets, every other net
keeping its wires where the router allowed: at the top 59 nets got new wires (35 of the patch and 24 others, the clock
roots among them). ``make check-layers`` finds every layer below M1 identical at both levels (18 base layers); in the
slice the changed shapes number M1 22, M2 603, M3 760, M4 265, M5 94 and M6 57, and in the top's GDS, which holds the A1
slice, M1 234, M2 5,536, M3 6,854, M4 2,375, M5 856, M6 549 and M7 42.
The A1 slice is signed off (``SIGNOFF PASS``, setup +33.5 ps, hold +8.2 ps). The A1 top is not: besides A0's misses it
misses setup by 29.9 ps at SS from ``ahb_haddr[9]`` to ``u_ahb.ahb_hrdata[17]``, the status read of change 2 through its
chain of spare gates, which only new or resized cells could mend; it is listed and not mended.

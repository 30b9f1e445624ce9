IR breakdown: where the top's static drop sits, and the chip grid it needs
==========================================================================

Runs: a reading of the sign-off command's drop files of Make signoff 4 (``ir/VDD.*.csv`` and ``ir/VSS.*.csv``), the
flat check ``scripts/checks/flat_ir.tcl`` on the top and slice of that build with the slice's power of its new sign-off
run (34.83 mW, 24.0 mW of it in the SRAMs, where Make signoff 4 counted 53.71 mW), and a count of the top's routes over
the slices in the top's final DEF. Every flat run took 2 threads and 9 to 12 minutes for both nets. The grid variants
are estimates, not layouts.

Drop files of the sign-off command
----------------------------------

``NET.voltage.csv`` has one row per instance supply pin (instance, terminal, layer, x, y, volts). A hardened block or
macro has exactly one row, at the centre of its pins, and its layer column reads M1 whatever the pins' layer.
``NET.current.csv`` has one row per resistor of the solved grid (layer, x and y of both nodes, and the magnitude of the
current in A, without its direction). Wire resistors join neighbouring nodes on one shape, so their resistance is the
layer's ohms a square times length over width. A via array is one resistor of the cut's ohms over its number of cuts (6
for the top's V6 arrays). The drop of a node is the least sum of current times resistance over the paths from a feed
point, because no path sums to less than the drop and the path that follows the current sums to it. Rebuilt that way
with the kit's resistances, the slices' drops of the command come out within 0.02 mV of its own figures.

The command feeds each net at squares of the strap's width (0.544 um) at the points of ``[power]`` and holds every grid
node inside such a square at the supply. It draws a slice's current at the centres of its M6 pins (9 for VDD and 10 for
VSS, 287 um long and 0.288 um wide), and the centres of one slice are tied together, so each pin draws in proportion to
how well it is fed: u_slice0's middle VDD pin, 0.6 um from a feed row, draws 16.5 mA of the slice's 76.7 mA, the other
eight 5.4 to 11.1 mA.

Worst drop of Make signoff 4, split by path
-------------------------------------------

.. list-table:: mV along the path from the nearest feed point, as signed off (53.71 mW a slice)
   :header-rows: 1

   * - Part
     - VDD, u_slice0 (pin at y 449.385)
     - VSS, u_slice7 (pin at y 28.407)
   * - feed point to M7
     - 0 (the square is held at the supply)
     - 0
   * - along M7 to the slice's pin
     - 7.42 (0.62 um, 16.4 mA)
     - 9.86 (1.63 um, 8.2 mA)
   * - V6 array (1.37 ohm)
     - 12.90 (9.4 mA)
     - 5.23 (3.8 mA)
   * - M6 pin, crossing to the pin's centre
     - 48.06 (3.42 um, 10.6 mA)
     - 49.41 (8.18 um, 4.6 mA)
   * - sum (the command's figure)
     - 68.37 (68.4)
     - 64.51 (64.5)
   * - the slice's own grid, from its own run at 34.83 mW
     - 5.54 (0.79%)
     - 6.29 (0.90%)

The other crossing beside each pin's centre gives the same sum by a different split (VDD: 4.66, 7.03 and 56.68 mV).
Over the whole net, the power lost in the grid gives the share of each part in the slices' drop (the sum of drop times
current over the eight slices, 38.9 mW on VDD and 35.5 mW on VSS):

.. list-table:: share of the grid's loss, percent
   :header-rows: 1

   * - Part
     - VDD
     - VSS
   * - slices' M6 pins
     - 62.3
     - 58.0
   * - of that, the two segments beside each pin's centre
     - 48.7
     - 42.8
   * - V6 over the slices
     - 6.6
     - 6.5
   * - M7 over the slices
     - 28.0
     - 31.1
   * - M6, V6 and M7 outside the slices
     - 3.0
     - 4.2

So about 70% of the command's worst figure (48 of 68 mV) is the slice's current crowding into the few microns of 0.288
um M6 between the pin's centre and the nearest M7 crossings. A real slice draws along the whole pin, and its own grid
between pins is separately judged in the slice's own run (0.79% and 0.90%).

The solved grid is linear, so the slices' part of each drop scales with their power. The M6 and V6 parts carry the
slice's current alone, and M7 carries some of the top's own 11.6 mW as well. At the new slice power (ratio 34.83 /
53.71 = 0.6485), the command's figure becomes about 44.4 mV (6.34%) on VDD and 41.8 mV (5.98%) on VSS, and at most 47.0
mV and 45.3 mV if the M7 parts were not scaled at all. Both stay about three times the 2% limit, because most of the
figure comes from the draw at the pins' centres, which falls only in proportion to the slice's power. This scaling is a
calculation, and the command was not run again.

Flat check at the new slice power
---------------------------------

The flat check draws each cell's and SRAM's current where it stands, so its worst places are the 64x28 macros (2.98 mW
each, at the new figure from its view alone) at the die's north and south edges.

The check places each feed point as a square of the layer's minimum width (0.032 um). The solver attaches a source only
to a grid node inside its square and drops the rest without a message. On the 40 um points only 175 of 348 VDD points
and 174 of 348 VSS points hold a node. Every other row is lost all but one point (VDD at y 10, 90, 170, 250, 330 and
410 um, VSS at 70, 150, 230, 310, 390 and 470 um), so the check feeds each net about every 80 um along M7. On the 20 um
points 402 and 349 of 695 hold a node. The figures of ``make flat-ir`` in Make signoff 4 (6.52% and 5.99%) come from
the same databases and points, so they carry the same loss. The what-if rows of records Flat IR 1 and Flat IR 2 were
made with the same squares on earlier builds and were not read again here. The runs marked "feed 0.544 x 1.6 um" use a
copy of the check whose squares are the strap's width by an M8 strap's width, where every point holds a node. The copy
and its case script are not committed.

.. list-table:: worst drop in percent of 0.7 V, slices at 34.83 mW (290.2 mW in all)
   :header-rows: 1

   * - Feed points and M7 straps
     - VDD slices' cells (3.0)
     - VDD top's cells (2.0)
     - VSS slices' cells (3.0)
     - VSS top's cells (2.0)
   * - 40 um, M7 every 10.8 um, check as committed
     - 4.652
     - 2.985
     - 4.262
     - 3.445
   * - 20 um, M7 every 10.8 um, check as committed
     - 3.608
     - 2.026
     - 4.480
     - 3.566
   * - 40 um, M7 every 5.4 um, check as committed
     - 3.282
     - 2.089
     - 2.996
     - 2.395
   * - 40 um, M7 every 10.8 um, feed 0.544 x 1.6 um
     - 3.312
     - 1.733
     - 2.484
     - 1.596
   * - 40 um, M7 every 5.4 um, feed 0.544 x 1.6 um
     - 2.362
     - 1.264
     - 1.797
     - 1.114
   * - 20 um, M7 every 10.8 um, feed 0.544 x 1.6 um
     - 2.222
     - 0.755
     - 1.382
     - 0.638
   * - 20 um, M7 every 5.4 um, feed 0.544 x 1.6 um
     - 1.562
     - 0.561
     - 0.997
     - 0.496

With every point fed, the present grid (M7 every 10.8 um) meets both limits on both nets at a 20 um feed pitch, with
0.8 point of margin on VDD in the slices' cells, and misses the slices' 3.0% on VDD at 40 um (3.31%). A second strap
pair every 5.4 um lowers the 20 um figure to 1.56%, and passes at 40 um as well (2.36%).

.. code-block:: text

   flat ir: power on 592363 instances, 290.2 mW in all, 278.6 mW in the slices' cells and SRAMs
   (40 um)
   flat ir: VDD worst drop in the slices' cells 23.18 mV (3.312%) at u_slice0/u_default_table.u_sram.u_macro at (119.9290, 473.3760)
   flat ir: VSS worst drop in the slices' cells 17.39 mV (2.484%) at u_slice7/u_default_table.u_sram.u_macro at (119.9290, 9.8160)
   (20 um)
   flat ir: VDD worst drop in the slices' cells 15.56 mV (2.222%) at u_slice0/u_default_table.u_sram.u_macro at (119.9290, 473.3760)
   flat ir: VSS worst drop in the slices' cells 9.68 mV (1.382%) at u_slice5/u_default_table.u_sram.u_macro at (119.9290, 123.7680)
   FLAT IR PASS: worst drop 2.222% of 0.70 V, limits 2.0% in the top's cells and 3.0% in the slices'

The same path split on the flat solution (40 um, every point fed) reads, in mV:

.. list-table::
   :header-rows: 1

   * - Part
     - VDD, u_slice0 64x28 macro
     - VSS, u_slice7 64x28 macro
   * - along M7 from the feed point
     - 10.94 (from y 450.8, 23 um south)
     - 9.91 (from y 29.7, 20 um north)
   * - V6
     - 1.05
     - 0.38
   * - slice's M6 straps
     - 7.51
     - 3.75
   * - slice's M5, V5, V4 and the macro's M4 bars
     - 4.29
     - 3.59
   * - path sum (the check's figure)
     - 23.79 (23.18)
     - 17.63 (17.39)

At 20 um the worst VDD place is the same macro, 8 um from the row at 465.5 um: 3.52 mV along M7, 1.18 in V6, 7.20 in
the slice's M6 and 4.26 below it (16.17 mV against the check's 15.56). The path sums are bounds and lie within 0.6 mV
of the check's figures. At 40 um the VDD row nearest the north edge lies at 450 um, and none lies above it, so
u_slice0's macro at 473 um is fed from 23 um away. M7 is then the largest part. The slice's own grid (M6 and below,
11.8 mV on VDD) reads about twice its own run's figure, because the flat grid feeds the slice's M6 straps only at the
M7 crossings.

Chip grid
---------

The block draws 290.2 mW (eight slices at 34.83 mW and the top's own 11.6 mW) on 300.24 x 482.76 um, which is 2.0
W/mm2, or 2.86 uA/um2 on each net at 0.7 V. The assumptions are:

- a 5% static budget for each net, of which the block holds 3% at the slices' cells, so the chip holds 2% (14 mV)
  from the bump to the block's M7, with 1 mV of that kept for the V8 and V7 stacks
- bumps of each rail on a square grid of pitch p (VDD and VSS interleaved), and M9 straps over 20% to 30% of M9 for
  each rail
- M8 and M9 at 0.401 ohm a square, as the kit's figure, with no thick top metal

Crossed one-dimensional spreading gives a drop of J R p^2 / 8 times (1/c8 + 1/c9), where c8 and c9 are the shares of M8
and M9 that each rail takes. The chip's drop thus depends on the M8 share and not on the M8 pitch.

.. list-table:: M8 that each rail needs for 13 mV in the chip's grid
   :header-rows: 1

   * - Bump pitch a rail
     - M9 a rail
     - M8 a rail
     - 1.6 um straps every
     - 2.0 um straps every
   * - 60 um
     - 30%
     - 4.6%
     - 35 um
     - 44 um
   * - 80 um
     - 30%
     - 9.2%
     - 17 um
     - 22 um
   * - 80 um
     - 20%
     - 10.9%
     - 15 um
     - 18 um
   * - 100 um
     - 30%
     - 17.4%
     - 9 um
     - 12 um

With one 1.6 um strap a rail every 20 um (8% a rail), the chip's grid drops 9.2 mV at 60 um bumps and 15.5 mV at 80 um
bumps (M9 at 30%, the via stacks' 1 mV included), so that assumption holds only with bumps of each rail at most about
75 um apart. For 80 um bumps the chip needs about 10% of M8 for each rail, which the M8 maximum width (2.0 um) gives at
one strap a rail every 20 um. The same share in narrower straps closer together (1.0 um every 10 um) costs the chip
nothing and halves the block's feed pitch. The feed pitch along the block's M7 is the M8 pitch of one rail, with VDD
and VSS offset by half of it. At 20 um a feed point carries 0.62 mA at the mean density, and several times that under
the SRAMs. The estimate leaves out the current's crowding around each bump and its via stack, so it reads low.

On the flat check the present M7 straps need a feed point of each rail every 20 um, or every 40 um with a second strap
pair every 5.4 um. The 20 um pitch therefore stands as the block's requirement on the chip, and the chip's side of it
is about 10% of M8 for each rail (2.0 um straps, or narrower ones closer together) unless its bumps of each rail lie
within about 75 um.

M7 tracks over the slices
-------------------------

The slices keep M7 free, so every top route across a slice runs on M7 (M7 pitch 0.064 um, 4,521 tracks across a slice's
289.4 um). From the routed top's DEF:

.. list-table::
   :header-rows: 1

   * - Slice
     - Top nets over it without a pin on it
     - M7 tracks they use (length over the box height)
   * - u_slice0 / u_slice7
     - 86 / 100
     - 86 / 100
   * - u_slice1 / u_slice6
     - 276 / 241
     - 275 / 239
   * - u_slice2 / u_slice5
     - 411 / 340
     - 410 / 340
   * - u_slice3 / u_slice4
     - 497 / 467
     - 493 / 467

Every slice pin's net ends at a buffer beside its slice, so few nets join a slice pin to the top strip directly. 24
nets have pins on a slice and in the strip and are routed over another slice, and 48 nets with a slice pin pass over
another slice in all. The long routes above belong to the buffered nets between those buffers and the strip. Over
u_slice3 the demand peaks at 38 tracks in one 10.8 um column (x 130 to 140 um from the slice's west edge).

A strap pair (two 0.544 um straps 0.256 um apart) takes about 24 tracks once the wide-wire spacing of 0.072 um is kept
on each side.

.. list-table:: M7 tracks over one slice
   :header-rows: 1

   * - M7 straps, each rail
     - Pairs over the slice
     - Tracks left
     - Left in a 10.8 um column
     - Peak use, u_slice3
   * - every 10.8 um
     - 27
     - about 3,870
     - 145
     - 38
   * - every 5.4 um
     - 54
     - about 3,220
     - 121
     - 38
   * - every 3.6 um
     - 80
     - about 2,600
     - 97
     - 38

By count, even 3.6 um leaves more than twice the peak demand. The overflow at 2.7 um and the timing misses at 3.6 um
of record Top route 4 thus come from something other than the raw M7 track count.

Next
----

The flat check's feed squares are to cover the strap's width and an M8 strap's width, and the check is to fail when a
point holds no grid node, since a lost point now reads as a lower pitch without a message. The top's ``[power]``
points can then move to 20 um for each rail (``POWER_PITCH``), once the chip's grid is agreed as above.

Not checked
-----------

- The command was not run on the new slice power. Its figures above are scaled from Make signoff 4.
- The top's own power is that of Make signoff 4. The flat runs use the top and slice databases of that build.
- The 5.4 um rows add straps in a case script with their own feed points, and are not a routed grid.
- The chip-grid estimate is a hand calculation. It leaves out bump crowding, the package and electromigration.
- The track count takes no account of the global router's capacity model or of via access to the straps.
- Three of the command's 348 VSS squares hold no grid node on the build of Make signoff 4. Their effect was not
  estimated.

IR breakdown 2: the rebuilt top's drop comes from the slices' centre draw
=========================================================================

Runs: a reading of the sign-off command's drop files (``ir/VDD.*.csv`` and ``ir/VSS.*.csv``) of the top of record Top
closure 1, which has M7 straps every 5.4 um, 1,344 feed points per rail and slices at 34.81 mW (the top without its
timing ECO). The command read:

.. code-block:: text

   OPEN  ir           fail drop/VDD: 2.8646 % (at most 2), 20.1 mV at u_slice3; drop/VSS: 2.6911 %, 18.8 mV at u_slice5

No tool was run again. The files were read with the method of record IR breakdown: path sums of current times
resistance from the feed squares over the M6, V6 and M7 resistors, with the kit's resistances (M6 0.380 and M7 0.401
ohm a square, V6 arrays of 6 cuts at 8.2 ohm). Every one of the 1,344 squares of each rail holds a grid node. The least
path sums to the slices' pin centres lie within 0.012 mV of the command's figures on all sixteen slice rows.

Each slice draws 49.73 mA (34.81 mW at 0.7 V) at the centres of its M6 pins (9 for VDD and 10 for VSS, all at x
150.117 um), and the centres of one slice are tied. The nearest M7 straps lie 1.98 and 3.42 um from the centre on VDD
(x 148.14 and 153.54 um) and 2.62 and 2.78 um on VSS (x 152.74 and 147.34 um).

Worst drop split by path
------------------------

Every path that follows the current from a pin's centre to its feed point sums to the same drop. The table gives the
path through each of the two crossings beside the centre of the pin that draws most, and the mean over all the centre
segments of the slice, weighted by their current.

.. list-table:: mV along the path from the feed point, as signed off (34.81 mW a slice)
   :header-rows: 1

   * - Part
     - VDD, u_slice3, pin at y 283.857 (7.19 mA), via x 148.14 / 153.54
     - VDD, u_slice3, mean of 18 segments
     - VSS, u_slice5, pin at y 153.159 (6.15 mA), via x 152.74 / 147.34
     - VSS, u_slice5, mean of 20 segments
   * - feed point to M7
     - 0 / 0 (the square is held at the supply)
     - 0
     - 0 / 0
     - 0
   * - along M7 to the slice's pin
     - 4.62 / 3.44 (1.3 um from the row at y 285, up to 4.9 mA)
     - 7.88
     - 4.82 / 4.68 (1.8 um from the row at y 155, up to 3.6 mA)
     - 7.52
   * - V6 array (1.37 ohm)
     - 4.46 / 3.14 (3.26 / 2.30 mA)
     - 2.64
     - 3.19 / 3.08 (2.33 / 2.25 mA)
     - 2.28
   * - M6 pin, crossing to the pin's centre
     - 10.97 / 13.46 (1.98 / 3.42 um, 4.21 / 2.98 mA)
     - 9.53
     - 10.83 / 11.07 (2.62 / 2.78 um, 3.13 / 3.02 mA)
     - 9.04
   * - sum (the command's figure)
     - 20.05 / 20.05 (20.05)
     - 20.05
     - 18.83 / 18.83 (18.84)
     - 18.84
   * - the slice's own grid, from its own run
     - 5.49 (0.78%)
     -
     - 6.24 (0.89%)
     -

About 48% of the command's figure lies in the M6 between each pin's centre and its two nearest crossings, 12 to 13% in
those two V6 arrays and 39 to 40% along the two M7 straps beside the centre line, which carry the slice's current from
the nearest feed rows. On the build of record IR breakdown the M6 part was 70% of 68.4 mV. The straps at 5.4 um put a
VDD crossing 1.98 um from the centre, where the nearest lay 3.42 um away, but every pin still draws its whole share
through the two crossings beside its centre.

The power lost in the grid, summed over the whole net (every instance's drop times its current), gives the share of
each part:

.. list-table:: share of the grid's loss, percent
   :header-rows: 1

   * - Part
     - VDD (7.74 mW)
     - VSS (7.13 mW)
   * - slices' M6 pins
     - 62.1
     - 63.3
   * - of that, the two segments beside each pin's centre
     - 49.5
     - 51.1
   * - V6 over the slices
     - 11.1
     - 10.5
   * - M7 over the slices
     - 24.9
     - 23.9
   * - M6, V6 and M7 outside the slices
     - 1.7
     - 2.0
   * - the top's M5 and below (the rest)
     - 0.3
     - 0.3

The slices account for 7.72 of 7.74 mW on VDD and 7.11 of 7.13 mW on VSS. The top's own 11.7 mW of cells lose 0.02 mW.

Slice current along the whole pin
---------------------------------

The M6, V6 and M7 grid of each net was rebuilt from the current files (48,066 nodes on VDD, 48,352 on VSS) and solved
again with the feed squares held at the supply. The top's own cells keep the current that each M5 to M6 via array
carried in the command's solution, with its direction taken from the solved drops. With the command's draw the rebuilt
grid gives the command's slice figures within 0.006 mV. The slice's current was then spread evenly along its pins by
length (2,585 um of VDD pins and 2,872 um of VSS pins a slice), with the pins no longer tied. The worst point includes
the rise between two crossings under an even draw.

.. list-table:: worst drop of the slices' pins, mV (percent of 0.7 V)
   :header-rows: 1

   * - Draw of each slice
     - VDD
     - VSS
   * - at the pins' centres, tied (the command)
     - 20.05 (2.865%), u_slice3
     - 18.84 (2.691%), u_slice5
   * - along the whole pin, even, not tied
     - 0.98 (0.140%), u_slice6
     - 1.04 (0.149%), u_slice7
   * - the same, mean weighted by current, worst slice
     - 0.65
     - 0.62
   * - along the whole pin, every pin node of a slice tied
     - 0.56 (0.080%)
     - 0.54 (0.077%)

Drawn along the pins, each slice's current enters the M7 straps at every crossing, about 0.1 mA at each, so the drop
is that of evenly loaded straps fed every 20 um. The slices' part then falls by a factor of about 20 on both nets.

Top's own cells
---------------

.. list-table:: worst drop of the top's own cells, mV (percent of 0.7 V, limit 2.0%)
   :header-rows: 1

   * - Source
     - VDD
     - VSS
   * - the command's files
     - 5.28 (0.754%), ``clkbuf_4_11__f_core_clk_regs`` at (143.964, 309.690)
     - 6.89 (0.985%), ``clkbuf_leaf_127_core_clk_regs`` at (149.796, 3.780)
   * - the command's files, slice current along the pins (estimate)
     - 4.18 (0.597%), ``wire8464`` at (3.672, 347.490)
     - about 4.1 (0.59%), ``clkload18`` at (143.748, 309.960)
   * - flat check of the same databases
     - 4.15 (0.592%), ``wire8464`` at (3.672, 347.490)
     - 3.98 (0.569%), ``wire8464`` at (3.672, 347.760)

Both worst top cells of the command stand beside the slices' centre line (x 150 um), in the channel between u_slice2
and u_slice3 and below u_slice7, where the M7 straps carry the slices' crowded current. The estimate moves each of the
2,000 worst cells by the change of drop at its nearest M5 to M6 via array. Without the crowding the worst VDD cell is
the one that the flat check finds, at nearly the same figure.

So the command's figure on this top stands above the top's 2.0% only because it draws each slice's current at its
pins' centres. The top's own cells are under 2.0% on both nets in the command's own files.

Not checked
-----------

- The command was not run with another draw. The figures along the pins come from the rebuilt grid, not from the
  command.
- The even draw along the pins is not the slice's own distribution, which crowds under the SRAMs. The slice's own grid
  is judged in its own run.
- The re-solve leaves out the top's M1 to M5 grid as a parallel path and holds the top's cells' currents fixed. The
  top-cell figures along the pins are estimates.
- The current files give four significant digits and no direction. Directions were taken from the path sums.
- The top is that of record Top closure 1 without its timing ECO.

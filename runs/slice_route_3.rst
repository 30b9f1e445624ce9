Slice global route 3: read data stays in its channel
====================================================

Run: ``make report-rmt_slice`` on the working tree after commit 4cab6cb, 6 threads, with 16 masked entries.

After the second fix (Slice global route 2) the slice overflowed a trial global route by 650, between x = 140 and 180 um, where the
back-to-back macros of ways 1 and 2 leave only the band and M6 for horizontal wires.
Read data was the largest group at that joint (251 of 740 nets).

Cause
-----

Each read bus has two kinds of load: the compare and bypass cells of its own way, and the command read mux.
Neither stayed beside the macro pins.

* The S3 registers of all six ways were placed together in the second pin channel, next to the merge logic, and the
  compare cells of the first subinterface pair and of the router-MAC pair followed them, so 64-bit read buses ran to
  the wrong channel.
* Synthesis regrouped the OR of the gated read words. One AO32 cell took bit 40 of way 0 and of router-MAC way 1,
  which stand 126 um apart, and the whole tree was placed beside the response register.

Three runs were made on the way to the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Nets at the joint of ways 1 and 2 (read data)
     - Overflow
     - Placed WNS (ps)
   * - 3
     - S3 registers and registered address of each way fixed in its own pin channel
     - 752 (252)
     - 641
     - +107
   * - 4
     - as 3, with the response register fixed below the router-MAC channel and its pins moved there
     - 775 (239), after global placement
     - stopped
     - not reached
   * - 5
     - as 4, with the partial read words kept through synthesis
     - 631 (108)
     - 0
     - +65
   * - 5 without the fixed registers
     - as 5, with the way and response registers left to the placer (the same stages in a scratch folder)
     - 617 (113), after global placement
     - 2 (one M3 tile)
     - +62

Run 3 moved the compare cells into their channels but left the read mux where it was.
Run 4 showed that fixing the end of the mux alone pulls the regrouped tree further east. It was stopped after global placement.
Run 5 marks the partial words of the mux (``west_read_data``, ``pair0_read_data``, ``pair1_read_data``) with ``keep``, so
that each pair adds its two gated words in its own channel and one 64-bit bus runs along the band to the response
register. This costs 34 um2 of synthesized area.
The kept words are the change that decides the route. Without the fixed registers the same run leaves an overflow of 2
and 3 ps less slack, so the fixed registers are kept as a small margin.

Fix
---

* ``rmt_command``: the partial read words are kept through synthesis.
* ``flow/rmt_slice/registers.tcl`` (before global placement): the S3 registers and the registered address of each way
  stand fixed in every other row of its pin channel, level with the read-data pins, and the response register stands in
  the band below the router-MAC channel.
* ``flow/rmt_slice/pins.tcl``: the response, event and status pins lie at 0.74 to 0.92 of the south edge, below the
  router-MAC pair, where the read-data bus ends.

The testbench passed all ten runs of the design file at 0.943 ns, including the fabric-reset case that discards a read in
flight.

Result
------

.. code-block:: text

   outline: cells 2374.6 um2 (x 1.36), macros 4301.2 um2, core 282.26 x 49.41 um at 54%
   worst slack max 64.8
   tns max 0.0
   cells 16487, cell area 2766.5 um2, SLVT 9.4%
   M2    266972   112341   42.08%   0 / 0 / 0
   M4    273834   113709   41.52%   0 / 0 / 0
   M6    240111   101462   42.26%   0 / 0 / 0
   Total                             0 / 0 / 0

.. list-table:: Nets crossing each cut, after
   :header-rows: 1

   * - Group
     - 140.59
     - 164.33 (joint)
     - 188.07
     - 211.81 (joint)
     - 235.55
   * - header pipeline
     - 165
     - 162
     - 149
     - 156
     - 162
   * - keys
     - 90
     - 82
     - 72
     - 66
     - 41
   * - command data
     - 163
     - 129
     - 110
     - 90
     - 65
   * - read data
     - 136
     - 108
     - 166
     - 103
     - 150
   * - way results
     - 45
     - 73
     - 57
     - 9
     - 26
   * - masked entries
     - 33
     - 29
     - 22
     - 11
     - 1
   * - SRAM addresses
     - 50
     - 34
     - 42
     - 19
     - 25
   * - clock, reset, merge, other
     - 17
     - 14
     - 35
     - 41
     - 47
   * - total
     - 699
     - 631
     - 653
     - 495
     - 517

The congestion map shows the routing usage of each 0.57 um tile after the global route, from blue at 0% through yellow to
red at 100%, with the macros outlined in white. Overflowed tiles would show in purple.

.. image:: slice_route_3_congestion.png

.. image:: slice_route_3_layout.png

The global route used the platform's uniform adjustment of 0.25 on M2 to M6. The M6 strap pitch and the layer
adjustments were not changed. A test route of run 3 with 0.15 on M6 gave an overflow of 61, but run 5 needed no change.

Not checked here: detailed routing, the clock tree and hold repair. The placed utilization is 51.1%, below the 53%
lower bound of the floorplan check, because the core is sized for 54% after the clock tree, hold repair and spares.

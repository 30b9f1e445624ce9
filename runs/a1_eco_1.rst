A1 ECO 1: both changes built from spare cells on the routed A0 levels
=====================================================================

Runs: ``make a1-eco`` by its rules in ``eco/a1_eco.mk``, level by level, on the A0 databases of the build folder of
record Top closure 1 (the signed-off slice, and the top without its timing ECO), in a scratch copy of the repository.
The slice ran at 2 threads and the top at 4. The slice's sign-off ran with ``-j 2`` and the top's with ``-j 4``, both
without ``--record``. This is not a run from a clean checkout.

Patches
-------

``eco/a1_patch.py`` finds every net of a change from the registers of the A0 netlist and their cones, never from the
generated names, and checks the patched netlist by simulation against the A1 functions before it writes the patch:
every register's next state on 4,096 samples, the changed ones against the A1 functions and the rest unchanged.

.. list-table::
   :header-rows: 1

   * - Change
     - Logic
     - Spare cells used
   * - 1 (slice)
     - the true copy of the A0 select feeds a NOR2 with ``r3_masked_override`` and an INVx2, which drive the 11 loads
       of the select (``u_resolve.r4_mac_from_masked`` and the VRF multiplexers), and one more INVx2 drives the 10 loads
       of the inverted select
     - 3 gates: ``spare_default_nor2_10``, ``spare_default_inv_5``, ``spare_band2_inv_1``
   * - 2 (top)
     - set term from ``ahb_hreadyout`` falling on a WRITE_CMD outside the flush, clear term from a STATUS write with bit
       17 set, the sticky bit in a spare flop on hclk, and bit 17 of the read data through an AOI22 beside
       ``u_ahb.ahb_hrdata[17]``
     - 17 gates (1 AOI22, 4 INV, 5 NAND2, 6 NOR2, 1 OAI22) and ``spare_bus_flop_0``

``make a1-spares`` counts the gates again from each A1 database against A0's (``eco/a1_spares.tcl``): ``A1 SPARES PASS
rmt_slice: 3 spare gates, under 30``. With a bound of 1, ``make a1-spares-fails`` ends as it must:
``A1 SPARES FAIL rmt_slice: 3 spare gates used, the limit is under 1``.

Route
-----

The changed nets are routed in a session of their own from DEF, with every other net held as special wiring, and
their wires are then copied into the A1 database. The first sign-off of the A1 slice failed on routing and DRC:

.. code-block:: text

   fail rules/Corner_Spacing/M2: 2 ... _00512_ and a1_select_a1_n at 115.620 20.187 um, a1_select_a1_inverse and net8063 ...
   fail rules/Corner_Spacing/M3: 2 ... a1_select_a1 and net8146 at 125.559 6.221 um, ...
   fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (125.56, 6.22) in rmt_slice

The router reported no violation there, because it does not hold corner spacing and end-of-line keep-out against
special wiring. The ECO therefore checks the whole level by the router's own rules (``check_drc``) in a box around
the changed nets' wires after each route, and the next attempt routes again the nets of each violation, held nets
included. The slice was clean after its fourth attempt (16 nets routed).

The slice ran with the script as it stood then, before the iteration limit and the window below were added. The
present script routed the slice's last four nets from the same DEF clean in a session of its own, without the rest
of the loop.

The same loop on the top took 10 to 20 minutes an attempt, since the router's first two iterations visit every tile of
the die. A route of 16 nets spent 30 minutes in 20 iterations at 3 violations that only another attempt could clear.
The route now stops after 8 iterations, and its session keeps only a window around the pins of the nets that it
routes, with a margin of 20 um and the die cut to it. A window that kept the whole die let the router lay a detour of about 200 um
through the empty part of the die (``a1_hrdata17_next``, from x 163 to 294 um and back), and the die cut ended that.
With the die cut, an attempt on the top took about 6 minutes at 4 threads.

.. list-table:: route attempts on the top
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Result
   * - 1
     - 32
     - one short left by the router, with a held net over a spare's pin (``_13433_``)
   * - 2
     - 33
     - clean route, 4 corner-spacing violations against held nets in the check
   * - 3
     - 7
     - 10 violations, 5 of them of ``net8199`` alone
   * - 4
     - 10
     - 7 violations
   * - 5
     - 6
     - 1 violation
   * - 6
     - 2
     - clean

In all, 46 nets of the top were routed: the 32 that the patch changed and 14 held neighbours. The route of the
second patch below went the same way, clean after 6 attempts.

Timing of the top
-----------------

The first patch built every gate of change 2 from the spares in the bus strip, about 60 um from
``u_ahb.ahb_hrdata[17]``. Its sign-off missed setup at SS on that register alone:

.. code-block:: text

   fail setup/func/SS: -0.067117 ns (at least 0), ahb_haddr[3] to u_ahb.ahb_hrdata[17]$_SDFFE_PN0P_/D; 1 of 13831 endpoints miss

The old data of the register (``_25076_``, an OA211x2 beside it) ran to the AOI22 in the strip and back through an
INVx2, 15 and 19 fF of wire. The second patch builds the AOI22 and its INVx2 from the spare group beside the register
(``spare_band5_5``). It takes ``write_stall`` there without its set term, which arrives late from the next state of
``ahb_hreadyout``: a STATUS read and a stalled WRITE_CMD never share an address phase, and ``eco/a1_patch.py`` fails if
its samples show one. The reset joins the read term instead. The miss fell to 2.8 ps, now on the STATUS read term
(the address decode ``_25278_`` into a NOR2x1 that drove 13 fF back to the register). A third patch built that term
beside the register as well. Its route did not end clean: from the seventh attempt on, each attempt moved a held reset
net (``net8196``) into another corner-spacing violation with a neighbour, and the twelfth and last attempt stopped
at ``Corner Spacing between _13581_, net8196``. ``eco/a1_patch.py`` holds the second patch, and the A1 top of this run
is that patch's.

.. list-table:: setup at SS on ``u_ahb.ahb_hrdata[17]``
   :header-rows: 1

   * - Patch
     - Spare gates
     - Setup
   * - every gate in the bus strip
     - 16
     - -67.1 ps
   * - AOI22 and INVx2 beside the register
     - 17
     - -2.8 ps
   * - the STATUS read term beside the register too
     - 17
     - not routed clean in 12 attempts

Sign-off
--------

The slice, ``signoff run signoff/rmt_slice_a1.toml -j 2 --out ...``, 37 minutes:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  routing      5 of 5 items passed, 766 s
   PASS  drc          3 of 3 items passed, 2072 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rmt_slice_a1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``record`` fails only because the run was not recorded.

.. list-table::
   :header-rows: 1

   * - Slice
     - A0
     - A1
   * - setup at SS
     - +33.6 ps
     - +33.8 ps
   * - hold at FF
     - +8.4 ps
     - +8.3 ps
   * - wire length
     - 277,568 um
     - 277,657 um
   * - power
     - 34.81 mW
     - 34.81 mW

The top of the second patch, ``signoff run signoff/riverine_rmt_a1.toml -j 4 --out ...``, stopped by hand after 7
minutes to free the threads for the third patch. The checks that had ended by then:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 78 s
   PASS  grid         7 of 7 items passed, 207 s
   FAIL  electrical   7 of 13 items passed, 233 s
           fail slew/func/SS: 43 pins over; worst _25647_/C 0.4037 ns (at most 0.32), place7585/A 0.384 ns (at most 0.32)
   FAIL  slack        25 of 30 items passed, 235 s
           fail setup/func/SS: -0.002847 ns (at least 0), ahb_haddr[3] to u_ahb.ahb_hrdata[17]$_SDFFE_PN0P_/D; 1 of 13831 endpoints miss
           fail hold/func/FF: -0.01459 ns (at least 0), u_counters.g_counter[31].value[40]$_SDFF_PP0_/QN to u_counters.g_counter[3].value[39]$_SDFF_PP0_/SI; 89 of 13769 endpoints miss
   PASS  bench        14 of 14 items passed, 235 s
   PASS  rtl          6 of 6 items passed, 254 s
   PASS  routing      5 of 5 items passed, 347 s
   PASS  equiv        6 of 6 items passed, 386 s
   PASS  lvs          7 of 7 items passed, 419 s

Placement, size, structure, design, parasitics, corners, crossings and macros passed too. The slew misses and the hold
miss are those of the A0 top without its timing ECO (record Top closure 1: 43 pins, hold -14.1 ps on 89 endpoints).
Only new or resized cells mend them, so A1 lists them and leaves them.

The remaining groups ran afterwards on the same database (``--only``, ``-j 4``):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 184 s
   PASS  power        4 of 4 items passed, 278 s
   PASS  gatesim      20 of 20 items passed, 484 s
   FAIL  clocks       14 of 16 items passed, 939 s
           fail slew/func/TT: 92.555 ps (at most 60), g_slice[0].u_buffer.g_pointer_sync[1].u_sync_read.stage1$_DFF_P_/CLK; 6 of 5711 pins over
   PASS  constrained  19 of 19 items passed, 939 s
   PASS  exceptions   3 of 3 items passed, 939 s
   PASS  sdc          21 of 21 items passed, 946 s
   FAIL  ir           0 of 2 items passed, 961 s
           fail drop/VDD: 2.8647 % (at most 2), 20.1 mV at u_slice3 (150.117, 278.457)

The clock-pin slew (95.4 ps on 11 pins on A0) and the static drop (2.86% and 2.69% on A0) are again those of the A0
top. DRC, mutants, levels, goals and faults had not ended when this record was written.

The spare count and layer comparison of both levels pass:

.. code-block:: text

   A1 SPARES PASS rmt_slice: 3 spare gates, under 30
   A1 SPARES PASS riverine_rmt: 17 spare gates, under 30
   LAYERS PASS rmt_slice: 18 base layers identical
   LAYERS PASS riverine_rmt: 18 base layers identical

Not run or not checked
----------------------

- The top misses setup at SS by 2.8 ps on ``u_ahb.ahb_hrdata[17]``, the one endpoint that change 2 lengthens. A
  placement of its STATUS read term beside the register that also routes clean has not been found.
- Hold at FF (-14.6 ps, 89 endpoints), slew on 43 signal pins and the other misses of the A0 top are carried over, since
  only new or resized cells mend them.
- The top's sign-off ran in two parts on one database, and neither part was recorded. ``record`` fails at both levels
  for that reason. The top's DRC and mutants had not ended.
- The slice was built with the script before its iteration limit and window, and was not built again with the present
  one. Its route ran as a single session test only.
- ``make a1-eco`` was run from a scratch makefile holding the project's includes, not from the Makefile, and not from
  a clean checkout.

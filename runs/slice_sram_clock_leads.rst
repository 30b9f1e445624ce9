Slice SRAM clock leads
======================

Cause
-----

The tree step hangs each SRAM clock pin on the tap that puts it 25 ps (fast corner) ahead of the mean of the registers
that launch into the SRAM, timed on estimated wires. On the routed slice of Slice sign-off 2 the leads were 28.7 to
60.6 ps (``make sram-hold``), outside the 20 to 30 ps of the plan for six of seven macros. At the tree step the same
registers' mean arrival read 143 to 149 ps (FF) and after extraction 172 to 178 ps, while the SRAM clocks, which tap
the trunk beside their own buffers, moved by -6 to +16 ps.

Change
------

The timing ECO stage now measures each lead on the extracted parasitics, as ``make sram-hold`` does, and counts a lead
outside 25 +/- 5 ps as a miss, so that a round runs. In the round, before the repair of setup and hold, up to three
BUFx2 delay buffers go between the SRAM's clock buffer and its clock pin, beside the clock buffer, and the count and
the clock buffer's size (BUFx2, BUFx4, BUFx6f, BUFx16f) are kept that bring the lead nearest 25 ps. The round's hold
repair then sees the later clocks. The script is ``flow/rmt_slice/sram_clock.tcl``, named by ``ECO_SRAM_CLOCK_TCL``.

Trial without routing
---------------------

The tuning ran alone on the routed slice of Slice sign-off 2 with its sign-off extraction (both corners), in a scratch
session, without legalization or routing. The ECO stage's own measure on the same database, with ECO_ROUNDS = 0,
reproduced the leads of ``make sram-hold`` exactly.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead before (ps)
     - Choice
     - Lead after, estimated (ps)
   * - default table
     - 56.0
     - BUFx16f, 1 delay buffer
     - 26.2
   * - router-MAC way 0
     - 33.5
     - BUFx2, none
     - 33.9
   * - router-MAC way 1
     - 33.1
     - BUFx2, none
     - 33.7
   * - subinterface way 0
     - 26.5
     - unchanged
     - 26.4
   * - subinterface way 1
     - 51.2
     - BUFx2, 2 delay buffers
     - 28.0
   * - subinterface way 2
     - 55.1
     - BUFx2, 1 delay buffer
     - 28.8
   * - subinterface way 3
     - 52.7
     - BUFx2, 1 delay buffer
     - 26.9

The trial measured the leads from the middle of the early and late arrivals; the stage now uses the late arrival, as
``make sram-hold`` does, which reads about 4 ps more. The two router-MAC ways stay outside the window because the
smallest step is one delay buffer (about 15 ps), and the estimate of the rewired clock net differed from the value
seen while choosing by about 5 ps.

First round in the flow
-----------------------

On the slice with the registered read word (record Slice read register), routed with the committed flow, the stage
measured leads of 49.5, 40.2, 40.0, 33.0, 2.7, 38.5 and 46.6 ps and chose new settings for six SRAMs (estimates 22.4
to 28.9 ps; the subinterface way 1 clock, 2.7 ps, has no faster setting). The round then stopped in ``repair_design``
with EST-0104 (inconsistent parasitics state) after the changes made by odb. Three variants, each run on a copy of
the routed slice up to the end of the repair, stopped the same way:

- the incremental global route opened ahead of the changes
- the parasitics estimated again after the changes, with the extraction read over them
- the trials run in a session of their own, and only the chosen cells built by odb in the ECO session (no cell or net
  removed there), with the choices 24.1 to 28.9 ps on the estimate

So the stop follows any change by odb in a session whose parasitics are already set, not the trial cells. The tuning
is switched off in the slice's configuration, and R5's lead range stays open. Building the chosen cells before the
ECO session sets its parasitics, and counting them as added cells of the round, is the next form to try.

Chosen in a session of their own, built before the parasitics
-------------------------------------------------------------

The ECO stage now extracts the routed slice first and runs the trials in a session of their own on that extraction
(``::sram_clock::plan``). The ECO session builds the chosen cells (``::sram_clock::apply``) before it sets any
parasitics, estimates from the placement rather than the global route (whose missing routes for the new nets stopped
the repair with RSZ-0074 in a first try), and reads the extraction from before the change (RCX writes a net whose pins
miss its wires with an empty connection list, which stopped the next read of the SPEF in a second try). The first round
then counts the new cells and the rewired nets as its own changes and touches those nets again after the incremental
global route begins, so that it routes them (which it did not, record Slice sign-off 5).

Trial: the stage on the routed slice of Slice sign-off 4 in a separate checkout at 3 threads. No EST-0104, and the
round routed with no violation. The committed flow then ran the same stage and the final stage at the pinned 8 threads
(``make rmt_slice-final``, 46 minutes) and printed the same figures, below.

.. code-block:: text

   eco before: setup WNS 26.9 ps TNS 0.0 ps (slow), hold WNS -14.3 ps TNS -23.7 ps (fast)
   eco round 1: 6 SRAM clocks changed
   eco round 1: 214 cells added, 6 resized, 0 removed
   eco round 1: 0 routing violations
   eco after round 1: setup WNS 18.5 ps TNS 0.0 ps (slow), hold WNS 5.5 ps TNS 0.0 ps (fast)
   eco after round 1: 0 slew and load misses

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead on the routed slice (ps)
     - Choice
     - Estimate (ps)
     - After the round, extracted (ps)
   * - default table
     - 49.5
     - BUFx2, none
     - 28.9
     - 26.4
   * - router-MAC way 0
     - 40.2
     - BUFx6f, 1 delay buffer
     - 24.4
     - 29.0
   * - router-MAC way 1
     - 40.0
     - BUFx6f, 1 delay buffer
     - 22.4
     - 28.4
   * - subinterface way 0
     - 33.0
     - BUFx6f, 1 delay buffer
     - 23.5
     - 19.1
   * - subinterface way 1
     - 2.7
     - unchanged (no setting is earlier)
     - 3.4
     - -4.5
   * - subinterface way 2
     - 38.5
     - BUFx16f, 1 delay buffer
     - 24.5
     - 22.6
   * - subinterface way 3
     - 46.6
     - BUFx2, 2 delay buffers
     - 26.7
     - 26.9

Five of the seven leads lie within 20 to 30 ps after the round. Subinterface way 0 is 0.9 ps short. Subinterface way 1
needs its clock earlier, not later: its SRAM clock arrives with its launching registers, and the tuning can only add
delay. The round's hold repair added 143 hold buffers at 185 endpoints. The tuning is switched on in the slice's
configuration for one build; R5 stays open for the two SRAMs. The slice so built left 96 nets without wires (record
Slice sign-off 5), so the tuning is switched off again until its cells and the round's repair get global routes.

Trial 3: the level routed globally again after the tuning
---------------------------------------------------------

Runs: the ECO stage on a copy of the routed slice of Slice sign-off 4, 3 threads, in a separate checkout, in two
forms. Each built the same six settings as trial 2 and legalized them (at most 0.3 um of movement).

.. list-table::
   :header-rows: 1

   * - Form
     - Result
   * - incremental global route around the built cells
     - the round's slew repair stopped at once: ``RSZ-0074 Failed to build tree from global routes for pin
       'wire7961/Y' and net 'net7960' ... found route to 1 pins, expected 9``
   * - a global route of the whole slice after the built cells
     - the global router routed 21 um in all, since it leaves every net that already has wires alone, and the repair
       stopped with the same RSZ-0074

Neither form gives the untouched nets a global route that the repair can read, so the tuning cannot be built inside
the ECO session this way. The next form to try sets the leads in the global route stage, after its repair and before
detailed routing, from the global route's parasitics. The SRAM clocks and their launching registers sit on the same
trunk, so the routing shift seen in Slice sign-off 2 (about 30 ps on the registers' leaves) has to be measured there
first. The tuning stays off, and R5 stays open.

The signed-off slice, without tuning
------------------------------------

Run: ``scripts/flow/sram_hold.tcl``, the script of ``make sram-hold``, through the flow's ``run`` target with its work
folder outside the build folder (2 threads), on the slice of record Make signoff 4 (final database afb2a652..., the one
that its sign-off report names) with that sign-off run's FF extraction.

.. code-block:: text

   SRAM u_default_table.u_sram.u_macro  inputs 36  worst hold 78.7 ps  clock 129.6 ps, launch mean 173.6 ps, lead 44.1 ps
   SRAM u_mac_way0.u_sram.u_macro       inputs 74  worst hold 79.3 ps  clock 130.4 ps, launch mean 174.4 ps, lead 44.1 ps
   SRAM u_mac_way1.u_sram.u_macro       inputs 74  worst hold 80.4 ps  clock 130.6 ps, launch mean 174.4 ps, lead 43.9 ps
   SRAM u_subif_way0.u_sram.u_macro     inputs 74  worst hold 33.3 ps  clock 139.8 ps, launch mean 176.3 ps, lead 36.5 ps
   SRAM u_subif_way1.u_sram.u_macro     inputs 74  worst hold 45.0 ps  clock 127.5 ps, launch mean 176.3 ps, lead 48.8 ps
   SRAM u_subif_way2.u_sram.u_macro     inputs 74  worst hold 58.0 ps  clock 118.6 ps, launch mean 176.3 ps, lead 57.7 ps
   SRAM u_subif_way3.u_sram.u_macro     inputs 74  worst hold 41.5 ps  clock 131.4 ps, launch mean 176.3 ps, lead 44.9 ps

With the tuning off, the leads are those that the tree step's taps give after routing, 36.5 to 57.7 ps, all above the
plan's 20 to 30 ps. Every SRAM input holds at FF with at least +33.3 ps, and the slice's worst setup is +40.0 ps at SS
(record Make signoff 4), so the plan no longer sets a lead range. No hold buffer of the slice feeds SRAM inputs alone
(record Cell breakdown), where the design review had budgeted two delay cells for each SRAM input.

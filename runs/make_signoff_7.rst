Make signoff 7: the top's timing ECO in two rounds
==================================================

Runs: ``make signoff NUM_CORES=14`` in a fresh clone of the repository at commit 78591d7 whose build folder was empty
(first start, on a new machine with no earlier build), then again in the same clone at commit 0d1d00d (second start).
The clone sees the locked limits through a link beside it, so the lock check ran.

What changed before it (commit 78591d7)
---------------------------------------

- The top's timing ECO repairs hold to 5 ps in its first round, as in record Make signoff 5, where it added about 650
  cells and routed clean; with 15 ps in record Make signoff 6 it added about 2,950 cells and its route stalled.
- A second round, the stage ``eco2``, runs the same script on the first round's routed database in a session of its own,
  with hold repaired to 5 ps (``ECO2_HOLD_MARGIN``) and no nets routed anew by pin name. It repairs on the wires that the
  first round's route laid, whose re-laid nets moved a scan hop from +6.0 to -7.8 ps in Make signoff 5. On the slice the
  stage passes the database through.
- Each route attempt of the ECO that keeps wires ends after 12 passes (``ECO_ROUTE_END_ITERATION``), so that one that stalls
  hands the nets in its violations to the next attempt.
- The top's flow constraints set a fanout limit of 64, against the slew miss on the AHB read-data select (112 loads).

First start (commit 78591d7)
----------------------------

.. code-block:: text

   signoff: PASS rmt_slice-flow (2690 s)
   signoff: FAIL riverine_rmt-flow (2033 s)
   signoff: PASS rmt_slice (889 s)
   signoff: PASS a1-slice-flow (2007 s)
   signoff: PASS rmt_slice_a1 (1000 s)
   signoff: failed: riverine_rmt-flow after 109 min

CI ran beside the slice's flow at the lowest priority, which is why that flow took 2690 s against 2132 s in Make signoff 6.
The slice was built from synthesis and signed off with the same figures as in Make signoff 5 and 6, lock included:

.. code-block:: text

   SIGNOFF PASS rmt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=15179 die_area_um2=14924 ... power_mw=34.81 period_ns=0.943 setup_slack_ns=0.033627 hold_slack_ns=0.008411

Revision A1 of the slice took the same 3 spare cells as in Make signoff 6 (``spare_default_inv_5``, ``spare_band2_inv_1``,
``spare_default_nor2_10``); its whole-level route stopped once at ``r2_header[27]$_DFF_P_/SE``, routed that cell's 4 nets
anew and was clean in 28 minutes, with 18 nets routed in all. Its sign-off run:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 71 s
   SIGNOFF PASS rmt_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=14888 ... power_mw=34.811 period_ns=0.943 setup_slack_ns=0.033546 hold_slack_ns=0.008193

The top stopped at the gate before detailed routing:

.. code-block:: text

   route: worst slack after global route -85.4 ps (setup), -0.2 ps (hold)
   [ERROR FLW-0941] route: slack below -30 ps, detailed routing not started

With the fanout limit, the timing-driven placement repaired 45 fanout violations and the placement changed. At global route
the setup repair began at -187.7 ps on ``u_read_return.response_data[49]`` (the read-data select's cone), and the hold
repair there began at -78.8 ps on 1,402 endpoints (scan inputs of the AHB registers and command buffers) and inserted
1,746 hold buffers, against 505 in Make signoff 6; the gate then read -85.4 ps of setup. The top's inputs up to detailed
routing differ from those of Make signoff 6 only by that limit, so the limit was taken out (commit 0d1d00d) and the slew
miss it aimed at stays open. A session on the CTS database read 6 fanout violations left (138 loads the most), which
the repair after global route then mended.

Second start (commit 0d1d00d)
-----------------------------

Commit 0d1d00d also narrows the inputs of a level's synthesis key to its own constraints and the two files that they
source, so that the top's constraints no longer rebuild the slice. That changed the slice's keys and none of their
inputs' content, so the slice's stages and A1 were marked up to date with ``make -t`` before the second start, which then
ran ``make signoff NUM_CORES=14`` in the same clone. (A first try with ``-o`` in ``MAKEFLAGS`` did not reach the inner
makes and rebuilt the slice's synthesis and floorplan databases from the same inputs before it was stopped; each later
stage starts from its own saved database, which that try did not touch, and the two were not compared with the old ones.)

.. code-block:: text

   signoff: PASS rmt_slice-flow (0 s)
   signoff: FAIL riverine_rmt-flow (6257 s)
   signoff: PASS rmt_slice (1071 s)
   signoff: PASS a1-slice-flow (1 s)
   signoff: PASS rmt_slice_a1 (1012 s)
   signoff: failed: riverine_rmt-flow after 104 min

Both revisions of the slice signed off again at this commit. The top, without the fanout limit, repeated the figures of
Make signoff 5 up to its first ECO round: setup +32.3 ps and hold 0.0 ps after the repair at global route (512 hold
buffers), then a detailed route clean after 7 passes. The first ECO round:

.. code-block:: text

   eco before: setup WNS -27.6 ps TNS -42.6 ps (slow), hold WNS -22.7 ps TNS -396.0 ps (fast)
   eco before: 46 slew and load misses
   eco round 1: 653 cells added, 52 resized, 0 removed
   eco round 1: 1290 nets rerouted
   eco round 1: 357 nets on pins SE routed anew too
   eco round 1: route with the other wires kept clean
   eco after round 1: setup WNS -28.5 ps TNS -114.1 ps (slow), hold WNS -7.8 ps TNS -78.3 ps (fast)
   eco after round 1: 42 slew and load misses

The kept-wire route went 8,520, 737, 475, 16 and 0 violations in five passes, 45 minutes for the round in all. The
figures after it are those that sign-off read on the top of Make signoff 5 (hold -7.8 ps); the setup figure is the port
budgets' reference registers of the placed tree (record Make signoff 6, diagnosis). The second round stopped at its first
repair:

.. code-block:: text

   eco before: setup WNS -28.5 ps TNS -114.1 ps (slow), hold WNS -7.8 ps TNS -78.3 ps (fast)
   repair_design -verbose -slew_margin 35
   [ERROR EST-0104] inconsistent parasitics state

The first round's copy carries the guides of its incremental global route, which no longer match the nets that its route
laid. In a session on that database, ``repair_design`` stopped on them (RSZ-0074 on the net
``g_slice[4].u_buffer.g_word[1].u_word_gate.enable``, "found route to 2 pins, expected 3"); after a global route of the
whole level with the flow's layer adjustments it repaired (83 slew violations found there on the global-route estimate,
92 buffers). The stage ``eco2`` now runs that global route (``flow/riverine_rmt/eco2.tcl``) before its round (commit
b6837f1), which changes only the top's ``eco2`` key.

Third start (commit b6837f1)
----------------------------

.. code-block:: text

   signoff: PASS rmt_slice-flow (1 s)
   signoff: FAIL riverine_rmt-flow (79 s)

The stage's global route printed nothing and the second round stopped again at its first repair, after the extraction:

.. code-block:: text

   eco before: setup WNS -28.5 ps TNS -114.1 ps (slow), hold WNS -7.8 ps TNS -78.3 ps (fast)
   eco before: 42 slew and load misses
   repair_design -verbose -slew_margin 35
   [ERROR EST-0104] inconsistent parasitics state

The session that had repaired after a global route read no extraction; the round reads the extraction over the global
route's estimate, as the first round does on the database of the detailed route, and that failed on this database. The
cause was not found in this run. The second round now runs only where the level has its preparation script
(``flow/LEVEL/eco2.tcl``), and the top's was taken out (commit b6dcaf3), so that its final stage takes the first round's
database, as in Make signoff 5.

Fourth start (commit b6dcaf3)
-----------------------------

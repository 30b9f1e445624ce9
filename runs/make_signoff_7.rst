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

Make signoff 1
==============

Runs: ``make signoff NUM_CORES=14`` at commit 5fa753f, started at 12:41 and ended after 280 minutes, in a checkout whose
build folder held every stage of the slice of Slice sign-off 2 and the top's stages up to its floorplan (run alone at
commit 210bd06). The command is ``scripts/flow/signoff.sh``: the slice's flow and views, the slice's sign-off on three
cores beside the top's flow, the top's flow, the top's sign-off on all cores, then the project's own scripts on the
routed levels.

.. code-block:: text

   signoff: PASS rmt_slice-flow (1 s)
   signoff: PASS riverine_rmt-flow (10305 s)
   signoff: FAIL rmt_slice (2840 s)          SIGNOFF OPEN rmt_slice: 26 passed; open: slack
   signoff: FAIL riverine_rmt (3004 s)       SIGNOFF FAIL riverine_rmt: 23 passed; failed: macros, lvs; open: ir,
                                             slack, clocks, electrical, levels
   signoff: PASS checks (1439 s)
   signoff: PASS checks-fails (170 s)
   signoff: PASS floorplan (4 s)
   signoff: PASS xprop (5 s)
   signoff: FAIL flat-timing (978 s)
   signoff: PASS flat-timing-fails (597 s)
   signoff: PASS flat-timing-fails-annotation (330 s)
   signoff: failed: rmt_slice riverine_rmt flat-timing after 280 min

The script counts a level as passed only on ``SIGNOFF PASS``. The slice's run is OPEN (setup at SS, record Slice
sign-off 2, whose database this run judged again). The top's checks macros and lvs failed only because their pending
rows had nothing left to cover, and those rows are removed (record Top sign-off 2). Flat timing failed on timing
(record Flat timing 2). The project's own scripts on both routed levels passed, and each failing case failed as it must.

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - top, placement to GDS (12 threads; records Top route 3)
     - 172
   * - slice sign-off, beside the top's flow (3 cores)
     - 47
   * - top sign-off (14 cores), 49 minutes of it in DRC
     - 50
   * - own scripts, flat timing and its failing cases
     - 59

This is not a build from a clean checkout: the slice's stages were up to date and were not run again, and the top's
synthesis and floorplan came from the run before. A clean build adds the slice's flow (about 2.5 hours at 8 threads,
of which the ECO's second detailed route is about 50 minutes) and the top's synthesis and floorplan (about 5 minutes).

Two earlier starts of the same command are not counted. At commit 812f44b the top stopped at the 30 ps gate before
detailed routing (record Top route 3) and the script went on to judge the top's older database; it was stopped, and
the script now judges no level whose flow stopped. At commit 95d3eb5 the top's global placement stopped with EST-0104
in the new slice-output buffers, which are now made by odb.

Make signoff 2
==============

Runs: ``make signoff NUM_CORES=14`` at commit 59a0514, started at 18:25 and ended after 216 minutes, in a checkout
whose build folder held every stage of the slice of Slice sign-off 3 (the registered read word) and the top's stages
of Top sign-off 2, built on the slice before it. The slice's stages were up to date, its views were written again,
and the top was rebuilt from its netlist, since the slice under it had changed.

.. code-block:: text

   signoff: PASS rmt_slice-flow (133 s)
   signoff: PASS riverine_rmt-flow (8419 s)
   signoff: PASS rmt_slice (2141 s)          SIGNOFF PASS rmt_slice: 27 passed
   signoff: FAIL riverine_rmt (1762 s)       SIGNOFF FAIL riverine_rmt: 26 passed; failed: clocks; open: ir, slack,
                                             electrical
   signoff: PASS checks (1125 s)
   signoff: PASS checks-fails (133 s)
   signoff: FAIL floorplan (4 s)             FAIL utilization 55.1% lies outside 53% to 55%
   signoff: PASS xprop (3 s)
   signoff: FAIL flat-timing (875 s)
   signoff: PASS flat-timing-fails (334 s)
   signoff: PASS flat-timing-fails-annotation (211 s)
   signoff: failed: riverine_rmt floorplan flat-timing after 216 min

The slice signs off (record Slice sign-off 4). The top's run failed only on the pending row of the port-register
skew, which passes in this build, and could not judge VDD's drop because the feed points were from the earlier
floorplan (record Top sign-off 3, whose run B judged the same database with both corrected). The floorplan check fails
on the routed slice's utilization, 55.1% against 54% within its window of 53% to 55% (54.8% in the slice before the
read register), now a listed miss. Flat timing failed on timing (record Flat timing 3). The scan shift through every
chain of both levels, the SLVT share (11.9% and 5.8%), the outline (aspect 1.642, channels at most 5.41 um), the spare
cells (3.40% and 3.47%, worst points 21.9 um and 21.0 um from a spare flop) and the four-state simulation passed, and
every failing case failed as it must.

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - slice views, one corner a session
     - 2
   * - top, synthesis to GDS (12 threads), 91 minutes of it in detailed route
     - 140
   * - slice sign-off, beside the top's flow (3 cores)
     - 36
   * - top sign-off (14 cores), most of it in DRC
     - 29
   * - own scripts, flat timing and its failing cases
     - 45

As with Make signoff 1, this is not a build from a clean checkout: the slice's flow was up to date. A clean build adds
the slice's flow, about 2.5 hours at 8 threads.

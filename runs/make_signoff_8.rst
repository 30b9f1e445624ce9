Make signoff 8: slice views with early arrivals, and the top's second ECO round
==============================================================================

Runs: ``make signoff NUM_CORES=14`` in a fresh clone of the repository at commit 76dd6d0 whose build folder was empty
(first start), then again in the same clone at commit 4d8c83a (second start), which changes only the Makefile rule of the
``eco2`` stage. The clone sees the locked limits through a link beside it, so the lock check ran. A start at commit
61724c2 before these was stopped by hand during the slice's clock tree, once the probe below had found the fault of the
slice's timing views; its clock-tree database is the one that probe read.

What changed before it
----------------------

- The slice's timing views (``scripts/flow/write_views.tcl``). OpenROAD's timing model keeps one delay table for each
  arc to an output, made from the late arrivals, and the top reads that table in its early analysis as well and derates
  it once more. A probe on the slice's clock-tree database at FF, with the views' constraints:

  .. code-block:: text

     scan_out[5]                        rising late   falling early
     constraints' derating (5%)             356.4 ps       296.4 ps
     no derating                            339.5 ps       312.0 ps
     fast view as written before            341.5 ps (rise), 339.6 ps (fall) at 1.44 fF

  So the fast view carried a falling clock-to-output of about 340 ps where the slice launches at 296 ps, and the top
  read hold behind slice outputs about 27 ps better than it is at that output. Record Make signoff 7 showed 10.7 ps of
  that gap at the worst flat endpoint (``g_slice[7].u_buffer.cmd_data[19]/SI``, behind a slice's scan output).
  The views now take the delays to the outputs from a second session with the derating set to 1, so that the top
  derates them once; in the fast and typical views each clocked output arc is moved by the difference between its early
  and late arrival, so that it holds the early figure; the slow view keeps the late one. The setup and hold checks at the
  inputs, which the top does not derate, keep the constraints' derating. After the change the probe's fast view holds
  314.0 ps falling at 1.44 fF, which the top derates to 298.3 ps. Setup at FF and TT and hold at SS on paths that leave a
  slice therefore read optimistic at the top; the own flat timing check judges SS and FF whole (and TT from commit
  b767ece on, after this run).
- The top's second ECO round (stage ``eco2``): ``flow/common/eco.tcl`` runs a global route of the whole level in the
  round's own session before the resizer's estimate (``ECO_ROUND`` 2), since that estimate stopped at EST-0104 when the
  route ran in a session before the round (record Make signoff 7). A round that stops leaves the first round's database,
  and ``build/LEVEL/eco2.status`` says which.
- The spare check counts a buffer named as a spare flop's own clock buffer as clock tree only where it drives that flop's
  clock pin, with a bad-input case of its own (a stray buffer of that name, driving nothing), which the former test by
  name and master let pass and which now fails.
- The top's A1 runs on 6 threads beside the top's sign-off (3 before), since its route was the longest step of
  Make signoff 7 (110 minutes).

First start (commit 76dd6d0)
----------------------------

.. code-block:: text

   signoff: FAIL rmt_slice-flow (3993 s), last lines of build/signoff_all/rmt_slice-flow.log:
   /bin/sh: 1: Syntax error: Unterminated quoted string
   make[1]: *** [Makefile:160: build/rmt_slice/eco2.odb] Error 2

The new ``eco2`` rule wrote its status text, which holds commas, inside make's ``$(if)``, whose commas then split the
branches. The slice had been built through its ECO stage. The rule now chooses in the shell (commit 4d8c83a); both
branches were printed with ``make -n`` and read by ``sh -n``, and the copy branch was run on the slice in the same clone
before the second start, which then found the slice's ``eco2`` stage up to date.

Second start (commit 4d8c83a)
-----------------------------

Started at 04:35 UTC. The slice's remaining stages, its views, both slice sign-off runs and the slice's A1:

.. code-block:: text

   signoff: PASS rmt_slice-flow (550 s)
   signoff: PASS rmt_slice (2259 s)
   signoff: PASS a1-slice-flow (4123 s)
   signoff: PASS rmt_slice_a1 (2157 s)

   SIGNOFF PASS rmt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rmt_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The slice's figures are those of Make signoff 7: setup +33.6 ps, hold +8.4 ps, 34.81 mW, 18,638 timed endpoints; A1
setup +33.5 ps, hold +8.2 ps, with 3 spare cells for change 1 and 18 nets routed. Each view session logged its outputs:
310 outputs with delays written without derating, and 620 delay tables moved to their early arrivals in the fast and
typical views (none in the slow view).

The top, from synthesis on the new views:

.. list-table::
   :header-rows: 1

   * - Stage
     - Make signoff 7
     - This start
   * - clock tree
     - 1,425 hold buffers
     - 1,425 hold buffers
   * - global route, after repair
     - setup +32.3 ps, 512 hold buffers
     - setup +32.3 ps, 564 hold buffers (324 endpoints with hold misses before repair)
   * - detailed route
     - clean after 7 passes
     - clean; 9,149 violations after the first pass of 28 minutes
   * - timing ECO, first round, before repair
     - setup -27.6 ps, hold -22.7 ps (TNS -396.0 ps), 46 slew and load misses
     - setup -28.6 ps, hold -21.8 ps (TNS -360.5 ps), 45 slew and load misses
   * - timing ECO, first round, repair
     - 653 cells added, 52 resized, 1,290 nets changed, 357 scan-enable nets
     - 636 cells added, 50 resized, 1,255 nets changed, 355 scan-enable nets

The first round's route with the other wires kept went 8,848 and 737 violations in its first two passes (Make signoff 7:
8,520 and 737, then clean after five) and then stopped at a pin without access (``g_slice[3].u_buffer.g_word[0].word[11]/D``) 35 minutes in; its next attempt routes that cell's
nets anew as well.

The second attempt routed clean (8,845, 734, 439, 22, 2, 2 and 0 violations in seven passes), and the round read:

.. code-block:: text

   eco before: setup WNS -28.6 ps TNS -43.8 ps (slow), hold WNS -21.8 ps TNS -360.5 ps (fast)
   eco before: 45 slew and load misses
   eco round 1: 636 cells added, 50 resized, 0 removed
   eco round 1: route with the other wires kept clean
   eco after round 1: setup WNS -2.0 ps TNS -2.0 ps (slow), hold WNS -7.7 ps TNS -63.8 ps (fast)
   eco after round 1: 0 slew and load misses

Against Make signoff 7 (after round 1: setup -28.5 ps, hold -7.8 ps, 42 slew and load misses) the slew and load misses
are gone and setup reads -2.0 ps; hold is unchanged. The repair found 225 slew violations and added 235 hold buffers.

The second round stopped again at its first repair, and the stage passed the first round's database on, as built:

.. code-block:: text

   eco before: setup WNS -2.0 ps TNS -2.0 ps (slow), hold WNS -7.7 ps TNS -63.8 ps (fast)
   eco before: 0 slew and load misses
   repair_design -verbose -slew_margin 35
   [ERROR EST-0104] inconsistent parasitics state

   signoff: riverine_rmt eco2: round 2 stopped; the first round's database carried (log 5_5_eco2)

No congestion report was written and no router line logged, so the global route of the whole level that the round now
runs in its own session did nothing that showed. Two scratch sessions on a copy of the same database, each running
``flow/common/eco.tcl`` with ``ECO_ROUND=2`` and 2 threads beside the run, gave the same: with markers around that global
route, it began and ended at once and the repair stopped at EST-0104; with an estimate from the placement in its place,
the repair stopped at EST-0104 too. The earlier finding (record Make signoff 7) that either made the repair run on that
kind of database does not hold here. The round is off from commit a74206a, whose ``eco.tcl`` no longer runs that global
route.

The top's sign-off run
----------------------

.. code-block:: text

   SIGNOFF FAIL riverine_rmt (not signed off): 27 passed; failed: electrical; open: ir, slack; not applicable: frozen, antenna, rebuilt, record
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row riverine_rmt:electrical: remove the row
   OPEN  slack        27 of 30 items passed
           fail output_setup/func/SS: -0.005056 ns, u_slice1/scan_out[5] to scan_out[11]; 2 of 1955 endpoints miss
           fail hold/func/FF: -0.007674 ns, g_slice[5].u_buffer.g_word[1].word[64]/QN to g_slice[5].u_buffer.g_word[2].word[64]/SI; 35 of 13768 endpoints miss
           fail hold/shift/FF: the same
   OPEN  ir           0 of 2 items passed: drop/VDD 2.8646 %, drop/VSS 2.6911 % (the 'tool:' row, tried again: same figures)

The slew and load limits pass at every corner for the first time at the top: the only electrical failure is the stale
pending row, which is removed. Hold reads -7.7 ps on 35 endpoints (Make signoff 7: -7.8 ps on 39), setup -5.1 ps on one
scan output (-0.8 ps). Every other check passed, DRC and LVS among them. The pending rows of ``riverine_rmt`` are
brought to these figures; the A1 rows are not, since the A1 top of this start had not run its sign-off when this record
was written.

Where this record ends
----------------------

This record was written at 10:20 UTC with the run in the own scripts and the top's A1. The own scripts (flat timing among
them), the top's A1 and the hand-off views of this start are not in it unless a section below gives them, and no figure
of theirs is claimed. The run of record for the README, the pending rows and release 1.0 stays Make signoff 7.

What was not run or not checked
-------------------------------

- The ``eco2`` rule's branch that runs a second round ran on the top and stopped as above; its fallback carried the first
  round's database.
- The new views were judged by the probe above and by the slice's own log lines, not by a flat run of the top built on
  them unless a section below gives it.
- Flat timing at TT (commit b767ece) has not run.

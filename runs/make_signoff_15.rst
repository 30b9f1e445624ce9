Make signoff 15: the top resumed from Make signoff 14's detailed route, with the bench of the command reset
============================================================================================================

Run: ``make signoff NUM_CORES=14`` at commit d0576c0 from 07:14 UTC on 27 December, in the clone of record Make
signoff 14 (brought from commit 0163220 to d0576c0, which change only the README and run records), so that make
started from that run's saved stages. No stage key changed: the slice's flow had nothing to do (1 s), and the top's
flow began at its timing ECO stage on record Make signoff 14's detailed route. The clone sees the locked limits through
a link beside it, so the lock check ran.

Why it ran
----------

The bench of commit 0163220 (record Bench command reset) had not yet run in the top's gatesim on a routed netlist, or in
a whole sign-off run of the top. This run gives both. No input of the flow, constraint or pending row changed since
record Make signoff 13.

The top's flow
--------------

The timing ECO and final stages repeated record Make signoff 13 line for line:

.. code-block:: text

   eco before: setup WNS -24.5 ps TNS -50.7 ps (slow), hold WNS -20.0 ps TNS -3859.9 ps (fast)
   eco before: 79 slew and load misses
   eco round 1: 2147 cells added, 59 resized, 0 removed
   route, other wires kept: attempt 1 stopped at u_counters.g_counter[27].value[28]/D (12,462 and 793 violations);
        attempt 2: 12,469, 801, 489, 19, 1, 1 and 0 violations
   eco after round 1: setup WNS -65.0 ps TNS -65.0 ps (slow), hold WNS -2.9 ps TNS -4.4 ps (fast)
   eco after round 1: 0 slew and load misses
   final report: worst slack max -65.00 ps

The ECO stage took 111.6 minutes (07:14 to 09:06 UTC) and the top's flow step 117.0 minutes with the final stage.

The slice's sign-off runs
-------------------------

Both ran again beside the top's flow on 3 cores, on the slice databases of record Make signoff 14:

.. code-block:: text

   signoff: PASS rmt_slice (1729 s)
   signoff: PASS rmt_slice_a1 (1640 s)

The top's sign-off run
----------------------

``signoff run signoff/riverine_rmt.toml -j 8 --record`` (47.5 minutes, beside the top's A1 build), signoff 1.6d, with
the pending list of commit cf2495c as committed:

.. code-block:: text

   SIGNOFF OPEN riverine_rmt (not signed off): 28 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, record
   OPEN  slack    output_setup/func/SS: -0.059196 ns, u_slice0/scan_out[4] to scan_out[4]; 1 of 1955 endpoints miss
                  hold/func/FF and hold/shift/FF: -0.002933 ns, u_reset_ctrl.g_slice_reset[6].rst_n_q/QN to
                  g_slice[6].u_buffer.cmd_target[0]/SI; 3 of 13873 endpoints miss, by 0.006135 ns in all
   OPEN  ir       drop/VDD: 2.8593 % (at most 2), drop/VSS: 2.6869 %
   PASS  bench    14 of 14 items passed (run/test=core_reset: BENCH PASS)
   PASS  gatesim  20 of 20 items passed (synth/test=core_reset and final/test=core_reset: passes from seed1, seed2,
                  seed3, ones)
   PASS  faults   3 of 3 items passed (cmd_valid_core_reset: caught by bench:run/test=core_reset, BENCH FAIL cycle
                  2175: slice 2 READ_LO ... index 0x0b read 0x084013b1, expected 0)

Every figure equals record Make signoff 13's, and ``runs/signoff.csv`` came out unchanged. The ``ir`` item is a
'tool:' row; this run tried it again with signoff 1.6d and read the same VDD 2.8593% and VSS 2.6869%.

The own scripts
---------------

``make checks`` (1011 s), ``checks-fails``, ``check-floorplan``, ``xprop``, ``fabric-reset`` and ``fabric-reset-fails``
pass. ``make flat-timing`` (958 s) fails with record Make signoff 13's table (func: setup -20.9 ps at SS on
``scan_out[4]``, hold -2.9 ps at FF; shift passes), and its failing cases ``flat-timing-fails`` and
``flat-timing-fails-annotation`` pass. ``make flat-ir`` passes (VDD 1.562% in the slices' cells and 0.644% in the top's,
VSS 0.997% and 0.655%), as do ``flat-ir-fails`` and ``flat-ir-fails-feed``. ``make cell-breakdown`` passes (31,298
placed cells, 4,683.99 um2) and ``cell-breakdown-fails`` passes. The spare check reads 137 spare flops and 1,096 spare
gates (3.24% of cell area). ``make handoff-A0`` (406 s) wrote both levels' views.

The top's revision A1
---------------------

Built on this run's A0 database beside the top's sign-off run and own scripts (6 threads, 90.0 minutes): the whole
level routed again in 76, 41, 28, 1, 1 and 0 violations, as in record Make signoff 13.

Its sign-off run (``-j 14``, 29.8 minutes), with A0's database as its frozen start:

.. code-block:: text

   SIGNOFF OPEN riverine_rmt_a1 (not signed off): 29 passed; open: ir, slack; not applicable: antenna, rebuilt, record
   OPEN  slack    setup/func/SS: -0.029898 ns, ahb_haddr[9] to u_ahb.ahb_hrdata[17]/D (change 2's status read)
                  output_setup/func/SS: -0.058782 ns, u_slice0/scan_out[4] to scan_out[4] (A0's miss)
                  hold/func/FF and hold/shift/FF: -0.00187 ns; 3 of 13874 endpoints miss, by 0.00482 ns in all
   OPEN  ir       drop/VDD: 2.8593 %, drop/VSS: 2.687 %
   PASS  frozen   3 of 3 items passed
   PASS  gatesim  20 of 20 items passed (final/test=core_reset,revision=a1 among them)
   PASS  faults   2 of 2 items passed (cmd_valid_core_reset: caught by bench:run/test=core_reset,revision=a1)

``make a1-spares`` (18 spare gates, under 30), ``a1-spares-fails`` and ``a1-layers`` (18 base layers identical to A0's)
pass. The figures equal record Make signoff 13's.

The run
-------

The script ended at 11:52 UTC after 277 minutes: ``signoff: failed: riverine_rmt flat-timing riverine_rmt_a1``, the
same steps as in record Make signoff 13 (the top's two sign-off runs end in ``SIGNOFF OPEN``, which the script counts as
not passed, and the own flat timing fails). Every step ran, ``handoff-A1`` (695 s) and ``a1-bench-fails`` included.

``make picture-riverine_rmt`` and ``make picture-a1-riverine_rmt`` on this run's databases give PNG files byte for byte
equal to ``make_signoff_13_top.png`` and ``make_signoff_13_top_a1.png``, which therefore show this run's layouts too.

Reading
-------

- The bench of commit 0163220 passes in every function check of the top on this layout: bench, gatesim on the
  synthesized and the routed netlist from all four starts, and the faults check catches the command-register fault in
  both revisions.
- The top of record is the layout of record Make signoff 13, built again by the committed flow with the same figures;
  its misses stand as listed there.

Not checked
-----------

- The sign-off command's gatesim simulates the routed netlist with cells from Liberty and no delay. No timed
  simulation of the routed top, with the layout's delays, was run, so the timing of the second core reset in
  ``test=core_reset`` against slice 4's command register rests on RTL and zero-delay gates.

Make signoff 14: both slice revisions signed off with the bench of the command reset, the top stopped in its ECO route
======================================================================================================================

Run: ``make signoff NUM_CORES=14`` at commit 0163220 from 01:55 UTC on 27 December, in a fresh clone under
``/var/cache`` with an empty build folder. The clone sees the locked limits through a link beside it, made before the
first sign-off run began, so the lock check ran.

What changed before it
----------------------

Only the bench and the faults of the top's sign-off (record Bench command reset): ``test=core_reset`` reads back the
targets of the writes queued at its reset and adds a second reset with a write waiting in slice 4's command register.
No input of the flow changed since record Make signoff 13, so the run was started to sign the slice off with the new
bench (its bench, gatesim and mutants checks run the same testbench on ``dut.u_slice0``) and to repeat the top.

The slice
---------

.. code-block:: text

   signoff: PASS rmt_slice-flow (3448 s)
   SIGNOFF PASS rmt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     bench 13 of 13, gatesim 20 of 20, mutants 30 of 30 and 20 of 20 in control, lines 227 of 227, branches 73 of 73
     setup +33.6 ps, hold +8.4 ps, 34.751 mW
   signoff: PASS a1-slice-flow (3701 s)
   SIGNOFF PASS rmt_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     setup +33.5 ps, hold +8.2 ps, 34.752 mW

Both runs wrote their figures with ``--record``, and ``runs/signoff.csv`` came out unchanged.

The top
-------

The top's flow repeated record Make signoff 13 wherever it was compared: the detailed route passes ended with 10,738,
1,250, 679, 23, 6, 6 and 0 violations, and the timing ECO started from setup -24.5 ps at SS, hold -20.0 ps at FF and 79
slew and load misses, and added 2,147 cells and resized 59, as before. Every stage took about twice as long as in
record Make signoff 13 (detailed route 74.0 minutes against 35.0, the slice's flow 57.5 minutes from empty), so the ECO
round's route was still in its first attempt (second pass, after 12,462 violations in the first, as before) when the
run was stopped at 05:58 UTC, after 243 minutes, because the rest could not end within the session. The top's sign-off
runs, the own scripts, the hand-off and the top's A1 did not run.

The top's synthesized netlist
-----------------------------

After the stop, ``signoff run signoff/riverine_rmt.toml --only gatesim -j 12`` ran in the same clone on the top's
synthesized netlist of this run (98 s). Every bench run passed on it from all four starts, ``test=core_reset``
included. The routed netlist's part could not run, since the run had made no ``final.odb``:

.. code-block:: text

   ERROR gatesim      10 of 11 items passed, 98 s
           error final/build: files.odb: there is no file build/riverine_rmt/final.odb
   synth/test=core_reset: passes from seed1, seed2, seed3, ones

Not checked
-----------

- In this run the new ``test=core_reset`` did not run in the top's gatesim on a routed netlist, or in the top's full
  sign-off run; record Make signoff 15 runs both. At commit 0163220 it passed in the top's bench, coverage and mutants checks (CI) and caught its
  fault in the faults checks of A0 and A1 (record Bench command reset).
- The top of record stays that of record Make signoff 13, with the verdicts given there.

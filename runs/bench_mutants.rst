Bench, coverage and mutants
===========================

Runs: ``signoff run signoff/riverine_rmt.toml --only lock,design,bench,coverage,mutants`` at commits 3f4b1c0 (first) and ce03d5d (second), 6 jobs.

The first run passed the bench (nine runs, 57 s with the build) and coverage, and failed mutants.
Seven of the 30 mutants drawn over all modules survived, so the bench caught 76.7% against 85%.
The control draw passed. The survivors fell into four groups:

- masked words that were written but never read back (a stuck mask bit, a word written into the wrong entry, a control word that loaded on every command, a read of word 1 in place of word 2)
- a compare bit ignored in one masked entry, which no header probed by a single-bit miss
- initialization that wrote only half the indexes of one subinterface way, where no valid entry stood before the reset
- the same-cycle bypass of the router-MAC valid bit on a slice that exercised only the subinterface bypass

The bench gained the run ``test=tables``, which reads back every masked word of every slice, probes every masked entry with headers one bit away from its value in each of the 60 key bits, and checks every table after a core reset.
The run ``test=bypass`` now exercises every table kind on every slice, in single and in consecutive idle slots.
The interface specification now states that a core reset clears the whole control word of each masked entry.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 495 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
   ...
   PASS  coverage     3 of 3 items passed, 69 s
   PASS  mutants      2 of 2 items passed, 350 s
   figures: bench_headers_per_cycle=7.5 bench_latency_cycles=7 bench_latency_spread_cycles=0

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - mutants caught, all
     - 23 of 30
     - 30 of 30
   * - mutants caught, control
     - passed
     - 20 of 20
   * - lines covered
     - passed
     - 99.5%
   * - branches covered
     - passed
     - 99.4%
   * - bench runs
     - 9
     - 10, 13.4 s of simulation

The two uncovered lines set the discard flag of a table read that is already in a slice's command register when a fabric reset begins (case C3 of the design review).
The run ``test=fabric_reset`` reset the fabric while its read was still in the buffer or after it had completed, so that case was not reached although the run passed.

Third and fourth runs
---------------------

The CI run at commit 102868a, after the slice's routing changes, covered every line and branch and caught 28 of 30 mutants and 20 of 20 in control logic.
Both survivors keep one masked entry's override flag out of the reset branch (``rst_q`` stuck at 1 in that branch only).
The reset still opens the entry's clock gate, so the mutated flag loads the command data register instead, and that register holds zero in every cycle of a reset after the first.
A core reset lasts at least three ``hclk`` cycles, so the flag is cleared all the same, and no test at the ports can tell the mutant from the design.
This rests on reasoning over the RTL. The proof that ``signoff`` attempts did not decide it within its time, so the two mutants stay survivors.

The run ``test=tables`` now writes every control word to all ones (valid, override and the ten VRF bits) and reads it back before its core reset,
so that every bit must be seen to clear. A copy of the RTL in which the override flag of one entry keeps its value through the reset fails the run.

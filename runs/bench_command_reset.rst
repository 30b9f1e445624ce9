Bench command reset: a command register kept through a core reset
=================================================================

Runs: the bench's ``+test=core_reset`` built with Verilator on a copy of the RTL at commit 0c7677a with
``tests/faults/cmd_valid_core_reset.patch`` applied (the clear of ``cmd_valid`` under ``core_reset`` in
``rtl/rmt_cmd_buffer.v`` removed), before and after the bench change; then, at commit 0163220,
``signoff run signoff/riverine_rmt.toml --only bench,faults -j 3`` and the same for ``riverine_rmt_a1.toml``, and CI.

With the fault, a command that sits in a slice's command register when the core reset asserts stays valid through the
reset and executes in the first idle slot after initialization. The interface specification (Core reset) says that a
core reset drops a command in a command register and that every SRAM entry reads as 0 after initialization.

Cause
-----

The run ``test=core_reset`` had such a command: slice 2's write of default entry 11 was in its command register when
``core_rst_n`` fell. With the fault it executed after initialization, but no header and no read touched that entry
again, so every run passed. That the write was there came from the run's timing alone: it moved into the register two
cycles before the slices saw the reset.

Fix
---

The bench, not the RTL:

- after the first reset's initialization, ``test=core_reset`` reads back slice 2's default entries 10 to 13, the
  targets of the writes queued at the reset, and each must read as 0;
- a second core reset follows. Four writes of one word to slice 4's default entries 40 to 43 are queued within a few
  cycles, and ``core_rst_n`` falls six or seven cycles after the first idle slot of slice 4 that comes 12 cycles or
  more after the bus went idle. At most two of the writes can have executed by then, the next one is in the command
  register, and the slice enters reset before its next idle slot. All four entries must read as 0 after
  initialization. The command register cannot be seen at the ports, so this rests on the timing, which was traced
  in RTL simulation (the write of entry 42 entered the register six cycles before the reset reached the buffer, and
  the slice's next idle slot came six cycles after it entered reset).
- The fault patch is planted by the faults check of the top's sign-off configurations, A0 and A1, each naming the
  run that must fail.

.. list-table::
   :header-rows: 1

   * - Bench
     - Correct RTL
     - RTL with the fault
   * - before (commit 0c7677a)
     - ``BENCH PASS``
     - ``BENCH PASS``
   * - after (commit 0163220)
     - ``BENCH PASS``, all ten runs, 15 s of simulation in all
     - ``BENCH FAIL 4 failures`` in ``test=core_reset``

.. code-block:: text

   BENCH FAIL cycle 2175: slice 2 READ_LO after #93 read target 6 index 0x0b read 0x084013b1, expected lower word of 0000000000000000
   second core reset asserted before edge 2768
   BENCH FAIL cycle 3171: slice 4 READ_LO after #110 read target 6 index 0x2a read 0x084024c0, expected lower word of 0000000000000000
   BENCH FAIL 4 failures

   riverine_rmt:    PASS  faults       3 of 3 items passed, 115 s
                    cmd_valid_core_reset: caught by bench:run/test=core_reset
   riverine_rmt_a1: PASS  faults       2 of 2 items passed, 105 s
                    cmd_valid_core_reset: caught by bench:run/test=core_reset,revision=a1

CI at commit 0163220 passed (19 passed, 0 failed, 19.5 minutes): the top's bench, coverage and mutants (two survivors,
both ``rtl/rmt_masked_entry.v:55``, as before) and the slice's bench.

Not checked
-----------

- The bench was not run on a copy where the reset reaches the buffer a cycle earlier or later than in RTL simulation.
  The margins of about six cycles on each side of the second reset rest on that one trace.
- The dropped command is looked for on slices 2 and 4 alone, by table reads. No header probes those entries.

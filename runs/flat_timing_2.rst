Flat timing 2: the rebuilt top across the hierarchy
===================================================

Runs: ``make flat-timing`` inside ``make signoff`` (record Make signoff 1), on the final netlists and SPEF of the slice
of Slice sign-off 2 (read for each of the eight instances) and of the top of Top sign-off 2, against that run's
report. 16 minutes at 4 threads.

.. code-block:: text

   mode   corner    setup WNS  setup TNS   hold WNS   hold TNS  top setup   top hold setup diff  hold diff
   func   slow          -53.9    -5502.9      -57.4     -741.1      -61.5        6.1        7.7      -63.5
   func   fast          233.6        0.0      -44.5    -2901.8      164.7      -28.6       68.9      -15.9
   shift  slow          356.0        0.0       22.1        0.0      264.6        6.1       91.4       16.0
   shift  fast          561.1        0.0       -4.1      -16.6      538.6      -28.6       22.6       24.4
   annotation: 8867 drivers unannotated, of which 8867 reach no load and 0 do; 4709 partially annotated

Verdict: ``FLAT FAIL`` on timing alone, in func at both corners and in shift at FF.

- Setup at SS is -53.9 ps into ``u_counters.g_counter[14].value[45]``, the top's own worst path (-61.5 ps there),
  followed by the slices' read-back path at -51.7 ps (``u_slice*/u_command.rsp_data[52]``), the miss of the slice's
  own run. The RTL's registered read word removes the second (record Slice read register), but the slices read here
  are the ones built before it.
- Hold at SS is -57.4 ps from a header input port into ``u_slice7/r1_header[144]``. As in Flat timing 1, the port
  budgets here count from the mean arrival of every register, the slices' included, while the top's own run counts
  from its own registers and reads the slice through its view, so the two runs start from different references.
- Hold at FF is -44.5 ps in func and -4.1 ps in shift; the top's own run reads -28.6 ps at FF in both.

Difference from the top's own sign-off timing: setup +7.7 ps (func, SS) to +91.4 ps (shift, SS); hold -63.5 ps (func,
SS) to +24.4 ps (shift, FF). Against Flat timing 1 the unannotated drivers with no load fell from 8,876 to 8,867, and
every driver with a load stays annotated.

Both failing cases failed as they must in the same command: ``make flat-timing-fails`` (one slice clocked 300 ps late,
597 s) and ``make flat-timing-fails-annotation`` (a top SPEF that annotates only ``core_clk``, 330 s).

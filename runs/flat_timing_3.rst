Flat timing 3: the top on the signed-off slice
==============================================

Runs: ``make flat-timing`` inside ``make signoff`` (record Make signoff 2), on the final netlists and SPEF of the slice
of Slice sign-off 4 (read for each of the eight instances) and of the top of Top sign-off 3, against run A's report.
15 minutes at 4 threads.

.. code-block:: text

   mode   corner    setup WNS  setup TNS   hold WNS   hold TNS  top setup   top hold setup diff  hold diff
   func   slow          -40.9     -268.6      -15.1      -41.9      -47.4       -8.9        6.5       -6.2
   func   fast          222.8        0.0      -17.7     -697.3      165.7      -14.4       57.2       -3.3
   shift  slow          170.8        0.0       17.0        0.0      183.1       -8.9      -12.3       25.9
   shift  fast          455.9        0.0       -0.2       -0.2      451.3      -14.4        4.6       14.3
   annotation: 8820 drivers unannotated, of which 8820 reach no load and 0 do; 4710 partially annotated

Verdict: ``FLAT FAIL`` on timing alone, in func at both corners and in shift at FF.

- Setup at SS is -40.9 ps into ``u_counters.g_counter[6].value[46]``, the top's own worst path (-47.4 ps there). The
  slices' read-back path, the second worst in Flat timing 2, no longer misses.
- Hold at SS is -15.1 ps into ``u_slice2/u_command.cmd_data_q[61]``, a command buffer register of the top into a
  slice, which the top's own run passes through the slice's view. The port-budget reference gap of Flat timing 1 and
  2 (-57.4 ps there) no longer shows.
- Hold at FF is -17.7 ps from a header input port into ``u_slice7/r1_header[189]`` in func, and -0.2 ps into a
  counter's scan input in shift; the top's own run reads -14.4 ps at FF in both.

Difference from the top's own sign-off timing: setup -12.3 ps (shift, SS) to +57.2 ps (func, FF); hold -6.2 ps (func,
SS) to +25.9 ps (shift, SS). In func, hold reads 3.3 to 6.2 ps worse flat than in the top's own run, at inputs of
the slices, so a timing ECO round at the top needs that much hold margin there. Every driver with a load is annotated.

Flat timing 1: both routed levels across the hierarchy
======================================================

Runs: ``make flat-timing`` (``scripts/checks/flat_timing.tcl``, one ``sta`` session per mode and corner, 4 threads) on
the final netlists and SPEF of the slice of Slice sign-off 2 (read for each of the eight instances with
``read_spef -path``) and of the top of Top sign-off 1, against the top's own sign-off report. 19 minutes.

.. code-block:: text

   mode   corner    setup WNS  setup TNS   hold WNS   hold TNS  top setup   top hold setup diff  hold diff
   func   slow          -51.7    -4647.0      -53.7     -678.4      -53.5        7.7        1.8      -61.3
   func   fast          224.3        0.0      -41.9    -1454.9      151.1      -18.4       73.2      -23.6
   shift  slow          393.5        0.0       15.9        0.0      246.7        7.7      146.9        8.2
   shift  fast          591.2        0.0      -28.4     -258.0      505.4      -18.4       85.9      -10.0

A second run with the script as now committed (counting only unannotated drivers with a load) gave the same table, with
``annotation: 8876 drivers unannotated, of which 8876 reach no load and 0 do; 4708 partially annotated`` in every session,
and failed on timing alone. Its failing cases both fail as they must: ``make flat-timing-fails`` (one slice clocked 300 ps
late) and ``make flat-timing-fails-annotation`` (26,303 drivers with a load unannotated when the top's SPEF annotates only
``core_clk``).

Verdict: ``FLAT FAIL``. In the first run for three reasons:

- 8,876 drivers had no parasitics in every session, and the script counted each as a failure. A listing of them
  (``report_parasitic_annotation -report_unannotated`` in a separate ``sta`` session on the same files) shows that none
  drives a load: 8,875 are unused outputs of spare and clock-load cells, and the last is the unread input
  ``ahb_htrans[0]``. The script now counts only unannotated drivers whose net reaches a load, prints the others apart,
  and fails on a new bad input (``make flat-timing-fails-annotation``: a top SPEF that annotates no net). A further
  4,708 drivers are partially annotated: nets split at a slice pin between the two SPEF files, which the script prints
  but does not count.
- setup at SS is -51.7 ps: the slice's read-back path (``u_slice*/u_command.rsp_data[52]``), as in the slice's own
  run (-56.4 ps there).
- hold: -53.7 ps at SS and -41.9 ps at FF in func, -28.4 ps at FF in shift. The worst is a header input port straight
  into a slice's first stage (``in_header[336]`` to ``u_slice1/r1_header[144]``): here the port budget counts from the
  mean clock arrival of every register, the slices' included, at 446 ps (SS), while that slice register is clocked at
  522.7 ps. The top's own run counts from its own registers alone and reads the slice through its timing view, so the
  two runs start the port budgets from different references, which may account for much of the hold difference
  (-61.3 ps at SS); the paths of the two runs were not compared one by one.

Difference from the top's own sign-off timing: setup +1.8 ps (func, SS) to +146.9 ps (shift, SS); hold -61.3 ps to
+8.2 ps.

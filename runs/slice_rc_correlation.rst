Slice RC correlation
====================

Runs: ``scripts/flow/correlate_rc.tcl`` on the slice of Slice sign-off 1 (commit 606ce85), once with the global-route
estimate of its ``grt.odb`` and once with the sign-off extraction (``parasitics/SS.spef``) read over its ``final.odb``;
``scripts/flow/correlate_rc.py`` compared the two files. The netlist is the same in both databases (detailed routing
adds only fillers). A path report of the worst endpoint was read from both sources in the same way.

Wire capacitance
----------------

.. list-table::
   :header-rows: 1

   * - Nets
     - Global-route estimate
     - Extracted
     - Ratio
   * - all 20,931 with an estimate
     - 53,096 fF
     - 54,000 fF
     - 1.017
   * - 1,659 over 10 fF
     - -
     - -
     - 1.086
   * - median of 4,993 over 2 fF
     - -
     - -
     - 1.072

Worst path (read index to read-back data, ``u_command.read_index_q[4]`` to ``u_command.rsp_data[43]``)
------------------------------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Global-route estimate
     - Extracted (sign-off)
   * - launch clock at the register
     - 277.0 ps
     - 257.4 ps
   * - data path
     - 852.2 ps
     - 945.3 ps
   * - capture clock (through clock-gate clone 3 of the read-back gate)
     - 1184.9 ps
     - 1170.4 ps
   * - slack
     - +11.2 ps
     - -77.6 ps

The data path grew by 93 ps, most of it on the long, heavily loaded nets of the read-index decode (a fanout of 64 with
313 ps of slew after extraction) and the read-back mux. The launch register is on the ungated tree, which the tree
builder delays by two buffers, and the capture register behind a clock-gate clone 30 ps earlier.

Consequences in the flow
------------------------

- Repair after the tree and after global route works to a setup margin of 25 ps on the slice (configuration, clock
  section).
- The ungated tree's delay chain is rebuilt after the tree so that the gated and ungated registers' mean arrivals
  meet (slice clock script).
- A timing ECO on extracted parasitics runs after detailed routing (stage ``eco``).

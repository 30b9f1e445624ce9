Slice sign-off 6: the slice rebuilt with the SRAM clock tuning off
==================================================================

Runs: ``signoff run signoff/rmt_slice.toml -j 3 --record`` (32 minutes, beside the top's flow) on the slice whose ECO
and final stages were rebuilt at commit a7b57d3 with the SRAM clock tuning off, after the tuned slice of Slice sign-off
5 had failed.

.. code-block:: text

   SIGNOFF PASS rmt_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   slack setup/func/SS pass 0.068773 ns (at least 0), in_valid to u_r1_gate.u_icg_clone6/ENA
   ir drop/VDD pass 0.93843 % (at most 1), 6.57 mV at clkbuf_leaf_20_core_clk (230.31, 27.81)
   routing opens pass 0 of 21258 signal nets open

Every figure equals that of Slice sign-off 4 within 1 ps and 0.01 mW (setup +68.8 ps at SS, hold +6.1 ps at FF,
port-register skew 23.5 ps, clock-pin slew 42.8 ps, static drop 0.938% and 0.891%, mutants 30 of 30 and 20 of 20,
coverage 100% and 100%, 15,179 synthesized cells, 3,287.6 um2). This is the slice under the top of this session's
builds. The own floorplan check on it (``make check-floorplan FLOORPLAN_STAGE=final CHECK_ROUTED=1``) still fails on
the routed utilization, 55.1% against 53% to 55%.

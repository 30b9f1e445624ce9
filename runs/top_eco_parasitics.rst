Top ECO parasitics
==================

Runs: a timing report in a session of its own (2 threads) on the routed top of Top sign-off 3 (``5_route.odb``) with
the parasitics that its ECO stage had extracted (``5_eco.spef``), against the sign-off run's SS report of the same
database.

The ECO stage read setup -10.0 ps on the top, where sign-off read -47.4 ps on the same path (u_slice6/evt_subif_hit to
u_counters.g_counter[6].value[46]). The data path agrees to the picosecond (the INVx1 after the placement buffer takes
161.3 ps in both). The clock paths do not: the launch clock reaches u_slice6/core_clk at 400.3 ps in the ECO stage's
timing and at 503.2 ps in sign-off, and the counter's clock 558.8 ps against 624.3 ps.

.. code-block:: text

                     ECO stage     sign-off
   slice_clock_head    2.26 fF     22.92 fF   (load of its output net)
   u_slice4_clock_node 2.78 fF     11.94 fF
   u_slice6_clock_pad1 0.53 fF      0.66 fF
   core_clk_delay1     1.72 fF      2.48 fF

Reading the SPEF gave 1,001 warnings of the form ``pin u_slice3_clock_node:37 not found`` (STA-1652). The top's clock
script named each trunk, pad and delay buffer's output net after the buffer itself. A SPEF node ``NAME:37`` of such a
net reads as pin 37 of instance NAME, so the reader dropped every node of those nets and timed them with pin loads
only. The final stage renames such nets (``flow/common/names.tcl``), so sign-off and flat timing were not affected;
the ECO stage, which runs before it, was.

The clock script now names those nets ``NAME_net``, the name that the final stage gave them before, so the final
netlist keeps its names. The slice's scripts create no net under an instance's name while the SRAM clock tuning is off
(its delay cells would, and the tuning stays off, record Slice sign-off 5).

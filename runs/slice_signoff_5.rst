Slice sign-off 5: the SRAM clock tuning leaves nets unrouted
============================================================

Runs: ``make rmt_slice-final`` at commit 46f5586 (the ECO stage with the SRAM clock tuning switched on, 8 threads, 46
minutes), then ``signoff run signoff/rmt_slice.toml -j 14 --record`` on it (8 minutes).

.. code-block:: text

   SIGNOFF FAIL rmt_slice (not signed off): 24 passed; failed: routing, lvs, parasitics
   fail opens: 96 of 21268 signal nets open: net8411 (hold8412/Y on M1 at 12.889 19.404 um does not reach _17956_/A), ...
   fail SS: 96 of 21268 loaded nets have no or partial parasitics (unrouted or open?):
        u_mac_way1.u_sram.u_macro.clock_delay_1_net, u_subif_way3.u_sram.u_macro.clock_delay_1_net, ...

The ECO stage reported no routing violation, but 96 nets have no wires at all: the delay buffers' nets of the tuning
and the nets of the round's new repair and hold cells. The stage estimated from the placement (the tuning's cells,
built before any parasitics, have no global route), so the repair no longer kept the global route up to date as it
does when it estimates from the global route, and the incremental global route did not route those nets, although
they were touched after it began. The detailed router leaves a net without guides unrouted and counts no violation.
Setup (+69.6 ps at SS), hold, port skew (24.7 ps), static drop (0.941%), DRC on its windows, mutants (30 of 30) and
the leads (five of seven within 20 to 30 ps, record Slice SRAM clock leads) were met, but on an incomplete layout.

Changes: the tuning is switched off again in the slice's configuration, so the committed flow takes the ECO stage's
path of Slice sign-off 4 again. ``make rmt_slice-final`` at commit a7b57d3 (39 minutes) rebuilt the slice so: its
round read setup +18.4 ps and hold +6.1 ps with 0 routing violations, as for Slice sign-off 4, passed the new check
for nets without wires, and left none; no sign-off run was made on it in this session. The ECO stage now stops when any signal net of two or more pins has no wires after its
detailed route; the same test reads 96 such nets on this slice and none on the slice of Slice sign-off 2 or on the top
of Top sign-off 3. The build folder holds this slice until the next build.

Make signoff 4: the slice signs off; the top's clock tree for hclk misses slew
=============================================================================

Runs: ``make signoff NUM_CORES=14``, first at commit 5ab113e in a checkout whose build folder was empty, and again at
commit 933fb92 on the stages that the first start had saved. The floorplan check's change (commit 1d94d89) was
committed during the second start, before its floorplan step ran; it is not an input of any stage.

- The first start stopped after 39 minutes (2,398 s) in the slice's timing ECO. Its first round, with the new 35% slew
  margin, inserted 315 buffers in 200 nets for slew and 42 for hold. On its own extraction it then read no slew or
  load miss, hold +6.4 ps and setup -28.1 ps. The second round stopped in ``repair_design`` on EST-0104
  (inconsistent parasitics state). The slice now takes one round (commit 933fb92).
- The second start reused the slice's stages up to the detailed route. It ran the slice's ECO, final stage and views,
  then the top from synthesis to GDS, both sign-off runs and the own scripts, and ended after 163 minutes (9,833 s,
  exit status 2).

.. code-block:: text

   signoff: PASS rmt_slice-flow (1105 s)           ECO, final stage and views (routed slice reused)
   signoff: PASS riverine_rmt-flow (6414 s)
   signoff: FAIL rmt_slice (965 s)                 26 passed; failed: electrical (the pending row had nothing left)
   signoff: FAIL riverine_rmt (1016 s)             26 passed; failed: clocks; open: ir, slack, electrical
   signoff: PASS checks (354 s)
   signoff: PASS checks-fails (35 s)
   signoff: PASS floorplan (2 s)
   signoff: PASS xprop (0 s)
   signoff: FAIL flat-timing (284 s)               func slow: setup -8.4 ps; func fast: hold -13.2 ps
   signoff: PASS flat-timing-fails (131 s)
   signoff: PASS flat-timing-fails-annotation (76 s)
   signoff: FAIL flat-ir (305 s)                   VDD 6.522% / 4.212%, VSS 5.985% / 4.786% (slices' / top's cells)
   signoff: PASS flat-ir-fails (110 s)

Slice
-----

The slice's sign-off run failed on one item only: the pending row of its slew had nothing left to cover. That row and
the rows of its routed utilization and of the floorplan check's chain trace were removed. The same ``signoff run
signoff/rmt_slice.toml -j 3 --record`` was then run again on the same build (979 s) and ended:

.. code-block:: text

   SIGNOFF PASS rmt_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   slack setup/func/SS 0.039976 ns, u_key_builder.r2_mac_key[44]$_DFF_P_/QN to u_mac_way0.r3_hit$_DFF_P_/D
   slack hold/func/FF 0.00635 ns, u_masked_table.entry[0].u_masked_entry.valid$_DFF_P_/QN to u_key_builder.r2_mac_key[48]$_DFF_P_/SI
   electrical slew/func/FF 0 pins over; worst u_masked_table.entry[2].u_masked_entry.value[31]$_DFF_P_/SE 0.2502 ns (at most 0.32)
   clocks slew/func/TT 46.751 ps (at most 60); port_skew/func/SS/core_clk 0.040145 ns (at most 0.04715)
   ir drop/VDD 0.791 %, drop/VSS 0.89814 % (at most 1)
   figures: cell_area_um2=3302 power_mw=53.706 wire_length_um=2.7736e+05

- The scan-enable net that failed in Make signoff 3 (339.1 ps) now reads 250.2 ps at its worst pin.
- The own floorplan check on the routed slice reads 54.0% utilization and six chains of 680 and 681 flops.
- The chain trace now follows up to 64 buffers between two flops. Hold repair strings nine of them ahead of
  ``u_command.cmd_index_q[6]``, and the old bound of 8 had stopped chain 0 after 359 flops.
- The check fails on a chain broken at a scan input (``tests/cases/floorplan_chain_broken.tcl``, in ``make
  check-floorplan-fails``).

Top
---

The slice's report now reads PASS, so ``levels`` passes. The top's timing ECO read the extracted top before repair at
setup -31.4 ps, hold -28.0 ps and 39 slew and load misses. Its repair inserted 221 buffers in 128 nets for slew and
463 for hold (to +5.0 ps on its estimate). After the round, whose detailed route lays every net again along its guide,
the ECO read setup -16.4 ps, hold -9.0 ps and 14 misses.

.. code-block:: text

   FAIL clocks slew/func/TT 69.232 ps (at most 60), spare_band3_7_flop_0/CLK; 2 of 5680 pins over
   fail slack setup/func/SS -0.016395 ns, u_slice6/evt_mac_miss to u_counters.g_counter[30].value[47]$_SDFF_PP0_/D; 3 of 13802 endpoints miss
   fail slack hold/func/FF -0.013217 ns, ahb_hwdata[25] to u_ahb.g_slice_regs[7].wdata_hi[25]$_DFF_P_/D; 28 of 13740 endpoints miss, by 0.1684 ns in all
   fail electrical slew/func/FF 14 pins over; worst clkbuf_leaf_1_hclk/A 0.4625 ns (at most 0.32), clkbuf_leaf_2_hclk/A 0.4588 ns
   fail ir drop/VDD 9.77 % (at most 2), 68.4 mV at u_slice0; drop/VSS 9.2173 %, 64.5 mV at u_slice7
   ir: VDD at the 348 points of power.sources; VSS at the 348 points of power.sources
   drc pass (304 of 1519 windows), lvs pass, levels pass

- Every slew miss lies on the inputs of hclk leaf buffers. The level-2 nets ``clknet_2_1_0_hclk`` and
  ``clknet_2_2_0_hclk`` each drive 13 or 14 BUFx24 leaf buffers, read from the routed database. The resizer's repair
  leaves clock nets alone, so neither the flow nor the ECO repairs them. In Make signoff 3 the top's clock tree differed,
  because its placement did, and these pins were not over.
- Two clock pins are over 60 ps at TT. The worst, ``spare_band3_7_flop_0/CLK``, is a spare flop's and hangs on the
  core_clk register leaf ``clknet_leaf_74_core_clk_regs``, a BUFx24 driving 7 clock pins. The other pin was not read,
  and neither was analysed further.
- The feed points came from the top's own floorplan (``build/riverine_rmt/power.toml``, which this run's sign-off
  configuration included). VDD was analysed again: 9.77%.
- CI's early and function runs of the top read the same configuration before any layout exists, and stopped
  (SIGNOFF ERROR, no such file) in a CI run after this build. The committed copy ``signoff/riverine_rmt.power.toml``
  is back, taken from this run's floorplan. ``make check-power-sources``, a step of ``make signoff`` ahead of the
  top's sign-off, now fails when the copy differs from the present floorplan's points. It was seen to fail with the
  copy of Make signoff 3.

Own scripts
-----------

- Scan shift through every chain: 6 chains of 680 to 681 flops (slice) and 57 of 582 to 681 (top).
- SLVT: 12.0% (slice) and 5.3% (top).
- Outline: aspect 1.608, widest channel 5.41 um.
- Spares: slice 3.39% of cell area, worst point 21.5 um from a spare flop and 20.0 um from a spare gate; top 3.27%,
  21.0 um and 20.3 um.
- Four-state simulation: passes.
- Flat timing, against the top's own sign-off:

.. code-block:: text

   mode   corner    setup WNS  setup TNS   hold WNS   hold TNS  top setup   top hold setup diff  hold diff
   func   slow           -8.4      -18.2        7.1        0.0      -16.4        7.1        8.0       -0.0
   func   fast          203.1        0.0      -13.2     -260.4      165.9      -13.2       37.2       -0.0
   shift  slow          394.3        0.0       28.6        0.0      343.4        7.1       50.9       21.5
   shift  fast          594.6        0.0        1.7        0.0      556.4      -13.2       38.3       14.9

- Flat static drop: 6.522% (VDD) and 5.985% (VSS) in the slices' cells against 3.0%, and 4.212% and 4.786% in the
  top's against 2.0%.

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - first start: slice synthesis to its ECO's second round
     - 40
   * - slice ECO, final stage and views (14 threads)
     - 18
   * - top, synthesis to GDS (12 threads)
     - 107
   * - slice sign-off beside the top's flow (3 cores), and again after the pending rows were removed
     - 16, 16
   * - top sign-off (14 cores)
     - 17
   * - own scripts
     - 22

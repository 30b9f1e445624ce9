Runs
====

Each row is one run that decided something. Slack is in ps at SS with 5% OCV (hold at FF), area is standard-cell area, and a dash is a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis
     - slice
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 2,361
     - Sizing at first synthesis
   * - first placement
     - slice
     - detailed placement
     - +95.3
     - 0
     - -8.1
     - 46,522 (trial global route)
     - -
     - 2,807
     - Slice placement
   * - bench and mutants, first
     - top
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - Bench, coverage and mutants
   * - bench and mutants, second
     - top
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - Bench, coverage and mutants
   * - slice route 1
     - slice
     - global route
     - +152
     - 0
     - -
     - 4,027
     - -
     - 2,782
     - Slice global route 1: masked priority and read data
   * - slice route 2
     - slice
     - global route
     - +147
     - 0
     - -
     - 650
     - -
     - 2,752
     - Slice global route 2: one write-data bus and a wire band
   * - slice route 3, run 5
     - slice
     - global route
     - +64.8
     - 0
     - -7
     - 0
     - -
     - 2,766
     - Slice global route 3: read data stays in its channel
   * - top placement 1
     - top
     - global route
     - -334.2
     - -484.1
     - -6.0
     - 144,100
     - -
     - -
     - Top placement with scan, and the M7 overflow
   * - top placement 2
     - top
     - global route
     - -34.5
     - -50.8
     - +7.5
     - 0
     - -
     - 3,719
     - Top placement with the chains turned south and M8 closed
   * - top placement 3
     - top
     - detailed placement
     - +46.4
     - 0
     - +9.9
     - -
     - -
     - 3,717
     - Top placement on the routable slice
   * - bench and mutants, fourth
     - top
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - Bench, coverage and mutants
   * - slice clock tree 1
     - slice
     - clock tree, hold repair stopped
     - +4.4
     - 0
     - -121.0 (-66.5 after 3,906 buffers)
     - -
     - -
     - 3,045
     - Slice clock tree 1: the SRAM clocks lead, the register tree does not balance
   * - slice clock tree 2
     - slice
     - clock tree with timing repair
     - +1.3 (estimated)
     - 0
     - +10.0 (margin met, 2,853 hold buffers)
     - -
     - -
     - 3,188
     - Slice clock tree 2: clock gates as leaves
   * - slice global route 4
     - slice
     - global route with timing repair
     - +6.0
     - 0
     - +10.0 (margin met, 606 more hold buffers)
     - 0
     - -
     - 3,242
     - Slice global route 4: the band after the clock tree
   * - slice sign-off 1
     - slice
     - final, GDS, whole sign-off run
     - -77.6
     - -1,764 (flow), 1.73 ns over 51 endpoints (sign-off)
     - -4.8
     - 0
     - 0 router, 0 deck
     - 3,242
     - Slice sign-off 1: the first routed slice
   * - top route 1
     - top
     - global route, detailed route held by its gate
     - -28.0
     - -
     - -20.5
     - 0
     - -
     - 4,285
     - Top clock tree and global route 1
   * - slice ECO trial 1
     - slice
     - timing repair on extracted parasitics, incremental route not finished
     - +5.9 (resizer, before routing)
     - 0
     - +10.0 (resizer)
     - -
     - 797 at half of the first pass
     - -
     - Slice timing ECO, trial 1
   * - slice ECO trials 4 and 5
     - slice
     - timing ECO script on the slice of sign-off 1, stopped in detailed routing
     - -
     - -
     - -
     - -
     - 35 left by the incremental route (trial 4)
     - -
     - Slice timing ECO, trial 1
   * - slice route 5
     - slice
     - floorplan to detailed route, with clone spans, the 64x28 grid and a 25 ps setup margin
     - +14.6 (global route)
     - 0
     - +10.0 (margin met, 2,612 + 363 hold buffers)
     - 0
     - 0 router
     - -
     - Slice route 5: the slice rebuilt with clone spans, the 64x28 grid and a setup margin
   * - slice eco stage 1
     - slice
     - timing ECO on extracted parasitics, whole level routed again, final and GDS
     - -56.4 (from -75.1)
     - -750.5
     - +6.9
     - -
     - 0 router
     - 3,277
     - Slice route 5: the slice rebuilt with clone spans, the 64x28 grid and a setup margin
   * - slice sign-off 2
     - slice
     - whole sign-off run
     - -56.4
     - 0.75 ns over 39 endpoints (sign-off)
     - +6.9
     - 0
     - 0 router, 0 deck
     - 3,277
     - Slice sign-off 2: the rebuilt slice after its timing ECO
   * - top clock tree 2
     - top
     - clock tree (two trials and the stage), global route
     - -12.6 (global route)
     - -12.6
     - -0.6
     - 0
     - -
     - -
     - Top clock tree 2
   * - top sign-off 1
     - top
     - detailed route (12 threads), final, GDS, whole sign-off run
     - -46.1
     - 0.34 ns over 28 endpoints (sign-off)
     - -18.4
     - 0
     - 0 router, 0 deck (294 windows), LVS 5 shorts
     - 4,348
     - Top sign-off 1: the first routed top
   * - flat timing 1
     - both
     - flat timing of the final netlists and SPEF across the hierarchy
     - -51.7
     - -4,647.0
     - -53.7 (SS), -41.9 (FF)
     - -
     - -
     - -
     - Flat timing 1: both routed levels across the hierarchy
   * - top route 3, first build
     - top
     - placement, clock tree, global route on the routed slice's views; stopped at the 30 ps gate
     - -48.7 (global route)
     - -273.8
     - -9.1
     - 0
     - -
     - -
     - Top route 3: the top rebuilt on the routed slice
   * - top route 3
     - top
     - slice-output buffers, global route, detailed route (12 threads), final, GDS
     - +0.9 (global route), -61.5 (final report)
     - -1,296.9 (final report)
     - -0.7 (global route)
     - 0
     - 0 router
     - 4,377
     - Top route 3: the top rebuilt on the routed slice
   * - top sign-off 2
     - top
     - whole sign-off run in ``make signoff``
     - -61.5
     - 1.30 ns over 62 endpoints (sign-off)
     - -28.6
     - 0
     - 0 router, 0 deck (294 windows), LVS clean
     - 4,377
     - Top sign-off 2: the top rebuilt on the routed slice
   * - slice with the registered read word
     - slice
     - global route, detailed route, timing ECO, final (8 threads); timing-only sign-off run
     - +9.3 (global route), +68.8 (sign-off timing)
     - 0
     - +6.1
     - 0
     - 0 router
     - -
     - Slice read register: an RTL change after the freeze
   * - SRAM clock leads in the ECO
     - slice
     - lead setting on the extracted wires, no routing; in-flow round stopped with EST-0104
     - -
     - -
     - -
     - -
     - -
     - -
     - Slice SRAM clock leads
   * - flat timing 2
     - both
     - flat timing of the final netlists and SPEF across the hierarchy, in ``make signoff``
     - -53.9
     - -5,502.9
     - -57.4 (SS), -44.5 (FF)
     - -
     - -
     - -
     - Flat timing 2: the rebuilt top across the hierarchy
   * - make signoff 1
     - both
     - the top's flow, both sign-off runs, own scripts and flat timing in one command (280 min)
     - -
     - -
     - -
     - -
     - -
     - -
     - Make signoff 1
   * - slice sign-off 3
     - slice
     - whole sign-off run on the slice with the registered read word
     - +68.8
     - 0
     - +6.1
     - 0
     - 0 router, 0 deck (36 windows)
     - 3,288
     - Slice sign-off 3: the slice with the registered read word
   * - slice sign-off 4
     - slice
     - whole sign-off run, ``SIGNOFF PASS``
     - +68.8
     - 0
     - +6.1
     - 0
     - 0 router, 0 deck (36 windows)
     - 3,288
     - Slice sign-off 4: first pass
   * - top sign-off 3
     - top
     - the top rebuilt on the signed-off slice, whole sign-off run twice on the same database
     - -47.4
     - -450.5
     - -14.4
     - 0
     - 0 router, 0 deck (294 windows)
     - 4,369
     - Top sign-off 3: the top on the signed-off slice
   * - flat timing 3
     - both
     - flat timing of the final netlists and SPEF across the hierarchy, in ``make signoff``
     - -40.9
     - -268.6
     - -15.1 (SS), -17.7 (FF)
     - -
     - -
     - -
     - Flat timing 3: the top on the signed-off slice
   * - make signoff 2
     - both
     - the slice's views, the top's flow, both sign-off runs, own scripts and flat timing in one command (216 min)
     - -
     - -
     - -
     - -
     - -
     - -
     - Make signoff 2
   * - make signoff 3
     - both
     - from a clean checkout: both levels' flows to GDS, both sign-off runs, own scripts, flat timing and flat IR (171 min)
     - -
     - -
     - -
     - -
     - -
     - -
     - Make signoff 3
   * - make signoff 4
     - both
     - the slice's ECO onward and the top from synthesis, both sign-off runs, own scripts, flat timing and flat IR (163 min after a first start from an empty build stopped in the slice's second ECO round)
     - slice +40.0, top -16.4
     - top -42.3 (func SS)
     - slice +6.4, top -13.2
     - 0
     - 0 router, 0 deck
     - slice 3,302, top 4,646
     - Make signoff 4
   * - top touch-up ECO 1
     - top
     - a second repair on the ECO's database with most wires kept, 7,319 nets routed again (probe at 3 threads, stopped)
     - -16.4 (before)
     - -
     - -9.0 (before)
     - -
     - 4,903 after the first pass
     - -
     - Top touch-up ECO, trial 1
   * - flat IR 1
     - both
     - static drop of the top with the slices laid out flat, and what-if grids
     - -
     - -
     - -
     - -
     - -
     - -
     - Flat IR 1: the top's static drop with the slices laid out flat
   * - slice SRAM clock leads, trial 2
     - slice
     - the ECO stage with the leads chosen in a session of their own, at 3 threads in a separate checkout
     - +18.5 (flow)
     - 0
     - +5.5 (flow)
     - -
     - 0 router
     - -
     - Slice SRAM clock leads
   * - slice sign-off 5
     - slice
     - the ECO stage with the SRAM clock tuning at 8 threads, then a whole sign-off run; 96 nets without wires
     - +69.6
     - 0
     - +5.5
     - 0
     - 0 router, 96 open nets, 0 deck
     - 3,288
     - Slice sign-off 5: the SRAM clock tuning leaves nets unrouted
   * - flat IR 2
     - both
     - what-if M7 grids on the top of Top sign-off 3 with the slices laid out flat
     - -
     - -
     - -
     - -
     - -
     - -
     - Flat IR 2: the top's next grid
   * - top ECO parasitics
     - top
     - a timing report on the routed top of Top sign-off 3 with its ECO stage's parasitics
     - -10.0 (ECO stage), -47.4 (sign-off)
     - -
     - -
     - -
     - -
     - -
     - Top ECO parasitics
   * - top route 4
     - top
     - global route with M7 every 2.7 um (with and without a closer band) and every 3.6 um; none routed in detail
     - -55.8 (3.6 um, during repair)
     - -
     - -
     - 764 gcells (2.7 um), 0 (3.6 um)
     - -
     - -
     - Top route 4: closer M7 straps against the top's vertical wires
   * - slice sign-off 6
     - slice
     - a whole sign-off run of the slice rebuilt with the SRAM clock tuning off
     - +68.8
     - 0
     - +6.1
     - 0
     - 0 router, 0 deck
     - 3,288
     - Slice sign-off 6: the slice rebuilt with the SRAM clock tuning off
   * - slice cell growth
     - slice
     - floorplan to global route with the cell growth at 1.43, at 3 threads in a separate checkout
     - +21.5 (against 25 ps margin)
     - 0
     - -
     - 0
     - -
     - -
     - Slice cell growth: the outline for 54% routed
   * - top sign-off 4
     - top
     - the top rebuilt with the clock fixes and one timing ECO round, then a whole sign-off run
     - +21.6
     - 0
     - -3.9
     - 0
     - 0 router, 0 deck
     - 4,364
     - Top sign-off 4: the top with its first timing ECO round
   * - cell breakdown
     - both
     - every cell of both routed levels of Make signoff 4 classed, held to the sign-off reports' cell counts
     - -
     - -
     - -
     - -
     - -
     - slice 3,302, top 4,646
     - Cell breakdown: the routed levels of Make signoff 4
   * - SRAM hold, signed-off slice
     - slice
     - FF hold at every SRAM input and each SRAM clock's lead, on the slice of Make signoff 4 with the tuning off
     - -
     - -
     - +33.3 (SRAM inputs)
     - -
     - -
     - -
     - Slice SRAM clock leads
   * - IR breakdown
     - top
     - the command's drop files of Make signoff 4 split by path, and the flat check with every feed point fed at 40 and
       20 um
     - -
     - -
     - -
     - -
     - -
     - -
     - IR breakdown: where the top's static drop sits, and the chip grid it needs
   * - top closure 1, slice
     - slice
     - timing ECO with the other wires kept, then a whole sign-off run
     - +33.6
     - 0
     - +8.4
     - 0
     - 0 router
     - 3,302
     - Top closure 1: the ECO keeps wires, the hclk tree gets a level, M7 every 5.4 um
   * - top closure 1, top
     - top
     - rebuilt from synthesis to its timing ECO (in progress when recorded)
     - +14.9 (global route, 30 ps margin)
     - -
     - -
     - 0
     - 0 router (detailed route)
     - -
     - Top closure 1: the ECO keeps wires, the hclk tree gets a level, M7 every 5.4 um
   * - top closure 2
     - top
     - clock-pin slew read at TT on the top of Top closure 1, a clock tree trial of the far-register buffers, the flat
       drop check with every point fed
     - -
     - -
     - -
     - -
     - -
     - -
     - Top closure 2: far registers of the hclk register tree, slew margin, one route session an attempt
   * - IR breakdown 2
     - top
     - the command's drop files of the top of Top closure 1 split by path, and the grid solved again with each slice's
       current along its pins
     - -
     - -
     - -
     - -
     - -
     - -
     - IR breakdown 2: the rebuilt top's drop comes from the slices' centre draw
   * - Make signoff 5, slice
     - slice
     - from a clean checkout to its whole sign-off run, lock check included
     - +33.6
     - 0
     - +8.4
     - 0
     - 0 router, 0 DRC
     - 3,302
     - Make signoff 5: the slice signs off again from a clean checkout; the top's ECO needs its scan enables routed anew
   * - Make signoff 5, top
     - top
     - second start to detailed route, timing ECO by hand (clean route with the other wires kept), final stage by hand
     - +32.3 (global route, 30 ps margin); -28.5 (ECO's own extraction after its round)
     - -
     - -7.8 (ECO's own extraction)
     - 0
     - 0 router (detailed route and ECO)
     - -
     - Make signoff 5: the slice signs off again from a clean checkout; the top's ECO needs its scan enables routed anew
   * - A1 ECO 1
     - both
     - revision A1 from spare cells on the A0 databases of Top closure 1, with sign-off runs
     - slice +33.8, top -2.8
     - -
     - slice +8.3
     - -
     - slice clean
     - -
     - A1 ECO 1: both changes built from spare cells on the routed A0 levels
   * - Make signoff 6, slice
     - slice
     - from a clean checkout to its whole sign-off run, lock check included, and revision A1 with its sign-off run
     - +33.6 (A1 +33.5)
     - 0
     - +8.4 (A1 +8.2)
     - 0
     - 0 router, 0 DRC
     - 3,302
     - Make signoff 6: both revisions of the slice sign off from a clean checkout; the top's ECO does not finish
   * - Make signoff 6, top
     - top
     - first and second start to detailed route; timing ECO by hand without buffer removal and with 15 ps of hold margin
     - -20.3 (ECO before repair)
     - -
     - -19.4 (ECO before repair)
     - -
     - 0 router (detailed route); ECO route stopped at 136 to 160
     - -
     - Make signoff 6: both revisions of the slice sign off from a clean checkout; the top's ECO does not finish
   * - Make signoff 7, slice
     - slice
     - from an empty build folder to its whole sign-off run, lock check included, and revision A1 with its sign-off run
     - +33.6 (A1 +33.5)
     - 0
     - +8.4 (A1 +8.2)
     - 0
     - 0 router, 0 DRC
     - 3,302
     - Make signoff 7: the top's timing ECO in two rounds
   * - Make signoff 7, top
     - top
     - four starts in one clone: stopped at the route gate with a fanout limit (setup -85.4 at global route), then one ECO
       round (the second stopped, EST-0104), final stage and sign-off run (SIGNOFF OPEN: ir, slack, electrical); A1 with
       17 spare gates and a flop, base layers identical, setup -71.6 on change 2's status read
     - -0.8
     - -0.8
     - -7.8
     - 0
     - 0 router, 0 DRC
     - 4,455
     - Make signoff 7: the top's timing ECO in two rounds
   * - Make signoff 8, slice
     - slice
     - from an empty build folder (first start stopped at the ``eco2`` rule, second start in the same clone) to its
       sign-off run with the views that hold early output arrivals, and revision A1 with its sign-off run
     - +33.6 (A1 +33.5)
     - 0
     - +8.4 (A1 +8.2)
     - 0
     - 0 router, 0 DRC
     - 3,302
     - Make signoff 8: slice views with early arrivals, and the top's second ECO round
   * - Make signoff 8, top
     - top
     - synthesis on the new slice views to the top's sign-off run: one ECO round (the second stopped, EST-0104), SIGNOFF
       FAIL only on a stale pending row (every slew and load limit passes); open: slack, ir
     - -5.1
     - -
     - -7.7
     - 0
     - 0 router, 0 DRC
     - -
     - Make signoff 8: slice views with early arrivals, and the top's second ECO round
   * - Make signoff 9, slice
     - slice
     - from an empty build folder at 7fc564f, sign-off at 6792a91 (slice inputs equal): SIGNOFF PASS, 28 checks
     - +33.6
     - 0
     - +8.4
     - 0
     - 0 router, 0 DRC
     - 3,302
     - Make signoff 9: the fabric-reset repair, stopped at the top's global route
   * - Make signoff 9, top
     - top
     - the fabric-reset RTL to global route: overflow cleared only after a second series of extra iterations (28.7
       minutes), hold -74.3 after the stage's repair; stopped in the incremental route after it
     - +11.3 (global route, after repair)
     - -
     - -74.3 (global route, after repair)
     - 0 after the first route, then not ended
     - -
     - -
     - Make signoff 9: the fabric-reset repair, stopped at the top's global route
   * - Make signoff 9, top, third start
     - top
     - global route with its own adjustment of 0.20 (commit 5d63084): no overflow after 9 extra iterations; the route
       gate stopped the flow on the response register (hold buffers after the response mux)
     - -60.5 (global route, after repair)
     - -
     - -24.2 (global route, after repair)
     - 0
     - -
     - -
     - Make signoff 9: the fabric-reset repair, stopped at the top's global route
   * - Make signoff 10, slice
     - slice
     - stages up to date; sign-off of both revisions again: SIGNOFF PASS, 28 and 29 checks
     - +33.6 (A1 +33.5)
     - 0
     - +8.4 (A1 +8.2)
     - 0
     - 0 router, 0 DRC
     - 3,302
     - Make signoff 10: the top's global route repaired on the response mux's branches
   * - Make signoff 10, top, first start
     - top
     - global route with the response mux's joins kept from buffering (commit 2501b1c): the stage's hold repair stopped
       (RSZ-0066) and the route gate stopped the flow
     - +7.97 (global route, after repair)
     - -
     - -32.4 (global route, after repair)
     - 0
     - -
     - -
     - Make signoff 10: the top's global route repaired on the response mux's branches
   * - Make signoff 10, top, second start
     - top
     - hold repair again at the end of the global route (commit 92594c7): gate passed, detailed route clean in six
       passes, timing ECO before repair as given here; its route was running when the record was written
     - -10.8 (ECO, before repair)
     - -10.8
     - -23.3 (ECO, before repair)
     - 0
     - 0 router (detailed route)
     - -
     - Make signoff 10: the top's global route repaired on the response mux's branches
   * - Make signoff 10, top, third start
     - top
     - timing ECO again with the scan input nets routed anew (commit db8ce0a): route clean in seven passes, final stage
       and GDS; sign-off SIGNOFF FAIL (25 passed; failed clocks, electrical, faults; open ir, slack)
     - +6.65 (sign-off, SS)
     - 0
     - -9.0 (sign-off, FF, 8 endpoints)
     - 0
     - 0 router; DRC check passes
     - 4,581
     - Make signoff 10: the top's global route repaired on the response mux's branches
   * - Make signoff 10, top A1
     - top
     - revision A1 on the third start's database, the whole level routed again; sign-off SIGNOFF FAIL (27 passed;
       failed clocks; open ir, slack, electrical)
     - -25.4 (sign-off, SS, change 2's status read)
     - -
     - -7.5 (sign-off, FF, 6 endpoints)
     - 0
     - 0 router; DRC check passes
     - 4,581
     - Make signoff 10: the top's global route repaired on the response mux's branches
   * - Make signoff 11, top
     - top
     - clock tree with each chain's first flop chosen near the mean (commit 410f328); the global route's setup repair
       stopped on ODB-0372 (a pin of a dont-touch response mux net)
     - -302.7 (global route, before setup repair)
     - -
     - -
     - 0
     - -
     - -
     - Make signoff 11: the top's clock tree with chosen chain starts, stopped at global route
   * - Make signoff 12, top
     - top
     - global route with pin swaps and gate cloning off in its repairs (commit 1c28c19), detailed route clean, one timing
       ECO round (route clean in seven passes), final stage and GDS; sign-off SIGNOFF FAIL (26 passed; failed
       electrical, a stale pending row; open ir, slack, clocks)
     - +18.1 (sign-off, SS)
     - 0
     - -4.5 (sign-off, FF, 5 endpoints)
     - 0
     - 0 router; DRC check passes
     - 4,636
     - Make signoff 12: the top's global route with pin swaps off, through the timing ECO and sign-off
   * - Make signoff 13, slice
     - slice
     - every stage from an empty build folder (commit bb99796), with the figures of records Make signoff 7 to 10;
       sign-off SIGNOFF PASS (28 passed), A1 SIGNOFF PASS (29 passed)
     - +33.6 (sign-off, SS)
     - 0
     - +8.4 (sign-off, FF)
     - 0
     - 0 router; DRC check passes
     - 3,302
     - Make signoff 13: the whole flow from an empty build folder, with chain ends on the register tree and one ECO round
   * - Make signoff 13, top, first and second starts
     - top
     - clock tree with chain ends among ungated flops (commits bb99796 and d5b7be9): chain 48 began on a reset register
       77 to 123 ps from the mean; stopped in global route
     - -
     - -
     - -
     - -
     - -
     - -
     - Make signoff 13: the whole flow from an empty build folder, with chain ends on the register tree and one ECO round
   * - Make signoff 13, top
     - top
     - clock tree with each chain end swapped with a register-tree flop within 5 ps of the mean (commit 2c5d414), global
       route, detailed route clean, one timing ECO round (route clean at its second attempt), final stage and GDS;
       sign-off SIGNOFF OPEN (28 passed; open ir, slack)
     - -59.2 (sign-off, SS, scan_out[4])
     - -59.2
     - -2.9 (sign-off, FF, 3 endpoints)
     - 0
     - 0 router; DRC check passes
     - 4,684
     - Make signoff 13: the whole flow from an empty build folder, with chain ends on the register tree and one ECO round
   * - Make signoff 13, top A1
     - top
     - revision A1 on the top's database, the whole level routed again (clean in six passes); sign-off SIGNOFF OPEN
       (29 passed; open ir, slack)
     - -58.8 (sign-off, SS, scan_out[4]); change 2's status read -29.9
     - -88.7
     - -1.9 (sign-off, FF, 3 endpoints)
     - 0
     - 0 router; DRC check passes
     - 4,684
     - Make signoff 13: the whole flow from an empty build folder, with chain ends on the register tree and one ECO round
   * - bench command reset
     - top
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - Bench command reset: a command register kept through a core reset
   * - Make signoff 14, slice
     - slice
     - from an empty build folder to GDS; sign-off SIGNOFF PASS (28 passed), A1 SIGNOFF PASS (29 passed)
     - +33.6 (A1 +33.5)
     - 0
     - +8.4 (A1 +8.2)
     - 0
     - 0 router; DRC check passes
     - 3,302
     - Make signoff 14: both slice revisions signed off with the bench of the command reset, the top stopped in its ECO route
   * - Make signoff 14, top
     - top
     - to the timing ECO's route (first attempt), stopped; detailed route and ECO inputs as in Make signoff 13
     - -
     - -
     - -
     - 0
     - -
     - -
     - Make signoff 14: both slice revisions signed off with the bench of the command reset, the top stopped in its ECO route
   * - Make signoff 15, top
     - top
     - resumed from Make signoff 14's detailed route: one timing ECO round (route clean at its second attempt), final
       stage and GDS, as in Make signoff 13; sign-off SIGNOFF OPEN (28 passed; open ir, slack), gatesim 20 of 20 with
       the bench of the command reset
     - -59.2 (sign-off, SS, scan_out[4])
     - -59.2
     - -2.9 (sign-off, FF, 3 endpoints)
     - 0
     - 0 router; DRC check passes
     - 4,684
     - Make signoff 15: the top resumed from Make signoff 14's detailed route, with the bench of the command reset
   * - Make signoff 15, top A1
     - top
     - revision A1 on that database, the whole level routed again (clean in six passes); sign-off SIGNOFF OPEN
       (29 passed; open ir, slack)
     - -58.8 (sign-off, SS, scan_out[4]); change 2's status read -29.9
     - -88.7
     - -1.9 (sign-off, FF, 3 endpoints)
     - 0
     - 0 router; DRC check passes
     - 4,684
     - Make signoff 15: the top resumed from Make signoff 14's detailed route, with the bench of the command reset

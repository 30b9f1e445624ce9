Flat IR 2: the top's next grid
==============================

Runs: ``scripts/checks/flat_ir.tcl`` on the top's database of Top sign-off 3 with the routed slice copied into each of
its eight places (the slice's ECO and final stages rebuilt at commit a7b57d3, the same grid as Slice sign-off 4), the
instance power of Top sign-off 3 and Slice sign-off 4, and a case script that adds M7 straps to the copied database,
joins them to every M6 strap of the same net that they cross and feeds each at the chip's M8 pitch (40 um, VDD at 10
um and VSS at 30 um). One thread per net, about 6 minutes each. The rows are estimates for the next grid, not layouts.

Flat IR 1 left two places over the budget with M7 every 2.7 um: the 64x28 macro of each slice, which draws 4.0 mW
(2.98 mW from its view and 1.0 mW from the specification) from a 15 x 6 um corner, and the top's margins beside it.
The widest M7 strap in the technology LEF's width table is 0.544 um, so only the pitch can change. The rows below add
straps at the closest pitch of a pair (1.6 um, two 0.544 um straps with 0.256 um between) across a band of about
21 um over that macro, and keep 2.7 um elsewhere.

.. list-table:: worst drop in percent of 0.7 V
   :header-rows: 1

   * - M7 straps of each rail
     - Net
     - Slices' cells (limit 3.0)
     - Top's cells (limit 2.0)
   * - every 2.7 um
     - VDD
     - 3.15
     - 1.96
   * - every 2.7 um, every 1.6 um from 110 to 131 um
     - VDD
     - 2.63
     - 1.62
   * - every 2.7 um, every 1.6 um from 110 to 131 um
     - VSS
     - 2.43
     - 1.79
   * - every 2.16 um
     - VDD
     - no figure: the analysis stopped (PSM-0069), because the added straps overlapped those of the other rail
     - -

.. code-block:: text

   flat ir: VDD worst drop in the slices' cells 18.41 mV (2.630%) at u_slice7/u_default_table.u_sram.u_macro at (113.7730, 9.4320)
   flat ir: VDD worst drop in the top's cells 11.34 mV (1.620%) at FILLER_12_3717 at (201.8520, 4.0500)
   flat ir: VSS worst drop in the slices' cells 17.01 mV (2.430%) at u_slice0/u_default_table.u_sram.u_macro at (113.7730, 472.9920)
   flat ir: VSS worst drop in the top's cells 12.50 mV (1.786%) at spare_band8_6_flop_0 at (211.8150, 480.0600)

The top's grid script was then changed to lay M7 every 2.7 um and, from one pitch west to one pitch east of the 64x28
macro found in the routed slice's database, at the closest pitch (101.4 to 123.8 um). Neither that grid nor 2.7 um
or 3.6 um alone could be routed with the top's timing (record Top route 4), so the top stays at 10.8 um for now, and
these figures remain estimates for a later grid.

The SRAMs at the specification's power
--------------------------------------

The sign-off configuration adds its ``macro_mw`` (3.5 mW for each 256x64 macro, 1.0 mW for the 64x28 macro) to each
macro's own power from its view (2.98 mW for either), so a slice draws 53.8 mW, 42.9 mW of it in its SRAMs. The
specification takes the macros at 3.5 mW and 1.0 mW, which gives 22.0 mW of SRAM power and about 32.9 mW a slice. The
runs below take the slice's instance power of Slice sign-off 4 with the SRAMs' own rows set to zero, so each SRAM
draws the specification's figure alone; the grid rows are as above, on the top of Top sign-off 3.

.. list-table:: worst drop in percent of 0.7 V, SRAMs at 3.5 mW and 1.0 mW
   :header-rows: 1

   * - M7 straps of each rail
     - Net
     - Slices' cells (limit 3.0)
     - Top's cells (limit 2.0)
   * - every 10.8 um (as built)
     - VDD
     - 4.35
     - 2.30
   * - every 5.4 um
     - VDD
     - 2.73
     - 1.49
   * - every 5.4 um
     - VSS
     - 2.55
     - 1.69

At the specification's SRAM power a grid with one pair every 5.4 um meets both budgets, and the top routes on it
(record Top route 4, setup -26.7 ps after the repair at global route). The sign-off runs and ``make flat-ir`` keep the
configured power, so the difference stands in ``signoff/pending`` as ``locked_macro_power``.

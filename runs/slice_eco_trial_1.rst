Slice timing ECO, trial 1
=========================

Runs: three trials of a timing ECO script on a copy of the routed slice of Slice sign-off 1 (``route.odb`` before fill),
4 threads, in a scratch folder. The script is not part of the flow yet, and no trial finished.

The script extracts parasitics, repairs setup (5 ps margin) and hold (10 ps), legalizes only the changed cells with
every other cell locked, destroys the wires of nets whose pins changed, and routes again incrementally.

Repair
------

Before repair the extracted figures equal the final report: setup -77.6 ps (TNS -1,764.5 ps) at SS and hold -3.2 ps at
FF with the SPEF read for each corner. Repair fixed 59 setup endpoints with 41 resized cells and 10 pin swaps, and 112
hold endpoints with 114 hold buffers. Legalization moved only those 155 cells, at most 1.8 um, and 398 nets were
marked for rerouting. The resizer then read +5.9 ps setup and +10.0 ps hold, with the changed nets estimated from the
global route and the rest from the SPEF.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Cause
   * - 1
     - stopped at 30% of the router's first pass with 419,794 violations
     - the database keeps the guides of every net, so the router laid new wires along them over the old ones
   * - 2
     - first pass ended at 1,091,773 violations, then a segmentation fault
     - ``extract_parasitics`` changes the wires that it extracts: the router's own check on the untouched route
       database gives 300 violations before extraction and 76,578 after it
   * - 3
     - stopped at the time limit, 797 violations at 50% of the first pass after 7 minutes
     - extraction in a session of its own on a copy, guides cleared for the nets that keep their wires

Trial 3 was on track but not finished, so no routed figure exists. The router's check also reports 300 violations on
the untouched route database, which the route stage itself had ended at 0; that difference is not explained yet.
Slew repair (``repair_design``) is not in the script, so the 77 slew misses of Slice sign-off 1 would remain.

Trials 4 and 5 (the script as ``flow/common/eco.tcl``)
------------------------------------------------------

Runs: ``flow/common/eco.tcl`` through the flow's ``run`` target, 6 threads, on the same copy of the routed slice. The
script now also repairs slew and load (``repair_design``) before setup and hold, and gives the extraction the
platform's cut resistances.

Both trials read the same figures before repair: setup -77.6 ps (TNS -1,764.5 ps), hold -3.2 ps, and 90 slew and load
misses. Repair inserted 16 buffers on 12 nets for slew, resized 48 cells, swapped pins on 7 and inserted 1 buffer for
setup (59 endpoints), and inserted 116 hold buffers (114 endpoints): 133 cells added and 38 resized, 411 nets with
changed pins.

.. list-table::
   :header-rows: 1

   * - Trial
     - Routing
     - Result
   * - 4
     - wires of the 411 changed nets destroyed, guides of the other nets cleared
     - violations after each pass 2,687, 227, 138, 35, 35; the router then stayed at 35 (M1 and M2 spacing and shorts)
       for more than 13 minutes at 27 GB and was stopped, to keep memory for the slice's own detailed route
   * - 5
     - wires of every signal net destroyed, all guides kept
     - first passes 9,484 and 1,769; stopped in its third pass to free six cores, since the flow's eco stage was then
       running the same script on the rebuilt slice (record Slice route 5); no figure after routing

With the untouched wires kept and their guides cleared, the router cannot move a wire that blocks a new one. The stage
therefore routes the whole level again along the kept guides (trial 5's form), which costs about as much as the first
detailed route.

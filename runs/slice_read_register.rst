Slice read register: an RTL change after the freeze
====================================================

Reason
------

Slice sign-off 2 missed setup at SS by 56.4 ps after one round of the timing ECO, on 39 endpoints, all of them bits of
the response register. Each path starts at the read index register in the command logic, fans out to the 16 masked
entries in the west zone, passes their 32-way word select and then the read-data chain of the seven tables, and ends
at the response register below the router-MAC pair.

.. code-block:: text

   Startpoint: u_command.read_index_q[4]$_DFF_P_
   Endpoint: u_command.rsp_data[52]$_DFF_P_
      0.3409 v u_command.read_index_q[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      0.6387 ^ load_slew8298/Y (BUFx16f_ASAP7_75t_R)        index fanout, 56 loads
      0.9461 v _15630_/Y (OR5x2_ASAP7_75t_SL)               end of the masked entries' select
      1.1812 v _19003_/Y (AO221x2_ASAP7_75t_SL)             end of the read-data chain
                                       -0.0564   slack (VIOLATED)

The index buffering alone took 300 ps, and the ECO's resizer read the path as met (+5.8 ps on its estimates) before
the routing that followed it. The SRAM words on the same chain start from the macros' output registers and were not
among the failing endpoints.

Change
------

A read of the masked entries now selects the addressed word by the command's registered index in its own slot and
registers it beside the entries at the edge that ends the slot, as an SRAM registers its read data. The chain to the
response register then starts from that register in the next cycle. The response timing at the ports is unchanged
(``rsp_valid`` two cycles after the slot), and a read sees the entries as they stand in its slot, as before, because no
other command executes in that slot. The read register has its own clock gate, enabled by the read, and the index
register that fed the old select is removed.

.. list-table::
   :header-rows: 1

   * - Figure (slice synthesis)
     - Before
     - After
   * - cells
     - 15,434
     - 15,186
   * - flops
     - 4,031
     - 4,085
   * - clock gates
     - 56
     - 57
   * - cell area
     - 6,577.6 um2
     - 6,553.6 um2

Checks
------

``signoff run --only design,bench,coverage,mutants`` on both levels with the new RTL passed: 100% of lines and
branches at both levels, 30 of 30 mutants caught on the slice and 20 of 20 in its control logic. On the top the two
known survivors remain (the override flag's reset branch, record Bench, coverage and mutants).

The first slice draw on the new RTL left one survivor, a mask bit stuck at 0 in the same-cycle bypass compare of
masked entry 4. The bypass run of the bench now writes each masked entry's value 120 times in bypass cycles, with
headers one bit away under a mask bit set and clear. A copy of the RTL with that bit stuck fails the run, and the
bench before the change passed on that copy.

Placement and global route
--------------------------

The slice with the new RTL ran through global route with the committed flow (``make rmt_slice-grt``, 8 threads, 31
minutes). On the global-route estimate, which read the old read-back path 118 ps better than extraction did (record
Slice RC correlation), the response register now has 229 ps of setup slack and the new read register 139 ps. The
slice's worst setup slack at that stage is +9.3 ps, on the scan enable into the scan flops, which the functional mode
holds constant.

.. list-table::
   :header-rows: 1

   * - Figure at global route (SS, estimate)
     - Before
     - After
   * - worst setup slack
     - +14.6 ps (read index to response register)
     - +9.3 ps (scan enable)
   * - worst slack into the response register
     - +14.6 ps
     - +229.2 ps
   * - hold buffers inserted at global route
     - 363
     - 216

Routing, timing ECO and timing sign-off
---------------------------------------

The same build went on through detailed routing, the timing ECO stage and the final stage (``make rmt_slice-final``,
8 threads, at low priority beside the top's flow; the ECO stage's first attempt stopped in the SRAM clock tuning of
record Slice SRAM clock leads, which is now switched off). The ECO round added 204 cells (hold and slew) and routed
with no violation. ``signoff run signoff/rmt_slice.toml --only slack,clocks,electrical -j 2`` on the result passed
every timing item; the check ``slack`` failed only because the pending row of the old setup miss had nothing left to
cover.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice sign-off 2 (old RTL)
     - New RTL, timing-only run
   * - setup at SS (func)
     - -56.4 ps, read index to response register
     - +68.8 ps, ``in_valid`` to an S1 clock-gate clone
   * - hold at FF
     - +6.9 ps
     - +6.1 ps
   * - skew at the port registers (SS)
     - 24.7 ps
     - 23.5 ps
   * - clock-pin slew at typical
     - 53.3 ps
     - 42.8 ps
   * - ECO stage, extracted, before and after its round
     - -75.1 / -56.4 ps setup, -8.1 / +6.9 ps hold
     - +26.3 / +18.4 ps setup, -4.0 / +6.1 ps hold

That run left out every other check, so this slice is not signed off: its whole ``signoff run`` and the top's rebuild
on its views come next. The sign-off records of the slice and of the top still describe the RTL before this change.

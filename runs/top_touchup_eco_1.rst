Top touch-up ECO, trial 1: a second repair that keeps most wires
================================================================

Run: a probe outside the flow, at 3 threads, on a copy of the top's ECO database and extraction from Make signoff 4.
The script is not committed.

The question was whether a second repair after the timing ECO can fix the top's remaining misses without laying every
net again. The ECO's own round lays every net again along its guide. On the top of Make signoff 4 that moved the
ECO's hold figure from +5.0 ps to -9.0 ps.

Steps:

- Load the ECO's database.
- Read its extraction. It showed setup -16.4 ps at SS, hold -9.0 ps at FF and 14 slew and load misses.
- Repair with the same margins as the ECO. This added 15 buffers in 14 nets for slew and 53 hold buffers, and resized
  or added 88 cells in all.
- Remove only the wires of the touched nets and of the nets of the cells within 2 um of a changed cell: 7,319 nets.
- Route those nets in detail and keep the rest.

What stopped on the way:

- Two sessions stopped before routing:
  - EST-0104 (inconsistent parasitics state), when the fillers were removed after the parasitics were estimated;
  - RSZ-0074, when the resizer estimated from the ECO's global route: a net's route reached 2 of its 3 pins.
- The repair then estimated from the placement.
- With only the touched nets stripped, the detailed router stopped on DRT-1231: a pin of an untouched scan flop
  (``g_slice[7].u_buffer.cmd_data[32]``) had no access point. So the neighbouring cells' nets were stripped too.

Result: the first pass of the detailed router ended after 53 minutes with 4,903 violations. The second pass began at
6,445. The probe was stopped there and gave no timing figure. An incremental route of this size does not converge
within a session's budget at 3 threads, so the open items of the top stay in ``signoff/pending``.

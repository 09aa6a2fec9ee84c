First full sign-off run of the slice
====================================

``signoff run signoff/ddf_slice.toml -j 6 --record`` on the slice after the
new ECO stage (RTL of commit ``90f8c53``, flow of ``4068c5c``, database
``build/ddf_slice/6_final.odb`` and its GDS, written at 15:09). The run took
23 minutes and ended ``SIGNOFF FAIL``: 20 checks passed, structure, drc and
lvs failed, and routing, slack, clocks and electrical stood on the pending
list. Its figures are in ``runs/signoff.csv``.

The function and logic groups passed whole: bench 15 of 15, coverage 99.2% of
lines and 98.7% of branches, mutants 26 of 30 and 20 of 20 in control logic,
gate simulation 24 of 24 (synthesized and final netlists, three random starts
and all ones), equivalence and the RTL proof on all 7,812 registers, and
crossings. Placement, macros, grid, parasitics, corners, sdc, constrained and
exceptions passed, and so did power (44.7 mW on the workload at TT) and static
drop (0.40% on VDD and 0.38% on VSS against 1%).

======================= ======== ============================================================
check                   verdict  figure
======================= ======== ============================================================
slack                   open     setup -5.46 ps at SS, one endpoint (compare_kind[1] to u_tracker.free_count[4]); hold +0.87 ps
electrical              open     11 pins over the 320 ps slew limit at SS, worst 332.6 ps
clocks                  open     port skew 57.3 ps against 45.5 ps at SS, line_q[260] (behind the ECO's clock-pin buffer)
routing                 open     Min_Area M2 15,831, M3 1,536, M4 1,310; Corner_Spacing M2 372, M3 2,946, M4 1,205; 5 more on one M3 net
drc                     fail     V1.M2.EN.2 10,299; M3.S.6 1,106; M2.S.6 152; V1.S.3 4; gds/wires: 9 shapes on M2 missing from the GDS
lvs                     fail     gds/wires, as under drc (asap7 has no LVS deck: metal and vias traced to the cells' pins)
structure               fail     vq_entry[5] constant and vs_status[5:1] unread, not yet listed under [[allow]]
======================= ======== ============================================================

The ECO stage rerouted every signal net after its incremental route had
crashed, and its router reported no violation, yet the routing rules and the
deck find thousands. The route stage's database before the ECO had one
violation in the same routing check (slice-route-2), so the full reroute is
the first suspect; it is not yet explained. The structure items are a
configuration omission: both are by design and have since been listed with
their reasons. The ECO's clock-pin buffer on ``line_q[260]`` moved that port
register 57 ps from the mean and fails port skew.

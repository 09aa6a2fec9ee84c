Second routed slice
===================

The slice was rebuilt from synthesis on the RTL of commit ``90f8c53`` with the
flow of ``b634a6e`` (``make slice-final slice-views``, 6 threads), routed at
13:42. Timing is on parasitics extracted from the routed database with the
customer's uncertainty and 5% derates.

Three changes removed the causes found in slice-route-1. Clock-gate enables
now come from registers, so a gate clocked a tree level early no longer costs
an enable path its time, and the table has one gate per way instead of one
gated tree around the macros (that tree added 135 to 170 ps after routing,
which the tree builder did not see). The chains are re-stitched by clock leaf
after the tree, and a scan step that shares a flop output with logic gets its
own buffer, so hold repair no longer loads functional nets. Global route
repairs slew, setup and hold in the stock order, and the route stage reroutes
every net resistance-aware before detailed routing: on one netlist the plain
router read -83 or -168 ps depending on detours on M2 and M3, the
resistance-aware route -4 ps.

============================ ============== ================= ============== ===============
figure                       after the tree end of groute     repaired       detailed route
============================ ============== ================= ============== ===============
setup SS, WNS / TNS          +1.5 / 0 ps    -168.0 / -56.3 ns -1.6 / -1.6 ps -3.0 / -6.9 ps
hold SS / FF                 +4.8 / +4.3 ps +8.3 / +2.5 ps    +10.7 / +2.2   +7.0 / -1.7 ps
setup FF                     +160.0 ps      +145.7 ps         +152.6 ps      +153.8 ps
register insertion SS        280 to 325 ps  302 to 374 ps     295 to 339 ps  291 to 337 ps
register skew SS / FF        45.5 / 33.2 ps 72.2 / 56.0 ps    43.9 / 32.2 ps 46.4 / 35.0 ps
hold buffers, area share     2,140, 4.2%    2,544, 4.9%       2,614, 5.0%    2,614, 5.0%
SLVT share of cells          2.3%           7.3%              7.3%           7.3%
============================ ============== ================= ============== ===============

The 775 scan isolation buffers add 0.85% of cell area to the hold buffers'
5.0%. Detailed route left 1 violation after 64 passes (12,058 after the
first), with no overflow and nothing above M5. Run times: synthesis to
placement 6 min, tree with repair 20 min, global-route stage 40 min, route
stage 40 min (detailed route 29), final, GDS and views 5 min. The GDS stage
found routed vias on V1 to V4. The bench passed 16 of 16 with unchanged
latencies, and the slice's mutants passed.

A partial ``signoff run`` (placement, macros, grid, routing, antenna, slack,
clocks, electrical, sdc, constrained, exceptions, parasitics, corners; 23 min)
passed placement, grid, macros, parasitics, corners, sdc (20 of 20),
constrained and exceptions, and left these::

    slack       setup/func/SS  -0.002954 ns, u_table.read_gate[0].value[22] to u_tracker.waiting[5]; 3 of 16499 endpoints
    slack       hold/func/FF   -0.003535 ns, vs_line[117] to response_line_q[117]; 1 of 16499 endpoints
    electrical  slew/func/SS   18 pins over; worst _21805_/A 0.3811 ns (at most 0.32)
    routing     rules/Metal_Spacing/M4  1: delaynet_7_core_clk and u_table.ram[2] at 140.613 50.700 um
    clocks      slew/func/TT   94.402 ps (at most 60), u_verify.held_line[302]/CLK; 2 of 7812 pins

Antenna is N/A (the kit has no antenna rules). DRC, LVS, power, IR drop and the
function and logic groups were not run on this database. Port buffers now pass.

First routed slice
==================

The slice flow was extended past placement: scan chains stitched by location
(four chains of 1,953 flops), the slice's own clock tree, global route with
hold repair, detailed route, fill, final views and a GDS merged with the kit's
cell layouts (``make slice-final slice-views``, 6 threads). Timing at the end is
on parasitics extracted from the routed database, at the slow (SS) and fast
(FF) corners with the customer's uncertainty and 5% derates.

============================ ================= ================== ===================
figure                       after the tree    after global route after detailed route
============================ ================= ================== ===================
setup SS, WNS / TNS          -0.6 / -1.2 ps    -322.0 / -338 ns   -286.4 / -321 ns
hold SS                      -2.0 ps           -57.7 ps           -54.3 ps
hold FF, WNS / TNS           -34.0 / -80 ps    -98.4 / -2.6 ns    -90.1 / -2.0 ns
setup FF                     +175.0 ps         +117.6 ps          +141.2 ps
register insertion SS        248 to 331 ps     295 to 447 ps      286 to 431 ps
register skew SS / FF        83 / 54 ps        152 / 145 ps       145 / 139 ps
hold buffers                 5,727             6,421              6,421
============================ ================= ================== ===================

Detailed route ended with no violation after 7 iterations (12,827 at the
first), 296,737 um of wire, nothing above M5, and no antenna violation. Global
route had no overflow (M2 41%, M3 41%, M4 32%, M5 13%). Run times: chains 40 s,
tree 6.5 min, global route 10.5 min, detailed route 26 min.

The slice does not meet timing. Three causes were found, none fixed yet:

* Every clock gate's clock pin arrives 150 to 180 ps before its flops, so the
  enable paths into the gates lose that time. This is the worst setup path at
  every stage::

      463.2 source latency u_table.read_way[0][11]$_DFF_P_/CLK ^
     -151.1 target latency u_tracker.entry[16].u_gate.u_icg/CLK ^

* Hold repair put delay cells on flop outputs that feed both a scan input and
  functional logic, so one delay cell (130 ps) sits in the worst setup path,
  and hold buffers take 11.8% of the cell area against the 10% target.
  Re-stitching the chains after the tree and buffering only the scan branch
  should remove most of them.
* No setup repair runs after global route. The first attempt, wrapped in the
  incremental route, reached -137.5 ps after 26 minutes and stopped with
  GRT-0229; the stage now repairs hold only.

A partial ``signoff run`` on this database (placement, macros, grid, routing,
antenna, slack, electrical; ``build/slice_route/signoff``) passed placement,
grid, routing and macros. Antenna is N/A (the kit has no antenna rules).
Electrical failed on 40 pins over the 320 ps slew limit (worst 457 ps) and 7
ports without a buffer (``op_lookup``, ``op_release``, ``scan_out[3:0]`` and
one more). Slack failed as above. Clocks, sdc, constrained and exceptions did
not finish, and DRC and LVS were not run.

Each flop of an ASAP7 scan chain inverts the shifted data (SDFH has only QN),
so the flop at an odd position holds its ``scan_in`` bit complemented, and
every chain here is odd in length, so ``scan_out`` returns the data
complemented. Shifting needs ``test_mode`` high to open the clock gates. The
per-flop list is in ``build/ddf_slice/reports/scan_chains.txt``.

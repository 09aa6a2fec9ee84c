Second routed top
=================

The top was carried from synthesis to GDS and views on the frozen RTL
(``e1aad85``) with the flow of commits ``a1bbb33`` to ``67373a7`` (``make
top-views``, 8 threads) and a frozen copy of the slice after
slice-signoff-3 with the widened obstructions (``SLICE_VIEWS`` and the GDS,
netlist and chain report of the 20:45 copy). Synthesis gave 40,564 cells with
the slices, 196 clock gates and 18,757 flops.

Against top-route-1, the flow now copies each clock gate for each column and
run of at most 192 registers and places the copy at its registers, aligns the
register groups by the middle of their arrival ranges, repairs slews and setup
at global route, gives every tie load its own cell and every port a buffer, and
routes up to 30 iterations. The top grid has M6 at 5.4 um and M7 to M9 at half
their former pitch.

=============================== ============= ============== ==================
figure                          tree (est.)   global route   detailed route,
                                                             extracted
=============================== ============= ============== ==================
setup SS, WNS / TNS             -72.4 / -5.66 -132.9 / -23.7 -156.6 / -3.77 ns
hold SS                         +2.0 ps       -33.7 ps       -2.2 ps
setup FF                        +127.1 ps     +80.2 ps       +64.7 ps
hold FF, WNS / TNS              -1.2 ps       -43.2 / -2.00  -7.9 / -0.12 ns
insertion SS, with the slices   607 to 676 ps n/a            477 to 557 ps
core skew SS / FF               69.1 / 46.3   n/a            80.2 / 63.3 ps
tap spread SS / FF              4.2 / 2.7     n/a            16.3 / 12.2 ps
hold buffers                    7.9%          7.9%           7.9% (10,138)
=============================== ============= ============== ==================

Global route had no overflow (M2 33.2%, M4 39.6%, M6 17.6%, M7 3.4%). Detailed
route took 38 minutes at 8 threads and ended with three Rect Only markers on
M7, where the trunk's wide wire meets the narrow ``core_clk`` port pin; the
router repeated them over its last iterations. The skew read at global route
is not the routed tree's and is left out of the table.

The post-route repair stage (``flow/top/eco.tcl``) repaired setup from -130.7
to -56.0 ps on the extracted wires and then stopped in its incremental detailed
route: the router found two pins of ``vrsp_line[247]`` outside the net's guides
("pin not visited", then "checkConnectivity break") and ended with a
segmentation fault. The final database, GDS and views of this pass were
therefore made from the routed database without that stage (its output was
replaced by a copy of ``6_3_route.odb`` and ``make -o 6_3_eco.odb top-views
top-gds`` was run), and the stage's stamp was removed, so that the next
``make`` runs it again. The three Rect Only markers remain in this database.

The worst setup paths after route are a slice output into the event counters
(``gen_slice[6].u_slice`` to ``u_counters.event_near[19]``, -156.6 ps), the
ingress read pointer into a stage group's load select (-131.7 ps) and a reset
copy into the free-line spread (-130.7 ps). Insertion and core skew now meet
their limits at both corners in the flow's own extraction; the tap spread
(16.3 ps) misses its 15 ps by 1.3 ps.

Flat across both levels (``scripts/flat_timing.py`` and
``scripts/clock_check.py`` on this database with the slice of
slice-signoff-3, every driver with parasitics)::

    func slow setup   worst -328.6 ps, total -5368.2 ps (gen_slice[6] ev_parity to u_counters.event_near[27])
    func slow hold    worst -9.1 ps (u_free.u_pool entry data to u_free.spread_ppa)
    func fast hold    worst -12.9 ps (u_broadcast.op_lookup[4] to gen_slice[4] lookup_q)
    shift slow setup  worst +4017.8 ps
    slow tap spread   16.5 ps over 308.6 to 325.0 ps
    slow top flops    insertion 479.7 to 556.1 ps; slice flops 592.0 to 649.7 ps; core skew 170.0 ps
    fast core skew    103.0 ps; insertion 399.1 ps at the latest flop

The slices' registers arrive about 90 ps later than the top's tree assumed:
the balance takes a slice's own insertion from its Liberty view's clock-tree
path (188 to 252 ps at SS), while its routed tree measures 287 to 328 ps. The
balance should read the slice's routed insertion instead. The event pulses of
the east slices cross the die to the counters at the west end in one cycle;
the specification lets a counter lag its events by up to 8 cycles, so pipeline
stages on that path are the fix, an RTL change that this flat report gives the
reason for. The top's scan shift passed on this netlist (12 of 12 chains, 214
seconds), and ``scripts/layout_check.py`` passed (hold buffers 7.9% at the
top and 6.8% over both levels, no SLVT at the top, channels 8.064 um).

A partial ``signoff run`` (top-p2: size, structure, crossings, equiv,
placement, macros, grid, routing, power, ir, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions; ``-j 6``) on this database
passed size, structure, equiv (the copied clock gates included), placement,
grid, macros, power, parasitics and corners. Crossings failed only on an entry
that named a gate enable which the frozen RTL no longer reaches; with the entry
mended it passed 9 of 9 (``--only crossings``). Open against the pending rows::

    slack        setup/func/SS -0.15663 ns, gen_slice[6].u_slice/ev_parity to u_counters.event_near[27]; 58 endpoints
                 output_setup/func/SS -0.080997 ns, u_decision.u_port.read_pointer to dec_lpa[7]; 38 of 174 outputs
                 hold/func/FF -0.007873 ns, u_decision.u_port.gen_entry[1].data[103] to u_decision.fired_source[7]; 46 endpoints
    electrical   slew/func/SS 118 pins over; worst u_request.gen_half[0].u_node.u_buffer.gen_entry[1].data[13]/D 0.4673 ns

The ir check's VDD analysis reported a worst drop of 1.11% (against 4.9966%
on the first grid); routing, clocks, sdc, constrained, exceptions and the VSS
analysis had not finished when this was written. DRC, LVS, bench, coverage,
mutants, gate simulation and RTL were not part of this run. Bench, coverage and
mutants ran on the same RTL and bench through CI's commands; gate simulation,
the RTL check, DRC and LVS were not run on this database.

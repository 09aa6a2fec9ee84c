First routed top
================

The top was carried from placement to GDS on the top RTL of commit
``ec1b6b8`` with the slice views written at 13:45 (a frozen copy of
slice-route-2's views, so that the slice's later ECO would not restart this
pass), 5 threads. Global route repaired nothing (setup repair there stops on
GRT-0228 at the H-tree's wide wires), and detailed route was stopped after two
iterations to finish the pass on the day, with 2,382 violations left (71
shorts on M2, 441 eolKeepOut on M2 among them). The GDS was merged at 17:47
with the slice's GDS after its second ECO, and its picture is
``doc/images/top_final.png``.

================================ ====================== =========================
figure                           global route (est.)    final, extracted
================================ ====================== =========================
setup SS, WNS / TNS              -302.7 / -18.2 ns      -302.9 / -8.86 ns
hold SS                          -57.0 ps               -51.0 ps
setup FF                         -27.5 ps               -27.6 ps
hold FF, WNS / TNS               -88.5 / -30.9 ns       -67.5 / -11.8 ns
tap spread SS / FF               not reported           4.4 / 2.3 ps
insertion SS (top registers)     not reported           537 to 670 ps
core skew SS / FF                not reported           132.7 / 117.4 ps
hold buffers                     11,997, 9.5%           11,997, 9.5%
================================ ====================== =========================

Global route had no overflow. The H-tree trunk is 512 um on M6 from the
``core_clk`` port, with taps of about 5 um to each slice. Cells at the top are
64,851 without taps, filler and slices, none of them SLVT.

A partial ``signoff run`` (placement, macros, grid, routing, antenna, slack,
clocks, electrical, sdc, constrained, exceptions, parasitics, corners) on this
database passed placement, grid and corners and failed these::

    slack        setup/func/SS  -0.27522 ns, wr_valid to u_ingress.u_ingress_gate.u_icg/ENA; 256 of 47173 endpoints
    slack        hold/func/FF   -0.067548 ns, u_ingress.skid_write[303] to u_ingress.ingress_write[303]; 2545 of 47178 endpoints
    electrical   slew/func/SS   160 pins over; worst _51951_/A 1.312 ns (at most 0.32); 3 pins over the capacitance limit
    parasitics   SS             530 of 66695 loaded nets have no or partial parasitics: clock_gates_3, clock_registers_3, ...
    macros       lef/ddf_slice  11 differences from the LEF that the layout was made with (obstructions)

The nets without parasitics have names equal to instance names, which
``flow/top/htree.tcl`` gives them (``clock_<kind>_N`` in its build step and
``clock_delay_N`` in its padding step, 537 in all). In the SPEF a node such as
``clock_delay_321:8`` is then read as a cell pin (over 1,000 STA-1652
warnings), so those clock nets' parasitics are partial in the flow, in the
sign-off and in the flat checks, and the slew and clock figures above are
affected. Distinct net names in ``htree.tcl`` and a rerun from the tree stage
are needed. Detailed route ran with ``TOP_ROUTE_ITERATIONS=1``, which gave two
iterations (63 minutes); the default of 12 would take well over an hour at 5
threads. The LEF difference is between the frozen 13:45
slice abstract that the layout read and the slice's current abstract, whose
obstructions moved with the ECO. The worst setup path is the input port into
a clock-gate enable, the RTL fault read from top-cts-2. The full ``signoff
run`` of the top, the flat timing and the top's scan shift were not run on
this database within the day unless stated in the README.

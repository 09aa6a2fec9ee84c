Fourth routed top, stopped in its repair stage at landing
=========================================================

The top was rebuilt from synthesis on a new machine by ``make top-views
top-gds`` at 8 threads, on the RTL of commit ``90286e3`` (the ingress fold)
and the views of slice-route-5, with a hold margin of 15 ps in its ECO stage
(commit ``e781310``). The slice's second ECO stage (slice-route-6) replaced
slice-route-5's views and GDS at 03:26, while the top was in detailed route,
so the top's later stages read other views than its first ones. The run is a
diagnosis and not a candidate for sign-off.

======================================== ================= =================
figure                                   top-route-3       top-route-4
======================================== ================= =================
placement, setup SS (ideal clocks)       not kept          -24.2 ps
tree, setup SS before / after repair     -101.5 ps after   -487.8 / -99.6 ps
tree, hold SS / FF after repair          -7.5 / -22.1 ps   +4.2 / -12.3 ps
tree, pins over a limit                  not read          0
global route, setup SS after repair      -188.2 ps         -110.0 ps
global route, pins over a limit          not read          342 (slews on SE pins)
tap spread SS, tree / global route       2.1 ps / n.r.     2.1 / 2.3 ps
top flops SS, tree stage                 527 to 614 ps     525.7 to 614.7 ps
top and slice flops SS, global route     not read          538.3 to 649.3 ps
hold buffers, tree stage                 4.2%              4.0%
global route usage, overflow             19.2%, none       19.1%, none
======================================== ================= =================

The ingress stage read, -136.1 ps on top-route-3 after routing, is no longer
among the worst paths at the tree stage or at global route. What fails there
are the engine-side inputs: ``fp_valid`` into ``u_free.fp_ready`` (-110.0 ps)
and ``dec_ready`` into the enables of ``u_decision.dec_decision`` (-101.4 ps).
Both lose about 84 ps to the clock: the input budget counts from the mean
arrival of all ``core_clk`` registers (627.6 ps at global route, most of them
inside the slices) while the capturing flops are clocked at 543 ps. The gate
trees below ``clock_gates_1`` and ``clock_gates_2`` hold 7,871 and 8,522
registers each and spread over about 70 ps at the tree stage, so the top's
own spread, not the balance between roots, sets its skew.

The slews at global route are on the test-enable pins of the clock-gate
copies. A probe on ``6_2_groute.odb`` (global-route parasitics) showed, for
``clock_gate_split_510/SE``::

    wire39553/Y slew 25.598604          BUFx24, 62 loads, 70.5 fF, 44.8 fF of it wire
    clock_gate_split_510/SE slew 423.616302

with the same figures whether ``scan_en`` and ``test_mode`` are held by case
analysis or free. The driver's output is fast, so the slew comes from the
resistance of the wire that global routing gave the net across 75 x 25 um of
copies. The tree stage's repair saw no such miss on placement estimates, and
the ECO stage repairs on placement estimates too, which explains the 266 pins
left after top-route-3's repair. A fanout limit on the top, as the slice has
(24), would split these nets before routing; it is not in the top's
constraints yet.

Detailed route ended with 0 violations. The repair stage's first report, on
the routed and extracted top before any repair (``eco_before_summary.txt``,
the views of slice-route-6)::

    slow  setup worst    -80.4 ps  total    -8162.9 ps
    slow  hold  worst    -18.5 ps  total    -1083.6 ps
    fast  hold  worst    -48.0 ps  total   -28171.6 ps
    slow  core_clk   top registers 18690  insertion min 419.2 mean 474.7 max 534.2 ps  skew 114.9 ps
    fast  core_clk   top registers 18690  insertion min 275.3 mean 317.2 max 371.8 ps  skew 96.5 ps

The worst setup paths are ``fp_valid`` into ``u_free.fp_ready`` (-80.4 ps),
``dec_ready`` into ``u_decision.dec_decision`` (-66.1 ps) and a reset copy
into ``u_request`` (-60.1 ps); the worst hold paths are ``wr_line`` inputs into
the ingress entries (-48.0 ps at FF), which the repair stage is there to mend.
The electrical report has 375 slews over the limit. The top's own flops spread
over 114.9 ps at SS once routed (98 ps on top-route-3), so the top's core skew
would miss its limit of 100 ps even before the slices' flops are counted. The
repair stage was running at landing, so no figure after repair, no flat timing
and no sign-off run of the top come from this run.

Third routed top
================

The top was rebuilt from synthesis on the RTL of commit ``fa0c23c`` (the event
chain and the decision port register of 2026-12-22-rtl-events-decision) with
the flow of ``e5128f3`` and ``936268c`` (H-tree and tree) and the views of the
third routed slice (slice-route-3), by ``make top-gds top-views`` at 8 threads.
The post-route repair stage (flow of ``6d2879b``, its stop mended in
``3f3bd72``) was run again with ``make -o build/ddf_top/6_3_route.odb``,
because the stamp lists in ``flow/top.mk`` had changed meanwhile and make
would otherwise have rerun the top from its power grid.

Clock. Two trunks of the same shape leave the port: the H-tree, whose column
buffers drive only one tap buffer beside each slice clock pin, and the spine
trunk to a register root and a gate root per column. The port net has no wide
rule. Every clock gate of ``core_clk`` was copied to at most 24 flops within
40 um (1,039 copies), and the copies are the sinks of the gate trees, 12 to a
leaf buffer. The balance brought every root's group to the slices' flops
(578.8 ps estimated at SS), with 13 delay buffers.

Three ways of building the gate trees were tried at the tree stage on the
top-route-2 placement before this run (estimated wires):

=================================================== ================ =================================
gate trees                                          top flops, SS    outcome
=================================================== ================ =================================
gates on roots of their own, 30 sinks to a leaf     537 to 638 ps    gate arrivals spread over 146 ps
gates on the register roots, macro clusters of 12   none             crash in sink clustering (assert)
gates on the register roots, macro clusters of 8    539 to 652 ps    113 ps wide
own roots, 12 sinks to a leaf, one builder call     547 to 634 ps    taken; 87 ps wide
=================================================== ================ =================================

A second builder call for the gate roots alone stopped with CTS-0065.

======================================== ================ ================ ==================
figure                                   after the tree   end of groute    routed, extracted
======================================== ================ ================ ==================
setup SS, WNS / TNS                      -101.5 / -10.2 ns -188.2 / -22.4 ns -148.0 / -13.7 ns
hold SS / FF                             -7.5 / -22.1 ps  -13.3 / -31.2 ps -17.8 / -35.4 ps
tap spread SS / FF                       2.1 / 1.8 ps     not read         11.0 / 9.6 ps
top flops, SS                            527 to 614 ps    not read         420 to 519 ps
with the slices' flops, SS               527 to 622 ps    not read         406 to 519 ps
hold buffers                             4.2%             4.2%             4.2%
======================================== ================ ================ ==================

The slices' figures here come from their views (clock-tree path without
derates, 150.5 to 234.4 ps at SS); flat figures are below.

Global route had no overflow (19.2% of M2 to M7 used). Detailed route took
34 min to 0 violations. Run times: floorplan to placement 13 min, tree 17 min,
global-route stage 11 min, detailed route 38 min.

Taps. The two taps of a column arrive within 0.1 ps of each other, and columns
0 to 2 within 2.5 ps, but column 3 (slices 6 and 7) arrives 10 ps early at SS.
The trunk and branch wires are of equal length to within 3.4 um (htree_trunk
513.7 um, west and east branches 257.5 and 260.9 um, column nets 84.4 to 84.8
um, tap nets 2.1 um); the layers of the east branch were not read.

Skew. The top's own flops spread over 98 ps at SS after routing. The worst
setup paths show it: ``u_free.has_credit[3]`` to ``has_credit[5]`` is launched
at 485.3 ps and captured at 398.2 ps, and the decision port's register is
clocked about 100 ps before the mean arrival that its input budget counts
from.

Setup after routing misses on three groups: the free-line distribution's
credit compare (``u_free.has_credit`` to ``has_credit`` and ``count``, -148.0
ps), the ingress stage read (``u_ingress.read_pointer`` to
``gen_stage_group[5].value``, -136.1 ps) and ``dec_ready`` into the decision
port register (-101.5 ps at the tree stage). The event pulses, which failed on
top-route-2, are no longer among them.

The first run of the repair stage stopped at its guide check::

    Error: eco.tcl, 134 3 nets to route have pins outside their guides: net26080 _32397_ _32406_

These are short nets of cells that legalization moved (x 680 to 684 um,
y 153 to 163 um); the stage now gives such nets one guide over their pins.
The second attempt ran to the end in 60 minutes: 1,774 cells added, resized or
moved, 3,755 nets routed again, one restart on DRT-1231 (a D pin of
``u_ingress``, whose net was routed again), 0 routing violations.

======================================== ================== ==================
figure, flow's extraction                before repair      after repair
======================================== ================== ==================
setup SS, WNS / TNS                      -148.0 / -13.7 ns  -107.9 / -9.0 ns
hold SS / FF                             -17.8 / -35.4 ps   -10.9 / -11.2 ps
setup FF                                 +64.2 ps           +90.6 ps
tap spread SS / FF                       11.0 / 9.6 ps      8.6 / 8.0 ps
top flops, SS                            420.4 to 518.6 ps  420.6 to 518.1 ps
with the slices' flops, SS / FF          112.6 / 89.4 ps    103.2 / 85.4 ps
hold buffers                             4.2%               5.1%
pins over a limit (slew, cap, fanout)    not read           266
======================================== ================== ==================

Most of the 266 are slews of up to 498 ps on the test-enable (SE) pins of the
clock-gate copies: splitting the gates multiplied the load of ``test_mode`` and
``scan_en`` by about eight, and the repair left those nets over the limit.
The worst setup paths after repair are the ingress stage read
(``u_ingress.read_pointer`` to ``gen_stage_group[5].value[99]``, -107.9 ps)
and the free-line credit compare (-102.9 ps).

Final, GDS and views were made by the same make run. Flat on the final
database with slice-route-3 (``scripts/flat_timing.py --jobs 3 --fresh``, then
``scripts/clock_check.py``)::

    ok   slow tap spread: 8.6 ps over 266.4 to 275.0 ps (limit 15.0 ps)
    ok   slow core skew: 97.5 ps (limit 100.0 ps)
    ok   slow insertion delay: 518.1 ps at the latest flop (limit 600.0 ps)
    ok   fast tap spread: 8.0 ps over 179.1 to 187.1 ps (limit 15.0 ps)
    ok   fast core skew: 85.4 ps (limit 100.0 ps)
    ok   fast insertion delay: 356.5 ps at the latest flop (limit 600.0 ps)
    FAIL func slow setup: worst -107.9 ps, total -6990.5 ps (limit +0.0 ps)
    FAIL func slow hold: worst -25.3 ps, total -74.0 ps (limit +0.0 ps)
    FAIL func fast hold: worst -25.2 ps, total -1446.2 ps (limit +0.0 ps)
    ok   shift slow setup: worst +2352.7 ps, total 0.0 ps (limit +0.0 ps)

At SS the top's flops arrive at 420.6 to 518.1 ps and the slices' at 423.6 to
501.3 ps. The worst hold path is ``wr_line[16]`` into
``u_ingress.gen_entry[1].gen_group[1].value[16]``. Not run on this database:
scan shift, the layout checks, the budget and hold reports, and the top's
sign-off.

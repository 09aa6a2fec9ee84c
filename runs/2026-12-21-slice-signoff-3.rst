Third full sign-off run of the slice
====================================

The slice's ECO stage was given a second round (flow of commit ``93f1d6a``) and
rebuilt from the routed database with ``make -o build/ddf_slice/6_3_route.odb
slice-views SLICE_THREADS=4``: 44 minutes for the stage, of which 33.6 in
detailed route, and 4 for the final database, GDS and views. Then
``signoff run signoff/ddf_slice.toml -j 4`` ran in full in about 30 minutes on
a loaded machine.

The port-skew miss of slice-signoff-2 came from the first round's fix for clock
slew: a flop 82 um from its leaf buffer had been given a buffer of its own on
the clock pin, which delayed its clock by some 50 ps against the port budget's
reference. The stage now moves such a flop to the nearest leaf buffer of the
same gated clock (``line_q[260]`` to a leaf 4.4 um away). Setup and hold
margins before the route were widened to 15 and 12 ps, because the fresh route
moves single paths by up to 13 ps, and cells on paths within 10 ps of setup or
6 ps of hold are swapped to a faster or slower threshold voltage after the
route, with a check that nothing but the flavour changed.

========================= =========================== ===========================
figure (ECO's extraction)  slice-signoff-2             slice-signoff-3
========================= =========================== ===========================
setup SS / FF             -5.5 / +157.6 ps            +3.6 / +153.6 ps
hold SS / FF              +10.3 / +0.9 ps             +19.0 / +6.8 ps
slews over 320 ps at SS   11                          13, worst 430 ps
clock skew SS / FF        77.4 / 50.9 ps              40.5 / 31.6 ps
insertion SS              289 to 366 ps               287 to 328 ps
hold buffers              2,651 (5.1% of cell area)   2,952 (5.6%)
cells, SLVT share         30,631, 7.4%                30,942, 7.4%
========================= =========================== ===========================

The sign-off verdict was ``SIGNOFF FAIL`` with 25 checks passed. Slack and
clocks failed only on their pending rows, which had nothing left under them and
are removed::

    slack       setup SS +10.8 ps (compare_forward[0] to freed_valid_q); hold FF +4.2 ps (vs_line[268])
    clocks      port skew SS 22.6 ps (limit 45.5), clock slew TT 37.8 ps (limit 60)
    electrical  slew/func/SS 13 pins over; worst _20996_/A 0.4301 ns (at most 0.32); 7 at TT, 6 at FF

Routing, DRC and LVS found nothing; IR drop 0.40%, power 44.68 mW. The slews
are on long nets that the fresh route made longer than the wires the repair
had seen (``net5333``, driven by a BUFx5, now has about 215 um and four
loads), so a repair on the extracted wires of the new route is needed. Hold at
FF (+4.2 ps) is under the 5 ps margin that flat timing asks of the block.

The abstract was rewritten after this run with every obstruction widened to the
slice's outline, so that a later ECO leaves the abstract that the top is built
with unchanged; the timing views did not change. The LEF's pins and size are
those of slice-signoff-2. Of 290 clock-to-output arcs, only ``scan_out[3]``
changed (+24 to +29 ps at SS); 79 inputs gained hold delay cells, which raises
their setup requirement by up to 104 ps at SS within the 545 ps port budget.

The same database was judged twice more in full at the default folder with
``--record``, so that the top's levels check reads it. The first (22:41)
errored in mutants, because the bench was being changed while it ran (the
unmutated run of ``test=registers`` hit its watchdog); it is not counted. The
second (00:40, bench of commit ``75561e3``) gave ``SIGNOFF OPEN``: 26 checks
passed, electrical open on the same 13 slews, and one mutant survivor (write-
buffer slot 40, never used at depth 22). Its figures are in
``runs/signoff.csv``.

A third ECO round, repairing slews on the extracted wires of the new route and
routing the changed nets again, was tried and left 11 slews over 320 ps (worst
430.1 ps): the resizer judged its new buffers on estimated wires and left the
worst nets, whose routed wire is nearly twice their span. That script was not
kept.

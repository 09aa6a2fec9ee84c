Top-route-14: the current top RTL on slice-route-15's views
==========================================================

top-route-14 is ``make top-views top-gds`` at the pinned 8 threads from the
checkout on the top RTL of issue 28 (``4d347fd``; the top RTL has not changed
since), with ``SLICE_VIEWS``, ``TOP_SLICE_GDS`` and ``TOP_SLICE_SCAN`` set to
copies of slice-route-15's views, GDS and scan report in
``build/slice-route-15``, started at 09:58 UTC. It times the top's RTL while the
slice is laid out again; the top must be laid out once more on the final
slice's views, since every top stage from the floorplan reads them. The top's
flow stamps include the common ECO procedures, which changed during the run
(``06a1e62``): the repair stage ran with the procedures as they were at its
start.

Figures of the flow's reports so far, SS unless noted:

======================================== ====================
figure                                   top-route-14
======================================== ====================
setup at placement, ideal clocks         -24.4 ps
setup after the tree stage               -25.8 ps
hold after the tree stage, FF            -4.3 ps
tap spread after the tree stage, SS/FF   2.1 / 1.8 ps
top registers' insertion after the tree  555.5 to 603.1 ps
global route, before repair              -107.9 ps
global route, repaired                   -87.3 ps
detailed route                           -37.7 ps (hold -21.8 ps at FF)
repair stage                             -38.0 ps (hold -7.2 ps at FF)
patch stage, round 1                     -49.9 ps (hold +3.2 ps at FF)
patch stage, round 2, and final          -9.4 ps, total -47.3 ps
hold after the final stage, SS / FF      +5.5 / +4.0 ps
tap spread after the final stage, SS/FF  2.5 / 6.0 ps
top registers' insertion, final, SS      459.0 to 522.5 ps
core skew over both levels, SS / FF      83.5 / 79.6 ps
hold buffers, final                      10,681 cells, 7.9% of cell area
======================================== ====================

At global route the worst paths ran from ``u_decision.fired`` into the west
merge's ``dq_accept[0]`` (-87.3 ps, across the die), from a request column's
buffer into a slice buffer's read pointer (-48.9 ps) and from ``dec_ready``
into the decision port register (-43.4 ps). After detailed route the first of
them read -37.7 ps; after the repair stage the worst ran from
``u_free.has_credit[4]`` into ``has_credit[6]`` (-38.0 ps). The path from the
ingress read pointer into the old-field copies, top-route-13's worst, is not
among them.

The tree stage's report gave the top registers' latest insertion as 603.1 ps,
over the specification's 600 ps; the final stage's report gives 522.5 ps. The
two were not compared further.

After the final stage the worst paths run from the input ports ``wr_old_valid``
(-9.4 ps, into ``u_ingress.head_release``) and ``dec_ready`` (-4.7 ps). Their
input delay counts from a clock latency of 536.8 ps, and the ingress register
that captures ``wr_old_valid`` is clocked at 434.3 ps. The final stage, GDS and
views followed; the sign-off command was not run on this layout, which stands
on slice views that are no longer the slice's.

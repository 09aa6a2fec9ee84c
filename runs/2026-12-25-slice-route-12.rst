Slice-route-12: the slice of issue 23's RTL, through global route
=================================================================

slice-route-12 is ``make slice-final slice-views`` at 6 threads on commit
``61b548c`` (slice RTL of ``4185792``, with the forwarding-register load of
``657c016``), on the build folder of slice-route-11, so every stage ran anew
from synthesis. The routes after each repair take the adjustments of 0.22
(route stage) and 0.20 (ECO stage) that slice-route-11 needed.

=========================== ============ ============
stage                        setup SS     hold FF
=========================== ============ ============
placement (ideal clocks)     -19.6 ps     n/a
clock tree                   -2.0 ps      n/a
global route, unrepaired     -296.9 ps    -47.4 ps
global route, repaired       -237.0 ps    -57.8 ps
=========================== ============ ============

Synthesis gave 24,095 cells (9,810.6 um2). At the floorplan the cells and
macros take 54.5% of the core, and 55.5% at global placement
(``scripts/check_targets.py``), against the target of 53% +-1.5. The global
route had no overflow. Its setup repair ran 1,400 iterations and left
-188.3 ps, and the incremental route after the hold repair read -237.0 ps,
with the worst path from ``u_table.compare_forward[0]`` into the decision
queue (``u_output.u_decisions``). The worst path at placement runs from the
outcome queue's read pointer to ``duplicate_lpa``. The groute stage took
2 hours 20 minutes, against 15 minutes in slice-route-11, nearly all in the
setup repair.

The run was in its route stage when the session ended. Not run yet: detailed
route, ECO, slew and patch stages, GDS, views and sign-off.

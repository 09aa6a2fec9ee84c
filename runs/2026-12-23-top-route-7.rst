Top-route-7: the trunks' M6 band, the slice's tap master, M7 trunk width (cut off)
==================================================================================

Made by ``make top-views top-gds TOP_THREADS=8`` on the flow of commit
``d4499e6`` (with the changes of ``b76c323`` that it keeps: the trunks' M6
band, the slice's tap master ``TAPCELL_ASAP7_75t_L`` in the top, the M7 trunk
width of 0.096 um), from the floorplan, restarted from global placement after
``d4499e6``, with the slice views of slice-signoff-6. It ran to the end of
detailed route and through the repair stage's edits; the repair stage's own
detailed route was running when the machine that held the run was shut down,
and the run's databases were lost with it. The figures below are those that
the run printed before, copied into the session's notes while it ran; no
database of this run is left to read again.

Figures by stage
----------------

=========================================== ===================== =====================
figure                                      top-route-6           top-route-7
=========================================== ===================== =====================
placement: worst setup, SS (ideal clocks)   -24.96 ps             -24.96 ps
placement: total negative slack, SS         -97.3 ps              -97.3 ps
tree: leaf balance pads                     not run               1,647
tree: top skew, SS (flow estimate)          not read              47.9 ps
tree: core skew both levels, SS / FF        not read              82.4 / 62.7 ps
global route: worst setup, SS               -114.7 ps             -156.0 ps
global route: worst hold, FF                -19.6 ps              -51.3 ps
detailed route: router's violations         0                     0
routed, before repair: worst setup, SS      -99.4 ps              -87.0 ps
routed, before repair: worst hold, SS / FF  not read / -33.0 ps   -18.7 / -35.5 ps
routed, before repair: tap spread, SS / FF  25.2 ps / not read    19.4 / 17.5 ps
routed, before repair: core skew, SS / FF   119.4 / 92.6 ps       109.9 / 85.5 ps
=========================================== ===================== =====================

The routed figures come from the repair stage's ``reports/eco_before_summary.txt``
(extracted routed wires, before any edit). The tap spread at global route
read 44.1 ps: the global router's estimate of the trunk nets is distorted by
the M6 band that the run kept for them, and is not a figure to judge.

Routed, before repair: the worst setup path runs inside ``u_decision``, from
a lane's read pointer into ``dec_decision`` (-87.0 ps). The tap arrivals were
280.6 ps at slices 4 and 5 and 261.2 ps at slices 6 and 7 (SS): the east
branch of the H-tree still has 26.1 um of M4 and 95 vias on its way from the
centre, because in the centre row between column 2 and the east quarter four
clock-trunk nets and one signal net (``net28062``) share the band at x 640 to
780 um. The band that the run kept on M6 did not move them off. Core skew
over both levels is dominated by the slices' own tree (about 80 ps of spread
at SS) and the tap spread. The driver-strength report before repair shows
slews up to 449 ps in ``u_request`` and ``u_response``.

Repair stage
------------

Its log printed, before the detailed route began:

* no tap pads (the taps were not early against the latest column by the
  stage's rule);
* a leaf pass of 764 leaves with 898 pads, top skew 43.4 ps in the flow's
  estimate;
* 12,359 hold endpoints repaired, 11,807 cells changed and 23,249 nets to
  route again.

Its detailed route had started and was lost with the machine. With 23,249
nets to route again the repair stage is close to a second full detailed
route (60 to 90 minutes at 8 threads in top-route-5), most of it from hold
delay cells.

What it decided
---------------

* The M6 band does not free the centre row for the east branch: a structural
  change is needed (the H-tree's trunk and the spine's clock trunks in
  separate rows or layers).
* Until then, each column's tap buffer takes the master that brings its taps
  to the latest column's arrival (``htree::trim_taps``, commit ``916ff85``),
  in the repair stage after the tap pads. Tried on this run's routed database
  by a probe outside make (32 s): tap spread 19.4 to 2.4 ps at SS and 17.5 to
  11.3 ps at FF, in the flow's estimate. The stage itself with it has not run.
* The repair stage writes the trunk guides again for H-tree nets that lose
  wires (``916ff85``); not yet run.
* The grid stage's supply vias on the trimmed M6 strap ends (``5d1fe1a``)
  came from top-route-6-phys; this run's grid still had them.

Top-route-12: top-route-11's build repeated on the rebuilt slice, with the patch stage's new sizing
===================================================================================================

Built by ``make top-views top-gds`` at the pinned 8 threads on slice-route-10's
views, from an empty build folder on a new machine, starting at 21:52 UTC on
commit ``6e71a40``. Its RTL and every stage up to the repair stage are
top-route-11's (the slice views equal slice-route-9's); only the patch stage
differs, in two ways:

- The first round sizes drivers up to its 270 ps margin but splits a net only
  over the 305 ps limit (``margin_resize``). top-route-11's first round split a
  net at 273.9 ps with a BUFx4 ahead of five clock-gate enables, and setup
  fell from -11.9 to -64.0 ps at SS.
- Both rounds size up the cells of setup paths under 3 ps at SS on the
  extracted wires, keeping a size only where the slack rises
  (``setup_resize``, up to 500 tries). top-route-11's repair stage had
  repaired to a 5 ps margin on estimated wires and read -11.9 ps once its
  nets were routed. A trial on the placed slice at a 700 ps clock kept 16
  sizes of 60 tries in 21 s.

What it reached
---------------

The stages repeated top-route-11 to the figure (flow reports):

==================================== =================== ===================
figure                               top-route-11        top-route-12
==================================== =================== ===================
setup at placement, ideal clocks     -27.0 ps            -27.03 ps
setup after the tree stage, SS       -40.8 ps            -40.8 ps
total negative setup, tree stage     -70.3 ps            -70.3 ps
tap spread after the tree stage, SS  2.1 ps              2.1 ps
setup at global route, SS            -63.2 ps            -63.2 ps
total negative setup, global route   -2,712.2 ps         -2,712.2 ps
global route overflow                0                   0
setup after detailed route, SS       -24.9 ps            -24.9 ps
total negative setup, routed         not noted           -166.7 ps
hold after detailed route            not noted           -16.1 ps SS, -21.9 ps FF
router's violations after route      0                   0
==================================== =================== ===================

The detailed route ended with no violation, and the session ended during the
repair stage that follows it, so the new patch stage was not reached and
nothing of this build was judged by sign-off. Its databases through the
detailed route stay in the build folder, and ``make top-views top-gds`` goes
on from the repair stage.

While it ran, the slice's sign-off found that the top's RTL misses the
specification's throughput from some random starts of the workload, more
often since the choice stage (runs/2026-12-24-slice-signoff-11.rst). This layout is therefore not
a candidate for sign-off; it serves to try the patch stage, and the top is to
be built again once the RTL is mended.

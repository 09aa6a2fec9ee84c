Fifth routed top: clock leaves balanced, test-enable fanout limited
===================================================================

Made by ``make top-cts TOP_THREADS=8`` and then ``make top-views top-gds
TOP_THREADS=8`` on commit ``a6d031b`` for the tree and global route and on
``331dcbe`` for the repair stage, with the slice views of slice-signoff-6.
The floorplan came out the same as top-route-4's on the new views, so the
stamps left the placement of top-route-4 standing (``4_place.odb`` of 01:39,
placed on slice-route-5's views): the global and detailed placement stamps
did not list the slice's timing view. That gap is closed on the branch
``region`` (commit ``3d7e931``) and was not closed for this run.

What changed against top-route-4
--------------------------------

* After the tree builder, every leaf of the top's trees (each clock-gate copy
  at its CLK pin, each buffer that drives flops at its input) is padded with
  BUFx2_ASAP7_75t_R up to the latest leaf, once, before the groups and the
  slices' taps are balanced (``htree::balance_leaves``).
* A fanout limit of 24 before the tree stage's, global route's and repair
  stage's electrical repair, for the gate copies' test-enable nets.
* The repair stage pads the slices' clock pins and the top's leaves again on
  the extracted wires (``331dcbe``).

Tree stage (``reports/cts_unrepaired_summary.txt`` and ``cts_summary.txt``,
placement estimates, clock wires at M5's resistance)::

    [INFO FLW-0020] leaf balance at slow: 1374 leaves, latest registers 486.1 to 601.9 ps, 1109 leaves padded with 1583 delay buffers
    [INFO FLW-0011] clock balance at slow: target 586.0 ps, slice registers 586.0 ps before, 0 delay buffers
    slow  core_clk   top registers 18690  insertion min 560.5 mean 583.0 max 607.4 ps  skew 46.9 ps
    slow  core_clk with the slices' registers: insertion 544.8 to 627.2 ps, skew 82.4 ps
    fast  core_clk   top registers 18690  insertion min 371.2 mean 392.1 max 414.8 ps  skew 43.6 ps
    fast  core_clk with the slices' registers: insertion 368.7 to 431.4 ps, skew 62.7 ps

======================================== ================= =================
figure, tree stage                       top-route-4       top-route-5
======================================== ================= =================
top registers SS                         525.7 to 614.7    560.5 to 607.4
top skew SS / FF                         89.0 / 70.3 ps    46.9 / 43.6 ps
with the slices SS / FF                  102.7 / 75.5 ps   82.4 / 62.7 ps
setup SS after repair                    -99.6 ps          -99.6 ps
hold SS / FF after repair                +4.2 / -12.3 ps   -10.5 / -12.8 ps
hold buffers                             4.0%              4.4%
clock tree cells                         1,423             2,991
======================================== ================= =================

The worst setup path at the tree stage and at global route is still
``dec_ready`` into the multiplexers of ``u_decision.dec_decision``
(-99.6 ps, then -113.5 ps at global route after repair). The input budget
itself is not the cause any more: the launch and capture clocks differ only
by the 5% derates on about 580 ps of clock path each (621.3 ps against
535.6 ps). The cause is placement: the decision port's 96 flops lie at x 723
to 779 um, 250 um west of their pins at the east edge, against the
specification's floorplan (decision port at the east end). The branch
``region`` holds those flops and the other engine-port flops in a region at
the east end (commit ``aa2cab0``).

Routed, before the repair stage
-------------------------------

From ``reports/eco_before_summary.txt`` (detailed route of 79 minutes at 8
threads, 0 violations, extracted in a session of its own)::

    slow  setup worst    -70.9 ps  total    -8484.5 ps
    fast  hold  worst    -38.9 ps  total   -25851.7 ps
    slow  tap spread 16.0 ps
    slow  core_clk   top registers 18690  insertion min 442.2 mean 491.5 max 532.0 ps  skew 89.8 ps
    slow  core_clk with the slices' registers: insertion 421.0 to 532.0 ps, skew 111.0 ps
    fast  tap spread 14.5 ps
    fast  core_clk with the slices' registers: insertion 271.2 to 363.9 ps, skew 92.7 ps

The tree stage's leaf balance did not survive routing: the top's registers
spread from 46.9 ps in the estimate to 89.8 ps routed. The tap spread comes
from one column: slices 4 and 5 (column 2) at 277.2 ps, slices 6 and 7 at
261.4 ps, the others at 263.7 to 265.9 ps, north and south alike. On
top-route-4's final database the east branch of the H-tree
(``reports/final_htree_wires.csv``) had 18.3 um of M4 and 65 vias against
5.5 um and 37 on the west branch; the spine trunk's east branch, which shares
the centre row, detoured too (26.2 um of M4, 103 vias). Giving the two trunks
rows of their own, or pre-routing the H-tree, is the next step; neither was
tried.

Repair stage, clocks
--------------------

The stage's first run stopped at its first leaf pad (ODB-0372: the tree
stage's pads feed the leaves over nets held since global route); commit
``1688fbc`` lifts the hold while a pad goes in. The stamps of the tree,
global-route and route stages were rewritten by hand after that commit,
because its change to ``flow/top/htree.tcl`` does not alter what those stages
write, so that make reran the repair stage alone. From the second run::

    [INFO FLW-0024] repair stage clocks at SS: slices' registers 421.0 to 517.3 ps, top's latest 532.0 ps, 1 pads a tap
    [INFO FLW-0023] each of the 8 slice clock pins padded with 1 delay buffers
    [INFO FLW-0020] leaf balance at slow: 1374 leaves at 442.8 to 532.0 ps, target 532.0 ps, 1015 leaves padded with 1320 delay buffers

and ``reports/eco_clocks_summary.txt`` (pad nets estimated from placement,
the rest extracted)::

    slow  tap spread 16.1 ps
    slow  core_clk   top registers 18690  insertion min 478.1 mean 518.4 max 535.8 ps  skew 57.6 ps
    slow  core_clk with the slices' registers: insertion 471.5 to 567.9 ps, skew 96.4 ps
    fast  core_clk with the slices' registers: insertion 296.4 to 371.8 ps, skew 75.4 ps

The repair stage then changed 12,663 cells (hold buffers most of them) and
routed 24,917 nets again.

top-route-6: the branch ``region``, to global route
---------------------------------------------------

Made by ``make top-views top-gds TOP_THREADS=6`` in a second work tree of the
branch (build folder of its own, the slice views of slice-signoff-6 named on
the command line), from the grid stage, on commits ``aa2cab0`` to ``540676a``
(merged into main as ``60310f1``). Three earlier attempts stopped: in global
placement (the session has no ``all_fanout``; the flops are now found by a walk
of the netlist), then in placement with DPL-0036 on three repair buffers
inside the region, then in placement with check_placement stopping inside
itself on a block with a region. The last two are mended in the branch (a cell
inside the region joins it before legalization; the region is removed once
the cells are legal).

::

    [INFO FLW-0025] M6 straps: 96 ends stopped 1 um short of the die edge, 192 supply pin shapes on M6 removed
    [INFO FLW-0021] engine port region: 143 flops in x 962.48 to 1022.48 um, y 86.94 to 171.18 um
    [INFO FLW-0026] 162 cells of no group joined the region they lie in

======================================== ================= =================
figure                                   top-route-5       top-route-6
======================================== ================= =================
placement WNS / TNS (ideal clocks)       -24.2 / -989.6    -24.96 / -97.3 ps
global route setup SS after repair       -113.5 ps         -114.7 ps
global route TNS SS                      -12,710.5 ps      -9,254.8 ps
global route hold FF                     -22.3 ps          -19.6 ps
global route overflow                    none              none
======================================== ================= =================

At placement the engine-port paths left the worst list (the worst is now
``u_free.has_credit[6]`` into ``has_credit[3]``, -24.96 ps). At global route
the worst path is inside the decision unit: ``u_decision.gen_lane[0].u_lane.
read_pointer[1]`` into ``u_decision.dec_decision[26]`` (-114.7 ps), because the
lane logic that feeds the port register stayed west of the region. The region
has to take the decision unit's lanes too, or the lane output needs a register
stage; neither was tried. The run was in detailed route at landing.

Repair stage, routing (at landing)
----------------------------------

The stage's detailed route of the 24,917 changed nets went from 9,041
violations in its first pass to 766 in its third, then stopped with
``DRT-1231`` (no access point on ``u_response.gen_column[3].gen_group[0].
value[57]$_DFF_P_/SE``). The stage removed that net's wire and started the route
again in a new session, as it is written to (``logs/6_3_eco_route_2.log``),
which was running at landing. No figure after repair, no final database, no
flat timing and no sign-off run come from top-route-5 yet.

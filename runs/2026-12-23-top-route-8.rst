Top-route-8: the top built clean, with the spine trunk in a row of its own
=========================================================================

Made by ``make top-views top-gds`` at the pinned 8 threads from an empty top
build folder (17:06 UTC; stopped by hand at 19:51 in its repair stage) on the flow of commit ``b3283be``: the
spine trunk and its roots 8 um below the centre row, the grid's supply vias on
the trimmed M6 strap ends removed, the slice's tap master, per-column tap
masters in the repair stage. The slice views are those of slice-route-7, the
slice built clean by make in the same session (slice-signoff-7), which fails
its own sign-off by one hold path and three slews. The repair stage ran the
common restarted detailed route of commit ``bede53e`` (started after that
commit landed in the work tree).

Stage by stage
--------------

Grid (``logs/3_pdn.log``)::

    [INFO FLW-0025] M6 straps: 96 ends stopped 1 um short of the die edge, 192 supply pin shapes on M6 removed
    [INFO FLW-0029] 96 supply vias onto M6 beyond the straps' ends removed

The grid stage's check that no signal pin touches a supply shape, which now
counts via landings, passed.

============================================ ================= ================= =================
figure                                       tree              global route      routed, before repair
============================================ ================= ================= =================
worst setup, SS                              -51.5 ps          -132.7 ps         -88.7 ps
total negative setup, SS                     -999.8 ps         -13,501.0 ps      -1,774.9 ps
worst hold, SS / FF                          +0.9 / -8.4 ps    -22.7 / -38.3 ps  -17.0 / -34.2 ps
tap spread, SS / FF                          2.1 / 1.8 ps      2.3 / 2.4 ps      15.8 / 12.8 ps
top registers' insertion, SS                 556.3 to 608.8    526.7 to 636.0    425.7 to 516.1 ps
core skew over both levels, SS / FF          82.0 / 65.0 ps    109.2 / 104.0 ps  100.3 / 78.3 ps
hold buffers (share of cell area)            5,592 (4.5%)      5,590 (4.5%)      5,590 (4.5%)
============================================ ================= ================= =================

From ``reports/cts_summary.txt``, ``groute_summary.txt`` and
``eco_before_summary.txt`` (flow estimates; the last on the routed,
extracted wires). Placement (``reports/place_timing.rpt``, ideal clocks):
worst setup -17.34 ps, total -87.70 ps. Detailed route took 34 minutes and
ended with 0 violations.

The H-tree on the routed wires
------------------------------

The taps at SS before repair: columns 0 to 3 at 256.6, 262.5, 272.5 and
269.3 ps (slices 0 and 1, 2 and 3, 4 and 5, 6 and 7). The wires per layer, by
a script outside make on ``6_3_route.odb`` (length in um)::

    htree_trunk                  vias  39 M2 0.1 M3 0.3 M4 11.6 M5 1.3 M6 502.0
    htree_west_branch            vias  40 M2 0.2 M3 0.1 M4 1.8 M5 1.3 M6 256.1 M7 2.1
    htree_east_branch            vias  16 M2 0.3 M3 0.3 M4 1.8 M5 0.6 M6 254.6
    htree_column_0_out           vias  18 M2 0.1 M3 0.2 M4 0.1 M5 0.1 M6 0.8 M7 83.7
    htree_column_1_out           vias  21 M3 0.4 M4 0.4 M5 1.4 M6 0.9 M7 83.0
    htree_column_2_out           vias  20 M3 1.0 M4 0.2 M5 1.8 M6 1.2 M7 81.6
    htree_column_3_out           vias  18 M2 0.1 M3 0.2 M4 0.1 M5 0.1 M6 0.7 M7 83.7
    htree_spine_west_branch      vias  53 M3 0.5 M4 18.9 M5 2.6 M6 239.3 M7 0.4
    htree_spine_east_branch      vias  51 M3 0.3 M4 20.6 M5 2.4 M6 237.5

Both H-tree branches now run on M6 (top-route-7's east branch had 26.1 um of
M4 and 95 vias). The trunk from the root to the two quarter buffers, which
runs past the inner column buffers where the branches end, jogs down to M4
round them, six times on the east side (x 638 to 680 um, by the column-2
buffer at 643.7 um) and once on the west: the east half of the H-tree is
later by 10 to 13 ps. Commit ``6b3ad85`` gives the trunk and branch nets
separate halves of a wider band in their guides; not yet in a run.

Repair stage
------------

From ``logs/6_3_eco.log``::

    [INFO FLW-0024] repair stage clocks at SS: slices' registers 415.9 to 511.6 ps, top's latest 516.1 ps, 0 pads a tap
    [INFO FLW-0030] tap buffers, column net, master, mean tap arrival before/after at slow fast: htree_column_0_out BUFx8_ASAP7_75t_R 256.7/270.8 170.4/175.8; htree_column_1_out BUFx10_ASAP7_75t_R 262.5/272.7 175.4/178.8; htree_column_2_out BUFx16f_ASAP7_75t_L 272.5/272.5 183.1/183.1; htree_column_3_out BUFx10_ASAP7_75t_L 269.3/271.5 180.5/181.0
    [INFO FLW-0020] leaf balance at slow: 1344 leaves at 432.7 to 516.1 ps, target 511.9 ps, 786 leaves padded with 847 delay buffers
    [INFO RSZ-0046] Found 11680 endpoints with hold violations.
    [INFO FLW-0015] ECO: 11658 cells added, resized or moved, 22974 nets to route again

The per-column tap masters took the tap spread in the estimate to 1.9 ps at
SS and 7.3 ps at FF. Hold repair at its margin of 15 ps found 11,680
endpoints (worst -25.8 ps, ``u_counters.column_count[34]/SI``, most within
the margin but not under 0) and, by a comparison of ``6_3_route.odb`` with
the repair's unrouted database, added 10,130 delay cells (the resizer's own
line counts 142); the repair also added 847 clock pads, 487 ``wire`` and 73
``load_slew`` buffers. The first detailed-route session stopped in its second
pass after about 40 minutes::

    [ERROR DRT-1231] Pin u_response.gen_column\[3\].gen_group\[1\].value\[42\]$_DFF_P_/SE does not have access point

and the stage removed that net's wires and started again from its saved
database (``eco::route_apart``).

The second session stopped in its second pass with DRT-1231 on the same
pin again and on another (``u_broadcast.gen_column[3].gen_group[2].value[49]``,
also SE); the third would have met the first pin once more, which the stage
takes as a stop, so the run was stopped by hand during the third session
(``logs/6_3_eco_route_1.log`` to ``_3.log``). A probe of the repair's unrouted
database next to ``6_3_route.odb`` found the cause at the first pin: the leaf
pass had put a new clock pad, ``clock_delay_2363`` (BUFx2_ASAP7_75t_R, x
630.072 to 630.342 um), against the left edge of the mirrored scan flop
``u_response.gen_column[3].gen_group[1].value[42]`` (x 630.342 um, MX), and no
access point was left for its SE pin, however often the pin's net was routed
again. ECO legalization now keeps every new or resized cell one site clear of
its neighbours (commit ``53d0ac0``); not yet in a run.

The repair stage's result is therefore not known for this run: no setup, hold
or slew figure after repair exists.

top-route-8-phys: LVS and routing of the routed database
-------------------------------------------------------

``6_3_route.odb`` (routed, before the repair stage) was taken through the
final stage's script and the GDS script by hand into a folder of its own,
and judged with::

    signoff run signoff/ddf_top.toml -D top_build=<that folder> -j 6 --out <its own folder> --only lvs,routing

::

    FAIL  lvs          7 of 8 items passed, 779 s
            fail pending/*: nothing fails under the pending row ddf_top:lvs: remove the row
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: ddf_slice

Every LVS item passed: the n-wells without a tap (2,624 on top-route-6-phys)
and the short of the east ports to VDD are gone with the slice's tap master
(``b76c323``) and the grid's removed vias (``5d1fe1a``). The only miss was the
pending row itself, which is removed. Routing::

    FAIL  routing      6 of 7 items passed, 1492 s
            fail pending/*: nothing fails under the pending row ddf_top:routing: remove the row
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Every routing item passed, so that row is removed too. Both verdicts are of
the database before any repair stage: a repair stage's route that completes
has to be judged again, and DRC was not run (541 windows; it did not fit
the session).

What it decided
---------------

* The spine trunk's own row cleared the H-tree branches' M6; the trunk's jogs
  are the next cause of the tap spread (``6b3ad85``).
* The repair stage's margin of 15 ps is what makes its route nearly a full
  one. The margin is now 8 ps, and a patch stage after it mends on the
  extracted wires what routing moves below 4 ps with a few cells (the
  slice's patch stage, ``flow/top/patch.tcl``); not yet in a run.

Top-route-9: the top built on slice-route-9's views, and a DRC probe of the new grid
===================================================================================

Made by ``make top-views top-gds`` at the pinned 8 threads from an empty top
build folder on a new machine, with the views of slice-route-9
(slice-signoff-9, SIGNOFF PASS). Synthesis ran at 21:49 UTC on 2026-12-23,
the layout stages from 23:25 on. Two stops of the tree stage, each fixed at
its cause and committed before the stage ran again:

Tree stage, first stop (flow of ``415e126``)
--------------------------------------------

::

    [INFO FLW-0003] unconstrained endpoints: 0 slice scan outputs, 4 others
    clock_gate_split_763/ENA
    u_response.gen_entry[1].gen_group[0].value[10]$_DFF_P_/SI
    u_response.gen_entry[2].gen_group[0].value[9]$_DFF_P_/D
    u_response.gen_entry[2].gen_group[0].value[9]$_DFF_P_/SI
    Error: cts.tcl, 54 4 unconstrained endpoints

A probe that ran the stage's first part and read the clock gate's pins after
the H-tree and again after the tree builder found the cause: the gate split
had put two copies, ``clock_gate_split_725`` and ``clock_gate_split_763``, on
one point, (410.724, 102.6) um, and the tree builder left 763's clock pin on
no net (``CHK after_build: CLK clock_gates_1_out``, ``CHK after_cts: CLK
NONE``). The gate and its one register were then unclocked, and the four
endpoints behind them unconstrained. The stage now legalizes the gates and
roots before the tree builder and stops at once on a clock pin left on no net
(``972a078``).

Tree stage, second stop (flow of ``972a078``)
---------------------------------------------

After 44 minutes, at the stage's last placement check::

    [WARNING DPL-0005] Overlap check failed (2).
     clock_gates_3 (BUFx12f_ASAP7_75t_L) overlaps TAP_TAPCELL_ROW_122_3161 (TAPCELL_ASAP7_75t_L)
     clock_registers_2 (BUFx12f_ASAP7_75t_L) overlaps TAP_TAPCELL_ROW_122_3156 (TAPCELL_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

The spine's row moved to 10 um below the centre in ``6b3ad85``, whose first
run this is; there two of the FIRM root buffers lay over tap cells, which the
legalizer cannot part. The H-tree now moves a buffer right past a tap of its
row (``932e1c1``); a probe of the H-tree and legalization on this run's
placement moved both 0.594 um and passed ``check_placement``.

DRC probe of the new grid
-------------------------

The top's grid now keeps its M8 and M9 straps 1 um apart (``415e126``), as
the design rule manual's M8.S.8 asks of straps 1 um wide or more. A probe
outside make took the grid stage's database of a placement made on
slice-route-9's placed views (``3_pdn.odb``, grid and slices, no standard cell
placed and no signal wire) through the GDS script with its via check left
out, merged with slice-route-9's GDS, and ran::

    signoff run signoff/ddf_top.toml -D top_build=<that folder> -j 3 --out <its own folder> --only drc

::

    OPEN  drc          2 of 3 items passed, 3812 s
            fail gds/cells: 42134 cells differ between the GDS and the database: ...
            note: the deck ran on 541 of the die's 2704 windows; --seed draws others
            note: 246782 markers lie in 15 rules that stock blocks break too, and are not judged

The only failing item compares the GDS's cells with the database, whose
standard cells were not placed in that probe. The other two passed:
``gds/wires`` and ``deck`` ('ran 258 rules'), on its 541 windows; no M8.S.8
or M9.S.8 marker is left (the unfinished DRC of
top-route-4-phys had 116 and 119). It says nothing of the signal wires,
which that layout did not have.

Tree, global route and detailed route (flow of ``932e1c1``)
-----------------------------------------------------------

The third start ran the tree stage from 00:52 to 01:03 UTC, the global-route
stage to 01:11 and detailed route to 01:51 (0 violations). From each stage's
``reports/*_summary.txt`` (the flow's own timing; the last column on the
routed wires extracted in the repair stage's first step)::

    [WARNING FLW-0040] clock_registers_2 moved 0.594 um right, clear of a tap cell
    [WARNING FLW-0040] clock_gates_3 moved 0.594 um right, clear of a tap cell
    [INFO FLW-0020] leaf balance at slow: 1335 leaves at 463.0 to 603.8 ps, target 603.8 ps, 1072 leaves padded with 1575 delay buffers

==================================== ================= ================= =================
figure                               tree              global route      routed, before repair
==================================== ================= ================= =================
worst setup, SS                      -71.6 ps          -123.2 ps         -74.2 ps
total negative setup, SS             -1,852.2 ps       -8,100.0 ps       -3,587.5 ps
worst hold, SS / FF                  -0.6 / -23.0 ps   -56.5 / -62.0 ps  -3.0 / -18.9 ps
tap spread, SS / FF                  2.1 / 1.8 ps      64.7 / 56.6 ps    10.1 / 8.0 ps
top registers' insertion, SS         560.5 to 610.8    581.5 to 647.4    435.8 to 499.5 ps
core skew over both levels, SS / FF  81.6 / 60.2 ps    154.1 / 124.2 ps  89.7 / 78.5 ps
hold buffers (share of cell area)    5,820 (4.7%)      5,819 (4.7%)      5,819 (4.6%)
==================================== ================= ================= =================

Placement (``reports/place_timing.rpt``, ideal clocks): worst setup -55.44
ps, total -524.36 ps (-17.34 ps on top-route-8). The global router's tap
spread is its estimate of the trunk nets in their reserved band, as on
earlier runs, and not a figure to judge. The worst setup paths on the routed
wires: ``u_decision.gen_lane[0].u_lane.read_pointer[0]`` into
``u_decision.dec_decision[12]`` (-74.2 ps) and other bits of it, ``fp_valid``
into ``u_free.fp_ready`` (-72.3 ps), and the ingress stage read
(``u_ingress.gen_entry[1].gen_group[1].value[120]`` into
``gen_stage_group[5]``, -53.5 ps).

The H-tree's wires per layer on ``6_3_route.odb`` (length in um, by a script
outside make)::

    htree_trunk                  vias  25 M2 0.4 M3 0.7 M4 5.0 M5 2.7 M6 507.9 M7 0.4
    htree_west_branch            vias  15 M2 0.2 M3 1.8 M4 0.8 M5 1.0 M6 255.7
    htree_east_branch            vias  17 M3 1.5 M4 1.9 M5 1.1 M6 254.5 M7 0.4
    htree_column_0_out           vias  18 M3 0.2 M4 0.2 M5 0.1 M6 0.8 M7 83.7
    htree_column_1_out           vias  21 M3 0.4 M4 0.3 M5 1.7 M6 1.0 M7 82.2
    htree_column_2_out           vias  20 M3 0.4 M4 0.4 M5 1.0 M6 0.7 M7 82.9
    htree_column_3_out           vias  18 M2 0.1 M3 0.2 M4 0.1 M5 0.1 M6 0.7 M7 83.7

With the trunk and branch nets in separate halves of the guide band
(``6b3ad85``, first run here), the trunk's M4 fell from 11.6 um and 39 vias
(top-route-8) to 5.0 um and 25, the branches from 40 and 16 vias to 15 and
17, and the routed tap spread from 15.8 to 10.1 ps at SS.

Repair stage
------------

From ``logs/6_3_eco.log``::

    [INFO FLW-0024] repair stage clocks at SS: slices' registers 430.2 to 519.8 ps, top's latest 499.5 ps, 0 pads a tap
    [INFO FLW-0020] leaf balance at slow: 1335 leaves at 437.1 to 499.5 ps, target 499.5 ps, 612 leaves padded with 638 delay buffers
    [INFO RSZ-0034] Found 405 slew violations.
    [INFO RSZ-0038] Inserted 514 buffers in 395 nets.
    [INFO RSZ-0094] Found 521 endpoints with setup violations.
    [INFO RSZ-0045] Inserted 44 buffers, 1 to split loads.
    [INFO RSZ-0051] Resized 165 instances: 75 up, 0 up match, 0 down, 90 VT
    [INFO RSZ-0046] Found 5174 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 245 hold buffers.
    [INFO FLW-0015] ECO: 6044 cells added, resized or moved, 11922 nets to route again

After the clock passes, in the flow's estimate (``reports/eco_clocks_summary.txt``):
tap spread 1.0 ps at SS and 4.8 ps at FF, core skew 80.5 ps at SS and 62.6
ps at FF. The hold margin of 8 ps left half the nets to route again of
top-route-8's 15 ps (11,922 against 22,974). No new cell abutted a stopped
pin this time (ECO legalization keeps new cells one site clear). The
detailed route, with the first route's wires kept, stopped three times::

    6_3_eco_route_1.log  [ERROR DRT-1231] Pin u_response.gen_column\[1\].gen_group\[1\].value\[77\]$_DFF_P_/SE does not have access point
    6_3_eco_route_2.log  [ERROR DRT-1231] Pin gen_lane\[0\].u_merge.gen_slice\[2\].u_buffer.gen_entry\[2\].data\[30\]$_DFF_P_/SI does not have access point
    6_3_eco_route_3.log  [ERROR DRT-1231] Pin u_response.gen_entry\[7\].gen_group\[3\].value\[99\]$_DFF_P_/SE does not have access point

after 8, 25 and 25 minutes. A probe of the unrouted database found the first
pin's cell where the first route had left it, with unchanged neighbours (an
OA222, a scan flop and a tap), and its SE net among those to route again.
The fourth session was stopped by hand at 03:09 UTC. The stage now removes
every signal wire but the trunk's and routes the whole top again in its
guides (``4e47123``), which make ran again from 03:10.

Repair stage, whole top routed again (flow of ``4e47123``)
---------------------------------------------------------

The stage's edits came out as before (``FLW-0015``: 6,044 cells, 11,922 nets),
then::

    [INFO FLW-0041] the wires of 63185 nets removed, routed again in their guides
    [INFO DRT-0199]   Number of violations = 0.

in one session of 39.5 minutes (``logs/6_3_eco_route_1.log``), with no
DRT-1231 stop; the database was written at 04:00 UTC. On its extracted wires
(``reports/eco_summary.txt``):

==================================== ================= =================
figure                               routed, before    after repair
==================================== ================= =================
worst setup, SS                      -74.2 ps          -89.8 ps
total negative setup, SS             -3,587.5 ps       -740.7 ps
worst hold, SS / FF                  -3.0 / -18.9 ps   -11.7 / -8.2 ps
tap spread, SS / FF                  10.1 / 8.0 ps     3.5 / 6.5 ps
top registers' insertion, SS         435.8 to 499.5    461.9 to 504.5 ps
core skew over both levels, SS / FF  89.7 / 78.5 ps    83.0 / 64.4 ps
insertion at the latest flop, SS     519.8 ps          518.9 ps
hold buffers (share of cell area)    5,819 (4.6%)      10,522 (8.0%)
==================================== ================= =================

The resizer's line counted 245 hold buffers; the stage's report counts 10,522
against 5,819 before it, so that line undercounts again. Setup after
repair misses on the decision port alone but for one input:
``u_decision.gen_lane[0].u_lane.read_pointer[0]`` into ``dec_decision[9]``
(-89.8 ps) and seven more of its bits down to -31.8 ps, and ``fp_valid`` into
``u_free.fp_ready`` (-39.2 ps). Hold misses: ``u_broadcast`` column to column
(-8.2 ps at FF), ``u_reset.init_stage[7]`` into ``u_response`` (-5.9 ps) and
``wr_line`` inputs into the ingress entries (-5.6 ps).

The patch stage (flow of ``94b615e``, whose route falls back to the whole top
after a first DRT-1231 stop) began at 04:00::

    patch: 29 drivers resized, 40 hold cells inserted
    patch: 69 cells added, resized or moved, 137 nets to route again

Its route ran in one session with the repair stage's wires kept, without a
DRT-1231 stop (``logs/6_3_patch_route_1.log``: 1,381 violations after the
first pass, 0 at the end), and the database was written at 04:40 UTC. The
split of a slew that no larger driver mends (``a45f053``) acted once::

    patch: gen_slice[7].u_slice/inj_parity 426.1 ps, no larger BUFx6f_ASAP7_75t_L mends it
    patch: net29039 split, slew_patch52991 BUFx4_ASAP7_75t_L at 693.9 94.5 um drives 1 loads: {gen_slice[7].u_slice/inj_parity}

Thirteen load pins over its 305 ps threshold, up to 363.7 ps, are driven
straight by flops of ``u_response`` and ``u_broadcast``, which the stage does
not resize, and were left (``patch: _48997_/A 363.7 ps, its driver
u_broadcast.gen_column[0].gen_group[2].value[118]$_DFF_P_ (SDFHx1_ASAP7_75t_L)
is a flop ...``); the limit is 320 ps, so at least the ones over it would
fail sign-off's slew item. On the extracted wires (``reports/patch_summary.txt``):

==================================== ================= =================
figure                               after repair      after patch
==================================== ================= =================
worst setup, SS                      -89.8 ps          -89.8 ps
total negative setup, SS             -740.7 ps         -818.3 ps
worst hold, SS / FF                  -11.7 / -8.2 ps   +5.6 / +3.6 ps
tap spread, SS / FF                  3.5 / 6.5 ps      3.5 / 6.5 ps
core skew over both levels, SS / FF  83.0 / 64.4 ps    83.0 / 64.4 ps
hold buffers (share of cell area)    10,522 (8.0%)     10,562 (8.0%)
==================================== ================= =================

The final stage began at 04:40 and was cut off by the end of that session.

Final stage, views and sign-off probes (session of 2026-12-24)
--------------------------------------------------------------

The build folder survived on the same machine. ``make top-final top-gds
top-views`` (flow of ``d4d2613``, 8 threads) ran the final stage again from
the patched database at 05:06 UTC and wrote the database, GDS and views by
05:19. Its report (``reports/final_summary.txt``) equals the patch stage's.

The folder was then moved aside, and these ran on it, each with its own
output folder, while the next top was built:

* ``signoff run signoff/ddf_top.toml -D top_build=<that folder> --only
  size,equiv,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals -j 4``
  (RTL check and gate simulation left out, since the RTL in the checkout had
  moved on; see top-route-10);
* ``signoff run signoff/ddf_top.toml -D top_build=<that folder> --only drc -j 3``;
* ``scripts/flat_timing.py`` on its final netlist and SPEF with
  slice-route-9's.

Sign-off, by item::

    PASS  size, structure, equiv, placement, crossings, power, grid, sdc, constrained, exceptions, corners, parasitics, macros
    PASS  lvs          7 of 7 items passed (the GDS's metal and vias traced to the cells' pins; 1397 s)
    PASS  ir           2 of 2 items passed (VDD 1.07%, VSS 1.05%, against 2.0%)
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row ddf_top:drc: remove the row
            note: the deck ran on 541 of the die's 2704 windows; --seed draws others
            note: 222416 markers lie in 17 rules that stock blocks break too, and are not judged
    OPEN  slack        25 of 30 items passed
            fail setup/func/SS: -0.089816 ns, u_decision.gen_lane[0].u_lane.read_pointer[0]$_SDFFE_PN1P_/QN
                 to u_decision.dec_decision[9]$_DFFE_PP_/D; 36 of 48276 endpoints miss, by 0.7422 ns in all
            fail hold/func/SS: -0.004553 ns, wr_line[383] to u_ingress.gen_entry[0].gen_group[3].value[127]$_DFF_P_/D
            fail hold/func/FF: -0.000988 ns, wr_line[482] to u_ingress.gen_entry[0].gen_group[4].value[98]$_DFF_P_/D
            (and the same two hold items in mode shift)
    OPEN  electrical   9 of 13 items passed
            fail slew/func/SS: 10 pins over; worst u_response.gen_column[0].gen_group[1].value[81]$_DFF_P_/D 0.3647 ns (at most 0.32)
            fail slew/func/TT: 1 pins over (the same pin, 0.3216 ns); and the same in mode shift
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 81.014 ps (at most 60), u_response.vs_valid[7]$_SDFF_PN0_/CLK; 28 of 18751 pins over
            (and the same in mode shift); tap spread, core skew, insertion and port skew passed
    N/A   antenna      the kit has no antenna rules
    FAIL  routing      5 of 6 items passed (8364 s)
            fail rules/Metal_Spacing/M6: 2: htree_column_2_out and net33761 at 643.790 87.408 um,
                 htree_column_2_out and wr_line[480] at 643.734 170.928 um
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    OPEN  levels       0 of 1 items passed
            fail ddf_slice: no run of its own has judged this GDS
    ERROR goals        4 of 7 items passed (the bench's latency figures, left out with the bench)
    figures: power_mw=42.882 setup_slack_ns=-0.089816 hold_slack_ns=-0.004553 clock_skew_ns=0.046433
             port_skew_ns=0.020646 clock_slew_ps=81.014 cell_area_um2=13377

Verdict ``SIGNOFF FAIL`` (15 passed; failed routing and goals; open slack,
clocks, electrical and levels). The levels check found no slice run at
``build/signoff/ddf_slice``, since slice-signoff-9 had been written to a
folder of its own; the two M6 misses come from the H-tree rule's spacing of
0.064 um, which the router honoured, against the LEF's 0.072 um beside wires
wider than 0.033 um (rule raised in ``335b2a8``).

The DRC deck found nothing to judge on the sampled windows of the routed top,
the first such verdict on a routed top; the check failed only because the
pending row expected a miss. The hold misses are at ports: the flow's
session chose the reference register of the port budgets over both corners
at once and read +5.6 ps where sign-off, at one corner, read -4.6 ps. The
clock pins over 60 ps at TT hang on leaf nets of the register trees whose
twelve loads span up to 118 um (``clkbuf_leaf_28_clock_registers_2_out``,
BUFx16f, loads from x 529.8 to 647.4 um) and on gate copies driving 24 loads
(``clock_gate_split_42``, ICGx4); port skew passed.

Flat clocks (``scripts/clock_check.py``): tap spread 3.4 ps at SS over 280.5
to 283.9 ps and 7.0 ps at FF, core skew over both levels 72.6 ps at SS and
58.8 ps at FF, insertion 516.5 ps at SS and 343.7 ps at FF at the latest flop;
all met.

Flat timing (``scripts/flat_timing.py``, 2 sessions at a time, about 6 minutes
each)::

    FAIL func slow setup: worst -89.8 ps, total -754.0 ps
    FAIL func slow hold: worst -14.0 ps, total -17.8 ps
    ok   func fast setup: worst +151.3 ps
    FAIL func fast hold: worst -4.3 ps, total -33.9 ps
    ok   shift slow setup: worst +2731.8 ps; shift fast setup: worst +4059.8 ps
    FAIL shift slow hold: worst -14.0 ps; FAIL shift fast hold: worst -4.3 ps

The flat hold misses are ``wr_line`` inputs into ingress entries (-14.0 ps at
SS, against a reference register inside a slice) and slice pins into the
top's receive buffers (``gen_slice[5].u_slice/dq_ppa[26]`` into its merge
buffer, -2.3 ps at FF), where the top's own timing on the slice views read
+3.6 ps or more.

What it decided
---------------

* The H-tree's own guide halves keep the routed tap spread under the
  specification's 15 ps before any repair (10.1 ps at SS) and at 3.5 ps
  after the repair stage's clock passes.
* A repair-stage route with the first route's wires kept is not reliable at
  the top; routing the whole top again in its guides took 39.5 minutes and
  ended clean.
* Hold closes at the top in the flow's own timing after the patch stage;
  setup does not: the decision port's lane read pointer into
  ``dec_decision`` misses by 89.8 ps, and no stage of the flow has closed it.
* Slews driven straight by flops need a mend that the patch stage does not
  make (a buffer after the flop, or a larger flop); the patch stage now
  splits such nets (``3711da1``).
* On the routed top the DRC deck, LVS, IR drop, port skew, tap spread, core
  skew and insertion pass at sign-off. What fails is setup on the decision
  port, hold at two input ports by 1 to 5 ps, ten slews, and 28 clock pins
  over 60 ps at TT on wide register-tree leaves.

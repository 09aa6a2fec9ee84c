Top-route-11: the choice stage at the decision port, and the patch stage in two rounds with a clearance step
===========================================================================================================

Built by ``make top-views top-gds`` at the pinned 8 threads on slice-route-9's
views (slice-signoff-10, SIGNOFF PASS), on the machine of top-route-10. It
started at 15:18 UTC on commit ``bb89ec1``; ``ec7e301`` and ``8c0db58``
changed only ``flow/top/patch.tcl`` and ``flow/top/clearance.tcl`` before the
patch stage began, so the whole build is ``8c0db58``'s flow and RTL. A first start on
``3262aaa`` was stopped in placement when the patch stage's steps in
``flow/top.mk`` changed.

The change: a choice stage (attempt 4 at the decision port's setup)
--------------------------------------------------------------------

top-route-10 missed setup by 72.4 ps at SS from a lane buffer's read pointer
through the choice (22 cells, about 880 ps at SS with placement's cells) and
about 300 ps of wire into the port register at the east edge; three attempts
there (head register, placement region, lane buffers set at the east end)
left it so. ``rtl/ddf_top_decision.sv`` now registers the choice in a stage of
its own between the arbiter and the port register. The stage takes a choice
when it is empty or when its word moves on into the port register or the
spare, a decision made from registers alone (``take = !stage_valid |
!spare_valid``), and it holds its word while the spare is full. A held port
therefore has three words chosen ahead of any that arrive later, the miss
path takes 12 cycles (the specification's limit) and the zero path 5.

The bench's constants for the documented latency and for the words held at a
closed port (``ZERO_CYCLES``, ``MISS_*_CYCLES``, ``PORT_WORDS``) follow the
specification's new text. Before the change the bench failed on exactly those
two points (``test=latency``: miss 12 for 11, zero 5 for 4;
``test=verify_order``: decision 2 after the port opened of kind 2, expected
0). After it ``signoff run --only lock,design,bench,coverage,mutants`` passed
(16 of 16 bench items, coverage 3 of 3, mutants with the two survivors that
the specification explains), and ``scripts/reset_xcheck.sh`` passed.

Placement with ideal clocks read -27.0 ps (``reports/place_timing.rpt``), from
``u_decision.fired`` into lane 0's accept register, with no decision path among
the misses (top-route-10: -108.7 ps). After the tree stage:

==================================== =================== ===================
figure (flow report)                 top-route-10        top-route-11
==================================== =================== ===================
setup, SS, after the tree stage      -44.9 ps            -40.8 ps
total negative setup, SS             -896.4 ps           -70.3 ps
setup, SS, global route              -111.7 ps           -63.2 ps
total negative setup, global route   -7,096.6 ps         -2,712.2 ps
==================================== =================== ===================

The worst path after the tree stage runs from ``dec_ready`` into the port
register's multiplexers (input delay 455 ps), the next from the verify-request
node's occupancy into its buffer; the choice is no longer among them.

The patch stage in two rounds, and the clearance step
-----------------------------------------------------

top-route-10's patch stage stopped its route on DRT-1231 and routed the whole
top again, and on the new wires six load pins came out over 320 ps and three
clock pins over 60 ps at TT, none of which it had seen. Its sign-off found
four M6 spacing misses where a column net's short 0.16 um M6 jog lies 0.032 um
from another wire (the LEF asks 0.072 um beside a wire that wide), which the
router had laid and not reported.

The stage now runs twice. The first round mends with a margin (load pins over
270 ps, clock pins over 70 ps at SS); the second reads the first round's
routed wires, mends at 305 and 78 ps, and routes again, beside a thin
obstruction one minimum spacing off the trunk wire, every net that
``flow/top/clearance.tcl`` finds nearer than 0.072 um to a wide trunk wire. The
second round's route has one session: a stop keeps the first round's
database. The clearance step then reports what is left and strips the
obstructions, which sign-off's routing check would otherwise judge against the
trunk.

Trials on top-route-10's databases (own build folders, 4 threads):

- The clearance check (``CLEARANCE_CHECK_ONLY``) on top-route-10's final
  database found five places, the four of its sign-off routing check, one of
  them from both sides::

      clearance: htree_column_1_out and net31557 on M6 at 385.916 170.944 um
      clearance: htree_column_1_out and net33320 on M6 at 360.428 87.040 um
      clearance: htree_column_2_out and net10413 on M6 at 620.156 170.944 um
      clearance: htree_column_1_out and htree_trunk on M6 at 262.080 129.920 um
      clearance: htree_trunk and htree_column_1_out on M6 at 387.648 129.728 um

- A second round on top-route-10's patch database, with the earlier code that
  allowed three sessions, mended 2 clock nets, resized 9 drivers, split 2
  nets and added hold cells, and routed 64 nets; its first session ran 45
  minutes and stopped on DRT-1231 at the SE pin of an untouched scan flop
  (``u_ingress.gen_entry[0].gen_group[4].value[74]``, no new cell beside it).
  Hence one session only.
- A second round with the one-session route on the same database found the
  five places and routed four nets again beside four obstructions; its
  session stopped on DRT-1231 at the same SE pin in iteration 2, with 11
  violations left, and would have kept the first round's database. The
  obstructions therefore go in at the first round too, whose route may end
  in a route of the whole top that keeps them.
- The first round with the current code on the same database, run up to its
  route: 30 clock nets mended, 247 drivers resized, 58 nets of flops and slice
  pins split at the round's margins, 4 nets to route again beside 4
  obstructions.
- The clearance step on top-route-10's final database reported the five
  places, warned (FLW-0048) and stripped no obstruction.

How far it went
---------------

The flow reports of the stages that ended (figures at SS unless named; the
machine and its build folder were lost with the session, so these lines are
what the session noted from the logs, and the databases are gone):

===================================== ===================
figure (flow report)                  top-route-11
===================================== ===================
setup after route (eco_before)        -24.9 ps
setup after the repair stage          -11.9 ps (total -60.3 ps)
hold after the repair stage           -17.7 ps SS, -18.1 ps FF
tap spread after the repair stage     1.6 ps SS, 6.6 ps FF
hold buffers after the repair stage   8.9% of cell area
===================================== ===================

Patch round 1 mended 27 clock nets, resized 320 drivers, added 122 hold cells,
split 72 nets of flops and slice pins, added 1,540 hold cells on paths from
ports and 176 on paths from slice pins, and routed again 2 nets at 2 clearance
places. Its route ended without DRT-1231 and with no violation. After it,
setup read **-64.0 ps** at SS (total -360.2 ps), from
``u_response.occupied`` through ``slew_patch53710`` (a BUFx4 that the round's
270 ps margin had split onto a net at 273.9 ps) into five clock-gate enables
(``clock_gate_split_823`` to ``827``), hold -2.1 ps at SS and +2.5 ps at FF,
and hold buffers 9.6% of cell area against the limit of 10%.

Patch round 2 mended no clock net, resized 9 drivers and added 8 hold cells,
165 on paths from ports and 13 from slice pins, and found no clearance place;
its route had reached 20% of its first iteration when the session ended. The
build did not finish, and no sign-off run was made on it.

What it taught: a split at the margin costs setup where the net feeds clock-gate
enables. The first round now sizes drivers up to the 270 ps margin but splits a
net only over the 305 ps limit (top-route-12). Why the port hold pass added
1,540 cells, against 88 on top-route-10, was not read before the build folder
was lost.

Top-route-10: three attempts at the decision port's setup, and the top rebuilt with the patch stage's new passes
================================================================================================================

Every run here was made on slice-route-9's views (slice-signoff-9, SIGNOFF
PASS), on the machine of top-route-9, whose build folder survived. The
attempts were judged at placement or after the tree stage and stopped there;
the rebuild at the end ran by ``make top-views top-gds`` at the pinned 8
threads.

The miss
--------

top-route-9's patch stage left setup at -89.8 ps at SS
(``reports/patch_slow_setup.txt``), and sign-off read the same
(top-route-9's sign-off probe)::

    fail setup/func/SS: -0.089816 ns (at least 0),
      u_decision.gen_lane[0].u_lane.read_pointer[0]$_SDFFE_PN1P_/QN to
      u_decision.dec_decision[9]$_DFFE_PP_/D; 36 of 48276 endpoints miss, by 0.7422 ns in all

The path runs from the lane buffer's read pointer through its 6:1 head
multiplexer (about 180 ps), the choice among the zero queue and the two lanes
and the freed-line donor (about 450 ps of logic), and about 300 ps of wire to
the port register at the east edge (``place23455`` to ``_54333_``: 168.1 ps on
one wire). The launch clock was 510.1 ps and the capture 440.0 ps (23.8 ps of
it given back as common path). The next misses were ``fp_valid`` into
``u_free.fp_ready`` (-62.8 ps, through the free pool's count adder) and the
ingress zero detect into the signature stage (-22.7 ps).

Attempt 1: head registers and zero flags (RTL ``3a71ec7``)
----------------------------------------------------------

``ddf_top_fifo`` gained a head register loaded a cycle ahead, used by the two
lane buffers; ``fp_ready`` took ``fp_valid`` as its last select; and each
128-bit line group of an ingress entry kept a zero flag worked out from the
pins as it loaded. The bench passed (zero latency 4, miss latency 11), and
coverage and mutants passed (two survivors, both the ones that the
specification already explains).

At placement with ideal clocks::

    wr_line[463] (input)  u_ingress.gen_entry[1].gen_group[4].gen_zero.zero_q$_DFFE_PP_/D  -68.84
    u_decision.gen_lane[0].u_lane.write_pointer[5]$_SDFFE_PN0P_/QN  u_decision.dec_decision[60]$_DFFE_PP_/D  -64.41

and after the tree stage -145.9 ps at SS from ``wr_line[486]`` into a zero
flag, and -87.3 ps from lane 0's write pointer into ``dec_decision[16]``. The
``wr_line`` pins lie on the north edge, above the north row of slices, from
x 270 to 686 um, so the flags' reductions crossed the slices behind the 410 ps
input budget. The head register only moved the decision path's start to the
buffer's full flag: about 300 ps of it was still wire from the lane buffers,
which the placer set at x 590 to 750 um, to the port register at x 962 to
1021 um. The run was stopped in its global-route stage; the zero flags were
taken out (``4216b7c``).

Attempt 2: a placement region for all of ``u_decision``
-------------------------------------------------------

Every flop of ``u_decision`` and the logic feeding the engine region's flops (``22fed3b``)
(143 port flops, 1,826 more flops, 2,783 logic cells) were put in the engine
region, widened to 100 um (x 922 to 1022 um). Placement with ideal clocks
read -686.4 ps, from lane 1's write pointer into lane 0's head register. The
logic cells lay pressed against the region's west edge (x 922.536 um, spread
over 60 um in y), pulled there by the lane entries' push data, which arrives
from the west merge register at x 420 um; a chain of 20 cells then ran over
wires of 10 to 30 fF. The run was stopped after placement. The head register
and the region were taken out (``711bedf``).

Attempt 3: the lane buffers set down at the east end (placement experiment)
---------------------------------------------------------------------------

In a separate worktree and build folder, outside make's own build, global
placement ran with every ``u_decision`` flop outside the engine region fixed
in a band just west of it (x 862 to 962 um, 1,624 flops in 11 columns,
ordered by lane, bit and entry) and freed for legalization after it. At
placement with ideal clocks::

    worst slack max -220.86
    u_decision.zero_full$_SDFF_PN0_/QN  u_decision.zero_count[3]$_SDFF_PN0_/D  -220.86
    u_decision.gen_lane[0].u_lane.read_pointer[2]$_SDFFE_PN0P_/QN  u_decision.dec_decision[6]$_DFFE_PP_/D  -117.60

The zero queue's count, set down at the east end, now met its push from the
broadcast stage at the middle of the spine, a round trip of about 1,000 um in
one cycle. The decision path was no longer wire (every net under 15 fF) but 22
cells of logic, 880 ps at SS with the placement's RVT cells. Moving the lane
buffers shortens the wire, and the choice itself is then too deep for one
cycle without a change of its structure. That change (the choice made a
cycle ahead, or a register stage before the port register, which would take
the miss latency from 11 to 12 cycles, the specification's limit) was not
made in this session.

Rebuild (flow of ``5411ab6``)
-----------------------------

The top was then built again with top-route-9's RTL but for the ``fp_ready``
late select, with two new passes in the patch stage: the nets of flops and
slice pins whose load pins are over 305 ps are split by a buffer halfway to
the far loads (``3711da1``), and paths launched at a port or a slice pin are
held to 12 ps (``5411ab6``). Placement with ideal clocks read -108.7 ps, from
``dec_ready`` into the port register's multiplexers (top-route-9: -55.4 ps);
after the tree stage, before its repair, -310.5 ps at SS.

The tree stage after its repair read setup -44.9 ps at SS and hold +3.8 ps at
SS and -6.1 ps at FF. The repair stage (``reports/eco_summary.txt``) left
setup -81.4 ps at SS (total -1,374.8 ps) and hold +6.5 ps at SS and -6.7 ps at
FF. The patch stage (flow of ``abef1cf``, whose clock, split and boundary-hold
passes ran here for the first time)::

    [WARNING FLW-0045] H-tree rule on M6: spacing 0.064 um raised to 0.072 um
    [WARNING FLW-0045] H-tree rule on M7: spacing 0.064 um raised to 0.072 um
    patch: 5 clock nets mended
    patch: 36 drivers resized, 33 hold cells inserted
    patch: 9 nets of flops and slice pins split
    patch: hold cells on paths from ports 88, from slice pins 18
    patch: 189 cells added, resized or moved, 327 nets to route again
    [WARNING FLW-0042] detailed route stopped on DRT-1231: the wires of 74201 nets removed, routed again in their guides

Its second route session ended with 0 violations, and final, GDS and views
were written by 09:37 UTC. On the extracted wires (``reports/final_summary.txt``)
and flat:

==================================== =================== ===================
figure                               top-route-9         top-route-10
==================================== =================== ===================
worst setup, SS (flow)               -89.8 ps            -72.4 ps
total negative setup, SS (flow)      -818.3 ps           -1,602.9 ps
worst hold, SS / FF (flow)           +5.6 / +3.6 ps      +10.6 / +3.0 ps
tap spread, SS / FF (flow)           3.5 / 6.5 ps        1.2 / 6.0 ps
core skew both levels, SS / FF       83.0 / 64.4 ps      80.7 / 63.8 ps
hold buffers (share of cell area)    8.0%                7.7% (10,167 cells)
load pins over 320 ps at SS (flow)   10                  6 (worst 352.1 ps)
flat setup, SS                       -89.8 ps            -72.4 ps
flat hold, SS / FF, both modes       -14.0 / -4.3 ps     +5.1 / +0.1 ps
==================================== =================== ===================

The worst setup path is the decision port's again
(``u_decision.gen_lane[0].u_lane.read_pointer[0]`` into ``dec_decision[3]``).
The patch stage mends slews on the repair stage's wires; its fallback route
of the whole top then laid new wires, on which six load pins came out over
320 ps, none of them among those it mended.

A ``make top-picture`` made after this run, with the tree stage's inputs
changed since (``335b2a8`` changed ``flow/top/htree.tcl``), began to build the
top again from its tree stage and overwrote ``6_1_cts.odb`` and the tree
stage's reports before it was stopped; the databases from global route on,
the GDS and the views are this run's. The picture was then made by its script
alone.

Slice-route-15: issue 28's slice RTL through its final stage
============================================================

slice-route-15 is ``make slice-final slice-views`` at 6 threads from the
checkout, default build folder, on the slice RTL of issue 28 (``4d347fd``) with
the ECO stage of ``3a0a6c6``: a make run from 08:28 UTC, stopped in the global
route stage, and a second from about 08:47 UTC (ECO stage) to 09:56 UTC (views),
on the stages that an earlier make run had left in the build cache.

How the build was made
----------------------

- Synthesis, scan, floorplan, placement, scan chains and the tree stage were
  rebuilt from the checkout from 07:04 to 07:14 UTC by that earlier run (they
  ran again once because the flow stamps now hash contents alone). Their reports equal slice-route-14's:
  placement +1.4 ps, tree stage -0.9 ps at SS (total -2.6 ps), hold +3.7 ps at
  FF, register skew 67.7 ps.
- The global route stage started again and read -439.9 ps at SS before its
  repair (``reports/groute_unrepaired_summary.txt``), the same as slice-route-14.
  It was then stopped, and slice-route-14's global-route and route databases,
  made from the same inputs at the same thread count, were kept in its place:
  their stamps were rewritten from their inputs' contents and the files'
  dates moved past them, so that ``make`` went on from the ECO stage. A check
  of the two placements found every cell of the tree stage's database in
  slice-route-14's global-route database, 34,808 of 37,021 at the same place
  and master (the rest sized or moved by the repair, 27 buffers removed). Its
  figures are slice-route-14's: global route repaired -232.3 ps, detailed
  route -61.4 ps (total -15.5 ns), hold -1.6 ps at FF, skew 79.4 ps, no
  violation. A clean build gives this run's figures only if the global route
  and route stages repeat exactly, which they did for every earlier stage.

ECO stage
---------

The ECO stage repaired the routed database on its extracted wires (setup
-5.9 ps at SS at the end of the repair), removed every signal wire and routed
the block afresh, globally and in detail. The detailed route left the same two
M4 violations as slice-route-14 on ``u_verify.buffer_low[224]`` at its pin on
``u_verify.u_buffer_low``. The new step of ``3a0a6c6`` removed that one net's
wires and routed it again in its guides in a session of its own: no violation
left (``logs/6_3_eco_routed_route_1.log``). The same reroute had been tried
first on slice-route-14's violations database (594 s at 6 threads, no
violation).

================================ ========== ============ =========== =========
stage (flow reports)             setup SS   setup TNS    hold        skew SS
================================ ========== ============ =========== =========
ECO stage, before repair         -61.4 ps   -15.5 ns     +19.8 SS    n/a
ECO stage, routed again          -67.4 ps   -14.0 ns     +6.3 FF     65.4 ps
ECO stage, after flavour swaps   -63.7 ps   -4.2 ns      +6.3 FF     65.4 ps
patch stage                      -63.3 ps   -4.1 ns      +6.5 FF     65.5 ps
================================ ========== ============ =========== =========

The final stage, GDS and the views (one corner a session) followed; the
views' clock-tree paths matched the sinks' arrivals at every corner. The final
database has 36,122 cells without taps, filler and macros, 11.3% of them SLVT,
and hold buffers take 4.6% of the cell area.

A sign-off probe on copies of the final database, GDS and netlist
(``signoff run --only slack,electrical -j 1`` with the slice's configuration
pointed at the copies in ``build/slice-route-15``) read::

    PASS  electrical   19 of 19 items passed, 518 s
    FAIL  slack        35 of 36 items passed, 518 s
            fail setup/func/SS: -0.063307 ns (at least 0), op_valid$_SDFF_PN0_/QN to
              duplicate_lpa[23]$_DFFE_PP_/D; 237 of 19358 endpoints miss, by 4.009 ns in all
    figures: period_ns=0.909 setup_slack_ns=-0.063307 hold_slack_ns=0.006481

The clock nets that slice-signoff-13 found over the 64 fF limit are under it
now (the tree stage of ``685152c``).

Where setup misses
------------------

A timing session on the ECO database with its extraction
(``find_timing_paths``, one path an endpoint, SS) listed 255 endpoints below
zero. Grouped by start and end:

========================================================== ========== ========
from, to                                                   endpoints  worst
========================================================== ========== ========
``op_valid`` to the staging register (lpa, pointer, tag)   72         -63.7 ps
``vs_valid`` to the enables of the response gate's copies  17         -45.3 ps
``op_valid`` to the table macros' enable                   2          -34.3 ps
``u_table.compare_forward`` to the freed-line queue        129        -23.0 ps
``u_table.compare_forward`` to ``freed_count``, tracker    14         -16.9 ps
others (``stage_equal`` to the outcome queue, ``dq_ppa``)  21         -7.9 ps
========================================================== ========== ========

Three causes show in the paths. ``op_valid`` reaches the resource checks
through five buffers (about 200 ps from its clock pin to the first gate of the
checks), and the staged outcome's finish then loads about 90 flops through
three more. The freed-line queue's push, late behind the compare stage's
count, selects every entry's data. And the ECO stage's fresh route of every
net took the paths it had repaired to -5.9 ps back to -67.4 ps; the enable of
``clock_gate_split_167`` came out behind a BUFx4f with 17 loads and 221 ps of
slew at its pins. The launching flops of the two worst groups are clocked 49
to 51 ps after the capturing ones.

What followed: the issue checks read the stages' uses from flops of their own
and the staged outcome's finish from a giveback's own checks, proved equal to
the logic they replace (``2883eb7``, ``formal/issue.sby``); the freed-line
queue's entries are clock gated, so that the push selects no entry's data
(``2883eb7``); and the ECO stage routes only the changed nets again globally
and every net in detail in its guides (``d5cf0a3``). slice-route-16 runs them.

top-route-14 was started on this run's views, GDS and scan report, copied to
``build/slice-route-15`` (``make top-views top-gds`` with ``SLICE_VIEWS``,
``TOP_SLICE_GDS`` and ``TOP_SLICE_SCAN`` set there), to time the top's RTL
while the slice is built again.

Slice-route-12 and slice-signoff-13: the slice of issue 23's RTL
================================================================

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

The make run went on after that session and finished its final stage and GDS
at 18:51 UTC. Its views stage stopped on the project's own check that the
views' clock-tree path equals the registers' arrival: the slow view's
max_clock_tree_path was 251.7 ps against 240.5 ps, because the latest sinks
are now two memory clock pins (``u_verify.u_buffer_low`` 51.8 ps after the
register mean at SS). The check now compares the view with every sink,
registers and memory clock pins, and passes at all three corners (slow 144.7
to 251.7 ps).

=========================== ============ ============
stage (flow reports)         setup SS     hold FF
=========================== ============ ============
route, after its repair      -46.4 ps     -34.8 ps
ECO stage, before repair     -49.2 ps     -21.1 ps
final (patch stage)          -6.2 ps      +4.7 ps
=========================== ============ ============

The route and the ECO stage's route ended with no violation.

slice-signoff-13
----------------

``signoff run signoff/ddf_slice.toml -j 5 --record`` on the final database
(19:40 to 20:05 UTC) read 22 checks passed, two failed and four open::

    FAIL  electrical   13 of 19 items passed
            fail capacitance/func/FF: 3 pins over; worst clkbuf_3_5_0_core_clk_regs/Y 86.97 fF (at most 64),
              clkbuf_2_0__f_core_clk/Y 68.85 fF (at most 64)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.006247 ns (at least 0), u_table.compare_forward[0]$_DFF_P_/QN to
              freed_valid_q$_SDFF_PN0_/D; 17 of 17708 endpoints miss, by 0.03685 ns in all
    OPEN  bench, coverage, mutants, gatesim (test=repeated only)

Hold (+4.7 ps at FF), DRC, LVS, routing, IR drop, power (45.7 mW at TT),
equivalence and crossings passed. Gate simulation failed only
``test=repeated``, at both netlists; ``test=workload`` passed from its three
random starts and the all-ones start. The capacitance misses are branch nets
of the clock tree, each driving BUFx16f leaf buffers of 12 to 20 registers,
left so by the tree stage (91.9 fF at its report) and never repaired after
it, since the repairs leave the tree alone.

Patch-stage trials
------------------

Four variants of the patch stage were run on the slew stage's database, each
judged by the flow's report after the stage's own route. The first three also
sized up the cells of setup paths to a 3 ps target before the hold pass. None was kept, and
the stage is as it was for slice-signoff-13.

=============================================================== =========== ===========
variant                                                         setup SS    cap (fF)
=============================================================== =========== ===========
second buffer of the same master on each branch, half the loads  -33.7 ps    met
as above, both buffers sized to the loads' former arrival        -77.9 ps    met
leaf buffers of those branches BUFx16f to BUFx12                 -113.2 ps   61.9 to 62.7
cells of setup paths sized up to an 8 ps target                  -66.5 ps    not mended
=============================================================== =========== ===========

Every variant moved the capture clock of the decision queue and of the
``dq_*`` port registers, or rerouted nets of the compare path, which has no
slack: in the last one, sizing read +0.3 ps on the old wires, and the 36 nets
routed again gave -66.5 ps. The compare path runs from
``u_table.compare_forward`` through about 20 cells and 300 ps of wire into
``u_output.u_decisions`` and ``dq_ppa``. Both misses need the tree stage and
the placement of that path mended in a new run, not a patch.

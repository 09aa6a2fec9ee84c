Slice-signoff-7: the slice built clean by make, and its sign-off run (fail)
==========================================================================

slice-route-7 is the slice built from an empty build folder by
``make slice-final slice-views`` at the pinned 6 threads (15:48 to 17:05 UTC,
on a new machine whose build cache was empty), on the tree of commit
``b3283be`` (slice RTL and flow as at ``5a35a88``, the commit of
slice-signoff-6). Unlike slice-signoff-6, whose stages had been run at
different thread counts and whose stamps were written by hand, every stage ran
from make in order.

The sign-off run: ``signoff run signoff/ddf_slice.toml -j 4 --record`` on that
build, beside the top's run (24 minutes).

Result
------

From the run's output::

    FAIL  electrical   17 of 19 items passed, 532 s
            fail slew/func/SS: 3 pins over; worst _21889_/A 0.3256 ns (at most 0.32), _20845_/A2 0.3245 ns (at most 0.32)
            fail slew/shift/SS: 3 pins over; worst _21889_/A 0.3256 ns (at most 0.32), _20845_/A2 0.3245 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed, 534 s
            fail hold/func/FF: -0.005337 ns (at least 0), u_pointers.storage[90]$_DFFE_PP_/QN to u_pointers.storage[46]$_DFFE_PP_/SI; 1 of 16880 endpoints miss, by 0.005337 ns in all
            fail hold/shift/FF: -0.005337 ns (at least 0), u_pointers.storage[90]$_DFFE_PP_/QN to u_pointers.storage[46]$_DFFE_PP_/SI; 1 of 17312 endpoints miss, by 0.005337 ns in all
    SIGNOFF FAIL ddf_slice (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items that passed, from its ``report.json``: setup +2.2 ps at SS
(``u_table.read_gate[0].value[16]`` into ``u_output.u_freed.storage[23]``),
IR drop 0.276% VDD and 0.242% VSS against 1.0%, clock-pin slew 56.4 ps at TT
against 60 ps, and LVS, DRC, routing, equivalence, gate-level simulation and
the mutants.

=========================== ===================== =====================
figure                      slice-signoff-6       slice-signoff-7
=========================== ===================== =====================
setup, SS                   +11.8 ps              +2.2 ps
hold, FF                    +3.0 ps               -5.3 ps
worst slew, SS              310.5 ps              325.6 ps (3 over)
IR drop VDD / VSS           0.27 / 0.24%          0.28 / 0.24%
cell area                   5,160.4 um2           5,158.4 um2
verdict                     SIGNOFF PASS          SIGNOFF FAIL
=========================== ===================== =====================

The flow's own final report agreed with both misses before the run
(``reports/final_summary.txt``: hold -5.3 ps at FF).

Causes
------

* Hold: the scan input of ``u_pointers.storage[46]`` is fed straight from the
  output of its neighbour ``storage[90]`` over 9.1 ps of wire, and the two
  flops' clocks arrive 61 ps apart at FF (117.0 and 178.3 ps; 10.9 ps of
  common path credit). The ECO stage repairs hold on wires estimated from
  placement before it routes the whole slice afresh; this path came out
  shorter than estimated. The flavour stage after it changes only flavours and
  cannot add a delay cell.
* Slews: three load pins behind ``place3916`` (BUFx2) and ``wire10296``
  (BUFx3), already at the fastest flavour, so the flavour stage had nothing
  left to give them.

The slice's internal clock spread (69.5 ps at SS, 52.5 ps at FF across its
7,812 registers) is what leaves neighbouring scan flops this far apart, and it
is also most of the core skew over both levels (see ``ddf_top:clocks``).

What it decided
---------------

A stage after the flavour stage, ``6_3_patch`` (commit ``bede53e``), mends
what is left on the routed, extracted wires with a few cells and routes only
their nets again. Tried on a copy of this build's database by running the
stage's script outside make (about 40 minutes at 3 threads)::

    patch: _20845_/A2 324.5 ps -> 292.2 ps, driver place3916 BUFx2_ASAP7_75t_SL -> BUFx3_ASAP7_75t_SL
    patch: _21889_/A 325.6 ps -> 289.4 ps, driver wire10296 BUFx5_ASAP7_75t_SL -> BUFx6f_ASAP7_75t_SL
    patch: hold u_pointers.storage[46]$_DFFE_PP_/SI -5.3 ps -> 5.3 ps, hold_patch_1 HB1xp67_ASAP7_75t_R
    patch: 9 drivers resized, 3 hold cells inserted
    patch: 8 cells added, resized or moved, 16 nets to route again
    [WARNING FLW-0019] DRT-1231 on u_tracker.entry\[5\].pointer\[17\]$_DFF_P_/SE: net7096 routed again
    [INFO DRT-0199]   Number of violations = 0.

(9 resizes of 5 drivers: one driver with several pins over was sized up
step by step.) Its report (``reports/patch_summary.txt``) then read setup
+4.4 ps at SS and hold +4.7 ps at FF, with no pin over the Liberty limits.
The stage has not yet run inside make on a clean build, and no sign-off run
has judged it.

The figures of this run that ``--record`` wrote into ``runs/signoff.csv``
were not committed: the table there stays at slice-signoff-6 until a passing
run replaces it.

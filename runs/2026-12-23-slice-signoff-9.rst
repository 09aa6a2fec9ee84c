Slice-route-9 and slice-signoff-9: the landed slice flow built clean (SIGNOFF PASS)
===================================================================================

slice-route-9 is the slice built by ``make slice-final slice-views`` at the
pinned 6 threads from an empty build folder on a new machine (21:46 UTC to
23:24 UTC), on the landed flow of commit ``d17a148`` up to its flavour stage
and with the patch stage of commit ``a45f053``. The first patch stage of this
build, on ``d17a148``'s flow, was stopped by hand in its detailed route
once its log showed two load pins that it could not mend (below); the stage
was then run again by make with the split added.

Stage by stage
--------------

From each stage's ``reports/*_summary.txt`` (the flow's own timing; from the
repair stage on, on extracted wires):

========================= ============ ============ ============ ============
stage                     setup SS     hold SS      hold FF      register skew SS
========================= ============ ============ ============ ============
placement (ideal clocks)  -1.7 ps      n/a          n/a          n/a
clock tree                -5.0 ps      +3.4 ps      +1.3 ps      45.8 ps
global route              -104.2 ps    +13.8 ps     -4.7 ps      84.3 ps
routed, before repair     -26.6 ps     +20.6 ps     -7.2 ps      52.0 ps
repair stage, routed      -27.8 ps     +18.4 ps     +9.5 ps      69.1 ps
flavour stage             +11.1 ps     +5.0 ps      -0.4 ps      69.1 ps
patch stage               +11.0 ps     +8.2 ps      +4.0 ps      69.2 ps
========================= ============ ============ ============ ============

The repair stage's last summary (``reports/eco_summary.txt``, written after
its flavour swaps in the same session) reads -1,024.8 ps; the flavour stage,
which reads the same database and its extraction afresh, reads +11.1 ps. That
summary is not a figure to judge, and why the session's own timing went
wrong after the swaps was not looked into.

The flavour stage left two pins over its 300 ps threshold
(``logs/6_3_slew.log``)::

    slew: _21889_/A 412.7 ps, its driver wire10222 (BUFx3_ASAP7_75t_SL) has no faster flavour
    slew: _21663_/A still 412.9 ps
    slew: 2 load pins over 300 ps left

The net ``net10222``: a BUFx3 at (157.5, 50.8) um drives four NOR2 inputs at
y = 67 um, two beside it and two 58 to 66 um to the west, over 38.2 fF of
routed wire (a probe of ``6_3_slew.odb`` with its extraction). Every larger
buffer left the far pins over 400 ps, since the wire's resistance makes their
slew. The patch stage now splits such a net with a buffer halfway between the
driver and the far loads (commit ``a45f053``); from ``logs/6_3_patch.log``::

    patch: _21663_/A 412.9 ps, no larger BUFx3_ASAP7_75t_SL mends it
    patch: net10222 split, slew_patch10578 BUFx4_ASAP7_75t_SL at 126.8 58.7 um drives 2 loads: _21889_/A _21663_/A
    patch: hold response_line_q[255]$_DFF_P_/D -0.4 ps -> 4.3 ps, hold_patch10579 HB1xp67_ASAP7_75t_R
    ...
    patch: 1 drivers resized, 17 hold cells inserted
    patch: 18 cells added, resized or moved, 36 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

The count '1 drivers resized' is the split: the message counts resizes and
splits together. No DRT-1231 stop occurred in any stage.

Sign-off
--------

``signoff run signoff/ddf_slice.toml -j 4 --record`` (31 minutes, beside the
top's placement and a DRC probe), on the tree of commit ``415e126``, whose
slice flow is that of ``a45f053``. Its figures are now in
``runs/signoff.csv``. From its output and ``report.json``::

    PASS  electrical   19 of 19 items passed
    electrical slew/func/SS | 0 pins over; worst _20916_/B1 0.2986 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    slack setup/func/SS | 0.011037 ns (at least 0), u_table.forward_gate[1].value[22]$_DFF_P_/QN to dq_ppa[5]$_DFF_P_/D
    slack hold/func/FF | 0.007528 ns (at least 0), op_lpa[22] to lpa_q[22]$_DFF_P_/D
    slack hold/func/SS | 0.008309 ns (at least 0), vs_line[315] to response_line_q[315]$_DFF_P_/D
    ir drop/VDD | 0.27186 % (at most 1); drop/VSS | 0.238 % (at most 1)
    clocks slew/func/TT | 54.438 ps (at most 60), u_pointers.storage[77]$_DFFE_PP_/CLK; 0 of 7812 pins over
    PASS  drc 3 of 3, lvs 7 of 7, routing 6 of 6, mutants 2 of 2, gatesim 24 of 24, bench 15 of 15
    SIGNOFF PASS ddf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================== ===================== ===================== =====================
figure                      slice-signoff-7       slice-signoff-8       slice-signoff-9
=========================== ===================== ===================== =====================
built by                    make, clean           make, clean           make, clean
flow                        ``b3283be``           ``bede53e``           ``a45f053``
setup, SS                   +2.2 ps               +4.4 ps               +11.0 ps
hold, FF                    -5.3 ps               +6.5 ps               +7.5 ps
worst slew, SS              325.6 ps              299.4 ps              298.6 ps
IR drop VDD / VSS           0.28 / 0.24%          0.28 / 0.24%          0.27 / 0.24%
verdict                     SIGNOFF FAIL          SIGNOFF PASS          SIGNOFF PASS
=========================== ===================== ===================== =====================

What it decided
---------------

* The landed slice flow, built clean, passes sign-off; its views are the ones
  that top-route-9 reads.
* A load pin whose slew the wire makes is now mended by a split, not left.
* Hold at FF has 7.5 ps; flat timing can read a block's hold a few ps worse
  than the block alone, which only a flat run with the top can show.

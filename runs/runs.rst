Runs
====

One row per run that decided something. Setup and hold are the worst slack at
the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the typical-only
SRAM views, and the customer's uncertainty. Before the clock tree the clocks
are ideal, so hold is not judged there. Area is the placed standard-cell area
without taps, fill and macros. Every figure rests on the typical-only fakeram
views and is an estimate until a routed sign-off run.

============================== ====== ============== ========= ========== ========== ======== ===== ============ ====================================
run                            level  stage reached  WNS (ps)  TNS (ps)   hold (ps)  overflow  DRC   area (um2)   record
============================== ====== ============== ========= ========== ========== ======== ===== ============ ====================================
synth-depth                    slice  synthesis      n/a       n/a        n/a        n/a      n/a   9,530 (d22)  2026-12-21-synthesis-depth.rst
slice-place-d32                slice  placement      -2.6      -52.1      ideal      0 (1)    n/a   11,298 (2)   2026-12-21-slice-place.rst
slice-place-d22                slice  placement      -2.6      -5.8       ideal      n/a      n/a   10,564 (2)   2026-12-21-slice-place.rst
slice-place-d22-credits        slice  placement      -4.5      -4.5       ideal      n/a      n/a   10,574 (2)   2026-12-21-slice-place.rst
slice-route-1                  slice  detailed route -286.4    -320,712   -90.1 FF   0        0 (3) 5,544 (4)    2026-12-21-slice-route-1.rst
top-groute-1                   top    global route   -341.5    -104,900   not run    0        n/a   n/a          2026-12-21-top-groute.rst
top-place-2                    top    placement      -0.58     -0.58      ideal      n/a      n/a   n/a          2026-12-21-top-groute-2.rst
top-groute-2                   top    global route   -104.1    -4,244     not run    0        n/a   n/a          2026-12-21-top-groute-2.rst
slice-route-2                  slice  detailed route -3.0      -6.9       -1.7 FF    0        1 (3) 5,313 (4)    2026-12-21-slice-route-2.rst
slice-signoff-1                slice  ECO, sign-off  -5.5      -5.5       +0.9       0        fail  5,318 (4)    2026-12-21-slice-signoff-1.rst
slice-signoff-2                slice  ECO, sign-off  -5.5      -5.5       +0.9       0        0     5,318 (4)    2026-12-21-slice-signoff-2.rst
top-cts-2                      top    clock tree     -581.8    -34,500    -114.0 SS  n/a      n/a   n/a          2026-12-21-top-cts.rst
top-route-1                    top    detailed route -302.9    -8,858     -67.5 FF   0        2,382 12,768 (4)   2026-12-21-top-route-1.rst
slice-signoff-3                slice  ECO, sign-off  +10.8     0          +4.2 FF    0        0     5,349 (4)    2026-12-21-slice-signoff-3.rst
top-signoff-1                  top    sign-off       -280.4    -8,904     -69.3 FF   0        1,254 12,768 (4)   2026-12-21-top-signoff-1.rst
top-route-2                    top    detailed route -156.6    -3,770     -7.9 FF    0        3     13,126 (4)   2026-12-21-top-route-2.rst
rtl-events-decision            top    synthesis      n/a       n/a        n/a        n/a      n/a   n/a          2026-12-22-rtl-events-decision.rst
slice-route-3                  slice  ECO            +11.4     0          +0.4 FF    0        0     5,215 (4)    2026-12-22-slice-route-3.rst
slice-signoff-4                slice  sign-off       +11.4     0          +0.4 FF    0        0     5,215 (4)    2026-12-22-slice-signoff-4.rst
top-route-3                    top    ECO            -107.9    -9,018     -11.2 FF   0        0     12,608 (4)   2026-12-22-top-route-3.rst
slice-route-4                  slice  global route   -98.6     -101,106   not read   0        n/a   not read     2026-12-22-slice-route-4.rst
top-p4                         top    placement      -13.8     -107       n/a        n/a      n/a   not read     2026-12-22-top-p4.rst
slice-signoff-5                slice  sign-off       +11.8     0          -1.8 FF    0        0     5,143 (4)    2026-12-23-slice-signoff-5.rst
slice-route-6                  slice  ECO            +11.8     0          +0.2 FF    0        n/a   not read     2026-12-23-slice-route-6.rst
top-route-4                    top    detailed route -80.4     -8,163     -48.0 FF   0        0     12,471 (4)   2026-12-23-top-route-4.rst
slice-signoff-6                slice  sign-off       +11.8     0          +3.0 FF    0        0     5,160 (4)    2026-12-23-slice-signoff-6.rst
top-route-4-phys               top    LVS, IR (5)    n/a       n/a        n/a        n/a      n/r   n/a          2026-12-23-top-route-4-phys.rst
top-route-5                    top    detailed route -70.9     -8,485     -38.9 FF   0        0     12,771 (4)   2026-12-23-top-route-5.rst
top-route-6                    top    global route   -114.7    -9,255     -19.6 FF   0        n/a   not read     2026-12-23-top-route-5.rst
top-route-7a                   top    placement      -171.6    -2,963.6   ideal      n/a      n/a   not read     2026-12-23-top-route-7a.rst
top-route-6-phys               top    LVS, DRC (5)   n/a       n/a        n/a        n/a      n/r   n/a          2026-12-23-top-route-6-phys.rst
top-route-7                    top    detailed route -87.0     not read   -35.5 FF   0        0 (3) not read     2026-12-23-top-route-7.rst
slice-signoff-7                slice  sign-off       +2.2      0          -5.3 FF    0        0     5,158 (4)    2026-12-23-slice-signoff-7.rst
top-route-8                    top    detailed route -88.7     -1,774.9   -34.2 FF   0        0 (3) 12,668 (4)   2026-12-23-top-route-8.rst
slice-signoff-8                slice  sign-off       +4.4      0          +6.5 FF    0        0     5,159 (4)    2026-12-23-slice-signoff-8.rst
top-route-8-phys               top    LVS (5)        n/a       n/a        n/a        n/a      n/r   n/a          2026-12-23-top-route-8.rst
slice-signoff-9                slice  sign-off       +11.0     0          +7.5 FF    0        0     5,162 (4)    2026-12-23-slice-signoff-9.rst
top-route-9                    top    detailed route -74.2     -3,587.5   -18.9 FF   0        0 (3) 12,731 (4)   2026-12-24-top-route-9.rst
top-route-9-probe              top    sign-off (5)   -89.8     -742.2     -4.6 SS    0        pass  13,377 (4)   2026-12-24-top-route-9.rst
top-route-10a                  top    clock tree     -145.9    -2,567.3   -22.5 FF   n/a      n/a   not read     2026-12-24-top-route-10.rst
top-route-10b                  top    placement      -686.4    not read   ideal      n/a      n/a   not read     2026-12-24-top-route-10.rst
top-route-10c                  top    placement      -220.9    -26,926.6  ideal      n/a      n/a   not read     2026-12-24-top-route-10.rst
top-route-10                   top    final          -72.4     -1,602.9   +3.0 FF    0        0 (3) 13,319 (4)   2026-12-24-top-route-10.rst
top-route-11                   top    patch, round 1 -64.0     -360.2     -2.1 SS    0        0 (3) not read     2026-12-24-top-route-11.rst
slice-signoff-11               slice  sign-off       +11.0     0          +7.5 FF    0        0     5,162 (4)    2026-12-24-slice-signoff-11.rst
top-route-12                   top    detailed route -24.9     -166.7     -21.9 FF   0        0 (3) not read     2026-12-24-top-route-12.rst
slice-route-11                 slice  ECO route      -37.5     -330.3     -5.4 FF    1 (6)    n/a   not read     2026-12-25-slice-route-11.rst
rtl-issue23                    both   bench          n/a       n/a        n/a        n/a      n/a   n/a          2026-12-25-rtl-issue23.rst
rtl-issue23-repeated           both   bench          n/a       n/a        n/a        n/a      n/a   n/a          2026-12-25-rtl-issue23-repeated.rst
slice-route-12                 slice  final          -6.2      -36.9      +4.7 FF    0        0 (3) not read     2026-12-25-slice-route-12.rst
slice-signoff-13               slice  sign-off       -6.2      -36.9      +4.7 FF    0        0     5,625 (4)    2026-12-25-slice-route-12.rst
rtl-issue23-decision-path      top    bench          n/a       n/a        n/a        n/a      n/a   n/a          2026-12-25-rtl-issue23-decision-path.rst
top-route-13                   top    final          -68.2     -837.7     +4.1 FF    0        0 (3) 13,986 (4)   2026-12-25-top-route-13.rst
rtl-issue28                    both   bench          n/a       n/a        n/a        n/a      n/a   n/a          2026-12-26-rtl-issue28.rst
top-place-probe-14             top    placement      -69.4     -3,834.8   ideal      n/a      n/a   not read     2026-12-26-rtl-issue28.rst
slice-route-14                 slice  ECO (stopped)  -61.4     -15,533.8  -1.6 FF    0        2 (3) not read     2026-12-26-rtl-issue28.rst
slice-route-15                 slice  final          -63.3     -4,127.2   +6.5 FF    0        0 (3) not read     2026-12-26-slice-route-15.rst
slice-signoff-15               slice  probe (7)      -63.3     -4,009     +6.5 FF    n/a      n/a   not read     2026-12-26-slice-route-15.rst
slice-route-16                 slice  final          +2.4      0          +7.0 FF    0        0 (3) not read     2026-12-26-slice-route-16.rst
slice-signoff-16               slice  sign-off       +2.4      0          +7.0 FF    0        0     6,097 (4)    2026-12-26-slice-route-16.rst
slice-route-17                 slice  final          +3.0      0          +7.0 FF    0        0 (3) not read     2026-12-26-slice-route-16.rst
slice-signoff-17               slice  sign-off       +3.0      0          +7.0 FF    0        0     6,098 (4)    2026-12-26-slice-route-16.rst
top-route-14                   top    final          -9.4      -47.3      +4.0 FF    0        0 (3) 13,643 (4)   2026-12-26-top-route-14.rst
============================== ====== ============== ========= ========== ========== ======== ===== ============ ====================================

(1) A global route made by hand on that placement, outside the flow.
(2) OpenROAD's design area, which counts the standard cells only.
(3) The router's own check after detailed route; the kit's DRC deck was not run.
(4) Standard cells without taps, fill and macros.
(5) Checks of a routed database taken through final and GDS by hand, with ``signoff run --only``.
(6) Tracks over in the gcell with the most, at the global route that stopped the run.
(7) ``signoff run --only slack,electrical`` on a copy of the run's final database.

The function runs are recorded by the sign-off command's own reports under
``build/signoff``; their verdicts are in the README's targets table.

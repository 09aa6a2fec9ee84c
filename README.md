# Nairn-DDF write deduplication and zero-line filter

`ddf_top` is the write deduplication and zero-line filter of a CXL memory
expander, in ASAP7 at 1.1 GHz (`core_clk`, 909 ps). It takes one 64-byte write
per cycle from the transaction layer and answers each with a decision for the
line-translation engine: the line is zero, a duplicate of an existing physical
line, or unique and placed at a newly allocated pointer. A 35-bit signature
selects one of eight slices and a set in that slice's four-way table of
reference-counted entries, and a suspected duplicate is confirmed by a verify
read of the candidate line before it is reported. Every write releases the line
that its logical address held before, and a line whose count reaches zero is
returned to the engine.

The design has two levels: the top `ddf_top` with the shared logic in a spine,
and the hardened slice `ddf_slice`, placed eight times in two rows, the south
row mirrored. The behaviour at the ports is in
[doc/interface.rst](doc/interface.rst), the plan with its floorplan, clocking
and budgets in [doc/specification.rst](doc/specification.rst).

![top level after detailed route: slice M5 in grey, M6 in blue, M7 in red](doc/images/top_final.png)

## Status

The design is not signed off. Both levels have been through a full `signoff
run` on a routed database with its GDS. The slice's last full run
(slice-signoff-3) passed every check but slew, which is open on 13 pins (worst
430.1 ps against 320 ps). The top's full run (top-signoff-1, on the first
routed top) failed eleven checks, and the RTL and flow changes that it called
for were carried through a second routed top (top-route-2) on the frozen RTL.
There, the top's own registers arrive within 479.7 to 556.1 ps at SS, but read
flat the slices' registers arrive at 592.0 to 649.7 ps, because the top's tree
was balanced against the slice view's clock-tree path (188 to 252 ps), which is
shorter than the slice's routed tree (287 to 328 ps). So core skew (170.0 ps)
and insertion delay (649.7 ps) miss at SS flat. Setup misses by 328.6 ps flat,
on event pulses from the east slices to the counters at the west end, and by
156.6 ps in the top's own extraction, because the post-route repair stage
stopped in its detailed route. Hold misses by 12.9 ps at FF flat. Every timing figure
rests on the typical-only fakeram views with a 10% derate and is an estimate.
What is open stands in `signoff/pending`, each row with its figure and run.

RTL freeze: the RTL is frozen at commit `e1aad85` (top) and `90f8c53`
(slice), with the outlines below. The last change took every clock-gate enable
at the top from flops (the top's sign-off on top-route-1 missed setup by
-280.4 ps at SS from `wr_valid` into a gate enable) and made the decision and
verify-request ports two-entry queues, so that `dec_ready` reaches four flops
and `vreq_ready` three. Any later RTL change needs a reason from a
report, a review or a failing test, given in its commit.

The tracker depth is 22, the depth that comes nearest the plan's 22,000 cells
per slice at the first synthesis (21,972 cells; see
[runs/2026-12-21-synthesis-depth.rst](runs/2026-12-21-synthesis-depth.rst)).
The outlines follow from it: the slice is 247.968 x 79.920 um and the die
1032.480 x 258.120 um (4:1), with plain channels of 8.064 um between slices.
The top synthesizes to 40,556 cells on the frozen RTL, besides the eight
slices, over the plan's 16,000 and the locked planned size of 32,000 but within
the 1.5 times that the size check allows (size passes on top-route-2); the
per-column register copies that the long buses needed account for most of the
growth.

## Targets

Flow runs are named as in [runs/runs.rst](runs/runs.rst). The slice's figures
are from its full sign-off run slice-signoff-3 (RTL `90f8c53`, flow `93f1d6a`).
The top's are from top-route-2 (frozen RTL `e1aad85`, flow `67373a7`) in the
flow's own extraction, and flat figures from `scripts/flat_timing.py` and
`scripts/clock_check.py` on top-route-2 with the slice of slice-signoff-3.
Function figures are from the sign-off command's bench on the frozen RTL.

| target | specification's limit | measured | run |
| --- | --- | --- | --- |
| setup, `func`, SS | met at 909 ps | slice +10.8 ps; top -156.6 ps in its flow; flat -328.6 ps (slice 6 event pulses into the west-end counters, 20 endpoints) | slice-signoff-3, top-route-2 |
| setup, `shift`, SS | met at 10 ns | slice met; flat +4,017.8 ps | slice-signoff-3, top-route-2 |
| hold, SS and FF | met | slice +4.2 ps at FF; top -2.2 ps SS, -7.9 ps FF in its flow; flat -9.1 ps SS, -12.9 ps FF | slice-signoff-3, top-route-2 |
| arrival spread across the eight taps | 15 ps | 16.5 ps SS, 12.2 ps FF flat | top-route-2 |
| core skew | 100 ps | 170.0 ps SS, 103.0 ps FF flat (top flops 479.7 to 556.1 ps, slice flops 592.0 to 649.7 ps at SS); 80.2 ps SS in the top's flow, which takes the slices' insertion from their Liberty view | top-route-2 |
| insertion delay, root to any flop | 600 ps | 649.7 ps SS, 399.1 ps FF flat | top-route-2 |
| hold buffers | under 10% of cell area | slice 6.5%, top 7.9%, both levels 6.8% | `scripts/layout_check.py` on slice-signoff-3, top-route-2 |
| SLVT cells | at most 28% | slice 7.4%, top 0%, both levels 5.8% | `scripts/layout_check.py` |
| plain channels between slices | 12 um | 8.064 um, all six | `scripts/layout_check.py` |
| static IR drop per rail | 3% (top 2.0%, slice 1.0%) | slice 0.40%; top 5.00% on the first grid (top-signoff-1), 1.11% VDD on the grid of top-route-2 (the sign-off's VDD analysis; VSS not finished at the time of writing) | slice-signoff-3, top-signoff-1, top-p2 |
| power on the workload, TT | none | slice 44.7 mW, filter 387.1 mW | slice-signoff-3, top-signoff-1 |
| ingress to decision, zero and miss | 12 cycles | zero 4, miss 11 | bench `test=latency` |
| count forward, one set | one cycle | one cycle (back-to-back operations on one set issue on consecutive cycles) | bench `test=same_set`, table-pipeline model |
| throughput, 50/30/20 mix, 180-cycle verify | 1000 writes per 1000 cycles | 1000 at depth 22 | bench `test=workload` |
| throughput at depths 16 and 40 | 1000 writes per 1000 cycles | 1000 at 16 and at 40 | `scripts/depth_sweep.py` on the frozen RTL |
| coverage | 90% of lines and branches | top 100% and 99.7%; slice 99.2% and 98.7% | `signoff --only coverage` on the frozen RTL |
| scan shift | every chain shifts | slice: four chains pass; top: twelve chains pass, every flop inside the slices checked | `scripts/scan_shift.py` on slice-signoff-3 and top-route-2 |
| slice utilization | 53% | 53.7% at placement | `scripts/layout_check.py utilization` |
| outline | 4:1 | 1032.48 x 258.12 um | top-route-2 |
| spine wiring at the busiest cut | fits M4 and M6 | no overflow at global route (M4 39.6%, M6 17.6%) | top-route-2 |

## Building

| command | what it does |
| --- | --- |
| `make` or `make views` | both levels from RTL to GDS, and their hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | `make views`, then `scripts/signoff_all.sh`: `signoff run` on the slice and then the top, and the project's own checks below |
| `make test` | the checks that CI runs (see Tests) |
| `make slice-place` / `make slice-final` / `make slice-views` | slice: synthesis to placement; chains, tree, routes, ECO, GDS; views |
| `make top-place` / `make top-final` / `make top-views` | top: synthesis against the slice's black box to placement; chains, H-tree, routes, GDS; views |
| `make model` | the two Murphi models (outside CI; needs Debian's `rumur`) |

Every stage saves its database under `build/LEVEL/` and reruns only when the
content of its inputs changes. The top's layout stages read the slice's routed
views, so the slice is built first. The pictures in `doc/images/` are written
from the flow's reports by `klayout -zz -r scripts/doc_pictures.py`. Tools: the
installed `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, yosys with read_slang, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, as installed on the machine, plus pytest from
PyPI, which `.ci/run` installs.

## Tests

The test command is `make test`, which runs `scripts/ci_checks.sh`:

- the reference model's tests (`python3 -m pytest model`);
- `signoff run --only lock,design,bench,coverage,mutants` on `ddf_slice` and
  `ddf_top` (the slice is tested where it stands, through the top's testbench);
- the four-state reset check (`scripts/reset_xcheck.sh`, Icarus), and the same
  check on a copy of the RTL with one control register left without reset,
  which must fail (`tests/faults/unreset_register.py`);
- the slice flow through global placement, which fails on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an
  unconnected supply;
- `signoff run --early` on the placed slice and on the synthesized top;
- `scripts/check_targets.py`, which holds the placed slice and the flow's
  settings to the floorplan and scan targets.

It prints one line per check and closes with `ci: N passed, N failed`.

The project's own checks for what the sign-off command does not judge run in
`make signoff` on the routed results. Each was seen to fail on the bad input
that its script in `tests/faults/` makes.

| check | script | fault script |
| --- | --- | --- |
| scan shift through every chain, position and polarity of every flop | `scripts/scan_shift.py slice`, `top` | `bad_scan_chain.py swap`, `inversion`, and `link` at the top |
| flat setup and hold, both modes, SS and FF, eight slice instances with their SPEF | `scripts/flat_timing.py` | `flat_missing_spef.py` |
| arrival spread at the eight taps, core skew and insertion delay, flat | `scripts/clock_check.py` | `clock_tap_delay.py` |
| hold-buffer area, SLVT share, plain channels, slice utilization | `scripts/layout_check.py` | `layout_hold_cells.py`, `layout_slvt_cells.py`, `layout_wide_channel.py`, `layout_sparse_slice.py` |
| no control output unknown after reset | `scripts/reset_xcheck.sh` | `unreset_register.py` |
| throughput at `TRACKER_DEPTH` 16 and 40 | `scripts/depth_sweep.py` | none |
| floorplan and scan targets of the placed slice | `scripts/check_targets.py` | `bad_floorplan.py` |

The four-state reset check drives no traffic and releases both resets
together, so a control register whose unknown value shows only under traffic
(for example `zero_count` in the decision port) or after one reset alone is
not caught. The scan shift simulates only the fan-in cones of the scan flops' SI, SE and
CLK pins, of the clock gates' CLK and SE pins and of `scan_out`, with every
other net undriven, since a shift deselects the D inputs. At the top the slices
are simulated flat, so every flop of every chain is checked there.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `models/` | behavioural models of the two SRAM macros, for simulation only |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the reference model of decisions and reference counts, and its tests |
| `formal/` | Murphi models of the reference-count protocol and the table pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | the stages of both levels from synthesis to GDS and views |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `tests/faults/` | scripts that plant a fault and expect a project check to fail |
| `scripts/` | CI and sign-off drivers, and the project checks that `signoff` does not make |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and a record of each run that decided something |

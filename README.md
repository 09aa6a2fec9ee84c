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

The design is not signed off, and the RTL is not frozen. Both levels have been
carried to a routed database and GDS with scan, clock trees and routing. The
slice has had two full `signoff run`s; in the second (slice-signoff-2) every
check passed or was open except the stale pending rows of routing, DRC and LVS,
whose checks found nothing. It misses setup by 5.5 ps at SS on one endpoint,
slew on 11 pins and port skew on one register. The top is routed with its own
H-tree (top-route-1) but detailed route was stopped with 2,382 violations, and
it has had only a partial `signoff run`, which fails slack, electrical,
parasitics and macros. Flat across both levels it misses setup by 388.7 ps at
SS, hold by 67.5 ps at FF, core skew (242.8 ps) and insertion delay (780 ps),
with 1,062 drivers left without parasitics. Every timing figure rests on the
typical-only fakeram views with a 10% derate and is an estimate. What is open
stands in `signoff/pending`, each row with its figure and run.

One more RTL change is called for by the top's layout before the freeze: input
ports (`wr_valid`, `vrsp_valid`, `dec_ready`) reach clock-gate enables, whose
gates are clocked a tree level before their registers (the worst setup path,
-275.2 ps at SS from `wr_valid`), and the gated trees of the ingress and
response entries arrive 100 to 250 ps after the other register groups. The
slice had the same fault and was mended in commit `90f8c53`.

The tracker depth is 22, the depth that comes nearest the plan's 22,000 cells
per slice at the first synthesis (21,972 cells; see
[runs/2026-12-21-synthesis-depth.rst](runs/2026-12-21-synthesis-depth.rst)).
The outlines follow from it: the slice is 247.968 x 79.920 um and the die
1032.480 x 258.120 um (4:1), with plain channels of 8.064 um between slices.
The top synthesizes to 39,604 cells, over the plan's 16,000 and the locked
planned size of 32,000 but within the 1.5 times that the size check allows;
the per-column register copies that the long buses needed account for most of
the growth.

## Targets

Flow runs are named as in [runs/runs.rst](runs/runs.rst). The slice's figures
are from its full sign-off run slice-signoff-2 (RTL of commit `90f8c53`, flow
of `e56dc10`); the top's from top-route-1 (top RTL of `ec1b6b8`), flat figures
from `scripts/flat_timing.py` and `scripts/clock_check.py` on top-route-1 with
the slice of slice-signoff-2, with 1,062 drivers left without parasitics.
Function figures are from the sign-off command's bench on the same RTL.

| target | specification's limit | measured | run |
| --- | --- | --- | --- |
| setup, `func`, SS | met at 909 ps | slice -5.46 ps (one endpoint); top -302.9 ps in its flow, -275.2 ps in the partial sign-off; flat -388.7 ps | slice-signoff-2, top-route-1 |
| setup, `shift`, SS | met at 10 ns | slice met; flat +4,009 ps | slice-signoff-2, top-route-1 |
| hold, SS and FF | met | slice met (+0.87 ps worst); flat -51.0 ps SS, -67.5 ps FF | slice-signoff-2, top-route-1 |
| arrival spread across the eight taps | 15 ps | 4.6 ps SS, 2.4 ps FF flat | top-route-1 |
| core skew | 100 ps | 242.8 ps SS, 130.0 ps FF flat; slice alone 46.4 ps SS | top-route-1, slice-route-2 |
| insertion delay, root to any flop | 600 ps | 780.0 ps SS, 452.4 ps FF flat | top-route-1 |
| hold buffers | under 10% of cell area | slice 5.9%, top 9.5%, both levels 6.8% | `scripts/layout_check.py` on slice-signoff-2, top-route-1 |
| SLVT cells | at most 28% | slice 7.4%, top 0%, both levels 5.8% | `scripts/layout_check.py` |
| plain channels between slices | 12 um | 8.064 um, all six | `scripts/layout_check.py` |
| static IR drop per rail | 3% (top 2.0%, slice 1.0%) | slice 0.40% VDD, 0.38% VSS; top not measured | slice-signoff-2 |
| power on the workload, TT | none | slice 44.7 mW | slice-signoff-2 |
| ingress to decision, zero and miss | 12 cycles | zero 4, miss 11 | bench `test=latency` |
| count forward, one set | one cycle | one cycle (back-to-back operations on one set issue on consecutive cycles) | bench `test=same_set`, table-pipeline model |
| throughput, 50/30/20 mix, 180-cycle verify | 1000 writes per 1000 cycles | 1000 at depth 22 | bench `test=workload` |
| throughput at depths 16 and 40 | 1000 writes per 1000 cycles | 1000 at 16 and at 40 | `scripts/depth_sweep.py` on RTL `90f8c53` |
| coverage | 90% of lines and branches | top 100% and 99.7%; slice 99.2% and 98.7% | `signoff --only coverage`, slice-signoff-2 |
| scan shift | every chain shifts | slice: four chains of 1,943 to 1,958 flops pass; top not yet passed | `scripts/scan_shift.py` |
| slice utilization | 53% | 53.7% at placement | `scripts/layout_check.py utilization` |
| outline | 4:1 | 1032.48 x 258.12 um | top-route-1 |
| spine wiring at the busiest cut | fits M4 and M6 | 1,945 nets, no overflow | top-groute-2 |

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
| scan shift through every chain, position and polarity of every flop | `scripts/scan_shift.py slice`, `top` | `bad_scan_chain.py swap`, `inversion` |
| flat setup and hold, both modes, SS and FF, eight slice instances with their SPEF | `scripts/flat_timing.py` | `flat_missing_spef.py` |
| arrival spread at the eight taps, core skew and insertion delay, flat | `scripts/clock_check.py` | `clock_tap_delay.py` |
| hold-buffer area, SLVT share, plain channels, slice utilization | `scripts/layout_check.py` | `layout_hold_cells.py`, `layout_slvt_cells.py`, `layout_wide_channel.py`, `layout_sparse_slice.py` |
| no control output unknown after reset | `scripts/reset_xcheck.sh` | `unreset_register.py` |
| throughput at `TRACKER_DEPTH` 16 and 40 | `scripts/depth_sweep.py` | none |
| floorplan and scan targets of the placed slice | `scripts/check_targets.py` | `bad_floorplan.py` |

The four-state reset check drives no traffic and releases both resets
together, so a control register whose unknown value shows only under traffic
(for example `zero_count` in the decision port) or after one reset alone is
not caught. The top's scan shift simulates each slice as a separate block and
checks only the ends of its chains there, since every flop inside is checked by
the slice's own run on the same netlist.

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

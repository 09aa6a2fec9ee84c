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

![top level after global route](doc/images/top_groute.png)

## Status

The design is not signed off. Both levels are placed at 909 ps within the
trial target at the slow corner, and the top is globally routed without
overflow. The slice has been taken once through its clock tree, scan
stitching, detailed route and GDS, and misses timing there (setup -286 ps at
SS, hold -90 ps at FF; [runs/2026-12-21-slice-route-1.rst](runs/2026-12-21-slice-route-1.rst)).
The top's H-tree, its routing and a full `signoff run` at either level are not
done yet, so the tap spread, flat timing, IR drop, DRC and LVS are not
measured. Every timing figure rests on the typical-only fakeram views with a
10% derate and is an estimate. What is open stands in `signoff/pending`.

The tracker depth is 22, the depth that comes nearest the plan's 22,000 cells
per slice at the first synthesis (21,972 cells; see
[runs/2026-12-21-synthesis-depth.rst](runs/2026-12-21-synthesis-depth.rst)).
The outlines follow from it: the slice is 247.968 x 79.920 um at 53%
utilization and the die 1032.480 x 258.120 um (4:1). The RTL is not frozen.

## Targets

Every figure below was measured on the RTL of commit `eaf6a6c`, which later
commits leave unchanged. Flow runs are named as in [runs/runs.rst](runs/runs.rst);
bench figures are from `signoff run signoff/ddf_top.toml --only lock,design,bench`
with the bench of commit `9f8ef9b`.

| target | specification's limit | measured | run |
| --- | --- | --- | --- |
| setup, `func`, SS | met at 909 ps | slice -4.5 ps placed, -286.4 ps after detailed route (extracted); top -0.58 ps placed, -104.1 ps after global route (ideal clocks) | slice-place-d22-credits, slice-route-1, top-groute-2 |
| setup, `shift`, SS | met at 10 ns | top +4860 ps placed; slice not reported | top-groute-2 |
| hold, SS and FF | met | slice -54.3 ps SS, -90.1 ps FF after detailed route; top not measured | slice-route-1 |
| arrival spread across the eight taps | 15 ps | not measured: no H-tree yet | none |
| core skew | 100 ps | not measured from the top's root; slice alone 145 ps at SS | slice-route-1 |
| insertion delay, root to any flop | 600 ps | not measured from the top's root; slice alone 286 to 431 ps at SS | slice-route-1 |
| hold buffers | under 10% of cell area | slice 11.8% | slice-route-1 |
| SLVT cells | at most 28% | slice 1.7% placed; top 0% synthesized | slice-place-d22-credits, top-groute-2 |
| plain channels between slices | 12 um | 8.064 um | top-groute-2 |
| static IR drop per rail | 3% (top 2.0%, slice 1.0%) | not measured | none |
| ingress to decision, zero and miss | 12 cycles | zero 4, miss 11 | bench `test=latency` |
| count forward, one set | one cycle | one cycle (back-to-back operations on one set issue on consecutive cycles) | bench `test=same_set`, table-pipeline model |
| throughput, 50/30/20 mix, 180-cycle verify | 1000 writes per 1000 cycles | 1000 at depth 22 | bench `test=workload` |
| throughput at depths 16 and 40 | 1000 writes per 1000 cycles | 999 at depth 16 (one stall), 1000 at depth 40 | `scripts/depth_sweep.py` |
| slice utilization | 53% | 52.9% at floorplan | slice-place-d22-credits |
| outline | 4:1 | 1032.48 x 258.12 um | top-groute-2 |
| spine wiring at the busiest cut | fits M4 and M6 | 1,945 nets, no overflow | top-groute-2 |

## Building

| command | what it does |
| --- | --- |
| `make test` | the checks that CI runs (see below) |
| `make slice-place` | slice: synthesis, scan swap, floorplan, grid, placement |
| `make slice-final` / `make slice-views` | slice: scan chains, clock tree, global and detailed route, fill, GDS; routed LEF and Liberty |
| `make top-place` / `make top-groute` | top: synthesis with the slice as a hardened block, floorplan, grid, placement, global route |
| `make model` | the two Murphi models (outside CI; needs Debian's `rumur`) |
| `make model-test` | the reference model's tests |
| `python3 scripts/depth_sweep.py` | the workload at `TRACKER_DEPTH` 16 and 40 |

Every stage saves its database under `build/LEVEL/` and reruns only when the
content of its inputs changes. The pictures in `doc/images/` are written from
the flow's reports by `klayout -zz -r scripts/doc_pictures.py`. Tools: the installed `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD, yosys with
read_slang, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, as installed on the
machine, plus pytest from PyPI, which `.ci/run` installs.

## Tests

The test command is `make test`, which runs `scripts/ci_checks.sh`:

- the reference model's tests (`python3 -m pytest model`);
- `signoff run --only lock,design,bench,mutants` on `ddf_slice` and `ddf_top` (the
  slice is tested where it stands, through the top's testbench);
- the slice flow through global placement, which fails on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an
  unconnected supply;
- `signoff run --early` on the placed slice and on the synthesized top;
- `scripts/check_targets.py`, which holds the placed slice and the flow's
  settings to the floorplan and scan targets.

It prints one line per check and closes with `ci: N passed, N failed`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `models/` | behavioural models of the two SRAM macros, for simulation only |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the reference model of decisions and reference counts, and its tests |
| `formal/` | Murphi models of the reference-count protocol and the table pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, scan, floorplan, pins, power grid and placement stages of both levels |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | project checks that `signoff` does not make |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and a record of each run that decided something |

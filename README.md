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

![top-route-3 after its repair stage: the eight slices, the spine's cells and the clock wires, without the power grid and the signal wires (make top-picture)](doc/images/top_final.png)

## Status

The design is not signed off. The latest round (2026-12-23, again on a new
machine) rebuilt both levels. The slice's full run (slice-signoff-5) passed
IR drop (0.27% VDD, 0.24% VSS, against 1.12% before the 2.7 um straps), leaf
fanout, capacitance, clocks and DRC, and missed by one hold endpoint at FF
(-1.8 ps on a memory data input) and one slew (336 ps against 320 ps), both
left by the ECO stage's fresh route. With more margin in the ECO stage
(slice-route-6) the sign-off command's timing check passes (hold +3.0 ps), and
three slews of up to 333 ps remain, on wires that the repairs size on
placement estimates; no full run was made of that database. The tree stage no
longer uses dummy loads, which had taken a branch net over 64 fF, and repairs
the gate copies' test-enable slews. The top was rebuilt on the ingress fold
(top-route-4, stopped at landing): the ingress stage read no longer fails, and
what fails at global route are the engine-side inputs `fp_valid` and
`dec_ready`, whose flops are clocked about 84 ps before the mean arrival that
their budget counts from, and slews on the gate copies' test-enable nets,
which global routing puts on resistive layers. The top's figures below are
still those of top-route-3.

The round before rebuilt both levels around a shorter,
balanced clock and two RTL changes, and judged the slice in full.

The slice (slice-route-3) now copies each clock gate to at most 24 flops, which
the gate drives without a tree of its own, and its flops are reached at 186 to
255 ps at SS (287 to 351 ps on slice-signoff-3). Its timing views had been
written from a session whose extraction annotated nothing, so their clock-tree
path was 65 ps short of the routed tree's; they now read the final SPEF and
are checked against the flops' arrivals. Its full run (slice-signoff-4) passed
26 checks, slews among them, and failed IR drop (1.12% against 1.0%, on one
rail segment beside a table memory that is fed from one side) with clock-leaf
fanout open (28 against 24). Both are met in slice-signoff-5.

The top (top-route-3) has two trunks from the `core_clk` pin, the H-tree with
one tap buffer per slice and the spine trunk to the top's own trees, and its
clock gates copied like the slice's. Its post-route repair stage, which
crashed on top-route-2, ran to the end on the second attempt. Read flat with
the slices, tap spread (8.6 ps), core skew (97.5 ps) and insertion delay
(518.1 ps) now meet their limits at SS and FF, core skew with little margin.
Setup misses by 107.9 ps at SS on the ingress stage read and the free-line
credit compare, and hold by 25.3 ps on `wr_line` inputs. The figures are in the table below with the run
that made each. Every timing figure rests on the typical-only fakeram views
with a 10% derate and is an estimate. What is open stands in
`signoff/pending`, each row with its figure and run. `make signoff` has not
been run whole, and the top had no sign-off run this round.

RTL freeze: the RTL was frozen at commit `e1aad85` (top) and `90f8c53`
(slice), with the outlines below. Two changes to the top followed, each with
its reason from top-route-2 in its commit: the slices' event pulses pass one
register stage per column on their way to the counters (flat setup missed by
328.6 ps; the counters may lag by 8 cycles and now lag by at most 6), and
every engine-facing decision output leaves from a flop of a port register
(output setup missed by 81.0 ps), so that `dec_ready` now reaches 107 flops.
Any later RTL change needs a reason from a report, a review or a failing test,
given in its commit.

The tracker depth is 22, the depth that comes nearest the plan's 22,000 cells
per slice at the first synthesis (21,972 cells; see
[runs/2026-12-21-synthesis-depth.rst](runs/2026-12-21-synthesis-depth.rst)).
The outlines follow from it: the slice is 247.968 x 79.920 um and the die
1032.480 x 258.120 um (4:1), with plain channels of 8.064 um between slices.
The top synthesizes to 42,142 cells besides the eight slices (commit
`90286e3`; 41,909 at `fa0c23c`), over the plan's 16,000 and the locked planned size of 32,000 but
within the 1.5 times that the size check allows; the specification's Cells
section gives the measured size of every unit and where the growth goes.

## Targets

Flow runs are named as in [runs/runs.rst](runs/runs.rst). The slice's figures
are from its full sign-off run slice-signoff-5 (RTL `90f8c53`, flow `4089399`),
except where slice-route-6 (flow `3b67c0b`) is named.
The top's are from top-route-3 (RTL `fa0c23c`, flow `936268c`) in the flow's
own extraction after its repair stage, and flat from `scripts/flat_timing.py`
and `scripts/clock_check.py` on top-route-3 with slice-route-3; the top had no
sign-off run this round. Function figures are from
the sign-off command's bench.

| target | specification's limit | measured | run |
| --- | --- | --- | --- |
| setup, `func`, SS | met at 909 ps | slice +11.8 ps; top -107.9 ps in its flow and flat (ingress stage read, free-line credit compare); the event pulses of top-route-2 no longer fail | slice-signoff-5, top-route-3 |
| setup, `shift`, SS | met at 10 ns | slice +8,372.7 ps; flat +2,352.7 ps | slice-signoff-5, top-route-3 |
| hold, SS and FF | met | slice +3.0 ps (slice-route-6, `signoff run --only slack`; -1.8 ps at FF on slice-signoff-5); top -10.9 ps SS, -11.2 ps FF in its flow; flat -25.3 ps SS, -25.2 ps FF (`wr_line` inputs into the ingress entry registers) | slice-route-6, top-route-3 |
| arrival spread across the eight taps | 15 ps | 8.6 ps SS, 8.0 ps FF flat | top-route-3 |
| core skew | 100 ps | 97.5 ps SS, 85.4 ps FF flat over every `core_clk` flop (top 420.6 to 518.1 ps, slices 423.6 to 501.3 ps at SS) | top-route-3 |
| insertion delay, root to any flop | 600 ps | 518.1 ps SS, 356.5 ps FF flat | top-route-3 |
| hold buffers | under 10% of cell area | slice 4.5%, top 5.1% | slice-route-6, top-route-3 |
| SLVT cells | at most 28% | slice 6.8%, top 0% | slice-route-6, top-route-3 |
| plain channels between slices | 12 um | 8.064 um, all six | `scripts/layout_check.py` on top-route-2 |
| static IR drop per rail | 3% (top 2.0%, slice 1.0%) | slice 0.27% VDD, 0.24% VSS; top 1.11% VDD on the grid of top-route-2 | slice-signoff-5, top-p2 |
| power on the workload, TT | none | slice 44.5 mW; filter 387.1 mW on top-route-1 | slice-signoff-5, top-signoff-1 |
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
| `make handoff` | the hand-off folder `build/handoff/`: both levels' databases, GDS, LEF, Liberty, netlists, SPEF, SDC per mode (`make handoff-sdc`), the H-tree script and the budget, tap and hold reports of `make signoff` (not run on this round's databases) |
| `make top-picture` | the README's picture of the routed top |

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
  check on two copies of the RTL, each with one control register left without
  reset, which must fail (`tests/faults/unreset_register.py`): the ingress
  stage's valid flag, and the verify-request arbiter's pointer, which only
  traffic exposes;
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

The four-state reset check runs traffic on every port, asserts the core reset
and then the fabric reset alone in mid-traffic, and checks the control outputs
after every core clock edge. A phase without traffic on every channel fails
it. Zero-decision priority at the decision port is checked at the port only in
the bench's held-port case (`test=verify_order`). A monitor that held every
zero write to its latency in every run failed under back-pressure, where zero
writes wait in the ingress behind stalled lookups, and was dropped.

The scan shift simulates only the fan-in cones of the scan flops' SI, SE and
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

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

![top-route-13 after its final stage: the eight slices, the spine's cells and the clock wires, without the power grid and the signal wires (flow/top/picture.tcl, the script of make top-picture)](doc/images/top_final.png)

## Status

The design is not signed off. The RTL carries the mends of issues 23 and 28.
Its slice is signed off: slice-signoff-17, the sign-off command's full run on
slice-route-17, gave SIGNOFF PASS (runs/2026-12-26-slice-route-16.rst). The top
has not been laid out on that slice yet.The
slice's first layout of this RTL, slice-route-15, had missed setup by 63.3 ps at
SS (runs/2026-12-26-slice-route-15.rst), and three timing changes followed,
each keeping the bench's figures below: the issue checks read the read and
compare stages' uses from flops of their own and the staged outcome's finish
from a giveback's own checks (both proved equal to the logic they replace,
`formal/issue.sby`), the freed-line queue's entries are clock gated, and the
ECO stage keeps the route's guides while the patch stage mends the last setup
paths by flavour alone and slews a second time on its own wires. The top has
not been laid out on slice-route-17:
top-route-14, the current top RTL on slice-route-15's views, was run to time
the top's RTL: its final stage read setup -9.4 ps at SS in the flow's report,
from the input ports `wr_old_valid` and `dec_ready` into the ingress and the
decision port, hold +4.0 ps at FF, core skew 83.5 ps over both levels and hold
buffers 7.9% of the cell area (runs/2026-12-26-top-route-14.rst); the sign-off
command was not run on it. The top's figures below are those of
top-route-13, on the RTL of `721eaff`, so marked.

The mends of issue 23 are: the table is written back only when a way has
changed, and an operation behind one on another set takes its set from the
forwarding register; a write's release reaches its slice a cycle ahead of its
lookup; freed lines wait in a queue of 16 by age; verify responses are ignored
until initialisation ends; and the entry bit 5 of a response is timed like
the others. Issue 28 and the rest of issue 23 added the following
(runs/2026-12-26-rtl-issue28.rst):

- Free-only decisions leave each merge on a free lane of their own into a
  freed-line pool of that lane at the east end, and take no accept pulse. A
  pooled line rides on the next decision sent without one, and a line that has
  waited 63 cycles goes out on a free-only decision of its own. The merges no
  longer give a free-only decision's line to the decision they choose, which
  took the lane choice into the free lane's credit count (a placement of the
  top with the slice's placed views missed setup by 54 ps there).
- A merge serves a slice short of operation credits first as soon as a
  decision of a write waits for it.
- A slice's decision queue takes a duplicate and a compare decision in the same
  cycle.
- A changed set that leaves the table's forwarding register moves into a
  victim register, which is read like the forwarding register and written back
  in a cycle without a macro read.
- OP_CREDITS is 12, up from 8.
- The ingress keeps the head's old fields and release slice in a register of
  their own, loaded a cycle ahead, so that the column copies no longer wait for
  the read pointer (top-route-13's setup path).

Each fault of both issues has a test in the bench, or in
`scripts/workload_draws.sh` for the normal mix over forty draws, that failed on
the RTL before its mend (commit messages of `cb49fcd` to `e47a3f2`, `a4f2a1c`
and `1b087ef`). On the current RTL (`signoff run --only
lock,design,bench,coverage,mutants` on both levels, the CI function check)
every bench run passes:

| load | cycles for 10,000 writes | `wr_ready` low | other starts |
| --- | --- | --- | --- |
| normal mix (50% unique, 30% duplicate, 20% zero), prefilled lines | 10,000 | never | 10,000 on draws 1 to 40 (`scripts/workload_draws.sh`) |
| normal mix on empty tables | 10,000 | never | 10,000 on draws 1 to 40 |
| one content in one set, 30% of the writes | 10,000 | never | 10,000 from random starts 1 to 40 |
| sixteen contents in one set | 10,000 | never | 10,000 from random starts 1 to 40 |

The cycle counts come from the sign-off bench and from Verilator builds of the
same bench run from other starts (runs/2026-12-26-rtl-issue28.rst), as do the
figures below. A freed line left at most 155 cycles after the release that
freed it in these loads, and 137 cycles after its write in the load where every decision carries
a freed line of its own. A run of 600 copies into one set had `wr_ready` low in
31 cycles with 39 verify responses (180-cycle reads) and in 116 with 124
(60-cycle reads). The latencies meet the limit of 12 cycles: zero 5, miss 12,
and a miss whose write releases its old line in the same slice 12.

On the current RTL, slice-signoff-17 (`signoff run signoff/ddf_slice.toml -j 6
--record` on slice-route-17) passed all 28 checks that apply: setup +3.0 ps at
SS, hold +13.6 ps at SS and +7.0 ps at FF, no slew, capacitance or fanout over
its limits, gate simulation, equivalence, DRC, LVS, IR drop, clocks, bench,
coverage and mutants. slice-signoff-16 on slice-route-16, before the patch
stage's second slew round, had left two load pins over the slew limit. The clock nets over the 64 fF
limit that slice-signoff-13 found on the RTL of `721eaff` are gone since the
tree stage splits clock nets over 52 fF (`685152c`). The last top layout,
top-route-13 on the RTL of `721eaff` (runs/2026-12-25-top-route-13.rst), missed
setup by 68.2 ps at SS from the ingress read pointer into the broadcast copies,
which the RTL mends above; its core skew over both levels was 114.4 ps at SS
and its hold buffers 10.4% of the cell area. Every timing figure rests on the
typical-only fakeram views with a 10% derate and is an estimate. `make signoff`
has not been run whole.

Scripts and patches that the last layouts used and the next one may not need
stay in the tree under `flow/`, as run by commit `1f4bdb5`.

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
The top synthesizes to 43,065 cells besides the eight slices on the current
RTL (42,142 at `90286e3`), over the plan's 16,000 and the locked planned size
of 32,000 but within the 1.5 times that the size check allows; the specification's Cells
section gives the measured size of every unit and where the growth goes.

## Targets

Flow runs are named as in [runs/runs.rst](runs/runs.rst). The slice's layout
figures are from its full sign-off run slice-signoff-17 on slice-route-17, on
the current RTL (SIGNOFF PASS). The top's are from the RTL of `721eaff`, since the top has not
been laid out on the current slice: from the flow's own report after
top-route-13's patch stage, where the sign-off command has not judged it (a
sign-off probe where so named). Flat timing (`scripts/flat_timing.py`,
`scripts/clock_check.py`) has not been run on the current pair, and rows that
only it can give keep top-route-9's figures on the RTL before issue 23, so
named.
Function figures are from the sign-off command's bench.

| target | specification's limit | measured | run |
| --- | --- | --- | --- |
| setup, `func`, SS | met at 909 ps | slice +3.0 ps at sign-off; top -68.2 ps in the flow's report (the ingress read pointer into the broadcast copies; missed) | slice-signoff-17, top-route-13 |
| setup, `shift`, SS | met at 10 ns | slice +8,499.4 ps; top not judged on top-route-13 (flat +2,731.8 ps on top-route-9) | slice-signoff-17, top-route-9 |
| hold, SS and FF | met | slice +13.6 ps at SS, +7.0 ps at FF; top +6.4 ps at SS, +4.1 ps at FF in the flow's report | slice-signoff-17, top-route-13 |
| arrival spread across the eight taps | 15 ps | 6.6 ps SS, 9.2 ps FF in the flow's report (3.4 and 7.0 ps flat on top-route-9) | top-route-13 |
| core skew | 100 ps | 114.4 ps SS, 96.7 ps FF in the flow's report over both levels, with the slice views' paths up to their latest sink, a memory clock pin (missed at SS); the top's own registers 59.6 ps at SS | top-route-13 |
| insertion delay, root to any flop | 600 ps | 534.4 ps SS at the top's latest register in the flow's report (516.5 ps flat on top-route-9) | top-route-13 |
| hold buffers | under 10% of cell area | slice 5.4%; top 10.4% (15,536 cells; missed) | slice-route-17 and top-route-13, final reports |
| SLVT cells | at most 28% | slice 5.3%, top 0% | slice-route-17 and top-route-13, final reports |
| plain channels between slices | 12 um | 8.064 um, all six | `scripts/layout_check.py` on top-route-2 |
| static IR drop per rail | 3% (top 2.0%, slice 1.0%) | slice 0.64% VDD, 0.46% VSS; top 1.07% VDD, 1.05% VSS on top-route-9, not judged on top-route-13 | slice-signoff-17, top-route-9 sign-off probe |
| power on the workload, TT | none | slice 45.2 mW; filter 387.1 mW on top-route-1 | slice-signoff-17, top-signoff-1 |
| ingress to decision, zero and miss | 12 cycles | zero 5, miss 12, miss whose write releases its old line in the same slice 12 | bench `test=latency` on the current RTL |
| count forward, one set | one cycle | one cycle (back-to-back operations on one set issue on consecutive cycles) | bench `test=same_set`, table-pipeline model |
| throughput, 50/30/20 mix, 180-cycle verify | 1000 writes per 1000 cycles | 1000 over prefilled logical lines and on empty tables, from the bench's start and on draws 1 to 40 | bench `test=workload` and `scripts/workload_draws.sh` on the current RTL |
| throughput, repeated content in one set | 1000 writes per 1000 cycles | 1000 for one content and for sixteen contents, from the bench's start and random starts 1 to 40 | bench `test=repeated` on the current RTL |
| throughput at depths 16 and 40 | 1000 writes per 1000 cycles | 1000 at 16 and at 40 on the frozen RTL; not run on the current RTL | `scripts/depth_sweep.py` |
| coverage | 90% of lines and branches | top 100% and 99.8%; slice 99.3% and 98.9% | `signoff --only coverage` on the current RTL |
| scan shift | every chain shifts | slice: four chains pass; top: twelve chains pass, every flop inside the slices checked | `scripts/scan_shift.py` on slice-signoff-3 and top-route-2 |
| slice utilization | 53% | 57.5% at global placement in the CI precheck on `acb78cf` (missed; 56.6% at slice-route-16's floorplan) | `scripts/check_targets.py`, slice floorplan report |
| outline | 4:1 | 1032.48 x 258.12 um | top-route-2 |
| spine wiring at the busiest cut | fits M4 and M6 | no overflow at global route (M4 39.6%, M6 17.6%) | top-route-2 |

## Building

| command | what it does |
| --- | --- |
| `make` or `make views` | both levels from RTL to GDS, and their hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | `make views`, then `scripts/signoff_all.sh`: `signoff run` on the slice and then the top, and the project's own checks below |
| `make test` | the checks that CI runs (see Tests) |
| `make slice-place` / `make slice-final` / `make slice-views` | slice: synthesis to placement; chains, tree, routes, ECO, post-route slew stage (flavour swaps only), patch stage (a few larger or added cells on the routed wires, their nets routed again), GDS; views |
| `make top-place` / `make top-final` / `make top-views` | top: synthesis against the slice's black box to placement; chains, H-tree, routes, repair stage, patch stage (two rounds, the second on the first's routed wires, with the nets too near a clock trunk routed again; then the clearance step), GDS; views |
| `make model` | the Murphi models of the reference-count protocol and of the table pipeline, each at two sizes (outside CI; needs Debian's `rumur`) |
| `make handoff` | the hand-off folder `build/handoff/`: both levels' databases, GDS, LEF, Liberty, netlists, SPEF, SDC per mode (`make handoff-sdc`), the H-tree script and the budget, tap and hold reports of `make signoff` (not run on this round's databases) |
| `make top-picture` | the README's picture of the routed top |

Every stage saves its database under `build/LEVEL/` and reruns only when the
content of its inputs changes. The top's layout stages read the slice's routed
views, so the slice is built first. The pictures in `doc/images/` are written
from the flow's reports by `klayout -zz -r scripts/doc_pictures.py`. Tools: the
installed `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, yosys with read_slang, Verilator, Icarus Verilog,
SymbiYosys (`sby`) with Yices, KLayout and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, as installed on the machine, plus pytest from
PyPI, which `.ci/run` installs.

## Tests

The test command is `make test`, which runs `scripts/ci_checks.sh`:

- the reference model's tests (`python3 -m pytest model`);
- the proof of the event counters' byte carries (`formal/counters.sby`,
  SymbiYosys with Yices), and the same proof on a copy whose counters have
  bit 31 held at 0, which must not pass (`tests/faults/counter_carry.py`);
- the proof of the slice issue stage's use flops and of the staged outcome's
  finish against the logic they replace (`formal/issue.sby`), and the same
  proof on two faulty copies, which must fail (`tests/faults/issue_uses.py`);
- `signoff run --only lock,design,bench,coverage,mutants` on `ddf_slice` and
  `ddf_top` (the slice is tested where it stands, through the top's testbench);
- `scripts/workload_draws.sh`, the bench's `test=workload` on forty draws, each
  with its own random writes, contents and initial state of every register and
  memory, since the sign-off bench runs from one start only; it builds the
  bench with the Verilator first on the path (5.046, which reads the kit's
  clock-gate model; Debian's 5.032 does not) and failed on draws 4, 6, 26, 33
  and 34 on the RTL before issue 28's mends;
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

It prints one line per check and closes with `ci: N passed, N pending, N
failed`. A check that fails while `signoff/pending` has a row under its own
name (a key without a colon) counts as pending and is reported with that row's
reason; one that passes while such a row stands fails, so that the row is
removed.

The project's own checks for what the sign-off command does not judge run in
`make signoff` on the routed results, but for the clearance check, which the
top's patch stage runs as its last step, where a place left is a warning
(FLW-0048), and which fails on its own with `CLEARANCE_CHECK_ONLY=1`. Each was
seen to fail on a bad input: the one that its script in `tests/faults/` makes,
or, for the clearance check, top-route-10's final database.

| check | script | fault script |
| --- | --- | --- |
| scan shift through every chain, position and polarity of every flop | `scripts/scan_shift.py slice`, `top` | `bad_scan_chain.py swap`, `inversion`, and `link` at the top |
| flat setup and hold, both modes, SS and FF, eight slice instances with their SPEF | `scripts/flat_timing.py` | `flat_missing_spef.py` |
| arrival spread at the eight taps, core skew and insertion delay, flat | `scripts/clock_check.py` | `clock_tap_delay.py` |
| hold-buffer area, SLVT share, plain channels, slice utilization | `scripts/layout_check.py` | `layout_hold_cells.py`, `layout_slvt_cells.py`, `layout_wide_channel.py`, `layout_sparse_slice.py` |
| no control output unknown after reset | `scripts/reset_xcheck.sh` | `unreset_register.py` |
| throughput at `TRACKER_DEPTH` 16 and 40 | `scripts/depth_sweep.py` | none |
| floorplan and scan targets of the placed slice | `scripts/check_targets.py` | `bad_floorplan.py` |
| no wire nearer than 0.072 um to a clock trunk's wide wire (the patch stage's clearance step) | `flow/top/clearance.tcl` with `CLEARANCE_CHECK_ONLY=1` | none; it failed on top-route-10's final database, with the four places of that run's sign-off routing check |

The four-state reset check runs traffic on every port, asserts the core reset
and then the fabric reset alone in mid-traffic, and checks the control outputs
after every core clock edge. A phase without traffic on every channel fails
it. Zero-decision priority at the decision port is checked at the port only in
the bench's held-port case (`test=verify_order`). A monitor that held every
zero write to its latency in every run failed under back-pressure, where zero
writes wait in the ingress behind stalled lookups, and was dropped.

The mutation checks pass on the current RTL. slice-signoff-17 (on `1eb82bf`)
caught 29 of 30 slice mutants and 19 of 20 control mutants, and the CI
precheck of `.ci/run` on a clean clone of `acb78cf` 28 of 30 and 19 of 20 for
the slice, 28 of 30 and 20 of 20 for the top. On `a77033e`, before the issue
stage's use flops, the top had caught 28 and 20 and the slice 29 and 20; on
`126ebb4` the top 26 and 18 and the slice 29 and 19. The tests added since for
the survivors that a port can show were each seen to fail on a copy of the RTL
with the mutant applied to the module and to pass without it (commit messages
of `0fe3ded`, `4331a13`, `f92f39e` and `f9670be`). The sign-off command mutates
one instance, so the table-timing test and the giveback-without-a-line test run
in every slice.

| level | survivor | answer |
| --- | --- | --- |
| top | `ddf_slice_issue.sv`, the forwarded source when no operation is ahead | caught: `test=eviction`, issue timing after a release that changes no way |
| top, control | `ddf_slice_issue.sv`, the hazard wait applied to every source | caught: `test=eviction`, a forwarded miss beside a write-back |
| top, control | `ddf_slice_table.sv`, an unchanged set counted as evicted | caught: `test=eviction`, misses after a release that changes no way |
| slice, control | `ddf_slice_issue.sv`, the outcome queue's bypass of an empty stage | caught: `test=eviction`, a miss taken around a poisoned verify response |
| top | `ddf_top_merge.sv`, one bit of the donor's lowest-bit select | no longer drawn: the merge's donor was removed for timing (see Status); the test added for it in `test=verify_order` (`abba32d`) had been checked against the opposite stuck value |
| top | `ddf_top_counters.sv`, bit 7 of a counter byte's adder stuck at 0 | survives; a byte that the bench does not carry into, covered by the counter-carry proof above |
| top, slice | `ddf_slice_find_first.sv`, a bit of the write-buffer slot search | survives; the bench holds at most 30 of the 64 slots, so the upper slots are never allocated |
| slice | `ddf_slice_issue.sv`, the arriving line inverted in the staged giveback's pointer check | caught: `test=fp_empty`, a giveback due with its slice's free-line queue empty waits for the stream (`f9670be`, run in every slice since `6bd42ad`) |
| slice, control | `ddf_slice_issue.sv`, the staged giveback's freed-line check stuck at 1 | survives; no test was written that holds a slice's freed-line queue full while a giveback is due with room in its decision queue (a giveback is due only once the words received before its response have finished, and releases among those wait for the same room) |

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
| `formal/` | Murphi models of the reference-count protocol and the table pipeline, the counter-carry proof and the issue-stage proof |
| `constraints/` | SDC by level and mode |
| `flow/` | the stages of both levels from synthesis to GDS and views |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `tests/faults/` | scripts that plant a fault and expect a project check to fail |
| `scripts/` | CI and sign-off drivers, and the project checks that `signoff` does not make |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and a record of each run that decided something |

#!/bin/bash
# the checks that run on every landing; each one's verdict is counted
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
source scripts/check_lib.sh

# reference model
check model python3 -m pytest -q model

# the counters' byte carries, proved, since the bench cannot reach a top byte
check counter-proof bash -c 'mkdir -p build/formal && cd formal && sby -f -d ../build/formal/counters counters.sby'
check counter-proof-fault python3 tests/faults/counter_carry.py

# the issue stage's use flops and the staged outcome's finish, proved against the logic they replace
check issue-proof bash -c 'mkdir -p build/formal && cd formal && sby -f -d ../build/formal/issue issue.sby'
check issue-proof-fault python3 tests/faults/issue_uses.py

# function at both levels
check slice-function signoff run signoff/ddf_slice.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci_slice
check top-function signoff run signoff/ddf_top.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci_top
check workload-draws env THREADS="$threads" bash scripts/workload_draws.sh build/workload_draws

# four-state reset, and the same check on a register without reset, one of which only
# traffic exposes (the arbiter's pointer)
check reset-xcheck bash scripts/reset_xcheck.sh
check reset-xcheck-fault python3 tests/faults/unreset_register.py
check reset-xcheck-traffic-fault python3 tests/faults/unreset_register.py --file rtl/ddf_top_arbiter.sv \
  --register priority_pointer --out build/faults/unreset_traffic

# slice flow through global placement, then its constraints and taps
check slice-gpl make slice-gpl SLICE_THREADS="$threads"
check slice-early signoff run signoff/ddf_slice.toml --early build/ddf_slice/5_1_gpl.odb -j "$threads"

# top synthesis, then its constraints
check top-synth make top-synth
check top-early signoff run signoff/ddf_top.toml --early build/ddf_top/1_synth.v -j "$threads"

# floorplan and scan targets of the placed slice and the flow settings
check targets openroad -no_init -python -exit scripts/check_targets.py

summary ci

#!/bin/bash
# the whole sign-off: both levels through the sign-off command, then the
# project's own checks on the routed results; each verdict is counted
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
source scripts/check_lib.sh

# the slice first, since the top's levels check reads its run
check slice-signoff signoff run signoff/ddf_slice.toml -j "$threads"
check top-signoff signoff run signoff/ddf_top.toml -j "$threads"

# scan chains, simulated through the routed netlists
check scan-slice python3 scripts/scan_shift.py slice --threads 3
check scan-top python3 scripts/scan_shift.py top --threads 3

# flat timing and clocks across both levels; the clock check writes the tap report
check flat-timing python3 scripts/flat_timing.py
check clocks python3 scripts/clock_check.py

# hand-off reports on the same flat sessions: port budgets at every placement, hold
check budgets python3 scripts/budget_table.py
check hold-report python3 scripts/hold_report.py

# hold buffers, SLVT share, channels and slice utilization
check layout openroad -no_init -threads 1 -python -exit scripts/layout_check.py

# reset and throughput at the tracker depths that the specification names
check reset-xcheck bash scripts/reset_xcheck.sh
check depth-sweep python3 scripts/depth_sweep.py

summary signoff

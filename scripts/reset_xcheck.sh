#!/bin/bash
# four-state simulation of ddf_top from power-up, with traffic across a core
# reset and a fabric reset: no control output may be unknown once a reset has acted
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/reset_xcheck
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
iverilog -g2012 -o "$out/sim" -s ddf_reset_tb $files models/*.sv \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" tb/ddf_reset_tb.sv \
  2> "$out/compile.log" || { grep -v "sorry: constant selects\|ifnone" "$out/compile.log"; echo "reset check: compile failed"; exit 1; }
vvp -n "$out/sim" | tee "$out/sim.log"
grep -q "^1 passed, 0 failed$" "$out/sim.log"

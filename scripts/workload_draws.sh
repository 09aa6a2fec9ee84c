#!/bin/bash
# test=workload on draws 1 to 40, each with its own random writes and contents and its own
# random initial contents of every register and memory, since the bench runs from one start only
# usage: workload_draws.sh [BUILD_FOLDER], THREADS (8) draws at a time, DRAW_TIMEOUT (300 s) each
set -uo pipefail
cd "$(dirname "$0")/.." || exit 1

out=$(realpath -m "${1:-build/workload_draws}")
threads=${THREADS:-8}
timeout_s=${DRAW_TIMEOUT:-300}
first_draw=1
last_draw=40
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)

fail() {
  echo "workload draws: FAIL, $*"
  exit 1
}

for tool in verilator make python3 timeout xargs; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "$period_ns" ] || fail "no clock period in design.json"

# The clock-gate cell of rtl/ddf_clock_gate.sv is a kit cell, so the bench
# needs the kit's model at build time; it is taken from the kit on this machine.
icg_model=""
for kit in "${FLOW_HOME:+$FLOW_HOME/platforms/asap7}" "${PDK_ROOT:+$PDK_ROOT/asap7}"; do
  [ -n "$kit" ] && [ -d "$kit" ] || continue
  icg_model=$(grep -rlE --include='*.v' --include='*.sv' '^[[:space:]]*module[[:space:]]+ICGx1_ASAP7_75t_R\b' "$kit" 2> /dev/null | sort | head -n 1)
  [ -n "$icg_model" ] && break
done
[ -n "$icg_model" ] || fail "no Verilog model of ICGx1_ASAP7_75t_R under \$FLOW_HOME/platforms/asap7 or \$PDK_ROOT/asap7"

# the design's and the bench's files, and the macros' models as signoff/ddf_top.toml names them
mapfile -t sources < <(python3 - << 'EOF'
import json, tomllib
design = json.load(open("design.json"))
config = tomllib.load(open("signoff/ddf_top.toml", "rb"))
models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
for name in models + design["files"] + design["bench"]["files"]:
    print(name)
for folder in (design.get("inc") or []) + (design["bench"].get("inc") or []):
    print("-I" + folder)
print("--top-module")
print(design["bench"]["top"])
EOF
)
[ "${#sources[@]}" -gt 2 ] || fail "cannot read the file lists of design.json and signoff/ddf_top.toml"

mkdir -p "$out"
build_start=$SECONDS
echo "workload draws: building the bench into $out/obj (kit model $icg_model)"
# The bench verilates into one C++ file of about 50 MB, which the compiler did not finish
# in 20 minutes at -O1, so it is built at -O0. Debian's Verilator 5.032 rejects the UDP
# table of the kit's clock-gate model, so the one first on PATH must be 5.046.
echo "workload draws: $(command -v verilator), $(verilator --version)"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/obj" -o bench -j "$threads" \
    --output-split 20000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "${sources[@]}" "$icg_model" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  fail "the bench did not build, see $out/build.log"
fi
[ -x "$out/obj/bench" ] || fail "no bench program in $out/obj"
echo "workload draws: built in $((SECONDS - build_start)) s"

run_draw() {
  local draw=$1
  local log=$out/draw_$draw.log
  local start=$SECONDS
  timeout "$timeout_s" "$out/obj/bench" +test=workload +verilator+rand+reset+2 "+verilator+seed+$draw" \
    "+period_ns=$period_ns" > "$log" 2>&1
  echo "$? $((SECONDS - start))" > "$out/draw_$draw.status"
}
export -f run_draw
export out timeout_s period_ns

rm -f "$out"/draw_*.log "$out"/draw_*.status
run_start=$SECONDS
seq "$first_draw" "$last_draw" | xargs -P "$threads" -I {} bash -c 'run_draw {}'
run_seconds=$((SECONDS - run_start))

# One verdict per draw. The empty-table load prints its figure, and its cycle
# count only when it misses; the prefilled load prints its cycles and low cycles.
passed=0
failed=0
for draw in $(seq "$first_draw" "$last_draw"); do
  log=$out/draw_$draw.log
  problems=()
  read -r code seconds < "$out/draw_$draw.status" 2> /dev/null || { code=none; seconds=0; }
  [ "$code" = 124 ] && problems+=("timed out after $timeout_s s")
  [ "$code" != 124 ] && [ "$code" != 0 ] && problems+=("exit status $code")

  empty=$(sed -n 's/^FIGURE cold_writes_per_kcycle \([0-9]\+\)$/\1/p' "$log" 2> /dev/null | tail -n 1)
  empty_cycles=$(sed -n 's/^ERROR: 10000 writes after warm-up took \([0-9]\+\) cycles, the limit is .*/\1/p' "$log" 2> /dev/null | tail -n 1)
  if [ -z "$empty" ]; then
    empty_text="empty tables not read"
    problems+=("no figure of the empty-table load")
  elif [ -n "$empty_cycles" ]; then
    empty_text="empty tables $empty_cycles cycles"
  elif [ "$empty" -ge 1000 ]; then
    empty_text="empty tables 10000 cycles"
  else
    empty_text="empty tables $empty writes per 1000 cycles"
    problems+=("empty-table figure $empty without its cycle count")
  fi

  prefilled=$(sed -n 's/^normal mix: 10000 writes after warm-up in \([0-9]\+\) cycles, wr_ready low in \([0-9]\+\) of them$/\1 \2/p' "$log" 2> /dev/null | tail -n 1)
  if [ -z "$prefilled" ]; then
    prefilled_text="prefilled not read"
    problems+=("no figure of the prefilled load")
  else
    read -r prefilled_cycles prefilled_low <<< "$prefilled"
    prefilled_text="prefilled $prefilled_cycles cycles (wr_ready low in $prefilled_low)"
  fi

  errors=$(grep -c -E '^ERROR|^%Error|^BENCH FAIL|Assertion failed' "$log" 2> /dev/null)
  [ "${errors:-0}" -gt 0 ] && problems+=("$errors error lines, first: $(grep -m 1 -E '^ERROR|^%Error|^BENCH FAIL|Assertion failed' "$log")")
  [ "$(grep '^BENCH ' "$log" 2> /dev/null | tail -n 1)" = "BENCH PASS" ] || problems+=("no BENCH PASS")

  if [ "${#problems[@]}" -eq 0 ]; then
    passed=$((passed + 1))
    echo "draw $draw: PASS, $empty_text, $prefilled_text, $seconds s"
  else
    failed=$((failed + 1))
    echo "draw $draw: FAIL, $empty_text, $prefilled_text, $seconds s; $(printf '%s; ' "${problems[@]}" | sed 's/; $//')"
  fi
done

echo "workload draws: $passed of $((last_draw - first_draw + 1)) draws passed, $failed failed ($threads threads, runs $run_seconds s, logs in $out)"
[ "$failed" -eq 0 ]

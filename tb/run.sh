#!/usr/bin/env bash
# ============================================================================
# run.sh                        Build the testbench and run every case
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

# BENCH_BUILD and BENCH_RTL_DIR point the bench at another build folder and
# at a changed copy of the RTL (the bench's self-test uses both).
build=${BENCH_BUILD:-build/tb}
rtl_dir=${BENCH_RTL_DIR:-rtl}
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# The runs that design.json lists, which the sign-off command runs too
mapfile -t cases < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ ${#cases[@]} -eq 0 ]; then
  echo "no bench runs listed in design.json"
  exit 1
fi
if [ $# -gt 0 ]; then
  cases=("$*")
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

if [ -f rtl/files.f ]; then
  mapfile -t rtl < <(sed "s|^rtl/|$rtl_dir/|" rtl/files.f)
else
  rtl=("$rtl_dir"/*.sv)
fi

verilator --binary --timing -j 3 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module fetch_predictor_tb --Mdir "$build/obj" -o fetch_predictor_tb \
  "${rtl[@]}" models/*.v tb/cells/icg_cell.v \
  model/fetch_predictor_model.sv tb/fetch_predictor_env.sv tb/fetch_predictor_tb.sv \
  > "$build/build.log" 2>&1 || { grep -m 5 "%Error" "$build/build.log"; echo "build failed, see $build/build.log"; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
printf "%-26s %-6s %8s %8s  %s\n" "case" "result" "cycles" "seconds" "figures"
for case in "${cases[@]}"; do
  name=$(echo "$case" | tr -d '+' | tr ' =' ',_')
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/fetch_predictor_tb" +verilator+seed+1 $case +period_ns=${BENCH_PERIOD_NS:-1.176} > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  cycles=$(sed -n 's/^FIGURE cycles //p' "$log" | tail -n 1)
  figures=$(sed -n 's/^FIGURE \(blocks_per_cycle\) /\1 /p' "$log" | tr '\n' ' ')
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf "%-26s %-6s %8s %8.2f  %s\n" "$case" "$result" "${cycles:--}" "$seconds" "$figures"
  if [ "$result" = FAIL ]; then
    grep -B 3 -m 1 "BENCH FAIL" "$log" | head -n 3 | sed 's/^/    /'
  fi
done

echo "$(( ${#cases[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]

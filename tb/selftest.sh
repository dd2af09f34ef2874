#!/usr/bin/env bash
# ============================================================================
# selftest.sh                   The bench's own checks on faulty inputs
# ============================================================================
# Each line below names a deliberate fault (a sed script in tests/cases/ and
# the RTL file it changes, or a bench knob on the unchanged RTL), the run and
# the failure that the run must stop with. In the runs "+test=hazards
# +judge=directed" the comparison with the model is off, so those faults
# must be caught by the hazard case's own checks. A file named patched/FILE
# is changed in the copy with the release 1.3 change applied (make patched,
# in $BUILD/patched), whose model and bench then run too. SIMULATE is the
# simulator's command (the Makefile passes it); it takes -f FILELIST, --top
# and plusargs. Work goes to build/tb-selftest/.
set -euo pipefail
cd "$(dirname "$0")/.."
: "${SIMULATE:?SIMULATE must name the simulator command}"

root=build/tb-selftest
rm -rf "$root"
mkdir -p "$root"

hazards="+test=hazards +judge=directed"
thread_enable="+test=thread_enable +judge=directed"
patched=${BUILD:-build/850}/patched

#   name | changed RTL file or bench knob | run | expected failure (extended regular expression)
faults=(
  "indirect_call_pops|lookup_stage.sv|$hazards|indirect call predicts its stored target"
  "tag_counter_kept_on_redirect|thread_state.sv|$hazards|after a redirect naming tag"
  "queue_kept_on_sweep|train_pipeline.sv|$hazards|during a sweep after queued writes|queued before the sweep misses after it"
  "both_ways_or|lookup_stage.sv|$hazards|block in both ways takes way 0's slot and target"
  "ftq_kept_through_reset|+ftq=kept|$hazards|FTQ of thread 0 overflows"
  "predict_valid_in_reset|predict_output.sv|+test=reset|mismatch on predict_valid in reset cycle"
  "reset_one_cycle|+reset=one_cycle|+test=reset|rst_n low for 1 cycle"
  "credit_without_entry|+credits=unowned|+test=reset|credits driven for thread . against 0 FTQ entries"
  "redirect_order_by_credits|thread_select.sv|+test=redirects +judge=directed|first pass of thread . on the port in cycle r\\+[0-9]+, [0-9] redirects"
  "thread_enable_late|patched/thread_select.sv|$thread_enable|block of disabled thread . reads the tables"
  "sweep_skips_row_0|patched/train_pipeline.sv|$thread_enable|block in table row 0 misses after the sweep of an invalidate"
  "discard_wrong_thread|patched/train_pipeline.sv|$thread_enable|record trained while its thread is disabled is discarded"
)

run_fault() {
  local name=$1 fault=$2 plusargs=$3 expected=$4
  local work="$root/$name"
  local source=""
  if [[ $fault == patched/* ]]; then
    source="$patched/"
    fault=${fault#patched/}
    if [ ! -f "$patched/applied" ]; then
      echo "$name: FAIL, no patched copy in $patched (make patched)"
      return 1
    fi
  fi
  mkdir -p "$work"
  cp -r "${source}rtl" "$work/rtl"
  if [[ $fault == +* ]]; then
    plusargs="$plusargs $fault"
  else
    sed -f "tests/cases/$name.sed" "${source}rtl/$fault" > "$work/rtl/$fault"
    if cmp -s "${source}rtl/$fault" "$work/rtl/$fault"; then
      echo "$name: FAIL, the fault changed nothing in ${source}rtl/$fault"
      return 1
    fi
  fi
  # the bench's file list with the RTL list spelled out from the changed
  # copy, and the other files from the same source
  awk -v dir="$work/rtl/" -v source="$source" '$0 == "-f rtl/files.f" {
      while ((getline line < (source "rtl/files.f")) > 0) { sub(/^rtl\//, dir, line); print line }
      next
    } /^(\/\/|--)/ { print; next } { print source $0 }' "${source}tb/four_state.f" > "$work/files.f"
  local log="$work/run.log"
  # shellcheck disable=SC2086
  $SIMULATE -f "$work/files.f" --top fetch_predictor_tb $plusargs +period_ns=1.176 > "$log" 2>&1 || true
  if [ ! -s "$log" ]; then
    echo "$name: FAIL, no run log"
    return 1
  fi
  if grep -q "BENCH FAIL" "$log" && grep -qE "$expected" "$log"; then
    echo "$name: caught ($(grep -m 1 -E "$expected" "$log" | sed 's/^cycle [0-9]*: //'))"
  else
    echo "$name: FAIL, not caught as expected; last lines:"
    grep -v '^\[' "$log" | tail -n 3 | sed 's/^/    /'
    return 1
  fi
}

# SELFTEST_JOBS runs at once, each with the simulator's own threads
jobs=${SELFTEST_JOBS:-1}
failed=0
pids=()
for entry in "${faults[@]}"; do
  IFS='|' read -r name fault plusargs expected <<< "$entry"
  run_fault "$name" "$fault" "$plusargs" "$expected" > "$root/$name.result" 2>&1 &
  pids+=($!)
  if [ "${#pids[@]}" -ge "$jobs" ]; then
    wait "${pids[0]}" || failed=$((failed + 1))
    pids=("${pids[@]:1}")
  fi
done
for pid in "${pids[@]}"; do
  wait "$pid" || failed=$((failed + 1))
done
cat "$root"/*.result
if [ "$failed" -ne 0 ]; then
  echo "bench self-test: FAIL, $failed of ${#faults[@]} faults not caught"
  exit 1
fi
echo "bench self-test: PASS, ${#faults[@]} of ${#faults[@]} faults caught by the bench's own checks"

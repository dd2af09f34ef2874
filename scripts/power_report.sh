#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# power_report.sh  -  workload simulation, power sessions and report
# ---------------------------------------------------------------------------
set -euo pipefail

out=$1
: "${SIMULATE:?SIMULATE must give the simulator command of the workload run, which reads OUT/files.f}"
: "${SESSION:?SESSION must name the OpenROAD command of one session}"
: "${JOBS:?JOBS must give the number of sessions that may run side by side}"
for name in CELL_MODELS NETLIST VCD DEF SPEF SDC LEFS LIBS_SS LIBS_TT LIBS_FF STAGES POWER_GRADE; do
    if [ -z "${!name:-}" ]; then
        echo "FAIL: power report: $name is not set"
        exit 1
    fi
done

rm -rf "$out"
mkdir -p "$out"
started=$(date +%s)
elapsed() {
    echo "power report: $1 done after $(( $(date +%s) - started )) s"
}

# ---------------------------------------------------------------------------
# Workload simulation
# ---------------------------------------------------------------------------

# The macro models of the build (MACRO_MODELS, from the Makefile)
printf '%s\n' -nospecify "$CELL_MODELS" ${MACRO_MODELS:?MACRO_MODELS must name the macro models} "$NETLIST" \
    model/fetch_predictor_model.sv tb/fetch_predictor_env.sv tb/fetch_predictor_tb.sv \
    checks/power/activity_dump.sv > "$out/files.f"

status=0
$SIMULATE > "$out/sim.log" 2>&1 || status=$?
echo "$status" > "$out/sim.status"
grep -E '^(FIGURE cycles|BENCH)' "$out/sim.log" || true
elapsed simulation

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

# One thread each, side by side: the power calculation runs on one thread
# whatever it is given, and takes about two minutes even for leakage alone.
session() {
    local part=$1 corner=$2 libs=$3
    PART=$part CORNER=$corner OUT=$out LEFS="$LEFS" LIBS="$libs" DEF="$DEF" SPEF="$SPEF" SDC="$SDC" \
        VCD="$VCD" SCOPE=fetch_predictor_tb/dut \
        $SESSION scripts/power_report.tcl > "$out/session_${part}_$corner.log" 2>&1 \
        || { echo "FAIL: power report: the $part session at $corner ended with status $?"; \
             grep -hE '^(FAIL|Error|\[ERROR)' "$out/session_${part}_$corner.log" | head -5; }
}

runs=()
if [ -s "$VCD" ] && [ "$status" -eq 0 ]; then
    runs+=("workload SS LIBS_SS")
fi
runs+=("leakage SS LIBS_SS" "leakage TT LIBS_TT" "leakage FF LIBS_FF")
for run in "${runs[@]}"; do
    read -r part corner libs <<< "$run"
    while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
        wait -n || true
    done
    session "$part" "$corner" "${!libs}" &
done
wait
for log in "$out"/session_*.log; do
    echo "$(basename "$log" .log): $(grep '^time:' "$log" | tail -n 1 | sed 's/^time: *//')"
done
elapsed sessions

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

status=0
python3 scripts/power_report.py --grade "$POWER_GRADE" --work "$out" --report "$out/power_report.txt" --stages "$STAGES" || status=$?
elapsed report
exit "$status"

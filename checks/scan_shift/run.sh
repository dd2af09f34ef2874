#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh  -  scan shift simulation of one netlist
# ---------------------------------------------------------------------------
set -euo pipefail

netlist=$1
out=$2
cells=$3
: "${SIMULATE:?SIMULATE must name the four-state simulator command}"

mkdir -p "$out"
flops=$(grep -cE '^\s*SDFH' "$netlist" || true)
spares=$(grep -cE '^\s*SDFH\S*\s+\\?spare_' "$netlist" || true)
echo "scan flip-flops in the netlist: $flops, $spares of them spare"
# The macro models of the build (MACRO_MODELS, from the Makefile)
printf '%s\n' -nospecify "$cells" ${MACRO_MODELS:?MACRO_MODELS must name the macro models} \
    "$netlist" checks/scan_shift/scan_shift_tb.sv > "$out/files.f"

status=0
$SIMULATE -f "$out/files.f" --top scan_shift_tb "+flops=$flops" > "$out/sim.log" 2>&1 || status=$?
grep -E '^(chain|chains|FIGURE|PASS|FAIL)' "$out/sim.log" || true
if [ "$status" -ne 0 ]; then
    echo "FAIL: the simulation ended with status $status"
    exit 1
fi
grep -q '^PASS: every chain shifts' "$out/sim.log"

#!/usr/bin/env bash
# ============================================================================
# eqcheck.sh  -  eqcheck of a layout netlist against the RTL
# ============================================================================
set -euo pipefail

work=$1
netlist=$2
stages=$3

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Reference from the RTL, without the scan outputs
# ----------------------------------------------------------------------------

libraries=()
for library in $SLOW_LIBS $MACRO_LIBS; do
    libraries+=(--lib "$library")
done

gatesyn ref --top "$TOP" "${libraries[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# An x of the RTL may take any value only where the RTL leaves one open
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

# ----------------------------------------------------------------------------
# Netlist copy without the scan outputs
# ----------------------------------------------------------------------------

python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ",".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s*(\[7:0\])\s*scan_out\s*;", r"wire \1 scan_out;", text, count=1)
if count != 1:
    sys.exit("no scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
EOF

cp -r "$stages" "$work/in/stages"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

liberty=$(printf "'%s', " $(realpath $SLOW_LIBS $MACRO_LIBS))
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_enable: 0}
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: ${THREADS:-8}
budget_wall_s: 3600
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "equivalence: FAIL (exit $status), see $work/run.log"
    exit 1
fi
echo "equivalence: PASS"

#!/bin/sh
# Equivalence of a netlist with the RTL

cd "$(dirname "$0")/.." || exit 1

fail() {
    echo "eqcheck: $1"
    echo "EQUIVALENCE FAIL"
    exit 1
}

# Take the netlist, a run name and the folder of synthesis stages
netlist=${1:-${BUILD_DIR:-build/mfit_1g25}/final/mfit.v}
name=${2:-final}
stages=${STAGES:-${BUILD_DIR:-build/mfit_1g25}/synth/stages}
budget=${EQ_BUDGET_S:-900}
threads=${EQ_THREADS:-3}

# Check that every input and tool is there
for tool in gatesyn eqcheck python3; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -d "$stages" ] || fail "synthesis stages $stages not found"
# The RTL files of a design record, design.json unless DESIGN_RECORD names
# another (a patched copy's), each counted from the record's folder
record=${DESIGN_RECORD:-design.json}
rtl=$(python3 -c 'import json, os, sys; top = os.path.dirname(sys.argv[1]); print(" ".join(os.path.join(top, f) for f in json.load(open(sys.argv[1]))["files"]))' "$record") ||
    fail "no RTL list in $record"
for file in $rtl; do
    [ -f "$file" ] || fail "$file not found"
done
libraries=$(scripts/kit_liberty.sh)
for library in $libraries; do
    [ -f "$library" ] || fail "$library not found"
done

# Run in the real folder with the inputs one below it, because the checker
# refuses paths through a symbolic link and inputs in its working folder
mkdir -p "build/checks/eq/$name" || fail "can't make build/checks/eq/$name"
run=$(cd -P "build/checks/eq/$name" && pwd)
rm -rf "$run/in" "$run"/eqcheck.work.*
mkdir -p "$run/in"
echo "eqcheck: $netlist against the RTL, run folder $run"

# Write the reference without the scan outputs, which the RTL ties low
echo "eqcheck: writing the reference"
ref_options=""
for library in $libraries; do
    ref_options="$ref_options --lib $library"
done
gatesyn ref --top mfit $ref_options --remove-port scan_out \
    --findings "$run/in/ref.findings" -o "$run/in/ref.v" $rtl >"$run/ref.log" 2>&1 ||
    { tail -20 "$run/ref.log"; fail "no reference"; }
grep -v '^\(wire\|memory\|module\|file\|box\) ' "$run/in/ref.findings" | sed 's/^/eqcheck: reference finding: /'

# Copy the netlist with scan_out turned into an internal wire
python3 - "$netlist" "$run/in/net.v" <<'EOF' || fail "can't take scan_out off the netlist"
import re
import sys

text = open(sys.argv[1]).read()
header, semicolon, body = text.partition(";")
header, ports = re.subn(r",\s*scan_out\b|\bscan_out\s*,", "", header, count=1)
body, declarations = re.subn(r"\boutput\s+\[15:0\]\s+scan_out\s*;", "wire [15:0] scan_out;", body, count=1)
if ports != 1 or declarations != 1:
    sys.exit("no scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(header + semicolon + body)
EOF

# Link the synthesis stages into the run folder, falling back to a copy
cp -rl "$stages" "$run/in/stages" 2>/dev/null || cp -r "$stages" "$run/in/stages" ||
    fail "can't copy the synthesis stages"

# Write the job. The two clocks are asynchronous, so the control rule is
# off and glitches and crossings go unchecked. Scan is held off. An x of the
# reference is a free value that the netlist must match for every choice.
quoted=$(for library in $libraries; do printf "'%s', " "$library"; done)
cat >"$run/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'mfit'
verilog_design2_top: 'mfit'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: $threads
budget_wall_s: $budget
EOF

# Prove, and pass on exit 0 alone. Exit 2 is no answer, which can hide a real fault.
echo "eqcheck: proving with $threads threads, budget $budget s"
start=$(date +%s)
(cd "$run" && eqcheck --config job.yaml) >"$run/eqcheck.out" 2>&1 &
check_pid=$!
shown=0
while kill -0 "$check_pid" 2>/dev/null; do
    sleep 5
    lines=$(wc -l <"$run/eqcheck.out")
    if [ "$lines" -gt "$shown" ]; then
        tail -n +$((shown + 1)) "$run/eqcheck.out" | grep '^eqcheck:'
        shown=$lines
    fi
done
wait "$check_pid"
status=$?
elapsed=$(( $(date +%s) - start ))
grep -E 'diagnosis|Verdict|PASS|VERIFIED' "$run/eqcheck.out" | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-700
echo "eqcheck: exit status $status after $elapsed s, report in $run/report.json"
case $status in
    0) echo "EQUIVALENCE PASS" ;;
    1) fail "the netlist differs from the RTL" ;;
    2) fail "no answer within the budget or from the search" ;;
    *) fail "the check could not run (exit $status)" ;;
esac

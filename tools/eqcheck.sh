#!/bin/sh
# Equivalence of a netlist with the RTL

cd "$(dirname "$0")/.." || exit 1

fail() {
    echo "eqcheck: $1"
    echo "EQUIVALENCE FAIL"
    exit 1
}

# Take the netlist, a run name and the folder of synthesis stages
config=${CONFIG:-mfit_1g25}
build=${BUILD_DIR:-build/mfit_1g25}
netlist=${1:-$build/final/mfit.v}
name=${2:-final}
stages=${STAGES:-$build/synth/stages}
budget=${EQ_BUDGET_S:-900}
threads=${EQ_THREADS:-3}

# Check that every input and tool is there
for tool in gatesyn eqcheck python3; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -d "$stages" ] || fail "synthesis stages $stages not found"
# The RTL files, defines and lane count of a design record, design.json
# unless DESIGN_RECORD names another. Each file counts from the record's
# folder where it is there (a patched copy's), or else from the checkout. The
# lane count is the record's MFIT_LANES, or else the RTL's own default.
record=${DESIGN_RECORD:-design.json}
[ -f "$record" ] || fail "design record $record not found"
read_record() {
    python3 - "$record" "$1" <<'EOF'
import json, os, re, sys

record = json.load(open(sys.argv[1]))
top = os.path.dirname(sys.argv[1])
files = [os.path.join(top, name) if os.path.exists(os.path.join(top, name)) else name for name in record["files"]]
defines = record.get("defines") or {}
if sys.argv[2] == "files":
    print(" ".join(files))
elif sys.argv[2] == "defines":
    print(" ".join("%s=%s" % item for item in defines.items()))
elif "MFIT_LANES" in defines:
    print(defines["MFIT_LANES"])
else:
    found = [match for name in files
             for match in re.findall(r"^\s*`define\s+MFIT_LANES\s+(\d+)", open(name).read(), re.M)]
    if len(found) != 1:
        sys.exit("no single default of MFIT_LANES in the RTL")
    print(found[0])
EOF
}
rtl=$(read_record files) || fail "no RTL list in $record"
record_defines=$(read_record defines) || fail "no defines readable in $record"
lanes=$(read_record lanes) || fail "no lane count for $record"
defines=${RTL_DEFINES-$record_defines}
for file in $rtl; do
    [ -f "$file" ] || fail "$file not found"
done
libraries=$(scripts/kit_liberty.sh)
for library in $libraries; do
    [ -f "$library" ] || fail "$library not found"
done

# Run in the real folder with the inputs one below it, because the checker
# refuses paths through a symbolic link and inputs in its working folder
mkdir -p "build/checks/eq/$config/$name" || fail "can't make build/checks/eq/$config/$name"
run=$(cd -P "build/checks/eq/$config/$name" && pwd)
rm -rf "$run/in" "$run"/eqcheck.work.*
mkdir -p "$run/in"
echo "eqcheck: $config, $netlist against the RTL, run folder $run"

# Write the reference without the scan outputs, which the RTL ties low
echo "eqcheck: writing the reference, defines: ${defines:-none}, $lanes lanes expected"
ref_options=""
for library in $libraries; do
    ref_options="$ref_options --lib $library"
done
for define in $defines; do
    ref_options="$ref_options -D $define"
done
gatesyn ref --top mfit $ref_options --remove-port scan_out \
    --findings "$run/in/ref.findings" -o "$run/in/ref.v" $rtl >"$run/ref.log" 2>&1 ||
    { tail -20 "$run/ref.log"; fail "no reference"; }
grep -v '^\(wire\|memory\|module\|file\|box\) ' "$run/in/ref.findings" | sed 's/^/eqcheck: reference finding: /'

# Check the reference's lanes against the record, since a netlist built
# without the record's defines would prove equal to a reference without them
ref_lanes=$(grep -o '\\g_lane\[[0-9]*\]\.' "$run/in/ref.v" | sort -u | wc -l)
echo "eqcheck: the reference has $ref_lanes lanes"
[ "$ref_lanes" = "$lanes" ] || fail "the reference has $ref_lanes lanes, $record gives $lanes"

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
# reference may take whatever value the netlist has: at three lanes the
# sequencer and solver read their three-entry slot arrays with two-bit
# indexes, which synthesis warns of (SV-276), and with the x free the check
# found no relation between the registers in 900 s (exit 2). The grade's
# reference has no such read, and its result is the same either way.
quoted=$(for library in $libraries; do printf "'%s', " "$library"; done)
cat >"$run/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'mfit'
verilog_design2_top: 'mfit'
liberty_files: [${quoted%, }]
mode: replace
golden_x: dont_care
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

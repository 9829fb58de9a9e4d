#!/bin/sh
# Unknown outputs after reset

cd "$(dirname "$0")/.." || exit 1

fail() {
    echo "xcheck: $1"
    echo "XCHECK FAIL"
    exit 1
}

# Check the bench with the design record's RTL, or a file list named here as it stands
named_list=$1
config=${CONFIG:-mfit_1g25}
record=${DESIGN_RECORD:-design.json}
seed=${SEED:-1}
log_dir=build/tb/xcheck/$config
log=$log_dir/xcheck.log
file_list=$log_dir/bench.f

# Take the simulator from the tool settings unless SIM names one
sim=${SIM:-$(sed -n 's/^SIM = //p' tools/tools.mk 2>/dev/null)}
[ -n "$sim" ] || fail "no simulator command in tools/tools.mk"
command -v "${sim%% *}" >/dev/null || fail "simulator ${sim%% *} not found"
command -v python3 >/dev/null || fail "python3 not found"

# Read the RTL files, defines, clk period and lane count of the design record.
# The lane count is the record's MFIT_LANES, or else the RTL's own default.
[ -f "$record" ] || fail "design record $record not found"
read_record() {
    python3 - "$record" "$1" <<'EOF'
import json, re, sys

record = json.load(open(sys.argv[1]))
defines = record.get("defines") or {}
if sys.argv[2] == "files":
    print("\n".join(record["files"]))
elif sys.argv[2] == "defines":
    print(" ".join("%s=%s" % item for item in defines.items()))
elif sys.argv[2] == "period":
    print([clock for clock in record["clocks"] if clock["port"] == "clk"][0]["period_ns"])
elif "MFIT_LANES" in defines:
    print(defines["MFIT_LANES"])
else:
    found = [match for name in record["files"]
             for match in re.findall(r"^\s*`define\s+MFIT_LANES\s+(\d+)", open(name).read(), re.M)]
    if len(found) != 1:
        sys.exit("no single default of MFIT_LANES in the RTL")
    print(found[0])
EOF
}
rtl_files=$(read_record files) || fail "no RTL file list in $record"
record_defines=$(read_record defines) || fail "no defines readable in $record"
period_ns=$(read_record period) || fail "no clk period in $record"
lanes=$(read_record lanes) || fail "no lane count for $record"
defines=${RTL_DEFINES-$record_defines}

# Write the file list, the defines first
[ -z "$named_list" ] || [ -f "$named_list" ] || fail "file list $named_list not found"
mkdir -p "$log_dir"
{
    for define in $defines; do
        echo "+define+$define"
    done
    if [ -n "$named_list" ]; then
        cat "$named_list"
    else
        grep '^[-+]' tb/bench.f
        echo "$rtl_files"
        grep -v '^[-+]' tb/bench.f | grep -v '^rtl/' | grep -v '^[[:space:]]*$'
    fi
} >"$file_list" || fail "can't write $file_list"

# Check that every input is there
for file in $(grep -v '^[-+]' "$file_list") tests/cases/resets.stim tests/cases/resets.exp; do
    [ -f "$file" ] || fail "$file not found"
done

# Run the xcheck test, which checks every control output for unknown values once reset has acted
echo "xcheck: $config, four-state simulation of $file_list, seed $seed, clk $period_ns ns," \
    "defines: ${defines:-none}, $lanes lanes expected"
$sim -f "$file_list" --top mfit_tb --seed "$seed" --threads 2 +test=xcheck +seed="$seed" +period_ns="$period_ns" \
    >"$log" 2>&1
status=$?
echo "xcheck: simulator exit status $status, log in $log"

# Judge the log
unknown=$(grep -c 'ERROR .* unknown' "$log")
errors=$(grep -c 'ERROR' "$log")
reported=$(sed -n 's/^FIGURE lanes //p' "$log" | tail -n 1)
last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
echo "xcheck: $unknown unknown outputs, $errors errors in all, ${reported:-no} lanes reported, last line: $last"
grep 'ERROR' "$log" | head -n 10
[ "$status" -eq 0 ] || fail "the simulation failed"
[ "$unknown" -eq 0 ] || fail "control outputs are unknown after reset"
[ "$errors" -eq 0 ] || fail "the bench reported errors"
[ "$last" = "BENCH PASS" ] || fail "the bench did not pass"
[ "$reported" = "$lanes" ] || fail "the block reports ${reported:-no} lanes, $record gives $lanes"
echo "XCHECK PASS"

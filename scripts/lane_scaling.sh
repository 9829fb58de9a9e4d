#!/bin/sh
# Row period at one and three lanes

cd "$(dirname "$0")/.." || exit 1

config=${CONFIG:-mfit_1g25}
record=${DESIGN_RECORD:-design.json}
limit=3600
failed=0

fail() {
    echo "lane_scaling: $1"
    echo "LANE SCALING FAIL"
    exit 1
}

# Take the simulator from the tool settings unless SIM names one
sim=${SIM:-$(sed -n 's/^SIM = //p' tools/tools.mk 2>/dev/null)}
[ -n "$sim" ] || fail "no simulator command in tools/tools.mk"
command -v "${sim%% *}" >/dev/null || fail "simulator ${sim%% *} not found"
command -v python3 >/dev/null || fail "python3 not found"
for file in "$record" tb/bench.f tb/mfit_tb.sv tests/cases/workload.stim tests/cases/workload.exp; do
    [ -f "$file" ] || fail "$file not found"
done

# Read the RTL files, defines and clk period of the design record
read_record() {
    python3 - "$record" "$1" <<'EOF'
import json, sys

record = json.load(open(sys.argv[1]))
if sys.argv[2] == "files":
    print("\n".join(record["files"]))
elif sys.argv[2] == "defines":
    print(" ".join("%s=%s" % item for item in (record.get("defines") or {}).items()))
else:
    print([clock for clock in record["clocks"] if clock["port"] == "clk"][0]["period_ns"])
EOF
}
rtl_files=$(read_record files) || fail "no RTL file list in $record"
record_defines=$(read_record defines) || fail "no defines readable in $record"
period_ns=$(read_record period) || fail "no clk period in $record"
defines=${RTL_DEFINES-$record_defines}
echo "lane_scaling: $config, clk $period_ns ns, defines: ${defines:-none}, each overridden by the lane count"

for lanes in 1 3; do
    work=build/tb/lanes/$config/$lanes
    mkdir -p "$work"

    # Build a copy of the bench that sets the lane count, because the bench itself may not
    sed "s/^    mfit dut (/    mfit #(.LANES($lanes)) dut (/" tb/mfit_tb.sv >"$work/mfit_tb.sv"
    grep -q "mfit #(.LANES($lanes)) dut (" "$work/mfit_tb.sv" || fail "no dut instance to change in tb/mfit_tb.sv"
    {
        for define in $defines; do
            echo "+define+$define"
        done
        grep '^[-+]' tb/bench.f
        echo "$rtl_files"
        grep -v '^[-+]' tb/bench.f | grep -v '^rtl/' | grep -v '^[[:space:]]*$' |
            sed "s|^tb/mfit_tb.sv\$|$work/mfit_tb.sv|"
    } >"$work/bench.f"
    grep -q "^$work/mfit_tb.sv\$" "$work/bench.f" || fail "tb/mfit_tb.sv is missing from tb/bench.f"

    # Run the workload
    echo "lane_scaling: workload at $lanes lanes"
    $sim -f "$work/bench.f" --top mfit_tb --seed 1 --threads 2 +test=workload +period_ns="$period_ns" >"$work/workload.log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$work/workload.log" | grep -v '^[[:space:]]*$' | tail -n 1)
    row_cycles=$(sed -n 's/^FIGURE row_cycles //p' "$work/workload.log")
    reported=$(sed -n 's/^FIGURE lanes //p' "$work/workload.log")
    if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
        echo "lane_scaling: $lanes lanes: the workload run failed (status $status, last line: $last)"
        grep 'ERROR' "$work/workload.log" | head -n 5
        failed=1
        continue
    fi
    if [ -z "$row_cycles" ] || [ "$reported" != "$lanes" ]; then
        echo "lane_scaling: $lanes lanes: row_cycles '$row_cycles', BUILD reports '$reported' lanes"
        failed=1
        continue
    fi

    # Judge row_cycles x lanes against the limit
    product=$(awk -v r="$row_cycles" -v l="$lanes" 'BEGIN { printf "%.1f", r * l }')
    verdict=$(awk -v p="$product" -v m="$limit" 'BEGIN { print (p <= m) ? "within" : "over" }')
    echo "lane_scaling: $lanes lanes: row_cycles $row_cycles, lanes $reported, row_cycles x lanes $product, $verdict $limit"
    [ "$verdict" = "within" ] || failed=1
done

if [ "$failed" -ne 0 ]; then
    echo "LANE SCALING FAIL"
    exit 1
fi
echo "LANE SCALING PASS"

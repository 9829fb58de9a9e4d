#!/bin/bash
# Bench runs from a random start state

cd "$(dirname "$0")/.." || exit 1

fail() {
    echo "random_start: $1"
    echo "RANDOM START FAIL"
    exit 2
}

# Read the settings, and the folder whose RTL files replace their namesakes if one is named
override_dir=${1:-}
config=${CONFIG:-mfit_1g25}
record=${DESIGN_RECORD:-design.json}
out=${RANDSTART_OUT:-build/randstart/$config}
parallel=${RANDSTART_JOBS:-1}
first_seed=${RANDSTART_FIRST_SEED:-1}
reset_seeds=${RANDSTART_RESET_SEEDS:-12}
other_seeds=${RANDSTART_OTHER_SEEDS:-4}
run_limit=${RANDSTART_RUN_LIMIT:-300}
reset_tests="resets_core resets_reg resets_both"
other_tests="registers workload stalls geometry frames degenerate"

# Check that every tool and input is there
for command in poppy timeout awk python3; do
    command -v "$command" >/dev/null || fail "$command not found"
done
[ -f tb/bench.f ] || fail "tb/bench.f not found"
[ -f "$record" ] || fail "design record $record not found"
if [ -n "$override_dir" ]; then
    [ -d "$override_dir" ] || fail "folder $override_dir not found"
fi

# Read the RTL files, defines and lane count of the design record. The lane
# count is the record's MFIT_LANES, or else the RTL's own default.
read_record() {
    python3 - "$record" "$1" <<'EOF'
import json, re, sys

record = json.load(open(sys.argv[1]))
defines = record.get("defines") or {}
if sys.argv[2] == "files":
    print("\n".join(record["files"]))
elif sys.argv[2] == "defines":
    print(" ".join("%s=%s" % item for item in defines.items()))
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
lanes=$(read_record lanes) || fail "no lane count for $record"
defines=${RTL_DEFINES-$record_defines}

# Write the file list: the defines, the bench's options, the record's RTL and
# the bench's own files, with the replacements
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.result
file_list=$out/files.f
: >"$file_list"
while read -r line; do
    case $line in
        [-+]* | "") ;;
        *)
            if [ -n "$override_dir" ] && [ -f "$override_dir/$(basename "$line")" ]; then
                echo "random_start: $line replaced by $override_dir/$(basename "$line")"
                line=$override_dir/$(basename "$line")
            fi
            ;;
    esac
    echo "$line" >>"$file_list"
done < <(
    for define in $defines; do
        echo "+define+$define"
    done
    grep '^[-+]' tb/bench.f
    echo "$rtl_files"
    grep -v '^[-+]' tb/bench.f | grep -v '^rtl/' | grep -v '^[[:space:]]*$'
)
for file in $(grep -v '^[-+]' "$file_list") tests/cases/resets.stim tests/cases/resets.exp; do
    [ -f "$file" ] || fail "$file not found"
done

# Compile once, so that a broken source fails here and not in every run
echo "random_start: $config, compiling $file_list, defines: ${defines:-none}, $lanes lanes expected"
poppy sim -f "$file_list" --top mfit_tb --two-state=random:"$first_seed" --two-state-module mfit --lint-only \
    --threads 1 --build-threads 1 >"$out/compile.log" 2>&1 || {
    grep -i 'error' "$out/compile.log" | head -n 10
    fail "compile error, see $out/compile.log"
}

# Run one test from one start seed and judge its log. Assertion times are in ps, the bench's precision,
# and a failure up to three clk cycles after rst_n falls still counts as before the reset, which takes two
# cycles to pass the synchronizer.
run_one() {
    local test=$1 seed=$2
    local name=${test}_seed$seed
    local log=$out/$name.log
    local started=$SECONDS
    local status verdict reason bench asserts early reported
    timeout "$run_limit" poppy sim -f "$file_list" --top mfit_tb --seed "$seed" --threads 1 --build-threads 1 \
        --two-state=random:"$seed" --two-state-module mfit +test="$test" +seed="$seed" +random_start \
        >"$log" 2>&1
    status=$?

    bench=$(grep -m 1 '^BENCH ' "$log")
    reported=$(sed -n 's/^FIGURE lanes //p' "$log" | tail -n 1)
    asserts=$(grep -c '^ERROR:' "$log")
    early=$(awk '
        /\] test .* clk [0-9.]+ ns/ { for (i = 1; i < NF; i++) if ($i == "clk") period = $(i + 1) * 1000 }
        /random inputs ended after/ {
            time = $0
            sub(/^\[ */, "", time)
            sub(/ ns\].*/, "", time)
            reset = time * 1000 + 3 * period
        }
        /^ERROR:/ { pending = 1; next }
        pending && /Time:/ { pending = 0; times[++failures] = $2 + 0 }
        END {
            for (i = 1; i <= failures; i++) if (reset == "" || times[i] <= reset) count++
            print count + 0
        }' "$log")

    verdict=PASS
    reason=$bench
    if [ "$status" -eq 124 ]; then
        verdict=FAIL
        reason="no result within $run_limit s"
    elif [ -z "$bench" ]; then
        verdict=FAIL
        reason="no end-of-test result, simulator exit $status"
    elif [ "$bench" != "BENCH PASS" ] || [ "$asserts" -ne 0 ] || [ "$status" -ne 0 ]; then
        verdict=FAIL
        reason="$bench, $asserts assertion failures ($early before the power-on reset took effect), simulator exit $status"
    elif ! grep -q 'random inputs before the first reset' "$log"; then
        verdict=FAIL
        reason="the bench drove no random inputs before the first reset"
    elif [ "$reported" != "$lanes" ]; then
        verdict=FAIL
        reason="the block reports ${reported:-no} lanes, $record gives $lanes"
    fi

    # Print each run in one piece, since runs end side by side
    local report="random_start: $verdict $test, start seed $seed, $((SECONDS - started)) s: $reason"
    if [ "$verdict" = FAIL ]; then
        report+=$'\n'$( (grep -m 2 -A 1 '^ERROR:' "$log"; grep -m 3 '\] ERROR ' "$log"; echo "log $log") |
            sed 's/^/    /')
    fi
    echo "$verdict $test $seed $early $asserts $bench" >"$out/$name.result"
    echo "$report"
}

# List the runs, the reset tests first
runs=()
for test in $reset_tests; do
    for ((seed = first_seed; seed < first_seed + reset_seeds; seed++)); do
        runs+=("$test $seed")
    done
done
for test in $other_tests; do
    for ((seed = first_seed; seed < first_seed + other_seeds; seed++)); do
        runs+=("$test $seed")
    done
done
# Run them a few at a time
echo "random_start: ${#runs[@]} runs, $parallel at a time, the design from random two-state values, logs in $out"
begin=$SECONDS
for run in "${runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
        wait -n
    done
    run_one $run &
done
wait

# Summarize
passed=$(cat "$out"/*.result 2>/dev/null | grep -c '^PASS ')
failed=$(cat "$out"/*.result 2>/dev/null | grep -c '^FAIL ')
missing=$((${#runs[@]} - passed - failed))
early_only=$(awk '$1 == "FAIL" && $4 > 0 && $4 == $5 && $6 $7 == "BENCHPASS"' "$out"/*.result 2>/dev/null | wc -l)
echo "random_start: ${#runs[@]} runs in $((SECONDS - begin)) s: $passed passed, $failed failed" \
    "($early_only of them only by assertions before the power-on reset took effect), $missing without a result"
if [ "$failed" -eq 0 ] && [ "$missing" -eq 0 ]; then
    echo "RANDOM START PASS"
    exit 0
fi
echo "RANDOM START FAIL"
exit 1

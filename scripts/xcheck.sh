#!/bin/sh
# Unknown outputs after reset

cd "$(dirname "$0")/.." || exit 1

fail() {
    echo "xcheck: $1"
    echo "XCHECK FAIL"
    exit 1
}

# Check the design given by a file list, tb/bench.f unless another is named
file_list=${1:-tb/bench.f}
seed=${SEED:-1}
log_dir=build/tb/xcheck
log=$log_dir/xcheck.log

# Take the simulator from the tool settings unless SIM names one
sim=${SIM:-$(sed -n 's/^SIM = //p' tools/tools.mk 2>/dev/null)}
[ -n "$sim" ] || fail "no simulator command in tools/tools.mk"
command -v "${sim%% *}" >/dev/null || fail "simulator ${sim%% *} not found"

# Check that every input is there
[ -f "$file_list" ] || fail "file list $file_list not found"
for file in $(grep -v '^[-+]' "$file_list") tests/cases/resets.stim tests/cases/resets.exp; do
    [ -f "$file" ] || fail "$file not found"
done

# Run the xcheck test, which checks every control output for unknown values once reset has acted
mkdir -p "$log_dir"
echo "xcheck: four-state simulation of $file_list, seed $seed"
$sim -f "$file_list" --top mfit_tb --seed "$seed" --threads 2 +test=xcheck +seed="$seed" +period_ns=0.8 \
    >"$log" 2>&1
status=$?
echo "xcheck: simulator exit status $status, log in $log"

# Judge the log
unknown=$(grep -c 'ERROR .* unknown' "$log")
errors=$(grep -c 'ERROR' "$log")
last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
echo "xcheck: $unknown unknown outputs, $errors errors in all, last line: $last"
grep 'ERROR' "$log" | head -n 10
[ "$status" -eq 0 ] || fail "the simulation failed"
[ "$unknown" -eq 0 ] || fail "control outputs are unknown after reset"
[ "$errors" -eq 0 ] || fail "the bench reported errors"
[ "$last" = "BENCH PASS" ] || fail "the bench did not pass"
echo "XCHECK PASS"

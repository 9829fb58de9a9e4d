#!/bin/bash
# Unit tests of the input stage, tile ring and pass sequencer

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

out=build/sequencer
mkdir -p "$out"

# Take the simulator command from the environment or the tool settings
if [ -z "${SIM:-}" ]; then
    SIM=$(printf 'include tools/tools.mk\nshow-sim:\n\t@echo $(SIM)\n' | make -s --no-print-directory -f - show-sim 2>/dev/null)
fi
if [ -z "$SIM" ]; then
    echo "no simulator command: set SIM or provide tools/tools.mk"
    echo "0 passed, 1 failed"
    exit 1
fi

seed=${SEED:-1}
tests=${TESTS:-"frames passes geometry random starved rate"}
lanes=${LANES:-"1 2 3"}

passed=0
failed=0
total=$(( $(echo $tests | wc -w) * $(echo $lanes | wc -w) ))
index=0

for test in $tests; do
    for lane_count in $lanes; do
        index=$((index + 1))
        log=$out/${test}_lanes${lane_count}.log
        printf '[%d/%d] %s, %d lane(s), seed %s ... ' "$index" "$total" "$test" "$lane_count" "$seed"

        # Run with no more than two threads
        $SIM -f tests/unit/sequencer/files.f --top sequencer_tb_lanes$lane_count --seed "$seed" \
            --threads 2 +test=$test > "$log" 2>&1
        status=$?

        if [ $status -eq 0 ] && grep -q "^PASS $test lanes $lane_count\$" "$log" && ! grep -q "ERROR" "$log"; then
            passed=$((passed + 1))
            echo "passed"
        else
            failed=$((failed + 1))
            echo "FAILED (exit $status, see $log)"
            grep -m 5 -E "ERROR|FAIL" "$log" | sed 's/^/    /'
        fi
        grep "^RATE" "$log" | sed 's/^/    /'
    done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

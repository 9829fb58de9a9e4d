#!/bin/sh
# Solve latency tests

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/latency
rtl=$root/rtl
mkdir -p "$build"

passed=0
failed=0
failures=""

# Run one test, keep its log and count the result
check() {
    name=$1
    shift
    log=$build/$name.log
    printf '%-36s ' "$name"
    start=$(date +%s)
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "pass ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL ($(( $(date +%s) - start )) s), see $log"
        grep -m 5 -E 'ERROR|Error|FAIL' "$log" | sed 's/^/    /'
    fi
}

# Run solves on both sides of saturation in the simulator
sim() {
    work=$build/sim
    "$root/tools/unit_sim.sh" "$work" "$here/files.f" tb_latency 1 > "$build/sim.txt" 2>&1
    status=$?
    cat "$build/sim.txt"
    [ "$status" -eq 0 ] && grep -q 'tb_latency: PASS' "$build/sim.txt"
}

# Run the same bench in Verilator, as sign-off runs benches
verilated() {
    work=$build/verilator
    verilator --binary --timing --assert --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
        -F "$here/files.f" --top-module tb_latency -Mdir "$work" -j 2 --build-jobs 2 \
        > "$build/build.txt" 2>&1 || { tail -20 "$build/build.txt"; return 1; }
    "$work/Vtb_latency" > "$build/verilator.txt" 2>&1
    status=$?
    cat "$build/verilator.txt"
    [ "$status" -eq 0 ] && grep -q 'tb_latency: PASS' "$build/verilator.txt"
}

# Let the counter wrap instead of holding at 1023, and expect the bench to notice
wrap_fault() {
    work=$build/wrap_fault
    mkdir -p "$work"
    sed "581s/end else if (count_q != 10'h3ff) begin/end else if (1'b1) begin/" "$rtl/mfit_sequencer.sv" \
        > "$work/mfit_sequencer.sv"
    if cmp -s "$work/mfit_sequencer.sv" "$rtl/mfit_sequencer.sv"; then
        echo "the saturation to change was not found"
        return 1
    fi
    sed -e "s|^../../../rtl/mfit_sequencer.sv|$work/mfit_sequencer.sv|" -e "s|^\.\./\.\./\.\./|$root/|" \
        -e "s|^tb_latency.sv|$here/tb_latency.sv|" "$here/files.f" > "$work/files.f"
    "$root/tools/unit_sim.sh" "$work" "$work/files.f" tb_latency 1 > "$work/out.txt" 2>&1
    cat "$work/out.txt"
    grep -q 'tb_latency: FAIL' "$work/out.txt" && ! grep -q 'tb_latency: PASS' "$work/out.txt"
}

echo "latency tests in $build"
check latency_saturates sim
check verilator_latency_saturates verilated
check wrap_fault_detected wrap_fault

echo "$passed passed, $failed failed"
[ -n "$failures" ] && echo "failed:$failures"
[ "$failed" -eq 0 ]

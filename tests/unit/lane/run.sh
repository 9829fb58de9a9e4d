#!/bin/sh
# Lane, weight table and accumulator tests

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/lane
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
    printf '%-40s ' "$name"
    start=$(date +%s)
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "pass ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL ($(( $(date +%s) - start )) s), see $log"
        grep -m 5 -E 'ERROR|Error|FATAL|ssert' "$log" | sed 's/^/    /'
    fi
}

# Require the bench's PASS line too, so that a run that stops early fails
sim() {
    work=$build/sim_$1_$2
    mkdir -p "$work"
    "$root/tools/unit_sim.sh" "$work" "$here/lane.f" tb_lane "$2" "LANES=$1" > "$work/out.txt" 2>&1
    status=$?
    cat "$work/out.txt"
    [ "$status" -eq 0 ] && grep -q 'tb_lane: PASS' "$work/out.txt"
}

# Lint the units with Verilator's full warning set, unused bits aside
lint() {
    top=$1
    shift
    verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module "$top" \
        "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" "$rtl/mfit_clock_gate.sv" "$@"
}

lint_lane() {
    lint mfit_lane "$rtl/mfit_lane_register.sv" "$rtl/mfit_lane.sv"
}

lint_accumulator() {
    lint mfit_accumulator "$rtl/mfit_acc_register.sv" "$rtl/mfit_accumulator.sv"
}

lint_weight_table() {
    lint mfit_weight_table "$rtl/mfit_weight_table.sv"
}

# Build and run the bench in Verilator, as sign-off runs benches there
verilated() {
    lanes=$1
    work=$build/verilator_$lanes
    mkdir -p "$work"
    verilator --binary --timing --assert --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
        -GLANES="$lanes" -F "$here/lane.f" --top-module tb_lane -Mdir "$work" -j 2 --build-jobs 2 || return 1
    "$work/Vtb_lane" +seed=7 > "$work/out.txt" 2>&1
    status=$?
    cat "$work/out.txt"
    [ "$status" -eq 0 ] && grep -q 'tb_lane: PASS' "$work/out.txt"
}

# Break the product-input gate on purpose and expect the bench to notice
isolation_fault() {
    work=$build/isolation_fault
    mkdir -p "$work"
    sed 's/\.enable (use_products\[11\]),/.enable (valid[11]),/' "$rtl/mfit_lane.sv" > "$work/mfit_lane.sv"
    if cmp -s "$work/mfit_lane.sv" "$rtl/mfit_lane.sv"; then
        echo "the gate to break was not found"
        return 1
    fi
    sed -e "s|^../../../rtl/mfit_lane.sv|$work/mfit_lane.sv|" -e "s|^\.\./\.\./\.\./|$root/|" \
        -e "s|^tb_lane.sv|$here/tb_lane.sv|" "$here/lane.f" > "$work/lane.f"
    "$root/tools/unit_sim.sh" "$work" "$work/lane.f" tb_lane 1 LANES=2 FRAMES=10 > "$work/out.txt" 2>&1
    cat "$work/out.txt"
    grep -q 'product inputs changed' "$work/out.txt"
}

# Check the weights at both ends of the table on one lane, in the simulator and in Verilator
table_ends() {
    work=$build/table_ends
    mkdir -p "$work"
    "$root/tools/unit_sim.sh" "$work/sim" "$here/table.f" tb_lane_table 1 > "$work/sim.txt" 2>&1
    status=$?
    cat "$work/sim.txt"
    [ "$status" -eq 0 ] && grep -q 'tb_lane_table: PASS' "$work/sim.txt" || return 1
    verilator --binary --timing --assert --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
        -F "$here/table.f" --top-module tb_lane_table -Mdir "$work/verilator" -j 2 --build-jobs 2 \
        > "$work/build.txt" 2>&1 || { tail -20 "$work/build.txt"; return 1; }
    "$work/verilator/Vtb_lane_table" > "$work/verilator.txt" 2>&1
    status=$?
    cat "$work/verilator.txt"
    [ "$status" -eq 0 ] && grep -q 'tb_lane_table: PASS' "$work/verilator.txt"
}

# Break a copy of the lane with one sed script and expect the table bench to fail
table_fault() {
    work=$build/$1
    mkdir -p "$work"
    sed "$2" "$rtl/mfit_lane.sv" > "$work/mfit_lane.sv"
    if cmp -s "$work/mfit_lane.sv" "$rtl/mfit_lane.sv"; then
        echo "the line to change was not found"
        return 1
    fi
    diff "$rtl/mfit_lane.sv" "$work/mfit_lane.sv"
    sed -e "s|^../../../rtl/mfit_lane.sv|$work/mfit_lane.sv|" -e "s|^\.\./\.\./\.\./|$root/|" \
        -e "s|^tb_lane_table.sv|$here/tb_lane_table.sv|" "$here/table.f" > "$work/table.f"
    "$root/tools/unit_sim.sh" "$work" "$work/table.f" tb_lane_table 1 > "$work/out.txt" 2>&1
    cat "$work/out.txt"
    grep -q 'tb_lane_table: FAIL' "$work/out.txt" && ! grep -q 'tb_lane_table: PASS' "$work/out.txt"
}

synth() {
    "$root/tools/unit_synth.sh" "$build/synth_$1" "$2" "$here/unit.sdc" "$3" $4 | tee "$build/synth_$1.txt"
}

echo "lane tests in $build"
check lint_lane lint_lane
check lint_accumulator lint_accumulator
check lint_weight_table lint_weight_table
for lanes in 1 2 3; do
    for seed in 1 2 3; do
        check "sim_lanes${lanes}_seed$seed" sim "$lanes" "$seed"
    done
done
check verilator_lanes2 verilated 2
check verilator_lanes3 verilated 3
check isolation_fault_detected isolation_fault
check table_ends table_ends

# Give the lane a nonzero fraction beyond the table
check table_fraction_fault_detected table_fault table_fraction_fault \
    "365s/beyond_table ? 8'd0 : table_position/beyond_table ? 8'd2 : table_position/"

# Hold bit 26 of the scaled upper half at 0 where the table position reads it
check scaled_bit26_fault_detected table_fault scaled_bit26_fault \
    "s/table_position = scaled_high + /table_position = {scaled_high[30:27], 1'b0, scaled_high[25:0]} + /"

# Synthesize one lane, the accumulator and the table at two lanes on request
if [ "$1" = "--synth" ]; then
    check synth_lane synth lane mfit_lane "SLOTS=2" \
        "$rtl/mfit_clock_gate.sv $rtl/mfit_lane_register.sv $rtl/mfit_lane.sv"
    export UNIT_LOOP='sums*'
    check synth_accumulator synth accumulator mfit_accumulator "LANES=2" \
        "$rtl/mfit_clock_gate.sv $rtl/mfit_acc_register.sv $rtl/mfit_accumulator.sv"
    unset UNIT_LOOP
    check synth_weight_table synth weight_table mfit_weight_table "LANES=2" \
        "$rtl/mfit_clock_gate.sv $rtl/mfit_weight_table.sv"
    for unit in lane accumulator weight_table; do
        sed "s/^/$unit: /" "$build/synth_$unit.txt"
    done
fi

echo "$passed passed, $failed failed"
[ -n "$failures" ] && echo "failed:$failures"
[ "$failed" -eq 0 ]

#!/bin/sh
# Tile ring tests

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/ring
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
        grep -m 5 -E 'ERROR|Error|FAIL|ssert' "$log" | sed 's/^/    /'
    fi
}

# Run the bench through the simulator hook; it must also print PASS, so that
# a run that stops early fails
sim() {
    name=$1
    seed=$2
    shift 2
    work=$build/sim_$name
    "$root/tools/unit_sim.sh" "$work" "$here/ring.f" tb_ring "$seed" "$@" > "$work.out" 2>&1
    status=$?
    cat "$work.out"
    [ "$status" -eq 0 ] && grep -q '^PASS' "$work.out"
}

# Lint with Verilator's full warning set, unused bits aside
lint() {
    verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module mfit_ring "-GLANES=$1" \
        "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" "$root/tb/macros/fakeram_256x64.sv" \
        "$rtl/mfit_clock_gate.sv" "$rtl/mfit_sram_256x64.sv" "$rtl/mfit_ring.sv"
}

# Build and run the bench in Verilator, as sign-off runs benches there
verilated() {
    work=$build/verilator
    mkdir -p "$work"
    verilator --binary --timing --assert --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
        "$@" -F "$here/ring.f" --top-module tb_ring -Mdir "$work" -j 2 --build-jobs 2 || return 1
    "$work/Vtb_ring" +seed=5 > "$work/out.txt" 2>&1
    status=$?
    cat "$work/out.txt"
    [ "$status" -eq 0 ] && grep -q '^PASS' "$work/out.txt"
}

# Break a copy of the ring with one sed script and expect the named check of
# the bench to fail
fault() {
    name=$1
    script=$2
    expected=$3
    work=$build/mutant/$name
    mkdir -p "$work"
    sed "$script" "$rtl/mfit_ring.sv" > "$work/mfit_ring.sv"
    if cmp -s "$work/mfit_ring.sv" "$rtl/mfit_ring.sv"; then
        echo "the line to change was not found"
        return 1
    fi
    diff "$rtl/mfit_ring.sv" "$work/mfit_ring.sv"
    sed -e "s|^../../../rtl/mfit_ring.sv|$work/mfit_ring.sv|" -e "s|^\.\./\.\./\.\./|$root/|" \
        -e "s|^tb_ring.sv|$here/tb_ring.sv|" "$here/ring.f" > "$work/ring.f"
    "$root/tools/unit_sim.sh" "$work" "$work/ring.f" tb_ring 1 CYCLES=6000 > "$work/out.txt" 2>&1
    cat "$work/out.txt"
    ! grep -q '^PASS' "$work/out.txt" && grep -q "^check $expected: [1-9]" "$work/out.txt"
}

bank_gate='/u_sram_gate/,/);/'

echo "ring tests in $build"
for lanes in 1 2 3; do
    check "lint_lanes$lanes" lint "$lanes"
done

# Random reads and writes against the ring model
for seed in 1 2 3 4; do
    check "lanes2_seed$seed" sim "lanes2_seed$seed" "$seed"
done
check lanes2_long_holds sim lanes2_long_holds 5 CYCLES=30000 GAP_MAX=2000 HOLD_MAX=1500
check lanes1 sim lanes1 6 LANES=1 CYCLES=8000
check lanes3 sim lanes3 7 LANES=3 CYCLES=8000

# The same bench in Verilator
check verilator_lanes2 verilated -GLANES=2

# Faults in the clock gating that the bench must catch
check fault_write_clock_lost fault write_clock_lost \
    "$bank_gate s/\.enable     (bank_enable\[bank\])/.enable     (read_hit[bank])/" "read data"
check fault_late_enable fault late_enable \
    "s/^\( *\)assign bank_enable\[bank\] = .*/&\n\1logic late_enable;/
     s/^\( *\)logic late_enable;/&\n\1always_ff @(posedge clk) late_enable <= bank_enable[bank];/M
     $bank_gate s/\.enable     (bank_enable\[bank\])/.enable     (late_enable)/" "read data"
check fault_free_clock fault free_clock "$bank_gate s/\.enable     (bank_enable\[bank\])/.enable     (1'b1)/" \
    "gated clock"
check fault_no_test_enable fault no_test_enable "$bank_gate s/\.test_enable(scan_en)/.test_enable(1'b0)/" \
    "gated clock"
check fault_select_reload fault select_reload \
    "/u_select_gate/,/);/ s/\.enable     (rd_valid | rst)/.enable     (1'b1)/" "rd_data hold"
check fault_macro_reread fault macro_reread \
    "$bank_gate s/\.enable     (bank_enable\[bank\])/.enable     (1'b1)/
     s/\.chip_enable (bank_enable\[bank\])/.chip_enable (1'b1)/" "macro output hold"

echo "$passed passed, $failed failed"
[ -n "$failures" ] && echo "failed:$failures"
[ "$failed" -eq 0 ]

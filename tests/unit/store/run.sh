#!/bin/sh
# Parameter store, interpolator and register tests
#
# Usage: run.sh [--synth]
# --synth adds a quick synthesis of the interpolator, the register block and
# the register port, for cell counts, gating share and timing margin.

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/store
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

# Run a bench through the simulator hook; it must also print PASS, so that a
# run that stops early fails
sim() {
    bench=$1
    seed=$2
    shift 2
    work=$build/sim_$bench
    "$root/tools/unit_sim.sh" "$work" "$here/$bench.f" "tb_$bench" "$seed" "$@" > "$work.out" 2>&1
    status=$?
    cat "$work.out"
    [ "$status" -eq 0 ] && grep -q '^PASS' "$work.out"
}

interp() {
    sim interp "$@"
}

regs() {
    test=$1
    seed=$2
    shift 2
    sim regs "$seed" "TEST=\"$test\"" "$@"
}

# Lint with Verilator's full warning set, unused bits aside
lint() {
    top=$1
    shift
    verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module "$top" \
        "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" "$root/tb/macros/fakeram_256x128.sv" \
        "$rtl/mfit_clock_gate.sv" "$rtl/mfit_sync.sv" "$rtl/mfit_sram_256x128.sv" "$@"
}

# Build and run a bench in Verilator, as sign-off runs benches there
verilated() {
    bench=$1
    shift
    work=$build/verilator_$bench
    mkdir -p "$work"
    verilator --binary --timing --assert --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
        "$@" -F "$here/$bench.f" --top-module "tb_$bench" -Mdir "$work" -j 2 --build-jobs 2 || return 1
    "$work/Vtb_$bench" +seed=5 > "$work/out.txt" 2>&1
    status=$?
    cat "$work/out.txt"
    [ "$status" -eq 0 ] && grep -q '^PASS' "$work/out.txt"
}

# Break a copy of the store with one sed script and expect the named check of
# the store bench to fail
fault() {
    name=$1
    script=$2
    expected=$3
    work=$build/mutant/$name
    mkdir -p "$work"
    sed "$script" "$rtl/mfit_param_store.sv" > "$work/mfit_param_store.sv"
    if cmp -s "$work/mfit_param_store.sv" "$rtl/mfit_param_store.sv"; then
        echo "the line to change was not found"
        return 1
    fi
    diff "$rtl/mfit_param_store.sv" "$work/mfit_param_store.sv"
    sed -e "s|^../../../rtl/mfit_param_store.sv|$work/mfit_param_store.sv|" -e "s|^\.\./\.\./\.\./|$root/|" \
        -e "s|^tb_param_store.sv|$here/tb_param_store.sv|" "$here/param_store.f" > "$work/param_store.f"
    "$root/tools/unit_sim.sh" "$work" "$work/param_store.f" tb_param_store 1 CYCLES=6000 > "$work/out.txt" 2>&1
    cat "$work/out.txt"
    ! grep -q '^PASS' "$work/out.txt" && grep -q "^check $expected: [1-9]" "$work/out.txt"
}

synth() {
    "$root/tools/unit_synth.sh" "$build/synth_$1" "$2" "$here/unit.sdc" "" \
        "$rtl/mfit_clock_gate.sv" "$rtl/mfit_sync.sv" "$rtl/$2.sv" | tee "$build/synth_$1.txt"
}

echo "store tests in $build"
check lint_param_store lint mfit_param_store "$rtl/mfit_param_store.sv"
check lint_interp lint mfit_interp "$rtl/mfit_interp.sv"
check lint_regs lint mfit_regs "$rtl/mfit_regs.sv"
check lint_reg_port lint mfit_reg_port "$rtl/mfit_reg_port.sv"

# Interpolator and store against the reference interpolation
for seed in 1 2 3; do
    check "interp_basic_seed$seed" interp "$seed" FRAMES=6 MAX_ROWS=12
done
check interp_one_row interp 4 FRAMES=6 MIN_ROWS=1 MAX_ROWS=1 READY_PERCENT=60
check interp_two_rows interp 5 FRAMES=12 MIN_ROWS=2 MAX_ROWS=2 READY_PERCENT=70
check interp_three_rows interp 6 FRAMES=8 MIN_ROWS=3 MAX_ROWS=3 READY_PERCENT=50
check interp_saturation interp 7 FRAMES=6 MAX_ROWS=6 EXTREME_PERCENT=80
check interp_slow_retire interp 8 FRAMES=4 MAX_ROWS=10 RETIRE_GAP=3000 READY_PERCENT=50
for seed in 9 10; do
    check "interp_boundary_stall_seed$seed" interp "$seed" FRAMES=6 MAX_ROWS=24 BOUNDARY_STALL=8000 \
        READY_PERCENT=80
done
check interp_boundary_stall_slow interp 11 FRAMES=4 MAX_ROWS=8 RETIRE_GAP=200 BOUNDARY_STALL=5000 \
    READY_PERCENT=20
for seed in 12 13; do
    check "interp_random_ready_seed$seed" interp "$seed" FRAMES=5 MAX_ROWS=40 READY_PERCENT=30 CONTENTION=30
done
check interp_contention interp 14 FRAMES=4 MAX_ROWS=20 CONTENTION=95 READY_PERCENT=90
check interp_full_height interp 15 FRAMES=2 MIN_ROWS=192 MAX_ROWS=192 READY_PERCENT=90 CONTENTION=20
check interp_row_period interp 16 FRAMES=2 MIN_ROWS=40 MAX_ROWS=40 RETIRE_MIN=1200 RETIRE_GAP=1200 \
    LAG_LIMIT=400 CONTENTION=10
check interp_reset interp 17 FRAMES=5 RESET_FRAME=1 READY_PERCENT=60 RETIRE_GAP=50
check interp_reset_stall interp 18 FRAMES=4 RESET_FRAME=2 BOUNDARY_STALL=3000 READY_PERCENT=40

# Register port and register block against the register model
check regs_reset_values regs reset_values 1
check regs_reset_values_lanes3 regs reset_values 2 LANES=3
check regs_access regs access 3
check regs_meet regs meet 4
check regs_param regs param 5 ACCESSES=300
for seed in 6 7; do
    check "regs_random_seed$seed" regs random "$seed" ACCESSES=400
done
check regs_random_drift regs random 8 ACCESSES=300 CORE_HALF_PS=451 REG_PHASE_PS=1234
check regs_resets regs resets 9
check regs_resets_phase regs resets 10 REG_PHASE_PS=333
check regs_resets_drift regs resets 11 CORE_HALF_PS=451 REG_PHASE_PS=4999
check regs_resets_core_3ns regs resets 12 CORE_HALF_PS=1500
for seed in 13 14; do
    check "regs_reset_traffic_seed$seed" regs reset_traffic "$seed" ACCESSES=100
done

# Parameter store against the store model, with its macro clocks gated
for seed in 1 2 3; do
    check "param_store_seed$seed" sim param_store "$seed"
done
check param_store_busy sim param_store 4 REQUEST_PERCENT=80
check param_store_quiet sim param_store 5 REQUEST_PERCENT=10
check param_store_long_holds sim param_store 6 CYCLES=30000 GAP_MAX=2000 HOLD_MAX=1500

# The same benches in Verilator
check verilator_interp verilated interp -GFRAMES=5 -GMAX_ROWS=20 -GBOUNDARY_STALL=3000 -GREADY_PERCENT=60 \
    -GCONTENTION=30 -GRESET_FRAME=2
check verilator_regs verilated regs -GTEST='"all"'
check verilator_param_store verilated param_store

# Faults in the store's clock gating that the store bench must catch
bank_gate='/u_sram_gate/,/);/'
check fault_write_clock_lost fault write_clock_lost \
    "$bank_gate s/\.enable     (bank_enable\[bank\])/.enable     (pr_grant[bank] | ir_grant[bank] | rr_grant[bank])/" \
    "read data"
check fault_late_enable fault late_enable \
    "s/^\( *\)assign bank_enable\[bank\] = .*/&\n\1logic late_enable;/
     s/^\( *\)logic late_enable;/&\n\1always_ff @(posedge clk) late_enable <= bank_enable[bank];/M
     $bank_gate s/\.enable     (bank_enable\[bank\])/.enable     (late_enable)/" "read data"
check fault_free_clock fault free_clock "$bank_gate s/\.enable     (bank_enable\[bank\])/.enable     (1'b1)/" \
    "gated clock"
check fault_no_test_enable fault no_test_enable "$bank_gate s/\.test_enable(scan_en)/.test_enable(1'b0)/" \
    "gated clock"
check fault_macro_reread fault macro_reread \
    "$bank_gate s/\.enable     (bank_enable\[bank\])/.enable     (1'b1)/
     s/\.chip_enable (bank_enable\[bank\])/.chip_enable (1'b1)/" "macro output hold"

if [ "$1" = "--synth" ]; then
    check synth_interp synth interp mfit_interp
    check synth_regs synth regs mfit_regs
    check synth_reg_port synth reg_port mfit_reg_port
    for unit in interp regs reg_port; do
        sed "s/^/$unit: /" "$build/synth_$unit.txt"
    done
fi

echo "$passed passed, $failed failed"
[ -n "$failures" ] && echo "failed:$failures"
[ "$failed" -eq 0 ]

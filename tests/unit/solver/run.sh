#!/bin/sh
# Solver tests

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/solver
rtl=$root/rtl
mkdir -p "$build"

seed=1
problems=600
fma_count=2000000
do_synth=0
while [ $# -gt 0 ]; do
    case $1 in
        --seed) seed=$2; shift ;;
        --problems) problems=$2; shift ;;
        --fma) fma_count=$2; shift ;;
        --synth) do_synth=1 ;;
        *) echo "usage: run.sh [--seed N] [--problems N] [--fma N] [--synth]"; exit 2 ;;
    esac
    shift
done

passed=0
failed=0
failures=""

# Run one test, keep its log and count the result
check() {
    name=$1
    shift
    log=$build/$name.log
    printf '%-34s ' "$name"
    start=$(date +%s)
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "pass ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL ($(( $(date +%s) - start )) s), see $log"
        grep -m 5 -E 'MISMATCH|FAIL|ERROR|Error|rror:' "$log" | sed 's/^/    /'
    fi
}

# Rebuild the program and seed table and compare with the committed ones
generated() {
    mkdir -p "$build/generated"
    python3 "$root/scripts/mfit_solver_gen.py" --rtl "$build/generated" --report || return 1
    diff "$build/generated/mfit_solver_program.sv" "$rtl/mfit_solver_program.sv" &&
        diff "$build/generated/mfit_rsqrt_seed.sv" "$rtl/mfit_rsqrt_seed.sv"
}

# Compare the seed table with the reference model's
seed_table() {
    make -s -C "$root/model" "$root/build/model/mfit_seed" || return 1
    "$root/build/model/mfit_seed" | tr -s ' \n' ' ' | sed 's/ $//' > "$build/seed_model.txt"
    sed -n "s/^ *6'd[0-9]*: {scaled, squared} = {8'd\([0-9]*\),.*/\1/p" "$rtl/mfit_rsqrt_seed.sv" |
        tr '\n' ' ' | sed 's/ $//' > "$build/seed_rtl.txt"
    echo "model: $(cat "$build/seed_model.txt")"
    echo "rtl:   $(cat "$build/seed_rtl.txt")"
    [ -s "$build/seed_rtl.txt" ] && cmp "$build/seed_model.txt" "$build/seed_rtl.txt"
}

lint() {
    verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module mfit_solver \
        -GSLOTS="$1" "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" "$rtl/mfit_clock_gate.sv" \
        "$rtl/mfit_leading_zeros.sv" "$rtl/mfit_fma.sv" "$rtl/mfit_int_to_float.sv" \
        "$rtl/mfit_rsqrt_seed.sv" "$rtl/mfit_solver_program.sv" "$rtl/mfit_solver_context.sv" \
        "$rtl/mfit_solver.sv"
}

# FMA pipeline against fmaf with flushing, in a C++ harness
fma() {
    work=$build/fma
    mkdir -p "$work"
    verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module mfit_fma \
        -Mdir "$work" -CFLAGS "-O2 -ffp-contract=off" -o fma_harness \
        "$rtl/mfit_fma.sv" "$rtl/mfit_leading_zeros.sv" "$rtl/mfit_clock_gate.sv" \
        "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" "$here/fma_harness.cpp" > "$work/build.txt" 2>&1 ||
        { cat "$work/build.txt"; return 1; }
    "$work/fma_harness" "+count=$fma_count" "+seed=$seed"
}

# Check operands that the solver never sends against binary32 results worked
# out by hand, in the simulator and in Verilator
fma_special() {
    work=$build/fma_special
    mkdir -p "$work"
    "$root/tools/unit_sim.sh" "$work/sim" "$here/fma_special.f" fma_special_tb "$seed" > "$work/sim.txt" 2>&1
    status=$?
    cat "$work/sim.txt"
    [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$work/sim.txt" || return 1
    (cd "$here" && verilator --binary --timing --assert --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint \
        -Wno-style -F "$here/fma_special.f" --top-module fma_special_tb -Mdir "$work/verilator" \
        -o fma_special_tb) > "$work/build.txt" 2>&1 || { tail -20 "$work/build.txt"; return 1; }
    "$work/verilator/fma_special_tb" > "$work/verilator.txt" 2>&1
    status=$?
    cat "$work/verilator.txt"
    [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$work/verilator.txt"
}

# Change one line of a copy of the FMA and expect the special bench to fail
fma_changed() {
    name=$1
    edit=$2
    work=$build/fma_changed_$name
    mkdir -p "$work"
    sed "$edit" "$rtl/mfit_fma.sv" > "$work/mfit_fma.sv"
    if cmp -s "$work/mfit_fma.sv" "$rtl/mfit_fma.sv"; then
        echo "the line to change was not found: $edit"
        return 1
    fi
    sed -e "s|^\.\./\.\./\.\./rtl/mfit_fma.sv|$work/mfit_fma.sv|" -e "s|^\.\./\.\./\.\./|$root/|" \
        -e "s|^fma_special_tb.sv|$here/fma_special_tb.sv|" "$here/fma_special.f" > "$work/files.f"
    "$root/tools/unit_sim.sh" "$work" "$work/files.f" fma_special_tb "$seed" > "$work/out.txt" 2>&1
    cat "$work/out.txt"
    grep -q '^BENCH FAIL' "$work/out.txt" && ! grep -q '^BENCH PASS' "$work/out.txt"
}

# Problems from tile windows, solved by the reference model. MODEL_BUILD may
# name another build of the model to solve them with.
vectors() {
    if [ -n "$MODEL_BUILD" ]; then
        solve=$MODEL_BUILD/mfit_solve
    else
        make -s -C "$root/model" "$root/build/model/mfit_solve" || return 1
        solve=$root/build/model/mfit_solve
    fi
    [ -x "$solve" ] || { echo "no solve program at $solve"; return 1; }
    python3 "$here/problems.py" --seed "$seed" --count "$problems" --out "$build/problems.txt" \
        --kinds "$build/kinds.txt" || return 1
    "$solve" < "$build/problems.txt" > "$build/expected.txt" || return 1
    python3 "$here/problems.py" --out "$build/problems.txt" --expected "$build/expected.txt" \
        --vectors "$build/vectors.hex" || return 1
    echo "reference: $solve, $(wc -l < "$build/expected.txt") results"
    paste -d ' ' "$build/kinds.txt" "$build/expected.txt" | awk '
        { n[$1]++; d[$1] += $8; for (i = 2; i <= 7; i++) if ($i == 524287 || $i == -524288) s[$1]++ }
        END { for (k in n) printf "  %-10s %4d problems, %4d degenerate, %4d clipped fields\n",
              k, n[k], d[k], s[k] }'
}

# Solver bench in Verilator, as sign-off runs benches
verilated() {
    slots=$1
    work=$build/verilator_$slots
    mkdir -p "$work"
    (cd "$here" && verilator --binary --timing --assert -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
        -GSLOTS="$slots" -F "$here/solver.f" --top-module solver_tb -Mdir "$work" \
        -o solver_tb) > "$work/build.txt" 2>&1 || { tail -20 "$work/build.txt"; return 1; }
}

bench() {
    slots=$1
    mode=$2
    burst=$3
    "$build/verilator_$slots/solver_tb" "+vectors=$build/vectors.hex" "+mode=$mode" \
        "+burst=$burst" "+seed=$seed" > "$build/out.txt" 2>&1
    status=$?
    cat "$build/out.txt"
    [ "$status" -eq 0 ] && grep -q 'SOLVER PASS' "$build/out.txt"
}

# The same bench in the project's simulator, four-state
simulated() {
    slots=$1
    work=$build/sim_$slots
    mkdir -p "$work"
    # The hook passes no plusargs, so the bench takes its defaults: random
    # mode and vectors.hex in its working folder.
    cp "$build/vectors.hex" "$work/vectors.hex"
    "$root/tools/unit_sim.sh" "$work" "$here/solver.f" solver_tb "$seed" "SLOTS=$slots" \
        > "$work/out.txt" 2>&1
    status=$?
    cat "$work/out.txt"
    [ "$status" -eq 0 ] && grep -q 'SOLVER PASS' "$work/out.txt"
}

synth() {
    slots=$1
    shift
    "$root/tools/unit_synth.sh" "$build/synth_$slots$*" mfit_solver "$here/unit.sdc" "SLOTS=$slots" \
        "$rtl/mfit_clock_gate.sv" "$rtl/mfit_leading_zeros.sv" "$rtl/mfit_fma.sv" \
        "$rtl/mfit_int_to_float.sv" "$rtl/mfit_rsqrt_seed.sv" "$rtl/mfit_solver_program.sv" \
        "$rtl/mfit_solver_context.sv" "$rtl/mfit_solver.sv"
}

echo "solver tests in $build, seed $seed"
check generated_files generated
check seed_table_matches_model seed_table
check lint_slots2 lint 2
check lint_slots3 lint 3
check fma_against_fmaf fma
grep -h '^fma: seed' "$build/fma_against_fmaf.log"
check fma_special_operands fma_special
check fma_nan_test_of_b_broken fma_changed b_nan "136s/(b_exp == 8'hff)/(b_exp == 8'hfd)/"
check fma_boundary_flag_stuck fma_changed boundary "410s/s3_exp == lead_signed;/1'b1;/"
check reference_vectors vectors
check verilator_build_slots2 verilated 2
check verilator_build_slots3 verilated 3
check slots2_single bench 2 single 1
check slots2_burst bench 2 burst 2
check slots2_random bench 2 random 2
check slots3_single bench 3 single 1
check slots3_burst2 bench 3 burst 2
check slots3_burst3 bench 3 burst 3
check slots3_random bench 3 random 3
check simulator_slots2 simulated 2
check simulator_slots3 simulated 3

# Latency from snap_valid to res_valid, by problems in flight
for log in slots2_single slots2_burst slots3_burst3 slots3_random; do
    grep -h 'latency' "$build/$log.log" | sed 's/^solver: /latency: /'
done

# Synthesize the solver alone on request, at the clock and at 700 ps
if [ $do_synth -eq 1 ]; then
    check synth_slots2 synth 2
    check synth_slots3 synth 3
    export UNIT_PERIOD=700
    check synth_slots3_700ps synth 3 _700ps
    unset UNIT_PERIOD
    for log in synth_slots2 synth_slots3 synth_slots3_700ps; do
        grep -h -E 'FLOW-040|behind' "$build/$log.log" | sed "s/^/$log: /"
    done
fi

echo "$passed passed, $failed failed"
[ -n "$failures" ] && echo "failed:$failures"
[ "$failed" -eq 0 ]

#!/bin/sh
# Scan shift simulation of a netlist

cd "$(dirname "$0")/.." || exit 1
root=$(pwd)

fail() {
    echo "scan_shift: $1"
    echo "SCAN SHIFT FAIL"
    exit 1
}

# Take the netlist, the chain record and a run name, the configuration's final layout by default
config=${CONFIG:-mfit_1g25}
build=${BUILD_DIR:-build/mfit_1g25}
netlist=${1:-$build/final/mfit.v}
chain_record=${2:-$build/place/chains.txt}
name=${3:-final}
seed=${SEED:-1}
work=build/checks/scan/$config/$name
sim_hook=${SIM_HOOK:-tools/unit_sim.sh}

# Check that every input and tool is there
for file in "$netlist" "$chain_record" scripts/scan_shift_tb.sv scripts/scan_chains.py \
        tb/cells/ICGx1_ASAP7_75t_R.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram_256x128.sv \
        tools/cell_models.sh "$sim_hook"; do
    [ -f "$file" ] || fail "$file not found"
done
command -v python3 >/dev/null || fail "python3 not found"
mkdir -p "$work"

# Make the cell models, empty ones for taps and fill, and the chain includes
echo "scan_shift: cell models from the kit's Liberty"
tools/cell_models.sh "$work/cells.v" || fail "no cell models"
sed -n 's/^ *\(TAPCELL\|FILLER\|DECAP\)\([A-Za-z0-9_]*\) .*/\1\2/p' "$netlist" | sort -u |
    awk '{ print "module " $1 "; endmodule" }' >"$work/physical.v"
echo "scan_shift: $(wc -l <"$work/physical.v") physical-only cell types get empty models"

# Give every other clock-gate cell of the netlist the testbench's gate model,
# since the Liberty models leave clock gates out and the size and flavour
# do not change the function
sed -n 's/^ *\(ICG[A-Za-z0-9_]*\) .*/\1/p' "$netlist" | sort -u | grep -vx ICGx1_ASAP7_75t_R |
    while read -r cell; do
        sed "s/\bICGx1_ASAP7_75t_R\b/$cell/" tb/cells/ICGx1_ASAP7_75t_R.sv
    done >"$work/gates.v"
echo "scan_shift: $(grep -c '^module' "$work/gates.v") more clock-gate cell types take the testbench's gate model"
echo "scan_shift: $config, chains of $chain_record on $netlist"
python3 scripts/scan_chains.py "$chain_record" "$netlist" "$work" || fail "the chain record does not fit the netlist"

# Write the file list with absolute paths, since the simulator runs in its own folder
cat >"$work/files.f" <<EOF
+incdir+$root/$work
$root/$work/cells.v
$root/$work/physical.v
$root/tb/cells/ICGx1_ASAP7_75t_R.sv
$root/$work/gates.v
$root/tb/macros/fakeram_256x64.sv
$root/tb/macros/fakeram_256x128.sv
$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
$root/scripts/scan_shift_tb.sv
+chains=$(cd "$(dirname "$chain_record")" && pwd)/$(basename "$chain_record")
EOF

# Run the shift, showing the testbench's progress as it comes
log=$work/sim.log
echo "scan_shift: simulating, seed $seed, log in $log"
start=$(date +%s)
"$sim_hook" "$root/$work/sim" "$work/files.f" scan_shift_tb "$seed" >"$log" 2>&1 &
sim_pid=$!
shown=0
while kill -0 "$sim_pid" 2>/dev/null; do
    sleep 2
    lines=$(grep -c '^scan shift:' "$log")
    if [ "$lines" -gt "$shown" ]; then
        grep '^scan shift:' "$log" | tail -n +$((shown + 1))
        shown=$lines
    fi
done
wait "$sim_pid"
status=$?
grep '^scan shift:' "$log" | tail -n +$((shown + 1))
echo "scan_shift: simulator exit status $status after $(( $(date +%s) - start )) s"

# Judge the log
grep '^ERROR' "$log" | head -n 24
grep -E '^(chain|sram) ' "$log"
last=$(grep -E '^SCAN (PASS|FAIL)' "$log" | tail -n 1)
[ -n "$last" ] || { tail -n 20 "$log"; fail "the testbench gave no verdict"; }
echo "scan_shift: $last"
[ "$status" -eq 0 ] || fail "the simulation failed"
[ "$last" = "SCAN PASS" ] || fail "wrong bits at the scan outputs or in the chains"
grep -q '^ERROR' "$log" && fail "the testbench reported errors"
echo "SCAN SHIFT PASS"

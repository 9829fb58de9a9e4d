#!/bin/bash
# SRAM access rates and macro power by workload window

cd "$(dirname "$0")/.." || exit 1

config=${CONFIG:-mfit_1g25}
record=${DESIGN_RECORD:-design.json}
work=build/access/$config
sim_hook=tools/activity_sim.sh
monitor=${SRAM_ACCESS_MONITOR:-scripts/sram_access_monitor.sv}
test_name=${SRAM_ACCESS_TEST:-workload}
liberty_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM
windows="full idle preview"
edges="full_start_ns full_end_ns idle_start_ns idle_end_ns preview_start_ns preview_end_ns"
started=$SECONDS

# Each macro and its abstract
macros="
u_ring.g_bank[0].u_sram fakeram_256x64
u_ring.g_bank[1].u_sram fakeram_256x64
u_ring.g_bank[2].u_sram fakeram_256x64
u_ring.g_bank[3].u_sram fakeram_256x64
u_ring.g_bank[4].u_sram fakeram_256x64
u_ring.g_bank[5].u_sram fakeram_256x64
u_ring.g_bank[6].u_sram fakeram_256x64
u_ring.g_bank[7].u_sram fakeram_256x64
u_param_store.g_bank[0].u_sram fakeram_256x128
u_param_store.g_bank[1].u_sram fakeram_256x128
"

say() {
    echo "sram_access: $1"
}

fail() {
    say "$1"
    echo "SRAM ACCESS FAIL"
    exit 1
}

# Check that every tool and input is there
for command in python3 awk sed; do
    command -v "$command" >/dev/null || fail "$command not found"
done
for file in "$record" tb/bench.f "$sim_hook" "$monitor" "$liberty_dir/fakeram_256x64.lib" \
        "$liberty_dir/fakeram_256x128.lib"; do
    [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$work" || fail "can't make $work"
rm -f "$work"/*.log "$work"/*.status "$work"/*.f

# Read the RTL files, defines, clk period and lane count of the design
# record. The lane count is the record's MFIT_LANES, or else the RTL's own
# default.
read_record() {
    python3 - "$record" "$1" <<'EOF'
import json, re, sys

record = json.load(open(sys.argv[1]))
defines = record.get("defines") or {}
if sys.argv[2] == "files":
    print("\n".join(record["files"]))
elif sys.argv[2] == "defines":
    print(" ".join("%s=%s" % item for item in defines.items()))
elif sys.argv[2] == "period":
    print([clock for clock in record["clocks"] if clock["port"] == "clk"][0]["period_ns"])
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
period_ns=$(read_record period) || fail "no clk period in $record"
lanes=$(read_record lanes) || fail "no lane count for $record"
defines=${RTL_DEFINES-$record_defines}
say "$config: $record, clk $period_ns ns, defines: ${defines:-none}, $lanes lanes expected"

# Write the file lists, the bench's own with the defines and RTL of the design record
{
    for define in $defines; do
        echo "+define+$define"
    done
    grep '^[-+]' tb/bench.f
    echo "$rtl_files"
    grep -v '^[-+]' tb/bench.f | grep -v '^rtl/' | grep -v '^[[:space:]]*$'
} >"$work/bench.f"
for file in $(grep -v '^[-+]' "$work/bench.f"); do
    [ -f "$file" ] || fail "$file not found"
done
grep -q '^tb/mfit_tb.sv$' "$work/bench.f" || fail "tb/bench.f does not list tb/mfit_tb.sv"
{
    cat "$work/bench.f"
    echo "$monitor"
} >"$work/monitor.f"

# Run the bench through the simulator hook, showing window edges as they come
run_bench() {
    local name=$1 file_list=$2 tops=$3
    shift 3
    local log=$work/$name.log
    local shown=0 status count reported
    say "$name run: $(grep -c -v '^[-+]' "$file_list") files, +test=$test_name +period_ns=$period_ns, log in $log"
    "$sim_hook" "$file_list" "$tops" "$log" - - - - +test="$test_name" +period_ns="$period_ns" "$@" &
    local pid=$!
    while kill -0 "$pid" 2>/dev/null; do
        sleep 2
        count=$(grep -c '^FIGURE .*_ns ' "$log" 2>/dev/null)
        if [ "${count:-0}" -gt "$shown" ]; then
            grep '^FIGURE .*_ns ' "$log" | sed -n "$((shown + 1)),\$p" | sed "s/^FIGURE /sram_access:   $name run: /"
            shown=$count
        fi
    done
    wait "$pid"
    status=$?
    if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS$' "$log"; then
        grep -E 'ERROR|Error|error' "$log" | head -n 8 | sed 's/^/    /'
        fail "$name run: the bench failed (hook exit $status, $(grep -m 1 '^BENCH ' "$log" || echo 'no BENCH line')), see $log"
    fi
    reported=$(sed -n 's/^FIGURE lanes //p' "$log" | tail -n 1)
    [ "$reported" = "$lanes" ] || fail "$name run: the block reports ${reported:-no} lanes, $record gives $lanes"
    say "$name run: BENCH PASS after $((SECONDS - started)) s"
}

# Read one window edge in ps
edge_ps() {
    sed -n "s/^FIGURE $2 \([0-9.]*\)\$/\1/p" "$1" | tail -n 1 | awk 'NF { printf "%d\n", $1 * 1000 + 0.5 }'
}

# Find the window edges in a run of the bench alone. The monitored run takes
# them as plusargs, and must print the same edges again.
run_bench edge "$work/bench.f" mfit_tb
missing=""
plusargs=""
for edge in $edges; do
    value=$(edge_ps "$work/edge.log" "$edge")
    if [ -z "$value" ]; then
        missing="$missing $edge"
        continue
    fi
    plusargs="$plusargs +access_${edge%_ns}_ps=$value"
done
[ -z "$missing" ] || fail "the bench printed no window edge for:$missing"
for window in $windows; do
    start=$(edge_ps "$work/edge.log" "${window}_start_ns")
    end=$(edge_ps "$work/edge.log" "${window}_end_ns")
    [ "$end" -gt "$start" ] || fail "the $window window ends at $end ps, not after its start at $start ps"
    say "$window window from $start to $end ps"
done

# Count the accesses with the monitor beside the bench
run_bench monitor "$work/monitor.f" mfit_tb,sram_access_monitor $plusargs
for edge in $edges; do
    [ "$(edge_ps "$work/monitor.log" "$edge")" = "$(edge_ps "$work/edge.log" "$edge")" ] ||
        fail "the monitored run moved $edge from $(edge_ps "$work/edge.log" "$edge") ps to $(edge_ps "$work/monitor.log" "$edge") ps"
done

# Check that every count line is there, once
missing=0
while read -r macro abstract; do
    [ -n "$macro" ] || continue
    for window in $windows; do
        count=$(grep -c -F "ACCESS $window $macro " "$work/monitor.log")
        if [ "$count" -ne 1 ] ||
            ! grep -F "ACCESS $window $macro " "$work/monitor.log" | grep -Eq ' [0-9]+ [0-9]+ [0-9]+ [0-9]+$'; then
            say "$count count lines for $macro in the $window window, expected one with four counts"
            missing=$((missing + 1))
        fi
    done
done <<<"$macros"
[ "$missing" -eq 0 ] || fail "$missing count lines missing or malformed in $work/monitor.log"

# Read the clock pin's energy and the leakage from each abstract
liberty_figures() {
    awk -v file="$1" '
        function fail(message) { print "sram_access: " file ": " message > "/dev/stderr"; failed = 1; exit 1 }
        /^[ \t]*(pin|bus)[ \t]*\(/ { in_clock = $0 ~ /pin[ \t]*\([ \t]*clk[ \t]*\)/ }
        /voltage_unit/ { volts = $0 ~ /"1V"/ }
        /capacitive_load_unit/ { picofarads = $0 ~ /\(1, *pf\)/ }
        /leakage_power_unit/ { microwatts = $0 ~ /"1uW"/ }
        in_clock && /rise_power/ { kind = "rise" }
        in_clock && /fall_power/ { kind = "fall" }
        in_clock && kind != "" && /values/ {
            text = $0
            sub(/^[^"]*"/, "", text)
            sub(/".*$/, "", text)
            count = split(text, values, /[ ,]+/)
            for (i = 1; i <= count; i++) {
                if (values[i] == "") continue
                if (energy[kind] != "" && values[i] + 0 != energy[kind] + 0)
                    fail("the clk " kind " energy depends on the slew, which this script does not know")
                energy[kind] = values[i]
            }
            kind = ""
        }
        /cell_leakage_power/ { leakage = $3; sub(/;/, "", leakage) }
        END {
            if (failed) exit 1
            if (!volts || !picofarads || !microwatts) fail("units are not 1V, 1pf and 1uW")
            if (energy["rise"] == "" || energy["fall"] == "") fail("no clk internal power")
            if (leakage == "") fail("no cell leakage power")
            print energy["rise"], energy["fall"], leakage
        }' "$1"
}
abstracts=""
for abstract in fakeram_256x64 fakeram_256x128; do
    figures=$(liberty_figures "$liberty_dir/$abstract.lib") || fail "can't read $liberty_dir/$abstract.lib"
    read -r rise fall leakage <<<"$figures"
    say "$abstract: clk rise $rise pJ, fall $fall pJ, leakage $leakage uW ($liberty_dir/$abstract.lib)"
    abstracts="$abstracts$abstract $figures"$'\n'
done

# Tabulate rate and power by window
awk -v period="$period_ns" -v plusargs="$plusargs" -v abstracts="$abstracts" -v macros="$macros" '
    BEGIN {
        count = split(abstracts, lines, "\n")
        for (i = 1; i <= count; i++) {
            if (split(lines[i], field, " ") == 4) {
                energy[field[1]] = field[2] + field[3]
                leakage[field[1]] = field[4] / 1000
            }
        }
        count = split(macros, lines, "\n")
        for (i = 1; i <= count; i++) {
            if (split(lines[i], field, " ") == 2) {
                order[++macro_count] = field[1]
                kind[field[1]] = field[2]
            }
        }
        count = split(plusargs, field, " ")
        for (i = 1; i <= count; i++) {
            split(field[i], pair, "=")
            name = pair[1]
            sub(/^\+access_/, "", name)
            sub(/_ps$/, "", name)
            edge_ps[name] = pair[2]
        }
        window_count = split("full idle preview", window_order, " ")
        printf "%.3f GHz clk; dynamic power is the rise and fall energy of the clk pin at each clock edge of the macro,\n", 1 / period
        print "other pins left out; ungated is a clock edge in every cycle of the window"
    }
    $1 == "ACCESS" {
        reads[$2, $3] = $4; writes[$2, $3] = $5; clock_edges[$2, $3] = $6; cycles[$2] = $7
    }
    END {
        for (w = 1; w <= window_count; w++) {
            window = window_order[w]
            span = (edge_ps[window "_end"] - edge_ps[window "_start"]) / 1000
            printf "\n%s window: %.3f to %.3f ns, %.3f ns, %d clk cycles (%.1f expected from the span)\n", window,
                edge_ps[window "_start"] / 1000, edge_ps[window "_end"] / 1000, span, cycles[window], span / period
            printf "%-31s %-15s %9s %9s %9s %8s %9s %9s %9s %9s\n", "macro", "abstract", "reads", "writes",
                "clk edges", "rate %", "edges/ns", "dyn mW", "ungated", "leak mW"
            sum_reads = sum_writes = sum_edges = sum_dynamic = sum_ungated = sum_leakage = 0
            for (m = 1; m <= macro_count; m++) {
                macro = order[m]
                dynamic = clock_edges[window, macro] * energy[kind[macro]] / span
                ungated = cycles[window] * energy[kind[macro]] / span
                printf "%-31s %-15s %9d %9d %9d %8.2f %9.4f %9.4f %9.4f %9.4f\n", macro, kind[macro],
                    reads[window, macro], writes[window, macro], clock_edges[window, macro],
                    100 * clock_edges[window, macro] / cycles[window], clock_edges[window, macro] / span,
                    dynamic, ungated, leakage[kind[macro]]
                if (clock_edges[window, macro] != reads[window, macro] + writes[window, macro])
                    mismatch[++mismatches] = sprintf("%s %s: %d clock edges against %d enabled cycles", window,
                        macro, clock_edges[window, macro], reads[window, macro] + writes[window, macro])
                sum_reads += reads[window, macro]
                sum_writes += writes[window, macro]
                sum_edges += clock_edges[window, macro]
                sum_dynamic += dynamic
                sum_ungated += ungated
                sum_leakage += leakage[kind[macro]]
            }
            printf "%-31s %-15s %9d %9d %9d %8.2f %9.4f %9.4f %9.4f %9.4f\n", "all ten macros", "",
                sum_reads, sum_writes, sum_edges, 100 * sum_edges / (cycles[window] * macro_count), sum_edges / span,
                sum_dynamic, sum_ungated, sum_leakage
            total_edges[window] = sum_edges / span
            total_dynamic[window] = sum_dynamic
            total_ungated[window] = sum_ungated
            total_leakage[window] = sum_leakage
        }
        printf "\n%-9s %9s %10s %12s %10s %12s %14s\n", "window", "edges/ns", "dynamic mW", "ungated mW",
            "leakage mW", "gated total", "ungated total"
        for (w = 1; w <= window_count; w++) {
            window = window_order[w]
            printf "%-9s %9.4f %10.4f %12.4f %10.4f %12.4f %14.4f\n", window, total_edges[window],
                total_dynamic[window], total_ungated[window], total_leakage[window],
                total_dynamic[window] + total_leakage[window], total_ungated[window] + total_leakage[window]
        }
        printf "\n"
        if (mismatches == 0) {
            print "every macro took exactly one clock edge in each enabled cycle and none in the others"
        } else {
            for (i = 1; i <= mismatches; i++) print "mismatch " mismatch[i]
        }
    }' "$work/monitor.log" | tee "$work/table.txt"

say "table in $work/table.txt, $((SECONDS - started)) s in all"
grep -q '^every macro took exactly one clock edge' "$work/table.txt" ||
    fail "a macro's clock edges differ from its enabled cycles, see $work/table.txt"
echo "SRAM ACCESS PASS"

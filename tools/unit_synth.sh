#!/bin/sh
# Quick synthesis of a unit
set -e
here=$(cd "$(dirname "$0")" && pwd)
out_dir=$1
mkdir -p "$out_dir"
rm -f "$out_dir/loop.rpt"
gatesyn "$here/synth_unit.tcl" "$@" > "$out_dir/synth.log" 2>&1 || { tail -20 "$out_dir/synth.log"; exit 1; }

# Summarize cells, slack, gating and the loop
grep -E 'FLOW-04[0-4]|FLOW-046' "$out_dir/synth.log" | sed 's/^Note: //'
awk -F'\t' 'NR > 2 && $2 == "kept" { n++; if ($6 ~ /clock gate/) g++ }
    END { if (n) printf "%d of %d registers behind clock gates (%.1f%%)\n", g, n, 100 * g / n }' \
    "$out_dir/registers.tsv"
if [ -f "$out_dir/loop.rpt" ]; then
    awk '/^Endpoint/ && !shown { print "loop: " $0 } /arrival at/ && !shown { print "loop: " $0; shown = 1 }' \
        "$out_dir/loop.rpt"
fi

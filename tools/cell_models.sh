#!/bin/sh
# Cell models from Liberty

# Write delay-free Verilog models of the kit's cells. Clock gates get none
# from Liberty, so the testbench brings its own.
cd "$(dirname "$0")/.." || exit 1
out=$1
[ -n "$out" ] || { echo "usage: tools/cell_models.sh OUT.v" >&2; exit 2; }
command -v gatesyn >/dev/null || { echo "cell_models: gatesyn not found" >&2; exit 1; }

libraries=""
for library in $(scripts/kit_liberty.sh --cells); do
    [ -f "$library" ] || { echo "cell_models: $library not found" >&2; exit 1; }
    libraries="$libraries --lib $library"
done
mkdir -p "$(dirname "$out")"
gatesyn models $libraries -o "$out" >"$out.log" 2>&1 || { tail -20 "$out.log" >&2; exit 1; }
echo "cell_models: $(grep -c '^module' "$out") cell models in $out"

#!/bin/sh
# Patched copy of the sources

cd "$(dirname "$0")/.." || exit 1

fail() {
    echo "eco_src: $1" >&2
    exit 1
}

out=$1
[ -n "$out" ] || fail "usage: scripts/eco_src.sh OUT_DIR PATCH..."
shift
[ $# -gt 0 ] || fail "no patch given"
for patch in "$@"; do
    [ -f "$patch" ] || fail "patch $patch not found"
done

# Start from a clean copy of the RTL, the model, the benches, the scripts
# they run, the design record and every file that a patch touches
rm -rf "$out"
mkdir -p "$out/tests" || fail "can't make $out"
cp -r rtl model tb scripts tools constraints design.json "$out"/ || fail "can't copy the sources"
cp -r tests/unit "$out"/tests/ || fail "can't copy the unit benches"
touched=$(sed -n 's|^+++ b/\([^	 ]*\).*|\1|p' "$@" | sort -u)
for file in $touched; do
    if [ -f "$file" ] && [ ! -f "$out/$file" ]; then
        mkdir -p "$out/$(dirname "$file")"
        cp "$file" "$out/$file"
    fi
done

# Apply the patches in name order, each to the whole copy
for patch in "$@"; do
    echo "eco_src: applying $patch"
    patch -p1 -d "$out" --forward --batch --no-backup-if-mismatch <"$patch" ||
        fail "$patch does not apply"
done
find "$out" -name '*.rej' -o -name '*.orig' | grep -q . && fail "a patch left rejects"

# Check that every RTL file of the patched design record is there
python3 - "$out" <<'EOF' || fail "the patched design record names a missing file"
import json
import os
import sys

out = sys.argv[1]
missing = [f for f in json.load(open(os.path.join(out, "design.json")))["files"]
           if not os.path.isfile(os.path.join(out, f))]
if missing:
    sys.exit("missing: " + " ".join(missing))
EOF
echo "eco_src: patched sources in $out"

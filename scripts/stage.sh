#!/bin/bash
# Build stage by content

set -o pipefail
usage="usage: scripts/stage.sh NAME -i INPUTS -o OUTPUTS [-t TEXT] -- COMMAND..."

name=$1
shift
inputs=""
outputs=""
text=""
while [ $# -gt 0 ]; do
    case $1 in
        -i) inputs=$2; shift 2 ;;
        -o) outputs=$2; shift 2 ;;
        -t) text=$2; shift 2 ;;
        --) shift; break ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done
if [ -z "$name" ] || [ $# -eq 0 ]; then
    echo "$usage" >&2
    exit 2
fi

state_dir=${STAGE_STATE:-build/stages}
mkdir -p "$state_dir"
stamp=$state_dir/$name.sha256
log=$state_dir/$name.log

# Hash the inputs in the order given, then the text and the command. A folder
# counts with every file below it.
files=()
for input in $inputs; do
    if [ -d "$input" ]; then
        while IFS= read -r file; do
            files+=("$file")
        done < <(find "$input" -type f | LC_ALL=C sort)
    elif [ -f "$input" ]; then
        files+=("$input")
    else
        echo "stage $name: input $input is missing" >&2
        exit 1
    fi
done
digest=$(
    {
        sha256sum "${files[@]}"
        printf 'text %s\n' "$text"
        printf 'command %s\n' "$*"
    } | sha256sum | cut -d' ' -f1
)

# Skip the stage when its digest matches the last good run and every output
# is there. File dates play no part.
current=yes
for output in $outputs; do
    [ -e "$output" ] || current=no
done
if [ $current = yes ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "stage $name: up to date"
    exit 0
fi

# Run it, and keep the stamp only after a good run
rm -f "$stamp"
echo "stage $name: running, log in $log"
start=$(date +%s)
"$@" 2>&1 | tee "$log"
status=$?
if [ $status -ne 0 ]; then
    echo "stage $name: failed with status $status after $(( $(date +%s) - start )) s" >&2
    exit $status
fi
for output in $outputs; do
    if [ ! -e "$output" ]; then
        echo "stage $name: the command left no $output" >&2
        exit 1
    fi
done
echo "$digest" > "$stamp"
echo "stage $name: done in $(( $(date +%s) - start )) s"

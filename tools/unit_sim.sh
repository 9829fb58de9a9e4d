#!/bin/sh
# Simulator hook for the unit testbenches
set -e
work_dir=$1
file_list=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
top=$3
seed=$4
shift 4

parameters=""
for parameter in "$@"; do
    parameters="$parameters -G $parameter"
done

mkdir -p "$work_dir"
cd "$work_dir"
exec poppy sim --timescale 1ps/1ps -F "$file_list" --top "$top" $parameters \
    --seed "$seed" "+seed=$seed" --threads 2 --build-threads 2

#!/bin/sh
# Simulator hook for activity runs
file_list=$1
tops=$2
log=$3
saif=$4
scope=$5
from_ps=$6
to_ps=$7
shift 7

# Record no activity for SAIF "-", and run to the end of the test for TO_PS "-"
status=$log.status
options="--threads 1 --build-threads 1 --seed 1 -nospecify --status $status --status-ended"
if [ "$saif" != "-" ]; then
    options="$options --activity $saif --activity-scope $scope --activity-from $from_ps"
fi
if [ "$to_ps" != "-" ]; then
    options="$options -timeout $to_ps"
fi

# Start every flip-flop and latch of the kit's models from a fixed random
# state, as silicon does, because flops without reset would otherwise read X
# until their first load. ACTIVITY_START=x keeps the unknown start.
case ${ACTIVITY_START:-random} in
    random) options="$options -initreg random:${ACTIVITY_START_SEED:-1}" ;;
    x) ;;
    *) echo "activity_sim: ACTIVITY_START must be random or x" >&2; exit 2 ;;
esac

# TOPS holds one or more top modules, separated by commas
for top in $(echo "$tops" | tr ',' ' '); do
    options="$options --top $top"
done

poppy sim -f "$file_list" $options "$@" > "$log" 2>&1
result=$?

# A run cut at the end of its window stops with 1 and reports the timeout.
if [ "$to_ps" != "-" ] && [ "$(sed -n 2p "$status")" = "timeout $to_ps" ]; then
    exit 0
fi
exit $result

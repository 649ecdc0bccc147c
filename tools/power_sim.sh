#!/bin/bash
# Gate-level bench runs for power: the whole run, or the activity over one window
# power_sim.sh full LOG FILE_LIST BENCH_TOP PLUSARGS...
# power_sim.sh window LOG FILE_LIST BENCH_TOP SCOPE FROM_PS UNTIL_PS SAIF PLUSARGS...
set -uo pipefail

mode=$1
log=$2
files=$3
bench_top=$4
shift 4

# The cells' flops and latches start from a random state, as on silicon. Started from X,
# storage that the run never writes, and all logic behind it, would stay X and count no
# toggles at all.
options=(-f $files --top $bench_top --seed 1 --threads ${SIM_THREADS:-3} -nospecify -initreg random:1)
status=$log.status

case $mode in
    full)
        poppy sim "${options[@]}" --status $status --status-ended "$@" > $log 2>&1
        exit $?
        ;;
    window)
        scope=$1
        from=$2
        until=$3
        saif=$4
        shift 4
        ;;
    *)
        echo "unknown mode $mode"
        exit 2
        ;;
esac

# The run is cut at the window's end, so the simulator exits 1. Only a stop by that
# time limit counts as a good window. The status gives the time of the last event
# before the limit, which is checked against the window by the caller.
poppy sim "${options[@]}" --activity $saif --activity-scope $scope --activity-from $from \
    -timeout $until --status $status --status-ended "$@" > $log 2>&1
ended=$(sed -n 2p $status)
if [ "${ended%% *}" != timeout ] || [ "${ended#* }" -gt $until ]; then
    echo "window run ended otherwise than at $until ps:"
    cat $status
    tail -5 $log
    exit 1
fi
if [ ! -s $saif ]; then
    echo "window run wrote no activity"
    exit 1
fi

#!/bin/bash
# One bench run with waves, from a four-state or a random start
# sim_waves.sh FOLDER four_state|random:SEED FILE_LIST BENCH_TOP DESIGN_TOP PLUSARGS...
# Writes FOLDER/run.log, FOLDER/waves.vcd and FOLDER/errors.txt (time and text of each
# failed assertion or $error) and exits with the simulator's status.
set -uo pipefail

folder=$1
start=$2
files=$3
bench_top=$4
design_top=$5
shift 5

case $start in
    four_state)
        start_options=()
        ;;
    random:*)
        start_options=(--two-state=$start --two-state-module $design_top)
        ;;
    *)
        echo "unknown start $start"
        exit 2
        ;;
esac

# The RTL instantiates the kit's clock gate, whose model comes from the kit
cell_models=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

poppy sim -f $files -v $cell_models --top $bench_top --seed 1 --threads ${SIM_THREADS:-4} -nospecify \
    "${start_options[@]}" "$@" -vcd $folder/waves.vcd > $folder/run.log 2>&1
status=$?

awk '
    /^ERROR: / { if (text != "") print "- " text; text = substr($0, 8); next }
    text != "" && $1 == "Time:" { print $2, text; text = ""; next }
    END { if (text != "") print "- " text }
' $folder/run.log > $folder/errors.txt
exit $status

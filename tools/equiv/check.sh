#!/bin/bash
# Equivalence of a level's last netlist (the finished one unless EQUIV_NETLIST names another) with its RTL
# check.sh LEVEL FOLDER THREADS SECONDS HELD_INPUTS REMOVED_OUTPUTS [BOX_PINS], lists with commas
set -euo pipefail

level=$1
folder=$2
threads=$3
seconds=$4
IFS=, read -r -a held <<< "$5"
IFS=, read -r -a removed <<< "$6"
IFS=, read -r -a box_pins <<< "${7:-}"
design=designs/$level.json
netlist=${EQUIV_NETLIST:-build/$level/final.v}

for input in $design $netlist build/$level/synth_stages build/$level/synth_hints; do
    if [ ! -e $input ]; then
        echo "equivalence of $level: no $input"
        exit 1
    fi
done

# The checker refuses paths through links and inputs in its own folder, so it runs in
# the real folder with every input one folder below.
rm -rf "$folder"
mkdir -p "$folder/in"
work=$(readlink -f "$folder")

# Libraries and boxes as synthesis takes them
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
tclsh tools/equiv/inputs.tcl $level > $work/inputs.txt
library_options=()
library_list=""
box_options=()
while read -r kind name; do
    case $kind in
        library)
            file=$(readlink -e "$name")
            library_options+=(--lib "$file")
            library_list+="${library_list:+, }'$file'"
            ;;
        box)
            box_options+=(--blackbox "$name")
            ;;
    esac
done < $work/inputs.txt

# Reference without the scan outputs
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $design)
remove_options=()
for port in "${removed[@]}"; do
    remove_options+=(--remove-port "$port")
done
gatesyn ref --top $level "${library_options[@]}" "${box_options[@]}" "${remove_options[@]}" \
    --findings $work/in/ref.findings -o $work/in/ref.v $files > $work/ref.log 2>&1 \
    || { tail -20 $work/ref.log; exit 1; }

# Netlist copy without them, and the synthesis hints
python3 tools/equiv/drop_ports.py $netlist $work/in/net.v "${removed[@]}"

# Scan inputs of boxes (MODULE.PIN) are tied low in both copies. At the top the flow
# registers each partition chain's input in a port flop, so the pin differs from the
# RTL's; with scan_en held low the partition's own proof shows that nothing reads it.
for box_pin in "${box_pins[@]}"; do
    python3 tools/equiv/tie_box_pins.py $work/in/ref.v $work/ref_tied.v $work/in/net.v $work/net_tied.v \
        "${box_pin%%.*}" "${box_pin#*.}"
    mv $work/ref_tied.v $work/in/ref.v
    mv $work/net_tied.v $work/in/net.v
done
cp -rl build/$level/synth_stages $work/in/stages 2>/dev/null || cp -r build/$level/synth_stages $work/in/stages
cp -rl build/$level/synth_hints $work/in/hints 2>/dev/null || cp -r build/$level/synth_hints $work/in/hints

# An x in the reference, from an out-of-range read or a missing case, may take any
# value in the netlist; the findings say whether there is one.
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' $work/in/ref.findings > $work/x_findings.txt; then
    golden_x=dont_care
    echo "equivalence of $level: x in the reference, taken as any value:"
    sed 's/^/  /' $work/x_findings.txt
fi

# Every clock of the level; with more than one the control rule is off
clocks=$(python3 -c "import json, sys; print(', '.join(\"'%s'\" % clock['port'] for clock in json.load(open(sys.argv[1]))['clocks']))" $design)
control_rule=on
if [[ $clocks == *,* ]]; then
    control_rule=off
fi
constants=""
for input in "${held[@]}"; do
    constants+="${constants:+, }${input%%=*}: ${input#*=}"
done

sed -e "s|@TOP@|$level|" -e "s|@LIBRARIES@|$library_list|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CLOCKS@|$clocks|" -e "s|@CONTROL_RULE@|$control_rule|" -e "s|@CONSTANTS@|$constants|" \
    -e "s|@THREADS@|$threads|" -e "s|@WALL_S@|$seconds|" tools/equiv/job.yaml.in > $work/job.yaml

# Only exit 0 is a pass: 2 (no answer) can hide a real difference
cd $work
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict:' run.log | tail -1 | sed 's/^.*Verdict:/equivalence of '$level':/'
if [ $status -ne 0 ]; then
    tail -20 run.log
    echo "equivalence of $level failed with exit $status, see $work/run.log"
fi
exit $status

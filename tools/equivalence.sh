#!/bin/bash
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: tools/equivalence.sh LEVEL NETLIST JOB_FOLDER, with the settings of tools/flow.mk"
    exit 2
fi
level=$1
netlist=$2
job=$(realpath -m "$3")
root=$(pwd)

rm -rf "$job"
mkdir -p "$job/in"

# REFERENCE
libs=()
for lib in $LIB_FILES $MACRO_LIB_FILES; do
    libs+=(--lib "$(realpath "$lib")")
done
options=()
for box in $SYNTH_BLACKBOXES; do
    options+=(--blackbox "$box")
done
for port in $EQUIV_REMOVE_PORTS; do
    options+=(--remove-port "$port")
done
"$SYNTH_EXE" ref --top "$level" "${libs[@]}" "${options[@]}" --threads "$NUM_CORES" \
    --findings "$job/in/ref.findings" -o "$job/in/ref.v" $VERILOG_FILES

# CANDIDATE
# The scan outputs are compared neither in the reference nor in the netlist.
python3 "$root/scripts/strip_ports.py" "$netlist" "$job/in/net.v" $EQUIV_REMOVE_PORTS
cp -r "$SYNTH_HINTS" "$job/in/hints"

# JOB
golden_x=free
if cut -f1 "$job/in/ref.findings" | grep -qwE 'x|undriven|full_case|parallel_case'; then
    golden_x=dont_care
fi
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [$(for lib in $LIB_FILES $MACRO_LIB_FILES; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$(echo $EQUIV_CLOCKS | sed 's/ /, /g')]"
    echo "constants: {$EQUIV_CONSTANTS}"
    echo "hints: ['in/hints']"
    # Keys that the synthesis hints ask for
    sed -n 's/^# the job needs \(.*\)$/\1/p' "$job/in/hints/hints.lec" | tr ',' '\n' | sed 's/^ *//'
    echo "threads: $NUM_CORES"
    echo "budget_wall_s: $EQUIV_WALL_S"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$job/job.yaml"

# CHECK
# Only exit 0 is a proof. 1 is a difference and 2 no answer within the budget.
cd "$job"
set +e
"$EQUIV_EXE" --config job.yaml
status=$?
set -e
case $status in
    0) echo "EQUIVALENCE PASS: $netlist" ;;
    1) echo "EQUIVALENCE FAIL: $netlist differs from the RTL" ;;
    2) echo "EQUIVALENCE FAIL: no answer within $EQUIV_WALL_S s" ;;
    *) echo "EQUIVALENCE FAIL: the checker could not run (exit $status)" ;;
esac
exit $status

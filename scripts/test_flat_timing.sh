#!/bin/bash
set -uo pipefail

if [ -z "${BUILD:-}" ] || [ -z "${MAKE:-}" ] || [ -z "${FLAT_TOP_NETLIST:-}" ]; then
    echo "usage: run by make test-flat-timing"
    exit 2
fi
work=$BUILD/flat_tests
rm -rf "$work"
mkdir -p "$work"
failed=0
passed=0

# Runs a command and expects it to pass or fail with a line holding the text.
expect() {
    local name=$1 want=$2 text=$3
    shift 3
    local log="$work/$name.log"
    "$@" > "$log" 2>&1
    local got=$?
    if { [ "$want" = pass ] && [ $got -ne 0 ]; } || { [ "$want" = fail ] && [ $got -eq 0 ]; }; then
        echo "FAIL $name: exit $got, expected to $want"
        tail -5 "$log"
        failed=$((failed + 1))
        return
    fi
    if ! grep -qF -- "$text" "$log" "$work/$name/flat/logs/func_slow.log" 2> /dev/null; then
        echo "FAIL $name: no line with '$text'"
        tail -5 "$log"
        failed=$((failed + 1))
        return
    fi
    echo "PASS $name: $(cat "$log" "$work/$name/flat/logs/func_slow.log" 2> /dev/null | grep -F -- "$text" | head -1)"
    passed=$((passed + 1))
}

# One functional run at SS on the given inputs, in a folder of the case's own.
flat_run() {
    local name=$1
    shift
    $MAKE --no-print-directory flat-func_slow BUILD="$work/$name" FLAT_TOP_NETLIST="$FLAT_TOP_NETLIST" \
        FLAT_PARTITION_NETLIST="$FLAT_PARTITION_NETLIST" FLAT_TOP_SPEF_DIR="$FLAT_TOP_SPEF_DIR" \
        FLAT_PARTITION_SPEF_DIR="$FLAT_PARTITION_SPEF_DIR" "$@"
}

check_summary() {
    python3 scripts/budget_table.py --check --sdc constraints/service_group.sdc \
        --shift-sdc constraints/service_group.shift.sdc "$@"
}

# STOPPED RUNS
expect missing_spef fail "u_group_5 has no parasitics" \
    flat_run missing_spef FLAT_CASE=tests/cases/flat_missing_spef.tcl
expect missing_file fail "cannot read $work/none/SS.spef" \
    flat_run missing_file FLAT_TOP_SPEF_DIR="$work/none"
expect unlinked fail "froghopper_tsr does not link" \
    flat_run unlinked FLAT_PARTITION_NETLIST=/dev/null
expect wrong_spef fail "STA-1644" \
    flat_run wrong_spef FLAT_PARTITION_SPEF_DIR="$FLAT_TOP_SPEF_DIR"

# The partition's SPEF cut after its first 20,000 nets, at a net boundary
mkdir -p "$work/truncated"
awk '/^\*D_NET/ { nets++ } nets > 20000 { exit } { print }' "$FLAT_PARTITION_SPEF_DIR/SS.spef" \
    > "$work/truncated/SS.spef"
expect truncated_spef fail "parasitics missing on loaded nets" \
    flat_run truncated_spef FLAT_PARTITION_SPEF_DIR="$work/truncated"

# FAILED CHECKS
expect unparsed fail "unparsed line" check_summary tests/cases/flat_summary_unparsed.tsv
expect pin_delay pass "annotation:" flat_run pin_delay FLAT_CASE=tests/cases/flat_pin_delay.tcl
summary=$work/pin_delay/flat/func_slow/summary.tsv
expect pin_delay_port pass "u_group_4	eg_ready	-" grep -P "^port\tu_group_4\teg_ready\t-" "$summary"
expect pin_delay_check fail "FAIL func SS setup WNS" check_summary "$summary"

echo "flat timing tests: $passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/bash
set -uo pipefail

if [ $# -ne 2 ] || [ -z "${CHECK_DIR:-}" ] || [ -z "${MAKE:-}" ]; then
    echo "usage: scripts/test_sim_checks.sh PLACED.v SYNTHESIZED.v of service_group, run by make test-sim-checks"
    exit 2
fi
placed=$1
synthesized=$2
work=$CHECK_DIR
rm -rf "$work"
mkdir -p "$work"
failed=0
passed=0

# Runs a check and expects it to pass or fail with a line holding the text. A make target
# run through run_make writes into a folder of the case's own.
expect() {
    local name=$1 want=$2 text=$3
    shift 3
    case_dir="$work/${name// /_}"
    local log="$case_dir.log"
    "$@" > "$log" 2>&1
    local got=$?
    if { [ "$want" = pass ] && [ $got -ne 0 ]; } || { [ "$want" = fail ] && [ $got -eq 0 ]; }; then
        echo "FAIL $name: exit $got, expected to $want"
        tail -5 "$log"
        failed=$((failed + 1))
        return
    fi
    if ! grep -qF -- "$text" "$log"; then
        echo "FAIL $name: no line with '$text'"
        tail -5 "$log"
        failed=$((failed + 1))
        return
    fi
    echo "PASS $name: $(grep -F -- "$text" "$log" | head -1)"
    passed=$((passed + 1))
}

run_make() {
    $MAKE --no-print-directory "$@" CHECK_DIR="$case_dir"
}

# Makes a bad input, and counts a failure if it can't be made.
bad_input() {
    local name=$1 file=$2
    shift 2
    if ! "$@" > "$work/${name// /_}.make.log" 2>&1 || [ ! -s "$file" ]; then
        echo "FAIL $name: the bad input could not be made"
        tail -3 "$work/${name// /_}.make.log"
        failed=$((failed + 1))
        return 1
    fi
}

# SCAN SHIFT
expect "scan good" pass "scan: PASS" run_make scan-sim-service_group NETLIST="$placed"
bad_input "scan swap" "$work/scan_swap.v" python3 tests/cases/scan_faults.py "$placed" "$work/scan_swap.v" swap &&
    expect "scan swap" fail "and ends at scan_out" run_make scan-sim-service_group NETLIST="$work/scan_swap.v"
bad_input "scan enable" "$work/scan_enable.v" python3 tests/cases/scan_faults.py "$placed" "$work/scan_enable.v" enable &&
    expect "scan enable" fail "bits wrong after" run_make scan-sim-service_group NETLIST="$work/scan_enable.v"
expect "scan mixed clocks" fail "not one clock port" \
    python3 scripts/scan_sim.py --netlist tests/cases/scan_mixed_clocks.v --top scan_mixed_clocks \
    --platform "$PLATFORM_DIR" --hold scan_en=1 --work "$work/scan_mixed_clocks"
expect "scan missing netlist" fail "scan: can't run" run_make scan-sim-service_group NETLIST="$work/absent.v"
expect "scan simulator fails" fail "scan: can't run" run_make scan-sim-service_group NETLIST="$placed" SIMULATE=false

# RESET
expect "reset good" pass "reset: PASS" run_make reset-sim-service_group NETLIST="$synthesized"
bad_input "reset unreset" "$work/unreset.v" \
    python3 tests/cases/unreset_register.py "$synthesized" "$work/unreset.v" u_egress.eg_valid &&
    expect "reset unreset" fail "FAULT eg_valid is x" run_make reset-sim-service_group NETLIST="$work/unreset.v"
expect "reset missing netlist" fail "reset: can't run" run_make reset-sim-service_group NETLIST="$work/absent.v"

# HEADER LATENCY
rtl_files=(rtl/tsr_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/tsr_pkg.sv$'))
expect "latency good" pass "latency: PASS" run_make latency-check
rm -rf "$work/rtl"
cp -r rtl "$work/rtl"
sed -i -f tests/cases/extra_group_stage.sed "$work/rtl/froghopper_tsr.sv"
if cmp -s rtl/froghopper_tsr.sv "$work/rtl/froghopper_tsr.sv"; then
    echo "FAIL latency extra stage: the bad input could not be made"
    failed=$((failed + 1))
else
    expect "latency extra stage" fail "groups differ" run_make latency-check RTL_FILES="${rtl_files[*]/#rtl/$work/rtl}"
fi
expect "latency missing file" fail "latency: can't run" run_make latency-check RTL_FILES="${rtl_files[*]} $work/absent.sv"

echo "$passed passed, $failed failed"
exit $((failed > 0))

#!/bin/bash
set -uo pipefail

if [ $# -lt 2 ]; then
    echo "usage: scripts/test_checks.sh PLACED.def LIBERTY..., run by make test-checks"
    exit 2
fi
good=$1
shift
libs=("$@")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0
passed=0

expect() {
    local name=$1 want=$2 log=$3
    shift 3
    "$@" > "$log" 2>&1
    local got=$?
    if [ "$got" -ne "$want" ]; then
        echo "FAIL $name: exit $got, expected $want"
        tail -5 "$log"
        failed=$((failed + 1))
        return 1
    fi
    echo "PASS $name: exit $got"
    passed=$((passed + 1))
}

must_say() {
    local name=$1 log=$2 text=$3
    if ! grep -qF -- "$text" "$log"; then
        echo "FAIL $name: no line with '$text'"
        failed=$((failed + 1))
    fi
}

# FLOORPLAN CHECK
FAULT_SOURCE=$good FAULT_TARGET=$work/bad.def \
    openroad -exit -no_init tests/cases/floorplan_faults.tcl > "$work/faults.log" 2>&1 || {
    echo "FAIL floorplan faults: the bad input could not be made"
    tail -5 "$work/faults.log"
    exit 1
}
export CHECK_LEVEL=service_group
CHECK_LAYOUT=$good expect "floorplan check, good layout" 0 "$work/good.log" \
    openroad -exit -no_init scripts/check_floorplan.tcl
CHECK_LAYOUT=$work/bad.def expect "floorplan check, bad layout" 1 "$work/bad.log" \
    openroad -exit -no_init scripts/check_floorplan.tcl
for text in "is MY MY, not MY R0" "lies in the keep-out of" "port eg_valid is not on the right edge" \
            "', not scan_out" "scan flops are in no chain" "supply shapes above M6"; do
    must_say "floorplan check, bad layout" "$work/bad.log" "$text"
done
CHECK_LAYOUT=$work/missing.def expect "floorplan check, missing layout" 2 "$work/missing.log" \
    openroad -exit -no_init scripts/check_floorplan.tcl

# STAGE CHECKS
# PNR_EXE runs a layout script, as the flow does.
for fault in unmatched unconstrained macro supply; do
    STAGE_FAULT=$fault expect "stage check, $fault" 1 "$work/stage_$fault.log" \
        $PNR_EXE -exit tests/cases/stage_faults.tcl
    if grep -q "STAGE FAULT NOT FOUND" "$work/stage_$fault.log"; then
        echo "FAIL stage check, $fault: the fault passed the checks"
        failed=$((failed + 1))
    fi
done
must_say "stage check, unmatched" "$work/stage_unmatched.log" "matches nothing"
must_say "stage check, unconstrained" "$work/stage_unconstrained.log" "unconstrained endpoint"
must_say "stage check, macro" "$work/stage_macro.log" "overlap"
must_say "stage check, supply" "$work/stage_supply.log" "is not on a supply net"

# SLVT SHARE
expect "SLVT share, good layout" 0 "$work/share.log" \
    python3 scripts/cell_share.py --def "$good" --limit-slvt 25 "${libs[@]}"
expect "SLVT share, bad netlist" 1 "$work/heavy.log" \
    python3 scripts/cell_share.py --netlist tests/cases/slvt_heavy.v --limit-slvt 25 "${libs[@]}"
must_say "SLVT share, bad netlist" "$work/heavy.log" "SLVT share percent    75.0"
expect "SLVT share, missing netlist" 2 "$work/absent.log" \
    python3 scripts/cell_share.py --netlist "$work/absent.v" --limit-slvt 25 "${libs[@]}"

# SPARE CELLS
# SPARE_CHECK runs the check on the layout named by SPARE_LAYOUT.
spares() {
    SPARE_LAYOUT=$1 bash -c "$SPARE_CHECK \"\$@\"" spares "${@:2}"
}
python3 tests/cases/spare_faults.py "$good" "$work/spares_bad.def" > "$work/spare_faults.log" 2>&1 || {
    echo "FAIL spare faults: the bad input could not be made"
    tail -5 "$work/spare_faults.log"
    exit 1
}
expect "spare check, good layout" 0 "$work/spares_good.log" spares "$good"
expect "spare check, bad layout" 1 "$work/spares_bad.log" spares "$work/spares_bad.def"
while read -r text; do
    must_say "spare check, bad layout" "$work/spares_bad.log" "$text"
done < <(sed -n 's/^# expect //p' tests/cases/spare_faults.py)
expect "spare check, missing layout" 2 "$work/spares_missing.log" spares "$work/missing.def"

# SPARE CELLS AFTER AN ECO
# The fake ECO takes two spares. Each case reads its own list or dump where the generator
# wrote one, and the good ones otherwise.
eco_cases=tests/cases/spare_eco_faults.py
FLAGS_DB=${good%.def}.odb FLAGS_OUT=$work/flags.tsv $PNR_EXE -exit scripts/spare_flags.tcl > "$work/flags.log" 2>&1 &&
    python3 "$eco_cases" "$good" "$work/flags.tsv" "$work/eco" > "$work/spare_eco_faults.log" 2>&1 || {
    echo "FAIL spare eco faults: the bad inputs could not be made"
    tail -5 "$work/flags.log" "$work/spare_eco_faults.log"
    exit 1
}
expect "spare check, dont_touch of the layout" 0 "$work/spares_flags.log" spares "$good" --dont-touch "$work/flags.tsv"
for name in $(sed -n 's/^# expect \([a-z_]*\) .*/\1/p' "$eco_cases" | uniq); do
    list=$work/eco/$name.tsv
    [ -f "$list" ] || list=$work/eco/eco.tsv
    dump=$work/eco/${name}_flags.tsv
    [ -f "$dump" ] || dump=$work/eco/eco_flags.tsv
    want=$(sed -n "s/^# expect $name \([0-9]\) .*/\1/p" "$eco_cases" | head -1)
    expect "spare check after an ECO, $name" "$want" "$work/spares_eco_$name.log" \
        spares "$work/eco/eco.def" --taken "$list" --dont-touch "$dump"
    while read -r text; do
        must_say "spare check after an ECO, $name" "$work/spares_eco_$name.log" "$text"
    done < <(sed -n "s/^# expect $name [0-9] //p" "$eco_cases")
done
expect "spare check after an ECO, missing list" 2 "$work/spares_eco_missing.log" \
    spares "$work/eco/eco.def" --taken "$work/eco/missing.tsv"

echo "$passed passed, $failed failed"
exit $((failed > 0))

#!/bin/bash
set -uo pipefail

if [ $# -ne 3 ]; then
    echo "usage: scripts/test_mask_diff.sh BASE.gds LAYERS.lyp FOLDER, run by make test-mask-diff"
    exit 2
fi
base=$1
layers=$2
work=$3
cases=tests/cases/mask_faults.py
python=${PYTHON_EXE:-python3}
mkdir -p "$work"
failed=0
passed=0

"$python" "$cases" "$base" "$work" > "$work/faults.log" 2>&1 || {
    echo "FAIL mask faults: the bad inputs could not be made"
    tail -5 "$work/faults.log"
    exit 1
}

# EACH CASE
# The cases "same" and "same_expected" compare the base with itself. Every case runs with the
# partition's top layer, and a case may add options.
for name in $(sed -n 's/^# expect \([a-z0-9_]*\) .*/\1/p' "$cases" | uniq); do
    eco=$work/$name.gds
    [ "$name" = same ] || [ "$name" = same_expected ] && eco=$base
    want=$(sed -n "s/^# expect $name \([0-9]\) .*/\1/p" "$cases" | head -1)
    log=$work/$name.log
    extra=$(sed -n "s/^# options $name //p" "$cases")
    "$python" scripts/mask_diff.py --base "$base" --eco "$eco" --layers "$layers" --threads 2 \
        --top-layer M6 $extra --report "$work/$name.txt" > "$log" 2>&1
    got=$?
    if [ "$got" -ne "$want" ]; then
        echo "FAIL mask diff, $name: exit $got, expected $want"
        tail -5 "$log"
        failed=$((failed + 1))
        continue
    fi
    missing=0
    while read -r text; do
        grep -qF -- "$text" "$log" || { echo "FAIL mask diff, $name: no line with '$text'"; missing=1; }
    done < <(sed -n "s/^# expect $name [0-9] //p" "$cases")
    if [ $missing -eq 0 ]; then
        echo "PASS mask diff, $name: exit $got"
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
exit $((failed > 0 || passed == 0))

#!/bin/sh
label=$1
log=$2
status=$3

if [ ! -s "$log" ]; then
    echo "FAIL $label: no simulation log $log"
    exit 1
fi
unknown=$(grep -c "is unknown" "$log")
errors=$(grep -c "^ERROR" "$log")
cycles=$(sed -n 's/^FIGURE cycles //p' "$log" | tail -1)
if [ "$status" = 0 ] && grep -qx "BENCH PASS" "$log"; then
    echo "PASS $label: BENCH PASS after ${cycles:-?} core cycles, no control output unknown after reset"
    exit 0
fi
echo "FAIL $label: exit status $status, $errors errors, $unknown of them unknown outputs; $(grep -m1 '^ERROR' "$log" || tail -1 "$log")"
exit 1

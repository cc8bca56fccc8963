#!/usr/bin/env bash
# The strict antenna check (flow/check/antenna.sh) on small layouts that flow/check/antenna_cases.py
# writes at run time: an inverter whose input carries a long Metal3 wire fails with no diode and with
# a diode that only Metal4 joins, passes with the diode joined on Metal1, and a missing layout stops
# the check as unrun.
set -u
cd "$(dirname "$0")/../../.."
out=build/check/antenna_cases
python=${PYTHON_EXE:-python3}
rm -rf "$out"
mkdir -p "$out"
if ! "$python" flow/check/antenna_cases.py "$out"; then
    echo "antenna cases: the layouts could not be written"
    exit 1
fi
failed=0
expect() {
    local name=$1 code=$2 text=$3
    local output status
    output=$(flow/check/antenna.sh "$out/$name.gds" antenna_case "$out/$name" 1 2>&1)
    status=$?
    if [ "$status" -eq "$code" ] && grep -qF -- "$text" <<< "$output"; then
        echo "antenna case $name: exit $status as expected"
    else
        echo "antenna case $name: exit $status, expected $code with '$text'; output:"
        echo "$output"
        failed=1
    fi
}
expect bare 1 "fault Ant.b_Metal3 ratio 332.7"
expect late_diode 1 "fault Ant.b_Metal3 ratio 333.0"
expect diode 0 "strict antenna check: 0 faults"
expect missing 2 "could not run"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# The open-net check (flow/check/open_nets.py) on three small extractions: a closed net passes, a net
# whose diode is joined only to a stray node fails and is named, and a resistor line with a field
# missing stops the check as unread.
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/open_nets
python=${PYTHON_EXE:-python3}
failed=0
expect() {
    local name=$1 code=$2 text=$3
    local output status
    output=$("$python" flow/check/open_nets.py "$cases/$name.spef" 2>&1)
    status=$?
    if [ "$status" -eq "$code" ] && grep -qF -- "$text" <<< "$output"; then
        echo "open nets case $name: exit $status as expected"
    else
        echo "open nets case $name: exit $status, expected $code with '$text'; output:"
        echo "$output"
        failed=1
    fi
}
expect closed 0 "open nets: 0 of 1 nets"
expect open 1 'open net data\[1\]: 1 of 3 pins apart from the driver'
expect broken 2 "unparsed resistor line"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Each bad case must make the floorplan check fail, on every item that its expect file names, and
# where a fail line gives some text after the item, that item's line must contain it.
set -u
cd "$(dirname "$0")/../.."
out=build/check/floorplan_cases
mkdir -p "$out"
threads=${THREADS:-2}
failed=0

for case in tests/cases/floorplan/*/; do
    name=$(basename "$case")
    level=$(awk '$1 == "level" { print $2 }' "$case/expect")
    items=$(awk '$1 == "fail" { print $2 }' "$case/expect")
    lefs=$(find "$case" -name '*.lef' | sort | tr '\n' ' ')
    log=$out/$name.log

    CHECK_LEVEL=$level CHECK_DESIGN=${case}design.def CHECK_LEF=$lefs \
        openroad -exit -no_init -threads "$threads" flow/check/floorplan.tcl > "$log" 2>&1
    code=$?

    # A crash or a Tcl error also exits with 1, so the verdict line must be there too.
    problem=""
    if [ "$code" -ne 1 ] || ! grep -q "^FLOORPLAN CHECK FAIL $level" "$log"; then
        problem="the check did not fail cleanly (exit $code)"
    fi
    for item in $items; do
        if ! grep -q "^FAIL $item:" "$log"; then
            problem="$problem; $item did not fail"
        fi
    done
    while read -r keyword item text; do
        if [ "$keyword" = fail ] && [ -n "$text" ] && ! grep "^FAIL $item:" "$log" | grep -qF -- "$text"; then
            problem="$problem; $item did not name $text"
        fi
    done < "$case/expect"

    if [ -n "$problem" ]; then
        echo "case $name: WRONG: ${problem#; } (see $log)"
        failed=1
    else
        echo "case $name: fails as expected on $(echo $items | tr ' ' ',')"
        grep "^FAIL" "$log" | sed 's/^/    /'
    fi
done

exit $failed

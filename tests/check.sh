#!/usr/bin/env bash
# Runs the landing checks: sign-off groups lock, design, bench, coverage and mutants on both
# levels, the slice flow through placement, the early sign-off of every
# level, the floorplan check and its bad cases, the open-net check on its
# cases, the strict antenna check on its cases, and the four-state reset check. Prints one line per step and a closing count.
set -u -o pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
export TMPDIR=${TMPDIR:-/tmp}

passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        echo "--- $name: pass"
        passed=$((passed + 1))
    else
        echo "--- $name: FAIL"
        failed=$((failed + 1))
    fi
}

# A partial run ends at best in SIGNOFF PARTIAL, or OPEN where every miss is pending.
verdict_ok() {
    tail -n 1 "$1" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

signoff_only() {
    local config=$1 groups=$2 out=$3
    signoff run "$config" --only "$groups" -j "$THREADS" --out "$out" > "$out.log" 2>&1
    cat "$out.log"
    verdict_ok "$out.log"
}

signoff_early() {
    local config=$1 database=$2 out=$3
    shift 3
    signoff run "$config" --early "$database" -j "$THREADS" --out "$out" "$@" > "$out.log" 2>&1
    cat "$out.log"
    verdict_ok "$out.log"
}

mkdir -p build/check

# FUNCTION
step "top: lock, design, bench, coverage, mutants, faults" signoff_only signoff/ecn_switch.toml lock,design,bench,coverage,mutants,faults build/check/ecn_switch-function
step "slice: lock, design, bench, coverage, mutants" signoff_only signoff/ecn_slice.toml lock,design,bench,coverage,mutants build/check/ecn_slice-function
step "four-state reset check" tests/xprop/run.sh

# SLICE FLOW THROUGH PLACEMENT
step "slice flow to placement" make place LEVEL=ecn_slice THREADS="$THREADS"
step "slice early views" make early-abstract LEVEL=ecn_slice THREADS="$THREADS"
step "top synthesis" make synth LEVEL=ecn_switch THREADS="$THREADS"

# EARLY SIGN-OFF
step "slice early" signoff_early signoff/ecn_slice.toml build/ecn_slice/5_place.odb build/check/ecn_slice-early
step "top early" signoff_early signoff/ecn_switch.toml build/ecn_switch/1_synth.v build/check/ecn_switch-early -D slice_views=_early

# FLOORPLAN TARGETS
step "slice floorplan check" make check-floorplan LEVEL=ecn_slice THREADS="$THREADS"
step "floorplan check fails on its bad cases" make check-floorplan-cases THREADS="$THREADS"
step "open-net check on its cases" tests/cases/open_nets/run.sh
step "strict antenna check on its cases" tests/cases/antenna/run.sh

echo "check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

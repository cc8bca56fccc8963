#!/usr/bin/env bash
# Builds both levels from the committed files to GDS and runs sign-off and the project's own checks
# on the final layouts.
set -u -o pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
# The slice's results repeat only at the thread count that it was closed with.
SLICE_THREADS=${SLICE_THREADS:-4}
export TMPDIR=${TMPDIR:-/tmp}

passed=0
failed=0
results=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        echo "--- $name: pass"
        passed=$((passed + 1))
        results+=("pass  $name")
    else
        echo "--- $name: FAIL"
        failed=$((failed + 1))
        results+=("FAIL  $name")
    fi
}

# Sign-off passes only with SIGNOFF PASS. OPEN counts as a miss here, because its misses are open.
signoff_full() {
    local config=$1 log=$2
    signoff run "$config" -j "$THREADS" > "$log" 2>&1
    tail -n 30 "$log"
    tail -n 1 "$log" | grep -q '^SIGNOFF PASS'
}

mkdir -p build/release

# SLICE
step "slice flow to GDS" make gds LEVEL=ecn_slice THREADS="$SLICE_THREADS"
step "slice final views" make abstract LEVEL=ecn_slice THREADS="$SLICE_THREADS"
step "slice sign-off" signoff_full signoff/ecn_slice.toml build/release/ecn_slice.log
step "slice floorplan check" make check-floorplan LEVEL=ecn_slice THREADS="$SLICE_THREADS" CHECK_DESIGN=build/ecn_slice/8_final.odb
step "slice scan shift" env STAGE=8_final tests/scan/run.sh ecn_slice

# TOP
step "top flow to GDS" make gds LEVEL=ecn_switch THREADS="$THREADS" SLICE_THREADS="$SLICE_THREADS"
step "top sign-off" signoff_full signoff/ecn_switch.toml build/release/ecn_switch.log
step "top floorplan check" make check-floorplan LEVEL=ecn_switch THREADS="$THREADS" SLICE_THREADS="$SLICE_THREADS" CHECK_DESIGN=build/ecn_switch/8_final.odb
step "top scan shift" env STAGE=8_final tests/scan/run.sh ecn_switch

# BOTH LEVELS
step "flat timing" make flat-timing THREADS="$THREADS" SLICE_THREADS="$SLICE_THREADS"
step "four-state reset check" tests/xprop/run.sh

echo "signoff summary:"
printf '  %s\n' "${results[@]}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Builds both levels from the committed files to GDS and runs sign-off and the project's own checks
# on the final layouts.
set -u -o pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
# The slice's results repeat only at the thread count that it was closed with.
SLICE_THREADS=${SLICE_THREADS:-4}
export TMPDIR=${TMPDIR:-/tmp}

release=build/release
mkdir -p "$release/steps"
rm -f "$release"/steps/*

# STEPS
# Each step leaves its verdict in a file of its own, so that steps run in the background count too.
count=0
step() {
    local name=$1
    shift
    count=$((count + 1))
    local record
    record=$(printf '%s/steps/%02d' "$release" "$count")
    echo "=== $name ($(date -u +%H:%M:%S))"
    if "$@"; then
        echo "--- $name: pass ($(date -u +%H:%M:%S))"
        echo "pass  $name" > "$record"
    else
        echo "--- $name: FAIL ($(date -u +%H:%M:%S))"
        echo "FAIL  $name" > "$record"
    fi
}

# Sign-off passes only with SIGNOFF PASS. OPEN counts as a miss here, because its misses are open.
signoff_full() {
    local config=$1 log=$2 jobs=$3
    shift 3
    signoff run "$config" -j "$jobs" "$@" > "$log" 2>&1
    tail -n 30 "$log"
    tail -n 1 "$log" | grep -q '^SIGNOFF PASS'
}

# SLICE
step "slice flow to GDS" make gds LEVEL=ecn_slice THREADS="$SLICE_THREADS"
step "slice final views and parasitics" make abstract spef LEVEL=ecn_slice THREADS="$SLICE_THREADS"

# The slice's sign-off runs beside the top's build, on the cores that the build leaves. Its plain run
# goes first and into the default folder, because the top's LVS reads the slice's result there.
slice_jobs=$((15 - THREADS))
[ "$slice_jobs" -ge 2 ] || slice_jobs=2
(
    step "slice sign-off" signoff_full signoff/ecn_slice.toml "$release/ecn_slice.log" "$slice_jobs" --record
    step "slice sign-off at release" signoff_full signoff/ecn_slice.toml "$release/ecn_slice_release.log" "$slice_jobs" \
        --release --out build/signoff/ecn_slice_release
    step "slice IR drop by rail" tests/report/ir_share.py build/signoff/ecn_slice --write
    step "slice floorplan check" make check-floorplan LEVEL=ecn_slice THREADS="$SLICE_THREADS" CHECK_DESIGN=build/ecn_slice/8_final.odb
    step "slice scan shift" env STAGE=8_final tests/scan/run.sh ecn_slice
    step "slice strict antenna check" make antenna-check LEVEL=ecn_slice THREADS=2
) > "$release/slice_checks.log" 2>&1 &
slice_checks=$!
count=10

# TOP
step "top flow to GDS" make gds spef LEVEL=ecn_switch THREADS="$THREADS" SLICE_THREADS="$SLICE_THREADS"
wait "$slice_checks"
cat "$release/slice_checks.log"

# The plain run records the figures and the release run's record check compares against them, so the
# release run starts only after the plain one has ended; each has every core.
top_jobs=14
count=20
step "top sign-off" signoff_full signoff/ecn_switch.toml "$release/ecn_switch.log" "$top_jobs" --record
count=21
step "top sign-off at release" signoff_full signoff/ecn_switch.toml "$release/ecn_switch_release.log" "$top_jobs" \
    --release --out build/signoff/ecn_switch_release
count=40
step "top IR drop by rail" tests/report/ir_share.py build/signoff/ecn_switch --write
step "top floorplan check" make check-floorplan LEVEL=ecn_switch THREADS="$THREADS" SLICE_THREADS="$SLICE_THREADS" CHECK_DESIGN=build/ecn_switch/8_final.odb
step "top scan shift" env STAGE=8_final tests/scan/run.sh ecn_switch
step "top strict antenna check" make antenna-check LEVEL=ecn_switch THREADS="$THREADS" SLICE_THREADS="$SLICE_THREADS"

# BOTH LEVELS
step "flat timing" make flat-timing THREADS="$THREADS" SLICE_THREADS="$SLICE_THREADS"
step "four-state reset check" tests/xprop/run.sh
step "latency record" make latency THREADS="$THREADS"

# FIGURES FOR THE RECORD
step "slice cell breakdown" make report-cells LEVEL=ecn_slice THREADS="$SLICE_THREADS"
step "top cell breakdown" make report-cells LEVEL=ecn_switch THREADS="$THREADS"
step "slice view against flat timing" make -j 2 report-view-error LEVEL=ecn_switch THREADS="$THREADS"

passed=$(cat "$release"/steps/* | grep -c '^pass')
failed=$(cat "$release"/steps/* | grep -c '^FAIL')
echo "signoff summary:"
sed 's/^/  /' "$release"/steps/*
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]

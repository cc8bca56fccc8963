#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)

# Status 1 is a timing miss, 2 a run that could not finish and 3 a development run that lacks the
# parasitics of a level, which gives figures but no verdict.
verdict() {
    case "$1" in
        0) echo "flat: PASS" ;;
        1) echo "flat: FAIL" ;;
        3) echo "flat: NO VERDICT ($development)" ;;
    esac
    exit "$1"
}

broken() {
    echo "flat: $*"
    exit 2
}

usage="usage: tests/flat/run.sh [--placed] [--slice STAGE] [--top STAGE] [--case NAME]"
slice_stage=8_final
top_stage=8_final
case_name=""
while [ $# -gt 0 ]; do
    case "$1" in
        --placed)
            slice_stage=5_place
            top_stage=5_place
            shift
            ;;
        --slice | --top | --case)
            [ $# -ge 2 ] || broken "$usage"
            case "$1" in
                --slice) slice_stage=$2 ;;
                --top) top_stage=$2 ;;
                --case) case_name=$2 ;;
            esac
            shift 2
            ;;
        *)
            broken "$usage"
            ;;
    esac
done
for stage in "$slice_stage" "$top_stage"; do
    [[ "$stage" =~ ^[0-9]_[a-z]+$ ]] || broken "a stage is named like 5_place or 8_final, not $stage"
done
[ -z "$case_name" ] || [[ "$case_name" =~ ^[A-Za-z0-9_-]+$ ]] || broken "a case name has only letters, digits, - and _"

# Each session takes one thread and up to 2 GB, and at most four run at once.
threads=${THREADS:-4}
[[ "$threads" =~ ^[1-9][0-9]*$ ]] || broken "THREADS must be a positive number, not $threads"
[ "$threads" -le 4 ] || threads=4
limit=${FLAT_TIMEOUT:-900}
modes="func shift"
corners="slow typical fast"
started=$SECONDS

# TOOLS AND KIT
# OpenROAD is no substitute for sta here. Its hierarchical link leaves the nets between the slice
# output buffers and the slice pins without parasitics.
for tool in sta tclsh timeout; do
    command -v "$tool" > /dev/null 2>&1 || broken "missing tool $tool"
done
[ -n "${FLOW_HOME:-}" ] || broken "FLOW_HOME is not set"
[ -n "${PDK_ROOT:-}" ] || broken "PDK_ROOT is not set"
cell_dir=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
declare -A cell_corner=([slow]=slow_1p08V_125C [typical]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A sram_corner=([slow]=slow_1p08V_125C [typical]=typ_1p20V_25C [fast]=fast_1p32V_m55C)
declare -A liberty
for corner in $corners; do
    files=$cell_dir/sg13g2_stdcell_${cell_corner[$corner]}.lib
    for size in 512x64 512x32 512x16; do
        files+=:$sram_dir/RM_IHPSG13_1P_${size}_c2_bm_bist_${sram_corner[$corner]}.lib
    done
    for file in ${files//:/ }; do
        [ -f "$file" ] || broken "missing Liberty $file"
    done
    liberty[$corner]=$files
done

# INPUTS
# The flow may rewrite its databases at any time, so every input is copied into the work folder
# first. FLAT_SOURCE names another build tree that holds the same files.
source=${FLAT_SOURCE:-build}
work=build/flat
[ -z "$case_name" ] || work=build/flat/case-$case_name
inputs=$work/inputs
rm -rf "$inputs"
mkdir -p "$inputs/sdc"

# Parasitics are read for a level at its final stage only, and the clocks are propagated only when
# both levels have their tree. One slice file serves the four instances, and each instance gets a
# name of its own, so that a case can replace the file of one position.
parasitics=""
for level in ecn_slice ecn_switch; do
    stage=$slice_stage
    [ "$level" = ecn_slice ] || stage=$top_stage
    [ -f "$source/$level/$stage.v" ] || broken "missing netlist $source/$level/$stage.v"
    cp "$source/$level/$stage.v" "$inputs/$level.v"
    echo "flat: $level from $source/$level/$stage.v"
    [ "$stage" = 8_final ] || continue
    parasitics+=" $level"
    for corner in $corners; do
        spef=$source/$level/8_final_$corner.spef
        [ -f "$spef" ] || broken "missing parasitics $spef"
        mkdir -p "$inputs/spef/$corner"
        cp "$spef" "$inputs/spef/$corner/$level.spef"
        [ "$level" = ecn_slice ] || continue
        for index in 0 1 2 3; do
            ln -s ecn_slice.spef "$inputs/spef/$corner/u_slice$index.spef"
        done
    done
done
parasitics=${parasitics# }
tree=0
case "$parasitics" in
    "ecn_slice ecn_switch")
        development=""
        tree=1
        ;;
    ecn_slice) development="no parasitics in the top, ideal clocks, not a sign-off result" ;;
    ecn_switch) development="no parasitics in the slices, ideal clocks, not a sign-off result" ;;
    *) development="no parasitics, ideal clocks, not a sign-off result" ;;
esac
[ -z "$development" ] || echo "flat: $development"

for mode in $modes; do
    [ -f "flow/sdc/ecn_switch_$mode.sdc" ] || broken "missing flow/sdc/ecn_switch_$mode.sdc"
    cp "flow/sdc/ecn_switch_$mode.sdc" "$inputs/sdc/"
done

# A case is a Tcl script that edits the copied inputs in place.
if [ -n "$case_name" ]; then
    case_script=tests/cases/flat/$case_name.tcl
    [ -f "$case_script" ] || broken "no case $case_script"
    tclsh "$case_script" "$inputs" > "$work/case.log" 2>&1 || broken "$case_script failed (see $work/case.log)"
    cat "$work/case.log"
fi

# SESSIONS
# One sta session for each mode and corner, at most THREADS at a time, each on one thread.
session() {
    local mode=$1 corner=$2
    local name=${mode}_$corner
    FLAT_ROOT=$root FLAT_WORK=$root/$inputs FLAT_MODE=$mode FLAT_CORNER=$corner \
        FLAT_LIBERTY=${liberty[$corner]} FLAT_PARASITICS="$parasitics" FLAT_TREE=$tree \
        FLAT_REPORT=$root/$work/$name.rpt FLAT_FACTS=$root/$work/$name.facts \
        timeout --kill-after=10 "$limit" sta -no_init -exit tests/flat/flat.tcl > "$work/$name.log" 2>&1
    echo $? > "$work/$name.status"
}

running=0
for mode in $modes; do
    for corner in $corners; do
        rm -f "$work/${mode}_$corner".{rpt,facts,log,status}
        session "$mode" "$corner" &
        running=$((running + 1))
        if [ "$running" -ge "$threads" ]; then
            wait -n
            running=$((running - 1))
        fi
    done
done
wait

# SESSION LOGS
# Only the timer's banner and the messages listed here are expected. The two clocks are
# asynchronous, so they have no common period, and the crossings are bounded by set_max_delay.
expected=(
    -e '^OpenSTA [0-9.]+ '
    -e '^License GPLv3'
    -e '^This is free software'
    -e '^under certain conditions'
    -e '^This program comes with ABSOLUTELY NO WARRANTY'
    -e '^Warning 1010: No common period was found between clocks clk_core and clk_fabric\.$'
    -e '^\s*$'
)
for mode in $modes; do
    for corner in $corners; do
        name=${mode}_$corner
        status=$(cat "$work/$name.status" 2> /dev/null || echo missing)
        [ "$status" != 124 ] && [ "$status" != 137 ] || broken "$name timed out after $limit s (see $work/$name.log)"
        if [ "$status" != 0 ]; then
            grep -v "${expected[@]}" "$work/$name.log" | head -20
            broken "$name ended with status $status (see $work/$name.log)"
        fi
        unexpected=$(grep -Ev "${expected[@]}" "$work/$name.log")
        if [ -n "$unexpected" ]; then
            echo "$unexpected" | head -20
            broken "$name: unexpected messages (see $work/$name.log)"
        fi
    done
done

# FACTS
failures=0
cells=0
summary=$work/summary.txt
boundaries=$work/boundaries.txt
printf '%-6s %-8s %10s %12s %6s %10s %12s %6s %7s %6s\n' mode corner "setup WNS" "setup TNS" count \
    "hold WNS" "hold TNS" count seconds MB > "$summary"
printf '%-6s %-8s %-9s %-7s %-6s %9s  %s\n' mode corner instance pins check slack "startpoint -> endpoint" > "$boundaries"
declare -A loose
declare -A loose_modes
for mode in $modes; do
    for corner in $corners; do
        name=${mode}_$corner
        facts=$work/$name.facts
        setup=(- - -)
        hold=(- - -)
        resources=(- -)
        unannotated=0
        listed=0
        done_seen=0
        while IFS= read -r line; do
            read -r -a words <<< "$line"
            case "${words[0]}" in
                cells)
                    cells=${words[1]}
                    ;;
                unannotated)
                    [ "${#words[@]}" -eq 4 ] || broken "unparsed line in $facts: $line"
                    listed=$((listed + 1))
                    [ "$listed" -gt 5 ] || echo "flat: $name ${words[1]}: ${words[2]//_/ } driver ${words[3]}"
                    ;;
                annotation)
                    [ "${words[2]}" -eq 0 ] || echo "flat: $name ${words[1]}: drivers without parasitics: ${words[2]}"
                    unannotated=$((unannotated + words[2]))
                    ;;
                unconstrained)
                    key="$corner ${words[1]} ${words[2]}"
                    loose[$key]=1
                    loose_modes[$key]="${loose_modes[$key]:-} $mode"
                    ;;
                check)
                    [ "${#words[@]}" -eq 5 ] || broken "unparsed line in $facts: $line"
                    case "${words[1]}" in
                        setup) setup=("${words[@]:2:3}") ;;
                        hold) hold=("${words[@]:2:3}") ;;
                        *) broken "unparsed line in $facts: $line" ;;
                    esac
                    ;;
                boundary)
                    [ "${#words[@]}" -eq 7 ] || broken "unparsed line in $facts: $line"
                    printf '%-6s %-8s %-9s %-7s %-6s %9s  %s -> %s\n' "$mode" "$corner" "${words[1]}" \
                        "${words[2]}" "${words[3]}" "${words[4]}" "${words[5]}" "${words[6]}" >> "$boundaries"
                    ;;
                resources)
                    resources=("${words[@]:1:2}")
                    ;;
                done)
                    done_seen=1
                    ;;
                *)
                    broken "unparsed line in $facts: $line"
                    ;;
            esac
        done < "$facts"
        [ "$done_seen" -eq 1 ] || broken "$name did not reach its end (see $work/$name.log)"
        [ "$unannotated" -eq 0 ] || broken "$name: drivers without parasitics: $unannotated (see $work/$name.rpt)"

        printf '%-6s %-8s %10s %12s %6s %10s %12s %6s %7s %6s\n' "$mode" "$corner" "${setup[@]}" "${hold[@]}" \
            "${resources[@]}" >> "$summary"
        line="flat: $mode $corner"
        for side in setup hold; do
            if [ "$side" = setup ]; then
                figures=("${setup[@]}")
            else
                figures=("${hold[@]}")
            fi
            if [ "${figures[0]}" = - ]; then
                line+=", $side not checked"
                continue
            fi
            line+=", $side WNS ${figures[0]} TNS ${figures[1]} ns, ${figures[2]} violating"
            [ "${figures[2]}" -eq 0 ] || failures=$((failures + 1))
        done
        echo "$line (${resources[0]} s, ${resources[1]} MB)"
    done
done

# An endpoint counts as unconstrained only when no mode at its corner times it.
every_mode=$(echo $modes)
for key in "${!loose[@]}"; do
    read -r corner kind item <<< "$key"
    found=$(echo ${loose_modes[$key]})
    if [ "$kind" != endpoints ] || [ "$found" = "$every_mode" ]; then
        broken "$kind $item is unconstrained at $corner in $found (see $work/${found%% *}_$corner.rpt)"
    fi
done

echo "flat: $cells instances, reports in $work, summary $summary, boundary paths $boundaries, $((SECONDS - started)) s"
[ -z "$development" ] || verdict 3
[ "$failures" -eq 0 ] || verdict 1
verdict 0

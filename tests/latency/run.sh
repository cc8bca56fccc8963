#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/../.."

# Status 1 is a record that misses the bound or a pair, 2 a run that could not finish.
broken() {
    echo "latency: $*"
    exit 2
}

usage="usage: tests/latency/run.sh [--check FILE]"
check_only=""
case $# in
    0) ;;
    2) [ "$1" = --check ] || broken "$usage"; check_only=$2 ;;
    *) broken "$usage" ;;
esac

# The bound of the interface's latency probe, and the pairs that it covers.
bound=9
slices=4
banks=4
targets=3

# RECORD CHECK
# Every slice, bank and target must appear exactly once, at or under the bound, and the bench must
# have ended with BENCH PASS.
check_record() {
    local record=$1
    [ -f "$record" ] || broken "no record $record"
    local expected=$((slices * banks * targets))
    local failures=0
    local lines seen worst
    lines=$(grep -c '^LATENCY ' "$record")
    worst=0
    declare -A count=()
    while read -r word _ slice _ bank _ target _ cycles rest; do
        if ! [[ "$slice$bank$target" =~ ^[0-9]+$ && "$cycles" =~ ^[0-9]+$ ]] || [ -n "$rest" ]; then
            echo "latency: unparsed line: $word slice $slice bank $bank target $target cycles $cycles $rest"
            failures=$((failures + 1))
            continue
        fi
        key="$slice $bank $target"
        count[$key]=$((${count[$key]:-0} + 1))
        [ "$cycles" -le "$worst" ] || worst=$cycles
        if [ "$cycles" -gt "$bound" ]; then
            echo "latency: slice $slice bank $bank target $target takes $cycles cycles, over the bound of $bound"
            failures=$((failures + 1))
        fi
    done < <(grep '^LATENCY ' "$record")
    for ((slice = 0; slice < slices; slice++)); do
        for ((bank = 0; bank < banks; bank++)); do
            for ((target = 0; target < targets; target++)); do
                seen=${count["$slice $bank $target"]:-0}
                if [ "$seen" -ne 1 ]; then
                    echo "latency: slice $slice bank $bank target $target appears $seen times"
                    failures=$((failures + 1))
                fi
            done
        done
    done
    if [ "$lines" -ne "$expected" ]; then
        echo "latency: $lines LATENCY lines, $expected expected"
        failures=$((failures + 1))
    fi
    if [ "$(tail -n 1 "$record")" != "BENCH PASS" ]; then
        echo "latency: the record does not end with the bench's BENCH PASS"
        failures=$((failures + 1))
    fi
    if [ "$failures" -ne 0 ]; then
        echo "latency: FAIL ($record)"
        exit 1
    fi
    echo "latency: PASS ($lines pairs and targets, worst $worst cycles, bound $bound, $record)"
    exit 0
}

[ -z "$check_only" ] || check_record "$check_only"

# TOOLS AND KIT
for tool in verilator python3 git timeout; do
    command -v "$tool" > /dev/null 2>&1 || broken "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || broken "PDK_ROOT is not set"
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for size in 512x64 512x32 512x16; do
    models+=("$sram_models/RM_IHPSG13_1P_${size}_c2_bm_bist.v")
done
models+=("$cell_models/sg13g2_udp.v" "$cell_models/sg13g2_stdcell.v")
for file in "${models[@]}"; do
    [ -f "$file" ] || broken "missing kit model $file"
done

# BENCH FILES
# The design's files, the bench's files, its top and its timescale are read from design.json.
read_design() {
    python3 - "$1" <<'PYTHON'
import glob, json, sys
design = json.load(open("design.json"))
bench = design["bench"]
if sys.argv[1] == "design":
    names = [name for pattern in design["files"] for name in sorted(glob.glob(pattern))]
elif sys.argv[1] == "bench":
    names = bench["files"]
elif sys.argv[1] == "inc":
    names = design["inc"] + bench["inc"]
elif sys.argv[1] == "top":
    names = [bench["top"]]
elif sys.argv[1] == "timescale":
    names = [bench.get("timescale") or "1ns/1ps"]
elif sys.argv[1] == "period":
    names = [str(design["clocks"][0]["period_ns"])]
print("\n".join(names))
PYTHON
}
mapfile -t design_files < <(read_design design) || broken "cannot read design.json"
mapfile -t bench_files < <(read_design bench)
mapfile -t include_dirs < <(read_design inc | grep .)
bench_top=$(read_design top)
timescale=$(read_design timescale)
period=$(read_design period)
[ "${#design_files[@]}" -gt 0 ] || broken "design.json lists no design file"
[ "${#bench_files[@]}" -gt 0 ] || broken "design.json lists no bench file"
for file in "${design_files[@]}" "${bench_files[@]}"; do
    [ -f "$file" ] || broken "missing $file"
done
[ "$period" = 8.333 ] || broken "the first clock of design.json has $period ns, not 8.333"

# BUILD
work=build/latency
rm -rf "$work"
mkdir -p "$work" build/release
threads=${THREADS:-3}
[[ "$threads" =~ ^[1-9][0-9]*$ ]] || broken "THREADS must be a positive number, not $threads"
# The bench's C++ is compiled without optimization, because its main evaluation function alone took
# about half an hour at -Os or -O1, and the run itself is short.
build=(verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL
    --top-module "$bench_top" --Mdir "$work/obj" -o bench -j "$threads" --build-jobs "$threads"
    --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
    "${include_dirs[@]/#/-I}" "${models[@]}" "${design_files[@]}" "${bench_files[@]}")
"${build[@]}" > "$work/build.log" 2>&1 || { grep -m 5 '^%Error' "$work/build.log"; broken "the bench does not build (see $work/build.log)"; }

# RUN
# Verilator's own closing lines start with "- " and are not the bench's.
run=("$work/obj/bench" +test=latency "+period_ns=$period")
timeout --kill-after=10 600 "${run[@]}" > "$work/run.log" 2>&1
status=$?
[ "$status" -ne 124 ] && [ "$status" -ne 137 ] || broken "the run timed out (see $work/run.log)"
[ "$status" -eq 0 ] || echo "latency: the bench ended with status $status"

# RECORD
commit=$(git rev-parse HEAD) || broken "no commit"
tree="clean"
[ -z "$(git status --porcelain)" ] || tree="with uncommitted changes"
record=build/release/latency.txt
{
    echo "Latency probe record of the bench's latency run, without contention. The bound is $bound cycles."
    echo "Targets 0 and 1 are the two buffer SRAMs of the bank, target 2 its table."
    echo "build: ${build[*]}"
    echo "run: ${run[*]}"
    echo "commit: $commit, work tree $tree"
    echo "date: $(date -u '+%Y-%m-%d %H:%M UTC')"
    grep '^LATENCY ' "$work/run.log"
    grep '^FIGURE latency_max_cycles ' "$work/run.log"
    grep -v '^- ' "$work/run.log" | tail -n 1
} > "$record"
# The record holds the run's last line, and a failure earlier in the run fails the record as well.
( check_record "$record" )
checked=$?
if grep -Eq 'BENCH FAIL|%Error' "$work/run.log"; then
    grep -E 'BENCH FAIL|^ERROR|%Error' "$work/run.log" | head -5
    echo "latency: FAIL (the run reports a failure, see $work/run.log)"
    exit 1
fi
exit "$checked"

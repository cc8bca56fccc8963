#!/usr/bin/env bash
# Strict antenna check of a GDS, with the metal and gates inside every macro.
#
# The kit's antenna deck counts a protection diode, or a driver's diffusion, wherever it joins the
# gate's net, also through a higher metal than the one being judged. In manufacture that diode does
# not yet drain the charge of the lower layer. This check runs a copy of the kit's deck, made here at
# run time, in which a diode or driver counts for a layer only when the metal up to that layer joins
# it; a gate with none then has its layer's area counted in full. The three edits are checked to have
# taken, so that a changed deck can't make this the lenient check.
#
# Usage: flow/check/antenna.sh GDS TOPCELL OUT_DIR [THREADS]
# Status: 0 no fault, 1 faults (OUT_DIR/antenna.txt lists them), 2 the check could not run.
set -u -o pipefail
if [ $# -lt 3 ]; then
    echo "usage: $0 GDS TOPCELL OUT_DIR [THREADS]"
    exit 2
fi
gds=$1
topcell=$2
out=$3
threads=${4:-4}
here=$(cd "$(dirname "$0")" && pwd)
python=${PYTHON_EXE:-python3}
deck_dir=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

for need in "$gds" "$deck_dir/antenna.drc"; do
    if [ ! -f "$need" ]; then
        echo "antenna check could not run: $need is missing"
        exit 2
    fi
done
if ! command -v klayout >/dev/null 2>&1; then
    echo "antenna check could not run: klayout is missing"
    exit 2
fi
mkdir -p "$out"
# KLayout reads a relative report path from the layout's folder.
out=$(cd "$out" && pwd)
gds=$(realpath "$gds")
rm -f "$out/antenna.lyrdb" "$out/antenna.txt"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
if ! grep -q "put('has_diode', 0)" "$out/strict.drc" \
    || ! grep -q '{ "d" => diode, var => eval(layer.to_s) }' "$out/strict.drc" \
    || ! grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" "$out/strict.drc" \
    || ! grep -q "^script_dir = '$deck_dir'" "$out/strict.drc"; then
    echo "antenna check could not run: the kit's deck no longer takes the strict edits"
    exit 2
fi

if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" > "$out/antenna.log" 2>&1; then
    tail -5 "$out/antenna.log"
    echo "antenna check could not run: the deck stopped (see $out/antenna.log)"
    exit 2
fi
if ! grep -q "Executing rule Ant.i" "$out/antenna.log"; then
    echo "antenna check could not run: the deck did not reach its last rule"
    exit 2
fi
"$python" "$here/antenna_report.py" "$out/antenna.lyrdb" "$out/antenna.txt"

#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh : ECO netlist against the synthesis of the patched RTL
# ------------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
final=$(realpath -m "${1:-$root/build/srp_eco/7_final.v}")
reference=$(realpath -m "${2:-$root/build/srp_eco/1_synth.v}")
work=$(realpath -m "${3:-$root/build/eco_equivalence}")
libraries=$root/build/platform/asap7_m7/lib/NLDM

fail() {
    echo "eco_equivalence: FAIL ($*)"
    exit 1
}

for tool in python3 yosys-abc; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$final" ] || fail "no $final"
[ -f "$reference" ] || fail "no $reference"

liberty=()
for group in AO INVBUF OA SIMPLE; do
    for flavour in LVT SLVT; do
        file=$(ls "$libraries"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz 2> /dev/null | head -1)
        [ -n "$file" ] || fail "no $group $flavour Liberty in $libraries"
        liberty+=("$file")
    done
done

rm -rf "$work"
mkdir -p "$work"
python3 "$root/tests/eco/check_equivalence.py" "$final" "$reference" --liberty "${liberty[@]}" --work "$work"

#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# eco_equivalence_planted.sh : ECO netlist with one gate changed
# ------------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
results=$(realpath -m "${1:-$root/build/srp_eco}")
work=$(realpath -m "${2:-$root/build/eco_equivalence_planted}")

# The OR2 that sets bit 1 of the code becomes an AND2, so code 3 reads 1.
rm -rf "$work"
mkdir -p "$work"
sed 's/^\( *\)OR2x2_ASAP7_75t_\([LS]*\) eco_table_code1 /\1AND2x2_ASAP7_75t_\2 eco_table_code1 /' \
    "$results/7_final.v" > "$work/planted.v"
if cmp -s "$results/7_final.v" "$work/planted.v"; then
    echo "eco_equivalence_planted: FAIL (no gate eco_table_code1 to change)"
    exit 1
fi

"$root/tests/eco/run.sh" "$work/planted.v" "$results/1_synth.v" "$work/check" > "$work/check.log" 2>&1
status=$?
tail -4 "$work/check.log"
if [ $status -ne 0 ] && grep -q "differs or undecided: next:u_rw_queue" "$work/check.log"; then
    echo "eco_equivalence_planted: PASS (the changed gate was caught)"
    exit 0
fi
echo "eco_equivalence_planted: FAIL (the changed gate was not caught)"
exit 1

#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_floorplan_bad.sh : floorplan check must reject a spoiled placement
# ------------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
results=${RESULTS_DIR:-$root/build/srp}
work=$results/check_floorplan_bad
rm -rf "$work"
mkdir -p "$work"

if [ ! -f "$results/4_place.odb" ]; then
    echo "check_floorplan_bad: FAIL (no $results/4_place.odb to spoil)"
    exit 1
fi

# One way macro turned R90 and one parser input moved to the north edge
cat > "$work/spoil.tcl" <<TCL
read_db $results/4_place.odb
set block [ord::get_db_block]
set way [lindex [lsort [lmap inst [\$block getInsts] {expr {[[\$inst getMaster] getName] eq "fakeram_256x128" ? [\$inst getName] : [continue]}}]] 0]
set inst [\$block findInst \$way]
\$inst setPlacementStatus PLACED
\$inst setOrient R90
\$inst setPlacementStatus FIRM
set die [\$block getDieArea]
place_pin -pin_name {in_data[0]} -layer M5 -location [list [expr {[\$die xMax] / 4000.0}] [expr {[\$die yMax] / 1000.0}]] -pin_size {0.024 0.240} -force_to_die_boundary
write_db $work/4_place.odb
TCL
if ! openroad -no_init -no_splash -exit "$work/spoil.tcl" > "$work/spoil.log" 2>&1; then
    tail -5 "$work/spoil.log"
    echo "check_floorplan_bad: FAIL (the spoiled database could not be written)"
    exit 1
fi

RESULTS_DIR=$work openroad -no_init -no_splash -exit "$root/tests/check_floorplan.tcl" > "$work/check.log" 2>&1
status=$?
grep 'check_floorplan: FAIL' "$work/check.log" | head -5
if [ "$status" -ne 0 ] \
    && grep -q 'stands in R90' "$work/check.log" \
    && grep -q 'port in_data\[0\] is on the north edge, planned west' "$work/check.log" \
    && grep -q 'pins within 1.0 um of another macro' "$work/check.log"; then
    echo "check_floorplan_bad: PASS (the rotated macro, its pins against a neighbour and the moved pin were caught)"
    exit 0
fi
echo "check_floorplan_bad: FAIL (the check did not catch the rotated macro, its pins against a neighbour and the moved pin)"
exit 1

#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh : timing model against flat timing at the ports
# ------------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
results=$(realpath -m "${1:-$root/build/srp}")
work=$(realpath -m "${2:-$root/build/views_check}")
models=$(realpath -m "${MODEL_DIR:-$results/views}")
platform=$(realpath -m "${PLATFORM_DIR:-$root/build/platform/asap7_m7}")
corners=${VIEW_CORNERS:-SS FF}
tolerance=${VIEW_TOLERANCE_PS:-5}
threads=${THREADS:-1}

fail() {
    echo "views: FAIL ($*)"
    exit 1
}

for tool in sta openroad tclsh; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$results/7_final.v" "$results/7_final.spef" "$models/srp.lef"; do
    [ -f "$file" ] || fail "no $file"
done
for corner in $corners; do
    [ -f "$models/srp_$corner.lib" ] || fail "no $models/srp_$corner.lib"
done

rm -rf "$work"
mkdir -p "$work"
tclsh "$root/tests/views/top_netlist.tcl" "$results/7_final.v" "$work/top.v" || fail "no test top"

# One session a view and corner, since STA cannot drop a design it has linked
failed=0
for corner in $corners; do
    export VIEW CORNER=$corner RESULTS_DIR=$results MODEL_DIR=$models WORK=$work PLATFORM_DIR=$platform
    VIEW=flat
    sta -no_init -no_splash -exit -threads "$threads" "$root/tests/views/port_timing.tcl" \
        > "$work/flat_$corner.log" 2>&1 || { tail -3 "$work/flat_$corner.log"; fail "flat timing at $corner did not run"; }
    VIEW=model
    openroad -no_init -no_splash -exit -threads "$threads" "$root/tests/views/port_timing.tcl" \
        > "$work/model_$corner.log" 2>&1 || { tail -3 "$work/model_$corner.log"; fail "model timing at $corner did not run"; }
    grep -h '^port_timing:' "$work/flat_$corner.log" "$work/model_$corner.log"
    tclsh "$root/tests/views/compare.tcl" "$work" "$corner" "$tolerance" | tee "$work/compare_$corner.txt"
    [ "${PIPESTATUS[0]}" -eq 0 ] || failed=1
done

if [ "$failed" -ne 0 ]; then
    echo "views: FAIL (the model of $models lies outside the bounds; see $work/compare_*.txt)"
    exit 1
fi
echo "views: PASS (the model agrees with flat timing at $corners within $tolerance ps, hold never optimistic)"

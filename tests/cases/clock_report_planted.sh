#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# clock_report_planted.sh : clock report must reject a late port register
# ------------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
results=$(realpath -m "${RESULTS_DIR:-$root/build/srp}")
design=${FLOW_DESIGN:-srp}
work=$(realpath -m "${2:-$root/build/clock_report_planted}")
rm -rf "$work"
mkdir -p "$work"

if [ ! -f "$results/7_final.odb" ]; then
    echo "clock_report_planted: FAIL (no $results/7_final.odb to spoil)"
    exit 1
fi

# The clock pin of a port register, the one of in_valid where it has one,
# is moved behind six buffers in a row, about 100 ps at SS.
cat > "$work/spoil.tcl" <<TCL
set input 7_final.odb
set ::clock_tree_built 1
source $root/flow/scripts/common.tcl
source $root/flow/scripts/port_registers.tcl
set block [ord::get_db_block]
set names [lsort [dict keys [port_cells]]]
set chosen [lsearch -inline -glob \$names *in_valid*]
if {\$chosen eq ""} { set chosen [lindex \$names 0] }
set inst [\$block findInst \$chosen]
set target ""
foreach iterm [\$inst getITerms] {
    if {[[\$iterm getMTerm] getName] eq "CLK"} { set target [get_pins "[\$inst getName]/CLK"] }
}
if {\$target eq ""} { error "no clock pin on \$chosen" }
puts "spoiled clock pin [get_full_name \$target]"
for {set step 0} {\$step < 6} {incr step} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list \$target] \\
        -buffer_name planted_clock_delay_\$step -net_name planted_clock_net_\$step
}
write_db $work/7_final.odb
TCL
if ! FLOW_DESIGN=$design RESULTS_DIR=$results openroad -no_init -no_splash -exit "$work/spoil.tcl" \
        > "$work/spoil.log" 2>&1; then
    tail -5 "$work/spoil.log"
    echo "clock_report_planted: FAIL (the spoiled database could not be written)"
    exit 1
fi

CLOCK_REPORT_INPUT=7_final.odb FLOW_DESIGN=$design RESULTS_DIR=$work KIT_DIR=${KIT_DIR:-} \
    openroad -no_init -no_splash -exit "$root/flow/scripts/clock_report.tcl" > "$work/check.log" 2>&1
status=$?
echo "clock_report_planted: $(grep '^spoiled' "$work/spoil.log")"
grep "port registers" "$work/check.log" | head -3
if [ "$status" -eq 1 ] && grep -q "port registers lie more than" "$work/check.log"; then
    echo "clock_report_planted: PASS (the late port register was caught)"
    exit 0
fi
echo "clock_report_planted: FAIL (the report did not catch the late port register)"
exit 1

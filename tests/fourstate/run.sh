#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh : four-state Icarus simulation of the reset outputs
# ------------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(realpath "${1:-$root/rtl}")
work=$(realpath -m "${2:-$root/build/fourstate}")
bench=$root/tests/fourstate/srp_fourstate_tb.sv
time_limit=${FOURSTATE_TIME_LIMIT:-600}
# The ID register's revision that the RTL must read
id_revision=${FOURSTATE_ID_REVISION:-3}

fail() {
    echo "fourstate: FAIL ($*)"
    exit 1
}

for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$rtl/srp_pkg.sv" ] || fail "no srp_pkg.sv in $rtl"

rm -rf "$work"
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Compile
# ------------------------------------------------------------------------------

sources=("$rtl/srp_pkg.sv")
for file in "$rtl"/*.sv; do
    [ "$(basename "$file")" = srp_pkg.sv ] || sources+=("$file")
done
sources+=("$root"/models/*.sv "$root"/models/*.v "$bench")

if ! iverilog -g2012 -o "$work/srp_fourstate.vvp" -s srp_fourstate_tb -P srp_fourstate_tb.ID_REVISION="$id_revision" "${sources[@]}" \
        > "$work/compile.log" 2>&1; then
    cat "$work/compile.log"
    fail "compile error"
fi

# Icarus makes an always_* process sensitive to a whole array when it reads a
# constant part of it. That changes no result, so only that note is allowed.
unsupported=$(grep 'sorry:' "$work/compile.log" | grep -v 'constant selects in always_\* processes')
if [ -n "$unsupported" ]; then
    echo "$unsupported"
    fail "construct not supported by Icarus"
fi

# ------------------------------------------------------------------------------
# Simulate
# ------------------------------------------------------------------------------

timeout "$time_limit" vvp -n "$work/srp_fourstate.vvp" > "$work/sim.log" 2>&1
status=$?
grep '^FOURSTATE' "$work/sim.log" | head -40

[ "$status" -ne 124 ] || fail "simulation exceeded $time_limit s"
[ "$status" -eq 0 ] || fail "vvp exited with $status"
summary=$(grep -E '^FOURSTATE cycles [0-9]+, .* unknowns [0-9]+, errors [0-9]+$' "$work/sim.log")
[ -n "$summary" ] || fail "no summary line in $work/sim.log"
unknowns=$(echo "$summary" | sed -E 's/.* unknowns ([0-9]+),.*/\1/')
errors=$(echo "$summary" | sed -E 's/.* errors ([0-9]+)$/\1/')
[ "$unknowns" -eq 0 ] || fail "$unknowns unknown output samples"
[ "$errors" -eq 0 ] || fail "$errors errors"
! grep -q '^FOURSTATE \(UNKNOWN\|ERROR\|FAIL\)' "$work/sim.log" || fail "failure lines in $work/sim.log"
[ "$(grep -cx 'FOURSTATE PASS' "$work/sim.log")" -eq 1 ] || fail "no pass line in $work/sim.log"

echo "fourstate: PASS"

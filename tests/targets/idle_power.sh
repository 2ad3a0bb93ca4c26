#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# idle_power.sh : idle against sustained-workload standard-cell power
# ------------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
odb=$(realpath -m "${ODB:-$root/build/srp/7_final.odb}")
bench_dir=$(realpath -m "${BENCH_DIR:-$root/tb}")
config=${SIGNOFF_CONFIG:-signoff/srp.toml}
work=$(realpath -m "${POWER_WORK:-${TARGETS_WORK:-$root/build/targets}/power}")
platform=${PLATFORM_DIR:-$root/build/platform/asap7_m7}
threads=${THREADS:-3}
idle_window=${POWER_IDLE_WINDOW:-idle}
limit=15

fail() {
    echo "idle_power: $1"
    echo "TARGET idle_power_pct - $limit FAIL"
    exit 2
}

step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    echo "idle_power: $name $((SECONDS - start)) s"
    if [ "$status" -ne 0 ]; then
        tail -20 "$work/$name.log"
        fail "$name failed, see $work/$name.log"
    fi
}

for tool in verilator openroad python3 sha256sum; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$odb" ] || fail "no database $odb"
[ -d "$platform/verilog/stdcell" ] || fail "no platform cell models in $platform/verilog/stdcell"
mkdir -p "$work"
echo "idle_power: database $odb"

# ------------------------------------------------------------------------------
# Bench settings and the workload window
# ------------------------------------------------------------------------------

# The bench runs the workload at the first clock's period, as sign-off runs
# it. The sustained window and the run are the ones that sign-off's power
# check uses when its configuration names them, else the bench's busy
# window of the run named workload.
settings=$(python3 - "$root" "$config" <<'PYTHON'
import json, sys, tomllib
root, config_file = sys.argv[1], sys.argv[2]
config = tomllib.load(open(f"{root}/{config_file}", "rb"))
design = json.load(open(f"{root}/{config['design']}"))
power = config.get("power", {})
period = design["clocks"][0]["period_ns"]

workload = power.get("workload", "test=workload")
if "+" in workload:
    plusargs = workload.split()
else:
    plusargs = ["+" + part for part in workload.split(",")]

start, end = power.get("from_ns"), power.get("to_ns")
if start is None and end is None:
    print(period, "busy", "bench")
    print(" ".join(plusargs))
    sys.exit(0)
names = [name.removeprefix("bench_") if isinstance(name, str) else "" for name in (start, end)]
if names[0].endswith("_start_ns") and names[1].endswith("_end_ns") \
        and names[0].removesuffix("_start_ns") == names[1].removesuffix("_end_ns"):
    print(period, names[0].removesuffix("_start_ns"), "configuration")
    print(" ".join(plusargs))
    sys.exit(0)
sys.exit(f"the power window {start} to {end} in {config_file} is not a pair of FIGURE names")
PYTHON
) || fail "cannot take the bench settings from $config and its design description"
{
    read -r period busy_window window_source
    read -r -a plusargs
} <<< "$settings"
if [ "$window_source" = "bench" ]; then
    echo "idle_power: signoff/srp.toml names no power window, so sign-off's own figure covers the whole run"
fi
echo "idle_power: run ${plusargs[*]}, busy window $busy_window, idle window $idle_window, period $period ns"

# ------------------------------------------------------------------------------
# Netlist and cell models
# ------------------------------------------------------------------------------

step netlist env ODB="$odb" NETLIST="$work/netlist.v" \
    openroad -no_init -no_splash -exit -threads "$threads" "$root/tests/power/write_netlist.tcl"

# The kit's combinational models are RVT. Each is renamed for the LVT and
# SLVT cells of the netlist, and the UDP tables that the files also carry
# are dropped, because Verilator does not read them.
rm -rf "$work/cells"
mkdir -p "$work/cells"
for group in AO INVBUF OA SIMPLE; do
    source_file=$(ls "$platform"/verilog/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
    [ -n "$source_file" ] || fail "no $group cell models in $platform/verilog/stdcell"
    for flavour in L SL; do
        awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$source_file" \
            | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$work/cells/${group}_$flavour.v"
    done
done
for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$platform/verilog/stdcell/empty.v" > "$work/cells/empty_$flavour.v"
done

# ------------------------------------------------------------------------------
# Simulator
# ------------------------------------------------------------------------------

sources=("$work"/cells/*.v "$root/tests/power/sequential_cells.v" "$root"/models/fakeram*.sv
         "$work/netlist.v" "$bench_dir/srp_tb_pkg.sv" "$bench_dir/srp_tb.sv")
key=$( { verilator --version; sha256sum "${sources[@]}" "$root"/tests/power/power_main.cpp "$root"/tests/power/power_print.h | cut -d' ' -f1; } | sha256sum)

# Verilator's precompiled header must come first in every compile, which
# the forced print hook header breaks, so the build goes without it.
build_simulator() {
    rm -rf "$work/sim"
    verilator --cc --exe --timing --trace-saif --trace-underscore \
        --top-module srp_tb --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
        -CFLAGS "-DVL_PRINTF=power_printf -include $root/tests/power/power_print.h" \
        -Mdir "$work/sim" "${sources[@]}" "$root/tests/power/power_main.cpp" \
    && make -C "$work/sim" -f Vsrp_tb.mk -j "$threads" VK_PCH_I_FAST= VK_PCH_I_SLOW=
}

if [ -x "$work/sim/Vsrp_tb" ] && [ "$(cat "$work/sim.key" 2> /dev/null)" = "$key" ]; then
    echo "idle_power: simulator is up to date"
else
    rm -f "$work/sim.key"
    step build build_simulator
    echo "$key" > "$work/sim.key"
fi

# ------------------------------------------------------------------------------
# Activity of each window
# ------------------------------------------------------------------------------

for window in "$busy_window" "$idle_window"; do
    rm -f "$work/$window.saif"
    step "run_$window" "$work/sim/Vsrp_tb" "${plusargs[@]}" +period_ns="$period" \
        +power_window="$window" +power_saif="$work/$window.saif"
    start=$(sed -n "s/^FIGURE ${window}_start_ns //p" "$work/run_$window.log")
    end=$(sed -n "s/^FIGURE ${window}_end_ns //p" "$work/run_$window.log")
    [ -n "$start" ] && [ -n "$end" ] || fail "the bench printed no $window window"

    # The design's clock net must toggle in the dump, which rules out an
    # empty or stopped window.
    read -r duration toggles <<< "$(awk '
        /^\(DURATION / { gsub(/\)/, "", $2); duration = $2 }
        /\(INSTANCE dut$/ { inside = 1 }
        inside && /^ *\(clk \(/ { match($0, /\(TC [0-9]+\)/); print duration, substr($0, RSTART + 4, RLENGTH - 5); exit }
    ' "$work/$window.saif")"
    [ "${toggles:-0}" -gt 0 ] 2> /dev/null || fail "clk does not toggle in the $window window's dump"
    echo "idle_power: $window window $start to $end ns, $duration ps dumped, clk toggles $toggles times"
done

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

start=$SECONDS
ODB="$odb" BUSY_SAIF="$work/$busy_window.saif" IDLE_SAIF="$work/$idle_window.saif" SAIF_SCOPE=TOP/srp_tb/dut \
    openroad -no_init -no_splash -exit -threads "$threads" "$root/tests/power/power.tcl" > "$work/power.log" 2>&1
status=$?
echo "idle_power: power $((SECONDS - start)) s"
grep -E '^(power:|  |TARGET )' "$work/power.log"
if ! grep -q '^TARGET idle_power_pct ' "$work/power.log"; then
    tail -20 "$work/power.log"
    fail "the power report gave no result, see $work/power.log"
fi
exit "$status"

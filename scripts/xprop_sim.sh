#!/usr/bin/env bash
# Four-state simulation of the control outputs
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
work=${XPROP_WORK:-$build/own_checks/xprop}
rtl_dir=${XPROP_RTL:-rtl}
netlist=${XPROP_NETLIST:-$build/synth/tabor_bfu.v}
runs=${XPROP_RUNS:-rtl netlist}
limit=${XPROP_TIMEOUT:-1800}
failed=0

if [ -z "${SIM:-}" ]; then
    echo "xprop: FAIL SIM is not set to the simulator's command"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"
# The simulator runs inside the work folder, so every path it gets is absolute
work=$(cd "$work" && pwd)

# Run the testbench on one file list and judge its log
run_bench() {
    local name=$1 list=$2 log=$work/$1.log
    echo "xprop: $name run, log $log"
    (cd "$work" && timeout "$limit" $SIM -f "$list") > "$log" 2>&1
    local status=$?
    grep '^xprop:' "$log" | sed "s/^xprop:/xprop: $name:/"
    if [ $status -eq 124 ]; then
        echo "xprop: $name FAIL ran past $limit s"
        failed=$((failed + 1))
    elif [ $status -ne 0 ] || ! grep -q '^xprop: PASS' "$log"; then
        echo "xprop: $name FAIL (exit $status)"
        grep -iE 'error' "$log" | head -5 | sed 's/^/    /'
        failed=$((failed + 1))
    else
        echo "xprop: $name PASS"
    fi
}

for run in $runs; do
    case $run in
    rtl)
        # Simulate the RTL with the models of its instantiated cells
        sources=$(ls "$rtl_dir"/*.sv tb/models/*.sv 2>/dev/null)
        if [ -z "$sources" ]; then
            echo "xprop: rtl FAIL no RTL in $rtl_dir"
            failed=$((failed + 1))
            continue
        fi
        for file in $sources tb/xprop_tb.sv; do
            realpath "$file"
        done > "$work/rtl.f"
        run_bench rtl "$work/rtl.f"
        ;;
    netlist)
        # Simulate the synthesized netlist with cell models from the Liberty views
        if [ ! -s "$netlist" ]; then
            echo "xprop: netlist FAIL no netlist at $netlist"
            failed=$((failed + 1))
            continue
        fi
        if ! python3 scripts/scan_shift_sim.py --models-only --netlist "$netlist" \
                --work "$work/models" > "$work/models.log" 2>&1; then
            cat "$work/models.log"
            echo "xprop: netlist FAIL no cell models"
            failed=$((failed + 1))
            continue
        fi
        for file in "$work/models/cell_models.v" tb/models/fakeram7_64x256.sv "$netlist" tb/xprop_tb.sv; do
            realpath "$file"
        done > "$work/netlist.f"
        run_bench netlist "$work/netlist.f"
        ;;
    *)
        echo "xprop: FAIL unknown run $run"
        failed=$((failed + 1))
        ;;
    esac
done

if [ $failed -ne 0 ]; then
    echo "xprop: FAIL $failed runs"
    exit 1
fi
echo "xprop: PASS"

#!/usr/bin/env bash
# Regional clock gate check
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
work=${GATE_WORK:-$build/own_checks/gate_check}
rtl_dir=${GATE_RTL:-rtl}
limit=${GATE_TIMEOUT:-120}
failed=0

if [ -z "${SIM:-}" ]; then
    echo "gate check: FAIL SIM is not set to the simulator's command"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"
# The simulator runs inside the work folder, so every path it gets is absolute
work=$(cd "$work" && pwd)

# List the RTL, the testbench and the checker
sources=$(ls "$rtl_dir"/*.sv 2>/dev/null)
if [ -z "$sources" ]; then
    echo "gate check: FAIL no RTL in $rtl_dir"
    exit 1
fi
for file in $sources tb/models/*.sv tb/tabor_bfu_tb_pkg.sv tb/tabor_bfu_scoreboard.sv tb/tabor_bfu_tb.sv \
        tb/gate_checker.sv; do
    realpath "$file" || exit 1
done > "$work/gate_check.f"

# Run each bench entry with the checker bound in
runs=("+test=latency" "+test=disable" "+test=workload" "+test=random +seed=1")
for index in "${!runs[@]}"; do
    args=${runs[$index]}
    log=$work/run$((index + 1)).log
    echo "gate check: run $args, log $log"
    (cd "$work" && timeout "$limit" $SIM -f gate_check.f $args) > "$log" 2>&1
    status=$?
    grep '^gate check:' "$log" | sed "s/^/    /"
    if [ $status -eq 124 ]; then
        echo "gate check: FAIL $args ran past $limit s"
        failed=$((failed + 1))
    elif [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; then
        echo "gate check: FAIL $args, the bench did not pass (exit $status)"
        grep -E 'BENCH FAIL|[Ee]rror' "$log" | head -5 | sed 's/^/    /'
        failed=$((failed + 1))
    elif grep -q '^gate check: FAIL' "$log" || ! grep -q '^gate check: PASS' "$log"; then
        echo "gate check: FAIL $args"
        failed=$((failed + 1))
    else
        echo "gate check: PASS $args"
    fi
done

if [ $failed -ne 0 ]; then
    echo "gate check: FAIL $failed of ${#runs[@]} runs"
    exit 1
fi
echo "gate check: PASS ${#runs[@]} runs"

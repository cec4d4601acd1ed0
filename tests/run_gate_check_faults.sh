#!/usr/bin/env bash
# Gate check faults
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
cases=tests/cases/own_faults
work=$build/gate_faults
label="gate faults"
source tests/fault_cases.sh

# Patch a copy of the RTL for each case
faults=(gate_ingress_stuck_on gate_host2_test_pin gate_host2_busy)
for fault in "${faults[@]}"; do
    mkdir -p "$work/$fault"
    cp -r rtl "$work/$fault/"
    patch -s -p1 -d "$work/$fault" < "$cases/$fault.patch" || stop "$fault does not apply"
    diff -rq rtl "$work/$fault/rtl" > /dev/null && stop "$fault changes nothing"
done

# Run the check on the RTL and on each copy
run_clean gate env GATE_WORK="$work/clean" scripts/gate_check_sim.sh
run_case gate_ingress_stuck_on gate "gate check: FAIL ingress region clocked at cycle" \
    env GATE_WORK="$work/gate_ingress_stuck_on/work" GATE_RTL="$work/gate_ingress_stuck_on/rtl" scripts/gate_check_sim.sh
run_case gate_host2_test_pin gate "gate check: FAIL host2 gate test pin 1 in functional mode" \
    env GATE_WORK="$work/gate_host2_test_pin/work" GATE_RTL="$work/gate_host2_test_pin/rtl" scripts/gate_check_sim.sh
run_case gate_host2_busy gate "gate check: FAIL host2 region clocked at cycle" \
    env GATE_WORK="$work/gate_host2_busy/work" GATE_RTL="$work/gate_host2_busy/rtl" scripts/gate_check_sim.sh
run_case gate_missing_rtl gate "gate check: FAIL no RTL in" \
    env GATE_WORK="$work/gate_missing_rtl/work" GATE_RTL="$work/missing" scripts/gate_check_sim.sh

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

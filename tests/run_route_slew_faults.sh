#!/usr/bin/env bash
# Routed slew step faults
# The slew step runs on the routed database of the build before its own
# step (5_2_route.odb), once as it is and then on broken inputs, each of
# which must stop it with its message.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
results=${FLOW_RESULTS:-$build/flow/results/asap7/tabor_bfu/base}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
cases=tests/cases/route_slew
work=$build/route_slew_faults
rm -rf "$work"
mkdir -p "$work"
label="route slew faults"
passed=0
failed=0
source tests/fault_verdict.sh
PNR=${PNR:-$(make -s --no-print-directory --eval 'print-%: ; @echo $($*)' print-PNR)}

db=$results/5_2_route.odb
if [ ! -s "$db" ]; then
    echo "$label: FAIL no routed database at $db"
    exit 1
fi

# Run the step on a case: name, constraints, extraction rules
run_step() {
    local name=$1 sdc=$2 rules=$3
    mkdir -p "$work/$name"
    PLATFORM_DIR=$platform SLEW_DB=$db SLEW_SDC=$sdc RESULTS_DIR=$work/$name RCX_RULES=$rules \
        $PNR $cases/session.tcl > "$work/$name.out" 2>&1
}

rules=$platform/rcx_patterns.rules
run_step clean constraints/tabor_bfu_func.sdc "$rules"
if [ $? -ne 0 ] || ! grep -q '^route slew: .* no pin over its slew limit' "$work/clean.out"; then
    tail -20 "$work/clean.out"
    echo "$label: FAIL the unbroken case fails"
    echo "$passed passed, 1 failed"
    exit 1
fi
grep '^route slew:' "$work/clean.out" | sed 's/^/    /'
echo "$label: unbroken case passes"

cat constraints/tabor_bfu_func.sdc $cases/tight_limit.sdc > "$work/tight_limit.sdc"
echo "$label: tight_limit"
run_step tight_limit "$work/tight_limit.sdc" "$rules"
fault_verdict tight_limit $? "$work/tight_limit.out" "$work/clean.out" "route slew: cannot mend"

echo "$label: missing_rules"
run_step missing_rules constraints/tabor_bfu_func.sdc "$work/absent.rules"
fault_verdict missing_rules $? "$work/missing_rules.out" "$work/clean.out" "absent.rules"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

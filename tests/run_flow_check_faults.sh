#!/usr/bin/env bash
# Flow check faults
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/flow_faults
work=${BUILD_DIR:-build}/flow_faults
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Run the flow checks on one case and compare the outcome
run_case() {
    local name=$1 def=$2 sdc=$3 expected=$4 message=$5
    echo "flow faults: $name"
    make --no-print-directory flow-checks CHECK_DEF="$def" CHECK_SDC="$sdc" CHECK_LOGS= \
        CHECK_DIR="$work/$name" > "$work/$name.out" 2>&1
    local status=$?
    if [ "$expected" = pass ] && [ $status -eq 0 ] && grep -q "flow checks: PASS" "$work/$name.out"; then
        echo "flow faults: $name passes, as it should"
        passed=$((passed + 1))
    elif [ "$expected" = fail ] && [ $status -ne 0 ] && grep -q "$message" "$work/$name.out"; then
        grep "check: FAIL" "$work/$name.out" | sed 's/^/    /'
        echo "flow faults: $name fails, as it should"
        passed=$((passed + 1))
    else
        echo "flow faults: $name gave exit $status, expected $expected with '$message'"
        sed 's/^/    /' "$work/$name.out"
        failed=$((failed + 1))
    fi
}

# Build the faulty layouts from the clean one
for fault in macro_overlap unconnected_supply; do
    patch --quiet -o - "$cases/tiny.def" "$cases/$fault.patch" > "$work/$fault.def" || exit 1
done

run_case clean "$cases/tiny.def" "$cases/tiny.sdc" pass ""
run_case unmatched_constraint "$cases/tiny.def" "$cases/unmatched_constraint.sdc" fail "a constraint matches nothing"
run_case unconstrained_endpoint "$cases/tiny.def" "$cases/unconstrained_endpoint.sdc" fail "unconstrained endpoints under"
run_case macro_overlap "$work/macro_overlap.def" "$cases/tiny.sdc" fail "macros m0 and m1 overlap"
run_case unconnected_supply "$work/unconnected_supply.def" "$cases/tiny.sdc" fail "unconnected supply pins"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

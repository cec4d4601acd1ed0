#!/usr/bin/env bash
# Bench runner faults
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/bench_faults
work=${BUILD_DIR:-build}/bench_faults
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Run the bench runner on one run list and compare the outcome
run_case() {
    local name=$1 expected=$2
    echo "bench faults: $name"
    make --no-print-directory bench-sim BENCH_RUN_LIST="$cases/$name.txt" BENCH_DIR="$work/$name" \
        > "$work/$name.out" 2>&1
    local status=$?
    if { [ "$expected" = pass ] && [ $status -eq 0 ]; } || { [ "$expected" = fail ] && [ $status -ne 0 ]; }; then
        echo "bench faults: $name gave exit $status as expected"
        passed=$((passed + 1))
    else
        echo "bench faults: FAIL $name gave exit $status, expected $expected"
        sed 's/^/    /' "$work/$name.out"
        failed=$((failed + 1))
    fi
}

run_case one_run pass
run_case unknown_run fail
run_case no_runs fail

echo "bench faults: $passed passed, $failed failed"
[ $failed -eq 0 ]

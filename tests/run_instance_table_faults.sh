#!/usr/bin/env bash
# Instance table faults
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
database=${TABLE_DB:-$build/flow/results/asap7/tabor_bfu/base/6_final.odb}
cases=tests/cases/instance_table_faults
work=$build/instance_table_faults
limit=${TABLE_TIMEOUT:-600}
rm -rf "$work"
mkdir -p "$work"
label="instance table faults"
passed=0
failed=0
source tests/fault_verdict.sh

# Take the layout tool from the make include when it is not set
if [ -z "${PNR:-}" ]; then
    PNR=$(make -s --no-print-directory --eval 'print-%: ; @echo $($*)' print-PNR)
fi

stop() {
    echo "instance table faults: FAIL $1"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
}

# Run the table on one database and expect it to fail with the message,
# which the unbroken run must not give
run_case() {
    local name=$1 db=$2 message=$3
    shift 3
    echo "instance table faults: $name"
    env TABLE_DB="$db" TABLE_DIR="$work/$name" "$@" \
        timeout "$limit" $PNR scripts/instance_table.tcl > "$work/$name.out" 2>&1
    fault_verdict "$name" $? "$work/$name.out" "$work/clean.out" "$message"
}

# Run the table on the unbroken database
[ -s "$database" ] || stop "missing database $database"
echo "instance table faults: unbroken $database"
TABLE_DB="$database" TABLE_DIR="$work/clean" timeout "$limit" $PNR scripts/instance_table.tcl > "$work/clean.out" 2>&1 \
    || stop "the unbroken database fails, see $work/clean.out"
count=$(sed -n 's/^instance table: PASS \([0-9]*\) placed instances$/\1/p' "$work/clean.out")
[ -n "$count" ] || stop "no count in $work/clean.out"
echo "instance table faults: unbroken database passes with $count placed instances"

# Break a copy of the database for each case
for fault in unknown_name unplaced_cell scan_output_from_port; do
    printf 'read_db %s\nsource %s\nwrite_db %s\n' "$(realpath "$database")" "$cases/$fault.tcl" \
        "$(realpath "$work")/$fault.odb" > "$work/$fault.tcl"
    timeout "$limit" $PNR "$work/$fault.tcl" > "$work/$fault.log" 2>&1 && [ -s "$work/$fault.odb" ] \
        || stop "cannot write $fault.odb, see $work/$fault.log"
done

run_case unknown_name "$work/unknown_name.odb" "instances fit no rule, such as spare_gate_1"
run_case unplaced_cell "$work/unplaced_cell.odb" "instances are not placed"
run_case scan_output_from_port "$work/scan_output_from_port.odb" \
    "drive only scan outputs and are fed by no single scan flop, such as _900000000_"
run_case count_mismatch "$database" "placed instances against the expected $((count + 1))" TABLE_EXPECTED=$((count + 1))

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

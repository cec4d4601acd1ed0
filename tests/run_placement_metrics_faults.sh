#!/usr/bin/env bash
# Placement figure faults
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
database=${METRICS_DB:-$build/flow/results/asap7/tabor_bfu/base/3_place.odb}
work=$build/placement_metrics_faults
limit=${METRICS_TIMEOUT:-600}
rm -rf "$work"
mkdir -p "$work"
label="placement faults"
passed=0
failed=0
source tests/fault_verdict.sh

# Take the layout tool from the make include when it is not set
if [ -z "${PNR:-}" ]; then
    PNR=$(make -s --no-print-directory --eval 'print-%: ; @echo $($*)' print-PNR)
fi

# Run the figures on one database and expect the message
run_case() {
    local name=$1 db=$2 message=$3
    echo "placement faults: $name"
    METRICS_DB="$db" timeout "$limit" $PNR scripts/placement_metrics.tcl > "$work/$name.out" 2>&1
    fault_verdict "$name" $? "$work/$name.out" "$work/clean.out" "$message"
}

# Run the figures on the unbroken database
echo "placement faults: unbroken $database"
METRICS_DB="$database" timeout "$limit" $PNR scripts/placement_metrics.tcl > "$work/clean.out" 2>&1
status=$?
grep '^placement:' "$work/clean.out"
if [ $status -ne 0 ]; then
    echo "placement faults: FAIL the unbroken run fails"
    exit 1
fi

# Break a copy: a missing database, and one without the host 2 output registers
run_case missing_database "$work/missing.odb" "missing database"
printf 'read_db %s\nforeach inst [[ord::get_db_block] getInsts] {\n  if { [string match {u_host2.dma_*} [$inst getName]] } {\n    odb::dbInst_destroy $inst\n  }\n}\nwrite_db %s\n' \
    "$(realpath "$database")" "$(realpath "$work")/no_host2.odb" > "$work/no_host2.tcl"
$PNR "$work/no_host2.tcl" > "$work/no_host2_build.out" 2>&1 || { echo "placement faults: FAIL cannot build the broken copy"; exit 1; }
run_case no_host2_registers "$work/no_host2.odb" "no output register found for host 2"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

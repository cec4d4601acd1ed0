#!/usr/bin/env bash
# Placement figure faults
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
database=${METRICS_DB:-$build/flow/results/asap7/tabor_bfu/base/3_place.odb}
work=$build/placement_metrics_faults
label="placement faults"
source tests/fault_cases.sh

# Run the figures on the unbroken database
run_clean metrics env METRICS_DB="$database" $PNR scripts/placement_metrics.tcl
grep '^placement:' "$work/clean_metrics.out"
grep -q '^placement: u_host3 ' "$work/clean_metrics.out" || stop "the unbroken run gives no figures"

# Break a copy: a missing database, and one without the host 2 output registers
run_case missing_database metrics "missing database" \
    env METRICS_DB="$work/missing.odb" $PNR scripts/placement_metrics.tcl
printf 'read_db %s\nforeach inst [[ord::get_db_block] getInsts] {\n  if { [string match {u_host2.dma_*} [$inst getName]] } {\n    odb::dbInst_destroy $inst\n  }\n}\nwrite_db %s\n' \
    "$(realpath "$database")" "$(realpath "$work")/no_host2.odb" > "$work/no_host2.tcl"
$PNR "$work/no_host2.tcl" > "$work/no_host2_build.out" 2>&1 || stop "cannot build the broken copy"
run_case no_host2_registers metrics "no output register found for host 2" \
    env METRICS_DB="$work/no_host2.odb" $PNR scripts/placement_metrics.tcl

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# Clock level faults
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
results=$build/flow/results/asap7/tabor_bfu/base
database=${LEVELS_DB:-$results/6_final.odb}
spef=${LEVELS_SPEF:-$results/6_final.spef}
work=$build/clock_levels_faults
label="clock level faults"
source tests/fault_cases.sh

export LEVELS_CORNER=SS LEVELS_SDC=constraints/tabor_bfu_func.sdc LEVELS_DB="$database" LEVELS_SPEF="$spef" \
    LEVELS_DIR="$work/tables"

# Run the walk on the unbroken layout
run_clean levels $PNR scripts/clock_levels.tcl
grep -E '^levels: (region|PASS|FAIL)' "$work/clean_levels.out"
grep -q '^levels: PASS' "$work/clean_levels.out" || stop "the unbroken run does not pass"

# Take away the parasitics
run_case missing_spef levels "FAIL missing input $work/missing.spef" env LEVELS_SPEF="$work/missing.spef" $PNR scripts/clock_levels.tcl

# Rename the host 1 gate, so that its region has no gate
printf 'read_db %s\n[[ord::get_db_block] findInst u_clocks.u_host1_gate.u_icg] rename u_clocks.u_spare_gate.u_icg\nwrite_db %s\n' \
    "$(realpath "$database")" "$(realpath "$work")/no_host1_gate.odb" > "$work/no_host1_gate.tcl"
$PNR "$work/no_host1_gate.tcl" > "$work/no_host1_gate_build.out" 2>&1 || stop "cannot build the broken copy"
run_case no_host1_gate levels "FAIL no gate u_clocks.u_host1_gate.u_icg for region host1" \
    env LEVELS_DB="$work/no_host1_gate.odb" $PNR scripts/clock_levels.tcl

# Stop clk_core at the clock pin of the buffer gate's enable register
printf 'source %s\nset_sense -type clock -stop_propagation -clocks [get_clocks clk_core] [get_pins {u_clocks.buffer_clock_on$_SDFF_PP1_/CLK}]\n' \
    "$(realpath constraints/tabor_bfu_func.sdc)" > "$work/stopped_sink.sdc"
run_case sink_without_arrival levels 'FAIL no clk_core arrival at u_clocks.buffer_clock_on$_SDFF_PP1_/CLK' \
    env LEVELS_SDC="$work/stopped_sink.sdc" $PNR scripts/clock_levels.tcl

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# Clock picture faults
set -uo pipefail
cd "$(dirname "$0")/.."

label="clock picture faults"
work=${BUILD_DIR:-build}/clock_picture_faults
cases=tests/cases/clock_picture_faults
source tests/fault_cases.sh

database=${CLOCK_PICTURE_DB:-${BUILD_DIR:-build}/flow/results/asap7/tabor_bfu/base/6_final.odb}
[ -s "$database" ] || stop "missing database $database"

# Dump the unbroken layout
run_clean dump env CLOCK_PICTURE_DB="$database" CLOCK_PICTURE_CSV="$work/clean.csv" $PNR scripts/clock_tree_dump.tcl
grep -q '^clock tree dump: PASS' "$work/clean_dump.out" || stop "the unbroken dump fails, see $work/clean_dump.out"
grep '^clock tree dump: PASS' "$work/clean_dump.out" | sed 's/^/    /'

# Run the dump on a missing database and on broken copies of the layout
run_case missing_database dump "missing input $work/missing.odb" \
    env CLOCK_PICTURE_DB="$work/missing.odb" CLOCK_PICTURE_CSV="$work/missing.csv" $PNR scripts/clock_tree_dump.tcl
for fault in no_clock_port unknown_gate unreached_sink; do
    printf 'read_db %s\nsource %s\nwrite_db %s\n' "$(realpath "$database")" "$cases/$fault.tcl" \
        "$(realpath "$work")/$fault.odb" > "$work/$fault.tcl"
    timeout "$limit" $PNR "$work/$fault.tcl" > "$work/$fault.log" 2>&1 && [ -s "$work/$fault.odb" ] \
        || stop "cannot write $fault.odb, see $work/$fault.log"
    case $fault in
        no_clock_port) message="no clk_core port in $work/$fault.odb" ;;
        unknown_gate) message="clock gate u_clocks.u_spare_gate.u_icg is not one of the regional gates" ;;
        unreached_sink) message="sink $(sed -n 's/^unreached sink: //p' "$work/$fault.log") is reached by no clock walk" ;;
    esac
    run_case "$fault" dump "$message" \
        env CLOCK_PICTURE_DB="$work/$fault.odb" CLOCK_PICTURE_CSV="$work/$fault.csv" $PNR scripts/clock_tree_dump.tcl
    rm -f "$work/$fault.odb"
done

# Draw the unbroken dump
draw=(${PYTHON:-python3} scripts/clock_picture.py --title "clock picture faults" --source "$database")
run_clean picture "${draw[@]}" --dump "$work/clean.csv" --image "$work/clean.png" --small "$work/clean_small.png"
grep -q '^clock picture: PASS' "$work/clean_picture.out" || stop "the unbroken picture fails, see $work/clean_picture.out"

# Draw a missing dump and broken copies of the dump
run_case missing_dump picture "missing input $work/missing.csv" \
    "${draw[@]}" --dump "$work/missing.csv" --image "$work/missing.png" --small "$work/missing_small.png"
for fault in broken_row unknown_part empty_part empty_region; do
    awk -f "$cases/$fault.awk" "$work/clean.csv" > "$work/$fault.csv"
    case $fault in
        broken_row) message="x_um 'left' is not a number" ;;
        unknown_part) message="is in part 'host4', which has no colour" ;;
        empty_part) message="has an empty part" ;;
        empty_region) message="part ingress is empty" ;;
    esac
    run_case "$fault" picture "$message" \
        "${draw[@]}" --dump "$work/$fault.csv" --image "$work/$fault.png" --small "$work/${fault}_small.png"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

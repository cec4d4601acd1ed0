#!/usr/bin/env bash
# Unit picture faults
set -uo pipefail
cd "$(dirname "$0")/.."

label="unit picture faults"
work=${BUILD_DIR:-build}/unit_picture_faults
source tests/fault_cases.sh

# Sort the unbroken layout into units
database=${PICTURE_DB:-${BUILD_DIR:-build}/flow/results/asap7/tabor_bfu/base/3_place.odb}
table=$work/table
[ -s "$database" ] || stop "missing database $database"
echo "$label: instance table of $database"
mkdir -p "$table"
TABLE_DB="$database" TABLE_DIR="$table" TABLE_PLACES="$table/instance_places.csv" TABLE_OUTLINE="$table/layout_outline.csv" \
    timeout "$limit" $PNR scripts/instance_table.tcl > "$work/table.out" 2>&1
grep -q '^instance table: PASS' "$work/table.out" || stop "the instance table fails, see $work/table.out"

# Draw the unbroken instance file
draw=(${PYTHON:-python3} scripts/unit_picture.py --outline "$table/layout_outline.csv" --table "$table/instance_table.csv"
    --title "unit picture faults" --source "$database")
run_clean picture "${draw[@]}" --places "$table/instance_places.csv" --image "$work/clean.png" --small "$work/clean_small.png"
grep -q '^unit picture: PASS' "$work/clean_picture.out" || stop "the unbroken picture fails, see $work/clean_picture.out"

# Break a copy of the instance file for each case
for fault in outside_die unknown_unit dropped_row; do
    awk -f "tests/cases/unit_picture_faults/$fault.awk" "$table/instance_places.csv" > "$work/$fault.csv"
done

run_case missing_places picture "missing input $work/missing.csv" \
    "${draw[@]}" --places "$work/missing.csv" --image "$work/missing.png" --small "$work/missing_small.png"
for fault in outside_die unknown_unit dropped_row; do
    case $fault in
        outside_die) message="lies outside the die" ;;
        unknown_unit) message="is in unit u_spare, which has no colour" ;;
        dropped_row) message="against $(sed -n 's/^total,"placed instances",\([0-9]*\),.*/\1/p' "$table/instance_table.csv") placed" ;;
    esac
    run_case "$fault" picture "$message" \
        "${draw[@]}" --places "$work/$fault.csv" --image "$work/$fault.png" --small "$work/${fault}_small.png"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

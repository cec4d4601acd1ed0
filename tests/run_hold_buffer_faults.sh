#!/usr/bin/env bash
# Hold buffer faults
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
results=${HOLD_RESULTS:-$build/flow/results/asap7/tabor_bfu/base}
database=$results/4_1_cts.odb
cases=tests/cases/hold_buffer_faults
work=$build/hold_buffer_faults
limit=${HOLD_TIMEOUT:-600}
rm -rf "$work"
mkdir -p "$work"
label="hold buffer faults"
passed=0
failed=0
source tests/fault_verdict.sh

# Take the layout tool and the platform from the Makefile when they are not set
make_value() {
    make -s --no-print-directory --eval 'print-%: ; @echo $($*)' "print-$1"
}
[ -n "${PNR:-}" ] || PNR=$(make_value PNR)
[ -n "${PLATFORM_DIR:-}" ] || PLATFORM_DIR=$(make_value PLATFORM_DIR)
export PLATFORM_DIR HOLD_SDC=constraints/tabor_bfu_func.sdc HOLD_CORNER=FF HOLD_DB="$database"

stop() {
    echo "hold buffer faults: FAIL $1"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
}

# Run the endpoint script on a few buffers and expect it to fail with the message
run_case() {
    local name=$1 message=$2
    shift 2
    echo "hold buffer faults: $name"
    env HOLD_OUT="$work/$name" "$@" timeout "$limit" $PNR scripts/hold_buffers.tcl > "$work/$name.out" 2>&1
    fault_verdict "$name" $? "$work/$name.out" "$work/clean.out" "$message"
}

# Run the tables on a copy of the unbroken run and expect them to fail with the message
run_tables() {
    local name=$1 folder=$2 message=$3
    shift 3
    echo "hold buffer faults: $name"
    python3 scripts/hold_buffer_tables.py --routed-fast "$folder" --routed-slow "$folder" --estimated "$folder" \
        --sample "$folder/worst.txt" --out "$work/$name.rst" "$@" > "$work/$name.out" 2>&1
    fault_verdict "$name" $? "$work/$name.out" "$work/clean_tables.out" "$message"
}

# Run both scripts on forty buffers of the unbroken database
[ -s "$database" ] || stop "missing database $database"
NAMES_DB="$database" NAMES_OUT="$work/all_names.txt" timeout "$limit" $PNR scripts/hold_names.tcl > "$work/names.log" 2>&1 \
    || stop "cannot list the hold buffers, see $work/names.log"
head -40 "$work/all_names.txt" > "$work/names.txt"
echo "hold buffer faults: unbroken run on $(wc -l < "$work/names.txt") buffers of $database"
HOLD_OUT="$work/clean" HOLD_NAMES="$work/names.txt" HOLD_WORST=20 timeout "$limit" $PNR scripts/hold_buffers.tcl \
    > "$work/clean.out" 2>&1 || stop "the unbroken run fails, see $work/clean.out"
grep -q '^hold buffers: PASS' "$work/clean.out" || stop "no PASS line in $work/clean.out"
python3 scripts/hold_buffer_tables.py --routed-fast "$work/clean" --routed-slow "$work/clean" --estimated "$work/clean" \
    --sample "$work/clean/worst.txt" --expected 40 --out "$work/clean.rst" > "$work/clean_tables.out" 2>&1 \
    || stop "the tables fail on the unbroken run, see $work/clean_tables.out"
echo "hold buffer faults: unbroken run passes"

# Break the inputs of the endpoint script
run_case missing_spef "missing SPEF" HOLD_NAMES="$work/names.txt" HOLD_SPEF="$work/absent.spef"
run_case absent_buffer "hold buffer hold_absent is not in the database" HOLD_NAMES="$cases/absent_buffer.txt"
run_case bad_buffer_pattern "bad buffer pattern (hold" HOLD_NAMES="$work/names.txt" HOLD_PATTERN="(hold"

# Break the name pattern of the buffer list
echo "hold buffer faults: bad_name_pattern"
NAMES_DB="$database" NAMES_OUT="$work/bad_names.txt" NAMES_PATTERN="(hold" timeout "$limit" $PNR scripts/hold_names.tcl \
    > "$work/bad_name_pattern.out" 2>&1
fault_verdict bad_name_pattern $? "$work/bad_name_pattern.out" "$work/names.log" "bad name pattern (hold"

# Break the inputs of the tables
cp -r "$work/clean" "$work/dropped_endpoint"
owner=$(awk -F, 'NR == 2 { split($6, names, " "); print names[1] }' "$work/clean/buffers.csv")
grep -vF "$owner," "$work/clean/endpoints.csv" > "$work/dropped_endpoint/endpoints.csv"
run_tables dropped_endpoint "$work/dropped_endpoint" "no endpoint row for $owner"
run_tables count_mismatch "$work/clean" "40 buffers against the expected 41" --expected 41

# Break the inputs of the group table
echo "hold buffer faults: groups on the unbroken run"
owned=$(awk -F, 'NR == 1 { for (i = 1; i <= NF; i++) if ($i == "buffers") column = i; next } { total += $column } END { print total }' \
    "$work/clean/endpoints.csv")
python3 scripts/hold_groups.py --fast "$work/clean" --slow "$work/clean" --expected "$owned" --out "$work/clean_groups.rst" \
    > "$work/clean_groups.out" 2>&1 || stop "the group table fails on the unbroken run, see $work/clean_groups.out"
run_groups() {
    local name=$1 folder=$2 message=$3
    shift 3
    echo "hold buffer faults: $name"
    python3 scripts/hold_groups.py --fast "$folder" --slow "$folder" --out "$work/$name.rst" "$@" > "$work/$name.out" 2>&1
    fault_verdict "$name" $? "$work/$name.out" "$work/clean_groups.out" "$message"
}
run_groups group_count "$work/clean" "$owned buffers against the expected $((owned + 1))" --expected $((owned + 1))
mkdir -p "$work/no_wire"
awk -F, -v OFS=, 'NR == 1 { for (i = 1; i <= NF; i++) if ($i == "wire_um") $i = "wire" } { print }' \
    "$work/clean/endpoints.csv" > "$work/no_wire/endpoints.csv"
run_groups group_column "$work/no_wire" "has no column wire_um" --expected "$owned"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

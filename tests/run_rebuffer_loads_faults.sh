#!/usr/bin/env bash
# Rebuffering script faults
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
database=${REBUFFER_DB:-$build/flow/results/asap7/tabor_bfu/base/6_final.odb}
work=$build/rebuffer_loads_faults
limit=${REBUFFER_TIMEOUT:-600}
rm -rf "$work"
mkdir -p "$work"
label="rebuffer load faults"
passed=0
failed=0
source tests/fault_verdict.sh

make_value() {
    make -s --no-print-directory --eval 'print-%: ; @echo $($*)' "print-$1"
}
[ -n "${PNR:-}" ] || PNR=$(make_value PNR)

# Run the script and expect it to fail with the message
run_case() {
    local name=$1 message=$2
    shift 2
    echo "rebuffer load faults: $name"
    env REBUFFER_OUT="$work/$name.tsv" "$@" timeout "$limit" $PNR scripts/rebuffer_loads.tcl > "$work/$name.out" 2>&1
    fault_verdict "$name" $? "$work/$name.out" "$work/clean.out" "$message"
}

# Run the unbroken database
if [ ! -s "$database" ]; then
    echo "rebuffer load faults: FAIL missing database $database"
    echo "$passed passed, 1 failed"
    exit 1
fi
REBUFFER_DB="$database" REBUFFER_OUT="$work/clean.tsv" timeout "$limit" $PNR scripts/rebuffer_loads.tcl > "$work/clean.out" 2>&1
if ! grep -q '^rebuffer loads: PASS' "$work/clean.out"; then
    tail -20 "$work/clean.out"
    echo "rebuffer load faults: FAIL the unbroken run fails, see $work/clean.out"
    echo "$passed passed, 1 failed"
    exit 1
fi
echo "rebuffer load faults: unbroken run passes, $(grep -c . "$work/clean.tsv") lines written"

# Break the database and the name pattern
run_case missing_database "missing database $work/absent.odb" REBUFFER_DB="$work/absent.odb"
run_case bad_pattern "bad name pattern (rebuffer" REBUFFER_DB="$database" REBUFFER_PATTERN="(rebuffer"
run_case no_match "matches ^rebuffer_absent[0-9]+\$" REBUFFER_DB="$database" REBUFFER_PATTERN='^rebuffer_absent[0-9]+$'
run_case not_buffer "not a buffer" REBUFFER_DB="$database" REBUFFER_PATTERN='^u_regs\.'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# Power class faults
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
cases=tests/cases/power_classes
limits=signoff/tabor_bfu.limits.toml
work=$build/power_classes_faults
rm -rf "$work"
mkdir -p "$work/power"
label="power class faults"
passed=0
failed=0
source tests/fault_verdict.sh

# Run the table on an instance file and expect it to fail with the message
run_case() {
    local name=$1 instances=$2 message=$3
    shift 3
    echo "power class faults: $name"
    python3 scripts/power_classes.py --instances "$instances" --report "$cases/report.json" --out "$work/$name.rst" "$@" \
        > "$work/$name.out" 2>&1
    fault_verdict "$name" $? "$work/$name.out" "$work/clean.out" "$message"
}

# Run the unbroken case
python3 scripts/power_classes.py --instances $cases/power/instances.tsv --limits $limits --out "$work/clean.rst" \
    > "$work/clean.out" 2>&1
if ! grep -q '^power classes: PASS' "$work/clean.out"; then
    cat "$work/clean.out"
    echo "power class faults: FAIL the unbroken case fails"
    echo "$passed passed, 1 failed"
    exit 1
fi
echo "power class faults: unbroken case passes"

# Break the instance file and the total
run_case missing_file "$work/absent.tsv" "missing instance table" --limits $limits

cp $cases/power/instances.tsv "$work/power/short_line.tsv"
printf 'rebuffer9\tBUFx2_ASAP7_75t_R\t0.0\t0.0\n' >> "$work/power/short_line.tsv"
run_case short_line "$work/power/short_line.tsv" "line 11 has 4 fields, not 6" --limits $limits

sed '3s/\t0.00002\t/\tfast\t/' $cases/power/instances.tsv > "$work/power/not_number.tsv"
run_case not_number "$work/power/not_number.tsv" "line 3 has a power that is not a number" --limits $limits

grep -v '^rebuffer7' $cases/power/instances.tsv > "$work/power/dropped_row.tsv"
run_case dropped_row "$work/power/dropped_row.tsv" "switching_power adds up to" --limits $limits

run_case no_assumed_power $cases/power/instances.tsv "classes add up to 3.51 mW with the assumed macro power"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

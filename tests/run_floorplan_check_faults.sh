#!/usr/bin/env bash
# Floorplan check against broken layouts and settings
set -uo pipefail
cd "$(dirname "$0")/.."

def_file=${1:-build/flow/results/asap7/tabor_bfu/base/3_place.def}
config=flow/config.mk
cases=tests/cases/floorplan_faults
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

if [ ! -s "$def_file" ]; then
    echo "floorplan faults: FAIL no placed layout at $def_file"
    echo "0 passed, 1 failed"
    exit 1
fi

# Check the unbroken inputs, which must pass
echo "floorplan faults: unbroken layout $def_file"
if python3 scripts/check_floorplan.py "$def_file" --config "$config" > "$work/clean.log" 2>&1; then
    echo "floorplan faults: unbroken layout passes"
    passed=$((passed + 1))
else
    sed 's/^/    /' "$work/clean.log"
    echo "floorplan faults: FAIL the unbroken layout does not pass"
    failed=$((failed + 1))
fi

# Find places for the cases to move things to: a point on the east edge, one
# in the west halo of the first lo macro and one in the first channel
die_x1=$(awk '$1 == "DIEAREA" { print $7; exit }' "$def_file")
read -r halo_x halo_y < <(awk '
    $3 == "fakeram7_64x256" && / N / && /HALO/ {
        for (i = 1; i <= NF; i++) {
            if ($i == "FIXED" || $i == "PLACED") { x = $(i + 2); y = $(i + 3) }
            if ($i == "HALO") { left = $(i + 1) }
        }
        print int(x - left / 2), int(y + 20000); exit
    }' "$def_file")
read -r channel_x channel_y < <(awk '
    $1 == "-" && $2 == "PLACEMENT" && $3 == "RECT" {
        print int(($5 + $9) / 2), int(($6 + $10) / 2); exit
    }' "$def_file")
for value in "$die_x1" "$halo_x" "$halo_y" "$channel_x" "$channel_y"; do
    if ! [[ "$value" =~ ^[0-9]+$ ]]; then
        echo "floorplan faults: FAIL cannot find the die, a macro halo or a channel in $def_file"
        echo "$passed passed, $((failed + 1)) failed"
        exit 1
    fi
done

# Break one thing in each case, and expect the check to fail on it
for case_file in "$cases"/*.sed; do
    name=$(basename "$case_file" .sed)
    target=$(sed -n 's/^# target: *//p' "$case_file")
    expect=$(sed -n 's/^# expect: *//p' "$case_file")
    sed -e "s/@DIE_X1@/$die_x1/g" -e "s/@HALO_X@/$halo_x/g" -e "s/@HALO_Y@/$halo_y/g" \
        -e "s/@CHANNEL_X@/$channel_x/g" -e "s/@CHANNEL_Y@/$channel_y/g" "$case_file" > "$work/edit.sed"
    case_def=$def_file
    case_config=$config
    if [ "$target" = def ]; then
        case_def=$work/case.def
        sed -f "$work/edit.sed" "$def_file" > "$case_def"
        source_file=$def_file
        changed_file=$case_def
    elif [ "$target" = config ]; then
        case_config=$work/config.mk
        sed -f "$work/edit.sed" "$config" > "$case_config"
        source_file=$config
        changed_file=$case_config
    else
        echo "floorplan faults: FAIL $name names no target"
        failed=$((failed + 1))
        continue
    fi
    if cmp -s "$source_file" "$changed_file"; then
        echo "floorplan faults: FAIL $name changed nothing"
        failed=$((failed + 1))
        continue
    fi
    python3 scripts/check_floorplan.py "$case_def" --config "$case_config" > "$work/$name.log" 2>&1
    status=$?
    caught=$(grep -m1 "^FAIL $expect:" "$work/$name.log")
    if [ $status -ne 0 ] && [ -n "$caught" ]; then
        echo "floorplan faults: $name caught: $caught"
        passed=$((passed + 1))
    else
        sed 's/^/    /' "$work/$name.log"
        echo "floorplan faults: FAIL $name was not caught by the $expect check (exit $status)"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

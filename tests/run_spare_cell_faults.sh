#!/usr/bin/env bash
# Spare cell faults
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
database=${SPARE_DB:-$build/flow/results/asap7/tabor_bfu/base/2_3_floorplan_tapcell.odb}
work=$build/spare_cell_faults
label="spare faults"
source tests/fault_cases.sh
export DESIGN_FLOW_DIR=$PWD/flow
hook=tests/cases/spare_cells/run_hook.tcl

# Take the settings from the flow configuration unless they are set
for name in SPARE_CELL_MIX SPARE_PITCH_X SPARE_PITCH_Y SPARE_MAX_DISTANCE; do
    if [ -z "${!name:-}" ]; then
        export "$name=$(make -s --no-print-directory -f flow/config.mk --eval "print-%: ; @echo \$(\$*)" "print-$name")"
    fi
    [ -n "${!name}" ] || stop "flow/config.mk sets no $name"
    echo "$label: $name=${!name}"
done
[ -s "$database" ] || stop "missing database $database"
database=$(realpath "$database")

# Place the groups on the unbroken floorplan
run_clean spares env SPARE_DB="$database" $PNR $hook
grep '^spare cells:' "$work/clean_spares.out"
grep -q '^spare cells: [0-9]* groups, [0-9]* cells, largest distance' "$work/clean_spares.out" \
    || stop "the unbroken run gives no summary"

# Break the settings: an unknown cell, an entry without a count, a pitch
# shorter than a group, a distance limit the grid cannot meet, and no pitch
run_case unknown_cell spares "Spare cell NAND9x1_ASAP7_75t_R is not in the libraries" \
    env SPARE_DB="$database" SPARE_CELL_MIX="$SPARE_CELL_MIX NAND9x1_ASAP7_75t_R:1" $PNR $hook
run_case entry_without_count spares "is not MASTER:COUNT" \
    env SPARE_DB="$database" SPARE_CELL_MIX="INVx1_ASAP7_75t_R $SPARE_CELL_MIX" $PNR $hook
run_case pitch_shorter_than_group spares "is too small for a group" \
    env SPARE_DB="$database" SPARE_PITCH_X=5 $PNR $hook
run_case distance_over_limit spares "over SPARE_MAX_DISTANCE" \
    env SPARE_DB="$database" SPARE_MAX_DISTANCE=3 $PNR $hook
run_case missing_pitch spares "Spare cell setting SPARE_PITCH_Y is not set" \
    env -u SPARE_PITCH_Y SPARE_DB="$database" $PNR $hook

# Break the floorplan: a free grid point whose window has no room, and a
# layout that already holds spare cells
echo "$label: building the broken floorplans"
env SPARE_DB="$database" SPARE_OUT="$(realpath "$work")/blocked.odb" \
    $PNR tests/cases/spare_cells/blocked_window.tcl > "$work/blocked_build.out" 2>&1 \
    || stop "cannot build the floorplan with a blocked window"
printf 'read_db %s\nsource %s\nwrite_db %s\n' "$database" "$DESIGN_FLOW_DIR/spare_cells.tcl" "$(realpath "$work")/spared.odb" \
    > "$work/spared.tcl"
$PNR "$work/spared.tcl" > "$work/spared_build.out" 2>&1 || stop "cannot build the floorplan with spare cells"
run_case blocked_window spares "Spare group c15r05 at (153.94, 56.35) um has no legal spot" \
    env SPARE_DB="$work/blocked.odb" SPARE_PITCH_X=10 SPARE_PITCH_Y=10 $PNR $hook
run_case spares_twice spares "The layout already holds spare cells" \
    env SPARE_DB="$work/spared.odb" $PNR $hook

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

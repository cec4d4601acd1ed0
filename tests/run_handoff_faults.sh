#!/usr/bin/env bash
# Hand-off view faults
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
results=${FLOW_RESULTS:-$build/flow/results/asap7/tabor_bfu/base}
signoff=${SIGNOFF_DIR:-$build/signoff/full}
cases=tests/cases/handoff_faults
work=$build/handoff_faults
label="handoff faults"
source tests/fault_cases.sh

# Check the unbroken inputs
for input in "$results/6_final.odb" "$signoff/report.json" "$signoff/parasitics/SS.spef" "$signoff/ir/VDD.voltage.csv"; do
    [ -s "$input" ] || stop "missing input $input"
done
spef=$signoff/parasitics/SS.spef
echo "handoff faults: layout $results, sign-off $signoff"

# Build the broken constraints
sed -f "$cases/shift_scan_mode_low.sed" constraints/tabor_bfu_shift.sdc > "$work/shift_scan_mode_low.sdc"
cmp -s constraints/tabor_bfu_shift.sdc "$work/shift_scan_mode_low.sdc" && stop "shift_scan_mode_low changes nothing"
cat constraints/tabor_bfu_func.sdc "$cases/clk_reg_false_path.sdc" > "$work/clk_reg_false_path.sdc"

# Build sign-off folders with a broken report or voltages beside the real results
for fault in report_other_def report_without_ir voltages_empty; do
    mkdir -p "$work/$fault"
    for part in parasitics power ir; do
        ln -s "$(realpath "$signoff/$part")" "$work/$fault/$part"
    done
    cp "$signoff/report.json" "$work/$fault/report.json"
done
for fault in report_other_def report_without_ir; do
    sed -f "$cases/$fault.sed" "$signoff/report.json" > "$work/$fault/report.json"
    cmp -s "$signoff/report.json" "$work/$fault/report.json" && stop "$fault changes nothing"
done
rm "$work/voltages_empty/ir"
mkdir "$work/voltages_empty/ir"
for file in "$signoff"/ir/*; do
    ln -s "$(realpath "$file")" "$work/voltages_empty/ir/"
done
rm "$work/voltages_empty/ir/VDD.voltage.csv"
head -1 "$signoff/ir/VDD.voltage.csv" > "$work/voltages_empty/ir/VDD.voltage.csv"

# Build a views folder with a file of no recorded origin
mkdir -p "$work/manifest_clean" "$work/manifest_unlisted"
echo "view" > "$work/manifest_clean/one.txt"
cp "$work/manifest_clean/one.txt" "$work/manifest_unlisted/one.txt"
echo "stray" > "$work/manifest_unlisted/stray.txt"
printf 'one.txt\tthe test\n' > "$work/origins.tsv"

views=(env BUILD_DIR="$work" FLOW_RESULTS="$results" PNR="$PNR" VIEW_RUN=faults)
clock_report=(python3 scripts/clock_report.py --db "$results/6_final.odb" --spef "$spef" --platform "$PLATFORM_DIR")
worst_paths=(python3 scripts/worst_paths.py --db "$results/6_final.odb" --platform "$PLATFORM_DIR")
ir_result=(python3 scripts/ir_result.py)
manifest=(python3 scripts/view_manifest.py --origins "$work/origins.tsv" --commit test --run test
    --layout-commit test --verdict test)

# Views
run_clean views "${views[@]}" SIGNOFF_DIR="$signoff" VIEW_DIR="$work/views" VIEW_WORK="$work/views_work" \
    bash scripts/views.sh

# Integration note tables, from the unbroken views
cp doc/integration.rst "$work/doc_clean.rst"
sed -f "$cases/doc_without_ports.sed" doc/integration.rst > "$work/doc_without_ports.rst"
cmp -s doc/integration.rst "$work/doc_without_ports.rst" && stop "doc_without_ports changes nothing"
mkdir -p "$work/model_without_setup"
cp "$work/views/clock_report.json" "$work/views/ir_result.json" "$work/model_without_setup/" \
    || stop "the unbroken views lack their reports"
sed -f "$cases/model_without_setup.sed" "$work/views/tabor_bfu_SS.lib" > "$work/model_without_setup/tabor_bfu_SS.lib"
run_clean tables python3 scripts/handoff_tables.py --views "$work/views" --doc "$work/doc_clean.rst"
run_case tables_doc_without_ports tables "needs exactly one '.. ports: begin'" \
    python3 scripts/handoff_tables.py --views "$work/views" --doc "$work/doc_without_ports.rst"
run_case tables_model_without_setup tables "the model has no setup or hold arc from clk_core on ing_* inputs" \
    python3 scripts/handoff_tables.py --views "$work/model_without_setup" --doc "$work/doc_clean.rst"
rm -rf "$work/views"
run_case views_missing_layout views "missing input $work/empty/6_final.odb" \
    "${views[@]}" FLOW_RESULTS="$work/empty" SIGNOFF_DIR="$signoff" VIEW_DIR="$work/views_missing" \
    VIEW_WORK="$work/views_missing_work" bash scripts/views.sh
run_case views_other_layout views "the layout is not the one that the sign-off judged" \
    "${views[@]}" SIGNOFF_DIR="$work/report_other_def" VIEW_DIR="$work/views_other" \
    VIEW_WORK="$work/views_other_work" bash scripts/views.sh

# Clock report
run_clean clock "${clock_report[@]}" --out "$work/clock_clean/clock_report.rst"
run_case clock_shift_scan_mode_low clock "shift SS: scan_clk does not reach" \
    "${clock_report[@]}" --shift-sdc "$work/shift_scan_mode_low.sdc" --out "$work/clock_scan_mode_low/clock_report.rst"

# Worst paths
run_clean paths "${worst_paths[@]}" --spef "$spef" --out "$work/paths_clean/worst_paths.rst"
run_case paths_clk_reg_false_path paths "func SS: no setup paths into clk_reg" \
    "${worst_paths[@]}" --spef "$spef" --sdc "$work/clk_reg_false_path.sdc" --out "$work/paths_false/worst_paths.rst"
run_case paths_missing_spef paths "missing input $work/missing.spef" \
    "${worst_paths[@]}" --spef "$work/missing.spef" --out "$work/paths_missing/worst_paths.rst"

# IR result
run_clean ir "${ir_result[@]}" --signoff "$signoff" --out "$work/ir_clean.rst"
run_case ir_without_ir_check ir "the sign-off report has no ir check" \
    "${ir_result[@]}" --signoff "$work/report_without_ir" --out "$work/ir_without.rst"
run_case ir_voltages_empty ir "VDD.voltage.csv holds no voltages" \
    "${ir_result[@]}" --signoff "$work/voltages_empty" --out "$work/ir_empty.rst"

# Manifest
run_clean manifest "${manifest[@]}" --dir "$work/manifest_clean"
run_case manifest_unlisted manifest "stray.txt has no recorded origin" \
    "${manifest[@]}" --dir "$work/manifest_unlisted"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# Own check faults
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
results=${FLOW_RESULTS:-$build/flow/results/asap7/tabor_bfu/base}
cases=tests/cases/own_faults
work=$build/own_faults
label="own faults"
source tests/fault_cases.sh

# Find the newest database after the clock tree and write its views
db=${OWN_DB:-}
if [ -z "$db" ]; then
    for stage in 6_final 5_route 5_3_fillcell 5_2_route 4_cts; do
        if [ -s "$results/$stage.odb" ]; then
            db=$results/$stage.odb
            break
        fi
    done
fi
[ -n "$db" ] || stop "no database after the clock tree in $results"
chains=$results/scan_chains.tsv
[ -s "$chains" ] || stop "no chain file at $chains"
echo "own faults: database $db"
printf 'read_db %s\nwrite_def %s/layout.def\nwrite_verilog %s/layout.v\n' \
    "$(realpath "$db")" "$(realpath "$work")" "$(realpath "$work")" > "$work/layout_views.tcl"
$PNR "$work/layout_views.tcl" > "$work/layout_views.log" 2>&1 && [ -s "$work/layout.def" ] \
    || stop "cannot write the views of $db, see $work/layout_views.log"

# Build the broken constraints, layouts, chain files, netlists and RTL
for fault in clock_late_region clock_split_region enable_false_path enable_multicycle enable_max_delay enable_late; do
    cat constraints/tabor_bfu_func.sdc "$cases/$fault.sdc" > "$work/$fault.sdc"
done
for fault in cell_mix_slvt cell_mix_unplaced; do
    sed -f "$cases/$fault.sed" "$work/layout.def" > "$work/$fault.def"
    cmp -s "$work/layout.def" "$work/$fault.def" && stop "$fault changes nothing"
done
awk -f "$cases/scan_chain_order.awk" "$chains" > "$work/scan_chain_order.tsv"
flop=$(awk -F'\t' '$1 == 3 && $2 == 10 { print $3 }' "$chains")
awk -v flop="$flop" -f "$cases/scan_enable_cut.awk" "$work/layout.v" > "$work/scan_enable_cut.v" \
    || stop "scan_enable_cut finds no scan enable on $flop"
spare=$(grep -o -m1 'spare_[a-z0-9]*_sdfh_0' "$work/layout.v") || stop "no spare flip-flop in $work/layout.v"
awk -v flop="$spare" -f "$cases/spare_untied.awk" "$work/layout.v" > "$work/spare_untied.v" \
    || stop "spare_untied finds no scan input on $spare"
routed_def=${OWN_ROUTED_DEF:-$results/6_final.def}
[ -s "$routed_def" ] || stop "no routed DEF at $routed_def"
for fault in scan_enable_inverted scan_enable_moved; do
    awk -v flop="$flop" -f "$cases/$fault.awk" "$routed_def" > "$work/$fault.def" \
        || stop "$fault finds no scan enable on $flop in $routed_def"
done
sed -f tests/cases/floorplan_faults/chain_cut.sed "$routed_def" > "$work/scan_chain_cut.def"
cmp -s "$routed_def" "$work/scan_chain_cut.def" && stop "scan_chain_cut changes nothing"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"
sed -i -f "$cases/xprop_dma_valid_reset.sed" "$work/rtl/tabor_host.sv"
cmp -s rtl/tabor_host.sv "$work/rtl/tabor_host.sv" && stop "xprop_dma_valid_reset changes nothing"

clock_report=(python3 scripts/clock_report.py --db "$db" --platform "$PLATFORM_DIR")
gate_enables=(env ENABLE_CORNER=SS ENABLE_DB="$(realpath "$db")")
scan_shift=(python3 scripts/scan_shift_sim.py --platform "$PLATFORM_DIR")

# Clock report
run_clean clock "${clock_report[@]}" --out "$work/clean/clock_report.rst"
run_case clock_late_region clock "miss host0 insertion at SS" \
    "${clock_report[@]}" --sdc "$work/clock_late_region.sdc" --out "$work/clock_late_region/clock_report.rst"
run_case clock_split_region clock "regional mean latencies at SS" \
    "${clock_report[@]}" --sdc "$work/clock_split_region.sdc" --out "$work/clock_split_region/clock_report.rst"
run_case clock_missing_database clock "missing input" \
    python3 scripts/clock_report.py --db "$work/missing.odb" --out "$work/clock_missing/clock_report.rst"

# Gate enable paths
run_clean enables "${gate_enables[@]}" ENABLE_SDC=constraints/tabor_bfu_func.sdc $PNR scripts/gate_enables.tcl
run_case enable_false_path enables "host2 u_clocks.u_host2_gate.u_icg/ENA no max path" \
    "${gate_enables[@]}" ENABLE_SDC="$work/enable_false_path.sdc" $PNR scripts/gate_enables.tcl
run_case enable_multicycle enables "buffer u_clocks.u_buffer_gate.u_icg/ENA max path is checked at a shifted edge" \
    "${gate_enables[@]}" ENABLE_SDC="$work/enable_multicycle.sdc" $PNR scripts/gate_enables.tcl
run_case enable_max_delay enables "ingress u_clocks.u_ingress_gate.u_icg/ENA max path has a max or min delay" \
    "${gate_enables[@]}" ENABLE_SDC="$work/enable_max_delay.sdc" $PNR scripts/gate_enables.tcl
run_case enable_late enables "enable: fail host1 u_clocks.u_host1_gate.u_icg/ENA max slack -" \
    "${gate_enables[@]}" ENABLE_SDC="$work/enable_late.sdc" $PNR scripts/gate_enables.tcl

# Cell mix
run_clean cell_mix python3 scripts/cell_mix.py "$work/layout.def" --platform "$PLATFORM_DIR"
run_case cell_mix_slvt cell_mix "miss SLVT is" \
    python3 scripts/cell_mix.py "$work/cell_mix_slvt.def" --platform "$PLATFORM_DIR"
run_case cell_mix_unplaced cell_mix "instances are not placed" \
    python3 scripts/cell_mix.py "$work/cell_mix_unplaced.def" --platform "$PLATFORM_DIR"

# Scan shift
run_clean scan "${scan_shift[@]}" --netlist "$work/layout.v" --chains "$chains" --work "$work/scan_clean"
run_case scan_chain_order scan "chain 3: $(awk -F'\t' '$1 == 3 && $2 == 11 { print $3 }' "$chains") takes its scan input from" \
    "${scan_shift[@]}" --netlist "$work/layout.v" --chains "$work/scan_chain_order.tsv" --work "$work/scan_chain_order"
run_case scan_enable_cut scan "scan shift: chain 3 FAIL" \
    "${scan_shift[@]}" --netlist "$work/scan_enable_cut.v" --chains "$chains" --work "$work/scan_enable_cut"
run_case spare_untied scan "scan shift: FAIL 1 scan flops are on no chain, such as $spare" \
    "${scan_shift[@]}" --netlist "$work/spare_untied.v" --chains "$chains" --work "$work/spare_untied"

# Scan enable and chains of the routed layout
run_clean routed_scan python3 scripts/check_floorplan.py "$routed_def" --scan-only
run_case scan_enable_inverted routed_scan "FAIL scan: 1 scan flops see scan_en inverted at SE" \
    python3 scripts/check_floorplan.py "$work/scan_enable_inverted.def" --scan-only
run_case scan_enable_moved routed_scan "FAIL scan: 1 scan flops have SE off the scan_en tree" \
    python3 scripts/check_floorplan.py "$work/scan_enable_moved.def" --scan-only
run_case scan_chain_cut routed_scan "FAIL chains: chain 3 ends on scan_out_open" \
    python3 scripts/check_floorplan.py "$work/scan_chain_cut.def" --scan-only

# Four-state simulation
run_clean xprop env XPROP_RUNS=rtl XPROP_WORK="$work/xprop_clean" scripts/xprop_sim.sh
run_case xprop_dma_valid_reset xprop "unknown control outputs" \
    env XPROP_RUNS=rtl XPROP_RTL="$work/rtl" XPROP_WORK="$work/xprop_fault" scripts/xprop_sim.sh

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

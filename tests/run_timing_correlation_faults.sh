#!/usr/bin/env bash
# Timing correlation faults
# A stand-in session prints the group lines, so the table's reading of
# them, and of the sign-off's figures, is tried without a layout.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
cases=tests/cases/timing_correlation
work=$build/timing_correlation_faults
rm -rf "$work"
mkdir -p "$work"
label="timing correlation faults"
passed=0
failed=0
source tests/fault_verdict.sh

# Lay out a case: stand-in database and SPEFs, the sign-off report and the
# sessions' text, which the case then breaks
make_case() {
    local dir=$work/$1
    mkdir -p "$dir/signoff/parasitics"
    echo "stand-in database" > "$dir/database"
    echo "stand-in SPEF" > "$dir/flow_spef"
    for corner in SS FF; do
        echo "stand-in SPEF" > "$dir/signoff/parasitics/$corner.spef"
    done
    cp "$cases/report.json" "$dir/signoff/report.json"
    for corner in SS FF; do
        mkdir -p "$dir/signoff/timing/func/$corner"
        for check in setup hold; do
            cp "$cases/reports/${corner}_$check.rpt" "$dir/signoff/timing/func/$corner/$check.rpt"
        done
    done
    cp -r "$cases/sessions" "$dir/sessions"
}

# Run the table on a case
run_table() {
    local dir=$work/$1
    FAKE_SESSIONS=$dir/sessions python3 scripts/timing_correlation.py --database "$dir/database" \
        --flow-spef "$dir/flow_spef" --signoff-dir "$dir/signoff" --sdc constraints/tabor_bfu_func.sdc \
        --platform . --pnr "bash $cases/fake_session.sh" --work "$dir/work" --out "$dir/table.rst"
}

run_case() {
    local name=$1 message=$2
    echo "$label: $name"
    run_table "$name" > "$work/$name.out" 2>&1
    fault_verdict "$name" $? "$work/$name.out" "$work/clean.out" "$message"
}

# The unbroken case
make_case clean
if ! run_table clean > "$work/clean.out" 2>&1 || ! grep -q '^timing correlation: wrote' "$work/clean.out"; then
    cat "$work/clean.out"
    echo "$label: FAIL the unbroken case fails"
    echo "$passed passed, 1 failed"
    exit 1
fi
echo "$label: unbroken case passes"

make_case missing_spef
rm "$work/missing_spef/signoff/parasitics/FF.spef"
run_case missing_spef "missing input $work/missing_spef/signoff/parasitics/FF.spef"

make_case missing_figure
sed -i 's/"hold_slack_func_FF_ns": [0-9.]*, *//; s/, "hold_slack_func_FF_ns": [0-9.]*//' "$work/missing_figure/signoff/report.json"
run_case missing_figure "has no figure hold_slack_func_FF_ns"

make_case unparsed_line
sed -i 's/^groups: setup clk_pcie 59.37$/groups: setup clk_pcie 59,37/' "$work/unparsed_line/sessions/flow_SS.txt"
run_case unparsed_line "cannot read 'groups: setup clk_pcie 59,37'"

make_case no_end
sed -i '/^groups: done$/d' "$work/no_end/sessions/signoff_FF.txt"
run_case no_end "did not end"

make_case session_error
sed -i 's/^groups: done$/groups: error no path group in the hold report/' "$work/session_error/sessions/flow_FF.txt"
run_case session_error "stopped: no path group in the hold report"

make_case crash
run_case_crash() {
    echo "$label: crash"
    FAKE_EXIT=3 run_table crash > "$work/crash.out" 2>&1
    fault_verdict crash $? "$work/crash.out" "$work/clean.out" "exited with 3"
}
run_case_crash

make_case group_missing
sed -i '/^groups: setup clk_pcie/d' "$work/group_missing/sessions/signoff_SS.txt"
run_case group_missing "the path groups at SS differ"

make_case no_hold_group
sed -i '/^groups: hold /d' "$work/no_hold_group/sessions/flow_FF.txt"
sed -i '/^groups: hold /d' "$work/no_hold_group/sessions/signoff_FF.txt"
run_case no_hold_group "gives no hold group"

make_case group_twice
echo 'groups: setup clk_core 1.00' >> "$work/group_twice/sessions/flow_SS.txt"
run_case group_twice "gives the setup group clk_core twice"

make_case report_mismatch
sed -i 's/"setup_slack_func_SS_ns": [0-9.]*/"setup_slack_func_SS_ns": 0.0150/' "$work/report_mismatch/signoff/report.json"
run_case report_mismatch "the worst setup slack at SS in the sign-off's path report is 20.50 ps, its figure 15.00 ps"

make_case missing_report
rm "$work/missing_report/signoff/timing/func/FF/hold.rpt"
run_case missing_report "missing sign-off report $work/missing_report/signoff/timing/func/FF/hold.rpt"

make_case unparsed_slack
sed -i '0,/0.0205   slack (MET)/s//0,0205   slack (MET)/' "$work/unparsed_slack/signoff/timing/func/SS/setup.rpt"
run_case unparsed_slack "cannot read the slack line '0,0205   slack (MET)'"

make_case path_without_slack
sed -i '0,/0.0117   slack (MET)/{/0.0117   slack (MET)/d}' "$work/path_without_slack/signoff/timing/func/FF/hold.rpt"
run_case path_without_slack "a path of group clk_core has no slack line"

make_case unknown_group
sed -i 's/^Path Group: clk_pcie$/Path Group: clk_other/' "$work/unknown_group/signoff/timing/func/SS/hold.rpt"
run_case unknown_group "has groups that the own sessions lack: ['clk_other']"

# The real session on a database that is not one must stop
make_case real_session
pnr=${PNR:-$(make -s --no-print-directory --eval 'print-%: ; @echo $($*)' print-PNR)}
echo "$label: real_session"
python3 scripts/timing_correlation.py --database "$work/real_session/database" \
    --flow-spef "$work/real_session/flow_spef" --signoff-dir "$work/real_session/signoff" \
    --sdc constraints/tabor_bfu_func.sdc --platform "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" --pnr "$pnr" \
    --work "$work/real_session/work" --out "$work/real_session/table.rst" > "$work/real_session.out" 2>&1
fault_verdict real_session $? "$work/real_session.out" "$work/clean.out" "the SS session"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Hand-off views
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
results=${FLOW_RESULTS:-$build/flow/results/asap7/tabor_bfu/base}
signoff=${SIGNOFF_DIR:-$build/signoff/full}
out=${VIEW_DIR:-$build/views}
work=${VIEW_WORK:-$build/views_work}
run=${VIEW_RUN:-}
layout_commit=${VIEW_LAYOUT_COMMIT:-}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
corners="SS TT FF"
status=0

fail() {
    echo "views: FAIL $1"
    exit 1
}

# Take the layout tool's command from the make include when it is not set
if [ -z "${PNR:-}" ]; then
    PNR=$(make -s --no-print-directory --eval 'print-%: ; @echo $($*)' print-PNR)
fi
export PNR

# Name the commit of this checkout, marked when it has changes
# The sign-off's record of figures, which a recorded run writes while it
# goes, is not counted as a change.
commit=$(git rev-parse --short HEAD 2>/dev/null) || fail "not in a git checkout"
[ -z "$(git status --porcelain --untracked-files=no -- . ':(exclude)runs/signoff.csv')" ] || commit=$commit-dirty
layout_commit=${layout_commit:-$commit}
run_name="run ${run:-in $build}"
echo "views: layout of $run_name (commit $layout_commit), views by commit $commit"

# Check every input before writing anything
func_sdc=constraints/tabor_bfu_func.sdc
shift_sdc=constraints/tabor_bfu_shift.sdc
spef=$signoff/parasitics/SS.spef
for input in "$results/6_final.odb" "$results/6_final.def" "$results/6_final.gds" "$signoff/report.json" \
        "$spef" "$func_sdc" "$shift_sdc"; do
    [ -s "$input" ] || fail "missing input $input"
done
verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$signoff/report.json") \
    || fail "cannot read the verdict of $signoff/report.json"
echo "views: sign-off verdict of the run: $verdict"

# Check that the sign-off judged exactly this layout
python3 - "$signoff/report.json" "$results/6_final.def" "$results/6_final.gds" <<'EOF' || fail "the layout is not the one that the sign-off judged"
import hashlib, json, os, sys
inputs = json.load(open(sys.argv[1]))["inputs"]
for view, stem in ((sys.argv[2], "6_final.def"), (sys.argv[3], "6_final.gds")):
    # An ECO's report also names its start layout, so the path must match
    judged = [value for key, value in inputs.items() if os.path.realpath(key) == os.path.realpath(view)]
    if len(judged) != 1:
        sys.exit(f"views: the sign-off report does not name {view} among its inputs")
    digest = hashlib.sha256()
    with open(view, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != judged[0]:
        sys.exit(f"views: {stem} differs from the one in the sign-off report")
    print(f"views: {stem} is the one that the sign-off judged")
EOF

# Start from empty folders
rm -rf "$out" "$work"
mkdir -p "$out" "$work"
origins=$work/origins.tsv
: > "$origins"

# Record where a view came from
origin() {
    printf '%s\t%s\n' "$1" "$2" >> "$origins"
}

# Write the timing models, abstract and netlists, one session per corner
for corner in $corners; do
    log=$work/views_$corner.log
    echo "views: corner $corner, log $log"
    PLATFORM_DIR=$PLATFORM_DIR VIEW_CORNER=$corner VIEW_DB="$results/6_final.odb" VIEW_SPEF="$spef" \
    VIEW_DIR="$out" VIEW_WORK="$work" VIEW_SDC=$func_sdc VIEW_READ_LAYOUT=scripts/read_layout.tcl \
        $PNR scripts/write_views.tcl > "$log" 2>&1 || { tail -20 "$log"; fail "the $corner session stopped"; }
    grep '^views:' "$log"
    grep -q "^views: wrote .*tabor_bfu_$corner.lib" "$log" || fail "the $corner session wrote no timing model"
    origin "tabor_bfu_$corner.lib" "scripts/write_views.tcl, $corner libraries alone, func constraints without port drivers"
done
for view in tabor_bfu.lef tabor_bfu.v tabor_bfu_lvs.v; do
    [ -s "$out/$view" ] || fail "the SS session did not write $view"
done
origin tabor_bfu.lef "scripts/write_views.tcl, SS session"
origin tabor_bfu.v "scripts/write_views.tcl, logic cells without supplies, for simulation"
origin tabor_bfu_lvs.v "scripts/write_views.tcl, every cell with VDD and VSS, for LVS"

# Copy the layout, its parasitics and the constraints
echo "views: copying the routed layout of $results"
cp "$results/6_final.gds" "$out/tabor_bfu.gds" || fail "cannot copy the GDS"
cp "$results/6_final.odb" "$out/tabor_bfu.odb" || fail "cannot copy the database"
cp "$results/6_final.def" "$out/tabor_bfu.def" || fail "cannot copy the DEF"
origin tabor_bfu.gds "6_final.gds of $run_name, merged with the cell and SRAM GDS"
origin tabor_bfu.odb "6_final.odb of $run_name"
origin tabor_bfu.def "6_final.def of $run_name"
echo "views: copying the parasitics $spef"
cp "$spef" "$out/tabor_bfu.spef" || fail "cannot copy the SPEF"
origin tabor_bfu.spef "parasitics/SS.spef of the sign-off of $run_name, which every corner reads"
for mode in func shift; do
    cp "constraints/tabor_bfu_$mode.sdc" "$out/tabor_bfu_$mode.sdc" || fail "cannot copy the $mode constraints"
    origin "tabor_bfu_$mode.sdc" "constraints/tabor_bfu_$mode.sdc at commit $commit"
done

# Name the RC of each corner
# ASAP7 has one set of RC rules, so the sign-off extracts the same
# parasitics for every corner. Hand over one file only when that holds.
corner_spefs=()
for corner in $corners; do
    corner_spefs+=("$signoff/parasitics/$corner.spef")
    [ -s "${corner_spefs[-1]}" ] || fail "missing input ${corner_spefs[-1]}"
done
sums=$(sha256sum "${corner_spefs[@]}" | cut -d' ' -f1 | sort -u)
[ "$(echo "$sums" | wc -l)" -eq 1 ] || fail "the sign-off's SPEF differs between corners, so one file cannot serve all"
python3 - "$signoff/report.json" "$out/parasitics.txt" "$run_name" "$sums" <<'EOF' || fail "cannot write the parasitics note"
import json, sys
report, note, run, checksum = sys.argv[1:]
figures = json.load(open(report))["figures"]
caps = {corner: figures[f"wire_capacitance_{corner}_pf"] for corner in ("SS", "TT", "FF")}
lines = [
    "Parasitics of the hand-off views",
    "",
    f"tabor_bfu.spef is the sign-off's extraction of the routed layout of {run}",
    "(parasitics/SS.spef of the sign-off run), with the kit's RC rules",
    "(rcx_patterns.rules). ASAP7 has one set of RC rules, so SS, TT and FF all",
    "use this file. The sign-off wrote one file for each corner, and all three",
    f"are identical (sha256 {checksum}).",
    "",
    "Wire capacitance as the sign-off read it: "
    + ", ".join(f"{corner} {value:.1f} pF" for corner, value in caps.items()) + ".",
    "",
    "The flow's own 6_final.spef is not handed over. It is the flow's extraction",
    "at its last stage, which the timing and IR sign-off did not read.",
    "The timing models, the clock report and the worst paths of these views",
    "read tabor_bfu.spef.",
]
open(note, "w").write("\n".join(lines) + "\n")
EOF
origin parasitics.txt "scripts/views.sh, from the sign-off report"

# Report the clock trees
echo "views: clock report"
python3 scripts/clock_report.py --db "$results/6_final.odb" --spef "$spef" --platform "$PLATFORM_DIR" \
    --run "$run" --layout-commit "$layout_commit" --work "$work/clock_report" \
    --out "$out/clock_report.rst" > "$work/clock_report.log" 2>&1
clock_status=$?
grep -E '^clock report: (FAIL|miss|PASS|wrote)' "$work/clock_report.log"
[ -s "$out/clock_report.rst" ] || fail "the clock report was not written, see $work/clock_report.log"
[ $clock_status -eq 0 ] || status=1
origin clock_report.rst "scripts/clock_report.py on the routed layout and tabor_bfu.spef"
origin clock_report.json "scripts/clock_report.py, the figures of clock_report.rst"

# Report the static IR drop
echo "views: IR result"
python3 scripts/ir_result.py --signoff "$signoff" --run "$run" --layout-commit "$layout_commit" \
    --out "$out/ir_result.rst" > "$work/ir_result.log" 2>&1 || { tail -5 "$work/ir_result.log"; fail "no IR result"; }
grep -E '^ir result:' "$work/ir_result.log"
origin ir_result.rst "scripts/ir_result.py, from the sign-off's ir and power checks"
origin ir_result.png "scripts/ir_result.py, from the sign-off's terminal voltages"
origin ir_result.json "scripts/ir_result.py, the figures of ir_result.rst"

# Report the worst paths
echo "views: worst paths"
python3 scripts/worst_paths.py --db "$results/6_final.odb" --spef "$spef" --platform "$PLATFORM_DIR" \
    --run "$run" --layout-commit "$layout_commit" --work "$work/worst_paths" \
    --out "$out/worst_paths.rst" > "$work/worst_paths.log" 2>&1 || { tail -5 "$work/worst_paths.log"; fail "no worst paths"; }
grep -E '^worst paths:' "$work/worst_paths.log"
origin worst_paths.rst "scripts/worst_paths.py on the routed layout and tabor_bfu.spef"

# List every view
python3 scripts/view_manifest.py --dir "$out" --origins "$origins" --commit "$commit" --run "$run_name" \
    --layout-commit "$layout_commit" --verdict "$verdict" || fail "no manifest"

if [ $status -eq 0 ]; then
    echo "views: PASS $out"
else
    echo "views: FAIL the clock report misses a limit, see $out/clock_report.rst"
fi
exit $status

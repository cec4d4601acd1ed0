#!/usr/bin/env bash
# ECO patch faults
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
cases=tests/cases/eco_patch
work=$build/eco_patch_faults
lib_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/lib/NLDM
rm -rf "$work"
mkdir -p "$work"
label="eco patch faults"
passed=0
failed=0
source tests/fault_verdict.sh

libs=(--lib "$lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"
      --lib "$lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
      --lib "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")

# Run the patch finder on the old block and a new netlist
patch() {
    local name=$1 new=$2
    shift 2
    python3 scripts/eco_patch.py --old "${old:-$cases/old.v}" --new "$new" --top eco_block \
        --constant scan_en=0 --constant scan_mode=0 --ignore-port scan_out --vectors 64 \
        --out "$work/$name.json" --report "$work/$name.txt" "${libs[@]}" "$@" > "$work/$name.out" 2>&1
}

# Judge a run that must pass, and its patch against a Python test of it
expect_patch() {
    local name=$1 new=$2 test=$3
    shift 3
    echo "$label: $name"
    patch "$name" "$new" "$@"
    local status=$?
    if [ $status -eq 0 ] && python3 -c "import json, sys; patch = json.load(open(sys.argv[1])); sys.exit(0 if ($test) else 1)" \
        "$work/$name.json"; then
        echo "$label: $name gives the expected patch"
        passed=$((passed + 1))
    else
        echo "$label: $name gave exit $status, or a patch that fails: $test"
        tail -20 "$work/$name.out" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

# Run on a broken input and expect it to fail with the message
run_case() {
    local name=$1 new=$2 message=$3
    shift 3
    echo "$label: $name"
    patch "$name" "$new" "$@"
    fault_verdict "$name" $? "$work/$name.out" "$work/changed_cone.out" "$message"
}

# Find a changed cone and a new register
expect_patch changed_cone $cases/new_changed.v \
    'patch["changed_endpoints"] == [{"kind": "register", "instance": "rc$_DFF_P_", "pin": "D"}]
     and [entry["master"] for entry in patch["cells"]] == ["XOR2x2_ASAP7_75t_R", "OR2x2_ASAP7_75t_R"]
     and patch["cells"][0]["pins"]["B"] == "port_buffer_c"
     and patch["new_registers"][0]["instance"] == "re$_DFF_P_"
     and patch["new_registers"][0]["clock_sibling"] == "rc$_DFF_P_"
     and patch["rewire"] == [{"instance": "rc$_DFF_P_", "pin": "D", "net": patch["cells"][1]["pins"]["Y"]}]
     and sorted(patch["removed"]) == ["_07_", "hold1"]'

# Leave an unchanged pair alone
expect_patch unchanged_pair $cases/new_same.v \
    'not any(patch[key] for key in ("changed_endpoints", "new_registers", "cells", "rewire", "removed"))
     and patch["counts"].pop("formal_checks") == 1 and set(patch["counts"].values()) == {0}'

# Fold a fresh vector set that finds a rare difference into the matching
expect_patch rare_difference $cases/new_rare.v \
    'len(patch["match_seeds"]) == 2 and len(patch["rewire"]) == 1' --seed 2

# Fold the telling case of the formal check when random vectors miss a term of eleven inputs
# The rare term of new_rare.v also takes a, b, c, d and rd's output.
python3 - $cases/new_rare.v "$work/new_formal.v" <<'END'
import sys
text = open(sys.argv[1]).read()
text = text.replace("  wire _14_;\n", "  wire _14_;\n  wire _18_;\n  wire _19_;\n")
text = text.replace("    .B(_14_),\n    .Y(_02_)",
                    "    .B(_19_),\n    .Y(_02_)\n  );\n"
                    "  AND4x1_ASAP7_75t_R _21_ (.A(_14_), .B(a), .C(b), .D(c), .Y(_18_));\n"
                    "  AND3x1_ASAP7_75t_R _20_ (.A(_18_), .B(d), .C(_04_), .Y(_19_)")
open(sys.argv[2], "w").write(text)
END
expect_patch formal_difference "$work/new_formal.v" \
    'patch["counts"]["formal_checks"] == 3 and len(patch["rewire"]) == 1' --seed 1

# Move the loads of a wide capture enable instead of copying the cells it feeds
old=$cases/old_wide.v expect_patch cut_point $cases/new_wide.v \
    'patch["counts"]["cut_points"] == 1 and patch["counts"]["endpoints_rewired"] == 0
     and [entry["master"] for entry in patch["cells"]] == ["AND3x1_ASAP7_75t_R"]
     and patch["cut_points"][0]["old_net"] == "capture"
     and patch["rewire"] == [{"instance": "rebuffer1", "pin": "A", "net": patch["cells"][0]["pins"]["Y"]}]
     and patch["removed"] == ["_20_"]'

# Rewire the same endpoints without cut points, at the cost of a copy of every cell the enable feeds
old=$cases/old_wide.v expect_patch endpoints_only $cases/new_wide.v \
    'patch["counts"]["cut_points"] == 0 and patch["counts"]["endpoints_rewired"] == 6
     and len(patch["cells"]) == 7' --cut-rounds 0

# Keep the old enable on one register, so that the move to the new enable breaks it and is dropped
sed '/_26_ (/,/Y(_07_)/s/\.A(_01_)/.A(_14_)/; s/^  wire _13_;$/  wire _13_;\n  wire _14_;\n  AND2x2_ASAP7_75t_R _29_ (.A(a), .B(b), .Y(_14_));/' \
    $cases/new_wide.v > "$work/new_wide_kept.v"
old=$cases/old_wide.v expect_patch cut_point_dropped "$work/new_wide_kept.v" \
    'all(cut["old_net"] != "capture" for cut in patch["cut_points"])
     and "hold[5]$_DFF_P_" not in [entry.get("instance") for entry in patch["rewire"]]
     and "_20_" not in patch["removed"]'
grep -h "cut points round 1" "$work/cut_point_dropped.out" | sed 's/^/    /'

# Break the netlist and the libraries
sed 's/OR2x2_ASAP7_75t_R/OR2x9_ASAP7_75t_R/' $cases/new_changed.v > "$work/unknown_cell.v"
run_case unknown_cell "$work/unknown_cell.v" "is of cell OR2x9_ASAP7_75t_R, which no Liberty file defines"

sed 's/^  wire gclk;$/  wire gclk;\n  always @(posedge clk) gclk <= c;/' $cases/new_changed.v > "$work/unparsed_line.v"
run_case unparsed_line "$work/unparsed_line.v" "unparsed_line.v line 22: cannot parse 'always @ ( posedge clk )"

run_case missing_liberty $cases/new_changed.v "missing Liberty file $work/absent.lib" --lib "$work/absent.lib"

run_case rare_unrefined $cases/new_rare.v "still differs from the new one after 0 refinements" --seed 2 --refine-rounds 0

run_case formal_unrefined "$work/new_formal.v" "after 0 refinements, at 1 endpoints by the formal check" --seed 1 \
    --refine-rounds 0

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# ECO scripts on broken inputs
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/eco_scripts
work=${BUILD_DIR:-build}/eco_script_faults
rm -rf "$work"
mkdir -p "$work"
failed=0

# Run one case and compare its exit with the expected one
expect() {
    local name=$1 want=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local got=$?
    if { [ "$want" = fail ] && [ $got -ne 0 ]; } || { [ "$want" = pass ] && [ $got -eq 0 ]; }; then
        echo "eco script faults: $name gives $want as expected"
    else
        echo "eco script faults: FAIL $name should $want, exit $got, see $work/$name.log"
        failed=$((failed + 1))
    fi
}

# Frozen exceptions against the patch
python3 scripts/eco_frozen_except.py "$cases/patch.json" > "$work/except.txt"
printf 'include = "x"\n[frozen]\n%s\n' "$(cat "$work/except.txt")" > "$work/good.toml"
sed 's/"_000004_"/"_000005_"/' "$work/good.toml" > "$work/other.toml"
grep -v '^# begin' "$work/good.toml" > "$work/unmarked.toml"
expect except_same pass python3 scripts/eco_frozen_except.py "$cases/patch.json" --check "$work/good.toml"
expect except_other fail python3 scripts/eco_frozen_except.py "$cases/patch.json" --check "$work/other.toml"
expect except_unmarked fail python3 scripts/eco_frozen_except.py "$cases/patch.json" --check "$work/unmarked.toml"

# Patch lists for the layout scripts
expect tcl_good pass python3 scripts/eco_patch_tcl.py "$cases/patch.json"
python3 -c "import json,sys; p=json.load(open(sys.argv[1])); p['rewire'].append({'port': 'dma0_tvalid', 'net': 'eco1_n0'}); json.dump(p, open(sys.argv[2], 'w'))" \
    "$cases/patch.json" "$work/port.json"
expect tcl_port fail python3 scripts/eco_patch_tcl.py "$work/port.json"
python3 -c "import json,sys; p=json.load(open(sys.argv[1])); p['cells'][0]['instance'] = 'eco1 c0'; json.dump(p, open(sys.argv[2], 'w'))" \
    "$cases/patch.json" "$work/name.json"
expect tcl_name fail python3 scripts/eco_patch_tcl.py "$work/name.json"
python3 -c "import json,sys; p=json.load(open(sys.argv[1])); del p['removed']; json.dump(p, open(sys.argv[2], 'w'))" \
    "$cases/patch.json" "$work/short.json"
expect tcl_short fail python3 scripts/eco_patch_tcl.py "$work/short.json"

# Design description of the patched copy
mkdir -p "$work/copy/rtl" "$work/copy/tb"
python3 -c "import json; d=json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))" |
    while read -r name; do cp "$name" "$work/copy/$name"; done
expect design_good pass python3 scripts/eco_design.py design.json "$work/copy"
rm "$work/copy/rtl/tabor_bank.sv"
expect design_missing fail python3 scripts/eco_design.py design.json "$work/copy"
cp rtl/tabor_bank.sv "$work/copy/rtl/"
printf '+test=workload\n' > "$work/runs.txt"
expect design_twice fail python3 scripts/eco_design.py design.json "$work/copy" --runs "$work/runs.txt"
printf '# nothing\n' > "$work/empty.txt"
expect design_empty fail python3 scripts/eco_design.py design.json "$work/copy" --runs "$work/empty.txt"

# Failing path table of an ECO layout
expect paths_good pass python3 scripts/eco_paths.py "$cases/paths.log"
grep -v '^eco paths: done' "$cases/paths.log" > "$work/paths_cut.txt"
expect paths_cut fail python3 scripts/eco_paths.py "$work/paths_cut.txt"
sed 's/^eco paths: failing endpoints 2$/eco paths: failing endpoints 3/' "$cases/paths.log" > "$work/paths_count.txt"
expect paths_count fail python3 scripts/eco_paths.py "$work/paths_count.txt"
sed '0,/ (AO32x1_ASAP7_75t_R)$/s// AO32x1_ASAP7_75t_R/' "$cases/paths.log" > "$work/paths_line.txt"
expect paths_line fail python3 scripts/eco_paths.py "$work/paths_line.txt"
printf 'eco paths: error no database\n' > "$work/paths_error.txt"
expect paths_error fail python3 scripts/eco_paths.py "$work/paths_error.txt"

# Reader bounds with a start that breaks its own rule
sed 's/issue = {1: -7,/issue = {1: -5,/' scripts/reader_bounds.py > "$work/reader_bounds.py"
expect bounds_good pass python3 scripts/reader_bounds.py
expect bounds_start fail python3 "$work/reader_bounds.py"

if [ $failed -ne 0 ]; then
    echo "eco script faults: FAIL $failed cases"
    exit 1
fi
echo "eco script faults: PASS"

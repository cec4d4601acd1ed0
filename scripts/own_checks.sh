#!/usr/bin/env bash
# Project checks beside sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
results=${FLOW_RESULTS:-$build/flow/results/asap7/tabor_bfu/base}
work=${OWN_WORK:-$build/own_checks}
limit=${OWN_TIMEOUT:-3600}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export BUILD_DIR=$build FLOW_RESULTS=$results
rm -rf "$work"
mkdir -p "$work"

# Take the tool commands from the make include when they are not set
for tool in PNR SIM; do
    if [ -z "${!tool:-}" ]; then
        export "$tool=$(make -s --no-print-directory --eval "print-%: ; @echo \$(\$*)" "print-$tool")"
    fi
done

verdicts=()
failed=0

# Record one check's verdict
verdict() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        verdicts+=("PASS  $name")
    else
        verdicts+=("FAIL  $name")
        failed=$((failed + 1))
    fi
    echo "own checks: ${verdicts[-1]}"
}

# Run one check with a time limit, showing the lines that match a pattern
# as they come and keeping them all in its log
run_check() {
    local name=$1 pattern=$2 log=$work/$1.log
    shift 2
    echo "own checks: $name"
    timeout "$limit" "$@" 2>&1 | tee "$log" | grep --line-buffered -E "$pattern"
    local status=${PIPESTATUS[0]}
    if [ $status -eq 124 ]; then
        echo "own checks: $name ran past $limit s"
    fi
    return $status
}

# Pick the newest database after the clock tree
db=${OWN_DB:-}
if [ -z "$db" ]; then
    for stage in 6_final 5_route 5_3_fillcell 5_2_route 4_cts; do
        if [ -s "$results/$stage.odb" ]; then
            db=$results/$stage.odb
            break
        fi
    done
fi
spef=${OWN_SPEF:-}
if [ -z "$spef" ] && [ -n "$db" ] && [ -s "${db%.odb}.spef" ]; then
    spef=${db%.odb}.spef
fi
echo "own checks: database ${db:-none}, parasitics ${spef:-from the database}"

# Write the DEF and netlist of that database
def=${OWN_DEF:-}
netlist=${OWN_NETLIST:-}
if [ -n "$db" ] && { [ -z "$def" ] || [ -z "$netlist" ]; }; then
    stem=$work/$(basename "${db%.odb}")
    printf 'read_db %s\nwrite_def %s.def\nwrite_verilog %s.v\n' "$(realpath "$db")" "$stem" "$stem" > "$work/layout_views.tcl"
    if $PNR "$work/layout_views.tcl" > "$work/layout_views.log" 2>&1 && [ -s "$stem.def" ] && [ -s "$stem.v" ]; then
        def=${def:-$stem.def}
        netlist=${netlist:-$stem.v}
    else
        echo "own checks: cannot write the DEF and netlist of $db, see $work/layout_views.log"
    fi
fi

# Clock report
if [ -z "$db" ]; then
    echo "own checks: no database after the clock tree in $results"
    verdict "clock report" 1
else
    run_check clock_report '' python3 scripts/clock_report.py --db "$db" ${spef:+--spef "$spef"} \
        --platform "$PLATFORM_DIR" --out "$work/clock_report.rst"
    verdict "clock report" $?
fi

# Gate enable paths at each corner
for corner in SS FF; do
    if [ -z "$db" ]; then
        verdict "gate enables $corner" 1
        continue
    fi
    run_check "gate_enables_$corner" '^enable:' env ENABLE_CORNER=$corner ENABLE_DB="$(realpath "$db")" \
        ENABLE_SDC=constraints/tabor_bfu_func.sdc ENABLE_SPEF="${spef:+$(realpath "$spef")}" \
        $PNR scripts/gate_enables.tcl
    status=$?
    grep -q '^enable: done 0 failures$' "$work/gate_enables_$corner.log" || status=1
    verdict "gate enables $corner" $status
done

# Cell mix
if [ -z "$def" ]; then
    echo "own checks: no layout DEF for the cell mix"
    verdict "cell mix" 1
else
    run_check cell_mix '' python3 scripts/cell_mix.py "$def" --platform "$PLATFORM_DIR"
    verdict "cell mix" $?
fi

# Scan shift through every chain
if [ -z "$netlist" ]; then
    echo "own checks: no layout netlist for the scan shift"
    verdict "scan shift" 1
else
    run_check scan_shift '' python3 scripts/scan_shift_sim.py --netlist "$netlist" \
        --chains "$results/scan_chains.tsv" --work "$work/scan_shift" --platform "$PLATFORM_DIR"
    verdict "scan shift" $?
fi

# Scan enable and chains of the routed layout
# The shift constraints disable CLK to D on the scan flops, which holds only
# while every SE pin sees scan_en. Repairs after placement can rebuffer the
# scan_en tree, so it is traced again on the routed layout.
routed_def=${OWN_ROUTED_DEF:-$results/6_final.def}
if [ ! -s "$routed_def" ]; then
    echo "own checks: no routed DEF at $routed_def"
    verdict "routed scan and chains" 1
else
    run_check routed_scan '' python3 scripts/check_floorplan.py "$routed_def" --scan-only
    verdict "routed scan and chains" $?
fi

# Four-state simulation
run_check xprop '' env XPROP_WORK="$work/xprop" scripts/xprop_sim.sh
verdict "four-state control outputs" $?

# Regional clock gates
run_check gate_check '' env GATE_WORK="$work/gate_check" scripts/gate_check_sim.sh
verdict "gate check" $?

# Summary
echo "own checks: summary"
for line in "${verdicts[@]}"; do
    echo "own checks: $line"
done
echo "own checks: $(( ${#verdicts[@]} - failed )) passed, $failed failed"
[ $failed -eq 0 ]

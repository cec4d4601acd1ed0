#!/usr/bin/env bash
# Seed sweep faults
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
work=$build/bench_sweep_faults
label="sweep faults"
cases=tests/cases/bench_seeds
OWN_TIMEOUT=${OWN_TIMEOUT:-600}
source tests/fault_cases.sh

# Sweep one seed, with the case's log folder and settings added
sweep=(make --no-print-directory bench-sweep SWEEP_BUILD="$work/build" SEEDS=1 F=8)

# Run seed 1 in the four-state simulator, which passes
run_clean sweep "${sweep[@]}" SWEEP_DIR="$work/clean" BENCH_SIM=four-state
grep '^bench sweep: all:' "$work/clean_sweep.out"
grep -q '^bench sweep: all: 1 runs, 1 pass, .*, PASS$' "$work/clean_sweep.out" || stop "the unbroken sweep does not pass"

# Run seed 1 on a copy of the sources, which must pass and name the copy's RTL
rm -rf "$work/src" && mkdir -p "$work/src" && cp -r rtl tb "$work/src/" || stop "cannot copy the sources"
python3 scripts/eco_design.py design.json "$work/src" > "$work/src/design.json" || stop "cannot describe the copy"
run_clean copy "${sweep[@]}" SWEEP_DIR="$work/copy" BENCH_SIM=four-state SWEEP_DESIGN="$work/src/design.json"
grep '^bench sweep: \(design\|all:\)' "$work/clean_copy.out"
grep -q "^bench sweep: design .*, RTL from $work/src/rtl," "$work/clean_copy.out" || stop "the sweep of the copy does not read the copy's RTL"
grep -q '^bench sweep: all: 1 runs, 1 pass, .*, PASS$' "$work/clean_copy.out" || stop "the sweep of the copy does not pass"

# Break the run: a real run past its time-out, and stand-ins for the simulator
run_case timeout sweep "four-state, time-out: ran past 0.05 s" "${sweep[@]}" SWEEP_DIR="$work/timeout" BENCH_SIM=four-state SWEEP_TIMEOUT=0.05
run_case crash sweep "four-state, crash: stopped by signal SIGKILL" \
    "${sweep[@]}" SWEEP_DIR="$work/crash" BENCH_SIM=four-state SIM="bash $cases/stand_in_simulator.sh crash"
run_case exit_without_failure sweep "four-state, crash: exit 3, no BENCH FAIL" \
    "${sweep[@]}" SWEEP_DIR="$work/exit" BENCH_SIM=four-state SIM="bash $cases/stand_in_simulator.sh exit"
run_case empty_log sweep "four-state, no log: left no log" \
    "${sweep[@]}" SWEEP_DIR="$work/empty" BENCH_SIM=four-state SIM="bash $cases/stand_in_simulator.sh silent"
run_case missing_log sweep "four-state, no log: left no log" \
    "${sweep[@]}" SWEEP_DIR="$work/missing" BENCH_SIM=four-state SIM="bash $cases/stand_in_simulator.sh remove-log"
run_case no_final_pass sweep "no final BENCH PASS, last bench line: bench: random: checking" \
    "${sweep[@]}" SWEEP_DIR="$work/no_pass" BENCH_SIM=four-state SIM="bash $cases/stand_in_simulator.sh no-pass"
run_case pass_not_last sweep "no final BENCH PASS, last bench line: bench: random done" \
    "${sweep[@]}" SWEEP_DIR="$work/pass_not_last" BENCH_SIM=four-state SIM="bash $cases/stand_in_simulator.sh pass-not-last"
run_case failure_before_pass sweep "F=8 four-state: BENCH FAIL host 0 sent no beat" \
    "${sweep[@]}" SWEEP_DIR="$work/fail_then_pass" BENCH_SIM=four-state SIM="bash $cases/stand_in_simulator.sh fail-then-pass"
run_case simulator_missing sweep "four-state, not run: cannot start" \
    "${sweep[@]}" SWEEP_DIR="$work/simulator_missing" BENCH_SIM=four-state SIM="$work/no_such_simulator"
run_case simulator_unset sweep "SIM is not set" "${sweep[@]}" SWEEP_DIR="$work/simulator_unset" BENCH_SIM=four-state SIM=

# Break the Verilator build with a stand-in that fails
mkdir -p "$work/bin"
printf '#!/bin/sh\nexit 1\n' > "$work/bin/verilator"
chmod +x "$work/bin/verilator"
run_case verilator_build sweep "the Verilator build at f8 failed (exit 1)" \
    env PATH="$(realpath "$work/bin"):$PATH" make --no-print-directory bench-sweep SWEEP_DIR="$work/verilator_build" \
    SWEEP_BUILD="$work/build_verilator" SEEDS=1 F=8 BENCH_SIM=verilator

# Break the inputs: seed ranges, sizes and run lists
run_case empty_range sweep "seed range 5-1 is empty" "${sweep[@]}" SWEEP_DIR="$work/empty_range" SEEDS=5-1
run_case unreadable_range sweep "cannot read the seed range" "${sweep[@]}" SWEEP_DIR="$work/unreadable_range" SEEDS=1-x
run_case unknown_size sweep "functions per host must be one of" "${sweep[@]}" SWEEP_DIR="$work/unknown_size" F=12
run_case unknown_simulator_name sweep "unknown simulator 'icarus'" "${sweep[@]}" SWEEP_DIR="$work/unknown_name" BENCH_SIM=icarus
for list in unreadable_line unknown_simulator no_runs; do
    case $list in
        unreadable_line) message="cannot read 'seed 49 at F=8 in verilator'" ;;
        unknown_simulator) message="unknown_simulator.txt:2: unknown simulator 'icarus'" ;;
        no_runs) message="holds no runs" ;;
    esac
    run_case "list_$list" sweep "$message" make --no-print-directory bench-directed DIRECTED_LIST="$cases/$list.txt" \
        DIRECTED_DIR="$work/list_$list" SWEEP_BUILD="$work/build"
done
run_case list_missing sweep "run list $cases/missing.txt is missing" make --no-print-directory bench-directed \
    DIRECTED_LIST="$cases/missing.txt" DIRECTED_DIR="$work/list_missing" SWEEP_BUILD="$work/build"

# Break the design description: a missing file, a missing source and a bench without cell models
run_case design_missing sweep "design file $work/no_such_design.json is missing" \
    "${sweep[@]}" SWEEP_DIR="$work/design_missing" SWEEP_DESIGN="$work/no_such_design.json"
python3 -c 'import json, sys; design = json.load(open("design.json")); design["files"][-1] = "rtl/no_such_top.sv"; json.dump(design, sys.stdout)' \
    > "$work/design_missing_source.json"
run_case design_missing_source sweep "names 1 missing files, first rtl/no_such_top.sv" \
    "${sweep[@]}" SWEEP_DIR="$work/design_missing_source" SWEEP_DESIGN="$work/design_missing_source.json"
mkdir -p "$work/bench_without_models"
cp tb/tabor_bfu_tb_pkg.sv tb/tabor_bfu_scoreboard.sv tb/tabor_bfu_tb.sv "$work/bench_without_models/"
python3 -c 'import json, sys; design = json.load(open("design.json")); design["bench"]["files"] = [sys.argv[1] + "/" + name.split("/")[-1] for name in design["bench"]["files"]]; json.dump(design, sys.stdout)' \
    "$(realpath "$work/bench_without_models")" > "$work/design_without_models.json"
run_case design_without_models sweep "no cell models in $(realpath "$work/bench_without_models")/models" \
    "${sweep[@]}" SWEEP_DIR="$work/design_without_models" SWEEP_DESIGN="$work/design_without_models.json"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

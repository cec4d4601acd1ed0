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

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

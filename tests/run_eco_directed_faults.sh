#!/usr/bin/env bash
# Directed run faults of the ECO
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
copy=${ECO_SRC:-$build/eco1/src}
work=$build/eco_directed_faults
label="eco directed faults"
cases=tests/cases/eco_directed
OWN_TIMEOUT=${OWN_TIMEOUT:-900}
source tests/fault_cases.sh

# Run a list in the four-state simulator, each case in its own log folder
directed=(make --no-print-directory eco-bench-directed BUILD_DIR="$build" ECO_DIRECTED_SIMS=four-state)
script=(python3 scripts/eco_directed.py --simulators four-state --runs "$cases/clean.txt" --build "$work/script/build")

# The unbroken list removes the case on the copy and tables the capacity run
run_clean directed "${directed[@]}" ECO_DIRECTED_DIR="$work/clean" ECO_DIRECTED_RUNS="$cases/clean.txt"
grep '^eco directed: .* rows' "$work/clean_directed.out"
grep -q '^+test=boundary +length=560  *four-state .* removed$' "$work/clean_directed.out" || stop "the unbroken list does not remove the case"
grep -q '^eco directed: .*, PASS$' "$work/clean_directed.out" || stop "the unbroken list does not pass"

# Break the expectations: the two RTLs swapped under the patched bench, and a run that
# release 1.2 passes
python3 -c 'import json, sys; copy = json.load(open(sys.argv[1])); copy["files"] = json.load(open("design.json"))["files"]; json.dump(copy, sys.stdout)' \
    "$copy/design.json" > "$work/old_rtl_patched_bench.json"
run_case swapped directed "lost 0 cycles on old and 4 on patched, expected more than 0 and 0" \
    env SIM="$SIM" "${script[@]}" --old "$copy/design.json" --new "$work/old_rtl_patched_bench.json" --logs "$work/swapped"
run_case not_removed directed "lost 0 cycles on 1.2 and 0 on 1.3" \
    "${directed[@]}" ECO_DIRECTED_DIR="$work/not_removed" ECO_DIRECTED_RUNS="$cases/not_removed.txt"

# Break the logs with stand-ins for the simulator
run_case truncated directed "did not finish, last bench line: FIGURE lost_cycles_h0 1" \
    "${directed[@]}" ECO_DIRECTED_DIR="$work/truncated" ECO_DIRECTED_RUNS="$cases/one_run.txt" SIM="bash $cases/stand_in_simulator.sh truncated"
run_case garbled directed "cannot parse 'FIGURE lost_cycles_h0 one'" \
    "${directed[@]}" ECO_DIRECTED_DIR="$work/garbled" ECO_DIRECTED_RUNS="$cases/one_run.txt" SIM="bash $cases/stand_in_simulator.sh garbled"
run_case missing_host directed "gave lost cycles for hosts [0, 1, 2], expected 0 to 3" \
    "${directed[@]}" ECO_DIRECTED_DIR="$work/missing_host" ECO_DIRECTED_RUNS="$cases/one_run.txt" SIM="bash $cases/stand_in_simulator.sh missing-host"
run_case other_failure directed "failed other than on rate: BENCH FAIL host 0 complete write" \
    "${directed[@]}" ECO_DIRECTED_DIR="$work/other_failure" ECO_DIRECTED_RUNS="$cases/one_run.txt" SIM="bash $cases/stand_in_simulator.sh other-failure"
run_case no_simulator directed "could not start" \
    "${directed[@]}" ECO_DIRECTED_DIR="$work/no_simulator" ECO_DIRECTED_RUNS="$cases/one_run.txt" SIM="$work/no_such_simulator"
run_case time_out directed "did not finish" \
    env SIM="$SIM" "${script[@]}" --old design.json --new "$copy/design.json" --timeout 0.05 --logs "$work/time_out"

# Break the run list and the designs
run_case unknown_kind directed "cannot read 'judged +test=boundary +length=560'" \
    "${directed[@]}" ECO_DIRECTED_DIR="$work/unknown_kind" ECO_DIRECTED_RUNS="$cases/unknown_kind.txt"
run_case repeated directed "repeats a run" "${directed[@]}" ECO_DIRECTED_DIR="$work/repeated" ECO_DIRECTED_RUNS="$cases/repeated.txt"
run_case no_runs directed "holds no runs" "${directed[@]}" ECO_DIRECTED_DIR="$work/no_runs" ECO_DIRECTED_RUNS="$cases/no_runs.txt"
run_case missing_list directed "run list $cases/missing.txt is missing" \
    "${directed[@]}" ECO_DIRECTED_DIR="$work/missing_list" ECO_DIRECTED_RUNS="$cases/missing.txt"
run_case missing_copy directed "design file $work/no_such_copy.json is missing" \
    env SIM="$SIM" "${script[@]}" --old design.json --new "$work/no_such_copy.json" --logs "$work/missing_copy"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

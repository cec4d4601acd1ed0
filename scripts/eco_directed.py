#!/usr/bin/env python3
# Directed runs of an ECO on both releases

import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bench_sweep import PROJECT, SweepError, bench_files, build_four_state, build_verilator, copy_rtl, read_design  # noqa: E402

HOSTS = 4
KINDS = ("removed", "reported")
SIMULATORS = ("verilator", "four-state")
RELEASES = ("old", "new")
FIGURE = re.compile(r"^FIGURE lost_cycles_h(\d+) (\S+)$")
BENCH_LINE = re.compile(r"^(BENCH |FIGURE |bench: )")
RATE_ONLY = re.compile(r"^BENCH FAIL \d+ rate failures, first: ")


class DirectedError(Exception):
    pass


# Read the list of 'kind plusargs' lines
def read_runs(path):
    if not path.is_file():
        raise DirectedError(f"run list {path} is missing")
    runs = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] not in KINDS or len(words) < 2 or not all(word.startswith("+") for word in words[1:]):
            raise DirectedError(f"{path}:{number}: cannot read '{line.strip()}', expected one of "
                                f"{', '.join(KINDS)} and the run's plusargs")
        runs.append((words[0], words[1:]))
    if not runs:
        raise DirectedError(f"run list {path} holds no runs")
    if len({" ".join(args) for _kind, args in runs}) != len(runs):
        raise DirectedError(f"run list {path} repeats a run")
    return runs


# Read the lost cycles of every host and the run's last bench line from a log
def read_log(log):
    if not log.is_file() or log.stat().st_size == 0:
        return None, "left no log"
    lost = {}
    last = None
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("FIGURE lost_cycles"):
            match = FIGURE.match(line)
            if not match or not match.group(2).isdigit() or int(match.group(1)) >= HOSTS:
                raise DirectedError(f"cannot parse '{line}'")
            lost[int(match.group(1))] = int(match.group(2))
        if BENCH_LINE.match(line):
            last = line
        if line.startswith("eco directed: cannot start"):
            return None, f"could not start: {line.split(': ', 2)[-1]}"
    if last is None or not (last == "BENCH PASS" or last.startswith("BENCH FAIL")):
        return None, f"did not finish, last bench line: {last or 'none'}"
    if last.startswith("BENCH FAIL") and not RATE_ONLY.match(last):
        return None, f"failed other than on rate: {last}"
    if sorted(lost) != list(range(HOSTS)):
        return None, f"gave lost cycles for hosts {sorted(lost)}, expected 0 to {HOSTS - 1}"
    return {"lost": [lost[host] for host in range(HOSTS)], "passed": last == "BENCH PASS"}, ""


def run_one(command, log, timeout):
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            subprocess.run(command, cwd=PROJECT, stdin=subprocess.DEVNULL, stdout=out, stderr=subprocess.STDOUT,
                           timeout=timeout)
        except subprocess.TimeoutExpired:
            out.write(f"\neco directed: stopped after {timeout:g} s\n")
        except OSError as error:
            out.write(f"\neco directed: cannot start: {error}\n")
    return time.monotonic() - start


def judge(kind, old, new):
    if kind == "reported":
        return "reported"
    if sum(old["lost"]) > 0 and sum(new["lost"]) == 0 and new["passed"]:
        return "removed"
    return "MISSED"


def main():
    parser = argparse.ArgumentParser(description="runs an ECO's directed runs on the old and the patched RTL")
    parser.add_argument("--old", type=Path, required=True, help="design description whose RTL is the old release")
    parser.add_argument("--new", type=Path, required=True, help="design description of the patched copy")
    parser.add_argument("--runs", type=Path, required=True, help="file of 'kind plusargs' lines")
    parser.add_argument("--names", default="old patched", help="names of the two releases in the table")
    parser.add_argument("--simulators", default="verilator four-state", help="verilator, four-state or both")
    parser.add_argument("--functions", type=int, default=8, choices=(8, 16, 32), help="functions per host")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds for one run")
    parser.add_argument("--build", type=Path, required=True, help="bench builds")
    parser.add_argument("--logs", type=Path, required=True, help="run logs")
    args = parser.parse_args()
    start = time.monotonic()

    # Read the runs and both designs
    try:
        runs = read_runs(args.runs)
        simulators = args.simulators.replace(",", " ").split()
        if not simulators or any(name not in SIMULATORS for name in simulators):
            raise DirectedError(f"simulators must be among {', '.join(SIMULATORS)}, not '{args.simulators}'")
        names = args.names.split()
        if len(names) != 2:
            raise DirectedError(f"--names takes two names, not '{args.names}'")
        old_design = read_design(args.old)
        new_design = read_design(args.new)
    except (DirectedError, SweepError) as error:
        print(f"eco directed: FAIL {error}")
        return 1

    # The old release runs the patched bench on its own RTL
    designs = {"new": new_design, "old": dict(new_design, files=old_design["files"])}
    period = new_design["clocks"][0]["period_ns"]
    print(f"eco directed: {len(runs)} runs on the old RTL of {args.old} and the patched copy {args.new}, "
          f"in {' and '.join(simulators)}", flush=True)

    # Build each bench once
    commands = {}
    try:
        for release in RELEASES:
            folder = args.build.resolve() / release
            folder.mkdir(parents=True, exist_ok=True)
            files = bench_files(designs[release], copy_rtl(designs[release], args.functions, folder))
            for simulator in simulators:
                if simulator == "verilator":
                    commands[release, simulator] = build_verilator(designs[release], files, folder, args.jobs)
                else:
                    commands[release, simulator] = build_four_state(files, folder)
    except SweepError as error:
        print(f"eco directed: FAIL bench build: {error}")
        return 1

    # Run every run on both releases
    logs = args.logs.resolve()
    logs.mkdir(parents=True, exist_ok=True)
    for old_log in logs.glob("*.log"):
        old_log.unlink()
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as executor:
        for number, (_kind, plusargs) in enumerate(runs, 1):
            for release in RELEASES:
                for simulator in simulators:
                    log = logs / f"run{number}_{release}_{simulator}.log"
                    command = [*commands[release, simulator], *plusargs, "+rate_at_end", f"+period_ns={period}"]
                    jobs[number, release, simulator] = (log, executor.submit(run_one, command, log, args.timeout))
        for done, key in enumerate(jobs, 1):
            jobs[key][1].result()
            if done % 8 == 0 or done == len(jobs):
                print(f"eco directed: {done} of {len(jobs)} runs done, {time.monotonic() - start:.0f} s", flush=True)

    # Tabulate
    label = dict(zip(RELEASES, names))
    failures = []
    rows = []
    for number, (kind, plusargs) in enumerate(runs, 1):
        name = " ".join(plusargs)
        for simulator in simulators:
            results = {}
            for release in RELEASES:
                log = jobs[number, release, simulator][0]
                try:
                    result, problem = read_log(log)
                except DirectedError as error:
                    result, problem = None, str(error)
                if result is None:
                    failures.append(f"run '{name}' on {label[release]} in {simulator} {problem} ({log})")
                results[release] = result
            if None in results.values():
                rows.append((name, simulator, "-", "-", "NOT RUN"))
                continue
            verdict = judge(kind, results["old"], results["new"])
            if verdict == "MISSED":
                failures.append(f"run '{name}' in {simulator} lost {sum(results['old']['lost'])} cycles on {names[0]} "
                                f"and {sum(results['new']['lost'])} on {names[1]}, expected more than 0 and 0")
            rows.append((name, simulator, *(f"{sum(results[release]['lost'])} ({' '.join(map(str, results[release]['lost']))})"
                                           for release in RELEASES), verdict))

    header = ("run", "simulator", f"lost on {names[0]}", f"lost on {names[1]}", "verdict")
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    for row in [header, *rows]:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    for failure in failures:
        print(f"eco directed: FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"eco directed: {len(rows)} rows, {len(failures)} failures, {time.monotonic() - start:.0f} s, {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

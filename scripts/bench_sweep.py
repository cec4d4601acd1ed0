#!/usr/bin/env python3
# Random seed runs of the testbench

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
SIMULATORS = ("verilator", "four-state")
SIZES = (8, 16, 32)
SIZE_PARAMETER = re.compile(r"^(\s*parameter int FUNCTIONS_PER_HOST = )\d+$", re.M)

# The simulators add lines of their own after the bench's last one, so only
# the bench's own lines are read for the final BENCH PASS.
BENCH_LINE = re.compile(r"^(BENCH |bench: |FIGURE |trace: )")
FAILURE_LINE = re.compile(r"^(BENCH FAIL |bench: rate failure )")
VERDICTS = ("pass", "fail", "crash", "time-out", "no log", "no result", "not run")


class SweepError(Exception):
    pass


# Run lists

# Read a seed range such as 1-5000 or 1-10,40,90-99
def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        match = re.fullmatch(r"\s*(\d+)(?:\s*-\s*(\d+))?\s*", part)
        if not match:
            raise SweepError(f"cannot read the seed range '{text}'")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        if last < first:
            raise SweepError(f"seed range {first}-{last} is empty")
        seeds.extend(range(first, last + 1))
    return seeds


def parse_sizes(text):
    sizes = []
    for word in text.replace(",", " ").split():
        if not word.isdigit() or int(word) not in SIZES:
            raise SweepError(f"functions per host must be one of {SIZES}, not '{word}'")
        sizes.append(int(word))
    if not sizes:
        raise SweepError("no functions per host given")
    return sizes


def check_simulator(name):
    if name not in SIMULATORS:
        raise SweepError(f"unknown simulator '{name}', expected one of {', '.join(SIMULATORS)}")
    return name


# Read a list of runs, one 'seed functions simulator' line each
def read_run_list(path):
    if not path.is_file():
        raise SweepError(f"run list {path} is missing")
    runs = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 3 or not words[0].isdigit():
            raise SweepError(f"{path}:{number}: cannot read '{line.strip()}', expected seed, functions and simulator")
        try:
            runs.append((check_simulator(words[2]), parse_sizes(words[1])[0], int(words[0])))
        except SweepError as error:
            raise SweepError(f"{path}:{number}: {error}")
    if not runs:
        raise SweepError(f"run list {path} holds no runs")
    if len(set(runs)) != len(runs):
        raise SweepError(f"run list {path} repeats a run")
    return runs


# Read a design description and check that the files it names exist
def read_design(path):
    if not path.is_file():
        raise SweepError(f"design file {path} is missing")
    try:
        design = json.loads(path.read_text())
        names = [*design["files"], *design["bench"]["files"]]
        period = design["clocks"][0]["period_ns"]
    except (ValueError, KeyError, IndexError, TypeError) as error:
        raise SweepError(f"cannot read {path}: {error!r}")
    missing = [name for name in names if not (PROJECT / name).is_file()]
    if missing:
        raise SweepError(f"{path} names {len(missing)} missing files, first {missing[0]}")
    if not period:
        raise SweepError(f"{path} gives no period for the first clock")
    return design


# Bench builds

# Copy the RTL with the size parameter's default set to the given count
def copy_rtl(design, functions, folder):
    rtl = folder / "rtl"
    shutil.rmtree(rtl, ignore_errors=True)
    rtl.mkdir(parents=True)
    copies = []
    replaced = 0
    for name in design["files"]:
        text = (PROJECT / name).read_text()
        text, count = SIZE_PARAMETER.subn(lambda match: f"{match.group(1)}{functions}", text)
        replaced += count
        copy = rtl / Path(name).name
        copy.write_text(text)
        copies.append(copy)
    if replaced != 1:
        raise SweepError(f"found {replaced} defaults of FUNCTIONS_PER_HOST in the RTL, expected one")
    return copies


# The cell models lie beside the design's own bench files
def bench_files(design, rtl):
    bench = [PROJECT / name for name in design["bench"]["files"]]
    folders = sorted({path.parent for path in bench})
    if len(folders) != 1:
        raise SweepError(f"the bench files lie in {len(folders)} folders, expected one")
    models = sorted((folders[0] / "models").glob("*.sv"))
    if not models:
        raise SweepError(f"no cell models in {folders[0] / 'models'}")
    return [*rtl, *models, *bench]


def digest(command, files):
    hasher = hashlib.sha256("\0".join(command).encode())
    for path in files:
        hasher.update(path.read_bytes())
    return hasher.hexdigest()


# Build the bench in Verilator, unless the same sources and command built it last
def build_verilator(design, files, folder, jobs):
    objects = folder / "verilator"
    binary = objects / "sim"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(jobs),
               "--timescale", design["bench"].get("timescale") or "1ns/1ps",
               "--top-module", design["bench"]["top"], "--Mdir", str(objects), "-o", "sim",
               *map(str, files)]
    stamp = folder / "verilator.sha256"
    key = digest(command, files)
    if binary.is_file() and stamp.is_file() and stamp.read_text().strip() == key:
        print(f"bench sweep: {folder.name} Verilator bench is up to date, {binary}", flush=True)
        return [str(binary)]

    stamp.unlink(missing_ok=True)
    shutil.rmtree(objects, ignore_errors=True)
    objects.mkdir(parents=True)
    log = folder / "verilator_build.log"
    print(f"bench sweep: {folder.name} building the bench in Verilator, log {log}", flush=True)
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, cwd=PROJECT, stdout=out, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            raise SweepError(f"cannot start Verilator: {error}")
    if status != 0 or not binary.is_file():
        tail = log.read_text(errors="replace").splitlines()[-10:]
        raise SweepError(f"the Verilator build at {folder.name} failed (exit {status}):\n    " + "\n    ".join(tail))
    stamp.write_text(key + "\n")
    print(f"bench sweep: {folder.name} Verilator bench built in {time.monotonic() - start:.0f} s", flush=True)
    return [str(binary)]


# The four-state simulator builds and runs in one command, so its build is a file list
def build_four_state(files, folder):
    simulator = os.environ.get("SIM", "").strip()
    if not simulator:
        raise SweepError("SIM is not set to the four-state simulator's command")
    bench_list = folder / "bench.f"
    bench_list.write_text("".join(f"{path.resolve()}\n" for path in files))
    return [*shlex.split(simulator), "-f", str(bench_list)]


# Runs and verdicts

class Pool:
    def __init__(self):
        self.live = set()
        self.lock = threading.Lock()

    def stop_all(self):
        with self.lock:
            for pid in list(self.live):
                try:
                    os.killpg(pid, signal.SIGKILL)
                except ProcessLookupError:
                    pass


def judge(log, status, timeout):
    if status is None:
        return "time-out", f"ran past {timeout:g} s"
    if not log.is_file() or log.stat().st_size == 0:
        return "no log", "left no log"
    lines = log.read_text(errors="replace").splitlines()
    failures = [line for line in lines if FAILURE_LINE.match(line)]
    if any(line.startswith("BENCH FAIL ") for line in failures):
        return "fail", failures[0]
    if status < 0:
        return "crash", f"stopped by signal {signal.Signals(-status).name}, no BENCH FAIL"
    if status != 0:
        return "crash", f"exit {status}, no BENCH FAIL"
    bench_lines = [line for line in lines if BENCH_LINE.match(line)]
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        last = bench_lines[-1] if bench_lines else "no line of the bench"
        return "no result", f"no final BENCH PASS, last bench line: {last}"
    return "pass", ""


def run_one(pool, run, command, log, timeout):
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            process = subprocess.Popen(command, cwd=PROJECT, stdin=subprocess.DEVNULL, stdout=out,
                                       stderr=subprocess.STDOUT, start_new_session=True)
    except OSError as error:
        return run, "not run", f"cannot start: {error}", 0.0
    with pool.lock:
        pool.live.add(process.pid)

    # Stop the whole process group at the time-out, since a simulator may start children
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        status = None
    with pool.lock:
        pool.live.discard(process.pid)
    verdict, line = judge(log, status, timeout)
    return run, verdict, line, time.monotonic() - start


def summary(label, results, seconds):
    counts = {verdict: 0 for verdict in VERDICTS}
    for verdict, _line, _seconds in results.values():
        counts[verdict] += 1
    others = ", ".join(f"{counts[verdict]} {verdict}" for verdict in VERDICTS[2:])
    return (f"bench sweep: {label}: {len(results)} runs, {counts['pass']} pass, {counts['fail']} fail, "
            f"{others}, {seconds:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="Runs +test=random over many seeds")
    parser.add_argument("--seeds", help="seed range, for example 1-5000")
    parser.add_argument("--functions", default="8", help="functions per host, one or more of 8, 16 and 32")
    parser.add_argument("--simulator", default="verilator", help="verilator or four-state")
    parser.add_argument("--list", type=Path, help="file of 'seed functions simulator' lines, instead of --seeds")
    parser.add_argument("--design", type=Path, default=PROJECT / "design.json",
                        help="design description whose RTL and bench are swept, such as an ECO's patched copy")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds for one run")
    parser.add_argument("--build", type=Path, default=PROJECT / "build" / "bench_seeds", help="bench builds")
    parser.add_argument("--logs", type=Path, default=PROJECT / "build" / "bench_sweep", help="run logs")
    args = parser.parse_args()
    start = time.monotonic()

    # Collect the runs
    try:
        if args.list and args.seeds:
            raise SweepError("give either --seeds or --list")
        if args.list:
            runs = read_run_list(args.list)
        elif args.seeds:
            simulator = check_simulator(args.simulator)
            runs = [(simulator, functions, seed)
                    for functions in parse_sizes(args.functions) for seed in parse_seeds(args.seeds)]
        else:
            raise SweepError("give --seeds or --list")
        if args.jobs < 1 or args.timeout <= 0:
            raise SweepError("--jobs and --timeout must be positive")
        design = read_design(args.design)
    except SweepError as error:
        print(f"bench sweep: FAIL {error}")
        return 1

    period = design["clocks"][0]["period_ns"]
    groups = sorted({(simulator, functions) for simulator, functions, _seed in runs})
    print(f"bench sweep: {len(runs)} runs in {len(groups)} builds, {args.jobs} at a time, "
          f"+period_ns={period}, at most {args.timeout:g} s each", flush=True)
    print(f"bench sweep: design {args.design}, RTL from {Path(design['files'][0]).parent}, "
          f"bench from {Path(design['bench']['files'][0]).parent}", flush=True)

    # Clear the logs, so that only this sweep's logs are judged
    logs = args.logs.resolve()
    shutil.rmtree(logs, ignore_errors=True)
    logs.mkdir(parents=True)
    builds = args.build.resolve()

    # Build the bench once for each simulator and size
    commands = {}
    results = {}
    for simulator, functions in groups:
        folder = builds / f"f{functions}"
        folder.mkdir(parents=True, exist_ok=True)
        try:
            files = bench_files(design, copy_rtl(design, functions, folder))
            if simulator == "verilator":
                commands[simulator, functions] = build_verilator(design, files, folder, args.jobs)
            else:
                commands[simulator, functions] = build_four_state(files, folder)
        except SweepError as error:
            print(f"bench sweep: FAIL {simulator} at F={functions}: {error}", flush=True)
            for run in runs:
                if run[:2] == (simulator, functions):
                    results[run] = ("not run", "no bench build", 0.0)

    # Run every seed
    pool = Pool()
    pending = [run for run in runs if run not in results]
    step = max(1, len(pending) // 10)
    failing = 0
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as executor:
            futures = []
            for run in pending:
                simulator, functions, seed = run
                log = logs / f"{simulator}_f{functions}_seed{seed}.log"
                command = [*commands[simulator, functions], "+test=random", f"+seed={seed}", f"+period_ns={period}"]
                futures.append(executor.submit(run_one, pool, run, command, log, args.timeout))
            for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
                run, verdict, line, seconds = future.result()
                results[run] = (verdict, line, seconds)
                failing += verdict != "pass"
                if done % step == 0 or done == len(pending):
                    print(f"bench sweep: {done} of {len(pending)} runs done, {failing} not passing, "
                          f"{time.monotonic() - start:.0f} s", flush=True)
    except KeyboardInterrupt:
        pool.stop_all()
        raise

    # Account for every listed run
    for run in runs:
        results.setdefault(run, ("not run", "no result was recorded", 0.0))

    # Write the table and report the seeds that did not pass
    with open(logs / "results.csv", "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["simulator", "functions", "seed", "verdict", "seconds", "line"])
        for run in sorted(results):
            verdict, line, seconds = results[run]
            writer.writerow([*run, verdict, f"{seconds:.2f}", line])
    for run in sorted(results):
        verdict, line, _seconds = results[run]
        if verdict != "pass":
            simulator, functions, seed = run
            kind = "" if verdict == "fail" else f", {verdict}"
            print(f"bench sweep: FAIL seed {seed} F={functions} {simulator}{kind}: {line}")

    seconds = time.monotonic() - start
    if len(groups) > 1:
        for simulator, functions in groups:
            group = {run: result for run, result in results.items() if run[:2] == (simulator, functions)}
            print(summary(f"{simulator} F={functions}", group, seconds))
    passed = all(verdict == "pass" for verdict, _line, _seconds in results.values())
    print(summary("all", results, seconds) + (", PASS" if passed else ", FAIL"))
    print(f"bench sweep: logs and results.csv in {logs}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

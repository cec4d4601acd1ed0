#!/usr/bin/env python3
# Worst paths by clock, mode and corner

import argparse
import re
import sys
from pathlib import Path

from layout_session import (SessionError, add_session_options, checkout_commit, run_label, run_script,
                            session_folder)

CORNERS = ("SS", "FF")
MODES = {"func": ("clk_core", "clk_pcie", "clk_reg"), "shift": ("scan_clk",)}
SIDES = {"max": "setup", "min": "hold"}
SRAM_CELL = "fakeram7_64x256"

# Thresholds that name what limits a path
SKEW_PS = 20.0
WIRE_SHARE = 0.25
WIRE_PS = 20.0
DEEP_STAGES = 12

SESSION_LINE = re.compile(r"^paths: (mode|database|parasitics|clock|path|end|done|error)\b ?(.*)$")
CLOCK_LINE = re.compile(r"^(\w+) side (max|min) count (\d+)$")
PATH_LINE = re.compile(r"^(\w+) (max|min) (\d+) slack (-?[0-9.]+)$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
CHECK_ROWS = ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
              "output external delay", "time borrowed from endpoint", "max_delay", "min_delay")


class PathError(Exception):
    pass


# Split one report line into its numbers, edge and description
def report_row(line):
    tokens = line.split()
    numbers = []
    while tokens and NUMBER.match(tokens[0]):
        numbers.append(float(tokens.pop(0)))
    edge = tokens.pop(0) if tokens and tokens[0] in ("^", "v") else ""
    return {"numbers": numbers, "edge": edge, "text": " ".join(tokens), "line": line.rstrip()}


def pin_name(row):
    return row["text"].split(" (")[0]


# Read one path of report_checks and find what limits it
def summarize(label, lines, side):
    text = "\n".join(lines)
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    if not start or not end:
        raise PathError(f"{label}: no startpoint or endpoint in the report")
    start, end = start.group(1), end.group(1)
    rows = [report_row(line) for line in lines if line.strip() and report_row(line)["numbers"]]
    arrival = next((i for i, r in enumerate(rows) if r["text"] == "data arrival time"), None)
    slack = next((r for r in rows if r["text"].startswith("slack (")), None)
    if arrival is None or slack is None:
        raise PathError(f"{label}: no data arrival or slack line in the report")
    launch, capture = rows[:arrival], rows[arrival + 1:]

    # Split the launch side into its clock path and its data path
    from_port = any(r["text"] == "input external delay" for r in launch)
    if from_port:
        first = next(i for i, r in enumerate(launch) if r["text"] == "input external delay")
    else:
        first = next((i for i, r in enumerate(launch)
                      if len(r["numbers"]) == 5 and pin_name(r).startswith(start + "/")), None)
        if first is None:
            raise PathError(f"{label}: the startpoint {start} has no output in the report")
    launch_latency = launch[first - 1]["numbers"][-1]
    external = launch[first]["numbers"][0] if from_port else 0.0
    data = [r for r in launch[first:] if r["text"] not in ("input external delay",)]
    data_arrival = rows[arrival]["numbers"][-1]

    # Find the capture clock pin and the check lines after it
    # A max or min delay that ignores clock latency has no capture clock.
    bounded = bool(capture) and capture[0]["text"] in ("max_delay", "min_delay")
    edge_time = capture[0]["numbers"][-1] if capture and capture[0]["text"].startswith("clock ") else None
    checks_at = next((i for i, r in enumerate(capture) if r["text"] in CHECK_ROWS), None)
    if (edge_time is None and not bounded) or checks_at is None:
        raise PathError(f"{label}: no capture clock or check lines in the report")
    clock_rows = [r for r in capture[:checks_at] if r["edge"]]
    capture_latency = (clock_rows[-1]["numbers"][-1] - edge_time) if clock_rows and not bounded else 0.0
    check_rows = [r for r in capture[checks_at:] if r["text"] in CHECK_ROWS]

    # Measure the data path
    cells = [r for r in data if len(r["numbers"]) == 5 and not r["text"].endswith("(in)")]
    wires = [r for r in data if len(r["numbers"]) == 3]
    longest_wire = max(wires, key=lambda r: r["numbers"][1], default=None)
    wire_delay = longest_wire["numbers"][1] if longest_wire else 0.0
    data_delay = data_arrival - launch_latency - external
    srams = sorted({pin_name(r) for r in data if f"({SRAM_CELL})" in r["text"]})
    skew = capture_latency - launch_latency
    penalty = -skew if side == "max" else skew

    limits = []
    if bounded:
        limits.append(f"a crossing's {capture[0]['text'].replace('_', ' ')} of {capture[0]['numbers'][0]:.0f} ps")
    to_port = any(r["text"] == "output external delay" for r in check_rows)
    at_port = from_port or to_port
    if penalty >= SKEW_PS and not at_port:
        limits.append(f"clock skew ({penalty:.1f} ps against the path)")
    if longest_wire and wire_delay >= WIRE_PS and wire_delay >= WIRE_SHARE * data_delay:
        limits.append(f"a long wire ({wire_delay:.1f} ps into {pin_name(longest_wire)})")
    if len(cells) >= DEEP_STAGES:
        limits.append(f"a deep cone ({len(cells)} cells)")
    if srams:
        limits.append("an SRAM pin (" + ", ".join(srams) + ")")
    if at_port:
        limits.append("a port budget, counted from the reference pin's clock")
    if not limits:
        limits.append("cell delays alone" if side == "max" else "a short data path")

    # Quote the launch pin, the three slowest steps, the end, the capture pin and the checks
    slowest = sorted(sorted(range(len(data)), key=lambda i: -data[i]["numbers"][-2])[:3])
    quoted = [launch[first - 1]] + [data[i] for i in slowest if i != len(data) - 1] + [data[-1]]
    quoted += clock_rows[-1:] + check_rows + [slack]
    excerpt = [line for line in lines if line.startswith(("Startpoint:", "Endpoint:"))]
    excerpt += [row["line"] for row in quoted]
    return {
        "start": start,
        "end": end,
        "slack": slack["numbers"][0],
        "launch": launch_latency,
        "capture": capture_latency,
        "skew": skew,
        "cells": len(cells),
        "data": data_delay,
        "wire": wire_delay,
        "limits": limits,
        "excerpt": excerpt,
        "from_port": from_port,
        "external": external,
        "to_port": to_port,
    }


# Run the path script for one mode at one corner
def run_session(args, mode, corner, work):
    log = work / f"paths_{mode}_{corner}.log"
    print(f"worst paths: {mode} mode at {corner}, log {log}", flush=True)
    try:
        text, returncode = run_script(Path(__file__).with_name("worst_paths.tcl"), {
            "PLATFORM_DIR": args.platform,
            "PATHS_CORNER": corner,
            "PATHS_MODE": mode,
            "PATHS_DB": str(Path(args.db).resolve()),
            "PATHS_SDC": str(Path(args.sdc if mode == "func" else args.shift_sdc).resolve()),
            "PATHS_SPEF": str(Path(args.spef).resolve()),
            "PATHS_COUNT": str(args.count),
        }, log, args.timeout)
    except SessionError as error:
        raise PathError(f"{mode} {corner}: {error}")
    return parse(text, mode, corner, returncode)


def parse(text, mode, corner, returncode):
    label = f"{mode} {corner}"
    found = {}
    counts = {}
    block = None
    done = False
    for line in text.splitlines():
        match = SESSION_LINE.match(line)
        if block is not None and not (match and match.group(1) == "end"):
            block["lines"].append(line)
            continue
        if not match:
            continue
        kind, rest = match.groups()
        if kind == "error":
            raise PathError(f"{label}: {rest}")
        if kind == "clock":
            clock_match = CLOCK_LINE.match(rest)
            if not clock_match:
                raise PathError(f"{label}: unparsed line: {line}")
            clock, side, count = clock_match.groups()
            counts[(clock, side)] = int(count)
        elif kind == "path":
            path_match = PATH_LINE.match(rest)
            if not path_match:
                raise PathError(f"{label}: unparsed line: {line}")
            clock, side, rank, slack = path_match.groups()
            block = {"clock": clock, "side": side, "slack": float(slack), "lines": []}
        elif kind == "end":
            if block is None:
                raise PathError(f"{label}: an end line without a path")
            found.setdefault((block["clock"], block["side"]), []).append(block)
            block = None
        elif kind == "done":
            done = True
    if returncode != 0 or not done:
        raise PathError(f"{label}: the script stopped (exit {returncode}) before its last line")
    for clock in MODES[mode]:
        for side in SIDES:
            if not counts.get((clock, side)):
                raise PathError(f"{label}: no {SIDES[side]} paths into {clock}")
            if len(found.get((clock, side), [])) != counts[(clock, side)]:
                raise PathError(f"{label}: {clock} {SIDES[side]} lists {counts[(clock, side)]} paths "
                                f"but reports {len(found.get((clock, side), []))}")
    return found


def write_report(results, run_line, count):
    lines = ["Worst paths", "===========", "", run_line, "",
             f"For each clock, mode and corner, the {count} worst setup and {count} worst hold paths, one per",
             "endpoint, timed with the routed parasitics, the constraints of the mode and their OCV",
             "derates, and clocks propagated. Paths are sorted by the clock that captures them, so a",
             "crossing bounded by a max delay is listed under the clock at its end. Times are in ps.",
             "Each excerpt keeps the launch clock pin, the three slowest steps, the endpoint, the capture",
             "clock pin, the check lines and the slack.", ""]
    for mode, clocks in MODES.items():
        for corner in CORNERS:
            title = f"{mode} mode at {corner}"
            lines += [title, "-" * len(title), ""]
            for clock in clocks:
                for side, check in SIDES.items():
                    subtitle = f"{clock} {check}"
                    lines += [subtitle, "~" * len(subtitle), ""]
                    for rank, path in enumerate(results[(mode, corner)][(clock, side)], 1):
                        launch = "Reference clock" if path["from_port"] else "Launch clock"
                        capture = "reference clock" if path["to_port"] else "capture clock"
                        cells = f"{path['cells']} cell" + ("" if path["cells"] == 1 else "s")
                        lines += [
                            f"{rank}. Slack {path['slack']:.1f} ps, from ``{path['start']}`` to ``{path['end']}``.",
                            f"   {launch} {path['launch']:.1f}, {capture} {path['capture']:.1f} "
                            f"(skew {path['skew']:+.1f}), "
                            + (f"input delay {path['external']:.1f}, " if path["from_port"] else "")
                            + f"data path {path['data']:.1f} through {cells},",
                            f"   longest wire {path['wire']:.1f}. Limited by " + ", ".join(path["limits"]) + ".",
                            "",
                            "   ::",
                            "",
                        ]
                        lines += ["     " + excerpt for excerpt in path["excerpt"]]
                        lines += [""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="worst setup and hold paths by clock, mode and corner")
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--spef", required=True, help="parasitics of the routed layout")
    parser.add_argument("--count", type=int, default=3, help="paths per clock and check")
    parser.add_argument("--out", required=True, help="report to write")
    add_session_options(parser)
    args = parser.parse_args()

    out = Path(args.out)
    work = session_folder(args)
    try:
        for path in (args.db, args.spef, args.sdc, args.shift_sdc):
            if not Path(path).is_file():
                raise PathError(f"missing input {path}")
        work.mkdir(parents=True, exist_ok=True)
        results = {}
        for mode in MODES:
            for corner in CORNERS:
                found = run_session(args, mode, corner, work)
                results[(mode, corner)] = {
                    key: [summarize(f"{mode} {corner} {key[0]} {SIDES[key[1]]} path {rank}", block["lines"],
                                    key[1])
                          for rank, block in enumerate(blocks, 1)]
                    for key, blocks in found.items()
                }
                for key, paths in results[(mode, corner)].items():
                    for path, block in zip(paths, found[key]):
                        if abs(path["slack"] - block["slack"]) > 0.15:
                            raise PathError(f"{mode} {corner}: the report of {path['end']} gives slack "
                                            f"{path['slack']} where the search gave {block['slack']}")
                    worst = paths[0]
                    print(f"worst paths: {mode} {corner} {key[0]} {SIDES[key[1]]} {worst['slack']:.1f} ps "
                          f"to {worst['end']}", flush=True)
        run_line = f"Layout of {run_label(args.run, args.layout_commit)}, reported by commit {checkout_commit()}."
        lines = write_report(results, run_line, args.count)
    except PathError as error:
        print(f"worst paths: FAIL {error}")
        return 1

    out.write_text("\n".join(lines) + "\n")
    print(f"worst paths: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

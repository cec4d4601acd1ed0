#!/usr/bin/env python3
# Failing setup paths of an ECO layout, tabled by endpoint group

import argparse
import csv
import re
import sys
from collections import OrderedDict
from pathlib import Path

SESSION = re.compile(r"^eco paths: (database|parasitics|failing endpoints|path|through|end|done|error)\b ?(.*)$")
PATH_LINE = re.compile(r"^(\S+) slack (-?[0-9.]+)$")
# fanout, delay, time, edge, pin, master for a driver; delay, time, edge, pin, master for a load
DRIVER = re.compile(r"^\s*(\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
LOAD = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
KINDS = ("patch", "isolation", "repair", "delay cell", "shift hold", "scan hold", "start")


class PathError(Exception):
    pass


def kind_of(instance, master, prefix):
    if not instance.startswith(prefix):
        return "start"
    rest = instance[len(prefix):]
    if rest.startswith("isolation_"):
        return "isolation"
    if rest.startswith("shift_hold_"):
        return "shift hold"
    if rest.startswith("scan_hold_"):
        return "scan hold"
    if rest.startswith("repair_"):
        return "delay cell" if master.startswith("HB") else "repair"
    return "patch"


def group_of(endpoint):
    name = endpoint.rsplit("/", 1)[0]
    name = re.sub(r"\[\d+\]", "[]", name.replace("\\", ""))
    name = re.sub(r"^u_host\d\.", "u_hostN.", name)
    name = re.sub(r"^u_bank\d\.", "u_bankN.", name)
    return name.replace("$_DFFE_PP_", "").replace("$_DFF_P_", "")


# Read the session's log into paths, each a list of pin lines
def read_log(path, through=False):
    paths = []
    current = None
    failing = None
    done = False
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        match = SESSION.match(line)
        if match:
            kind, rest = match.groups()
            if kind == "error":
                raise PathError(f"the session stopped: {rest}")
            if kind == "failing endpoints":
                failing = int(rest)
            elif kind == "path":
                found = PATH_LINE.match(rest)
                if not found or current is not None:
                    raise PathError(f"{path}:{number}: cannot read '{line}'")
                current = {"endpoint": found.group(1), "slack": float(found.group(2)), "lines": []}
            elif kind == "through":
                words = rest.split()
                if len(words) != 2 or current is not None:
                    raise PathError(f"{path}:{number}: cannot read '{line}'")
                current = {"endpoint": words[1], "through": tuple(words), "slack": 0.0, "lines": []}
            elif kind == "end":
                if current is None:
                    raise PathError(f"{path}:{number}: an end without a path")
                paths.append(current)
                current = None
            elif kind == "done":
                done = True
            continue
        if current is not None:
            current["lines"].append(line)
    if not done:
        raise PathError(f"{path} does not end with the session's done line")
    if through:
        return paths
    if failing is None or failing != len(paths):
        raise PathError(f"{path} names {failing} failing endpoints and holds {len(paths)} paths")
    return paths


# Split one path's report into its data path stages
def stages(path):
    lines = path["lines"]
    try:
        arrival = next(index for index, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    except StopIteration:
        if "through" in path:
            arrival = len(lines)
        else:
            raise PathError(f"path to {path['endpoint']} has no data arrival line")
    start = None
    for index, line in enumerate(lines[:arrival]):
        if LOAD.match(line) and ("/CLK (" in line or "/CLK " in line):
            start = index
    if start is None:
        raise PathError(f"path to {path['endpoint']} has no launching clock pin")
    launch = LOAD.match(lines[start])
    path["launch"] = launch.group(3)
    launch_time = float(launch.group(2))
    rows = []
    for line in lines[start + 1:arrival]:
        driver = DRIVER.match(line)
        load = LOAD.match(line)
        if driver:
            rows.append(("cell", float(driver.group(2)), driver.group(4), driver.group(5),
                         float(driver.group(3)) - launch_time))
        elif load:
            rows.append(("wire", float(load.group(1)), load.group(3), load.group(4), float(load.group(2)) - launch_time))
        elif line.strip():
            raise PathError(f"path to {path['endpoint']}: cannot read '{line.strip()}'")
    if not rows or rows[0][0] != "cell":
        raise PathError(f"path to {path['endpoint']} does not start with a register's output")
    return rows


def read_places(path):
    places = {}
    with open(path, newline="") as source:
        for row in csv.DictReader(source, delimiter="\t"):
            moved = abs(float(row["wanted_x"]) - float(row["placed_x"])) + abs(float(row["wanted_y"]) - float(row["placed_y"]))
            places[row["instance"].replace("\\", "")] = moved
    return places


def main():
    parser = argparse.ArgumentParser(description="tables the worst failing setup path of each endpoint group")
    parser.add_argument("log", type=Path, help="log of scripts/eco_paths.tcl")
    parser.add_argument("--places", type=Path, help="wanted and legalized places of the new cells")
    parser.add_argument("--prefix", default="eco1_", help="name prefix of the ECO's cells")
    parser.add_argument("--through-list", type=Path,
                        help="write each worst path's launching pin and the last start cell's output before its first new cell")
    parser.add_argument("--through-start", type=Path,
                        help="log of scripts/eco_paths.tcl with PATHS_THROUGH on the start layout, for a column of both delays")
    args = parser.parse_args()
    try:
        paths = read_log(args.log)
        places = read_places(args.places) if args.places else None
        groups = OrderedDict()
        for path in paths:
            groups.setdefault(group_of(path["endpoint"]), []).append(path)
        rows = []
        through_pairs = []
        start_delays = {}
        if args.through_start:
            for through in read_log(args.through_start, through=True):
                launch, pin = through["through"]
                times = [time for _kind, _delay, name, _master, time in stages(through) if name == pin]
                if not times:
                    raise PathError(f"{args.through_start}: the path from {launch} does not pass {pin}")
                start_delays[launch, pin] = times[0]
        for name, members in groups.items():
            worst = min(members, key=lambda path: path["slack"])
            stage_rows = stages(worst)
            cell = sum(delay for kind, delay, _pin, _master, _time in stage_rows if kind == "cell")
            wire = sum(delay for kind, delay, _pin, _master, _time in stage_rows if kind == "wire")
            by_kind = {kind: [0, 0.0] for kind in KINDS}
            moved = []
            for kind, delay, pin, master, _time in stage_rows:
                if kind != "cell":
                    continue
                instance = pin.rsplit("/", 1)[0].replace("\\", "")
                cell_kind = kind_of(instance, master, args.prefix)
                by_kind[cell_kind][0] += 1
                by_kind[cell_kind][1] += delay
                if places is not None and cell_kind != "start" and instance in places:
                    moved.append(places[instance])
            # The start cells' part: up to the last start cell's output before the first new cell
            before = None
            for kind, delay, pin, master, time in stage_rows:
                instance = pin.rsplit("/", 1)[0].replace("\\", "")
                if kind == "cell" and kind_of(instance, master, args.prefix) != "start":
                    break
                if kind == "cell":
                    before = (pin, time)
            through_pairs.append((worst["launch"], before[0]))
            if args.through_start:
                if (worst["launch"], before[0]) not in start_delays:
                    raise PathError(f"{args.through_start} has no delay from {worst['launch']} to {before[0]}")
                start_part = f"{before[1]:.1f} / {start_delays[worst['launch'], before[0]]:.1f}"
            else:
                start_part = f"{before[1]:.1f}"
            levels = sum(1 for kind, *_rest in stage_rows if kind == "cell") - 1
            rows.append([name, str(len(members)), f"{worst['slack']:.1f}", str(levels), f"{cell:.1f}", f"{wire:.1f}",
                         f"{by_kind['start'][0]} / {by_kind['start'][1]:.1f}",
                         f"{by_kind['patch'][0]} / {by_kind['patch'][1]:.1f}",
                         f"{by_kind['repair'][0]} / {by_kind['repair'][1]:.1f}",
                         f"{by_kind['isolation'][0]} / {by_kind['isolation'][1]:.1f}",
                         f"{by_kind['delay cell'][0] + by_kind['shift hold'][0] + by_kind['scan hold'][0]} / "
                         f"{by_kind['delay cell'][1] + by_kind['shift hold'][1] + by_kind['scan hold'][1]:.1f}",
                         "-" if places is None or not moved else f"{max(moved):.1f}", start_part])
    except (PathError, OSError, ValueError, KeyError) as error:
        print(f"eco paths: FAIL {error}")
        return 1
    if args.through_list:
        args.through_list.write_text("".join(f"{launch} {through}\n" for launch, through in through_pairs))
    header = ["endpoint group", "ends", "worst (ps)", "levels", "cell (ps)", "wire (ps)", "start cells",
              "patch cells", "repair buffers", "isolation", "delay cells", "max moved (um)",
              "to first new cell (ps)" + (", ECO / start" if args.through_start else "")]
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print(f"eco paths: {len(paths)} failing endpoints in {len(rows)} groups; cells as count / delay in ps on the worst path")
    return 0


if __name__ == "__main__":
    sys.exit(main())

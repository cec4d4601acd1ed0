#!/usr/bin/env python3
"""Flow against sign-off timing, worst slack per path group

Times the routed database of the flow in func mode at SS and at FF, one
corner a session, twice: with the flow's own SPEF and with the sign-off's
SPEF of the same corner. Each session prints the worst setup and hold slack
of every path group (scripts/timing_groups.tcl). The table sets these
beside the worst slack of each group in the sign-off's own path reports
(timing/func/CORNER/setup.rpt and hold.rpt), so that a difference between
the flow and the sign-off splits into the extraction's part (flow's SPEF
against the sign-off's, same timer and constraints) and the rest.
"""

import argparse
import json
import os
import re
import subprocess
import sys

CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")
# The sign-off's figure of each check, by corner
SIGNOFF_FIGURES = {("setup", "SS"): "setup_slack_func_SS_ns", ("hold", "SS"): "hold_slack_func_SS_ns",
                   ("setup", "FF"): "setup_slack_func_FF_ns", ("hold", "FF"): "hold_slack_func_FF_ns"}
# The worst slack read from the sign-off's path reports must match its own
# figure of the check within this, or the reports were not read right
MATCH_PS = 0.1
# A difference over this is one to trace
TRACE_PS = 5.0
PATH_GROUP = re.compile(r"^Path Group: (.+)$")
PATH_SLACK = re.compile(r"^\s*(-?[0-9]+\.[0-9]+)\s+slack \((?:MET|VIOLATED)\)\s*$")
LINE = re.compile(r"^groups: (?:(setup|hold) (\S+) (-?[0-9]+\.[0-9]+)|worst (setup|hold) (-?[0-9]+\.[0-9]+)"
                  r"|corner .*|done|error (.*))$")


def fail(message):
    print(f"timing correlation: FAIL {message}")
    sys.exit(1)


def run_session(args, corner, database, spef, log):
    """Run one corner's session and return its group and worst slacks"""
    env = dict(os.environ, PLATFORM_DIR=args.platform, GROUP_CORNER=corner, GROUP_DB=database, GROUP_SPEF=spef,
               GROUP_SDC=args.sdc, GROUP_READ_LAYOUT=args.read_layout)
    command = args.pnr.split() + [args.script]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the {corner} session on {spef} ran past {args.timeout} s (log {log})")
    except OSError as error:
        fail(f"cannot start the {corner} session: {error}")
    groups = {}
    worst = {}
    done = False
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith("groups:"):
                continue
            match = LINE.match(line)
            if not match:
                fail(f"cannot read '{line}' in {log}")
            if match.group(6) is not None:
                fail(f"the {corner} session stopped: {match.group(6)} (log {log})")
            if match.group(1):
                key = (match.group(1), match.group(2))
                if key in groups:
                    fail(f"{log} gives the {key[0]} group {key[1]} twice")
                groups[key] = float(match.group(3))
            elif match.group(4):
                worst[match.group(4)] = float(match.group(5))
            elif line == "groups: done":
                done = True
    if result.returncode != 0:
        fail(f"the {corner} session exited with {result.returncode} (log {log})")
    if not done:
        fail(f"the {corner} session on {spef} did not end (log {log})")
    for check in CHECKS:
        if check not in worst:
            fail(f"the {corner} session gives no worst {check} slack (log {log})")
        if not any(kind == check for kind, _ in groups):
            fail(f"the {corner} session gives no {check} group (log {log})")
    return groups, worst


def read_signoff_report(path):
    """Worst slack in ps of each path group in one of the sign-off's path reports"""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing sign-off report {path}")
    groups = {}
    group = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            match = PATH_GROUP.match(line)
            if match:
                if group is not None:
                    fail(f"{path}:{number}: a path of group {group} has no slack line")
                group = match.group(1).replace(" ", "_")
                continue
            if "slack (" in line:
                match = PATH_SLACK.match(line)
                if not match:
                    fail(f"{path}:{number}: cannot read the slack line '{line.strip()}'")
                if group is None:
                    fail(f"{path}:{number}: a slack line with no path group")
                slack = float(match.group(1)) * 1000.0
                groups[group] = min(slack, groups.get(group, slack))
                group = None
    if group is not None:
        fail(f"{path}: the last path of group {group} has no slack line")
    if not groups:
        fail(f"{path} holds no path")
    return groups


def read_signoff(path):
    if not os.path.isfile(path):
        fail(f"missing sign-off report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} holds no figures")
    found = {}
    for key, name in SIGNOFF_FIGURES.items():
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            fail(f"{path} has no figure {name}")
        found[key] = value * 1000.0
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--database", required=True, help="routed database of the flow")
    parser.add_argument("--flow-spef", required=True, help="the flow's SPEF of that database")
    parser.add_argument("--signoff-dir", required=True, help="the sign-off run's folder")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--pnr", required=True, help="the layout tool's command for a script")
    parser.add_argument("--script", default="scripts/timing_groups.tcl")
    parser.add_argument("--read-layout", default="scripts/read_layout.tcl")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="", help="name of the run, for the table's title")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in (args.database, args.flow_spef, args.sdc, args.script, args.read_layout):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing input {path}")
    signoff = read_signoff(os.path.join(args.signoff_dir, "report.json"))
    os.makedirs(args.work, exist_ok=True)

    rows = []
    notes = []
    for corner in CORNERS:
        signoff_spef = os.path.join(args.signoff_dir, "parasitics", f"{corner}.spef")
        if not os.path.isfile(signoff_spef) or os.path.getsize(signoff_spef) == 0:
            fail(f"missing input {signoff_spef}")
        print(f"timing correlation: {corner}, flow's SPEF", flush=True)
        flow_groups, flow_worst = run_session(args, corner, args.database, args.flow_spef,
                                              os.path.join(args.work, f"groups_flow_{corner}.log"))
        print(f"timing correlation: {corner}, sign-off's SPEF", flush=True)
        own_groups, own_worst = run_session(args, corner, args.database, signoff_spef,
                                            os.path.join(args.work, f"groups_signoff_{corner}.log"))
        if set(flow_groups) != set(own_groups):
            fail(f"the path groups at {corner} differ between the two extractions: "
                 f"{sorted(set(flow_groups) ^ set(own_groups))}")
        for check in CHECKS:
            figure = signoff[(check, corner)]
            report = read_signoff_report(os.path.join(args.signoff_dir, "timing", "func", corner, f"{check}.rpt"))
            if abs(min(report.values()) - figure) > MATCH_PS + 0.05:
                fail(f"the worst {check} slack at {corner} in the sign-off's path report is "
                     f"{min(report.values()):.2f} ps, its figure {figure:.2f} ps")
            unknown = sorted(set(report) - {group for kind, group in flow_groups if kind == check})
            if unknown:
                fail(f"the sign-off's {check} report at {corner} has groups that the own sessions lack: {unknown}")
            for kind, group in sorted(flow_groups, key=lambda key: key[1]):
                if kind != check:
                    continue
                flow = flow_groups[(kind, group)]
                own = own_groups[(kind, group)]
                signed = report.get(group)
                rows.append((group, check, corner, flow, own, signed))
                if signed is None:
                    notes.append(f"{group} {check} at {corner}: no path of the group in the sign-off's report")
                elif abs(flow - signed) > TRACE_PS:
                    notes.append(f"{group} {check} at {corner}: the flow reads {flow - signed:+.2f} ps against the "
                                 f"sign-off, {flow - own:+.2f} ps of it from the extraction and "
                                 f"{own - signed:+.2f} ps from the rest")
            rows.append(("worst", check, corner, flow_worst[check], own_worst[check], figure))

    title = "Flow against sign-off timing, func mode" + (f", run {args.run}" if args.run else "")
    lines = [title, "=" * len(title), "",
             "Written by scripts/timing_correlation.py. Worst slack of each path group in ps. Flow: the",
             "routed database with the flow's SPEF; own on SO SPEF: the same with the sign-off's SPEF",
             "of the corner, each corner in a session of its own with the func constraints; sign-off:",
             "the sign-off's path reports, and in the rows 'worst' its own figures.",
             ""]
    widths = (12, 6, 6, 9, 15, 9, 10)
    header = ("Path group", "Check", "Corner", "Flow", "Own on SO SPEF", "Sign-off", "Flow - SO")
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for group, check, corner, flow, own, signed in rows:
        cells = (group, check, corner, f"{flow:+.2f}", f"{own:+.2f}",
                 "none" if signed is None else f"{signed:+.2f}",
                 "" if signed is None else f"{flow - signed:+.2f}")
        lines.append("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    lines += [rule, ""]
    if notes:
        lines += [f"Differences over {TRACE_PS:.0f} ps and groups missing from a report:", ""]
        lines += [f"* {note}" for note in notes] + [""]
    else:
        lines += [f"No difference over {TRACE_PS:.0f} ps.", ""]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    print(f"timing correlation: wrote {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Flow against sign-off timing, worst slack per path group

Times the routed database of the flow in func mode at SS and at FF, one
corner a session, twice: with the flow's own SPEF and with the sign-off's
SPEF of the same corner. Each session prints the worst setup and hold slack
of every path group (scripts/timing_groups.tcl). The table sets the two
side by side, and checks the own worst slack on the sign-off's extraction
against the sign-off's own figure of the same check, so that a difference
between the flow and the sign-off splits into the extraction's part and the
rest.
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
# The own worst slack on the sign-off's extraction must match the sign-off's
# own figure within this, or the own session does not time what it timed
MATCH_PS = 1.0
# A difference over this is one to trace
TRACE_PS = 5.0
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
            if abs(own_worst[check] - figure) > MATCH_PS:
                fail(f"the own worst {check} slack at {corner} on the sign-off's SPEF is {own_worst[check]:.2f} ps, "
                     f"the sign-off's figure {figure:.2f} ps: the sessions do not time the same thing")
            for kind, group in sorted(flow_groups, key=lambda key: (key[0] != check, key[1])):
                if kind != check:
                    continue
                flow = flow_groups[(kind, group)]
                own = own_groups[(kind, group)]
                difference = flow - own
                rows.append((group, check, corner, flow, own, difference))
                if abs(difference) > TRACE_PS:
                    notes.append(f"{group} {check} at {corner}: the flow reads {difference:+.2f} ps against "
                                 f"the sign-off's extraction")
            rows.append(("worst, sign-off's own figure", check, corner, flow_worst[check], figure,
                         flow_worst[check] - figure))

    title = "Flow against sign-off timing, func mode" + (f", run {args.run}" if args.run else "")
    lines = [title, "=" * len(title), "",
             "Written by scripts/timing_correlation.py. Slacks in ps. The flow column times the routed",
             "database with the flow's SPEF, the sign-off column with the sign-off's SPEF of the corner,",
             "each corner in a session of its own; the last row of each check is the sign-off's own figure.",
             ""]
    widths = (30, 6, 6, 10, 10, 10)
    header = ("Path group", "Check", "Corner", "Flow", "Sign-off", "Flow - SO")
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for group, check, corner, flow, own, difference in rows:
        cells = (group, check, corner, f"{flow:+.2f}", f"{own:+.2f}", f"{difference:+.2f}")
        lines.append("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    lines += [rule, ""]
    if notes:
        lines += [f"Differences over {TRACE_PS:.0f} ps:", ""] + [f"* {note}" for note in notes] + [""]
    else:
        lines += [f"No difference over {TRACE_PS:.0f} ps.", ""]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    print(f"timing correlation: wrote {args.out}")


if __name__ == "__main__":
    main()

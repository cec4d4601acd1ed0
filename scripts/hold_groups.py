#!/usr/bin/env python3
"""Hold buffers by endpoint group"""

import argparse
import collections
import csv
import os
import statistics
import sys

COLUMNS = ["endpoint", "kind", "start", "launch_region", "capture_region", "slack_ps", "check_ps", "crpr_ps",
           "launch_nominal_ps", "capture_nominal_ps", "buffers", "buffer_delay_ps", "launch_x_um", "launch_y_um",
           "capture_x_um", "capture_y_um", "wire_um", "start_arrival_ps"]


def fail(message):
    print(f"hold groups: FAIL {message}")
    sys.exit(1)


def read_rows(folder):
    path = os.path.join(folder, "endpoints.csv")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} has no column {missing[0]}")
        return {row["endpoint"]: row for row in reader}


def mean(values):
    values = [float(value) for value in values if value != ""]
    return f"{statistics.mean(values):.1f}" if values else ""


def main():
    parser = argparse.ArgumentParser(description="Hold buffers and their paths by endpoint kind and region pair")
    parser.add_argument("--fast", required=True, help="endpoint run at FF")
    parser.add_argument("--slow", required=True, help="endpoint run at SS on the same buffers")
    parser.add_argument("--expected", type=int, required=True, help="count of buffers listed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    fast = read_rows(args.fast)
    slow = read_rows(args.slow)
    if set(fast) != set(slow):
        fail("the FF and SS runs time different endpoints")
    groups = collections.defaultdict(list)
    for row in fast.values():
        groups[(row["kind"], row["launch_region"], row["capture_region"])].append(row)
    total = sum(int(row["buffers"]) for row in fast.values())
    print(f"hold groups: {len(fast)} endpoints in {len(groups)} groups own {total} buffers")
    if total != args.expected:
        fail(f"{total} buffers against the expected {args.expected}")

    # One row a group, most buffers first
    header = ["Endpoint", "Launch", "Capture", "Endpoints", "Buffers", "Launch clock", "Capture clock",
              "Data start", "Check", "CRPR", "Slack", "Without buffers", "Least without", "Distance",
              "Path wire", "SS slack"]
    rows = []
    for (kind, launch, capture), members in sorted(groups.items(), key=lambda item: -sum(int(row["buffers"]) for row in item[1])):
        without = [float(row["slack_ps"]) - float(row["buffer_delay_ps"]) for row in members]
        distance = [abs(float(row["launch_x_um"]) - float(row["capture_x_um"]))
                    + abs(float(row["launch_y_um"]) - float(row["capture_y_um"])) for row in members]
        rows.append([kind, launch, capture, str(len(members)), str(sum(int(row["buffers"]) for row in members)),
                     mean(row["launch_nominal_ps"] for row in members), mean(row["capture_nominal_ps"] for row in members),
                     mean(row["start_arrival_ps"] for row in members), mean(row["check_ps"] for row in members),
                     mean(row["crpr_ps"] for row in members), mean(row["slack_ps"] for row in members),
                     f"{statistics.mean(without):.1f}", f"{min(without):.1f}", f"{statistics.mean(distance):.1f}",
                     mean(row["wire_um"] for row in members), mean(slow[row["endpoint"]]["slack_ps"] for row in members)])
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(args.out, "w") as handle:
        handle.write("Hold buffers by endpoint group, times in ps at FF, distance and wire in um\n\n")
        handle.write("\n".join(lines) + "\n")
    for row in rows:
        print(f"hold groups: {row[0]}, {row[1]} to {row[2]}: {row[4]} buffers on {row[3]} endpoints, "
              f"{row[11]} ps without them")
    print(f"hold groups: PASS table written to {args.out}")


if __name__ == "__main__":
    main()

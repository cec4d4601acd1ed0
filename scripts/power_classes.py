#!/usr/bin/env python3
"""Power by instance class"""

import argparse
import json
import os
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Rules in order, the first match wins: (class, instance pattern, cell pattern)
RULES = [
    ("spare cells", r"^spare_", None),
    ("SRAM macros", None, r"^fakeram"),
    ("taps and fill", None, r"^(TAP|FILLER|DECAP)"),
    ("clock network", r"^(clkbuf|clknet|clock_)", None),
    ("clock network", r"^u_clocks\.u_[a-z0-9]+_(gate|mux)\.", None),
    ("clock network", r"_clock_buffer$", None),
    ("clock network", r"^scan_clk_port_buffer$", None),
    ("clock network", None, r"^ICG"),
    ("registers", r"^scan_lockup_", None),
    ("registers", None, r"^(DFF|SDF|DHL|DLL)"),
    ("func hold buffers", r"^hold[0-9]+$", None),
    ("shift hold buffers", r"^shift_hold_[0-9]+$", None),
    ("rebuffering", r"^rebuffer[0-9]+$", None),
    ("repair buffers", r"^(input|output|port_buffer|load_slew|remap|split|wire|max_length)[0-9]+$", None),
    ("other logic", None, None),
]
ORDER = ["clock network", "registers", "SRAM macros", "func hold buffers", "shift hold buffers", "rebuffering",
         "repair buffers", "other logic", "spare cells", "taps and fill"]
LOGIC = ["func hold buffers", "shift hold buffers", "rebuffering", "repair buffers", "other logic"]
TOLERANCE_MW = 0.05


def fail(message):
    print(f"power classes: FAIL {message}")
    sys.exit(1)


def class_of(instance, cell):
    for name, instance_pattern, cell_pattern in RULES:
        if instance_pattern and not re.search(instance_pattern, instance):
            continue
        if cell_pattern and not re.search(cell_pattern, cell):
            continue
        return name
    return "other logic"


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"missing instance table {path}")
    sums = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in ORDER}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path} line 1 is not the header {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(COLUMNS)}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path} line {number} has a power that is not a number")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path} line {number}: {fields[0]} parts do not add up to its total")
            entry = sums[class_of(fields[0], fields[1])]
            entry[0] += 1
            for index, value in enumerate((internal, switching, leakage, total), start=1):
                entry[index] += value * 1e3
    return sums


def read_assumed(limits, macros):
    """Power that the sign-off adds per macro, from the limits file"""
    if not limits:
        return 0.0
    if not os.path.isfile(limits):
        fail(f"missing limits file {limits}")
    with open(limits, "rb") as handle:
        table = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    return sum(table.get(cell, 0.0) * count for cell, count in macros.items())


def main():
    parser = argparse.ArgumentParser(description="Power of the sign-off's workload by instance class")
    parser.add_argument("--instances", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--report", help="the sign-off's report.json, by default beside the power folder")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw the sign-off adds to the total")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = args.report or os.path.join(os.path.dirname(os.path.abspath(args.instances)), "..", "report.json")
    if not os.path.isfile(report):
        fail(f"missing sign-off report {report}")
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"{report} has no figure {key}")
    print(f"power classes: {args.instances}, sign-off total {figures['power_mw']:.2f} mW")

    sums = read_instances(args.instances)
    print(f"power classes: {sum(entry[0] for entry in sums.values()):,} instances sorted")

    # Check the parts against the sign-off's own figures
    for index, key in ((1, "internal_power_mw"), (2, "switching_power_mw"), (3, "leakage_power_mw")):
        column = sum(entry[index] for entry in sums.values())
        if abs(column - figures[key]) > TOLERANCE_MW:
            fail(f"{key.replace('_mw', '')} adds up to {column:.3f} mW against {figures[key]:.3f} mW")

    # The sign-off adds the assumed macro power that no instance row holds
    macros = {}
    with open(args.instances) as handle:
        for line in handle:
            cell = line.split("\t")[1] if "\t" in line else ""
            if cell.startswith("fakeram"):
                macros[cell] = macros.get(cell, 0) + 1
    assumed = read_assumed(args.limits, macros)
    rows_total = sum(entry[4] for entry in sums.values())
    gap = figures["power_mw"] - rows_total
    print(f"power classes: rows add up to {rows_total:.2f} mW, {gap:.2f} mW short of the total, "
          f"{assumed:.2f} mW assumed for {sum(macros.values())} macros")
    if abs(gap - assumed) > TOLERANCE_MW:
        fail(f"classes add up to {rows_total + assumed:.2f} mW with the assumed macro power, "
             f"against the sign-off's {figures['power_mw']:.2f} mW")

    # Write the table
    header = ["Class", "Instances", "Internal", "Switching", "Leakage", "Total"]
    rows = []
    for name in ORDER:
        count, internal, switching, leakage, total = sums[name]
        rows.append([name, f"{count:,}", f"{internal:.2f}", f"{switching:.2f}", f"{leakage:.3f}", f"{total:.2f}"])
    logic = [sum(sums[name][index] for name in LOGIC) for index in range(5)]
    rows.append(["logic, all", f"{logic[0]:,}", f"{logic[1]:.2f}", f"{logic[2]:.2f}", f"{logic[3]:.3f}",
                 f"{logic[4]:.2f}"])
    rows.append(["assumed SRAM power", "", "", "", "", f"{assumed:.2f}"])
    rows.append(["sign-off total", "", f"{figures['internal_power_mw']:.2f}", f"{figures['switching_power_mw']:.2f}",
                 f"{figures['leakage_power_mw']:.3f}", f"{figures['power_mw']:.2f}"])
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    with open(args.out, "w") as handle:
        handle.write("Power by class in mW, from " + args.instances + "\n\n" + "\n".join(lines) + "\n")
    for row in rows:
        print("power classes: " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(f"power classes: PASS table written to {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hold buffer tables"""

import argparse
import collections
import csv
import math
import os
import statistics
import sys

from clock_report import rst_table

ENDPOINT_COLUMNS = ["endpoint", "kind", "start", "launch_region", "capture_region", "slack_ps",
                    "launch_clock_ps", "capture_clock_ps", "crpr_ps", "check_ps",
                    "launch_nominal_ps", "capture_nominal_ps", "buffers", "buffer_delay_ps"]
CLOCKED = ["ingress", "buffer", "host0", "host1", "host2", "host3", "ungated", "clk_pcie", "clk_reg"]
MARGINS = [0, 5, 10, 12, 15, 20]
PAIR_ROWS = 12


def fail(message):
    print(f"hold tables: FAIL {message}")
    sys.exit(1)


def read_rows(path, columns):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [name for name in columns if name not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} has no column {missing[0]}")
        return list(reader)


def read_run(folder):
    endpoints = {row["endpoint"]: row for row in read_rows(os.path.join(folder, "endpoints.csv"), ENDPOINT_COLUMNS)}
    regions = {row["region"]: float(row["mean_ps"])
               for row in read_rows(os.path.join(folder, "regions.csv"), ["region", "mean_ps"])}
    for region in CLOCKED:
        if region not in regions:
            fail(f"{folder} has no clock region {region}")
    slacks = {row["endpoint"]: float(row["slack_ps"])
              for row in read_rows(os.path.join(folder, "slacks.csv"), ["endpoint", "slack_ps"])}
    return endpoints, regions, slacks


def number(row, column):
    return float(row[column]) if row[column] != "" else None


def clock_term(row):
    """Capture late minus launch early, less the common path credit"""
    if number(row, "launch_clock_ps") is None or number(row, "capture_clock_ps") is None:
        return None
    return number(row, "capture_clock_ps") - number(row, "launch_clock_ps") + number(row, "crpr_ps")


def nominal_term(row):
    if number(row, "launch_nominal_ps") is None or number(row, "capture_nominal_ps") is None:
        return None
    return number(row, "capture_nominal_ps") - number(row, "launch_nominal_ps")


def mean(values):
    values = [value for value in values if value is not None]
    return statistics.mean(values) if values else None


def cell(value, digits=1):
    return "" if value is None else f"{value:,.{digits}f}"


def table(header, rows):
    return "\n".join(rst_table(header, rows))


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description="Tables of the func-mode hold buffers")
    parser.add_argument("--routed-fast", required=True, help="run on the routed layout at FF")
    parser.add_argument("--routed-slow", required=True, help="run on the routed layout at SS")
    parser.add_argument("--estimated", required=True, help="run on the tree database at FF with estimated parasitics")
    parser.add_argument("--sample", required=True, help="endpoints compared between the two FF runs")
    parser.add_argument("--expected", type=int, help="count of buffers that the routed run must list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the three runs
    fast, fast_regions, fast_slacks = read_run(args.routed_fast)
    slow, slow_regions, _ = read_run(args.routed_slow)
    estimated, _, estimated_slacks = read_run(args.estimated)
    buffers = read_rows(os.path.join(args.routed_fast, "buffers.csv"), ["buffer", "x_um", "y_um", "stage", "endpoints"])
    macros = read_rows(os.path.join(args.routed_fast, "macros.csv"), ["macro", "x0_um", "y0_um", "x1_um", "y1_um", "pin_face"])
    if not os.path.isfile(args.sample):
        fail(f"missing {args.sample}")
    with open(args.sample) as handle:
        sample = [line.strip() for line in handle if line.strip()]
    print(f"hold tables: {len(buffers)} buffers, {len(fast)} endpoints at FF, {len(slow)} at SS, {len(sample)} in the sample")
    if args.expected is not None and len(buffers) != args.expected:
        fail(f"{len(buffers)} buffers against the expected {args.expected}")
    if not buffers:
        fail("no hold buffers listed")

    # Give each buffer to the endpoint with the least slack among those it reaches
    owner = {}
    for buffer in buffers:
        names = buffer["endpoints"].split()
        for name in names:
            if name not in fast:
                fail(f"no endpoint row for {name}, reached from {buffer['buffer']}")
        owner[buffer["buffer"]] = min(names, key=lambda name: float(fast[name]["slack_ps"]))
    served = collections.Counter(owner.values())
    shared = sum(1 for buffer in buffers if len(buffer["endpoints"].split()) > 1)
    print(f"hold tables: {len(served)} endpoints own a buffer, {shared} buffers reach more than one endpoint")

    # Count by endpoint kind and by region pair
    kinds = collections.Counter(fast[name]["kind"] for name in owner.values())
    kind_endpoints = collections.Counter(fast[name]["kind"] for name in served)
    pairs = collections.Counter((fast[name]["launch_region"], fast[name]["capture_region"]) for name in owner.values())
    by_pair_kind = collections.Counter((fast[name]["launch_region"], fast[name]["capture_region"], fast[name]["kind"])
                                       for name in owner.values())

    # Sort the buffers by place
    left = min(float(macro["x0_um"]) for macro in macros)
    right = max(float(macro["x1_um"]) for macro in macros)

    def place(buffer):
        x, y = float(buffer["x_um"]), float(buffer["y_um"])
        for macro in macros:
            face = float(macro["x0_um"] if macro["pin_face"] == "west" else macro["x1_um"])
            if abs(x - face) <= 10 and float(macro["y0_um"]) - 10 <= y <= float(macro["y1_um"]) + 10:
                return "within 10 um of an SRAM pin face"
        if x < left:
            return "west strip"
        if x <= right:
            return "macro block, away from the pin faces"
        return "east strip"

    places = collections.Counter()
    place_kinds = collections.Counter()
    for buffer in buffers:
        where = place(buffer)
        places[where] += 1
        place_kinds[(where, fast[owner[buffer["buffer"]]]["kind"])] += 1
    stages = collections.Counter(buffer["stage"] for buffer in buffers)

    out = []
    out.append(f"Written by scripts/hold_buffer_tables.py from {len(buffers)} hold buffers.\n")

    kind_order = [kind for kind, _ in kinds.most_common()]
    out.append("Endpoint kinds\n")
    out.append(table(["Endpoint", "Buffers", "Endpoints"],
                     [[kind, f"{kinds[kind]:,}", f"{kind_endpoints[kind]:,}"] for kind in kind_order]
                     + [["all", f"{len(buffers):,}", f"{len(served):,}"]]) + "\n")

    out.append("Region pairs (launch to capture)\n")
    rows = []
    for (launch, capture), count in pairs.most_common(PAIR_ROWS):
        split = ", ".join(f"{kind} {by_pair_kind[(launch, capture, kind)]:,}" for kind in kind_order
                          if by_pair_kind[(launch, capture, kind)])
        rows.append([f"{launch} to {capture}", f"{count:,}", split])
    rest = sum(count for _, count in pairs.most_common()[PAIR_ROWS:])
    rows.append([f"{len(pairs) - PAIR_ROWS} other pairs", f"{rest:,}", ""])
    out.append(table(["Pair", "Buffers", "By endpoint kind"], rows) + "\n")

    out.append("Places\n")
    place_order = [where for where, _ in places.most_common()]
    out.append(table(["Place", "Buffers"] + kind_order,
                     [[where, f"{places[where]:,}"] + [f"{place_kinds[(where, kind)]:,}" for kind in kind_order]
                      for where in place_order]) + "\n")
    out.append(f"The repair with the clock tree placed {stages['tree']:,} of them and the repair after global "
               f"routing {stages['route']:,}.\n")

    # Clock arrivals on the main pairs
    out.append("Clock arrivals on the main pairs, in ps\n")
    rows = []
    for (launch, capture), count in pairs.most_common(PAIR_ROWS):
        if launch not in fast_regions or capture not in fast_regions:
            continue
        names = [name for name in served if (fast[name]["launch_region"], fast[name]["capture_region"]) == (launch, capture)]
        without = mean([float(fast[name]["slack_ps"]) - float(fast[name]["buffer_delay_ps"]) for name in names])
        rows.append([f"{launch} to {capture}", f"{count:,}",
                     cell(mean([nominal_term(fast[name]) for name in names])),
                     cell(fast_regions[capture] - fast_regions[launch]),
                     cell(mean([clock_term(fast[name]) for name in names])),
                     cell(mean([nominal_term(slow[name]) for name in names if name in slow])),
                     cell(slow_regions[capture] - slow_regions[launch]),
                     cell(without)])
    out.append(table(["Pair", "Buffers", "FF paths", "FF regions", "FF derated", "SS paths", "SS regions",
                      "Slack without buffers"], rows) + "\n")
    out.append(table(["Region", "FF mean arrival", "SS mean arrival"],
                     [[region, cell(fast_regions[region]), cell(slow_regions[region])] for region in CLOCKED]) + "\n")

    # Slack change from the estimate to the routed layout
    for name in sample:
        if name not in estimated or name not in fast:
            fail(f"sample endpoint {name} is missing from a run")
    buffered_late = set()
    for buffer in buffers:
        if buffer["stage"] == "route":
            buffered_late.update(buffer["endpoints"].split())
    kept = [name for name in sample if name not in buffered_late]
    if not kept:
        fail("every sample endpoint got a buffer after global routing")
    changes = []
    for name in kept:
        before, after = estimated[name], fast[name]
        slack = float(after["slack_ps"]) - float(before["slack_ps"])
        clock = None
        if clock_term(before) is not None:
            clock = clock_term(after) - clock_term(before)
        check = float(after["check_ps"]) - float(before["check_ps"])
        data = None if clock is None else slack + clock + check
        changes.append((slack, clock, check, data))
    out.append(f"Change from estimated to routed parasitics at FF, {len(kept)} of the {len(sample)} endpoints "
               f"without a buffer from the repair after global routing, in ps\n")
    rows = []
    for index, label in enumerate(["slack", "capture less launch clock", "hold check", "data path"]):
        values = [change[index] for change in changes if change[index] is not None]
        rows.append([label, cell(min(values)), cell(percentile(values, 0.05)), cell(statistics.median(values)),
                     cell(max(values))])
    out.append(table(["Part", "Least", "5%", "Median", "Most"], rows) + "\n")
    for limit in (25, 40):
        values = [fast_slacks[name] - estimated_slacks[name] for name in estimated_slacks
                  if name in fast_slacks and estimated_slacks[name] < limit and name not in buffered_late]
        out.append(f"Over the {len(values):,} endpoints with less than {limit} ps estimated and no later buffer, "
                   f"the slack changed by {min(values):.1f} ps at least, {percentile(values, 0.001):.1f} ps at the "
                   f"0.1% point and {statistics.median(values):.1f} ps at the median.\n")

    # Estimate the buffers for other margins and clock offsets
    # Each endpoint needs whole buffers of the delay that its own buffers give now.
    def needed(margin, offsets=None, own_region_links=False, sram_offset=0.0):
        total = 0
        for name, count in served.items():
            row = fast[name]
            delay = float(row["buffer_delay_ps"])
            step = delay / count if delay > 0 else 16.9
            slack = float(row["slack_ps"]) - delay
            launch, capture = row["launch_region"], row["capture_region"]
            if offsets:
                slack += offsets.get(launch, 0.0) - offsets.get(capture, 0.0)
            if own_region_links and row["kind"] == "flop SI" and launch != capture and clock_term(row) is not None:
                slack += clock_term(row) - 5.8
            if row["kind"].startswith("SRAM"):
                slack += sram_offset
            if slack < margin:
                total += math.ceil((margin - slack) / step)
        return total

    out.append("Estimated buffers, from the slack each endpoint would have without its buffers\n")
    rows = [[f"margin {margin} ps", f"{needed(margin):,}"] for margin in MARGINS]
    rows.append(["margin 12 ps, SRAM hold check 10% larger", f"{needed(12, sram_offset=-5.0):,}"])
    for margin in (20, 12):
        rows.append([f"margin {margin} ps, host3 tree 11 ps earlier at FF", f"{needed(margin, {'host3': -11.0}):,}"])
        rows.append([f"margin {margin} ps, ingress tree 10 ps earlier at FF", f"{needed(margin, {'ingress': -10.0}):,}"])
        rows.append([f"margin {margin} ps, SRAM clocks 10 ps earlier at FF", f"{needed(margin, sram_offset=10.0):,}"])
        rows.append([f"margin {margin} ps, scan links within one region", f"{needed(margin, own_region_links=True):,}"])
    rows.append(["margin 12 ps, host3 and SRAM clocks earlier, scan links in one region",
                 f"{needed(12, {'host3': -11.0}, own_region_links=True, sram_offset=10.0):,}"])
    out.append(table(["Case", "Buffers"], rows) + "\n")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"hold tables: margin 20 ps gives {needed(20):,} buffers in the estimate, {len(buffers):,} placed")
    print(f"hold tables: PASS tables written to {args.out}")


if __name__ == "__main__":
    main()

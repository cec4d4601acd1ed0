#!/usr/bin/env python3
# clk_core clock report

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

GATE_SPREAD_PS = 20.0
INSERTION_PS = 350.0
SKEW_PS = 80.0
GATED_SHARE = 0.85
CORNERS = ("SS", "FF")
GATES = ("ingress", "buffer", "host0", "host1", "host2", "host3")
REGIONS = GATES + ("ungated",)

LINE_PATTERNS = {
    "corner": re.compile(r"^clock: corner (\w+)$"),
    "database": re.compile(r"^clock: database (\S+)$"),
    "parasitics": re.compile(r"^clock: parasitics (.+)$"),
    "gate": re.compile(r"^clock: gate (\w+) (\S+) (-?[0-9.]+)$"),
    "region": re.compile(
        r"^clock: region (\w+) flops (\d+) srams (\d+) min (-?[0-9.]+) max (-?[0-9.]+)$"),
    "done": re.compile(r"^clock: done$"),
    "error": re.compile(r"^clock: error (.+)$"),
}


class ReportError(Exception):
    pass


# Run the arrival script at one corner
def run_corner(args, corner, work):
    command = shlex.split(os.environ.get("PNR", ""))
    if not command:
        raise ReportError("PNR is not set to the layout tool's command")
    env = dict(os.environ)
    env.update({
        "PLATFORM_DIR": args.platform,
        "CLOCK_CORNER": corner,
        "CLOCK_DB": str(Path(args.db).resolve()),
        "CLOCK_SDC": str(Path(args.sdc).resolve()),
        "CLOCK_SPEF": str(Path(args.spef).resolve()) if args.spef else "",
        "CLOCK_SINKS": str(work / f"sinks_{corner}.txt"),
    })
    script = Path(__file__).with_name("clock_report.tcl")
    log = work / f"clock_{corner}.log"
    print(f"clock report: {corner} corner, log {log}", flush=True)
    try:
        result = subprocess.run(command + [str(script)], env=env, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise ReportError(f"{corner}: no result within {args.timeout} s")
    log.write_text(result.stdout)
    return parse(result.stdout, corner, result.returncode)


def parse(text, corner, returncode):
    figures = {"gates": {}, "regions": {}}
    done = False
    for line in text.splitlines():
        if not line.startswith("clock:"):
            continue
        kind, match = next(((k, p.match(line)) for k, p in LINE_PATTERNS.items() if p.match(line)),
                           (None, None))
        if kind is None:
            raise ReportError(f"{corner}: unparsed line: {line}")
        if kind == "error":
            raise ReportError(f"{corner}: {match.group(1)}")
        if kind == "corner" and match.group(1) != corner:
            raise ReportError(f"{corner}: the script ran at corner {match.group(1)}")
        if kind in ("database", "parasitics"):
            figures[kind] = match.group(1)
        elif kind == "gate":
            figures["gates"][match.group(1)] = float(match.group(3))
        elif kind == "region":
            name, flops, srams, low, high = match.groups()
            figures["regions"][name] = {"flops": int(flops), "srams": int(srams),
                                        "min": float(low), "max": float(high)}
        elif kind == "done":
            done = True
    if returncode != 0 or not done:
        raise ReportError(f"{corner}: the script stopped (exit {returncode}) before its last line")
    missing = [g for g in GATES if g not in figures["gates"]]
    missing += [r for r in REGIONS if r not in figures["regions"]]
    if missing:
        raise ReportError(f"{corner}: no figures for {', '.join(missing)}")
    return figures


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def build_report(results):
    misses = []
    first = results[CORNERS[0]]

    # Gate arrivals
    gate_rows = []
    spreads = {}
    for corner in CORNERS:
        arrivals = results[corner]["gates"].values()
        spreads[corner] = max(arrivals) - min(arrivals)
        if spreads[corner] > GATE_SPREAD_PS:
            misses.append(f"gate arrivals at {corner} spread over {spreads[corner]:.1f} ps, "
                          f"limit {GATE_SPREAD_PS:.0f} ps")
    for gate in GATES:
        gate_rows.append([gate] + [f"{results[c]['gates'][gate]:.1f}" for c in CORNERS])
    gate_rows.append(["spread"] + [f"{spreads[c]:.1f}" for c in CORNERS])

    # Insertion and skew per region and overall
    region_rows = []
    for region in REGIONS + ("overall",):
        row = [region]
        for corner in CORNERS:
            regions = results[corner]["regions"]
            if region == "overall":
                low = min(r["min"] for r in regions.values())
                high = max(r["max"] for r in regions.values())
                flops = sum(r["flops"] for r in regions.values())
                srams = sum(r["srams"] for r in regions.values())
            else:
                entry = regions[region]
                low, high, flops, srams = entry["min"], entry["max"], entry["flops"], entry["srams"]
            if corner == CORNERS[0]:
                row += [str(flops), str(srams)]
            skew = high - low
            row += [f"{high:.1f}", f"{skew:.1f}"]
            if high > INSERTION_PS:
                misses.append(f"{region} insertion at {corner} is {high:.1f} ps, "
                              f"limit {INSERTION_PS:.0f} ps")
            if skew > SKEW_PS:
                misses.append(f"{region} skew at {corner} is {skew:.1f} ps, limit {SKEW_PS:.0f} ps")
        region_rows.append(row)

    # Flops behind a regional gate
    counts = {c: {r: results[c]["regions"][r]["flops"] for r in REGIONS} for c in CORNERS}
    if len({tuple(sorted(v.items())) for v in counts.values()}) != 1:
        raise ReportError("the corners disagree on the sinks of each region")
    total = sum(counts[CORNERS[0]].values())
    gated = total - counts[CORNERS[0]]["ungated"]
    share = gated / total if total else 0.0
    if share < GATED_SHARE:
        misses.append(f"{share:.1%} of clk_core flops behind a regional gate, "
                      f"limit {GATED_SHARE:.0%}")

    lines = [
        "clk_core clock tree",
        "===================",
        "",
        f"Database ``{first['database']}``, parasitics {first['parasitics']}. Arrivals",
        "are rising-edge latencies in ps from the clk_core pin, without OCV derates.",
        "",
        "Regional gates",
        "--------------",
        "",
    ]
    lines += rst_table(["Gate", "SS", "FF"], gate_rows)
    lines += [
        "",
        "Regions",
        "-------",
        "",
        "Insertion is the latest arrival, and skew is the latest less the earliest",
        "arrival over the flip-flops and SRAM clock pins of the region.",
        "",
    ]
    lines += rst_table(["Region", "Flops", "SRAMs", "SS insertion", "SS skew",
                        "FF insertion", "FF skew"], region_rows)
    lines += [
        "",
        f"{gated:,} of {total:,} clk_core flip-flops ({share:.1%}) are behind a regional gate.",
        "",
        f"Limits: gate arrivals within {GATE_SPREAD_PS:.0f} ps, insertion at most "
        f"{INSERTION_PS:.0f} ps, skew at most {SKEW_PS:.0f} ps,",
        f"at least {GATED_SHARE:.0%} of flip-flops gated.",
    ]
    return lines, misses


# Find the newest database after the clock tree
def newest_database(results):
    for stage in ("6_final", "5_route", "5_3_fillcell", "5_2_route", "4_cts"):
        database = Path(results) / f"{stage}.odb"
        if database.is_file():
            spef = database.with_suffix(".spef")
            return str(database), str(spef) if spef.is_file() else None
    raise ReportError(f"no database after the clock tree in {results}")


def main():
    build = os.environ.get("BUILD_DIR", "build")
    parser = argparse.ArgumentParser(description="clk_core clock report at SS and FF")
    parser.add_argument("--db", help="database or DEF after the clock tree (default: the newest of the flow)")
    parser.add_argument("--spef", help="parasitics of the routed layout")
    parser.add_argument("--sdc", default="constraints/tabor_bfu_func.sdc")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default=os.path.join(build, "reports", "clock_report.rst"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per corner")
    args = parser.parse_args()

    out = Path(args.out)
    work = out.parent / "clock_report"
    try:
        if not args.db:
            args.db, args.spef = newest_database(
                os.environ.get("FLOW_RESULTS", os.path.join(build, "flow/results/asap7/tabor_bfu/base")))
        for path in [args.db, args.sdc] + ([args.spef] if args.spef else []):
            if not Path(path).is_file():
                raise ReportError(f"missing input {path}")
        work.mkdir(parents=True, exist_ok=True)
        results = {corner: run_corner(args, corner, work) for corner in CORNERS}
        lines, misses = build_report(results)
    except ReportError as error:
        print(f"clock report: FAIL {error}")
        return 1

    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"clock report: wrote {out}")
    for miss in misses:
        print(f"clock report: miss {miss}")
    print(f"clock report: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

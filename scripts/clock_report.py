#!/usr/bin/env python3
# Clock tree report

import argparse
import json
import os
import re
import sys
from pathlib import Path

from layout_session import (SessionError, add_session_options, checkout_commit, run_label, run_script,
                            session_folder)

GATE_SPREAD_PS = 20.0
REGION_SPLIT_PS = 20.0
INSERTION_PS = 350.0
SKEW_PS = 80.0
GATED_SHARE = 0.85
CORNERS = ("SS", "FF")
GATES = ("ingress", "buffer", "host0", "host1", "host2", "host3")
REGIONS = GATES + ("ungated",)
MODES = {"func": ("clk_core", "clk_pcie", "clk_reg"), "shift": ("scan_clk",)}
CLOCK_REGIONS = {
    "clk_core": REGIONS,
    "clk_pcie": ("pcie",),
    "clk_reg": ("reg",),
    "scan_clk": REGIONS + ("pcie", "reg"),
}

LINE_PATTERNS = {
    "corner": re.compile(r"^clock: corner (\w+)$"),
    "database": re.compile(r"^clock: database (\S+)$"),
    "parasitics": re.compile(r"^clock: parasitics (.+)$"),
    "clock": re.compile(r"^clock: clock (\w+)$"),
    "root": re.compile(r"^clock: root (\w+) (\S+) (-?[0-9.]+)$"),
    "trunk": re.compile(r"^clock: trunk (\S+) (-?[0-9.]+)$"),
    "gate": re.compile(r"^clock: gate (\w+) (\S+) (-?[0-9.]+)$"),
    "sram": re.compile(r"^clock: sram (\w+) (\S+) (-?[0-9.]+)$"),
    "region": re.compile(r"^clock: region (\w+) flops (\d+) srams (\d+) "
                         r"min (-?[0-9.]+) max (-?[0-9.]+) mean (-?[0-9.]+)$"),
    "done": re.compile(r"^clock: done$"),
    "error": re.compile(r"^clock: error (.+)$"),
}


class ReportError(Exception):
    pass


# Run the arrival script for one mode at one corner
def run_session(args, mode, corner, work):
    sdc = args.sdc if mode == "func" else args.shift_sdc
    log = work / f"clock_{mode}_{corner}.log"
    print(f"clock report: {mode} mode at {corner}, log {log}", flush=True)
    try:
        text, returncode = run_script(Path(__file__).with_name("clock_report.tcl"), {
            "PLATFORM_DIR": args.platform,
            "CLOCK_CORNER": corner,
            "CLOCK_DB": str(Path(args.db).resolve()),
            "CLOCK_SDC": str(Path(sdc).resolve()),
            "CLOCK_SPEF": str(Path(args.spef).resolve()) if args.spef else "",
            "CLOCK_NAMES": " ".join(MODES[mode]),
            "CLOCK_SINKS": str(work / f"sinks_{mode}_{corner}.txt"),
        }, log, args.timeout)
    except SessionError as error:
        raise ReportError(f"{mode} {corner}: {error}")
    return parse(text, f"{mode} {corner}", corner, MODES[mode], returncode)


def parse(text, label, corner, clocks, returncode):
    session = {"clocks": {}}
    figures = None
    done = False
    for line in text.splitlines():
        if not line.startswith("clock:"):
            continue
        kind, match = next(((k, p.match(line)) for k, p in LINE_PATTERNS.items() if p.match(line)),
                           (None, None))
        if kind is None:
            raise ReportError(f"{label}: unparsed line: {line}")
        if kind == "error":
            raise ReportError(f"{label}: {match.group(1)}")
        if kind == "corner":
            if match.group(1) != corner:
                raise ReportError(f"{label}: the script ran at corner {match.group(1)}")
        elif kind in ("database", "parasitics"):
            session[kind] = match.group(1)
        elif kind == "clock":
            figures = {"roots": {}, "trunk": [], "gates": {}, "srams": {}, "regions": {}}
            session["clocks"][match.group(1)] = figures
        elif kind == "done":
            done = True
        elif figures is None:
            raise ReportError(f"{label}: a {kind} line comes before any clock")
        elif kind == "root":
            figures["roots"][match.group(1)] = float(match.group(3))
        elif kind == "trunk":
            figures["trunk"].append((match.group(1), float(match.group(2))))
        elif kind == "gate":
            figures["gates"][match.group(1)] = float(match.group(3))
        elif kind == "sram":
            figures["srams"][match.group(2)] = float(match.group(3))
        elif kind == "region":
            name, flops, srams, low, high, mean = match.groups()
            figures["regions"][name] = {"flops": int(flops), "srams": int(srams), "min": float(low),
                                        "max": float(high), "mean": float(mean)}
    if returncode != 0 or not done:
        raise ReportError(f"{label}: the script stopped (exit {returncode}) before its last line")
    missing = [c for c in clocks if c not in session["clocks"]]
    for clock, figures in session["clocks"].items():
        missing += [f"{clock} {r}" for r in CLOCK_REGIONS[clock] if r not in figures["regions"]]
        if clock == "clk_core":
            missing += [f"{clock} gate {g}" for g in GATES if g not in figures["gates"]]
            if not figures["trunk"]:
                missing.append(f"{clock} trunk")
    if missing:
        raise ReportError(f"{label}: no figures for {', '.join(missing)}")
    return session


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text, underline):
    return [text, underline * len(text), ""]


# Summarize one clock at both corners
def clock_summary(results, clock):
    summary = {}
    for corner in CORNERS:
        figures = results[corner][clock]
        regions = figures["regions"]
        entry = {
            "insertion": max(r["max"] for r in regions.values()),
            "earliest": min(r["min"] for r in regions.values()),
            "mean": (sum(r["mean"] * (r["flops"] + r["srams"]) for r in regions.values())
                     / sum(r["flops"] + r["srams"] for r in regions.values())),
            "regions": regions,
            "roots": figures["roots"],
            "gates": figures["gates"],
            "trunk": figures["trunk"],
            "srams": figures["srams"],
        }
        entry["skew"] = entry["insertion"] - entry["earliest"]
        if figures["gates"]:
            arrivals = figures["gates"].values()
            entry["gate_spread"] = max(arrivals) - min(arrivals)
        if figures["srams"]:
            entry["sram_min"] = min(figures["srams"].values())
            entry["sram_max"] = max(figures["srams"].values())
        summary[corner] = entry
    return summary


def region_rows(summary, names):
    rows = []
    for region in names + ("all",):
        row = [region]
        for corner in CORNERS:
            entry = summary[corner]
            if region == "all":
                low, high = entry["earliest"], entry["insertion"]
                flops = sum(r["flops"] for r in entry["regions"].values())
                srams = sum(r["srams"] for r in entry["regions"].values())
            else:
                r = entry["regions"][region]
                low, high, flops, srams = r["min"], r["max"], r["flops"], r["srams"]
            if corner == CORNERS[0]:
                row += [f"{flops:,}", str(srams)]
            row += [f"{high:.1f}", f"{high - low:.1f}"]
        rows.append(row)
    return rows


def build_report(results, first, run_line):
    misses = []
    summaries = {clock: clock_summary(results, clock) for clock in CLOCK_REGIONS}
    core = summaries["clk_core"]
    region_header = ["Region", "Flops", "SRAMs", "SS insertion", "SS skew", "FF insertion", "FF skew"]

    lines = heading("Clock trees", "=")
    lines += [
        run_line,
        "",
        f"Database ``{first['database']}``, parasitics {first['parasitics']}. Arrivals are",
        "rising-edge latencies in ps from the clock pin, without OCV derates.",
        "Insertion is the latest arrival, and skew is the latest less the earliest",
        "arrival over the flip-flops and SRAM clock pins of a region. clk_core,",
        "clk_pcie and clk_reg are timed in func mode, and scan_clk in shift mode.",
        "",
    ]

    # clk_core trunk and gates
    lines += heading("clk_core trunk and regional gates", "-")
    trunk_rows = []
    for index, (pin, _) in enumerate(core["SS"]["trunk"]):
        trunk_rows.append([f"``{pin}``"] + [f"{core[c]['trunk'][index][1]:.1f}" for c in CORNERS])
    for gate in GATES:
        trunk_rows.append([f"{gate} gate"] + [f"{core[c]['gates'][gate]:.1f}" for c in CORNERS])
    trunk_rows.append(["gate spread"] + [f"{core[c]['gate_spread']:.1f}" for c in CORNERS])
    lines += rst_table(["Point", "SS", "FF"], trunk_rows)
    lines += [
        "",
        f"The trunk takes {core['SS']['trunk'][-1][1]:.1f} ps at SS and {core['FF']['trunk'][-1][1]:.1f} ps "
        "at FF from the clk_core pin to the hub, where the six gates and the ungated",
        "branch start.",
        "",
    ]
    for corner in CORNERS:
        if core[corner]["gate_spread"] > GATE_SPREAD_PS:
            misses.append(f"gate arrivals at {corner} spread over {core[corner]['gate_spread']:.1f} ps, "
                          f"limit {GATE_SPREAD_PS:.0f} ps")

    # clk_core regions
    lines += heading("clk_core regions", "-")
    lines += rst_table(region_header, region_rows(core, REGIONS))
    lines += [""]
    for corner in CORNERS:
        for region, entry in list(core[corner]["regions"].items()) + [("overall", None)]:
            high = entry["max"] if entry else core[corner]["insertion"]
            low = entry["min"] if entry else core[corner]["earliest"]
            if high > INSERTION_PS:
                misses.append(f"{region} insertion at {corner} is {high:.1f} ps, limit {INSERTION_PS:.0f} ps")
            if high - low > SKEW_PS:
                misses.append(f"{region} skew at {corner} is {high - low:.1f} ps, limit {SKEW_PS:.0f} ps")
    # Regional means, whose spread is the split between regional latencies
    mean_rows = []
    for region in REGIONS:
        mean_rows.append([region] + [f"{core[c]['regions'][region]['mean']:.1f}" for c in CORNERS])
    split_row = ["split"]
    for corner in CORNERS:
        means = [core[corner]["regions"][region]["mean"] for region in REGIONS]
        split = max(means) - min(means)
        split_row.append(f"{split:.1f}")
        if split > REGION_SPLIT_PS:
            misses.append(f"regional mean latencies at {corner} are {split:.1f} ps apart, "
                          f"limit {REGION_SPLIT_PS:.0f} ps")
    lines += rst_table(["Region", "SS mean", "FF mean"], mean_rows + [split_row])
    lines += [""]
    lines += [
        f"The eight SRAM clock pins, in the buffer region, arrive between {core['SS']['sram_min']:.1f} and "
        f"{core['SS']['sram_max']:.1f} ps at SS",
        f"and between {core['FF']['sram_min']:.1f} and {core['FF']['sram_max']:.1f} ps at FF. The mean arrival "
        f"over every sink is {core['SS']['mean']:.1f} ps at SS",
        f"and {core['FF']['mean']:.1f} ps at FF.",
        "",
    ]

    # Flops behind a regional gate
    counts = {c: {r: core[c]["regions"][r]["flops"] for r in REGIONS} for c in CORNERS}
    if len({tuple(sorted(v.items())) for v in counts.values()}) != 1:
        raise ReportError("the corners disagree on the sinks of each region")
    total = sum(counts[CORNERS[0]].values())
    gated = total - counts[CORNERS[0]]["ungated"]
    share = gated / total if total else 0.0
    if share < GATED_SHARE:
        misses.append(f"{share:.1%} of clk_core flops behind a regional gate, limit {GATED_SHARE:.0%}")
    lines += [
        f"{gated:,} of {total:,} clk_core flip-flops ({share:.1%}) are behind a regional gate.",
        "",
    ]

    # Other clocks
    lines += heading("clk_pcie, clk_reg and scan_clk", "-")
    root_rows = []
    for clock in ("clk_pcie", "clk_reg", "scan_clk"):
        for root in summaries[clock]["SS"]["roots"]:
            root_rows.append([clock, f"{root} mux output"]
                             + [f"{summaries[clock][c]['roots'][root]:.1f}" for c in CORNERS])
    for gate in GATES:
        root_rows.append(["scan_clk", f"{gate} gate"]
                         + [f"{summaries['scan_clk'][c]['gates'][gate]:.1f}" for c in CORNERS])
    lines += rst_table(["Clock", "Point", "SS", "FF"], root_rows)
    lines += [""]
    other_rows = []
    for clock in ("clk_pcie", "clk_reg"):
        for row in region_rows(summaries[clock], CLOCK_REGIONS[clock])[:-1]:
            other_rows.append([clock] + row)
    for row in region_rows(summaries["scan_clk"], CLOCK_REGIONS["scan_clk"]):
        other_rows.append(["scan_clk"] + row)
    lines += rst_table(["Clock"] + region_header, other_rows)
    lines += [
        "",
        f"Limits on clk_core: gate arrivals within {GATE_SPREAD_PS:.0f} ps, regional means within "
        f"{REGION_SPLIT_PS:.0f} ps, insertion at most {INSERTION_PS:.0f} ps,",
        f"skew at most {SKEW_PS:.0f} ps,",
        f"at least {GATED_SHARE:.0%} of flip-flops gated. The other clocks have no limit of their own.",
    ]
    return lines, misses, summaries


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
    parser = argparse.ArgumentParser(description="clock tree report at SS and FF")
    parser.add_argument("--db", help="database or DEF after the clock tree (default: the newest of the flow)")
    parser.add_argument("--spef", help="parasitics of the routed layout")
    parser.add_argument("--out", default=os.path.join(build, "reports", "clock_report.rst"))
    add_session_options(parser)
    args = parser.parse_args()

    out = Path(args.out)
    work = session_folder(args)
    try:
        if not args.db:
            args.db, args.spef = newest_database(
                os.environ.get("FLOW_RESULTS", os.path.join(build, "flow/results/asap7/tabor_bfu/base")))
        for path in [args.db, args.sdc, args.shift_sdc] + ([args.spef] if args.spef else []):
            if not Path(path).is_file():
                raise ReportError(f"missing input {path}")
        work.mkdir(parents=True, exist_ok=True)
        results = {corner: {} for corner in CORNERS}
        sessions = []
        for mode in MODES:
            for corner in CORNERS:
                sessions.append(run_session(args, mode, corner, work))
                results[corner].update(sessions[-1]["clocks"])
        commit = checkout_commit()
        run_line = f"Layout of {run_label(args.run, args.layout_commit)}, reported by commit {commit}."
        lines, misses, summaries = build_report(results, sessions[0], run_line)
    except ReportError as error:
        print(f"clock report: FAIL {error}")
        return 1

    out.write_text("\n".join(lines) + "\n")
    figures = {"run": args.run, "layout_commit": args.layout_commit, "commit": commit, "clocks": summaries}
    out.with_suffix(".json").write_text(json.dumps(figures, indent=1) + "\n")
    print("\n".join(lines))
    print(f"clock report: wrote {out} and {out.with_suffix('.json')}")
    for miss in misses:
        print(f"clock report: miss {miss}")
    print(f"clock report: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Integration note tables from the hand-off views

import argparse
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

from layout_session import run_label

# Interfaces of the port table, by the ports' name pattern in the sign-off settings
INTERFACES = (
    ("ingress", "ing_*", "clk_core"),
    ("DMA write streams", "dma*", "clk_core"),
    ("credit streams", "crd*", "clk_pcie"),
    ("register port", "reg_*", "clk_reg"),
    ("scan outputs", "scan_out*", "clk_core"),
)
PERIODS = {"clk_core": 833.0, "clk_pcie": 1000.0, "clk_reg": 5000.0}
CLOCK_SLEW_PS = 20.0
DATA_SLEW_PS = 20.0
LOAD_FF = 10.0
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
GENERATOR = "scripts/handoff_tables.py"


class TableError(Exception):
    pass


# Parse Liberty into nested groups of (name, arguments, attributes, children)
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return attributes, children
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[name] = value
                continue
            if tokens[position] != "(":
                raise TableError(f"unexpected Liberty token {tokens[position]!r} after {name}")
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                inner_attributes, inner_children = group()
                children.append((name, arguments, inner_attributes, inner_children))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes.setdefault(name, arguments)
        return attributes, children

    _, top = group()
    if not top or top[0][0] != "library":
        raise TableError("no library group in the Liberty file")
    return top[0]


def numbers(argument):
    return [float(value) for value in ",".join(argument).replace(" ", "").split(",") if value]


# Read a table at the clock slew, data slew and load of the port table
def lookup(table, templates):
    _, arguments, attributes, _ = table
    values = [numbers([row]) for row in attributes["values"]]
    if not arguments or arguments[0] == "scalar":
        return values[0][0]
    template = templates.get(arguments[0])
    if template is None:
        raise TableError(f"no Liberty template {arguments[0]}")
    points = []
    for axis in ("1", "2"):
        index = attributes.get(f"index_{axis}") or template.get(f"index_{axis}")
        variable = template.get(f"variable_{axis}", "")
        if index is None:
            continue
        if variable == "total_output_net_capacitance":
            points.append((numbers(index), LOAD_FF))
        elif variable == "constrained_pin_transition":
            points.append((numbers(index), DATA_SLEW_PS))
        elif variable in ("related_pin_transition", "input_net_transition"):
            points.append((numbers(index), CLOCK_SLEW_PS))
        else:
            raise TableError(f"unknown Liberty table variable {variable!r}")

    def place(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        low = 0
        while low < len(index) - 2 and value > index[low + 1]:
            low += 1
        return low, low + 1, (value - index[low]) / (index[low + 1] - index[low])

    if len(points) == 1:
        low, high, t = place(*points[0])
        row = values[0]
        return row[low] + (row[high] - row[low]) * t
    (row_low, row_high, row_t), (col_low, col_high, col_t) = place(*points[0]), place(*points[1])
    top = values[row_low][col_low] + (values[row_low][col_high] - values[row_low][col_low]) * col_t
    bottom = values[row_high][col_low] + (values[row_high][col_high] - values[row_high][col_low]) * col_t
    return top + (bottom - top) * row_t


def read_model(path):
    if not path.is_file():
        raise TableError(f"missing Liberty model {path}")
    _, _, _, children = parse_liberty(path.read_text())
    templates = {arguments[0]: attributes for name, arguments, attributes, _ in children
                 if name == "lu_table_template"}
    cell = next((child for child in children if child[0] == "cell"), None)
    if cell is None:
        raise TableError(f"{path} has no cell")
    pins = {}
    members = [child for child in cell[3] if child[0] == "pin"]
    for bus in (child for child in cell[3] if child[0] == "bus"):
        for name, arguments, attributes, groups in bus[3]:
            if name == "pin":
                members.append((name, arguments, {"direction": bus[2].get("direction"), **attributes}, groups))
    for name, arguments, attributes, groups in members:
        arcs = []
        for timing in (g for g in groups if g[0] == "timing"):
            kind = timing[2].get("timing_type", "")
            early = "sdf_cond" in timing[2]
            for table in timing[3]:
                if table[0] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    arcs.append((timing[2].get("related_pin", ""), kind, early, lookup(table, templates)))
        pins[arguments[0]] = {"direction": attributes.get("direction"), "arcs": arcs}
    return pins


def port_budgets(paths):
    entries = []
    for path in paths:
        if not Path(path).is_file():
            raise TableError(f"missing settings {path}")
        entries += tomllib.loads(Path(path).read_text()).get("timing", {}).get("port", [])
    return [entry for entry in entries if "func" in entry.get("modes", ["func"])]


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def port_table(pins, budgets, clocks):
    rows = []
    for interface, pattern, clock in INTERFACES:
        entry = next((e for e in budgets if e.get("name") == pattern), None)
        if entry is None:
            raise TableError(f"no port budget for {pattern} in func mode")
        mean = clocks[clock]["SS"]["mean"]
        period = PERIODS[clock]
        matched = {name: pin for name, pin in pins.items() if fnmatch.fnmatch(name, pattern)}
        if not matched:
            raise TableError(f"the model has no pin named {pattern}")
        for direction in ("input", "output"):
            group = {name: pin for name, pin in matched.items() if pin["direction"] == direction}
            key = f"{direction}_ns"
            if not group or key not in entry:
                continue
            budget = entry[key][1] * 1000
            arcs = [arc for pin in group.values() for arc in pin["arcs"] if arc[0] == clock]
            if direction == "input":
                setup = [a[3] for a in arcs if a[1] == "setup_rising"]
                hold = [a[3] for a in arcs if a[1] == "hold_rising"]
                if not setup or not hold:
                    raise TableError(f"the model has no setup or hold arc from {clock} on {pattern} inputs")
                rows.append([interface, "in", f"{len(group)}", clock, f"{budget:.0f}",
                             f"{mean + budget:.0f}", f"{max(setup):.0f}", f"{period - max(setup):.0f}",
                             f"hold {max(hold):.0f}"])
            else:
                late = [a[3] for a in arcs if a[1] == "rising_edge" and not a[2]]
                early = [a[3] for a in arcs if a[1] == "rising_edge" and a[2]]
                if not late or not early:
                    raise TableError(f"the model has no clock-to-output arc from {clock} on {pattern} outputs")
                rows.append([interface, "out", f"{len(group)}", clock, f"{budget:.0f}",
                             f"{period + mean - budget:.0f}", "", f"{max(late):.0f}",
                             f"earliest {min(early):.0f}"])
    header = ["Interface", "Dir", "Pins", "Clock", "Budget", "Latest by budget", "Model setup", "Latest by model",
              "Model hold or earliest"]
    return rst_table(header, rows)


def figure_table(clocks, ir, pins):
    core = clocks["clk_core"]

    def both(value):
        return f"{value('SS'):.1f} ps at SS, {value('FF'):.1f} ps at FF"

    tree = {a[1]: a[3] for a in pins["clk_core"]["arcs"] if a[1].endswith("clock_tree_path")}
    period = next((a[3] for a in pins["clk_core"]["arcs"] if a[1] == "minimum_period"), None)
    if len(tree) != 2 or period is None:
        raise TableError("the model has no clock tree path or minimum period on clk_core")
    rows = [
        ["clk_core trunk, pin to hub", both(lambda c: core[c]["trunk"][-1][1]), "100 ps budget"],
        ["clk_core gate arrival spread", both(lambda c: core[c]["gate_spread"]), "20 ps"],
        ["clk_core insertion delay", both(lambda c: core[c]["insertion"]), "350 ps"],
        ["clk_core skew, every sink", both(lambda c: core[c]["skew"]), "80 ps"],
        ["clk_core mean arrival", both(lambda c: core[c]["mean"]), ""],
        ["SRAM clock pins, latest", both(lambda c: core[c]["sram_max"]), ""],
    ]
    for clock in ("clk_pcie", "clk_reg", "scan_clk"):
        figures = clocks[clock]
        rows.append([f"{clock} insertion, skew",
                     f"{figures['SS']['insertion']:.1f} and {figures['SS']['skew']:.1f} ps at SS, "
                     f"{figures['FF']['insertion']:.1f} and {figures['FF']['skew']:.1f} ps at FF", ""])
    rows.append(["clk_core tree in the SS model", f"{tree['min_clock_tree_path']:.1f} to "
                 f"{tree['max_clock_tree_path']:.1f} ps, minimum period {period:.1f} ps", ""])
    for rail in ("VDD", "VSS"):
        worst = ir["rails"][rail]
        rows.append([f"static IR drop, {rail} (estimate)",
                     f"{worst['drop'] * 1e3:.1f} mV ({worst['drop'] / ir['supply_v']:.2%}) at "
                     f"({worst['x']:.1f}, {worst['y']:.1f}) um", f"{ir['limit_mv']:.0f} mV"])
    rows.append(["power for the IR analysis", f"{ir['power_mw']:.1f} mW at TT, SRAMs {ir['macro_power_mw']:.1f} mW "
                 f"({ir['sram_count']} x {ir['sram_assumed_mw']:g} mW assumed)", ""])
    return rst_table(["Figure", "Value", "Limit"], rows)


def replace_region(doc, marker, lines):
    begin, end = f".. {marker}: begin", f".. {marker}: end"
    text = doc.splitlines()
    if text.count(begin) != 1 or text.count(end) != 1:
        raise TableError(f"the document needs exactly one '{begin}' and one '{end}' line")
    first, last = text.index(begin), text.index(end)
    if last < first:
        raise TableError(f"'{end}' comes before '{begin}'")
    return "\n".join(text[:first + 1] + [""] + lines + [""] + text[last:]) + "\n"


def main():
    parser = argparse.ArgumentParser(description="refresh the figure and port tables of the integration notes")
    parser.add_argument("--views", required=True, help="hand-off views folder")
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("--settings", nargs="+",
                        default=["signoff/tabor_bfu.limits.toml", "signoff/tabor_bfu.common.toml", "signoff/tabor_bfu.toml"])
    args = parser.parse_args()

    views = Path(args.views)
    try:
        for name in ("clock_report.json", "ir_result.json"):
            if not (views / name).is_file():
                raise TableError(f"missing {views / name}")
        clocks = json.loads((views / "clock_report.json").read_text())
        ir = json.loads((views / "ir_result.json").read_text())
        for clock in ("clk_core", "clk_pcie", "clk_reg", "scan_clk"):
            if clock not in clocks.get("clocks", {}):
                raise TableError(f"the clock report has no figures for {clock}")
        print(f"tables: reading {views / 'tabor_bfu_SS.lib'}", flush=True)
        pins = read_model(views / "tabor_bfu_SS.lib")
        if "clk_core" not in pins:
            raise TableError("the model has no clk_core pin")
        run = run_label(clocks.get("run"), clocks.get("layout_commit") or clocks.get("commit"))
        source = [f".. Written by {GENERATOR} from the views of {run}.", "",
                  f"These figures come from the views of {run}.", ""]
        figures = source + figure_table(clocks["clocks"], ir, pins)
        ports = source + port_table(pins, port_budgets(args.settings), clocks["clocks"])
        doc = Path(args.doc).read_text()
        doc = replace_region(doc, "figures", figures)
        doc = replace_region(doc, "ports", ports)
    except (TableError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"tables: FAIL {error}")
        return 1
    Path(args.doc).write_text(doc)
    print(f"tables: wrote the figure and port tables of {args.doc} from {run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Static IR drop result and map

import argparse
import csv
import json
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

from layout_session import run_label
from picture_text import GLYPH_ADVANCE, GLYPHS

RAILS = ("VDD", "VSS")
SRAM_CELL = "fakeram7_64x256"
BIN_UM = 2.0
PIXELS_PER_BIN = 3
MARGIN = 8
PANEL_GAP = 32
TITLE_SIZE = 3
TEXT_SIZE = 2
CAP_ROWS = 7
PAPER_COLOUR = (255, 255, 255)
INK_COLOUR = (0, 0, 0)
BACKGROUND = (40, 40, 40)
SOURCE_COLOUR = (255, 255, 255)
WORST_COLOUR = (255, 0, 255)
# Blue through cyan, green and yellow to red
RAMP = ((0.0, (20, 30, 140)), (0.25, (0, 160, 220)), (0.5, (40, 190, 60)),
        (0.75, (240, 220, 0)), (1.0, (220, 20, 20)))


class ResultError(Exception):
    pass


def read_report(signoff):
    path = signoff / "report.json"
    if not path.is_file():
        raise ResultError(f"missing sign-off report {path}")
    report = json.loads(path.read_text())
    for check in ("power", "ir"):
        if check not in report.get("checks", {}):
            raise ResultError(f"the sign-off report has no {check} check")
        status = report["checks"][check]["status"]
        if status != "pass":
            raise ResultError(f"the sign-off {check} check did not pass ({status})")
    return report


# Read the solver's log of one rail
def read_log(signoff, rail):
    path = signoff / "ir" / f"{rail}.log"
    if not path.is_file():
        raise ResultError(f"missing {path}")
    text = path.read_text()
    figures = {}
    for key, pattern in (("power_w", r"Total power\s*:\s*(\S+) W"), ("supply_v", r"Supply voltage\s*:\s*(\S+) V"),
                         ("worst_drop_v", r"Worstcase IR drop\s*:\s*(\S+) V")):
        match = re.search(pattern, text)
        if not match:
            raise ResultError(f"{path} has no '{key}' line")
        figures[key] = float(match.group(1))
    return figures


# Read every terminal voltage of one rail and find the worst drop
def read_voltages(signoff, rail, supply):
    path = signoff / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        raise ResultError(f"missing {path}")
    points = []
    worst = None
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "Terminal", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise ResultError(f"{path} lacks the columns {', '.join(sorted(needed))}")
        for row in reader:
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except ValueError:
                raise ResultError(f"{path}: unparsed row {row}")
            drop = supply - volts if rail == "VDD" else volts
            points.append((x, y, drop))
            if worst is None or drop > worst["drop"]:
                worst = {"drop": drop, "x": x, "y": y, "instance": row["Instance"], "terminal": row["Terminal"]}
    if not points:
        raise ResultError(f"{path} holds no voltages")
    print(f"ir result: {rail} {len(points):,} terminals, worst drop {worst['drop'] * 1e3:.2f} mV "
          f"at ({worst['x']:.2f}, {worst['y']:.2f}) um", flush=True)
    return points, worst


def read_sram_power(signoff):
    path = signoff / "power" / "instances.tsv"
    if not path.is_file():
        raise ResultError(f"missing {path}")
    total = 0.0
    count = 0
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if not reader.fieldnames or not {"cell", "total_w"} <= set(reader.fieldnames):
            raise ResultError(f"{path} lacks the columns cell and total_w")
        for row in reader:
            if row["cell"] == SRAM_CELL:
                total += float(row["total_w"])
                count += 1
    if not count:
        raise ResultError(f"{path} lists no {SRAM_CELL} instance")
    return count, total * 1e3


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def write_png(path, width, height, pixels, notes):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[y] for value in pixel) for y in range(height))
    text = b"".join(chunk(b"tEXt", key.encode() + b"\x00" + value.encode()) for key, value in notes.items())
    data = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + text + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
    path.write_bytes(data)


def paint(pixels, x0, y0, size, rgb):
    for y in range(max(y0, 0), min(y0 + size, len(pixels))):
        for x in range(max(x0, 0), min(x0 + size, len(pixels[y]))):
            pixels[y][x] = rgb


def text_width(text, size):
    return (len(text) * GLYPH_ADVANCE - 1) * size


# Write text with its cap line at top, in glyphs of size x size pixels
def draw_text(pixels, text, left, top, size):
    for position, character in enumerate(text):
        glyph = GLYPHS.get(character, GLYPHS.get(character.lower()))
        if glyph is None:
            raise ResultError(f"no glyph for {character!r} in the map's text")
        for row, line in enumerate(glyph.split("|") if glyph else []):
            for column, pixel in enumerate(line):
                if pixel == "#":
                    paint(pixels, left + (position * GLYPH_ADVANCE + column) * size, top + row * size, size, INK_COLOUR)


def draw_cross(pixels, centre_x, centre_y, reach):
    for step in range(-reach, reach + 1):
        paint(pixels, centre_x + step, centre_y + step, 2, WORST_COLOUR)
        paint(pixels, centre_x + step, centre_y - step, 2, WORST_COLOUR)


# Draw both rails side by side under their names, with the scale and the key below
def draw_map(path, rails, die, supply, limit_pct, sources, notes):
    scale_v = limit_pct / 100 * supply
    columns = int(die[0] / BIN_UM) + 1
    rows_count = int(die[1] / BIN_UM) + 1
    panel_width = columns * PIXELS_PER_BIN
    panel_height = rows_count * PIXELS_PER_BIN
    width = 2 * panel_width + 2 * MARGIN + PANEL_GAP
    cap = CAP_ROWS * TEXT_SIZE
    panel_top = 2 * MARGIN + CAP_ROWS * TITLE_SIZE
    bar_top = panel_top + panel_height + 2 * MARGIN
    bar_height = 14
    tick_length = 4
    label_top = bar_top + bar_height + tick_length + 3
    caption_top = label_top + cap + MARGIN
    key_top = caption_top + cap + 2 * MARGIN
    height = key_top + cap + 2 * MARGIN
    pixels = [[PAPER_COLOUR] * width for _ in range(height)]

    for index, rail in enumerate(RAILS):
        left = MARGIN + index * (panel_width + PANEL_GAP)
        worst = rails[rail]["worst"]

        # Name the rail and its worst drop above the panel
        draw_text(pixels, rail, left, MARGIN, TITLE_SIZE)
        figure = f"worst {100 * worst['drop'] / supply:.2f}%"
        draw_text(pixels, figure, left + panel_width - text_width(figure, TEXT_SIZE),
                  MARGIN + CAP_ROWS * (TITLE_SIZE - TEXT_SIZE), TEXT_SIZE)

        # Colour each bin by its worst terminal
        worst_bins = {}
        for x, y, drop in rails[rail]["points"]:
            key = (int(x / BIN_UM), int(y / BIN_UM))
            if drop > worst_bins.get(key, -1.0):
                worst_bins[key] = drop
        for column in range(columns):
            for row in range(rows_count):
                drop = worst_bins.get((column, row))
                rgb = BACKGROUND if drop is None else colour(drop / scale_v)
                paint(pixels, left + column * PIXELS_PER_BIN, panel_top + (rows_count - 1 - row) * PIXELS_PER_BIN,
                      PIXELS_PER_BIN, rgb)

        # Mark the supply points and the worst terminal
        for _, x, y in sources[rail]:
            paint(pixels, left + int(x / BIN_UM) * PIXELS_PER_BIN - 2,
                  panel_top + (rows_count - 1 - int(y / BIN_UM)) * PIXELS_PER_BIN - 2, 5, SOURCE_COLOUR)
        draw_cross(pixels, left + int(worst["x"] / BIN_UM) * PIXELS_PER_BIN,
                   panel_top + (rows_count - 1 - int(worst["y"] / BIN_UM)) * PIXELS_PER_BIN, 6)

    # Draw the scale from no drop to the limit, labelled at quarters
    bar_width = width - 2 * MARGIN
    for x in range(bar_width):
        rgb = colour(x / (bar_width - 1))
        for y in range(bar_top, bar_top + bar_height):
            pixels[y][MARGIN + x] = rgb
    for quarter in range(5):
        x = MARGIN + round(quarter * (bar_width - 1) / 4)
        for y in range(bar_top + bar_height, bar_top + bar_height + tick_length):
            pixels[y][max(x - 1, 0)] = INK_COLOUR
            pixels[y][x] = INK_COLOUR
        label = f"{quarter * limit_pct / 4:.1f}"
        label_left = min(max(x - text_width(label, TEXT_SIZE) // 2, MARGIN),
                         width - MARGIN - text_width(label, TEXT_SIZE))
        draw_text(pixels, label, label_left, label_top, TEXT_SIZE)
    caption = f"IR drop, % of the {supply:g} V supply (limit {limit_pct:g}%, {scale_v * 1e3:.0f} mV)"
    draw_text(pixels, caption, (width - text_width(caption, TEXT_SIZE)) // 2, caption_top, TEXT_SIZE)

    # Draw the key of the marks
    swatch = cap
    entries = (("supply", "supply point"), ("worst", "worst terminal"), ("empty", "no terminal"))
    key_width = sum(swatch + TEXT_SIZE * GLYPH_ADVANCE + text_width(label, TEXT_SIZE) for _, label in entries) \
        + (len(entries) - 1) * 4 * TEXT_SIZE * GLYPH_ADVANCE
    left = (width - key_width) // 2
    for mark, label in entries:
        if mark == "worst":
            draw_cross(pixels, left + swatch // 2, key_top + swatch // 2, swatch // 2 - 1)
        else:
            paint(pixels, left, key_top, swatch, INK_COLOUR)
            paint(pixels, left + 1, key_top + 1, swatch - 2, SOURCE_COLOUR if mark == "supply" else BACKGROUND)
        left += swatch + TEXT_SIZE * GLYPH_ADVANCE
        draw_text(pixels, label, left, key_top, TEXT_SIZE)
        left += text_width(label, TEXT_SIZE) + 4 * TEXT_SIZE * GLYPH_ADVANCE
    write_png(path, width, height, pixels, notes)


def main():
    parser = argparse.ArgumentParser(description="static IR drop result of the sign-off run, with a map")
    parser.add_argument("--signoff", required=True, help="output folder of the whole sign-off run")
    parser.add_argument("--config", default="signoff/tabor_bfu.toml")
    parser.add_argument("--limits", default="signoff/tabor_bfu.limits.toml")
    parser.add_argument("--run", default="", help="name of the run")
    parser.add_argument("--layout-commit", default="", help="commit that the layout was built from")
    parser.add_argument("--out", required=True, help="result to write (.rst); the map and figures go beside it")
    args = parser.parse_args()

    signoff = Path(args.signoff)
    out = Path(args.out)
    try:
        for path in (args.config, args.limits):
            if not Path(path).is_file():
                raise ResultError(f"missing input {path}")
        config = tomllib.loads(Path(args.config).read_text())
        limits = tomllib.loads(Path(args.limits).read_text())
        # The sources may stand in a file that the configuration includes
        sources = config.get("power", {}).get("sources", {})
        included = config.get("include", [])
        for path in [included] if isinstance(included, str) else included:
            if not sources and Path(path).is_file():
                sources = tomllib.loads(Path(path).read_text()).get("power", {}).get("sources", {})
        for rail in RAILS:
            if not sources.get(rail):
                raise ResultError(f"{args.config} gives no [power] sources for {rail}")
        macro_mw = limits.get("power", {}).get("macro_mw", {}).get(SRAM_CELL)
        if macro_mw is None:
            raise ResultError(f"{args.limits} gives no [power] macro_mw for {SRAM_CELL}")
        limit_pct = limits.get("limits", {}).get("ir_drop_pct")
        if limit_pct is None:
            raise ResultError(f"{args.limits} gives no ir_drop_pct limit")

        print(f"ir result: reading {signoff}", flush=True)
        report = read_report(signoff)
        figures = report.get("figures", {})
        for key in ("power_mw", "macro_power_mw", "ir_drop_mv", "ir_drop_pct"):
            if key not in figures:
                raise ResultError(f"the sign-off report has no figure {key}")
        workload = next((item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"), None)
        if workload is None:
            raise ResultError("the sign-off power check names no workload")
        die = (figures.get("die_width_um"), figures.get("die_height_um"))
        if None in die:
            raise ResultError("the sign-off report has no die size")

        rails = {}
        for rail in RAILS:
            log = read_log(signoff, rail)
            points, worst = read_voltages(signoff, rail, log["supply_v"])
            if abs(worst["drop"] - log["worst_drop_v"]) > 0.05e-3:
                raise ResultError(f"{rail}: the voltages give {worst['drop'] * 1e3:.2f} mV, "
                                  f"the solver's log {log['worst_drop_v'] * 1e3:.2f} mV")
            if abs(log["power_w"] * 1e3 - figures["power_mw"]) > 0.01 * figures["power_mw"]:
                raise ResultError(f"{rail}: the solver took {log['power_w'] * 1e3:.2f} mW, "
                                  f"the power check {figures['power_mw']:.2f} mW")
            rails[rail] = {"points": points, "worst": worst, **log}
        supply = rails["VDD"]["supply_v"]
        limit_v = limit_pct / 100 * supply
        srams, sram_mw = read_sram_power(signoff)
    except ResultError as error:
        print(f"ir result: FAIL {error}")
        return 1

    # Write the map
    layout = run_label(args.run, args.layout_commit)
    picture = out.with_suffix(".png")
    try:
        draw_map(picture, rails, die, supply, limit_pct, sources, {
            "Title": f"Static IR drop of VDD (left) and VSS (right), {layout}",
            "Software": "scripts/ir_result.py",
            "Comment": f"colour from no drop to {limit_pct:g}% of the {supply:g} V supply ({limit_v * 1e3:.0f} mV), "
                       "white squares are supply points, the magenta cross is the worst terminal",
        })
    except ResultError as error:
        print(f"ir result: FAIL {error}")
        return 1
    print(f"ir result: wrote {picture}")

    # Write the result
    sram_assumed = srams * macro_mw
    lines = [
        "Static IR drop",
        "==============",
        "",
        f"Layout of {layout}. This is an estimate, because the SRAM macros' power is",
        f"assumed: each of the {srams} {SRAM_CELL} macros gets {macro_mw:g} mW on top of what its",
        "Liberty model states, and the model carries no measured power data.",
        "",
        "=====  =========  =======  ===================  ==============================",
        "Rail   Drop (mV)  Share    Location (x, y um)   Worst terminal",
        "=====  =========  =======  ===================  ==============================",
    ]
    for rail in RAILS:
        worst = rails[rail]["worst"]
        location = f"{worst['x']:.2f}, {worst['y']:.2f}"
        lines.append(f"{rail:<5}  {worst['drop'] * 1e3:<9.2f}  {worst['drop'] / supply:<7.2%}  {location:<19}  "
                     f"{worst['instance']}/{worst['terminal']}")
    lines += [
        "=====  =========  =======  ===================  ==============================",
        "",
        f"The limit is {limit_pct:g}% of {supply:g} V, {limit_v * 1e3:.0f} mV per rail. Coordinates count from the",
        "die's lower-left corner.",
        "",
        "Power",
        "-----",
        "",
        f"The drop rests on {figures['power_mw']:.2f} mW at the typical corner, from the sign-off power check:",
        f"{workload}. Of this, the SRAM macros take {figures['macro_power_mw']:.2f} mW,",
        f"{sram_assumed:.2f} mW assumed ({srams} x {macro_mw:g} mW) and {figures['macro_power_mw'] - sram_assumed:.2f} mW "
        "from their model.",
        "",
        "Supply points",
        "-------------",
        "",
        "Each rail is fed only at the points below, on M9, which model the DPU's",
        "bumps, and not over all of its straps.",
        "",
    ]
    for rail in RAILS:
        xs = sorted({x for _, x, _ in sources[rail]})
        ys = sorted({y for _, _, y in sources[rail]})
        layers = sorted({layer for layer, _, _ in sources[rail]})
        lines += [f"* {rail}: {len(sources[rail])} points on {', '.join(layers)}, at x = "
                  + ", ".join(f"{x:g}" for x in xs) + " and y = " + ", ".join(f"{y:g}" for y in ys) + " um."]
    lines += [
        "",
        "Map",
        "---",
        "",
        f"``{picture.name}`` shows the worst drop in each {BIN_UM:g} um square, VDD on the left and VSS on the",
        "right, each headed by its rail and worst drop. The colour runs from blue (no drop) to red",
        f"({limit_pct:g}% of the {supply:g} V supply, {limit_v * 1e3:.0f} mV, the limit), and the scale below is",
        "labelled in percent of the supply at quarters of the limit. White squares are the supply",
        "points, the magenta cross is the worst terminal, and grey has no terminal (the SRAM",
        "macros). It is drawn from the sign-off ir check's terminal voltages.",
    ]
    out.write_text("\n".join(lines) + "\n")
    summary = {
        "run": args.run, "layout_commit": args.layout_commit, "supply_v": supply, "limit_mv": limit_v * 1e3,
        "power_mw": figures["power_mw"], "macro_power_mw": figures["macro_power_mw"],
        "sram_count": srams, "sram_assumed_mw": macro_mw, "workload": workload,
        "rails": {rail: {key: value for key, value in rails[rail]["worst"].items()} for rail in RAILS},
    }
    out.with_suffix(".json").write_text(json.dumps(summary, indent=1) + "\n")
    print("\n".join(lines))
    print(f"ir result: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

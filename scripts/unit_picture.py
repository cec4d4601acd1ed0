#!/usr/bin/env python3
# Placement picture by unit

import argparse
import csv
import os
import struct
import sys
import zlib

import numpy

from picture_text import GLYPH_ADVANCE, GLYPH_ROWS, GLYPHS

UNIT_COLOURS = {
    "u_ingress": "e41a1c",
    "u_admit": "ff7f00",
    "u_bank0": "00441b",
    "u_bank1": "2e8b57",
    "u_bank2": "7fbf3f",
    "u_bank3": "b8e186",
    "u_return0": "8c2d04",
    "u_return1": "cc4c02",
    "u_return2": "ec7014",
    "u_return3": "fe9929",
    "u_host0": "1f78b4",
    "u_host1": "6a3d9a",
    "u_host2": "e7298a",
    "u_host3": "17becf",
    "u_credit0": "4a2a0a",
    "u_credit1": "7f4f1f",
    "u_credit2": "a6761d",
    "u_credit3": "d9a441",
    "u_regs": "e6c000",
    "u_clocks": "000000",
}
NO_UNIT_COLOUR = "bdbdbd"
CORE_COLOUR = "ffffff"
DIE_COLOUR = "ececec"
PAPER_COLOUR = "ffffff"
INK_COLOUR = "000000"

# Legend rows, each a list of swatches and a label
FULL_LEGEND = [([unit], unit) for unit in UNIT_COLOURS if unit != "u_clocks"] + [
    (["u_clocks"], "u_clocks, clock tree"),
    ([None], "no unit (repair, hold, taps)"),
    (["macro"], "sram macro"),
]
SMALL_LEGEND = [
    (["u_ingress"], "u_ingress"),
    (["u_admit"], "u_admit"),
    ([f"u_bank{index}" for index in range(4)], "u_bank0-3"),
    ([f"u_return{index}" for index in range(4)], "u_return0-3"),
    ([f"u_host{index}" for index in range(4)], "u_host0-3"),
    ([f"u_credit{index}" for index in range(4)], "u_credit0-3"),
    (["u_regs"], "u_regs"),
    (["u_clocks"], "clocks"),
    ([None], "no unit"),
    (["macro"], "sram macro"),
]


def fail(message):
    print(f"unit picture: FAIL {message}")
    sys.exit(1)


def rgb(colour):
    return numpy.array([int(colour[index:index + 2], 16) for index in (0, 2, 4)], dtype=numpy.float32)


def tint(colour, share):
    return rgb(PAPER_COLOUR) * (1 - share) + rgb(colour) * share


def glyph_mask(character):
    character = character.lower()
    if character not in GLYPHS:
        fail(f"no glyph for {character!r} in the legend")
    mask = numpy.zeros((GLYPH_ROWS, 5), dtype=bool)
    for row, line in enumerate(GLYPHS[character].split("|") if GLYPHS[character] else []):
        mask[row] = [pixel == "#" for pixel in line]
    return mask


def draw_text(image, text, left, top, size):
    for position, character in enumerate(text):
        mask = numpy.kron(glyph_mask(character), numpy.ones((size, size), dtype=bool))
        x = left + position * GLYPH_ADVANCE * size
        image[top:top + mask.shape[0], x:x + mask.shape[1]][mask] = rgb(INK_COLOUR)


def draw_frame(image, left, top, right, bottom, colour, width):
    ink = rgb(colour)
    image[top:top + width, left:right] = ink
    image[bottom - width:bottom, left:right] = ink
    image[top:bottom, left:left + width] = ink
    image[top:bottom, right - width:right] = ink


def read_rows(path, columns):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"no column {missing[0]} in {path}")
        return list(reader)


# Read the die, the core, the table's count and every placed instance
def read_layout(places_path, outline_path, table_path):
    box_columns = ("x_um", "y_um", "width_um", "height_um")
    place_rows = read_rows(places_path, ("name", "unit", "class") + box_columns)
    outline_rows = read_rows(outline_path, ("area",) + box_columns)
    table_rows = read_rows(table_path, ("section", "instances"))

    areas = {}
    for row in outline_rows:
        areas[row["area"]] = tuple(float(row[key]) for key in box_columns)
    for area in ("die", "core"):
        if area not in areas:
            fail(f"no {area} in {outline_path}")

    expected = None
    for row in table_rows:
        if row["section"] == "total":
            expected = int(row["instances"])
    if expected is None:
        fail(f"no total of placed instances in {table_path}")

    die_x, die_y, die_width, die_height = areas["die"]
    instances = []
    for row in place_rows:
        try:
            x, y, width, height = (float(row[key]) for key in box_columns)
        except (TypeError, ValueError):
            fail(f"unreadable box of instance {row['name']} in {places_path}")
        unit = row["unit"]
        if row["class"] == "macro":
            key = "macro"
        elif unit:
            key = unit
        elif row["class"].startswith("clock_"):
            key = "u_clocks"
        else:
            key = None
        if unit and unit not in UNIT_COLOURS:
            fail(f"instance {row['name']} is in unit {unit}, which has no colour")
        if (width <= 0 or height <= 0 or x < die_x or y < die_y
                or x + width > die_x + die_width + 1e-3 or y + height > die_y + die_height + 1e-3):
            fail(f"instance {row['name']} at ({x:.3f}, {y:.3f}) size {width:.3f} x {height:.3f}"
                 " lies outside the die")
        instances.append((key, unit, x - die_x, y - die_y, width, height))
    if len(instances) != expected:
        fail(f"{len(instances)} instances in {places_path} against {expected} placed in {table_path}")
    core_x, core_y, core_width, core_height = areas["core"]
    return (die_width, die_height), (core_x - die_x, core_y - die_y, core_width, core_height), instances


# Paint the cells at three times the scale and average down, so that rows
# thinner than a pixel still show their colour
def draw_layout(die, core, instances, scale):
    oversample = 3
    fine = scale * oversample
    width = int(round(die[0] * scale))
    height = int(round(die[1] * scale))
    keys = [None] + list(UNIT_COLOURS)
    palette = numpy.stack([rgb(NO_UNIT_COLOUR)] + [rgb(UNIT_COLOURS[unit]) for unit in UNIT_COLOURS]
                          + [rgb(DIE_COLOUR), rgb(CORE_COLOUR)])
    die_index, core_index = len(keys), len(keys) + 1
    index = numpy.full((height * oversample, width * oversample), die_index, dtype=numpy.uint8)

    def span(x, y, box_width, box_height, unit_scale):
        left = int(round(x * unit_scale))
        right = max(left + 1, int(round((x + box_width) * unit_scale)))
        top = int(round((die[1] - y - box_height) * unit_scale))
        bottom = max(top + 1, int(round((die[1] - y) * unit_scale)))
        return left, top, right, bottom

    left, top, right, bottom = span(*core, fine)
    index[top:bottom, left:right] = core_index
    macros = []
    for key, unit, x, y, box_width, box_height in instances:
        if key == "macro":
            macros.append((unit, span(x, y, box_width, box_height, scale)))
            continue
        left, top, right, bottom = span(x, y, box_width, box_height, fine)
        index[top:bottom, left:right] = keys.index(key)

    image = palette[index].reshape(height, oversample, width, oversample, 3).mean(axis=(1, 3))

    # Outline the macros, the core and the die
    for unit, (left, top, right, bottom) in macros:
        image[top:bottom, left:right] = tint(UNIT_COLOURS.get(unit, NO_UNIT_COLOUR), 0.25)
        draw_frame(image, left, top, right, bottom, INK_COLOUR, max(1, int(scale // 3)))
    left, top, right, bottom = span(*core, scale)
    draw_frame(image, left, top, right, bottom, "707070", 1)
    draw_frame(image, 0, 0, width, height, INK_COLOUR, max(1, int(scale // 3)))
    return image, len(macros)


# Swatches come from colours, the unit colours unless given, and a framed
# key is drawn light inside a frame, as a macro is in the layout
def draw_legend(rows, title, size, height, colours=None, framed=("macro",)):
    if colours is None:
        colours = dict(UNIT_COLOURS, macro=UNIT_COLOURS["u_bank1"])
    line = 12 * size
    swatch = 8 * size
    widest = max(len(swatches) * (swatch + size) + GLYPH_ADVANCE * size * (len(label) + 1)
                 for swatches, label in rows)
    width = max(widest, GLYPH_ADVANCE * size * len(title)) + 8 * size
    needed = line * (len(rows) + 2) + 4 * size
    image = numpy.empty((max(height, needed), width, 3), dtype=numpy.float32)
    image[:] = rgb(PAPER_COLOUR)
    draw_text(image, title, 4 * size, 2 * size, size)
    top = 2 * size + 2 * line
    for swatches, label in rows:
        left = 4 * size
        for key in swatches:
            if key in framed:
                image[top:top + swatch, left:left + swatch] = tint(colours[key], 0.25)
                draw_frame(image, left, top, left + swatch, top + swatch, INK_COLOUR, size)
            else:
                image[top:top + swatch, left:left + swatch] = rgb(colours[key] if key else NO_UNIT_COLOUR)
            left += swatch + size
        draw_text(image, label, left + GLYPH_ADVANCE * size - swatch // 2, top, size)
        top += line
    return image


def write_png(path, image, text, label="unit picture"):
    pixels = numpy.clip(numpy.rint(image), 0, 255).astype(numpy.uint8)
    height, width = pixels.shape[:2]
    raw = numpy.hstack([numpy.zeros((height, 1), dtype=numpy.uint8), pixels.reshape(height, width * 3)])

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    parts = [b"\x89PNG\r\n\x1a\n", chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))]
    for keyword, value in text.items():
        parts.append(chunk(b"tEXt", keyword.encode("latin-1") + b"\x00" + value.encode("latin-1")))
    parts += [chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)), chunk(b"IEND", b"")]
    with open(path, "wb") as handle:
        handle.write(b"".join(parts))
    print(f"{label}: wrote {path}, {width} x {height}")


# Set the legend to the right of a layout image, padding the shorter of the two
def add_legend(layout, legend, size, title, colours=None, framed=("macro",)):
    margin = numpy.empty((layout.shape[0], 4 * size, 3), dtype=numpy.float32)
    margin[:] = rgb(PAPER_COLOUR)
    key = draw_legend(legend, title, size, layout.shape[0], colours, framed)
    left = numpy.hstack([layout, margin])
    if key.shape[0] > left.shape[0]:
        padding = numpy.empty((key.shape[0] - left.shape[0], left.shape[1], 3), dtype=numpy.float32)
        padding[:] = rgb(PAPER_COLOUR)
        left = numpy.vstack([left, padding])
    return numpy.hstack([left, key])


def picture(die, core, instances, layout_width, legend, size, title):
    layout, macro_count = draw_layout(die, core, instances, layout_width / die[0])
    return add_legend(layout, legend, size, title), macro_count


def main():
    parser = argparse.ArgumentParser(description="Draw the placement with every unit in its own colour.")
    parser.add_argument("--places", required=True, help="instance CSV of the instance table")
    parser.add_argument("--outline", required=True, help="die and core CSV of the instance table")
    parser.add_argument("--table", required=True, help="instance_table.csv, for the count of placed instances")
    parser.add_argument("--image", required=True)
    parser.add_argument("--small", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--source", required=True, help="layout named in the pictures")
    parser.add_argument("--width", type=int, default=1000, help="layout width of the full picture in pixels")
    parser.add_argument("--small-width", type=int, default=220)
    arguments = parser.parse_args()

    print(f"unit picture: reading {arguments.places}")
    die, core, instances = read_layout(arguments.places, arguments.outline, arguments.table)
    counts = {}
    for key, *_ in instances:
        counts[key] = counts.get(key, 0) + 1
    print(f"unit picture: {len(instances)} instances in a die of {die[0]:.2f} x {die[1]:.2f} um")
    for key in list(UNIT_COLOURS) + [None, "macro"]:
        print(f"unit picture: {key or 'no unit'}: {counts.get(key, 0)}")

    text = {
        "Title": f"{arguments.title} placement by unit",
        "Software": "make unit-picture: scripts/unit_picture.py on the units of scripts/instance_table.tcl",
        "Source": arguments.source,
    }
    for path, width, legend, size in ((arguments.image, arguments.width, FULL_LEGEND, 2),
                                      (arguments.small, arguments.small_width, SMALL_LEGEND, 1)):
        print(f"unit picture: drawing {path} with a layout {width} pixels wide")
        image, macro_count = picture(die, core, instances, width, legend, size, arguments.title)
        if macro_count == 0:
            fail(f"no SRAM macro in {arguments.places}")
        write_png(path, image, text)
    print(f"unit picture: PASS {len(instances)} instances drawn")


if __name__ == "__main__":
    main()

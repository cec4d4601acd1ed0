#!/usr/bin/env python3
# Clock tree picture by part

import argparse
import csv
import os
import sys

import numpy

from unit_picture import (CORE_COLOUR, DIE_COLOUR, INK_COLOUR, UNIT_COLOURS, add_legend, draw_frame, rgb,
                          tint, write_png)

PART_COLOURS = {
    "trunk": INK_COLOUR,
    "ingress": UNIT_COLOURS["u_ingress"],
    "buffer": UNIT_COLOURS["u_admit"],
    "host0": UNIT_COLOURS["u_host0"],
    "host1": UNIT_COLOURS["u_host1"],
    "host2": UNIT_COLOURS["u_host2"],
    "host3": UNIT_COLOURS["u_host3"],
    "ungated": "33a02c",
    "sram": "8c510a",
}
MACRO_COLOUR = "808080"
CELL_KEY = "cell"
KINDS = ("die", "core", "macro", "cell", "driver", "load", "sink")


def fail(message):
    print(f"clock picture: FAIL {message}")
    sys.exit(1)


def number(text, row_number, column):
    try:
        return float(text)
    except (TypeError, ValueError):
        fail(f"row {row_number}: {column} {text!r} is not a number")


# Read the outline, the macros, the clock cells and every net's driver and loads
def read_dump(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    columns = ("kind", "part", "net", "name", "x_um", "y_um", "width_um", "height_um")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or tuple(header) != columns:
            fail(f"{path} does not begin with the header {','.join(columns)}")
        areas, macros, cells, drivers, loads = {}, [], [], {}, []
        for row_number, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                fail(f"row {row_number}: {len(row)} fields, not {len(columns)}")
            kind, part, net, name = row[:4]
            if kind not in KINDS:
                fail(f"row {row_number}: unknown kind {kind!r}")
            x, y = (number(row[index], row_number, columns[index]) for index in (4, 5))
            if kind in ("die", "core", "macro", "cell"):
                box = (x, y) + tuple(number(row[index], row_number, columns[index]) for index in (6, 7))
                if box[2] <= 0 or box[3] <= 0:
                    fail(f"row {row_number}: {kind} {name} has no area")
            if kind in ("die", "core"):
                if kind in areas:
                    fail(f"row {row_number}: a second {kind}")
                areas[kind] = box
                continue
            if kind == "macro":
                macros.append((name, box))
                continue
            if not part:
                fail(f"row {row_number}: {kind} {name} has an empty part")
            if part not in PART_COLOURS:
                fail(f"row {row_number}: {kind} {name} is in part {part!r}, which has no colour")
            if not net:
                fail(f"row {row_number}: {kind} {name} names no net")
            if kind == "cell":
                cells.append((part, box))
            elif kind == "driver":
                if net in drivers:
                    fail(f"row {row_number}: net {net} has a second driver {name}")
                drivers[net] = (part, x, y)
            else:
                loads.append((kind, part, net, name, x, y))
    for area in ("die", "core"):
        if area not in areas:
            fail(f"no {area} in {path}")

    # Pair each load with its net's driver
    segments = []
    for kind, part, net, name, x, y in loads:
        if net not in drivers:
            fail(f"load {name} is on net {net}, which has no driver")
        driver_part, driver_x, driver_y = drivers[net]
        if part != driver_part and not (kind == "sink" and part == "sram"):
            fail(f"load {name} is in part {part}, its net {net} in part {driver_part}")
        segments.append((kind, part, driver_x, driver_y, x, y))
    return areas, macros, cells, segments


# Draw lines one pixel wide, or thicker by whole pixels, by sampling each
# at no more than one pixel a step
def draw_lines(image, lines, colour, width=1):
    if not len(lines):
        return
    lines = numpy.asarray(lines, dtype=numpy.float64)
    starts, ends = lines[:, :2], lines[:, 2:]
    steps = numpy.ceil(numpy.abs(ends - starts).max(axis=1)).astype(int) + 1
    owner = numpy.repeat(numpy.arange(len(lines)), steps)
    position = numpy.arange(steps.sum()) - numpy.repeat(numpy.cumsum(steps) - steps, steps)
    share = position / numpy.maximum(steps - 1, 1)[owner]
    points = starts[owner] + (ends - starts)[owner] * share[:, None]
    columns = numpy.rint(points[:, 0]).astype(int)
    rows = numpy.rint(points[:, 1]).astype(int)
    height, image_width = image.shape[:2]
    for offset_row in range(-(width // 2), width - width // 2):
        for offset_column in range(-(width // 2), width - width // 2):
            keep_rows = numpy.clip(rows + offset_row, 0, height - 1)
            keep_columns = numpy.clip(columns + offset_column, 0, image_width - 1)
            image[keep_rows, keep_columns] = rgb(colour)


def draw_tree(areas, macros, cells, segments, layout_width, marker):
    die_x, die_y, die_width, die_height = areas["die"]
    scale = layout_width / die_width
    width = int(round(die_width * scale))
    height = int(round(die_height * scale))

    def point(x, y):
        return (x - die_x) * scale, (die_y + die_height - y) * scale

    def span(box):
        x, y, box_width, box_height = box
        left, bottom = point(x, y)
        right, top = point(x + box_width, y + box_height)
        return int(round(left)), int(round(top)), max(int(round(left)) + 1, int(round(right))), \
            max(int(round(top)) + 1, int(round(bottom)))

    image = numpy.empty((height, width, 3), dtype=numpy.float32)
    image[:] = rgb(DIE_COLOUR)
    left, top, right, bottom = span(areas["core"])
    image[top:bottom, left:right] = rgb(CORE_COLOUR)
    draw_frame(image, left, top, right, bottom, "707070", 1)
    for name, box in macros:
        left, top, right, bottom = span(box)
        image[top:bottom, left:right] = tint(MACRO_COLOUR, 0.25)
        draw_frame(image, left, top, right, bottom, MACRO_COLOUR, 1)

    # Draw the leaf wires first, the wires between clock cells over them,
    # and the trunk last and thick
    for kinds in (("sink",), ("load",)):
        for part in PART_COLOURS:
            if part == "trunk":
                continue
            lines = [point(driver_x, driver_y) + point(x, y)
                     for kind, segment_part, driver_x, driver_y, x, y in segments
                     if kind in kinds and segment_part == part]
            draw_lines(image, lines, PART_COLOURS[part])
    trunk = [point(driver_x, driver_y) + point(x, y)
             for kind, part, driver_x, driver_y, x, y in segments if part == "trunk"]
    draw_lines(image, trunk, PART_COLOURS["trunk"], 1 + marker // 2)

    # Mark each clock cell with a small square in its part's colour, and
    # each SRAM clock pin with a larger one, since its wire is only as long
    # as the buffer beside it
    def mark(x, y, colour, side):
        centre_x, centre_y = point(x, y)
        left = max(0, int(round(centre_x)) - side // 2)
        top = max(0, int(round(centre_y)) - side // 2)
        right, bottom = min(width, left + side), min(height, top + side)
        image[top:bottom, left:right] = rgb(colour)
        if side > 3:
            draw_frame(image, left, top, right, bottom, INK_COLOUR, 1)

    for part, (x, y, box_width, box_height) in cells:
        mark(x + box_width / 2, y + box_height / 2, PART_COLOURS[part], marker)
    for kind, part, driver_x, driver_y, x, y in segments:
        if kind == "sink" and part == "sram":
            mark(x, y, PART_COLOURS["sram"], 2 * marker - 1)
    draw_frame(image, 0, 0, width, height, INK_COLOUR, 1)
    return image


def main():
    parser = argparse.ArgumentParser(description="Draw the clk_core tree with every part in its own colour.")
    parser.add_argument("--dump", required=True, help="segment CSV of scripts/clock_tree_dump.tcl")
    parser.add_argument("--image", required=True)
    parser.add_argument("--small", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--source", required=True, help="layout named in the pictures")
    parser.add_argument("--width", type=int, default=900, help="layout width of the full picture in pixels")
    parser.add_argument("--small-width", type=int, default=300)
    arguments = parser.parse_args()

    print(f"clock picture: reading {arguments.dump}")
    areas, macros, cells, segments = read_dump(arguments.dump)
    sinks = {part: 0 for part in PART_COLOURS}
    for kind, part, *_ in segments:
        if kind == "sink":
            sinks[part] += 1
    for part in PART_COLOURS:
        if not any(segment[1] == part for segment in segments):
            fail(f"part {part} is empty, with no wire in {arguments.dump}")
    print(f"clock picture: {len(segments)} wires, {len(cells)} clock cells, {len(macros)} macros")
    for part, count in sinks.items():
        if part != "trunk":
                print(f"clock picture: {part}: {count} sinks")

    # Legend of parts with their sinks
    colours = dict(PART_COLOURS, macro=MACRO_COLOUR, cell="ffffff")
    legend = [(["trunk"], "trunk to the gates")]
    legend += [([part], f"{part}, {sinks[part]} sinks") for part in PART_COLOURS if part not in ("trunk", "sram")]
    legend += [(["sram"], f"sram clock pin, {sinks['sram']}")]
    legend += [([CELL_KEY], "clock cell"), (["macro"], "sram macro")]
    text = {
        "Title": f"{arguments.title} clk_core tree by part",
        "Software": "make clock-picture: scripts/clock_picture.py on the dump of scripts/clock_tree_dump.tcl",
        "Source": arguments.source,
    }
    for path, width, size, marker in ((arguments.image, arguments.width, 2, 5),
                                      (arguments.small, arguments.small_width, 1, 2)):
        print(f"clock picture: drawing {path} with a layout {width} pixels wide")
        layout = draw_tree(areas, macros, cells, segments, width, marker)
        image = add_legend(layout, legend, size, arguments.title, colours, framed=("macro", CELL_KEY))
        write_png(path, image, text, "clock picture")
    print(f"clock picture: PASS {sum(sinks.values())} sinks drawn")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Placement picture with an ECO's cells marked

import argparse
import sys

import numpy

from unit_picture import (INK_COLOUR, UNIT_COLOURS, add_legend, draw_frame, read_layout, read_rows, rgb, tint,
                          write_png)

ECO_COLOUR = "d7191c"
OTHER_COLOUR = "c8c8c8"


def fail(message):
    print(f"eco picture: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="draws a placement with the ECO's cells marked")
    parser.add_argument("--places", required=True, help="instance CSV of the instance table")
    parser.add_argument("--outline", required=True, help="die and core CSV of the instance table")
    parser.add_argument("--table", required=True, help="instance_table.csv, for the count of placed instances")
    parser.add_argument("--marked", required=True, help="file of the ECO's cells, one name a line")
    parser.add_argument("--image", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=1000, help="layout width in pixels")
    args = parser.parse_args()

    # Read the layout and the ECO's cells
    die, core, instances = read_layout(args.places, args.outline, args.table)
    names = [row["name"] for row in read_rows(args.places, ("name",))]
    try:
        marked = {line.strip().replace("\\", "") for line in open(args.marked) if line.strip()}
    except OSError as error:
        fail(f"cannot read {args.marked}: {error}")
    if not marked:
        fail(f"{args.marked} lists no cell")
    placed = {name.replace("\\", "") for name in names}
    missing = sorted(marked - placed)
    if missing:
        fail(f"{len(missing)} marked cells are not placed, such as {missing[0]}")
    print(f"eco picture: {len(instances)} placed instances, {len(marked)} of them the ECO's")

    # Paint the start cells pale by unit and the ECO's cells over them
    scale = args.width / die[0]
    width = int(round(die[0] * scale))
    height = int(round(die[1] * scale))
    image = numpy.empty((height, width, 3), dtype=numpy.float32)
    image[:] = rgb("ffffff")

    def span(x, y, box_width, box_height):
        left = int(round(x * scale))
        right = max(left + 1, int(round((x + box_width) * scale)))
        top = int(round((die[1] - y - box_height) * scale))
        bottom = max(top + 1, int(round((die[1] - y) * scale)))
        return left, top, right, bottom

    eco_boxes = []
    macros = []
    for name, (key, unit, x, y, box_width, box_height) in zip(names, instances):
        box = span(x, y, box_width, box_height)
        if key == "macro":
            macros.append(box)
        elif name.replace("\\", "") in marked:
            eco_boxes.append(box)
        else:
            colour = tint(UNIT_COLOURS[key], 0.2) if key else rgb(OTHER_COLOUR)
            left, top, right, bottom = box
            image[top:bottom, left:right] = colour
    for left, top, right, bottom in macros:
        image[top:bottom, left:right] = rgb("e0e0e0")
        draw_frame(image, left, top, right, bottom, INK_COLOUR, 1)
    for left, top, right, bottom in eco_boxes:
        image[max(0, top - 1):bottom + 1, max(0, left - 1):right + 1] = rgb(ECO_COLOUR)
    draw_frame(image, 0, 0, width, height, INK_COLOUR, 1)

    legend = [(["eco"], f"ECO cells ({len(marked)})"), (["start"], "start cells, pale by unit"),
              (["macro"], "sram macro")]
    colours = {"eco": ECO_COLOUR, "start": "a6cee3", "macro": "e0e0e0"}
    picture = add_legend(image, legend, 2, args.title, colours)
    write_png(args.image, picture, {"Title": args.title}, label="eco picture")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Congestion map over a picture of the die"""

import argparse
import re
import subprocess
import sys

COLOURS = ("yellow", "orange", "red")


def fail(message):
    sys.exit("congestion map: " + message)


def read_die(path):
    """die box of a DEF in microns"""
    units = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                if not units:
                    fail("no UNITS before DIEAREA in %s" % path)
                return tuple(int(value) / units for value in found.groups())
    fail("no DIEAREA in %s" % path)


def read_table(path):
    """measure named in the header, and the rows x1 y1 x2 y2 value layer"""
    measure = "usage"
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("#"):
                if len(fields) == 7:
                    measure = fields[5]
                continue
            if len(fields) != 6:
                continue
            try:
                box = tuple(float(value) for value in fields[:5])
            except ValueError:
                continue
            rows.append((box, fields[5]))
    return measure, rows


def main():
    parser = argparse.ArgumentParser(description="Draw the crowded places of a global route over a picture of the die.")
    parser.add_argument("--table", required=True, help="x1 y1 x2 y2 value layer, in um")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF that gives the die box")
    parser.add_argument("--picture", required=True, help="PNG of exactly the die area")
    parser.add_argument("--output", required=True)
    parser.add_argument("--classes", type=float, nargs=3, default=[90, 100, 110],
                        help="lower bounds of the three colours, ascending")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()
    if sorted(args.classes) != args.classes:
        fail("classes %s are not ascending" % args.classes)

    # Read the die and the table.
    die = read_die(args.def_path)
    measure, rows = read_table(args.table)
    if not rows:
        fail("no row can be read in %s" % args.table)
    print("congestion map: %d rows of %s, die %.2f %.2f %.2f %.2f um" % ((len(rows), measure) + die))

    # Scale the die onto the picture.
    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])
    if abs(scale_x - scale_y) > 0.02 * scale_x:
        fail("the picture is %dx%d, not the die's aspect" % (width, height))

    # Sort the rows into classes, the highest drawn last.
    classes = [[] for _ in COLOURS]
    below = 0
    for box, _ in rows:
        value = box[4]
        level = sum(value >= bound for bound in args.classes) - 1
        if level < 0:
            below += 1
            continue
        classes[level].append(box)
    if not any(classes):
        fail("no row of %s reaches %g %s" % (args.table, args.classes[0], measure))

    # Draw each place at least 3 pixels wide, so that small ones stay visible.
    draws = []
    for colour, boxes in zip(COLOURS, classes):
        draws += ["-stroke", colour, "-fill", colour]
        for x1, y1, x2, y2, _ in boxes:
            left = (x1 - die[0]) * scale_x
            right = max((x2 - die[0]) * scale_x, left + 3)
            top = height - (y2 - die[1]) * scale_y
            bottom = max(height - (y1 - die[1]) * scale_y, top + 3)
            draws += ["-draw", "rectangle %.1f,%.1f %.1f,%.1f" % (left, top, right, bottom)]
    subprocess.run(["convert", args.picture, "-strokewidth", "1"] + draws
                   + ["-resize", "%dx" % args.width, "-alpha", "off", "-colors", "64", args.output], check=True)

    # legend
    bounds = args.classes + [None]
    for colour, boxes, low, high in zip(COLOURS, classes, bounds, bounds[1:]):
        span = "%g or more" % low if high is None else "%g to under %g" % (low, high)
        worst = max((box[4] for box in boxes), default=0)
        print("congestion map: %-6s %s %s, %d places, worst %g" % (colour, measure, span, len(boxes), worst))
    if below:
        print("congestion map: %d places under %g %s left out" % (below, args.classes[0], measure))
    print("congestion map: wrote %s" % args.output)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Clock trunk drawn over a layout picture"""

import argparse
import re
import subprocess
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    sys.exit("mark_trunk: " + message)


def read_def(path, patterns):
    """die box and the wire segments of the nets whose names match, in DEF units"""
    die = None
    segments = {}
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not found:
        fail("no DIEAREA in %s" % path)
    die = tuple(int(v) for v in found.groups())
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        fail("no NETS section in %s" % path)
    for statement in nets.group(1).split(";\n"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or not any(re.fullmatch(p, head.group(1)) for p in patterns):
            continue
        name = head.group(1)
        for wire in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
            points = []
            for x, y in POINT.findall(wire):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            segments.setdefault(name, []).extend(zip(points, points[1:]))
    return die, segments


def main():
    parser = argparse.ArgumentParser(description="Draw the clock trunk's wires over a picture of the whole die.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--picture", required=True, help="PNG of exactly the die area")
    parser.add_argument("--output", required=True)
    parser.add_argument("--net", action="append", required=True, help="regular expression of a trunk net")
    parser.add_argument("--colour", default="cyan")
    args = parser.parse_args()

    # Read the trunk's wires.
    die, segments = read_def(args.def_path, args.net)
    missing = [p for p in args.net if not any(re.fullmatch(p, name) for name in segments)]
    if missing:
        fail("no routed net matches %s" % ", ".join(missing))
    count = sum(len(s) for s in segments.values())
    print("mark_trunk: %d nets, %d wire segments" % (len(segments), count))

    # Scale the die onto the picture.
    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
    width, height = (int(v) for v in size.stdout.split())
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])
    if abs(scale_x - scale_y) > 0.02 * scale_x:
        fail("the picture is %dx%d, not the die's aspect" % (width, height))

    def pixel(point):
        return "%.1f,%.1f" % ((point[0] - die[0]) * scale_x, height - (point[1] - die[1]) * scale_y)

    draws = ["line %s %s" % (pixel(a), pixel(b)) for net in segments.values() for a, b in net if a != b]
    subprocess.run(["convert", args.picture, "-stroke", args.colour, "-strokewidth", "5", "-fill", "none"]
                   + [item for draw in draws for item in ("-draw", draw)] + [args.output], check=True)
    print("mark_trunk: wrote %s" % args.output)


if __name__ == "__main__":
    main()

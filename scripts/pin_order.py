#!/usr/bin/env python3
"""Pin order of the block"""

import argparse
import csv
import re
import sys

EDGES = ("west", "north", "east", "south")


def read_pins(path):
    """Signal pins of a DEF as (name, direction, layer, x, y) in um, and the die's width and height."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if units is None or die is None or section is None:
        sys.exit(f"pin_order: no UNITS, DIEAREA from the origin or PINS in {path}")
    units = int(units.group(1))
    width, height = (int(value) / units for value in die.groups())

    entries = [" ".join(entry.split()) for entry in section.group(2).split(";")]
    entries = [entry for entry in entries if entry]
    if len(entries) != int(section.group(1)):
        sys.exit(f"pin_order: PINS announces {section.group(1)} pins and holds {len(entries)}")

    pins = []
    for entry in entries:
        name = re.match(r"- (\S+) ", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        if name is None or use is None:
            sys.exit(f"pin_order: cannot read the pin '{entry[:60]}'")
        if use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shape = re.fullmatch(
            r".*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) "
            r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N", entry)
        if direction is None or shape is None or entry.count("+ LAYER") != 1:
            sys.exit(f"pin_order: {name.group(1)} needs one shape, a direction and orientation N")
        layer = shape.group(1)
        x0, y0, x1, y1, x, y = (int(value) for value in shape.groups()[1:])
        pins.append((name.group(1), direction.group(1).lower(), layer,
                     (x + (x0 + x1) / 2) / units, (y + (y0 + y1) / 2) / units))
    return pins, width, height


def edge_of(x, y, width, height):
    """Edge that a pin's centre lies nearest to, and the distance along it from the west or south end."""
    gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
    edge = min(gaps, key=gaps.get)
    position = y if edge in ("west", "east") else x
    return edge, position


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    pins, width, height = read_pins(args.def_file)
    if not pins:
        sys.exit(f"pin_order: no signal pin in {args.def_file}")

    # sort by edge, then along it
    rows = []
    for name, direction, layer, x, y in pins:
        edge, position = edge_of(x, y, width, height)
        rows.append((EDGES.index(edge), position, name, direction, edge, layer, x, y))
    rows.sort()

    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "direction", "edge", "position_um", "layer", "x_um", "y_um"])
        for _, position, name, direction, edge, layer, x, y in rows:
            writer.writerow([name, direction, edge, f"{position:.3f}", layer, f"{x:.3f}", f"{y:.3f}"])

    for edge in EDGES:
        count = sum(1 for row in rows if row[4] == edge)
        layers = sorted({row[5] for row in rows if row[4] == edge})
        print(f"pin_order: {edge} edge, {count} pins on {', '.join(layers) or 'no layer'}")
    print(f"pin_order: {len(rows)} pins written to {args.output}")


if __name__ == "__main__":
    main()

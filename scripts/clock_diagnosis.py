#!/usr/bin/env python3
"""Clock tree diagnosis"""

import argparse
import collections
import statistics
import sys
from pathlib import Path

COLUMNS = ["kind", "name", "master", "x", "y", "parent", "level", "input_arrival", "output_arrival",
           "output_slew", "fanout", "load_pf"]


def fail(message):
    print(f"clock_diagnosis: {message}", file=sys.stderr)
    sys.exit(1)


def read_tree(path):
    if not Path(path).is_file():
        fail(f"no tree table {path}")
    port = None
    cells = {}
    sinks = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("# port "):
            words = line.split()
            port = (words[2], float(words[3]), float(words[4]))
            continue
        fields = line.split("\t")
        if fields == COLUMNS:
            continue
        if len(fields) != len(COLUMNS) or fields[0] not in ("cell", "sink"):
            fail(f"{path} line {number}: cannot read '{line}'")
        row = dict(zip(COLUMNS, fields))
        try:
            for key in ("x", "y", "input_arrival"):
                row[key] = float(row[key])
            row["level"] = int(row["level"])
            if row["kind"] == "cell":
                for key in ("output_arrival", "output_slew", "load_pf"):
                    row[key] = float(row[key])
                row["fanout"] = int(row["fanout"])
        except ValueError:
            fail(f"{path} line {number}: cannot read '{line}'")
        if row["kind"] == "cell":
            cells[row["name"]] = row
        else:
            sinks.append(row)
    if port is None or not cells or not sinks:
        fail(f"{path}: no port, cells or sinks")
    for row in list(cells.values()) + sinks:
        if row["parent"] != "port" and row["parent"] not in cells:
            fail(f"{path}: {row['name']} hangs on {row['parent']}, which is not in the table")
    return port, cells, sinks


def short(master):
    return master.split("__")[-1]


def unit(name):
    return name.split(".")[0].replace("\\", "")


def path_to(cells, sink):
    path = []
    parent = sink["parent"]
    while parent != "port":
        path.append(cells[parent])
        parent = cells[parent]["parent"]
    return list(reversed(path))


def table(rows, header):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def diagnose(label, path, expect):
    port, cells, sinks = read_tree(path)
    if expect and len(sinks) != expect:
        fail(f"{path}: {len(sinks)} sinks, {expect} expected")
    _, port_x, port_y = port
    out = [f"{label}", "-" * len(label), ""]
    latest = max(sinks, key=lambda row: row["input_arrival"])
    earliest = min(sinks, key=lambda row: row["input_arrival"])
    out.append(f"{len(sinks)} clock pins under {len(cells)} tree cells. Latest arrival "
               f"{latest['input_arrival']:.3f} ns at {latest['name']}, earliest {earliest['input_arrival']:.3f} ns, "
               f"spread {latest['input_arrival'] - earliest['input_arrival']:.3f} ns.")
    out.append("")

    # arrival against distance from the port
    bins = collections.defaultdict(list)
    for row in sinks:
        distance = abs(row["x"] - port_x) + abs(row["y"] - port_y)
        row["distance"] = distance
        bins[int(distance // 500)].append(row["input_arrival"])
    rows = [[f"{key * 500} to {key * 500 + 500}", len(values), f"{min(values):.3f}", f"{statistics.mean(values):.3f}",
             f"{max(values):.3f}"] for key, values in sorted(bins.items())]
    out.append("Late arrival at ss against the Manhattan distance from the clock pin (um):")
    out.append("")
    out += table(rows, ["distance", "pins", "earliest", "mean", "latest"])
    out.append("")

    # the latest 1%
    ordered = sorted(sinks, key=lambda row: row["input_arrival"])
    share = ordered[-max(1, len(sinks) // 100):]
    by_unit = collections.defaultdict(list)
    for row in share:
        by_unit[unit(row["name"])].append(row)
    rows = []
    for name, members in sorted(by_unit.items(), key=lambda item: -len(item[1])):
        xs = [row["x"] for row in members]
        ys = [row["y"] for row in members]
        leaves = sorted({row["parent"] for row in members})
        rows.append([name, len(members), f"{min(xs):.0f} to {max(xs):.0f}", f"{min(ys):.0f} to {max(ys):.0f}",
                     f"{statistics.mean(row['distance'] for row in members):.0f}", len(leaves),
                     f"{min(row['input_arrival'] for row in members):.3f}"])
    out.append(f"Units that hold the latest 1% ({len(share)} pins), with their place on the die (um):")
    out.append("")
    out += table(rows, ["unit", "pins", "x", "y", "distance", "leaves", "from (ns)"])
    out.append("")

    # the latest path, level by level
    path = path_to(cells, latest)
    rows = []
    previous = 0.0
    wire_total = 0.0
    cell_total = 0.0
    first_branch = None
    for row in path:
        wire = row["input_arrival"] - previous
        cell = row["output_arrival"] - row["input_arrival"]
        wire_total += wire
        cell_total += cell
        previous = row["output_arrival"]
        if first_branch is None and row["fanout"] > 1:
            first_branch = row
        rows.append([row["level"], row["name"], short(row["master"]), f"{row['x']:.0f}, {row['y']:.0f}",
                     f"{wire:.3f}", f"{cell:.3f}", row["fanout"], f"{row['load_pf']:.3f}", f"{row['output_slew']:.3f}",
                     f"{row['output_arrival']:.3f}"])
    sink_wire = latest["input_arrival"] - previous
    wire_total += sink_wire
    out.append("The latest path (wire is the delay from the driver's output to the cell's input; load in pF):")
    out.append("")
    out += table(rows, ["level", "cell", "master", "at (um)", "wire", "cell", "fanout", "load", "slew", "arrival"])
    out.append("")
    out.append(f"Wire into the register pin {sink_wire:.3f} ns. Cells {cell_total:.3f} ns, wires {wire_total:.3f} ns. "
               f"The tree first branches at {first_branch['name']} ({first_branch['x']:.0f}, {first_branch['y']:.0f}), "
               f"{first_branch['output_arrival']:.3f} ns from the pin.")
    out.append("")

    # each level
    levels = collections.defaultdict(list)
    for row in cells.values():
        levels[row["level"]].append(row)
    sinks_at = collections.Counter(row["level"] for row in sinks)
    rows = []
    for level, members in sorted(levels.items()):
        delays = [row["output_arrival"] - row["input_arrival"] for row in members]
        fanouts = [row["fanout"] for row in members]
        loads = [row["load_pf"] for row in members]
        slews = [row["output_slew"] for row in members]
        masters = collections.Counter(short(row["master"]) for row in members)
        rows.append([level, len(members), f"{min(fanouts)} to {max(fanouts)}", f"{max(loads):.3f}", f"{max(slews):.3f}",
                     f"{min(delays):.3f} to {max(delays):.3f}", sinks_at.get(level, 0),
                     ", ".join(f"{name} {count}" for name, count in masters.most_common(3))])
    out.append("Each level of the tree (level 1 drives from the pin; sinks counted at the level they hang on):")
    out.append("")
    out += table(rows, ["level", "cells", "fanout", "max load", "max slew", "cell delay", "sinks below",
                        "main masters"])
    out.append("")

    # shares of the latest arrival
    below = [row for row in path if row["level"] > first_branch["level"]]
    typical = statistics.median(row["output_arrival"] - row["input_arrival"] for row in cells.values()
                                if row["level"] > first_branch["level"])
    trunk = first_branch["output_arrival"]
    levels_share = len(below) * typical
    excess = latest["input_arrival"] - trunk - levels_share
    total = latest["input_arrival"]
    out.append(f"Shares of the latest arrival ({total:.3f} ns): the way from the pin to the first branch "
               f"{trunk:.3f} ns ({100 * trunk / total:.0f}%), {len(below)} levels below it at the tree's median cell delay of "
               f"{typical:.3f} ns {levels_share:.3f} ns ({100 * levels_share / total:.0f}%), and what the path's levels take "
               f"beyond that median, with the wires, {excess:.3f} ns ({100 * excess / total:.0f}%).")
    out.append("")
    return out


def main():
    parser = argparse.ArgumentParser(description="Diagnosis of a clock tree from its level table.")
    parser.add_argument("--tree", nargs=2, action="append", required=True, metavar=("LABEL", "TABLE"),
                        help="a label and the table written by clock_tree_levels.tcl")
    parser.add_argument("--sinks", type=int, default=0, help="number of clock pins expected")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    lines = [".. Generated by scripts/clock_diagnosis.py (make clock-diagnosis) from the tables of", "   scripts/clock_tree_levels.tcl. Do not edit.", ""]
    for label, path in args.tree:
        print(f"clock_diagnosis: reading {path}")
        lines += diagnose(label, path, args.sinks)
    Path(args.output).write_text("\n".join(lines))
    print(f"clock_diagnosis: written {args.output}")


if __name__ == "__main__":
    main()

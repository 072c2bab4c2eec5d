#!/usr/bin/env python3
"""Cells of the ECO against the frozen layout"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import CheckError, finish, need_files, read_lef, say

CHECK = "check_eco"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_COUNT = 8

# The share in place counts logic and clock cells: plain CORE in the LEF, so
# no tap, decap, fill or antenna diode.
COUNTED_CLASS = "CORE"
MIN_IN_PLACE = 0.95

COMPONENT = re.compile(r"^- (\S+) (\S+) (?:.*? )?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
INSTANCE = re.compile(r"^\s*(sky130_\S+)\s+(\S+)\s*\(", re.M)


def read_components(path):
    """{instance: (master, x, y, orientation)} of a DEF"""
    say(CHECK, f"reading {path}")
    text = Path(path).read_text()
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS\s*$", text, re.S | re.M)
    if match is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = {}
    for item in match.group(2).split(";"):
        item = " ".join(item.split())
        if not item:
            continue
        found = COMPONENT.match(item)
        if found is None:
            raise CheckError(f"{path}: cannot read the component '{item[:80]}'")
        name, master, x, y, orientation = found.groups()
        components[name.replace("\\", "")] = (master, int(x), int(y), orientation)
    if len(components) != int(match.group(1)):
        raise CheckError(f"{path}: COMPONENTS announces {match.group(1)} entries and holds {len(components)}")
    return components


def read_netlist(path):
    """{instance: cell} of a flat netlist"""
    say(CHECK, f"reading {path}")
    instances = {}
    for cell, name in INSTANCE.findall(Path(path).read_text()):
        instances[name.lstrip("\\")] = cell
    if not instances:
        raise CheckError(f"{path}: no cell instance")
    return instances


def gds_cells(path):
    say(CHECK, f"reading {path}")
    try:
        import klayout.db as db
    except ImportError:
        raise CheckError("the klayout module is missing; run the check with the Python of the GDS merge")
    layout = db.Layout()
    layout.read(str(path))
    return {cell.name for cell in layout.each_cell()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen-def", required=True)
    parser.add_argument("--frozen-netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--withdrawn", nargs="+", required=True)
    args = parser.parse_args()

    def body():
        need_files([args.frozen_def, args.frozen_netlist, args.def_file, args.netlist, args.gds] + args.lef)
        failures = []
        masters = read_lef(args.lef)
        withdrawn = set(args.withdrawn)
        if withdrawn - masters.keys():
            raise CheckError(f"withdrawn cells in no LEF: {' '.join(sorted(withdrawn - masters.keys()))}")

        frozen = read_components(args.frozen_def)
        eco = read_components(args.def_file)
        unknown = sorted({master for master, *_ in list(frozen.values()) + list(eco.values())} - masters.keys())
        if unknown:
            raise CheckError(f"cells in no LEF: {' '.join(unknown[:5])}")

        # cells swapped, resized, added, removed and moved
        def counted(master):
            return masters.get(master, {}).get("class") == COUNTED_CLASS

        swapped, resized, moved, in_place = Counter(), 0, 0, 0
        base = [name for name, (master, *_) in frozen.items() if counted(master)]
        for name in base:
            if name not in eco:
                continue
            old, new = frozen[name], eco[name]
            if old[0] != new[0]:
                if old[0] in withdrawn:
                    swapped[f"{old[0]} to {new[0]}"] += 1
                else:
                    resized += 1
            if old[1:] != new[1:]:
                moved += 1
            else:
                in_place += 1
        added = Counter(master for name, (master, *_) in eco.items() if name not in frozen and counted(master))
        removed = [name for name in base if name not in eco]
        for pair, count in sorted(swapped.items()):
            say(CHECK, f"swapped {pair}: {count}")
        say(CHECK, f"resized {resized}, added {sum(added.values())}, removed {len(removed)}, moved {moved}")
        for master, count in added.most_common():
            say(CHECK, f"added {master}: {count}")

        # share of the frozen logic and clock cells at their frozen place
        share = in_place / len(base) if base else 0.0
        say(CHECK, f"{in_place} of {len(base)} logic and clock cells in place, {100 * share:.2f}%")
        if share < MIN_IN_PLACE:
            failures.append(f"{100 * share:.2f}% of the cells in place, under {100 * MIN_IN_PLACE:.0f}%")

        # every SRAM where it was, as it was
        srams = {name: place for name, place in frozen.items() if place[0] == SRAM}
        if len(srams) != SRAM_COUNT:
            raise CheckError(f"the frozen DEF holds {len(srams)} SRAMs, not {SRAM_COUNT}")
        for name, place in sorted(srams.items()):
            now = eco.get(name)
            words = "removed" if now is None else f"at {now[1]} {now[2]} {now[3]}"
            say(CHECK, f"SRAM {name} frozen at {place[1]} {place[2]} {place[3]}, now {words}")
            if now != place:
                failures.append(f"SRAM {name} moved or turned")

        # the netlist holds the DEF's cells
        netlist = read_netlist(args.netlist)
        frozen_netlist = read_netlist(args.frozen_netlist)
        for label, cells, components in (("ECO", netlist, eco), ("frozen", frozen_netlist, frozen)):
            logic = {name: master for name, (master, *_) in components.items() if counted(master)}
            differ = sum(1 for name in logic.keys() | cells.keys() if logic.get(name) != cells.get(name) and
                         (name in logic or counted(cells[name])))
            if differ:
                failures.append(f"the {label} netlist and DEF differ in {differ} logic and clock cells")
        changed = sum(1 for name, cell in netlist.items() if counted(cell) and frozen_netlist.get(name) != cell)
        say(CHECK, f"netlist: {changed} logic and clock cells added or of another cell than in the frozen one")

        # no withdrawn cell in the netlist, the DEF or the GDS
        names = gds_cells(args.gds)
        for where, found in (("instances in the netlist", Counter(netlist.values())),
                             ("instances in the DEF", Counter(master for master, *_ in eco.values())),
                             ("cell names in the GDS", Counter(names))):
            left = {cell: found[cell] for cell in sorted(withdrawn) if found[cell]}
            say(CHECK, f"withdrawn {where}: {sum(left.values())}")
            if left:
                failures.append(f"withdrawn {where}: " + ", ".join(f"{cell} {count}" for cell, count in left.items()))
        missing = sorted({master for master, *_ in eco.values()} - names)
        if missing:
            failures.append(f"cells of the DEF without a layout in the GDS: {' '.join(missing[:5])}")
        return failures

    finish(CHECK, body)


if __name__ == "__main__":
    main()

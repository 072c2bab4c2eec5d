#!/usr/bin/env python3
"""Utilization at the floorplan and at the end"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import CheckError, finish, need_files, read_lef, read_sites, say

CHECK = "check_utilization"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_COUNT = 8
LEFT_OUT = ("CORE SPACER", "CORE WELLTAP")


def sections(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\s*$", text, re.S | re.M)
    if match is None:
        raise CheckError(f"no {name} section")
    items = [" ".join(item.split()) for item in match.group(2).split(";")]
    items = [item for item in items if item]
    for item in items:
        if not item.startswith("- "):
            raise CheckError(f"cannot read the {name} entry '{item[:60]}'")
    if len(items) != int(match.group(1)):
        raise CheckError(f"{name} announces {match.group(1)} entries and holds {len(items)}")
    return [item[2:] for item in items]


def measure(path, masters, sites):
    say(CHECK, f"reading {path}")
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if units is None or die is None:
        raise CheckError(f"{path}: no UNITS or rectangular DIEAREA")
    units = float(units.group(1))

    # The core is the box around the rows, as the placer counts it
    rows = re.findall(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows or len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise CheckError(f"{path}: cannot read the rows")
    boxes = []
    for _, site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            raise CheckError(f"{path}: row site {site} is in no LEF")
        width, height = sites[site]
        x, y = float(x) / units, float(y) / units
        across_um = (int(across) - 1) * float(step_x) / units + width
        up_um = (int(up) - 1) * float(step_y) / units + height
        boxes.append((x, y, x + across_um, y + up_um))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    cell_area = 0.0
    cells = 0
    left_out = {}
    macro_area = 0.0
    macros = 0
    for component in sections(text, "COMPONENTS"):
        words = component.split()
        if len(words) < 2 or words[1] not in masters:
            raise CheckError(f"{path}: component '{component[:60]}' has no LEF view")
        master = masters[words[1]]
        width, height = master["size"]
        if words[1] == SRAM:
            macro_area += width * height
            macros += 1
        elif master["class"].startswith("BLOCK"):
            raise CheckError(f"{path}: unexpected macro {words[1]} ({words[0]})")
        elif master["class"] in LEFT_OUT:
            left_out[master["class"]] = left_out.get(master["class"], 0) + 1
        elif master["class"].startswith("CORE"):
            cell_area += width * height
            cells += 1
        else:
            raise CheckError(f"{path}: component {words[0]} of class '{master['class']}' is not counted")
    if macros != SRAM_COUNT:
        raise CheckError(f"{path}: {macros} SRAMs, {SRAM_COUNT} expected")

    die = [float(v) / units for v in die.groups()]
    figures = {
        "die": die, "core": core, "core_area": core_area, "cells": cells, "cell_area": cell_area,
        "macro_area": macro_area, "utilization": 100.0 * (cell_area + macro_area) / core_area,
    }
    say(CHECK, f"  core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um = {core_area:.0f} um2")
    say(CHECK, f"  {cells} standard cells {cell_area:.0f} um2, {macros} SRAMs {macro_area:.0f} um2, left out: "
        + (", ".join(f"{count} {kind.split()[-1].lower()}" for kind, count in sorted(left_out.items())) or "none"))
    say(CHECK, f"  utilization {figures['utilization']:.2f}%")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Utilization: standard cells and SRAMs over the core area.")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan with scan flip-flops")
    parser.add_argument("--final-def", help="DEF of the finished layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=45.0)
    parser.add_argument("--tolerance", type=float, default=0.5, help="percentage points either side")
    args = parser.parse_args()

    def body():
        need_files([args.floorplan_def, *args.lef] + ([args.final_def] if args.final_def else []))
        masters = read_lef(args.lef)
        sites = read_sites(args.lef)
        failures = []

        say(CHECK, "floorplan")
        floorplan = measure(args.floorplan_def, masters, sites)
        if abs(floorplan["utilization"] - args.target) > args.tolerance:
            failures.append(f"floorplan utilization {floorplan['utilization']:.2f}%, "
                            f"target {args.target}% +-{args.tolerance}")

        if args.final_def:
            say(CHECK, "end")
            final = measure(args.final_def, masters, sites)
            for key in ("die", "core"):
                if any(abs(a - b) > 1e-3 for a, b in zip(floorplan[key], final[key])):
                    failures.append(f"the {key} moved from the floorplan's {floorplan[key]} to {final[key]}")
            say(CHECK, f"utilization {floorplan['utilization']:.2f}% at the floorplan, "
                f"{final['utilization']:.2f}% at the end, standard cells "
                f"{100.0 * (final['cell_area'] / floorplan['cell_area'] - 1.0):+.1f}%")
        else:
            say(CHECK, "no final layout given, floorplan only")
        return failures

    finish(CHECK, body)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Standard-cell area of a synthesized netlist with scan flip-flops"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import CheckError, finish, need_files, read_lef, say

CHECK = "cell_area"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_COUNT = 8
LEFT_OUT = ("CORE SPACER", "CORE WELLTAP")
INSTANCE = re.compile(r"^\s*(sky130_\S+)\s+(\S+)\s*\(", re.M)
FLIP_FLOP = re.compile(r"^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$")

# The scan stage swaps every flip-flop for its scan twin, except the first
# stage of each synchronizer (the flow's setting sync_first_stages).
SYNC_FIRST_STAGES = ("*.stage1*",)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, help="starting utilization in percent, for the core area")
    args = parser.parse_args()

    def body():
        need_files([args.netlist] + args.lef)
        masters = read_lef(args.lef)
        text = Path(args.netlist).read_text()
        instances = INSTANCE.findall(text)
        if not instances:
            raise CheckError(f"{args.netlist}: no cell instance")

        # count each cell, a flip-flop as its scan twin
        cells, flip_flops, swapped, sram_area, srams = 0, 0, 0, 0.0, 0
        area = 0.0
        for master, name in instances:
            if master not in masters:
                raise CheckError(f"{master} ({name}) is in no LEF")
            if master == SRAM:
                width, height = masters[master]["size"]
                sram_area += width * height
                srams += 1
                continue
            if masters[master]["class"] in LEFT_OUT:
                continue
            if not masters[master]["class"].startswith("CORE"):
                raise CheckError(f"{name} of class '{masters[master]['class']}' is not counted")
            found = FLIP_FLOP.match(master)
            if found:
                flip_flops += 1
                plain = name.lstrip("\\")
                if not any(fnmatch.fnmatch(plain, pattern) for pattern in SYNC_FIRST_STAGES):
                    master = f"{found.group(1)}s{found.group(2)}"
                    if master not in masters:
                        raise CheckError(f"{found.group(0)} has no scan twin in the LEF")
                    swapped += 1
            width, height = masters[master]["size"]
            area += width * height
            cells += 1
        if srams != SRAM_COUNT:
            raise CheckError(f"{srams} SRAMs, not {SRAM_COUNT}")

        say(CHECK, f"standard cells {cells}, of which flip-flops {flip_flops}, {swapped} as scan flip-flops")
        say(CHECK, f"standard-cell area with scan flip-flops {area:.0f} um2")
        say(CHECK, f"SRAM area {sram_area:.0f} um2")
        if args.utilization:
            core = (area + sram_area) / (args.utilization / 100)
            say(CHECK, f"core area at {args.utilization:g}% {core / 1e6:.3f} mm2")
        return []

    finish(CHECK, body)


if __name__ == "__main__":
    main()

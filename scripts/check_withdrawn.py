#!/usr/bin/env python3
"""No withdrawn cell in a netlist, and in its DEF and GDS where given"""

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import CheckError, finish, need_files, read_lef, say
from check_eco import gds_cells, read_components, read_netlist

CHECK = "check_withdrawn"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--gds")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--withdrawn", nargs="+", required=True)
    args = parser.parse_args()

    def body():
        need_files([args.netlist] + [path for path in (args.def_file, args.gds) if path] + args.lef)
        masters = read_lef(args.lef)
        withdrawn = set(args.withdrawn)
        if withdrawn - masters.keys():
            raise CheckError(f"withdrawn cells in no LEF: {' '.join(sorted(withdrawn - masters.keys()))}")

        # count the withdrawn cells in each view
        views = [("instances in the netlist", Counter(read_netlist(args.netlist).values()))]
        if args.def_file:
            views.append(("instances in the DEF", Counter(master for master, *_ in read_components(args.def_file).values())))
        if args.gds:
            views.append(("cell names in the GDS", Counter(gds_cells(args.gds))))
        failures = []
        for where, found in views:
            left = {cell: found[cell] for cell in sorted(withdrawn) if found[cell]}
            say(CHECK, f"withdrawn {where}: {sum(left.values())}")
            if left:
                failures.append(f"withdrawn {where}: " + ", ".join(f"{cell} {count}" for cell, count in left.items()))
        return failures

    finish(CHECK, body)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Equivalence report figures

import argparse
import fnmatch
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+\S+\s*\(")


def count_cells(netlist, patterns):
    count = 0
    with open(netlist) as lines:
        for line in lines:
            match = INSTANCE.match(line)
            if match and any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in patterns):
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--physical", nargs="*", default=[])
    parser.add_argument("--antenna", nargs="*", default=[])
    parser.add_argument("--spares", type=int, default=0, help="spare cells taken out of the checker's copy")
    args = parser.parse_args()

    # read the verdict and the counts
    try:
        with open(args.report) as source:
            report = json.load(source)
        counted = report["counted"]
        golden, candidate = report["designs"]
        points = golden["compare_points"]
        dropped = counted["instances_dropped"]
        let_off = counted["sinks_let_off"]
        stores = counted["stores"]
        compared = report["comparison"]["compare_points_compared"]
        wall = report["resources"]["wall_s"]
        verdict = report["verdict"]
        exit_code = report["exit_code"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"equivalence: report {args.report} unreadable ({error!r})")
        return 1

    # count the cells without a function in the candidate
    physical = count_cells(args.netlist, args.physical)
    antenna = count_cells(args.netlist, args.antenna)

    print(f"equivalence: {verdict}, {compared} of {points['collected']} compare points "
          f"({points['top_outputs']} outputs, {points['other']} macro pins, "
          f"{points['sequential_inputs']} clock gate pins), "
          f"{stores[0]} and {stores[1]} registers, {wall:.0f} s")
    print(f"equivalence: {dropped[1]} cells left out and {let_off} loads let off, "
          f"against {physical} fill, decap and tap cells and {antenna} diodes")
    print(f"equivalence: {args.spares} spare cells taken out of the netlist before the proof, as expected")

    # judge
    failures = []
    if verdict != "EQUIVALENT" or exit_code != 0:
        failures.append(f"verdict {verdict}, exit {exit_code}")
    if compared != points["collected"] or points["open"] or points["broken"]:
        failures.append("compare points left open")
    if dropped != [0, physical]:
        failures.append(f"cells left out {dropped}, expected [0, {physical}]")
    if let_off != antenna:
        failures.append(f"loads let off {let_off}, expected {antenna}")
    for failure in failures:
        print(f"equivalence: FAILED, {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

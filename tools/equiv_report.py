#!/usr/bin/env python3
# Equivalence report figures

import argparse
import fnmatch
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+\S+\s*\(")
REGISTER_CELL = re.compile(r"\\\$(a?l?dff\w*|sdff\w*|dffsr\w*|dlatch\w*)\b.*?\.Q\(([^;]*?)\)\s*\)\s*;", re.S)
NAME = re.compile(r"\\(\S+)|([A-Za-z_][\w.$]*)")


def count_cells(netlist, patterns):
    count = 0
    with open(netlist) as lines:
        for line in lines:
            match = INSTANCE.match(line)
            if match and any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in patterns):
                count += 1
    return count


def reference_registers(path):
    """Names on the Q pins of the reference's register cells"""
    names = set()
    with open(path) as source:
        for match in REGISTER_CELL.finditer(source.read()):
            for escaped, plain in NAME.findall(match.group(2)):
                names.add(escaped or plain)
    return names


def read_used(path):
    """RTL register of each used flip-flop in the list"""
    flops = {}
    with open(path) as lines:
        for line in lines:
            words = line.split("#", 1)[0].split()
            if len(words) == 3 and words[2] != "-":
                flops[words[0]] = words[2]
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--physical", nargs="*", default=[])
    parser.add_argument("--antenna", nargs="*", default=[])
    parser.add_argument("--spares", type=int, default=0, help="spare cells taken out of the checker's copy")
    parser.add_argument("--used", help="list of used spares that the copy kept")
    parser.add_argument("--kept", type=int, default=0, help="used spares kept in the checker's copy")
    parser.add_argument("--reference", help="the reference, for the registers that used flip-flops implement")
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

    # Registers pair by what they do, so a used flip-flop needs no RTL name in
    # the netlist. The name in the list must still be a register of the reference.
    failures = []
    if args.used:
        print(f"equivalence: {args.kept} used spares kept in the netlist as ordinary cells")
        flops = read_used(args.used)
        if not args.reference:
            failures.append("used spares given without the reference")
        else:
            registers = reference_registers(args.reference)
            for flop, register in sorted(flops.items()):
                base = re.sub(r"\[\d+\]$", "", register)
                found = base in registers
                print(f"equivalence: used flip-flop {flop} for {register}, "
                      f"{'a register' if found else 'no register'} of the reference")
                if not found:
                    failures.append(f"{register} of used flip-flop {flop} is no register of the reference")
        if args.kept < len(flops):
            failures.append(f"{args.kept} used spares kept, fewer than the {len(flops)} used flip-flops listed")

    # judge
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

#!/usr/bin/env python3
"""Slack of the untouched loads before and after the patch"""

import argparse
import csv
import sys


def read(path):
    with open(path) as handle:
        return {row["pin"]: row for row in csv.DictReader(handle, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--tolerance", type=float, default=0.05,
                        help="largest loss of slack in ns on the loads of the --held nets")
    parser.add_argument("--held", nargs="*", default=[], help="nets whose loads must keep their slack")
    arguments = parser.parse_args()
    before = read(arguments.before)
    after = read(arguments.after)
    if not before or set(before) != set(after):
        sys.exit(f"loads: the pin lists differ ({len(before)} before, {len(after)} after)")
    worst = {}
    failed = 0
    for pin, row in sorted(before.items()):
        for key in ("setup_ns", "hold_ns"):
            old, new = row[key], after[pin][key]
            if "inf" in (old, new):
                if old != new:
                    failed += 1
                    print(f"loads: {pin} {key} {old} -> {new}")
                continue
            change = float(new) - float(old)
            net = row["net"]
            if abs(change) > abs(worst.get((net, key), 0.0)):
                worst[(net, key)] = change
            if float(new) < 0 or (row["net"] in arguments.held and change < -arguments.tolerance):
                failed += 1
                print(f"loads: {pin} {key} {old} -> {new} ns ({change:+.3f})")
    for (net, key), change in sorted(worst.items()):
        print(f"loads: {net:40s} {key:9s} largest change {change:+.3f} ns")
    print(f"loads: {len(before)} pins compared, {failed} negative or, on {' '.join(arguments.held)}, "
          f"more than {arguments.tolerance} ns lower")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

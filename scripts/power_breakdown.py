#!/usr/bin/env python3
"""Power breakdown by cell kind and top instance"""

import argparse
import csv
import fnmatch
import json
import re
import sys
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SEQUENTIAL = re.compile(r"__(s?df|s?edf|dfb|dfr|dfs|dfx|dlx|dlr|dlg|sdlx)")
CLOCK_GATE = re.compile(r"__s?dlclkp_")
CLOCK_CELL = re.compile(r"__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+)_")
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_")


class InputError(Exception):
    pass


def kind_of(instance, cell):
    if cell.startswith("sky130_sram"):
        return "SRAM"
    if PHYSICAL.search(cell):
        return "physical"
    if CLOCK_GATE.search(cell):
        return "clock gate"
    if SEQUENTIAL.search(cell):
        return "register"
    if CLOCK_CELL.search(cell):
        # Timing repair also uses the small clock buffers as plain buffers.
        if instance.startswith(("clkbuf_", "clkplan_", "clknet_")):
            return "clock tree"
        return "logic"
    return "logic"


def read_instances(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise InputError(f"{path}: header {header} is not {COLUMNS}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            try:
                values = [float(v) for v in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a power field is not a number: {fields[2:]}")
            rows.append((fields[0], fields[1], values[3]))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def top_of(instance):
    return instance.split(".", 1)[0] if "." in instance else "(top level)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="instances.tsv of a power run")
    parser.add_argument("report", help="report.json of the same run, for the total")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=PATTERN[,PATTERN]",
                        help="also sum the instances that match these glob patterns")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()

    print(f"power_breakdown: reading {args.instances}", flush=True)
    rows = read_instances(args.instances)
    report = json.loads(Path(args.report).read_text())
    try:
        total_mw = float(report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{args.report}: no figures.power_mw")
    summed_mw = sum(r[2] for r in rows) * 1e3
    adder_mw = total_mw - summed_mw
    if adder_mw < -0.01:
        raise InputError(f"instances sum to {summed_mw:.3f} mW, above the run's {total_mw:.3f} mW")

    kinds = {}
    units = {}
    masters = {}
    for instance, cell, watts in rows:
        kind = kind_of(instance, cell)
        mw = watts * 1e3
        entry = kinds.setdefault(kind, [0, 0.0])
        entry[0] += 1
        entry[1] += mw
        if kind in ("register", "clock gate", "logic", "SRAM"):
            unit = units.setdefault((kind, top_of(instance)), [0, 0.0])
            unit[0] += 1
            unit[1] += mw
        if kind in ("clock tree", "clock gate"):
            master = masters.setdefault(cell.split("__")[-1], [0, 0.0])
            master[0] += 1
            master[1] += mw

    groups = {}
    for spec in args.group:
        if "=" not in spec:
            raise InputError(f"--group {spec}: expected NAME=PATTERN")
        name, patterns = spec.split("=", 1)
        patterns = patterns.split(",")
        count = 0
        mw = 0.0
        for instance, cell, watts in rows:
            if kind_of(instance, cell) == "physical":
                continue
            if any(fnmatch.fnmatchcase(instance, p) for p in patterns):
                count += 1
                mw += watts * 1e3
        if count == 0:
            raise InputError(f"--group {name}: no instance matches {patterns}")
        groups[name] = {"count": count, "mw": mw}

    print(f"total {total_mw:.2f} mW: instances {summed_mw:.2f} mW, SRAM adder {adder_mw:.2f} mW")
    print()
    print(f"{'kind':<14} {'cells':>7} {'mW':>8}")
    for kind, (count, mw) in sorted(kinds.items(), key=lambda kv: -kv[1][1]):
        print(f"{kind:<14} {count:>7} {mw:>8.2f}")
    print(f"{'SRAM adder':<14} {'':>7} {adder_mw:>8.2f}")
    print()
    print(f"{'kind':<14} {'top instance':<20} {'cells':>7} {'mW':>8}")
    for (kind, unit), (count, mw) in sorted(units.items(), key=lambda kv: (kv[0][0], -kv[1][1])):
        print(f"{kind:<14} {unit:<20} {count:>7} {mw:>8.3f}")
    print()
    print(f"{'clock cell':<22} {'cells':>7} {'mW':>8}")
    for master, (count, mw) in sorted(masters.items(), key=lambda kv: -kv[1][1]):
        print(f"{master:<22} {count:>7} {mw:>8.3f}")
    if groups:
        print()
        print(f"{'group':<22} {'cells':>7} {'mW':>8}")
        for name, entry in groups.items():
            print(f"{name:<22} {entry['count']:>7} {entry['mw']:>8.3f}")

    if args.json:
        figures = {
            "total_mw": total_mw,
            "sram_adder_mw": adder_mw,
            "kinds": {k: {"count": v[0], "mw": v[1]} for k, v in kinds.items()},
            "units": {f"{k}:{u}": {"count": v[0], "mw": v[1]} for (k, u), v in units.items()},
            "clock_cells": {m: {"count": v[0], "mw": v[1]} for m, v in masters.items()},
            "groups": groups,
        }
        Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")
    print("power_breakdown: done", flush=True)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"power_breakdown: FAIL ({error})", flush=True)
        sys.exit(1)

#!/usr/bin/env python3
"""Netlist copy without spare cells"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}
TIE_PINS = {"HI", "LO"}
DIODE_PINS = {"DIODE"}
SCAN_INPUT = "SCD"
CHAIN_DEPTH = 16


def short(master):
    return master.replace("sky130_fd_sc_hd__", "")


def read_used(path, prefix):
    """Instance, cell and RTL register of each used spare"""
    used = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if len(words) != 3:
                sys.exit(f"spares: {path} line {number}: expected 'instance cell register_or_-', got '{text}'")
            instance, master, register = words
            if not instance.startswith(prefix):
                sys.exit(f"spares: {path} line {number}: {instance} does not start with {prefix}")
            if instance in used:
                sys.exit(f"spares: {path} line {number}: {instance} is listed twice")
            used[instance] = (master, None if register == "-" else register)
    return used


class Netlist:
    """Cells and connections of one flat module"""

    def __init__(self, text):
        self.statements = text.split(";")
        self.cells = {}
        self.loads = collections.defaultdict(list)
        for index, statement in enumerate(self.statements):
            match = INSTANCE.match(statement)
            if not match:
                continue
            name = match.group(2).lstrip("\\")
            pins = dict(CONNECTION.findall(match.group(3)))
            self.cells[name] = (match.group(1), pins, index)
            for pin, net in pins.items():
                if net and pin not in OUTPUT_PINS:
                    self.loads[net].append((name, pin))

    def outputs(self, name):
        return [net for pin, net in self.cells[name][1].items() if pin in OUTPUT_PINS and net]

    def is_buffer(self, name):
        return set(self.cells[name][1]) in ({"A", "X"}, {"A", "Y"})

    def is_diode(self, name):
        return set(self.cells[name][1]) == DIODE_PINS

    def is_tie(self, name):
        pins = set(self.cells[name][1])
        return bool(pins) and pins <= TIE_PINS


def chain_faults(netlist, name, dropped):
    """Loads of a dropped flip-flop's output other than its chain link"""
    faults = []
    frontier = netlist.outputs(name)
    for _ in range(CHAIN_DEPTH):
        following = []
        for net in frontier:
            for owner, pin in netlist.loads[net]:
                if pin == SCAN_INPUT or owner in dropped or netlist.is_diode(owner):
                    continue
                if netlist.is_buffer(owner):
                    following += netlist.outputs(owner)
                else:
                    faults.append(f"{owner} {pin}")
        frontier = following
    if frontier:
        faults.append(f"chain link deeper than {CHAIN_DEPTH} buffers")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Write a netlist without its unused spare cells, for the equivalence checker.")
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--output", required=True)
    parser.add_argument("--flop", default="sky130_fd_sc_hd__sdfrtp_1")
    parser.add_argument("--used", help="used spares, one 'instance cell register_or_-' a line")
    args = parser.parse_args()

    text = open(args.netlist).read()
    netlist = Netlist(text)
    spares = {name for name in netlist.cells if name.startswith(args.prefix)}
    if not spares:
        print(f"spares: none with prefix {args.prefix} in {args.netlist}")

    # check the used list against the netlist
    used = read_used(args.used, args.prefix) if args.used else {}
    for instance, (master, register) in sorted(used.items()):
        if instance not in netlist.cells:
            sys.exit(f"spares: used spare {instance} is not in {args.netlist}")
        found = netlist.cells[instance][0]
        if short(found) != short(master):
            sys.exit(f"spares: used spare {instance} is {short(found)} in the netlist, listed as {short(master)}")
        flop = found == args.flop
        if flop and register is None:
            sys.exit(f"spares: used flip-flop {instance} names no RTL register")
        if not flop and register is not None:
            sys.exit(f"spares: used spare {instance} is no flip-flop and names register {register}")

    # Keep the spare ties that drive a used spare, since the used cell would
    # otherwise read an undriven net.
    ties = set()
    for name in sorted(spares - set(used)):
        if netlist.is_tie(name) and any(owner in used for net in netlist.outputs(name)
                                        for owner, _ in netlist.loads[net]):
            ties.add(name)
    dropped = spares - set(used) - ties

    # refuse a dropped spare whose output reaches a kept cell
    faults = []
    for name in sorted(dropped):
        master = netlist.cells[name][0]
        if master == args.flop:
            found = chain_faults(netlist, name, dropped)
        else:
            found = [f"{owner} {pin}" for net in netlist.outputs(name) for owner, pin in netlist.loads[net]
                     if owner not in dropped]
        if found:
            faults.append(f"{name} ({short(master)}) drives {', '.join(found[:3])}")
    if faults:
        for fault in faults:
            print(f"spares: unused spare in use: {fault}")
        sys.exit(f"spares: kept cells read {len(faults)} spare outputs, so list those spares as used "
                 "or mend the netlist")

    # Drop each unused spare. A spare flip-flop sits on a scan chain, so its
    # scan input is joined to the net that its output drove.
    counts = collections.Counter()
    joins = []
    drop_statements = set()
    for name in sorted(dropped, key=lambda name: netlist.cells[name][2]):
        master, pins, index = netlist.cells[name]
        counts[master] += 1
        drop_statements.add(index)
        if master == args.flop:
            if pins.get("Q") and pins.get("SCD"):
                joins.append((pins["Q"], pins["SCD"]))
            elif pins.get("Q") or pins.get("SCD"):
                sys.exit(f"spares: {name} has only one end of its chain link")

    # write the copy, the chain joins before endmodule
    body = ";".join(statement for index, statement in enumerate(netlist.statements) if index not in drop_statements)
    end = body.rfind("endmodule")
    if end < 0:
        sys.exit(f"spares: no endmodule in {args.netlist}")
    assigns = "".join(f" assign {q} = {scd} ;\n" for q, scd in joins)
    with open(args.output, "w") as out:
        out.write(body[:end] + assigns + body[end:])
    total = sum(counts.values())
    print(f"spares: {total} spare cells taken out, {len(joins)} flip-flops joined across: " +
          ", ".join(f"{count} {short(master)}" for master, count in sorted(counts.items())))
    if args.used:
        flops = sorted(name for name, (_, register) in used.items() if register)
        print(f"spares: {len(used) + len(ties)} used spares kept ({len(used)} listed in {args.used}, "
              f"{len(ties)} spare ties driving them)")
        for name in flops:
            print(f"spares: used flip-flop {name} implements {used[name][1]}")


if __name__ == "__main__":
    main()

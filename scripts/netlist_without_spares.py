#!/usr/bin/env python3
"""Netlist copy without spare cells"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Write a netlist without its spare cells, for the equivalence checker.")
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--output", required=True)
    parser.add_argument("--flop", default="sky130_fd_sc_hd__sdfrtp_1")
    args = parser.parse_args()

    # Drop each spare. A spare flip-flop sits on a scan chain, so its scan
    # input is joined to the net that its output drove.
    text = open(args.netlist).read()
    statements = text.split(";")
    kept = []
    joins = []
    counts = collections.Counter()
    for statement in statements:
        match = INSTANCE.match(statement)
        if not match or not match.group(2).lstrip("\\").startswith(args.prefix):
            kept.append(statement)
            continue
        master = match.group(1)
        counts[master] += 1
        if master == args.flop:
            pins = dict(CONNECTION.findall(match.group(3)))
            if pins.get("Q") and pins.get("SCD"):
                joins.append((pins["Q"], pins["SCD"]))
            elif pins.get("Q") or pins.get("SCD"):
                sys.exit(f"spares: {match.group(2)} has only one end of its chain link")
    if not counts:
        print(f"spares: none with prefix {args.prefix} in {args.netlist}")

    # write the copy, the chain joins before endmodule
    body = ";".join(kept)
    end = body.rfind("endmodule")
    if end < 0:
        sys.exit(f"spares: no endmodule in {args.netlist}")
    assigns = "".join(f" assign {q} = {scd} ;\n" for q, scd in joins)
    with open(args.output, "w") as out:
        out.write(body[:end] + assigns + body[end:])
    total = sum(counts.values())
    print(f"spares: {total} spare cells taken out, {len(joins)} flip-flops joined across: " +
          ", ".join(f"{count} {master.replace('sky130_fd_sc_hd__', '')}" for master, count in sorted(counts.items())))


if __name__ == "__main__":
    main()

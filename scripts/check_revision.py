#!/usr/bin/env python3
"""REVISION tie cells"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import CheckError, finish, need_files, read_lef, run_tool, say
from check_scan import SEQUENTIAL_PINS, Netlist, port_bits

CHECK = "check_revision"
BITS = 8
TIE_CELL = "sky130_fd_sc_hd__conb_1"
TIE_PREFIX = "u_ahb.g_revision[{bit}].u_revision_tie."
TIE_NAME = TIE_PREFIX + "u_cell"
TIE_PATTERN = re.compile(r"u_ahb\.g_revision\[(\d+)\]\.u_revision_tie\.")
READ = re.compile(r"^revision_tb: (read|write) 0x([0-9a-f]{4}): (OKAY|ERROR|unknown|no answer), hrdata ([0-9a-fxz]{8})$", re.M)


def pin_of(value):
    return ("HI", "LO") if value else ("LO", "HI")


def connections(netlist, masters):
    """Drivers and loads of every net: (instance, pin), with ("PORT", bit) for the ports."""
    drivers = {}
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        if master not in masters:
            raise CheckError(f"no LEF view of {master} ({name})")
        for pin, bit in pins.items():
            direction = masters[master]["pins"].get(pin)
            if direction is None:
                raise CheckError(f"{master} has no signal pin {pin} ({name})")
            net = netlist.find(bit)
            if direction == "OUTPUT":
                drivers.setdefault(net, []).append((name, pin))
            else:
                loads.setdefault(net, []).append((name, pin))
    for port, direction in netlist.ports.items():
        for bit in port_bits(netlist, port):
            net = netlist.find(bit)
            if direction == "INPUT":
                drivers.setdefault(net, []).append(("PORT", bit))
            else:
                loads.setdefault(net, []).append(("PORT", bit))
    return drivers, loads


def sequential(masters, master):
    return bool(SEQUENTIAL_PINS & set(masters[master]["pins"])) or not master.startswith("sky130_fd_sc_hd__")


def forward(netlist, masters, loads, net, skip_pins=()):
    """Endpoints reached from a net through combinational cells: ports and register or macro pins."""
    endpoints = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for owner, pin in loads.get(net, []):
            if owner == "PORT":
                endpoints.add(("PORT", pin))
                continue
            master, pins = netlist.instances[owner]
            if pin in skip_pins:
                continue
            if sequential(masters, master):
                endpoints.add((owner, pin))
                continue
            stack += [netlist.find(pins[p]) for p, d in masters[master]["pins"].items() if d == "OUTPUT" and p in pins]
    return endpoints


def check_structure(netlist, masters, value):
    failures = []
    drivers, loads = connections(netlist, masters)

    # One tie cell for each bit, and none beside them
    ties = {}
    for name, (master, _) in netlist.instances.items():
        match = TIE_PATTERN.match(name)
        if match:
            ties.setdefault(int(match.group(1)), []).append((name, master))
    for bit in sorted(ties):
        if bit >= BITS:
            failures.append(f"instances for REVISION bit {bit}, which does not exist: {ties[bit][0][0]}")
    for bit in range(BITS):
        name = TIE_NAME.format(bit=bit)
        found = ties.get(bit, [])
        if name not in netlist.instances:
            failures.append(f"bit {bit}: no instance {name}")
            continue
        if len(found) != 1:
            failures.append(f"bit {bit}: {len(found)} instances under {TIE_PREFIX.format(bit=bit)}: "
                            + ", ".join(n for n, _ in found[:4]))
        master, pins = netlist.instances[name]
        if master != TIE_CELL:
            failures.append(f"bit {bit}: {name} is a {master}, not a {TIE_CELL}")
            continue

        # The pin that the value needs carries the bit, and the other one is open. Synthesis writes
        # both pins, so a net that no other pin or port shares counts as open.
        used, unused = pin_of((value >> bit) & 1)
        open_text = "open"
        if unused in pins:
            spare = netlist.find(pins[unused])
            sharing = [d for d in drivers.get(spare, []) if d != (name, unused)] + loads.get(spare, [])
            if spare.startswith("const:") or sharing:
                failures.append(f"bit {bit}: {name} pin {unused} is connected to {spare}"
                                + (f", which reaches {sharing[0][0]} {sharing[0][1]}" if sharing else "")
                                + ", it must be open")
            open_text = f"on the net {spare} alone"
        if used not in pins:
            failures.append(f"bit {bit}: {name} pin {used} is open, the value {(value >> bit) & 1} needs it")
            continue
        net = netlist.find(pins[used])
        if net.startswith("const:"):
            failures.append(f"bit {bit}: {name} pin {used} is tied to a constant")
            continue
        others = [d for d in drivers.get(net, []) if d != (name, used)]
        if others:
            failures.append(f"bit {bit}: the net {net} of {name} pin {used} is also driven by "
                            + ", ".join(f"{o} {p}" for o, p in others[:4]))

        # Every net named for the tie is driven by the tie alone
        prefix = TIE_PREFIX.format(bit=bit)
        for named, named_drivers in drivers.items():
            if named.startswith(prefix) and named != net:
                strangers = [d for d in named_drivers if d[0] != name]
                if strangers:
                    failures.append(f"bit {bit}: the net {named} is driven by "
                                    + ", ".join(f"{o} {p}" for o, p in strangers[:4]))

        # The bit reaches hrdata[bit] and nothing else, directly or through a register that feeds that port alone
        target = f"hrdata[{bit}]"
        endpoints = forward(netlist, masters, loads, net)
        reached = False
        strays = []
        for owner, pin in sorted(endpoints):
            if owner == "PORT":
                if pin == target:
                    reached = True
                else:
                    strays.append(f"port {pin}")
                continue
            master_of, pins_of = netlist.instances[owner]
            if pin == "D" and "Q" in pins_of:
                ahead = forward(netlist, masters, loads, netlist.find(pins_of["Q"]), {"SCD"})
                if ahead == {("PORT", target)}:
                    reached = True
                    continue
            strays.append(f"{owner} {pin} ({master_of})")
        say(CHECK, f"bit {bit}: {name} {used} drives {net}, {len(endpoints)} endpoints"
            + (f", {target} reached" if reached else "") + f"; {unused} {open_text}")
        if not reached:
            failures.append(f"bit {bit}: the net {net} does not reach {target}")
        if strays:
            failures.append(f"bit {bit}: the net {net} also reaches " + ", ".join(strays[:4])
                            + (f" and {len(strays) - 4} more" if len(strays) > 4 else ""))
    return failures


def swap_tie(text, bit, value):
    """The netlist text with the tie of one bit moved to its other pin."""
    name = re.escape(TIE_NAME.format(bit=bit))
    statement = re.compile(rf"({re.escape(TIE_CELL)}\s+\\{name}\s+\()(.*?)(\)\s*;)", re.S)
    match = statement.search(text)
    if match is None:
        raise CheckError(f"no statement of {TIE_NAME.format(bit=bit)} to swap")
    used, unused = pin_of((value >> bit) & 1)
    connection = re.search(rf"\.{used}\s*\((.*?)\)", match.group(2), re.S)
    if connection is None or not connection.group(1).strip():
        raise CheckError(f"{TIE_NAME.format(bit=bit)} has no net on {used} to swap")
    swapped = f".{unused}({connection.group(1)})"
    return text[:match.start()] + match.group(1) + swapped + match.group(3) + text[match.end():], used, unused


def simulate(args, label, netlist_path, work):
    fields = {
        "files": " ".join(str(Path(f).resolve()) for f in [netlist_path, args.bench]),
        "top": "revision_tb",
        "args": "",
    }
    log, _ = run_tool(CHECK, args.simulator, fields, work / f"revision_{label}.log", args.timeout, echo="revision_tb:")
    if not re.search(r"^revision_tb: done$", log, re.M):
        raise CheckError(f"{label}: the bench did not reach its end")
    transfers = READ.findall(log)
    if [(kind, address) for kind, address, _, _ in transfers] != [("read", "0000"), ("read", "001c"), ("write", "001c"),
                                                                   ("read", "001c")]:
        raise CheckError(f"{label}: the log does not hold the four transfers of the bench")
    return transfers


def judge_reads(label, transfers, expected):
    failures = []
    identity, first, write, second = transfers
    if identity[2] != "OKAY" or identity[3] != "58544331":
        failures.append(f"{label}: ID reads {identity[3]} ({identity[2]}), 58544331 expected")
    if write[2] != "OKAY":
        failures.append(f"{label}: the write to REVISION got {write[2]}, OKAY expected")
    for when, read in (("before", first), ("after", second)):
        if read[2] != "OKAY" or read[3] != f"{expected:08x}":
            failures.append(f"{label}: REVISION reads {read[3]} ({read[2]}) {when} the write, {expected:08x} expected")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the REVISION tie cells of a gate netlist and read them.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--value", type=lambda text: int(text, 0), required=True, help="REVISION[7:0] expected")
    parser.add_argument("--bench", default=str(Path(__file__).resolve().parent / "revision_tb.sv"))
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top} and {args}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--swap-bits", type=int, nargs="+", default=[0, 7])
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    def body():
        need_files([args.netlist, args.bench, *args.lef])
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        failures = []

        say(CHECK, f"reading {args.netlist}, REVISION 0x{args.value:02X} expected")
        masters = read_lef(args.lef)
        netlist = Netlist(args.netlist)
        failures += check_structure(netlist, masters, args.value)
        say(CHECK, f"structure: {len(failures)} faults")

        # The simulations run even when the structure fails, and a simulation that cannot run is a failure
        try:
            say(CHECK, "reading REVISION over AHB after both resets")
            failures += judge_reads("netlist", simulate(args, "netlist", args.netlist, work), args.value)

            # A tie moved to its other pin must flip exactly its own bit
            text = Path(args.netlist).read_text()
            for bit in args.swap_bits:
                swapped, used, unused = swap_tie(text, bit, args.value)
                path = work / f"swap_bit{bit}.v"
                path.write_text(swapped)
                expected = args.value ^ (1 << bit)
                say(CHECK, f"planted swap: bit {bit} moved from {used} to {unused}, 0x{expected:08X} expected")
                transfers = simulate(args, f"swap_bit{bit}", path, work)
                say(CHECK, f"planted swap of bit {bit}: REVISION reads {transfers[1][3]} ({transfers[1][2]})")
                failures += judge_reads(f"swap of bit {bit}", transfers, expected)
        except CheckError as error:
            failures.append(str(error))
        return failures

    finish(CHECK, body)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Dead registers of a gate netlist"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import CheckError, finish, need_files, say
from check_scan import Netlist, port_bits

CHECK = "dead_registers"
SCAN_PINS = {"SCD", "SCE"}
LIBERTY_TOKEN = re.compile(
    r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|(\w+)\s*\(([^(){};]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}"]*?)\s*;|([{}])', re.S)


def read_liberty(paths):
    """Cells of Liberty files: signal pin directions and the kind of cell."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        groups = []
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, attribute, value, brace = match.groups()
            if group:
                name = name.strip().strip('"')
                groups.append(group)
                if group == "cell" and len(groups) == 2:
                    cell = {"pins": {}, "kind": "logic"}
                    cells[name] = cell
                elif cell is not None and group in ("pin", "bus", "bundle") and len(groups) == 3:
                    pin = re.sub(r"\[.*\]$", "", name)
                    cell["pins"].setdefault(pin, "unknown")
                elif cell is not None and group in ("ff", "ff_bank", "latch", "latch_bank") and cell["kind"] == "logic":
                    cell["kind"] = "register"
                elif cell is not None and group == "memory":
                    cell["kind"] = "macro"
            elif attribute:
                value = value.strip().strip('"')
                if attribute == "direction" and pin is not None and len(groups) == 3:
                    cell["pins"][pin] = value
                elif attribute == "clock_gating_integrated_cell" and cell is not None:
                    cell["kind"] = "clock gate"
            elif brace == "}":
                if not groups:
                    raise CheckError(f"{path}: a brace closes no group")
                closed = groups.pop()
                if len(groups) == 1 and closed == "cell":
                    cell = None
                elif len(groups) == 2 and closed in ("pin", "bus", "bundle"):
                    pin = None
            elif brace == "{":
                raise CheckError(f"{path}: cannot read the group before offset {match.start()}")
        if groups:
            raise CheckError(f"{path}: {len(groups)} groups left open")
    for name, cell in cells.items():
        unknown = [pin for pin, direction in cell["pins"].items() if direction not in ("input", "output", "inout", "internal")]
        if unknown:
            raise CheckError(f"Liberty cell {name}: no direction for pin {' '.join(unknown)}")
    return cells


def pin_direction(cells, master, pin, name):
    direction = cells[master]["pins"].get(re.sub(r"\[\d+\]$", "", pin))
    if direction is None or direction == "internal":
        raise CheckError(f"{master} has no signal pin {pin} ({name})")
    return direction


def bit_range(bits):
    """[15:8] style text for a sorted run of bit numbers, or the numbers themselves."""
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"[{bits[0]}]"
    return "[" + ",".join(str(bit) for bit in reversed(bits)) + "]"


def group_names(names):
    """Registers by their RTL name, with the bits of each."""
    words = {}
    for name in names:
        name = re.sub(r"\$.*$", "", name)
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            words.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            words.setdefault(name, [])
    return [word + (bit_range(sorted(bits)) if bits else "") for word, bits in sorted(words.items())]


def check(arguments):
    need_files([arguments.netlist, *arguments.liberty])

    # Read the cells and the netlist
    cells = read_liberty(arguments.liberty)
    say(CHECK, f"{len(cells)} cells in {len(arguments.liberty)} Liberty files")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(arguments.netlist).read_text(), flags=re.S)
    if not text.rstrip().endswith("endmodule"):
        raise CheckError(f"{arguments.netlist} does not end with endmodule")
    netlist = Netlist(arguments.netlist)
    say(CHECK, f"netlist {netlist.top}: {len(netlist.instances)} instances")

    # Index drivers and inputs of every net
    drivers = {}
    inputs = {}
    kinds = {}
    unconnected = 0
    for name, (master, pins) in netlist.instances.items():
        if master not in cells and not pins:
            unconnected += 1
            continue
        if master not in cells:
            raise CheckError(f"unknown cell {master} ({name})")
        kinds[name] = cells[master]["kind"]
        followed = []
        for pin, bit in pins.items():
            direction = pin_direction(cells, master, pin, name)
            net = netlist.find(bit)
            if direction in ("output", "inout"):
                if net in drivers:
                    raise CheckError(f"net {net} has two drivers, {drivers[net]} and {name}")
                drivers[net] = name
            if direction in ("input", "inout") and pin not in SCAN_PINS:
                followed.append(net)
        inputs[name] = followed
    if unconnected:
        say(CHECK, f"{unconnected} instances without a Liberty view or connections left out (taps, fill)")
    counts = {kind: sum(1 for value in kinds.values() if value == kind) for kind in ("register", "clock gate", "macro")}
    say(CHECK, f"{counts['register']} registers, {counts['clock gate']} clock gates, {counts['macro']} macros")
    if counts["register"] == 0:
        raise CheckError("the netlist has no register")

    # Start at the outputs and at the macro inputs
    live_nets = []
    for port, direction in netlist.ports.items():
        if direction == "OUTPUT" and port not in arguments.scan_out:
            live_nets += [netlist.find(bit) for bit in port_bits(netlist, port)]
    macro_inputs = 0
    for name, kind in kinds.items():
        if kind == "macro":
            live_nets += inputs[name]
            macro_inputs += len(inputs[name])
    say(CHECK, f"tracing back from {len(live_nets) - macro_inputs} output bits and {macro_inputs} macro input pins")

    # Walk back through logic, register and clock gate inputs, the scan pins aside
    live = set()
    seen = set()
    while live_nets:
        net = live_nets.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or driver in live:
            continue
        live.add(driver)
        live_nets += inputs[driver]
    say(CHECK, f"{len(live)} of {len(kinds)} instances serve the outputs or the macros")

    # List what is left, by RTL name and then by instance
    dead = sorted(name for name, kind in kinds.items() if kind in ("register", "clock gate") and name not in live)
    if dead:
        say(CHECK, "dead by RTL name: " + " ".join(group_names(dead)))
    return [f"dead {kinds[name]} {name} ({netlist.instances[name][0]})" for name in dead]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat gate netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells and the macros")
    parser.add_argument("--scan-out", nargs="*", default=["scan_out"], help="output ports of the scan chains")
    arguments = parser.parse_args()
    finish(CHECK, lambda: check(arguments))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Agreement of the hand-off views"""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import CheckError, finish, need_files, say

CHECK = "check_views"
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLY_LAYER = "met5"
SUPPLIES = {"vccd1": "power", "vssd1": "ground"}
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_clock_groups", "set_propagated_clock", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_disable_timing",
    "set_driving_cell", "set_input_transition", "set_load", "set_case_analysis", "set_timing_derate",
    "set_max_transition", "set_max_capacitance", "set_max_fanout",
}
SPEF_DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}


def read_lef(path, top):
    """Signal pins {name: (direction, layers, rectangles)}, supplies {name: (use, layers)} and blocked layers."""
    signals, supplies, blocked = {}, {}, set()
    inside = False
    pin = None
    attributes = {}
    layer = None
    section = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", top]:
            inside = True
        elif not inside:
            continue
        elif words == ["END", top]:
            break
        elif words[0] == "PIN":
            pin = words[1]
            attributes = {"direction": None, "use": "signal", "layers": set(), "rectangles": []}
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and words[1:] == [pin]:
            if attributes["direction"] is None or not attributes["layers"]:
                raise CheckError(f"{path}:{number}: pin {pin} has no direction or no shape")
            if attributes["use"] == "signal":
                signals[pin] = (attributes["direction"], attributes["layers"], attributes["rectangles"])
            else:
                supplies[pin] = (attributes["use"], attributes["layers"])
            pin = None
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
            if section == "obs":
                blocked.add(layer)
            elif pin:
                attributes["layers"].add(layer)
        elif pin and words[0] == "DIRECTION":
            attributes["direction"] = words[1].lower()
        elif pin and words[0] == "USE":
            attributes["use"] = words[1].lower()
        elif pin and words[0] == "RECT":
            try:
                attributes["rectangles"].append(tuple(float(value) for value in words[1:5]))
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not inside:
        raise CheckError(f"{path}: no macro {top}")
    return signals, supplies, blocked


def corner_figures(corner):
    """Voltage and temperature that a corner's name gives, as in ss_100C_1v60 or ff_n40C_1v95."""
    match = re.fullmatch(r"(ss|tt|ff)_(n?)(\d+)C_(\d+)v(\d+)", corner)
    if match is None:
        raise CheckError(f"cannot read the corner name {corner}")
    _, minus, degrees, volts, decimals = match.groups()
    temperature = -float(degrees) if minus else float(degrees)
    return float(f"{volts}.{decimals}"), temperature


def read_liberty(path, top):
    """Library name, library attributes, voltage map, operating conditions, pins and supply pins of the cell."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    library = re.search(r'^\s*library\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M)
    if library is None:
        raise CheckError(f"{path}: no library group")
    attributes = dict(re.findall(r"^\s*(nom_voltage|nom_temperature)\s*:\s*([-0-9.eE+]+)\s*;", text, re.M))
    voltages = {name: float(value) for name, value in
                re.findall(r'voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([-0-9.eE+]+)\s*\)', text)}
    conditions = {key: float(value) for key, value in
                  re.findall(r"operating_conditions\s*\([^)]*\)\s*\{[^}]*?\b(voltage|temperature)\s*:\s*([-0-9.eE+]+)",
                             text)}

    # groups by brace depth; a pin's direction may also come from its bus
    stack = []
    pins, supplies = {}, {}
    cell_found = False
    for number, line in enumerate(text.splitlines(), 1):
        opened = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if opened:
            kind, name = opened.groups()
            stack.append({"kind": kind, "name": name, "direction": None, "pg_type": None})
            if kind == "cell" and name == top:
                cell_found = True
            continue
        attribute = re.match(r"\s*(direction|pg_type)\s*:\s*\"?(\w+)\"?\s*;", line)
        if attribute and stack:
            stack[-1][attribute.group(1)] = attribute.group(2)
        for _ in range(line.count("}")):
            if not stack:
                raise CheckError(f"{path}:{number}: unbalanced braces")
            group = stack.pop()
            in_cell = any(outer["kind"] == "cell" and outer["name"] == top for outer in stack)
            if not in_cell:
                continue
            if group["kind"] == "pin":
                direction = group["direction"]
                if direction is None and stack and stack[-1]["kind"] == "bus":
                    direction = stack[-1]["direction"]
                if direction is None:
                    raise CheckError(f"{path}: pin {group['name']} has no direction")
                pins[group["name"]] = direction
            elif group["kind"] == "pg_pin":
                supplies[group["name"]] = group["pg_type"]
    if stack:
        raise CheckError(f"{path}: unbalanced braces at the end")
    if not cell_found:
        raise CheckError(f"{path}: no cell {top}")
    return library.group(1), attributes, voltages, conditions, pins, supplies


def read_netlist(path, top):
    """Ports of the top module, one bit each, with their directions."""
    ports = {}
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\s*\(", line) is not None
                continue
            if re.match(r"\s*endmodule", line):
                break
            statement += line
            if ";" not in line:
                continue
            declared = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", statement)
            statement = ""
            if declared is None:
                continue
            direction, high, low, names = declared.groups()
            for name in (item.strip() for item in names.split(",")):
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
    if not inside:
        raise CheckError(f"{path}: no module {top}")
    if not ports:
        raise CheckError(f"{path}: module {top} declares no port")
    return ports


def read_pin_order(path):
    """Rows of the pin order: {name: (direction, edge, layer, x, y)}."""
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        expected = ["pin", "direction", "edge", "position_um", "layer", "x_um", "y_um"]
        if reader.fieldnames != expected:
            raise CheckError(f"{path}: columns {reader.fieldnames}, expected {expected}")
        for row in reader:
            try:
                rows[row["pin"]] = (row["direction"], row["edge"], row["layer"],
                                    float(row["x_um"]), float(row["y_um"]), float(row["position_um"]))
            except (TypeError, ValueError):
                raise CheckError(f"{path}: cannot read the row {row}")
    return rows


def read_spef(path, top):
    """Design name, ports with directions, the total net capacitance, its unit and the net count."""
    design = None
    unit = None
    ports = {}
    total = 0.0
    nets = 0
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT "):
                unit = " ".join(line.split()[1:])
            elif line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET "):
                section = None
                words = line.split()
                try:
                    total += float(words[2])
                except (IndexError, ValueError):
                    raise CheckError(f"{path}: cannot read '{line.strip()}'")
                nets += 1
            elif section == "ports" and line.strip():
                words = line.split()
                if len(words) < 2 or words[1] not in SPEF_DIRECTIONS:
                    section = None
                    continue
                ports[words[0]] = SPEF_DIRECTIONS[words[1]]
    if design != top:
        raise CheckError(f"{path}: design {design}, expected {top}")
    if not nets or unit is None:
        raise CheckError(f"{path}: no net or no capacitance unit")
    return ports, total, unit, nets


def read_sdc(path):
    """Commands of a written SDC, continuation lines joined."""
    commands = []
    pending = ""
    for line in Path(path).read_text().splitlines():
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        pending += line.rstrip("\\").rstrip() + " "
        if not line.rstrip().endswith("\\"):
            commands.append(pending.strip())
            pending = ""
    if pending:
        raise CheckError(f"{path}: ends inside a command")
    return commands


def compare(label, pins, reference, failures, what="direction"):
    """Compare {name: value} with the LEF's {name: value}; print and collect the differences."""
    missing = sorted(set(reference) - set(pins))
    extra = sorted(set(pins) - set(reference))
    different = sorted(name for name in set(pins) & set(reference) if pins[name] != reference[name])
    for name in missing:
        failures.append(f"{label}: pin {name} of the LEF is missing")
    for name in extra:
        failures.append(f"{label}: pin {name} is not in the LEF")
    for name in different:
        failures.append(f"{label}: pin {name} has {what} {pins[name]}, the LEF {reference[name]}")
    state = "agree" if not (missing or extra or different) else \
        f"{len(missing)} missing, {len(extra)} extra, {len(different)} different"
    say(CHECK, f"{label}: {len(pins)} pins by name and {what} against the LEF's {len(reference)}: {state}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of one set of views")
    parser.add_argument("--top", default="xtc")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()

    folder = Path(args.views)
    top = args.top

    def body():
        failures = []
        libraries = {corner: folder / f"{top}_{corner}.lib" for corner in args.corners}
        parasitics = {corner: folder / f"{top}_{corner}.spef" for corner in args.corners}
        constraints = {mode: folder / f"{top}_{mode}.sdc" for mode in args.modes}
        gds = folder / f"{top}.gds"
        lef = folder / f"{top}.lef"
        netlist = folder / f"{top}.v"
        power_netlist = folder / f"{top}_power.v"
        pin_order = folder / f"{top}_pins.csv"
        need_files([gds, lef, netlist, power_netlist, pin_order, *libraries.values(), *parasitics.values(),
                    *constraints.values()])
        say(CHECK, f"views in {folder}")

        # GDS with the block's cell
        data = gds.read_bytes()
        name = top.encode() + (b"\0" if len(top) % 2 else b"")
        if data[:4] != b"\x00\x06\x00\x02":
            raise CheckError(f"{gds}: not a GDS file")
        found = (len(name) + 4).to_bytes(2, "big") + b"\x06\x06" + name in data
        if not found:
            failures.append(f"{gds.name}: no cell {top}")
        say(CHECK, f"{gds.name}: {len(data) / 1e6:.1f} MB, cell {top} {'found' if found else 'missing'}")

        # LEF as the reference
        signals, supplies, blocked = read_lef(lef, top)
        if not signals:
            raise CheckError(f"{lef}: no signal pin")
        directions = {name: value[0] for name, value in signals.items()}
        layers = {name: ",".join(sorted(value[1])) for name, value in signals.items()}
        supply_text = ", ".join(f"{name} {use} on {'+'.join(sorted(found))}"
                                for name, (use, found) in sorted(supplies.items()))
        say(CHECK, f"{lef.name}: {len(signals)} signal pins on {', '.join(sorted(set(layers.values())))}, "
                   f"supplies {supply_text or 'none'}, obstructions on {', '.join(sorted(blocked)) or 'none'}")
        if sorted(blocked) != list(SIGNAL_LAYERS):
            failures.append(f"{lef.name}: obstructions on {sorted(blocked)}, expected {list(SIGNAL_LAYERS)}")
        if {name: use for name, (use, _) in supplies.items()} != SUPPLIES:
            failures.append(f"{lef.name}: supply pins {sorted(supplies)}, expected {sorted(SUPPLIES)}")
        for name, (_, found) in supplies.items():
            if found != {SUPPLY_LAYER}:
                failures.append(f"{lef.name}: supply pin {name} on {sorted(found)}, expected {SUPPLY_LAYER}")
        for name, (_, found, _) in signals.items():
            if not found <= set(SIGNAL_LAYERS):
                failures.append(f"{lef.name}: pin {name} on {sorted(found)}, outside the signal layers")

        # timing models at their corners
        for corner, path in libraries.items():
            library, attributes, voltages, conditions, pins, pg_pins = read_liberty(path, top)
            voltage, temperature = corner_figures(corner)
            found_voltage = float(attributes.get("nom_voltage", "nan"))
            found_temperature = float(attributes.get("nom_temperature", "nan"))
            say(CHECK, f"{path.name}: library {library}, nominal {found_voltage:.2f} V and {found_temperature:g} C, "
                       f"corner {corner} gives {voltage:.2f} V and {temperature:g} C")
            if library != f"{top}_{corner}":
                failures.append(f"{path.name}: library {library}, expected {top}_{corner}")
            if math.isnan(found_voltage) or abs(found_voltage - voltage) > 1e-6:
                failures.append(f"{path.name}: nominal voltage {found_voltage}, corner {corner} gives {voltage}")
            if math.isnan(found_temperature) or abs(found_temperature - temperature) > 1e-6:
                failures.append(f"{path.name}: nominal temperature {found_temperature}, corner {corner} gives {temperature}")
            for key, expected in (("voltage", voltage), ("temperature", temperature)):
                if key in conditions and abs(conditions[key] - expected) > 1e-6:
                    failures.append(f"{path.name}: operating conditions {key} {conditions[key]}, expected {expected}")
            for supply, kind in SUPPLIES.items():
                expected = voltage if kind == "power" else 0.0
                if supply not in voltages or abs(voltages[supply] - expected) > 1e-6:
                    failures.append(f"{path.name}: voltage map of {supply} {voltages.get(supply)}, expected {expected}")
                if pg_pins.get(supply) != f"primary_{kind}":
                    failures.append(f"{path.name}: supply pin {supply} {pg_pins.get(supply)}, expected primary_{kind}")
            compare(path.name, pins, directions, failures)

        # netlists, the second with the supplies as inout ports
        compare(netlist.name, read_netlist(netlist, top), directions, failures)
        with_supplies = {**directions, **{supply: "inout" for supply in SUPPLIES}}
        compare(power_netlist.name, read_netlist(power_netlist, top), with_supplies, failures)

        # pin order by direction and layer, and its coordinates inside the LEF's pin shapes
        rows = read_pin_order(pin_order)
        compare(pin_order.name, {name: row[0] for name, row in rows.items()}, directions, failures)
        compare(pin_order.name, {name: row[2] for name, row in rows.items()}, layers, failures, "layer")
        outside = []
        for name, (_, edge, _, x, y, _) in rows.items():
            if name in signals and not any(x0 - 0.001 <= x <= x1 + 0.001 and y0 - 0.001 <= y <= y1 + 0.001
                                           for x0, y0, x1, y1 in signals[name][2]):
                outside.append(name)
        for name in outside:
            failures.append(f"{pin_order.name}: {name} at ({rows[name][3]}, {rows[name][4]}) lies outside its LEF shape")
        say(CHECK, f"{pin_order.name}: {len(rows) - len(outside)} of {len(rows)} positions inside the LEF's pin shapes")

        # parasitics, one file a corner, capacitance falling from the slow to the fast corner
        totals = []
        for corner, path in parasitics.items():
            ports, total, unit, nets = read_spef(path, top)
            say(CHECK, f"{path.name}: {nets} nets, {total:.1f} x {unit} of capacitance")
            compare(path.name, ports, directions, failures)
            totals.append((corner, total))
        for (slower, more), (faster, less) in zip(totals, totals[1:]):
            if not more > less:
                failures.append(f"{slower} parasitics have {more:.1f} of capacitance, no more than {faster} with {less:.1f}")

        # constraints that stand alone and name only pins of the block
        for mode, path in constraints.items():
            commands = read_sdc(path)
            unknown = sorted({command.split()[0] for command in commands} - SDC_COMMANDS)
            paths = sorted(set(re.findall(r'(?:^|[\s{"\[])(/[\w.-]+(?:/[\w.-]+)+)', "\n".join(commands))))
            named = set()
            for braced, plain in re.findall(r"get_ports (?:\{([^}]*)\}|([^\s\]]+))", "\n".join(commands)):
                named.update((braced or plain).split())
            strangers = sorted(name for name in named if name not in signals)
            clocks = [command for command in commands if command.startswith("create_clock ")]
            libraries_named = [command for command in commands if " -library " in command]
            say(CHECK, f"{path.name}: {len(commands)} commands, {len(clocks)} clocks, {len(named)} ports named")
            if unknown:
                failures.append(f"{path.name}: commands that are no SDC {unknown}")
            if paths:
                failures.append(f"{path.name}: file paths {paths[:3]}")
            if strangers:
                failures.append(f"{path.name}: ports not in the LEF {strangers[:5]}")
            if not clocks:
                failures.append(f"{path.name}: no clock")
            if libraries_named:
                failures.append(f"{path.name}: {len(libraries_named)} commands name a library")
        return failures

    finish(CHECK, body)


if __name__ == "__main__":
    main()

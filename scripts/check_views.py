#!/usr/bin/env python3
"""Agreement of the hand-off views"""

import argparse
import csv
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_clock import read_arrivals
from check_common import CheckError, finish, need_files, run_tool, say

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


SPEF_SCALES = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}


def spef_scale(path, line):
    """Factor to pF or ohm of a *C_UNIT or *R_UNIT line."""
    words = line.split()
    try:
        return float(words[1]) * SPEF_SCALES[words[2].upper()]
    except (IndexError, ValueError, KeyError):
        raise CheckError(f"{path}: cannot read '{line.strip()}'")


def read_spef(path, top):
    """Ports with directions, and each net's total capacitance in pF and summed resistance in ohm."""
    design = None
    scales = {}
    names = {}
    ports = {}
    nets = {}
    section = None
    figures = None
    with open(path) as handle:
        for line in handle:
            keyword = line.split(None, 1)[0] if line.startswith("*") else None
            if keyword == "*D_NET":
                words = line.split()
                if "C" not in scales or "R" not in scales:
                    raise CheckError(f"{path}: a net comes before the units")
                try:
                    figures = [float(words[2]) * scales["C"], 0.0]
                except (IndexError, ValueError):
                    raise CheckError(f"{path}: cannot read '{line.strip()}'")
                nets[names.get(words[1], words[1]).replace("\\", "")] = figures
                section = None
            elif keyword == "*RES":
                section = "resistors"
            elif section == "resistors" and keyword is None and line.strip():
                words = line.split()
                try:
                    figures[1] += float(words[3]) * scales["R"]
                except (IndexError, ValueError):
                    raise CheckError(f"{path}: cannot read '{line.strip()}'")
            elif keyword == "*C_UNIT":
                scales["C"] = spef_scale(path, line)
            elif keyword == "*R_UNIT":
                scales["R"] = spef_scale(path, line)
            elif keyword == "*DESIGN":
                design = line.split(None, 1)[1].strip().strip('"')
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif section == "names" and keyword is not None and keyword[1:].isdigit():
                names[keyword] = line.split()[1]
            elif section == "ports" and line.strip():
                words = line.split()
                if len(words) < 2 or words[1] not in SPEF_DIRECTIONS:
                    section = None
                    continue
                ports[words[0]] = SPEF_DIRECTIONS[words[1]]
            elif keyword is not None and keyword not in ("*I", "*P"):
                section = None
    if design != top:
        raise CheckError(f"{path}: design {design}, expected {top}")
    if not nets:
        raise CheckError(f"{path}: no net")
    return ports, nets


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


def compare_parasitics(corner, nets, reference, limit, failures):
    """Compare the views' nets of one corner with sign-off's: names, total capacitance and resistance."""
    missing = sorted(set(reference) - set(nets))
    extra = sorted(set(nets) - set(reference))
    if missing:
        failures.append(f"{corner}: {len(missing)} nets of sign-off's SPEF are missing, such as {missing[0]}")
    if extra:
        failures.append(f"{corner}: {len(extra)} nets are not in sign-off's SPEF, such as {extra[0]}")
    common = set(nets) & set(reference)
    for index, (quantity, unit) in enumerate((("capacitance", "pF"), ("resistance", "ohm"))):
        ours = sum(nets[name][index] for name in common)
        theirs = sum(reference[name][index] for name in common)
        difference = 100.0 * (ours - theirs) / theirs if theirs else math.inf
        say(CHECK, f"{corner}: {quantity} of {len(common)} nets {ours:.6g} {unit}, sign-off {theirs:.6g} {unit}, "
                   f"{difference:+.3f}% (limit {limit}%)")
        if not abs(difference) <= limit:
            failures.append(f"{corner}: {quantity} {difference:+.3f}% from sign-off's, over {limit}%")


def clock_arrivals(label, spef, args, work):
    """Late clock arrival of every sink at the timed corner, from one SPEF."""
    out = work / f"arrivals_{label}.tsv"
    if out.exists():
        out.unlink()
    os.environ.update({
        "CLOCK_DESIGN": str(Path(args.design).resolve()),
        "CLOCK_LEFS": "",
        "CLOCK_LIBS": " ".join(str(Path(path).resolve()) for path in args.timed_libs),
        "CLOCK_SDC": str(Path(args.sdc).resolve()),
        "CLOCK_PARASITICS": str(Path(spef).resolve()),
        "CLOCK_RC": "",
        "CLOCK_NAME": args.clock,
        "CLOCK_CORNER": args.timed_corner,
        "CLOCK_OUT": str(out.resolve()),
    })
    script = Path(__file__).resolve().parent / "clock_arrivals.tcl"
    log, _ = run_tool(CHECK, args.tool, {"script": str(script)}, work / f"arrivals_{label}.log", args.timeout)
    if re.search(r"^\[WARNING STA-\d+\] .* not found\.", log, re.M):
        raise CheckError(f"{label}: the constraints or parasitics name objects that are not found, see the log")
    header, sinks = read_arrivals(out, args.timed_corner)
    if header["parasitics"][0] != "spef" or int(header["unannotated"][0]):
        raise CheckError(f"{label}: {header['unannotated'][0]} clock nets without parasitics")
    return {sink["pin"]: sink["late"] for sink in sinks}


def compare_arrivals(ours, theirs, limit, failures):
    """Compare the insertion delay and each sink's arrival with those on sign-off's parasitics."""
    corner = "clock arrivals"
    if set(ours) != set(theirs) or not ours:
        failures.append(f"{corner}: {len(ours)} sinks on the views' parasitics, {len(theirs)} on sign-off's")
        return
    unclocked = sorted(pin for pin in ours if ours[pin] is None or theirs[pin] is None)
    if unclocked:
        failures.append(f"{corner}: {len(unclocked)} sinks without an arrival, such as {unclocked[0]}")
        return
    insertion, reference = max(ours.values()), max(theirs.values())
    worst = max(ours, key=lambda pin: abs(ours[pin] - theirs[pin]))
    spread = ours[worst] - theirs[worst]
    say(CHECK, f"{corner}: insertion delay {insertion:.3f} ns, on sign-off's parasitics {reference:.3f} ns, "
               f"{1000 * (insertion - reference):+.1f} ps (limit {1000 * limit:.0f} ps)")
    say(CHECK, f"{corner}: largest difference of {len(ours)} sinks {1000 * spread:+.1f} ps at {worst}")
    if not abs(insertion - reference) <= limit:
        failures.append(f"{corner}: insertion delay {1000 * (insertion - reference):+.1f} ps from sign-off's")
    if not abs(spread) <= limit:
        failures.append(f"{corner}: arrival at {worst} {1000 * spread:+.1f} ps from sign-off's")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of one set of views")
    parser.add_argument("--top", default="xtc")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--signoff-parasitics", required=True, help="folder of sign-off's SPEF, one CORNER.spef each")
    parser.add_argument("--max-total-difference", type=float, required=True,
                        help="percent by which a corner's total capacitance or resistance may differ from sign-off's")
    parser.add_argument("--design", required=True, help="layout database that the views were written from")
    parser.add_argument("--sdc", required=True, help="functional constraints of the block")
    parser.add_argument("--timed-corner", required=True, help="corner at which the clock arrivals are compared")
    parser.add_argument("--timed-libs", nargs="+", required=True, help="cell and SRAM Liberty of that corner")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--max-arrival-difference", type=float, required=True,
                        help="ns by which the insertion delay or a sink's arrival may differ from sign-off's")
    parser.add_argument("--tool", required=True, help="command template of the layout tool with {script}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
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
        signoff = {corner: Path(args.signoff_parasitics) / f"{corner}.spef" for corner in args.corners}
        if args.timed_corner not in args.corners:
            raise CheckError(f"timed corner {args.timed_corner} is not one of {args.corners}")
        need_files([gds, lef, netlist, power_netlist, pin_order, *libraries.values(), *parasitics.values(),
                    *constraints.values(), *signoff.values(), args.design, args.sdc, *args.timed_libs])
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
        # and each corner's totals close to those of sign-off's extraction
        totals = []
        for corner, path in parasitics.items():
            ports, nets = read_spef(path, top)
            total = sum(figures[0] for figures in nets.values())
            say(CHECK, f"{path.name}: {len(nets)} nets, {total:.2f} pF of capacitance")
            compare(path.name, ports, directions, failures)
            totals.append((corner, total))
            say(CHECK, f"{corner}: against {signoff[corner]}")
            _, reference = read_spef(signoff[corner], top)
            compare_parasitics(corner, nets, reference, args.max_total_difference, failures)
        for (slower, more), (faster, less) in zip(totals, totals[1:]):
            if not more > less:
                failures.append(f"{slower} parasitics have {more:.2f} pF of capacitance, no more than {faster} with {less:.2f}")

        # clock arrivals at the timed corner on the views' parasitics and on sign-off's
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        say(CHECK, f"{args.timed_corner}: timing {args.clock} on {args.design}")
        ours = clock_arrivals("views", parasitics[args.timed_corner], args, work)
        theirs = clock_arrivals("signoff", signoff[args.timed_corner], args, work)
        compare_arrivals(ours, theirs, args.max_arrival_difference, failures)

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

#!/usr/bin/env python3
"""Floorplan and scan check of the placed design"""

import argparse
import itertools
import re
import sys
from pathlib import Path

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
ORIENTATIONS = {
    "u_tb0": "N", "u_tb1": "N", "u_tb2": "N",
    "u_tb3": "FS", "u_tb4": "FS", "u_tb5": "FS",
    "u_cm0": "W", "u_cm1": "W",
}
LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]
# outline fixed at RTL freeze
CORE_SIZE = (2955.04, 2110.72)
DIE_SIZE = (2975.28, 2132.48)
failures = []


def check(ok, message):
    print(f"check_floorplan: {'ok  ' if ok else 'FAIL'} {message}")
    if not ok:
        failures.append(message)


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                masters[name]["pins"].pop(pin, None)
                pin = None
    return masters


def statements(text, section):
    body = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
    if not body:
        sys.exit(f"check_floorplan: no {section} section")
    for statement in body.group(1).split(";\n"):
        statement = " ".join(statement.split())
        if statement.startswith("- "):
            yield statement[2:]


def read_def(path, masters):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(n) * float(step) / units)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) \S+ ;", text, re.M)]
    row_height = masters["sky130_fd_sc_hd__inv_1"]["size"][1]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + row_height)

    instances = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        if place is None:
            instances[words[0]] = {"master": words[1], "box": None, "orient": None}
            continue
        width, height = masters[words[1]]["size"]
        if place.group(4) in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = float(place.group(2)) / units, float(place.group(3)) / units
        instances[words[0]] = {"master": words[1], "box": (x, y, x + width, y + height), "orient": place.group(4)}

    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            "net": net.group(1) if net else name,
        }

    nets = {}
    routed_layers = set()
    for statement in statements(text, "NETS"):
        name = statement.split()[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (met\d|li1)", statement))
    return {"die": die, "core": core, "instances": instances, "pins": pins, "nets": nets,
            "routed_layers": routed_layers}


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0.0 else (dx * dx + dy * dy) ** 0.5


def macro_name(instance):
    match = re.search(r"(u_tb\d|u_cm\d)\.u_macro$", instance)
    return match.group(1) if match else None


def check_settings(settings):
    core = (float(settings["core_width"]), float(settings["core_height"]))
    die = (core[0] + 2 * float(settings["core_margin_x"]), core[1] + 2 * float(settings["core_margin_y"]))
    check(core == CORE_SIZE, f"core setting {core[0]:.2f} x {core[1]:.2f} um (fixed {CORE_SIZE[0]} x {CORE_SIZE[1]})")
    check(abs(die[0] - DIE_SIZE[0]) < 1e-6 and abs(die[1] - DIE_SIZE[1]) < 1e-6,
          f"die from the settings {die[0]:.2f} x {die[1]:.2f} um (fixed {DIE_SIZE[0]} x {DIE_SIZE[1]})")
    check(float(settings["macro_halo"]) >= 20.0, f"macro halo setting {settings['macro_halo']} um")
    check(float(settings["macro_spacing"]) >= 60.0, f"macro spacing setting {settings['macro_spacing']} um")
    for name in ("signal_layers", "clock_layers"):
        low, high = settings[name].split("-")
        check(LAYER_ORDER.index(low) >= 1 and LAYER_ORDER.index(high) <= 4, f"{name} {settings[name]} within met1-met4")
    check(settings["horizontal_pin_layer"] == "met3" and settings["vertical_pin_layer"] == "met2",
          f"pin layers {settings['horizontal_pin_layer']} east and west, {settings['vertical_pin_layer']} north and south")
    chains = settings["clock_core_chains"].split() + settings["fabric_chains"].split()
    check(sorted(chains) == [str(n) for n in range(8)], f"chains {' '.join(chains)}")


def check_utilization(design, masters):
    cells = 0.0
    for instance in design["instances"].values():
        master = masters[instance["master"]]
        if master["class"].startswith("CORE WELLTAP"):
            continue
        cells += master["size"][0] * master["size"][1]
    core = design["core"]
    utilization = 100.0 * cells / area(core)
    check(abs(utilization - 45.0) <= 1.0, f"utilization at the floorplan {utilization:.2f}% (45% +-1)")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    check(abs(aspect - 1.4) <= 0.014, f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, aspect {aspect:.3f}")
    die = design["die"]
    check(abs(die[2] - die[0] - DIE_SIZE[0]) < 1e-6 and abs(die[3] - die[1] - DIE_SIZE[1]) < 1e-6,
          f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um (fixed {DIE_SIZE[0]} x {DIE_SIZE[1]})")


def check_macros(design, masters, settings):
    halo = float(settings["macro_halo"])
    spacing = float(settings["macro_spacing"])
    grid = float(settings["macro_top_grid"])
    offset = float(settings["macro_top_offset"])
    macros = {macro_name(name): instance for name, instance in design["instances"].items()
              if instance["master"] == SRAM}
    check(sorted(k for k in macros if k) == sorted(ORIENTATIONS), f"SRAMs found: {' '.join(sorted(k or '?' for k in macros))}")
    if sorted(k for k in macros if k) != sorted(ORIENTATIONS):
        return
    core = design["core"]
    for name, orient in ORIENTATIONS.items():
        box = macros[name]["box"]
        check(macros[name]["orient"] == orient, f"{name} orientation {macros[name]['orient']} ({orient})")
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        check(inside, f"{name} inside the core")
        steps = (box[3] - offset) / grid
        check(abs(steps - round(steps)) < 1e-3, f"{name} top edge {box[3]:.2f} um on the {grid} um grid")
    south = [macros[f"u_tb{n}"]["box"] for n in range(3)]
    north = [macros[f"u_tb{n}"]["box"] for n in range(3, 6)]
    check(len({b[1] for b in south}) == 1 and len({b[1] for b in north}) == 1 and south[0][3] < north[0][1],
          "trace banks in a south and a north row")
    check(all(south[n][2] < south[n + 1][0] for n in range(2)), "trace banks ordered west to east")
    cm0, cm1 = macros["u_cm0"]["box"], macros["u_cm1"]["box"]
    check(cm0[3] < cm1[1] and cm0[0] == cm1[0] and cm0[0] > south[2][2], "coefficient macros stacked east of the banks")
    closest = min(gap(a["box"], b["box"]) for a, b in itertools.combinations(macros.values(), 2))
    check(closest >= spacing - 1e-6, f"closest SRAM neighbours {closest:.2f} um apart (at least {spacing})")

    keep_outs = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in (m["box"] for m in macros.values())]
    intruders = 0
    for instance in design["instances"].values():
        box = instance["box"]
        if instance["master"] == SRAM or box is None:
            continue
        for keep_out in keep_outs:
            if box[0] < keep_out[2] and box[2] > keep_out[0] and box[1] < keep_out[3] and box[3] > keep_out[1]:
                intruders += 1
                break
    check(intruders == 0, f"cells inside the {halo} um SRAM halos: {intruders}")
    unplaced = sum(1 for i in design["instances"].values() if i["box"] is None)
    check(unplaced == 0, f"unplaced instances: {unplaced}")


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def check_pins(design):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    sides = {}
    for name, pin in design["pins"].items():
        if pin["at"] is None:
            check(False, f"pin {name} is not placed")
            continue
        x, y = pin["at"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        sides[name] = (min(distances, key=distances.get), pin["layer"], pin["at"])

    groups = [
        ("trace input", r"tin_", "west", "met3"),
        ("corrected output", r"tout_", "east", "met3"),
        ("AHB-Lite", r"(h[a-z]+(\[\d+\])?|irq)$", "north", "met2"),
        ("scan", r"scan_", "south", "met2"),
    ]
    for label, pattern, side, layer in groups:
        names = [n for n in sides if re.match(pattern, n) and n != "clk_core"]
        wrong = [n for n in names if sides[n][0] != side or sides[n][1] != layer]
        check(names and not wrong, f"{label} pins on the {side} edge on {layer} ({len(names)} pins)"
              + (f", not: {' '.join(wrong[:5])}" if wrong else ""))

    buses = {}
    for name in sides:
        if bit_index(name) >= 0:
            buses.setdefault(name[:name.rindex("[")], []).append(name)
    for bus, names in sorted(buses.items()):
        side = sides[names[0]][0]
        along = 1 if side in ("west", "east") else 0
        ordered = sorted(names, key=bit_index)
        places = [sides[n][2][along] for n in ordered]
        monotonic = all(a < b for a, b in zip(places, places[1:])) or all(a > b for a, b in zip(places, places[1:]))
        check(monotonic, f"bus {bus} in bus order")

    for name in ("clk_core", "rst_core_n"):
        x, y = sides[name][2]
        corner = ((x - die[0]) ** 2 + (y - die[1]) ** 2) ** 0.5
        check(corner <= 0.05 * min(width, height), f"{name} {corner:.0f} um from the south-west corner")
    high = [n for n, p in design["pins"].items() if p["layer"] and LAYER_ORDER.index(p["layer"]) > 4]
    check(not high, f"pins above met4: {len(high)}")
    check(not {l for l in design["routed_layers"] if LAYER_ORDER.index(l) > 4}, "no signal wire above met4")


def check_chains(design, masters, settings):
    instances = design["instances"]
    pin_nets = {}
    loads = {}
    for net, terminals in design["nets"].items():
        for owner, pin in terminals:
            pin_nets[(owner, pin)] = net
            if owner == "PIN" or masters[instances[owner]["master"]]["pins"].get(pin) == "INPUT":
                loads.setdefault(net, []).append((owner, pin))

    def connected(owner, direction):
        pins = masters[instances[owner]["master"]]["pins"]
        return [p for p, d in pins.items() if d == direction and (owner, p) in pin_nets]

    clock_of = {}

    def clock_source(net, depth=0):
        if net not in clock_of:
            source = "?"
            for owner, pin in design["nets"].get(net, []):
                if owner == "PIN" and pin in ("clk_core", "hclk"):
                    source = pin
                elif owner != "PIN" and pin in connected(owner, "OUTPUT") and depth < 64:
                    inputs = connected(owner, "INPUT")
                    follow = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
                    source = clock_source(pin_nets[(owner, follow)], depth + 1) if follow else "?"
            clock_of[net] = source
        return clock_of[net]

    scan_flops = {n for n, i in instances.items() if "SCD" in masters[i["master"]]["pins"]}

    # next scan input or scan_out behind a net, also through repair buffers and inverters
    def next_stage(net, chain):
        found = []
        frontier = [net]
        for _ in range(8):
            following = []
            for current in frontier:
                for owner, pin in loads.get(current, []):
                    if owner == "PIN" and pin == f"scan_out[{chain}]":
                        found.append("end")
                    elif owner != "PIN" and pin == "SCD":
                        found.append(owner)
                    elif owner != "PIN" and owner not in scan_flops and len(connected(owner, "INPUT")) == 1:
                        following += [pin_nets[(owner, p)] for p in connected(owner, "OUTPUT")]
            frontier = following
        return found

    def trace(chain):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        members = []
        while net is not None and len(members) <= len(scan_flops):
            found = next_stage(net, chain)
            if found == ["end"]:
                return members, True
            if len(found) != 1:
                return members, False
            members.append(found[0])
            net = pin_nets.get((found[0], "Q"))
        return members, False

    first_stages = [p.replace("*", ".*") for p in settings["sync_first_stages"].split()]
    seen = set()
    lengths = {}
    for chain in range(8):
        members, ended = trace(chain)
        clocks = {clock_source(pin_nets[(m, "CLK")]) for m in members if (m, "CLK") in pin_nets}
        expected = "hclk" if str(chain) in settings["fabric_chains"].split() else "clk_core"
        check(ended and bool(members), f"chain {chain}: scan_in[{chain}] to scan_out[{chain}], {len(members)} flip-flops")
        check(clocks == {expected}, f"chain {chain} on {' '.join(sorted(clocks)) or 'no clock'} ({expected})")
        last = members[-1].replace("\\", "") if members else ""
        check(not any(re.fullmatch(p, last) for p in first_stages), f"chain {chain} does not end on a first synchronizer stage")
        seen.update(members)
        lengths[chain] = len(members)
    core_lengths = [lengths[int(c)] for c in settings["clock_core_chains"].split()]
    check(max(core_lengths) - min(core_lengths) <= 1, f"clk_core chains balanced, {min(core_lengths)} to {max(core_lengths)}")
    check(seen == scan_flops, f"scan flip-flops on a chain: {len(seen & scan_flops)} of {len(scan_flops)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()
    for path in [args.floorplan_def, args.placed_def, args.config, *args.lef]:
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: FAIL cannot read {path}")

    print("check_floorplan: reading the views")
    masters = read_lefs(args.lef)
    settings = read_config(args.config)
    floorplan = read_def(args.floorplan_def, masters)
    placed = read_def(args.placed_def, masters)

    print("check_floorplan: settings")
    check_settings(settings)
    print("check_floorplan: outline")
    check_utilization(floorplan, masters)
    print("check_floorplan: macros")
    check_macros(placed, masters, settings)
    print("check_floorplan: pins")
    check_pins(placed)
    print("check_floorplan: scan chains")
    check_chains(placed, masters, settings)

    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        sys.exit(1)
    print("check_floorplan: all passed")


if __name__ == "__main__":
    main()

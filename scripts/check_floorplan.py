#!/usr/bin/env python3
"""Floorplan and scan check of the placed design"""

import argparse
import itertools
import re
import sys
from pathlib import Path

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
# orientations of A0's arrangement, for settings that name no other
A0_ORIENTATIONS = {
    "u_tb0": "N", "u_tb1": "N", "u_tb2": "N",
    "u_tb3": "FS", "u_tb4": "FS", "u_tb5": "FS",
    "u_cm0": "W", "u_cm1": "W",
}
DEF_ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                    "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]
OPPOSITE = {"west": "east", "east": "west", "south": "north", "north": "south"}
failures = []


def check(ok, message):
    print(f"check_floorplan: {'ok  ' if ok else 'FAIL'} {message}")
    if not ok:
        failures.append(message)


def sourced_file(path, line):
    names = re.findall(r"[\w./-]+\.tcl", line)
    if not names:
        sys.exit(f"check_floorplan: FAIL cannot read the source line of {path}: {line.strip()}")
    # A file named beside [info script] is read from the settings file's folder.
    if "info script" in line:
        return Path(path).resolve().parent / names[-1]
    return Path(names[-1])


def read_config(path, settings=None):
    settings = {} if settings is None else settings
    lines = iter(Path(path).read_text().splitlines())
    for line in lines:
        if re.match(r"\s*source\s", line):
            sourced = sourced_file(path, line)
            if not sourced.is_file():
                sys.exit(f"check_floorplan: FAIL cannot read {sourced}, sourced by {path}")
            read_config(sourced, settings)
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2)
            while value.count("{") > value.count("}"):
                value += " " + next(lines).strip()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = " ".join(value.split())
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
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}, "shapes": {}}
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif words[0] == "OBS":
                pin = None
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                masters[name]["pins"].pop(pin, None)
                masters[name]["shapes"].pop(pin, None)
                pin = None
            elif name and pin and words[0] == "RECT":
                masters[name]["shapes"].setdefault(pin, []).append(tuple(float(v) for v in words[1:5]))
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


def outline(settings):
    core = (float(settings["core_width"]), float(settings["core_height"]))
    die = (core[0] + 2 * float(settings["core_margin_x"]), core[1] + 2 * float(settings["core_margin_y"]))
    return core, die


def check_settings(settings):
    core, die = outline(settings)
    print(f"check_floorplan: outline from the settings: core {core[0]:.2f} x {core[1]:.2f} um, "
          f"die {die[0]:.2f} x {die[1]:.2f} um")
    check(float(settings["macro_halo"]) >= 20.0, f"macro halo setting {settings['macro_halo']} um")
    check(float(settings["macro_spacing"]) >= 60.0, f"macro spacing setting {settings['macro_spacing']} um")
    for name in ("signal_layers", "clock_layers"):
        low, high = settings[name].split("-")
        check(LAYER_ORDER.index(low) >= 1 and LAYER_ORDER.index(high) <= 4, f"{name} {settings[name]} within met1-met4")
    check(settings["horizontal_pin_layer"] == "met3" and settings["vertical_pin_layer"] == "met2",
          f"pin layers {settings['horizontal_pin_layer']} east and west, {settings['vertical_pin_layer']} north and south")
    chains = settings["clock_core_chains"].split() + settings["fabric_chains"].split()
    check(sorted(chains) == [str(n) for n in range(8)], f"chains {' '.join(chains)}")


def check_utilization(design, masters, settings, target, aspect_range):
    cells = 0.0
    for instance in design["instances"].values():
        master = masters[instance["master"]]
        if master["class"].startswith("CORE WELLTAP"):
            continue
        cells += master["size"][0] * master["size"][1]
    core = design["core"]
    utilization = 100.0 * cells / area(core)
    check(abs(utilization - target) <= 1.0, f"utilization at the floorplan {utilization:.2f}% ({target:g}% +-1)")
    core_size, die_size = outline(settings)
    width, height = core[2] - core[0], core[3] - core[1]
    check(abs(width - core_size[0]) < 1e-6 and abs(height - core_size[1]) < 1e-6,
          f"core {width:.2f} x {height:.2f} um ({core_size[0]:.2f} x {core_size[1]:.2f} in the settings)")
    aspect = width / height
    low, high = aspect_range
    check(low * 0.99 <= aspect <= high * 1.01, f"core aspect {aspect:.3f} ({low:g} to {high:g}, +-1%)")
    die = design["die"]
    check(abs(die[2] - die[0] - die_size[0]) < 1e-6 and abs(die[3] - die[1] - die_size[1]) < 1e-6,
          f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um ({die_size[0]:.2f} x {die_size[1]:.2f} in the settings)")


def expected_orientations(settings):
    if "macro_arrangement" not in settings:
        return A0_ORIENTATIONS
    if "macro_orientations" not in settings:
        check(False, f"macro arrangement {settings['macro_arrangement']} without a setting macro_orientations")
        return None
    words = settings["macro_orientations"].split()
    if len(words) % 2:
        check(False, f"macro_orientations is not a list of pairs: {settings['macro_orientations']}")
        return None
    return {name: DEF_ORIENTATIONS.get(orient, orient) for name, orient in zip(words[0::2], words[1::2])}


def check_macros(design, masters, settings):
    halo = float(settings["macro_halo"])
    spacing = float(settings["macro_spacing"])
    grid = float(settings["macro_top_grid"])
    offset = float(settings["macro_top_offset"])
    macros = {macro_name(name): instance for name, instance in design["instances"].items()
              if instance["master"] == SRAM}
    names = settings["trace_banks"].split() + settings["coefficient_macros"].split()
    check(sorted(k for k in macros if k) == sorted(names), f"SRAMs found: {' '.join(sorted(k or '?' for k in macros))}")
    if sorted(k for k in macros if k) != sorted(names):
        return None
    orientations = expected_orientations(settings)
    if orientations is not None:
        check(sorted(orientations) == sorted(names), f"orientations given for {' '.join(sorted(orientations))}")
    core = design["core"]
    for name in names:
        box = macros[name]["box"]
        if orientations is not None and name in orientations:
            check(macros[name]["orient"] == orientations[name],
                  f"{name} orientation {macros[name]['orient']} ({orientations[name]})")
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        check(inside, f"{name} inside the core")
        steps = (box[3] - offset) / grid
        check(abs(steps - round(steps)) < 1e-3, f"{name} top edge {box[3]:.2f} um on the {grid} um grid")
    if "macro_arrangement" not in settings:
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
            if overlaps(box, keep_out):
                intruders += 1
                break
    check(intruders == 0, f"cells inside the {halo} um SRAM halos: {intruders}")
    unplaced = sum(1 for i in design["instances"].values() if i["box"] is None)
    check(unplaced == 0, f"unplaced instances: {unplaced}")
    return macros


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and a[2] > b[0] + 1e-6 and a[1] < b[3] - 1e-6 and a[3] > b[1] + 1e-6


# Turn a point of the master into the placed frame, with the box's lower
# left corner at the origin, as DEF orientations do.
def placed_point(x, y, orient, width, height):
    return {
        "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def macro_sides(instance, master):
    box = instance["box"]
    width, height = master["size"]
    sides = {}
    for pin, rects in master["shapes"].items():
        corners = [placed_point(x, y, instance["orient"], width, height)
                   for x1, y1, x2, y2 in rects for x, y in ((x1, y1), (x2, y2))]
        low_x, low_y = min(c[0] for c in corners), min(c[1] for c in corners)
        high_x, high_y = max(c[0] for c in corners), max(c[1] for c in corners)
        distances = {"west": low_x, "east": box[2] - box[0] - high_x,
                     "south": low_y, "north": box[3] - box[1] - high_y}
        for side, distance in distances.items():
            if distance < 1.0:
                sides.setdefault(side, []).append(pin)
    read = [side for side, pins in sides.items() if any(p.startswith("dout1") for p in pins)]
    control = [side for side, pins in sides.items()
               if any(p.startswith("csb") for p in pins) and not any(p.startswith(("din", "dout")) for p in pins)]
    return read, control


# Space in front of one side of a macro over the side's span: to the nearest
# macro that the span meets, or to the core edge.
def space_in_front(name, side, macros, core):
    x1, y1, x2, y2 = macros[name]["box"]
    space = {"west": x1 - core[0], "east": core[2] - x2, "south": y1 - core[1], "north": core[3] - y2}[side]
    nearest = None
    for other, instance in macros.items():
        if other == name:
            continue
        ox1, oy1, ox2, oy2 = instance["box"]
        if side in ("west", "east") and (oy2 <= y1 or oy1 >= y2):
            continue
        if side in ("south", "north") and (ox2 <= x1 or ox1 >= x2):
            continue
        distance = {"west": x1 - ox2, "east": ox1 - x2, "south": y1 - oy2, "north": oy1 - y2}[side]
        if 0 <= distance < space:
            space, nearest = distance, other
    return space, nearest


def check_bands(design, masters, settings, macros):
    lane = float(settings["lane_band_min"])
    coefficient = float(settings["coefficient_band_min"])
    coefficient_macros = settings["coefficient_macros"].split()
    sides = {name: macro_sides(macros[name], masters[SRAM]) for name in macros}
    for name in settings["trace_banks"].split():
        read, _ = sides[name]
        if len(read) != 1:
            check(False, f"band of {name}: read side not found from the dout1 pins ({' '.join(read) or 'none'})")
            continue
        space, facing = space_in_front(name, read[0], macros, design["core"])
        needed, what = lane, "the core edge"
        if facing in coefficient_macros:
            needed, what = lane + coefficient, f"coefficient macro {facing}"
        elif facing is not None and OPPOSITE[read[0]] in sides[facing][0]:
            needed, what = 2 * lane, f"the read side of {facing}"
        elif facing is not None:
            what = facing
        check(space + 1e-6 >= needed,
              f"band of {name}: {space:.2f} um from its {read[0]} read side to {what}, at least {needed:.2f}")


def control_gaps(masters, macros, core):
    sides = {name: macro_sides(macros[name], masters[SRAM]) for name in macros}
    gaps = []
    for name in sorted(macros):
        for side in sides[name][1]:
            _, facing = space_in_front(name, side, macros, core)
            if facing is None or facing < name or OPPOSITE[side] not in sides[facing][1]:
                continue
            x1, y1, x2, y2 = macros[name]["box"]
            fx1, fy1, fx2, fy2 = macros[facing]["box"]
            if side in ("west", "east"):
                box = (min(x2, fx2), max(y1, fy1), max(x1, fx1), min(y2, fy2))
            else:
                box = (max(x1, fx1), min(y2, fy2), min(x2, fx2), max(y1, fy1))
            gaps.append((f"{name} {side} to {facing} {OPPOSITE[side]}", box))
    return gaps


def check_control_gaps(design, masters, macros):
    gaps = control_gaps(masters, macros, design["core"])
    print(f"check_floorplan: {len(gaps)} gaps between facing control sides")
    for label, box in gaps:
        inside = sorted(name for name, instance in design["instances"].items()
                        if instance["master"] != SRAM and instance["box"] is not None and overlaps(instance["box"], box))
        check(not inside, f"control gap {label} ({box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f}): "
              f"{len(inside)} cells" + (f", {' '.join(inside[:5])}" if inside else ""))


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
    parser.add_argument("--utilization", type=float, required=True, help="starting utilization in percent")
    parser.add_argument("--aspect", type=float, nargs=2, default=(1.4, 1.4), metavar=("LOW", "HIGH"),
                        help="core width over height")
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
    check_utilization(floorplan, masters, settings, args.utilization, args.aspect)
    print("check_floorplan: macros")
    macros = check_macros(placed, masters, settings)
    if "lane_band_min" in settings:
        print("check_floorplan: lane bands")
        if macros:
            check_bands(placed, masters, settings, macros)
        else:
            check(False, "lane bands not measured without the SRAMs")
    if settings.get("block_control_gaps", "0") not in ("0", ""):
        print("check_floorplan: control gaps")
        if macros:
            check_control_gaps(placed, masters, macros)
        else:
            check(False, "control gaps not measured without the SRAMs")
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

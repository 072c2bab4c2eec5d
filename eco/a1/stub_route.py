#!/usr/bin/env python3
"""Stub routing of a metal-only patch"""

import argparse
import json
import math
import re
import sys

VIA_LAYERS = {
    "L1M1": ("li1", "met1"),
    "M1M2": ("met1", "met2"),
    "M2M3": ("met2", "met3"),
    "M3M4": ("met3", "met4"),
    "M4M5": ("met4", "met5"),
}
WIDTH = {"li1": 170, "met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}
STUB_LAYERS = ("met1", "met2", "met3")
ORIENT = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
}


def log(message):
    print(f"stubs: {message}", flush=True)


# DEF sections and nets
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[text.index(";", start) + 1:end]
    nets = {}
    order = []
    for record in re.findall(r"\n\s*- (.*?;)(?=\s*\n\s*-|\s*$)", body, re.S):
        name = record.split()[0]
        nets[name] = record
        order.append(name)
    return text, start, end, nets, order


def net_pins(record):
    head = record.split("+ ROUTED")[0]
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def net_head(record):
    return record.split("+ ROUTED")[0].rstrip().rstrip(";").rstrip()


def parse_points(tokens):
    points = []
    position = 0
    while position < len(tokens) and tokens[position] == "(":
        close = tokens.index(")", position)
        points.append(tokens[position + 1:close])
        position = close + 1
    return points, tokens[position:]


def routing(record):
    if "+ ROUTED" not in record:
        return []
    text = record.split("+ ROUTED", 1)[1].rstrip().rstrip(";")
    elements = []
    for statement in re.split(r"\bNEW\b", text):
        tokens = statement.split()
        if not tokens:
            continue
        layer = tokens[0]
        rest = tokens[1:]
        taper = False
        if rest and rest[0] == "TAPER":
            taper = True
            rest = rest[1:]
        points, tail = parse_points(rest)
        coordinates = []
        last = None
        for point in points:
            x = int(last[0] if point[0] == "*" else point[0])
            y = int(last[1] if point[1] == "*" else point[1])
            extension = int(point[2]) if len(point) > 2 else None
            coordinates.append((x, y, extension))
            last = (x, y)
        element = {"text": statement.strip(), "layer": layer, "points": coordinates, "taper": taper}
        if tail and tail[0] == "RECT":
            box = [int(value) for value in tail[2:6]]
            element["rect"] = box
        elif tail:
            element["via"] = tail[0]
        elements.append(element)
    return elements


def via_layers(name, block_vias):
    for prefix, layers in VIA_LAYERS.items():
        if name.startswith(prefix):
            return layers
    if name in block_vias:
        return block_vias[name]
    raise ValueError(f"unknown via {name}")


def block_via_layers(text):
    layers = {}
    for name, bottom, top in re.findall(r"\n\s*- (\S+) .*?\+ LAYERS (\S+) \S+ (\S+)", text):
        layers[name] = (bottom, top)
    return layers


# Shapes of a routing element: (layer, xmin, ymin, xmax, ymax)
def element_shapes(element, block_vias):
    shapes = []
    points = element["points"]
    layer = element["layer"]
    if len(points) >= 2:
        half = WIDTH[layer] // 2
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            first = half if e1 is None else e1
            second = half if e2 is None else e2
            if x1 == x2:
                low, high = (y1, y2) if y1 <= y2 else (y2, y1)
                ext_low, ext_high = (first, second) if y1 <= y2 else (second, first)
                shapes.append((layer, x1 - half, low - ext_low, x1 + half, high + ext_high))
            else:
                low, high = (x1, x2) if x1 <= x2 else (x2, x1)
                ext_low, ext_high = (first, second) if x1 <= x2 else (second, first)
                shapes.append((layer, low - ext_low, y1 - half, high + ext_high, y1 + half))
    x, y = points[-1][0], points[-1][1]
    if "rect" in element:
        dx1, dy1, dx2, dy2 = element["rect"]
        shapes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
    if "via" in element:
        bottom, top = via_layers(element["via"], block_vias)
        shapes.append((bottom, x, y, x, y))
        shapes.append((top, x, y, x, y))
    return shapes


def touches(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


# Cell pins from the LEF views
def read_lef_pins(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND\s+\1\b", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"\n\s*PIN (\S+)(.*?)\n\s*END\s+\1\b", body, re.S):
                rects = []
                layer = None
                for line in pin_body.split("\n"):
                    words = line.split()
                    if len(words) >= 2 and words[0] == "LAYER":
                        layer = words[1]
                    elif words and words[0] == "RECT" and layer:
                        rects.append((layer, *[round(float(value) * 1000) for value in words[1:5]]))
                pins[pin] = rects
            if size:
                macros[macro] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000), pins)
    return macros


def read_components(text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    components = {}
    for name, master, x, y, orient in re.findall(
            r"\n\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text[start:end]):
        components[name] = (master, int(x), int(y), orient)
    return components


def pin_shapes(instance, pin, components, macros):
    master, x0, y0, orient = components[instance]
    width, height, pins = macros[master]
    shapes = []
    for layer, x1, y1, x2, y2 in pins[pin]:
        ax, ay = ORIENT[orient](x1, y1, width, height)
        bx, by = ORIENT[orient](x2, y2, width, height)
        shapes.append((layer, x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by)))
    return shapes


# Remove the branches that served lost pins. Each segment and via joins the
# points that it touches, and a wire element goes when at most one of its
# points still leads to a pin that stays on the net.
def prune(elements, kept_pins, block_vias):
    if len(kept_pins) < 2:
        return []
    points = {}
    members = []
    for index, element in enumerate(elements):
        coordinates = [(x, y) for x, y, _ in element["points"]]
        layer = element["layer"]
        own = []
        if len(coordinates) >= 2:
            own += [(layer, x, y) for x, y in coordinates]
        if "via" in element:
            bottom, top = via_layers(element["via"], block_vias)
            x, y = coordinates[-1]
            own += [(bottom, x, y), (top, x, y)]
        if "rect" in element and len(coordinates) == 1 and "via" not in element:
            own += [(layer, *coordinates[-1])]
        members.append(set(own))
        for point in own:
            points.setdefault(point, set()).add(index)
    # points inside a segment of the same layer join it too
    for index, element in enumerate(elements):
        coordinates = [(x, y) for x, y, _ in element["points"]]
        if len(coordinates) < 2:
            continue
        for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
            for point in list(points):
                layer, x, y = point
                if layer == element["layer"] and min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
                    points[point].add(index)
                    members[index].add(point)
    terminal = set()
    for point in points:
        layer, x, y = point
        for pin in kept_pins:
            if any(shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4] for shape in pin):
                terminal.add(point)
    alive = set(range(len(elements)))
    patches = {index for index, element in enumerate(elements)
               if "rect" in element and "via" not in element and len(element["points"]) == 1}
    changed = True
    while changed:
        changed = False
        for index in sorted(alive - patches):
            leads = 0
            for point in members[index]:
                if point in terminal or len((points[point] & alive) - patches - {index}) > 0:
                    leads += 1
            if leads <= 1:
                alive.discard(index)
                changed = True
    for index in patches:
        if not any((points[point] & alive) - patches for point in members[index]):
            alive.discard(index)
    return [elements[index] for index in sorted(alive)]


# Nearest point of a net's stub-layer shapes to a pin
def nearest_target(elements, pin, block_vias, avoid):
    px = sum((shape[1] + shape[3]) / 2 for shape in pin) / len(pin)
    py = sum((shape[2] + shape[4]) / 2 for shape in pin) / len(pin)
    best = None
    for element in elements:
        if element["layer"] not in STUB_LAYERS or len(element["points"]) < 2 or element["taper"]:
            continue
        for (x1, y1, _), (x2, y2, _) in zip(element["points"], element["points"][1:]):
            length = abs(x2 - x1) + abs(y2 - y1)
            if length < 2 * avoid + 300:
                continue
            # clamp away from the ends, where vias land
            if x1 == x2:
                low, high = sorted((y1, y2))
                y = min(max(py, low + avoid), high - avoid)
                x = x1
            else:
                low, high = sorted((x1, x2))
                x = min(max(px, low + avoid), high - avoid)
                y = y1
            distance = abs(x - px) + abs(y - py)
            if best is None or distance < best[0]:
                half = WIDTH[element["layer"]] // 2
                segment = [min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half]
                best = (distance, element["layer"], int(round(x / 5) * 5), int(round(y / 5) * 5), segment)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["prepare", "splice"])
    parser.add_argument("--before", required=True, help="DEF of the layout before the patch")
    parser.add_argument("--patched", required=True, help="DEF written after the netlist edits")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--scratch")
    parser.add_argument("--routed")
    parser.add_argument("--output")
    parser.add_argument("--margin", type=int, default=40000)
    parser.add_argument("--avoid", type=int, default=1200, help="distance of a target from a segment's end")
    parser.add_argument("--reroute", default=r"^spare_.*_[ab]_(low|high)$",
                        help="nets that are routed again whole when they lose a pin")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        splice(arguments)


def changed_nets(before_nets, patched_nets):
    changes = {}
    for name, record in patched_nets.items():
        after = net_pins(record)
        before = net_pins(before_nets[name]) if name in before_nets else None
        if before is None:
            changes[name] = {"new": True, "lost": [], "gained": sorted(after)}
        elif before != after:
            changes[name] = {"new": False, "lost": sorted(before - after), "gained": sorted(after - before)}
    return changes


def prepare(arguments):
    log(f"reading {arguments.before}")
    _, _, _, before_nets, _ = read_def(arguments.before)
    log(f"reading {arguments.patched}")
    text, start, end, nets, order = read_def(arguments.patched)
    block_vias = block_via_layers(text)
    components = read_components(text)
    macros = read_lef_pins(arguments.lef)
    changes = changed_nets(before_nets, nets)
    log(f"{len(changes)} nets changed by the patch")

    # keep the wiring that still serves the pins left, and choose stub targets
    plan = {"nets": {}, "stubs": [], "window": None}
    xs, ys = [], []
    for name, change in sorted(changes.items()):
        pins = net_pins(nets[name])
        old_pins = [pin for pin in pins if pin not in [tuple(p) for p in change["gained"]]]
        elements = routing(nets[name])
        kept_shapes = [pin_shapes(i, p, components, macros) for i, p in old_pins if i != "PIN"]
        kept = prune(elements, kept_shapes, block_vias) if change["lost"] else elements
        reroute = bool(change["lost"]) and re.match(arguments.reroute, name) is not None and len(old_pins) >= 2
        if reroute:
            kept = []
        removed = len(elements) - len(kept)
        entry = {"new": change["new"] or reroute, "rerouted": reroute, "lost": change["lost"],
                 "gained": sorted(pins) if reroute else change["gained"],
                 "kept": [element["text"] for element in kept], "removed": removed, "stubs": []}
        if len(pins) < 2:
            entry["gained"] = []
        elif not old_pins:
            entry["new"] = True
        for instance, pin in entry["gained"]:
            if instance == "PIN":
                continue
            shapes = pin_shapes(instance, pin, components, macros)
            for shape in shapes:
                xs += [shape[1], shape[3]]
                ys += [shape[2], shape[4]]
            if entry["new"]:
                continue
            target = nearest_target(kept, shapes, block_vias, arguments.avoid)
            if target is None:
                # no wire left: the stub runs to a pin that stays on the net
                stub = {"net": name, "pin": [instance, pin], "target_pin": sorted(old_pins)[0]}
            else:
                distance, layer, x, y, segment = target
                stub = {"net": name, "pin": [instance, pin], "layer": layer, "x": x, "y": y,
                        "segment": segment, "distance_um": round(distance / 1000, 1)}
                xs.append(x)
                ys.append(y)
            # stubs that land on one segment share its pin and their net
            same = [other for other in plan["stubs"] if other["net"] == name
                    and other.get("segment") is not None and other.get("segment") == stub.get("segment")]
            stub["name"] = same[0]["name"] if same else f"a1_stub_{len(plan['stubs'])}"
            plan["stubs"].append(stub)
            entry["stubs"].append(stub["name"])
        plan["nets"][name] = entry
        log(f"{name}: lost {len(change['lost'])}, gained {len(change['gained'])}, "
            f"{removed} of {len(elements)} wire elements removed")
    margin = arguments.margin
    window = [min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin]
    plan["window"] = window
    for stub in plan["stubs"]:
        where = f"{stub['layer']} ({stub['x'] / 1000:.2f}, {stub['y'] / 1000:.2f}) {stub['distance_um']} um" \
            if "layer" in stub else f"pin {stub['target_pin']}"
        log(f"{stub['name']}: {stub['pin'][0]}/{stub['pin'][1]} to {stub['net']} at {where}")
    with open(arguments.plan, "w") as handle:
        json.dump(plan, handle, indent=1)

    # scratch design: the window's cells, held nets as special wiring, stubs and new nets to route
    def in_window(shape):
        return shape[1] <= window[2] and window[0] <= shape[3] and shape[2] <= window[3] and window[1] <= shape[4]

    window_cells = set()
    for name, (master, x, y, orient) in components.items():
        width, height = macros[master][0], macros[master][1]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        if x <= window[2] and window[0] <= x + width and y <= window[3] and window[1] <= y + height:
            window_cells.add(name)
    target_pins = {tuple(stub["target_pin"]) for stub in plan["stubs"] if "target_pin" in stub}
    special = []
    for name in order:
        record = nets[name]
        if name in plan["nets"] and plan["nets"][name]["new"]:
            continue
        elements = routing(record) if name not in plan["nets"] else \
            [element for element in routing(record) if element["text"] in plan["nets"][name]["kept"]]
        holes = [stub for stub in plan["stubs"] if stub["net"] == name and "layer" in stub]
        rects = []
        vias = []
        for element in elements:
            shapes = element_shapes(element, block_vias)
            if not any(in_window(shape) for shape in shapes):
                continue
            x, y = element["points"][-1][0], element["points"][-1][1]
            if "via" in element:
                vias.append(f"{element['layer']} 0 ( {x} {y} ) {element['via']}")
            for shape in shapes:
                if shape[1] == shape[3]:
                    continue
                # The segment that a stub lands on becomes that stub's pin, so
                # that the router joins it anywhere and keeps the same-net
                # spacing to the rest of the wire
                if any(stub["layer"] == shape[0] and stub["segment"] == list(shape[1:]) for stub in holes):
                    continue
                pieces = [shape]
                for layer, x1, y1, x2, y2 in pieces:
                    # the reader takes a rectangle with one even side only, so
                    # an odd one is written as two that overlap
                    if (x2 - x1) % 2 and (y2 - y1) % 2:
                        rects.append(f"+ RECT {layer} ( {x1} {y1} ) ( {x2 - 1} {y2} )")
                        x1 += 1
                    rects.append(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        if not rects and not vias:
            continue
        lines = rects + (["+ ROUTED " + "\n        NEW ".join(vias)] if vias else [])
        pins = [(i, p) for i, p in net_pins(record) if i == "PIN" or i in window_cells]
        pins = [pin for pin in pins if pin not in target_pins
                and (name not in plan["nets"] or pin not in [tuple(p) for p in plan["nets"][name]["gained"]])]
        pin_text = " ".join(f"( {i} {p} )" for i, p in sorted(pins))
        special.append(f"    - {name} {pin_text} + USE SIGNAL\n      " + "\n      ".join(lines) + " ;")

    routed = []
    temporary_pins = []
    for name in dict.fromkeys(stub["name"] for stub in plan["stubs"]):
        group = [stub for stub in plan["stubs"] if stub["name"] == name]
        pins = " ".join(f"( {stub['pin'][0]} {stub['pin'][1]} )" for stub in group)
        stub = group[0]
        if "layer" in stub:
            x1, y1, x2, y2 = stub["segment"]
            cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
            temporary_pins.append(
                f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                f"      + LAYER {stub['layer']} ( {x1 - cx} {y1 - cy} ) ( {x2 - cx} {y2 - cy} )\n"
                f"      + FIXED ( {cx} {cy} ) N ;")
            routed.append(f"    - {name} ( PIN {name} ) {pins} + USE SIGNAL ;")
        else:
            target = stub["target_pin"]
            routed.append(f"    - {name} ( {target[0]} {target[1]} ) {pins} + USE SIGNAL ;")
    for name, entry in plan["nets"].items():
        if entry["new"]:
            pins = " ".join(f"( {i} {p} )" for i, p in entry["gained"])
            routed.append(f"    - {name} {pins} + USE SIGNAL ;")

    # cells of the window and those that the nets name
    component_start = text.index("\nCOMPONENTS ")
    component_end = text.index("\nEND COMPONENTS", component_start)
    component_lines = []
    for record in re.findall(r"\n\s*- (.*?;)", text[component_start:component_end], re.S):
        name = record.split()[0]
        if name not in components:
            continue
        if name in window_cells:
            component_lines.append("    - " + record)
    stub_pin_names = {stub["pin"][0] for stub in plan["stubs"]} | {i for e in plan["nets"].values() for i, _ in e["gained"]}
    missing = stub_pin_names - {line.split()[1] for line in component_lines}
    if missing:
        raise SystemExit(f"stubs: cells outside the window: {sorted(missing)}")

    pins_start = text.index("\nPINS ")
    pins_end = text.index("\nEND PINS", pins_start)
    pin_records = re.findall(r"\n\s*- (.*?;)", text[pins_start:pins_end], re.S)
    special_start = text.index("\nSPECIALNETS ")
    special_end = text.index("\nEND SPECIALNETS", special_start)
    supply = text[text.index(";", special_start) + 1:special_end]
    supply_count = int(re.search(r"SPECIALNETS (\d+)", text[special_start:special_start + 40]).group(1))

    with open(arguments.scratch, "w") as handle:
        handle.write(text[:component_start])
        handle.write(f"\nCOMPONENTS {len(component_lines)} ;\n" + "\n".join(component_lines) + "\nEND COMPONENTS\n")
        handle.write(f"PINS {len(pin_records) + len(temporary_pins)} ;\n")
        handle.write("\n".join("    - " + record for record in pin_records) + "\n")
        handle.write("\n".join(temporary_pins) + "\nEND PINS\n")
        handle.write(f"SPECIALNETS {supply_count + len(special)} ;{supply}\n" + "\n".join(special) + "\nEND SPECIALNETS\n")
        handle.write(f"NETS {len(routed)} ;\n" + "\n".join(routed) + "\nEND NETS\nEND DESIGN\n")
    log(f"scratch design: {len(component_lines)} cells, {len(special)} held nets, "
        f"{len(plan['stubs'])} stubs, {sum(e['new'] for e in plan['nets'].values())} new nets, "
        f"window {[round(v / 1000, 1) for v in window]} um")


def splice(arguments):
    with open(arguments.plan) as handle:
        plan = json.load(handle)
    text, start, end, nets, order = read_def(arguments.patched)
    _, _, _, routed_nets, _ = read_def(arguments.routed)
    stub_wiring = {}
    for stub in {stub["name"]: stub for stub in plan["stubs"]}.values():
        record = routed_nets.get(stub["name"])
        statements = [element["text"] for element in routing(record)] if record else []
        if not statements:
            raise SystemExit(f"stubs: {stub['name']} was not routed")
        layers = {statement.split()[0] for statement in statements}
        above = layers - {"li1", *STUB_LAYERS}
        if above:
            raise SystemExit(f"stubs: {stub['name']} uses {sorted(above)}")
        stub_wiring.setdefault(stub["net"], []).extend(statements)
        log(f"{stub['name']} ({stub['net']}): {len(statements)} wire elements on {sorted(layers)}")
    records = dict(nets)
    for name, entry in plan["nets"].items():
        if entry["new"]:
            record = routed_nets.get(name)
            statements = [element["text"] for element in routing(record)] if record else []
            if not statements:
                raise SystemExit(f"stubs: new net {name} was not routed")
            above = {s.split()[0] for s in statements} - {"li1", *STUB_LAYERS}
            if above:
                raise SystemExit(f"stubs: new net {name} uses {sorted(above)}")
        else:
            statements = entry["kept"] + stub_wiring.get(name, [])
        head = net_head(nets[name])
        if statements:
            records[name] = head + "\n      + ROUTED " + "\n      NEW ".join(statements) + " ;"
        else:
            records[name] = head + " ;"
    body = "".join(f"\n    - {records[name]}" for name in order)
    with open(arguments.output, "w") as handle:
        handle.write(text[:text.index(";", start) + 1] + body + text[end:])
    log(f"{len(plan['nets'])} nets written into {arguments.output}")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Kit update for the ECO"""

import argparse
import os
import re
import sys
from pathlib import Path

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
WITHDRAWN = ("mux2_1", "mux4_1", "clkbuf_1", "clkinv_1", "dlygate4sd1_1")
RAISED_LAYERS = ("met1", "met2", "met3", "met4")
CAPACITANCE_SCALE = 1.10
LIBRARY = "sky130_fd_sc_hd"

# Sign-off extracts each corner with the kit's rules of its RC corner: the
# largest capacitance at the slow corner, the least at the fast one.
RC_OF_ROLE = {"ss": "max", "tt": "nom", "ff": "min"}
RULES = "rules.openrcx.sky130A.{rc}.calibre"

# capacitance tables of a wire in the extraction rules; RESOVER holds resistance only
CAPACITANCE_TABLES = ("OVER", "UNDER", "OVERUNDER", "DIAGUNDER")


def fail(message):
    sys.exit(f"kit_update: {message}")


def cell_groups(text):
    """Yield (name, start, end) of each cell group, braces inside strings and comments skipped."""
    header = re.compile(r'\bcell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{')
    position = 0
    while True:
        found = header.search(text, position)
        if not found:
            return
        depth = 0
        index = found.end() - 1
        while index < len(text):
            character = text[index]
            if character == '"':
                index = text.index('"', index + 1)
            elif text.startswith("/*", index):
                index = text.index("*/", index) + 1
            elif character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        else:
            fail(f"cell {found.group(1)} has no closing brace")
        start = text.rfind("\n", 0, found.start()) + 1
        end = text.find("\n", index) + 1 or len(text)
        yield found.group(1), start, end
        position = end


def split_cells(text, names, source):
    """The Liberty without the named cells, the same library with them alone, and the count of cells left."""
    cells = {}
    for name, start, end in cell_groups(text):
        cells.setdefault(name, []).append((start, end))
    for name in names:
        if len(cells.get(name, [])) != 1:
            fail(f"{source}: {len(cells.get(name, []))} cell groups named {name}, expected 1")
    spans = sorted(span for name in names for span in cells[name])
    kept = []
    position = 0
    for start, end in spans:
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])

    # library head and the named cells, under a name of its own
    first = min(start for spans_of in cells.values() for start, _ in spans_of)
    head = re.sub(r'(\blibrary\s*\(\s*"?)([\w.]+)', r"\1\2_withdrawn", text[:first], count=1)
    alone = head + "".join(text[start:end] for start, end in spans) + "}\n"
    return "".join(kept), alone, len(cells) - len(names)


def routing_layers(lef_path):
    """Routing layers of a technology LEF, bottom up, with their default widths."""
    layers = []
    name = kind = width = None
    for line in Path(lef_path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name, kind, width = words[1], None, None
        elif name and words[:1] == ["TYPE"]:
            kind = words[1]
        elif name and words[:1] == ["WIDTH"] and width is None and len(words) >= 2:
            width = float(words[1])
        elif name and words[:2] == ["END", name]:
            if kind == "ROUTING":
                layers.append((name, width))
            name = None
    return layers


def scale(value, factor):
    return f"{float(value) * factor:.6g}"


def raise_rules(text, numbers, factor, source):
    """Scale the coupling and fringe columns of every capacitance table of the given metals."""
    out = []
    scaled = {number: 0 for number in numbers}
    tables = {number: 0 for number in numbers}
    widths = {number: set() for number in numbers}
    current = None
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            number = int(words[1])
            current = number if number in numbers and words[2] in CAPACITANCE_TABLES and len(words) > 3 else None
            if current is not None:
                tables[current] += 1
        elif words[:2] == ["DIST", "count"] and current is not None:
            widths[current].add(float(words[4]))
        elif words[:2] == ["END", "DIST"]:
            current = None
        elif current is not None and words:
            if len(words) != 4 or not all(re.fullmatch(r"-?[\d.]+(e[-+]?\d+)?", word) for word in words):
                fail(f"{source}: cannot read the row '{line.strip()}' of Metal {current}")
            distance, coupling, fringe, resistance = words
            line = f"{distance} {scale(coupling, factor)} {scale(fringe, factor)} {resistance}\n"
            scaled[current] += 1
        out.append(line)
    for number in numbers:
        if tables[number] == 0 or scaled[number] == 0:
            fail(f"{source}: no capacitance table of Metal {number}")
    return "".join(out), tables, scaled, widths


def raise_layer_rc(text, layers, factor, source):
    pattern = re.compile(r"^(\s*set_layer_rc\s+-layer\s+(\S+)\s+.*-capacitance\s+)(\S+)(.*)$")
    found = {}
    out = []
    for line in text.splitlines(keepends=True):
        match = pattern.match(line)
        if match and match.group(2) in layers:
            line = f"{match.group(1)}{scale(match.group(3), factor)}{match.group(4)}\n"
            found[match.group(2)] = found.get(match.group(2), 0) + 1
        out.append(line)
    for layer in layers:
        if found.get(layer) != 1:
            fail(f"{source}: {found.get(layer, 0)} set_layer_rc capacitance lines of {layer}, expected 1")
    return "".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--cells", nargs="+", default=list(WITHDRAWN), help="withdrawn cells, without the library prefix")
    parser.add_argument("--layers", nargs="+", default=list(RAISED_LAYERS))
    parser.add_argument("--scale", type=float, default=CAPACITANCE_SCALE)
    parser.add_argument("--liberty-dir", help="folder of the cell Liberty files, default the kit's")
    parser.add_argument("--rules-dir", help="folder of the extraction rules, default the kit's")
    parser.add_argument("--rc-file", help="layer RC of the flow's estimates, default the platform's setRC.tcl")
    parser.add_argument("--tech-lef", help="technology LEF that numbers the metals, default the kit's")
    args = parser.parse_args()

    kit = Path(args.pdk_root) / "sky130A"
    liberty_dir = Path(args.liberty_dir or kit / "libs.ref" / LIBRARY / "lib")
    rules_dir = Path(args.rules_dir or kit / "libs.tech" / "openlane")
    rc_file = Path(args.rc_file or Path(args.flow_home) / "platforms" / "sky130hd" / "setRC.tcl")
    tech_lef = Path(args.tech_lef or kit / "libs.ref" / LIBRARY / "techlef" / f"{LIBRARY}__nom.tlef")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = [f"{LIBRARY}__{cell}" for cell in args.cells]

    # number the metals as the rules do, one for each routing layer from the bottom
    stack = routing_layers(tech_lef)
    names = [name for name, _ in stack]
    for layer in args.layers:
        if layer not in names:
            fail(f"{tech_lef.name} has no routing layer {layer}; it has {' '.join(names)}")
    numbers = {names.index(layer) + 1: layer for layer in args.layers}

    # Liberty without the withdrawn cells, and the withdrawn cells alone, with
    # which the frozen netlist can still be read
    for corner in args.corners:
        name = f"{LIBRARY}__{corner}.lib"
        source = liberty_dir / name
        if not source.is_file():
            fail(f"no Liberty file {source}")
        text, alone, left = split_cells(source.read_text(), cells, name)
        (out / name).write_text(text)
        (out / f"{LIBRARY}__{corner}_withdrawn.lib").write_text(alone)
        print(f"kit_update: {name}, {len(cells)} cells removed, {left} left", flush=True)

    # extraction rules of each corner with the raised capacitance
    written = set()
    for corner in args.corners:
        role = corner[:2]
        if role not in RC_OF_ROLE:
            fail(f"corner {corner} is none of {', '.join(RC_OF_ROLE)}")
        name = RULES.format(rc=RC_OF_ROLE[role])
        if name in written:
            continue
        source = rules_dir / name
        if not source.is_file():
            fail(f"no extraction rules {source}")
        text, tables, scaled, widths = raise_rules(source.read_text(), set(numbers), args.scale, name)

        # A metal's tables must be drawn at its LEF width, or the numbering is off.
        for number, layer in numbers.items():
            lef_width = dict(stack)[layer]
            if widths[number] != {lef_width}:
                fail(f"{name}: Metal {number} tables have widths {sorted(widths[number])}, {layer} is {lef_width} um wide")
        (out / name).write_text(text)
        written.add(name)
        counts = ", ".join(f"{numbers[number]} {tables[number]} tables {scaled[number]} rows" for number in sorted(numbers))
        print(f"kit_update: {name} for {corner}, capacitance x{args.scale:g} on {counts}", flush=True)

    # layer RC of the estimates
    if not rc_file.is_file():
        fail(f"no layer RC file {rc_file}")
    (out / "setRC.tcl").write_text(raise_layer_rc(rc_file.read_text(), set(args.layers), args.scale, rc_file.name))
    print(f"kit_update: setRC.tcl, capacitance x{args.scale:g} on {len(args.layers)} layers", flush=True)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Spare cells of the final layouts"""

import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import CheckError, finish, need_files, read_lef, say

CHECK = "check_spares"
PREFIX = "sky130_fd_sc_hd__"
REGIONS = ("input", "lanes", "output", "adapt", "seq", "coef", "host")
OWNERS = (
    ("u_tin", "input"), ("u_lanes", "lanes"), ("u_xsum", "lanes"), ("u_tb", "lanes"),
    ("u_deconv", "output"), ("u_tout", "output"), ("u_adapt", "adapt"), ("u_divider", "adapt"),
    ("u_seq", "seq"), ("u_coef", "coef"), ("u_ahb", "host"), ("u_cdc", "host"), ("u_rst_fab", "host"),
)
LOGIC_KINDS = ("inv_2", "inv_4", "nand2_2", "nand2_4", "nor2_2", "nor2_4", "a21o_2", "o21a_2",
               "xor2_2", "xnor2_2", "mux2_2", "buf_8")
DOMAINS = ("clk_core", "hclk")
SCAN_ENABLE = "scan_en"
SCAN_OUT = "scan_out["
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")
PHYSICAL_NAMES = re.compile(PREFIX + r"(fill|decap|tapvpwrvgnd|diode)_")
ROTATED = ("W", "E", "FW", "FE")
SPARE_NAME = re.compile(r"spare_([a-z]+)_(\d+)_(.+)$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
UNPLACED = re.compile(r"\+ UNPLACED\b")
SECTION = re.compile(r"([A-Z]+) (\d+) ;$")
BUFFER_DISTANCE = 20.0
LISTED = 10


def region_of(name):
    for prefix, region in OWNERS:
        if name.startswith(prefix):
            return region
    return "other"


def plain(name):
    return name.replace("\\", "")


def register_pins(pins):
    return ("Q" in pins or "Q_N" in pins) and any(p in pins for p in ("CLK", "CLK_N", "GATE", "GATE_N"))


class Design:
    """The parts of a DEF that the check reads, from one pass over the file"""

    def __init__(self, path, masters, components_only=False):
        self.path = str(path)
        self.masters = masters
        self.units = None
        self.instances = {}
        self.physical = Counter()
        self.pins = {}
        self.nets = {}
        self.sections = set()
        self.ended = False
        self.read(components_only)

    def fail(self, number, text):
        raise CheckError(f"{self.path} line {number}: cannot read '{text.strip()[:80]}'")

    def read(self, components_only):
        with open(self.path) as lines:
            number = 0
            for line in lines:
                number += 1
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                section = SECTION.match(text)
                if section:
                    name, count = section.group(1), int(section.group(2))
                    if name == "COMPONENTS":
                        number = self.read_components(lines, number, count)
                        if components_only:
                            return
                    elif name == "PINS":
                        number = self.read_pins(lines, number, count)
                    elif name == "NETS":
                        number = self.read_nets(lines, number, count)
                    else:
                        number = self.skip(lines, number, name)
                    self.sections.add(name)
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(text.split()[3])
                elif text == "PROPERTYDEFINITIONS":
                    number = self.skip(lines, number, "PROPERTYDEFINITIONS")
                elif text == "END DESIGN":
                    self.ended = True
                elif re.match(r"[A-Z]+ .*;$", text):
                    continue
                else:
                    self.fail(number, text)
        if self.units is None:
            raise CheckError(f"{self.path}: no UNITS DISTANCE MICRONS")
        missing = {"COMPONENTS", "PINS", "NETS"} - self.sections
        if missing:
            raise CheckError(f"{self.path}: no {' or '.join(sorted(missing))} section")
        if not self.ended:
            raise CheckError(f"{self.path}: no END DESIGN, the file is cut short")

    def skip(self, lines, number, name):
        end = f"END {name}"
        for line in lines:
            number += 1
            if line.strip() == end:
                return number
        raise CheckError(f"{self.path}: no {end}")

    def statements(self, lines, number, name):
        """(line number, statement) of a section whose statements end with ';'"""
        end = f"END {name}"
        parts = []
        start = number
        for line in lines:
            number += 1
            text = line.strip()
            if parts and text.startswith("- "):
                self.fail(start, parts[0])
            if not parts:
                if text == end:
                    yield number, None
                    return
                if not text:
                    continue
                if not text.startswith("- "):
                    self.fail(number, text)
                start = number
            parts.append(text)
            if text.endswith(";"):
                yield start, " ".join(parts)
                parts = []
        raise CheckError(f"{self.path}: no {end}")

    def read_components(self, lines, number, count):
        if self.units is None:
            raise CheckError(f"{self.path}: COMPONENTS before UNITS")
        found = 0
        for start, statement in self.statements(lines, number, "COMPONENTS"):
            if statement is None:
                number = start
                break
            found += 1
            words = statement.split()
            if len(words) < 4 or words[2] in ("+", ";"):
                self.fail(start, statement)
            self.add_component(start, statement, words[1], words[2])
        if found != count:
            raise CheckError(f"{self.path}: COMPONENTS announces {count} entries and holds {found}")
        return number

    def add_component(self, start, statement, name, master):
        if master not in self.masters:
            raise CheckError(f"{self.path} line {start}: component {name} of {master}, which no LEF holds")
        view = self.masters[master]
        if view["class"] in PHYSICAL_CLASSES or PHYSICAL_NAMES.match(master):
            if name.startswith("spare_"):
                raise CheckError(f"{self.path} line {start}: spare {name} is a {master}")
            self.physical[master] += 1
            return
        place = PLACEMENT.search(statement)
        if place is None:
            if UNPLACED.search(statement) or "+" not in statement:
                self.instances[name] = (master, None, None, None)
                return
            self.fail(start, statement)
        self.instances[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))

    def read_pins(self, lines, number, count):
        found = 0
        for start, statement in self.statements(lines, number, "PINS"):
            if statement is None:
                number = start
                break
            found += 1
            words = statement.split()
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            self.pins[words[1]] = direction.group(1) if direction else "INPUT"
        if found != count:
            raise CheckError(f"{self.path}: PINS announces {count} entries and holds {found}")
        return number

    def read_nets(self, lines, number, count):
        """Terminals of each net. Routing lines are only scanned for the end of their statement."""
        found = 0
        net = None
        terminals = None
        routing = False
        for line in lines:
            number += 1
            if routing:
                if line.rstrip().endswith(";"):
                    routing = False
                    net = None
                continue
            words = line.split()
            if not words:
                continue
            if net is None:
                if words == ["END", "NETS"]:
                    if found != count:
                        raise CheckError(f"{self.path}: NETS announces {count} entries and holds {found}")
                    return number
                if words[0] != "-" or len(words) < 2:
                    self.fail(number, line)
                net = words[1]
                terminals = []
                self.nets[net] = terminals
                found += 1
                words = words[2:]
            position = 0
            while position < len(words):
                word = words[position]
                if word == "(":
                    end = words.index(")", position) if ")" in words[position:] else -1
                    if end < position + 3:
                        self.fail(number, line)
                    terminals.append((words[position + 1], words[position + 2]))
                    position = end + 1
                elif word == ";":
                    net = None
                    break
                elif word == "+":
                    routing = not words[-1].endswith(";")
                    if not routing:
                        net = None
                    break
                else:
                    self.fail(number, line)
        raise CheckError(f"{self.path}: no END NETS")


class Layout:
    """A design with its spares, cells and connections in um"""

    def __init__(self, design):
        self.design = design
        self.masters = design.masters
        units = float(design.units)
        self.units = units
        self.failures = []
        self.boxes = {}
        for name, (master, x, y, orientation) in design.instances.items():
            if x is None:
                if name.startswith("spare_"):
                    self.failures.append(f"spare {name} is not placed")
                continue
            width, height = self.masters[master]["size"]
            if orientation in ROTATED:
                width, height = height, width
            self.boxes[name] = (x / units, y / units, x / units + width, y / units + height)

        # pin of each terminal and driver of each net
        self.pin_net = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for net, terminals in design.nets.items():
            for owner, pin in terminals:
                self.pin_net[(owner, pin)] = net
                if self.direction(owner, pin) in ("OUTPUT", "INOUT"):
                    self.drivers[net].append((owner, pin))
                else:
                    self.loads[net].append((owner, pin))
        self.domains = {}

    def master(self, name):
        entry = self.design.instances.get(name)
        return entry[0] if entry else None

    def physical(self, owner):
        return owner != "PIN" and owner not in self.design.instances

    def terminals(self, net):
        return [(owner, pin) for owner, pin in self.design.nets.get(net, []) if not self.physical(owner)]

    def pins(self, name):
        master = self.master(name)
        return self.masters[master]["pins"] if master else {}

    def direction(self, owner, pin):
        if owner == "PIN":
            direction = self.design.pins.get(pin, "INPUT")
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, direction)
        return self.pins(owner).get(pin, "INPUT")

    def is_register(self, name):
        return register_pins(self.pins(name))

    def is_gate(self, name):
        return "GCLK" in self.pins(name)

    def is_tie(self, name):
        pins = self.pins(name)
        return bool(pins) and all(d == "OUTPUT" for d in pins.values())

    def single_input(self, name):
        pins = self.pins(name)
        inputs = [p for p, d in pins.items() if d == "INPUT"]
        outputs = [p for p, d in pins.items() if d == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1 and not self.is_register(name):
            return inputs[0], outputs[0]
        return None

    def clock_pin(self, name):
        pins = self.pins(name)
        return next((p for p in ("CLK", "CLK_N", "GATE", "GATE_N") if p in pins), None)

    def trace_clock(self, net):
        """(domain or None, gated, driver of the net) back through buffers, inverters and clock gates"""
        if net in self.domains:
            return self.domains[net]
        path = []
        result = (None, False)
        current = net
        for _ in range(64):
            if current in self.domains:
                result = self.domains[current][:2]
                break
            path.append(current)
            drivers = self.drivers.get(current, [])
            if len(drivers) != 1:
                break
            owner, pin = drivers[0]
            if owner == "PIN":
                result = (pin if pin in DOMAINS else None, False)
                break
            if self.is_gate(owner):
                upstream = self.pin_net.get((owner, "CLK"))
                gated_here = True
            else:
                stage = self.single_input(owner)
                upstream = self.pin_net.get((owner, stage[0])) if stage else None
                gated_here = False
            if upstream is None:
                break
            if gated_here:
                # every net below this gate is gated, whatever lies above it
                domain = self.trace_clock(upstream)[0]
                result = (domain, True)
                break
            current = upstream
        for step in path:
            drivers = self.drivers.get(step, [])
            self.domains[step] = (result[0], result[1], drivers[0][0] if len(drivers) == 1 else None)
        return self.domains[net]

    def traced_back(self, net, port):
        """The net reaches the port back through buffers and inverters"""
        for _ in range(32):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return False
            owner, pin = drivers[0]
            if owner == "PIN":
                return pin == port
            stage = self.single_input(owner)
            if stage is None or owner.startswith("spare_"):
                return False
            net = self.pin_net.get((owner, stage[0]))
        return False

    def centre(self, name):
        box = self.boxes[name]
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def nearest(points, targets):
    """Manhattan distance and index of the nearest target of every point"""
    if not len(targets):
        return numpy.full(len(points), numpy.inf), numpy.full(len(points), -1)
    distance = numpy.empty(len(points))
    index = numpy.empty(len(points), dtype=int)
    step = max(1, 4_000_000 // len(targets))
    for start in range(0, len(points), step):
        block = points[start:start + step]
        table = (numpy.abs(block[:, None, 0] - targets[None, :, 0])
                 + numpy.abs(block[:, None, 1] - targets[None, :, 1]))
        index[start:start + step] = table.argmin(axis=1)
        distance[start:start + step] = table.min(axis=1)
    return distance, index


def read_keepouts(path):
    boxes = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        try:
            x1, y1, x2, y2 = (float(value) for value in text.split())
        except ValueError:
            raise CheckError(f"{path} line {number}: cannot read '{line.strip()}'")
        boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return boxes


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def listed(names):
    names = sorted(plain(name) for name in names)
    more = f" and {len(names) - LISTED} more" if len(names) > LISTED else ""
    return ", ".join(names[:LISTED]) + more


def read_used(path):
    """Cell of each used spare, from lines 'instance cell register_or_-'"""
    used = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 3 or not words[0].startswith("spare_"):
            raise CheckError(f"{path} line {number}: cannot read '{line.strip()}'")
        if words[0] in used:
            raise CheckError(f"{path} line {number}: {words[0]} is listed twice")
        used[words[0]] = words[1][len(PREFIX):] if words[1].startswith(PREFIX) else words[1]
    return used


def mark_used(label, spares, used):
    failures = []
    for name, kind in sorted(used.items()):
        if name not in spares:
            failures.append(f"{label}: used spare {name} is not a spare of this layout")
        elif spares[name]["kind"] != kind:
            failures.append(f"{label}: used spare {name} is a {spares[name]['kind']}, listed as {kind}")
        else:
            spares[name]["used"] = True
    marked = sorted(name for name, spare in spares.items() if spare["used"])
    say(CHECK, f"{label}: {len(marked)} used spares, left out of the reach, the clock gate cover and the tie "
        f"and open output checks: {listed(marked) if marked else 'none'}")
    return failures


def classify(layout):
    """Spares by name: region, cluster, kind, category and named domain"""
    failures = []
    spares = {}
    for name, (master, *_) in layout.design.instances.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        short = master[len(PREFIX):] if master.startswith(PREFIX) else master
        if match is None or match.group(1) not in REGIONS or not match.group(3).startswith(short):
            failures.append(f"spare {name} ({master}) does not follow spare_<region>_<cluster>_<cell>")
            continue
        suffix = match.group(3)[len(short):]
        domain = None
        if layout.is_register(name):
            category = "flop"
            domain = suffix[1:] if suffix[1:] in DOMAINS else None
            good = domain is not None
        elif layout.is_tie(name):
            category = "tie"
            good = re.fullmatch(r"(_[a-z0-9]+)?", suffix) is not None
        elif layout.is_gate(name):
            category = "gate"
            good = suffix == ""
        elif short.startswith("clkbuf_"):
            category = "clock buffer"
            good = suffix == ""
        else:
            category = "logic"
            good = suffix == ""
        if not good:
            failures.append(f"spare {name} ({master}): suffix '{suffix}' does not fit a {category} spare")
            continue
        spares[name] = {"region": match.group(1), "cluster": (match.group(1), int(match.group(2))),
                        "kind": short, "category": category, "domain": domain, "used": False}
    return spares, failures


def count_spares(label, layout, spares):
    masters = layout.masters
    rows = []
    for name, spare in spares.items():
        kind = spare["kind"] + (f" {spare['domain']}" if spare["domain"] else "")
        rows.append((kind, spare["region"]))
    kinds = sorted({kind for kind, _ in rows},
                   key=lambda k: (LOGIC_KINDS.index(k) if k in LOGIC_KINDS else len(LOGIC_KINDS), k))
    counts = Counter(rows)
    clusters = Counter(region for region, _ in {spare["cluster"] for spare in spares.values()})
    say(CHECK, f"{label}: spares by kind and region")
    say(CHECK, f"  {'kind':<20}" + "".join(f"{region:>8}" for region in REGIONS) + f"{'all':>8}")
    say(CHECK, f"  {'clusters':<20}" + "".join(f"{clusters[region]:>8}" for region in REGIONS)
        + f"{sum(clusters.values()):>8}")
    for kind in kinds:
        say(CHECK, f"  {kind:<20}" + "".join(f"{counts[(kind, region)]:>8}" for region in REGIONS)
            + f"{sum(counts[(kind, region)] for region in REGIONS):>8}")
    say(CHECK, f"  {'all':<20}" + "".join(f"{sum(1 for _, r in rows if r == region):>8}" for region in REGIONS)
        + f"{len(rows):>8}")

    def area(master):
        width, height = masters[master]["size"]
        return width * height

    by_region = Counter()
    for name, spare in spares.items():
        by_region[spare["region"]] += area(layout.master(name))
    say(CHECK, f"  {'area um2':<20}" + "".join(f"{by_region[region]:>8.0f}" for region in REGIONS)
        + f"{sum(by_region.values()):>8.0f}")

    # share of the standard cells, physical cells left out
    standard = [master for master, *_ in layout.design.instances.values()
                if masters[master]["class"].startswith("CORE")]
    spare_area = sum(area(layout.master(name)) for name in spares)
    standard_area = sum(area(master) for master in standard)
    say(CHECK, f"{label}: {len(spares)} spares of {len(standard)} standard cells "
        f"({100.0 * len(spares) / max(len(standard), 1):.2f}%), {spare_area:.1f} um2 of {standard_area:.1f} um2 "
        f"({100.0 * spare_area / max(standard_area, 1e-9):.2f}%), fill, decap, tap and diode cells left out")


def check_reach(label, layout, spares, reach):
    failures = []
    masters = layout.masters
    logic = [name for name, (master, x, *_) in layout.design.instances.items()
             if x is not None and not name.startswith("spare_") and masters[master]["class"].startswith("CORE")]
    if not logic:
        return [f"{label}: no logic cell to measure reach from"]
    logic_regions = numpy.array([region_of(name) for name in logic])
    logic_points = numpy.array([layout.centre(name) for name in logic])
    kinds = list(LOGIC_KINDS) + sorted({s["kind"] for s in spares.values() if s["category"] == "logic"}
                                       - set(LOGIC_KINDS))

    # registers and their clock domains
    registers = [name for name in logic if layout.is_register(name)]
    untraced = []
    register_domain = {}
    for name in registers:
        net = layout.pin_net.get((name, layout.clock_pin(name)))
        domain = layout.trace_clock(net)[0] if net else None
        if domain is None:
            untraced.append(name)
        else:
            register_domain[name] = domain
    say(CHECK, f"{label}: {len(logic)} logic cells, {len(registers)} registers: "
        + ", ".join(f"{sum(1 for d in register_domain.values() if d == domain)} on {domain}" for domain in DOMAINS)
        + f", {len(untraced)} not traced to a clock port")
    if untraced:
        failures.append(f"{label}: the clock of {len(untraced)} registers is not traced to "
                        f"{' or '.join(DOMAINS)}, so their flip-flop reach is not judged: {listed(untraced)}")

    # nearest spare of each kind
    results = {}
    for kind in kinds:
        names = [n for n, s in spares.items()
                 if s["kind"] == kind and s["category"] == "logic" and not s["used"] and n in layout.boxes]
        targets = numpy.array([layout.centre(n) for n in names]).reshape(-1, 2)
        distance, index = nearest(logic_points, targets)
        results[kind] = (numpy.arange(len(logic)), distance, [names[i] if i >= 0 else None for i in index])
        if not names:
            failures.append(f"{label}: no spare {kind}")
    flop_kind = "flip-flop"
    flop_cells, flop_distance, flop_target = [], [], []
    position = {name: index for index, name in enumerate(logic)}
    for domain in DOMAINS:
        members = [name for name in registers if register_domain.get(name) == domain]
        names = [n for n, s in spares.items()
                 if s["category"] == "flop" and s["domain"] == domain and not s["used"] and n in layout.boxes]
        if members and not names:
            failures.append(f"{label}: no spare flip-flop on {domain}")
        if not members:
            continue
        points = numpy.array([layout.centre(n) for n in members])
        targets = numpy.array([layout.centre(n) for n in names]).reshape(-1, 2)
        distance, index = nearest(points, targets)
        flop_cells += [position[n] for n in members]
        flop_distance.append(distance)
        flop_target += [names[i] if i >= 0 else None for i in index]
    if flop_cells:
        flop_distance = numpy.concatenate(flop_distance)
        results[flop_kind] = (numpy.array(flop_cells), flop_distance, flop_target)
        kinds.append(flop_kind)

    # worst distance by region and kind
    columns = list(REGIONS) + ["other"]
    say(CHECK, f"{label}: reach in um, worst cell of each region to the nearest spare of each kind "
        f"(limit {reach:g})")
    say(CHECK, f"  {'kind':<12}" + "".join(f"{region:>9}" for region in columns))
    cells_in = Counter(logic_regions.tolist())
    say(CHECK, f"  {'cells':<12}" + "".join(f"{cells_in[region]:>9}" for region in columns))
    worst_of_region = {}
    for kind in kinds:
        cells, distance, _ = results[kind]
        regions = logic_regions[cells]
        row = []
        for region in columns:
            mask = regions == region
            if not mask.any():
                row.append(f"{'-':>9}")
                continue
            local = numpy.flatnonzero(mask)
            worst = local[distance[local].argmax()]
            value = distance[worst]
            row.append(f"{value:>9.1f}" if numpy.isfinite(value) else f"{'none':>9}")
            if value > worst_of_region.get(region, (-1.0,))[0]:
                worst_of_region[region] = (value, kind, logic[cells[worst]])
            if value > reach:
                beyond = int((distance[local] > reach).sum())
                failures.append(f"{label}: {kind} reach in {region} {value:.1f} um at "
                                f"{plain(logic[cells[worst]])}, {beyond} cells beyond {reach:g} um")
        say(CHECK, f"  {kind:<12}" + "".join(row))
    for kind in kinds:
        cells, distance, targets = results[kind]
        worst = int(distance.argmax())
        cell = logic[cells[worst]]
        say(CHECK, f"{label}: worst {kind}: {distance[worst]:.1f} um from {plain(cell)} "
            f"({region_of(cell)}) to {targets[worst] or 'no spare'}")
    for region in columns:
        if region in worst_of_region:
            value, kind, cell = worst_of_region[region]
            say(CHECK, f"{label}: worst in {region}: {value:.1f} um, {kind} from {plain(cell)}")
    return failures


def check_keepouts(label, layout, spares, keepouts, halo):
    failures = []
    macros = [(name, layout.boxes[name]) for name, (master, *_) in layout.design.instances.items()
              if layout.masters[master]["class"].startswith("BLOCK") and name in layout.boxes]
    grown = [(name, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for name, b in macros]
    blocked = [(f"keep-out {i + 1} ({b[0]:g} {b[1]:g} {b[2]:g} {b[3]:g})", b) for i, b in enumerate(keepouts)]
    hits = defaultdict(list)
    for name in spares:
        if name not in layout.boxes:
            continue
        for owner, box in grown + blocked:
            if overlap(layout.boxes[name], box):
                hits[owner].append(name)
    say(CHECK, f"{label}: keep-outs: {len(macros)} macros grown by {halo:g} um and {len(keepouts)} keep-out boxes, "
        f"{sum(len(v) for v in hits.values())} overlaps by {len(set().union(*hits.values()))} spares")
    for owner, names in sorted(hits.items()):
        failures.append(f"{label}: {len(names)} spares overlap {owner}"
                        + (f" and its {halo:g} um halo" if not owner.startswith("keep-out") else "")
                        + f": {listed(names)}")
    return failures


def check_gates(label, layout, spares):
    failures = []
    gates = [n for n, s in spares.items() if s["category"] == "gate" and not s["used"] and n in layout.boxes]
    buffers = [n for n, s in spares.items()
               if s["kind"] in ("clkbuf_8", "clkbuf_16") and not s["used"] and n in layout.boxes]
    by_region = Counter(spares[n]["region"] for n in gates)
    say(CHECK, f"{label}: spare clock gates by region: "
        + ", ".join(f"{region} {by_region[region]}" for region in REGIONS))
    for region in REGIONS:
        if not by_region[region]:
            failures.append(f"{label}: no spare clock gate in {region}")
    if gates:
        distance, _ = nearest(numpy.array([layout.centre(n) for n in gates]),
                                  numpy.array([layout.centre(n) for n in buffers]).reshape(-1, 2))
        far = [(gates[i], distance[i]) for i in range(len(gates)) if distance[i] > BUFFER_DISTANCE]
        say(CHECK, f"{label}: every spare clock gate to its nearest spare clkbuf_8 or clkbuf_16: "
            f"at most {distance.max():.1f} um (limit {BUFFER_DISTANCE:g})")
        for gate, value in far:
            failures.append(f"{label}: spare clock gate {gate} has no spare clkbuf_8 or clkbuf_16 within "
                            f"{BUFFER_DISTANCE:g} um (nearest {value:.1f} um)")
    return failures


# Repair and hold buffers on a scan link that crosses the die: a spare hclk
# flip-flop in the east strip reached its chain through more than 8.
CHAIN_DEPTH = 16


def check_connections(label, layout, spares):
    failures = []
    problems = defaultdict(list)

    def tie_driver(net):
        drivers = layout.drivers.get(net, [])
        return (len(drivers) == 1 and drivers[0][0] in spares and spares[drivers[0][0]]["category"] == "tie")

    def chain_ends(net):
        """Scan inputs or scan_out reached from a flip-flop's Q, and any other load"""
        ends, others = [], []
        frontier = [net]
        for _ in range(CHAIN_DEPTH):
            following = []
            for current in frontier:
                for owner, pin in layout.loads.get(current, []):
                    if owner == "PIN":
                        (ends if pin.startswith(SCAN_OUT) else others).append(f"port {pin}")
                    elif layout.physical(owner):
                        continue
                    elif pin == "SCD" and layout.is_register(owner):
                        ends.append(f"{owner} SCD")
                    elif layout.single_input(owner) and not owner.startswith("spare_"):
                        stage = layout.single_input(owner)
                        following += [layout.pin_net[(owner, stage[1])]] if (owner, stage[1]) in layout.pin_net else []
                    else:
                        others.append(f"{owner} {pin}")
            frontier = following
        return ends, others

    # A used spare is logic of the design now. A used flip-flop still has to
    # be clocked as its name says and stay on its scan chain.
    for name, spare in sorted(spares.items()):
        pins = layout.pins(name)
        flop = spare["category"] == "flop"
        if spare["used"] and not flop:
            continue
        for pin, direction in sorted(pins.items()):
            net = layout.pin_net.get((name, pin))
            if spare["used"] and pin not in ("CLK", "SCD", "SCE", "Q"):
                continue
            if direction == "INPUT":
                if flop and pin == "CLK":
                    if net is None:
                        problems["flip-flop clock open"].append(name)
                        continue
                    domain, gated, driver = layout.trace_clock(net)
                    if tie_driver(net):
                        problems["flip-flop clock tied"].append(name)
                    elif domain != spare["domain"]:
                        problems["flip-flop clock not traced to the domain in its name"].append(
                            f"{name} ({domain or 'no port'})")
                    elif gated:
                        problems["flip-flop clock behind a clock gate"].append(name)
                    elif driver is None or driver == "PIN" or layout.single_input(driver) is None:
                        problems["flip-flop clock not on a leaf driven by a clock buffer"].append(name)
                elif flop and pin == "SCD":
                    if net is None or tie_driver(net) or not layout.drivers.get(net):
                        problems["flip-flop scan input open or tied"].append(name)
                elif flop and pin == "SCE":
                    if net is None or not layout.traced_back(net, SCAN_ENABLE):
                        problems[f"flip-flop SCE not on {SCAN_ENABLE}"].append(name)
                elif net is None:
                    problems["input open"].append(f"{name} {pin}")
                elif not tie_driver(net):
                    problems["input not tied to a spare tie cell alone"].append(f"{name} {pin}")
            elif spare["category"] == "tie":
                if net is None:
                    continue
                # Logic of the design on a spare tie would hang on a cell that the
                # equivalence job leaves out, so only spares may load it.
                foreign = [f"{o} {p}" for o, p in layout.terminals(net) if not o.startswith("spare_")]
                if foreign:
                    problems["spare tie drives logic of the design"].append(f"{name} {pin} ({foreign[0]})")
            elif flop and pin in ("Q", "Q_N"):
                if net is None:
                    if pin == "Q":
                        problems["flip-flop Q not on the scan chain"].append(name)
                    continue
                ends, others = chain_ends(net)
                if pin == "Q" and not ends:
                    problems["flip-flop Q not on the scan chain"].append(name)
                if others and not spare["used"]:
                    problems["flip-flop output drives more than the scan chain"].append(f"{name} ({others[0]})")
            elif net is not None and len(layout.terminals(net)) > 1:
                problems["output not open"].append(f"{name} {pin}")
    checked = Counter(s["category"] + (" used" if s["used"] else "") for s in spares.values())
    say(CHECK, f"{label}: connections of " + ", ".join(f"{count} {kind}" for kind, count in sorted(checked.items()))
        + f" spares: {sum(len(v) for v in problems.values())} faults")
    for problem, names in sorted(problems.items()):
        failures.append(f"{label}: {problem}: {len(names)}, {listed(names)}")
    return failures


def compare(label, layout, reference, reference_label):
    failures = []
    now = {n: e for n, e in layout.design.instances.items() if n.startswith("spare_")}
    then = {n: e for n, e in reference.instances.items() if n.startswith("spare_")}
    every = then.keys() | now.keys()
    flops = {n for n in every if register_pins(layout.masters[(then.get(n) or now.get(n))[0]]["pins"])}
    for group, names in (("spare flip-flops", flops), ("other spares", every - flops)):
        removed = sorted(n for n in names if n in then and n not in now)
        added = sorted(n for n in names if n in now and n not in then)
        kept = [n for n in names if n in then and n in now]
        changed = [n for n in kept if then[n][0] != now[n][0]]
        moved = [n for n in kept if then[n][1:3] != now[n][1:3]]
        turned = [n for n in kept if then[n][3] != now[n][3]]
        same = len(kept) - len(set(changed) | set(moved) | set(turned))
        say(CHECK, f"{label}: {group} against {reference_label}: {sum(1 for n in names if n in then)} there, "
            f"{same} unchanged, {len(moved)} moved, {len(turned)} turned, {len(changed)} of another cell, "
            f"{len(removed)} removed, {len(added)} added")
        for what, found in (("moved", moved), ("turned", turned), ("of another cell", changed),
                            ("removed", removed), ("not in the reference", added)):
            if found:
                failures.append(f"{label}: {len(found)} {group} {what}: {listed(found)}")
    return failures


# Access of the spares' inputs
MET1_SPACING = 0.14
# half the cut and the met1 pad of the via that lands on a pin of each layer
LANDINGS = {"li1": (0.085, ((0.145, 0.115), (0.115, 0.145))), "met1": (0.075, ((0.16, 0.13), (0.13, 0.16)))}
ACCESS_STEP = 0.01
BIN = 2.0
VIA_LAYERS = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"),
              "M3M4": ("met3", "met4"), "M4M5": ("met4", "met5")}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def read_pin_shapes(paths, wanted):
    """li1 and met1 rectangles of the signal pins of the wanted masters, in um"""
    shapes = {}
    for path in paths:
        macro = pin = layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in wanted else None
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and words[1:] == [pin]:
                pin = layer = None
            elif words[0] == "END" and words[1:] == [macro]:
                macro = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT" and layer in ("li1", "met1"):
                box = tuple(float(v) for v in words[1:5])
                shapes.setdefault((macro, pin), []).append((layer, box))
            elif pin and words[0] == "POLYGON":
                raise CheckError(f"{path}: pin {pin} of {macro} is a polygon, which the access count does not read")
    return shapes


def read_via_pads(lef_paths, def_path):
    """met1 rectangle of each via that has one, in um about its origin, and its two routing layers"""
    pads = {}
    for path in lef_paths:
        via = layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                via, layer = words[1], None
                pads[via] = {"layers": [], "met1": None}
            elif via and words[:1] == ["END"] and words[1:2] == [via]:
                via = None
            elif via and words[0] == "LAYER":
                layer = words[1].rstrip(";")
                if layer in ("li1", "met1", "met2", "met3", "met4", "met5"):
                    pads[via]["layers"].append(layer)
            elif via and words[0] == "RECT" and layer == "met1":
                pads[via]["met1"] = tuple(float(v) for v in words[1:5])
    generated = re.compile(r"- (\S+) \+ VIARULE \S+ \+ CUTSIZE (\d+) (\d+) +\+ LAYERS (\S+) \S+ (\S+) "
                           r"+\+ CUTSPACING (\d+) (\d+) +\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?: +\+ ROWCOL (\d+) (\d+))?")
    with open(def_path) as lines:
        inside = False
        for line in lines:
            text = line.strip()
            if text.startswith("VIAS "):
                inside = True
            elif text == "END VIAS":
                break
            elif inside and text.startswith("- "):
                match = generated.match(text)
                if match is None:
                    raise CheckError(f"{def_path}: cannot read the via '{text[:80]}'")
                name = match.group(1)
                cut_x, cut_y, space_x, space_y = (int(match.group(i)) for i in (2, 3, 6, 7))
                rows, columns = (int(match.group(12)), int(match.group(13))) if match.group(12) else (1, 1)
                bottom, top = match.group(4), match.group(5)
                width = columns * cut_x + (columns - 1) * space_x
                height = rows * cut_y + (rows - 1) * space_y
                enclosure = [int(match.group(i)) for i in (8, 9, 10, 11)]
                pad = None
                if "met1" in (bottom, top):
                    ex, ey = enclosure[:2] if bottom == "met1" else enclosure[2:]
                    pad = (-(width / 2 + ex) / 1000, -(height / 2 + ey) / 1000,
                           (width / 2 + ex) / 1000, (height / 2 + ey) / 1000)
                pads[name] = {"layers": [bottom, top], "met1": pad}
    return pads


def placed_box(box, place, size, orientation):
    x, y = place
    width, height = size
    x1, y1, x2, y2 = box
    if orientation == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orientation == "FS":
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    if orientation == "S":
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    if orientation == "FN":
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    raise CheckError(f"orientation {orientation} is not read by the access count")


def read_met1(def_path, pads, nets_kept, near):
    """met1 rectangles of every net near the spares, and the whole routing of the kept nets as
    (layer, points or via) elements"""
    shapes = defaultdict(list)
    routes = defaultdict(list)
    section = None
    net = None
    special = False

    def wire(layer, width, points):
        out = []
        for (ax, ay, aext), (bx, by, bext) in zip(points, points[1:]):
            half = width / 2
            ea = half if aext is None else aext
            eb = half if bext is None else bext
            if ay == by:
                lo, hi = (ax - ea, bx + eb) if ax <= bx else (bx - eb, ax + ea)
                out.append((lo, ay - half, hi, ay + half))
            elif ax == bx:
                lo, hi = (ay - ea, by + eb) if ay <= by else (by - eb, ay + ea)
                out.append((ax - half, lo, ax + half, hi))
            else:
                raise CheckError(f"{def_path}: a diagonal wire on {layer} in {net}")
        return out

    def element(words, number):
        """one routing element: layer [width] [+ SHAPE x] points, vias and RECT"""
        layer = words[0]
        rest = " ".join(words[1:])
        width = None
        if special:
            width_match = re.match(r"(\d+)", rest)
            if width_match:
                width = int(width_match.group(1))
                rest = rest[width_match.end():]
            rest = re.sub(r"\+ SHAPE \S+", "", rest)
        rest = re.sub(r"\+ MASK \d+|MASK \d+", "", rest)
        points, items, previous = [], [], (None, None)
        position = 0
        tokens = re.findall(r"\([^)]*\)|RECT \([^)]*\)|VIRTUAL \([^)]*\)|\S+", rest)
        for token in tokens:
            if token.startswith("RECT"):
                dx1, dy1, dx2, dy2 = (int(v) for v in re.findall(r"-?\d+", token))
                items.append(("rect", layer, (previous[0] + dx1, previous[1] + dy1, previous[0] + dx2,
                                              previous[1] + dy2, previous[0], previous[1])))
            elif token.startswith("VIRTUAL"):
                continue
            elif token.startswith("("):
                match = POINT.fullmatch(token)
                if match is None:
                    raise CheckError(f"{def_path} line {number}: cannot read '{token}'")
                x = previous[0] if match.group(1) == "*" else int(match.group(1))
                y = previous[1] if match.group(2) == "*" else int(match.group(2))
                extension = None if match.group(3) is None else int(match.group(3))
                previous = (x, y)
                points.append((x, y, extension))
            elif token in pads:
                items.append(("via", token, previous))
            elif token in ("TAPER",):
                continue
            else:
                raise CheckError(f"{def_path} line {number}: cannot read '{token}' in {net}")
        if len(points) > 1:
            items.append(("wire", layer, (width, points)))
        elif len(points) == 1 and not any(kind != "wire" for kind, *_ in items):
            raise CheckError(f"{def_path} line {number}: a wire of one point in {net}")
        return items

    with open(def_path) as lines:
        pending = []
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if section is None:
                if text.startswith("NETS ") or text.startswith("SPECIALNETS "):
                    section = text.split()[0]
                    special = section == "SPECIALNETS"
                continue
            if text == f"END {section}":
                section = None
                continue
            if text.startswith("- "):
                net = text.split()[1]
            for part in re.split(r"(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW) ", " " + text):
                part = part.strip().rstrip(";").strip()
                words = part.split()
                if not words or words[0] not in ("li1", "met1", "met2", "met3", "met4", "met5"):
                    continue
                for kind, what, data in element(words, number):
                    if net in nets_kept:
                        routes[net].append((kind, what, data))
                        continue
                    for box in element_met1(kind, what, data, pads, wire):
                        if near(box):
                            shapes[net].append(box)
    return shapes, routes


def element_met1(kind, what, data, pads, wire):
    """met1 rectangles in database units of one routing element"""
    if kind == "wire" and what == "met1":
        width, points = data
        return wire(what, width or 140, points)
    if kind == "rect" and what == "met1":
        return [data[:4]]
    if kind == "via" and pads[what]["met1"] is not None:
        x, y = data
        px1, py1, px2, py2 = pads[what]["met1"]
        return [(x + px1 * 1000, y + py1 * 1000, x + px2 * 1000, y + py2 * 1000)]
    return []


def tie_graph(elements, pads):
    """nodes, edges and met1 rectangles of one net's routing"""
    edges = []
    for kind, what, data in elements:
        if kind == "wire":
            width, points = data
            for a, b in zip(points, points[1:]):
                edges.append(((what, a[0], a[1]), (what, b[0], b[1]), ("wire", what, (width, [a, b]))))
        elif kind == "via":
            bottom, top = pads[what]["layers"][:2]
            x, y = data
            edges.append(((bottom, x, y), (top, x, y), ("via", what, data)))
        elif kind == "rect":
            node = (what, data[4], data[5])
            edges.append((node, node, ("rect", what, data)))
    # join the ends that land inside another wire of the layer
    nodes = {n for a, b, _ in edges for n in (a, b)}
    for a, b, (kind, *_rest) in list(edges):
        if kind != "wire" or a == b:
            continue
        for node in nodes:
            if node[0] == a[0] and node not in (a, b) and min(a[1], b[1]) <= node[1] <= max(a[1], b[1]) \
                    and min(a[2], b[2]) <= node[2] <= max(a[2], b[2]):
                edges.append((node, a, ("join", None, None)))
    return edges


def pruned_met1(edges, terminals, pads, wire):
    """met1 rectangles of the routing that still joins the terminals"""
    adjacent = defaultdict(set)
    for index, (a, b, _) in enumerate(edges):
        adjacent[a].add(index)
        adjacent[b].add(index)
    alive = set(range(len(edges)))
    leaves = [n for n in adjacent if n not in terminals and len(adjacent[n]) <= 1]
    while leaves:
        node = leaves.pop()
        for index in list(adjacent[node]):
            alive.discard(index)
            a, b, _ = edges[index]
            for other in (a, b):
                adjacent[other].discard(index)
                if other not in terminals and len(adjacent[other]) <= 1 and other != node:
                    leaves.append(other)
    boxes = []
    for index in alive:
        kind, what, data = edges[index][2]
        if kind != "join":
            boxes += element_met1(kind, what, data, pads, wire)
    return boxes


def has_access(layer, pin_boxes, obstacles):
    """A via fits on the pin with its met1 pad at met1 spacing from every obstacle"""
    cut_half, pads = LANDINGS[layer]
    blocked = numpy.array(obstacles, float).reshape(-1, 4)
    rects = numpy.array(pin_boxes, float).reshape(-1, 4)

    # A pin drawn as several touching rectangles (the B pin of xor2 is a
    # strip with a tab at each end) takes a cut wherever their union covers it.
    def covered(px, py):
        return ((rects[None, :, 0] <= px[:, None] + 1e-6) & (px[:, None] <= rects[None, :, 2] + 1e-6)
                & (rects[None, :, 1] <= py[:, None] + 1e-6) & (py[:, None] <= rects[None, :, 3] + 1e-6)).any(axis=1)

    x1, y1 = rects[:, 0].min(), rects[:, 1].min()
    x2, y2 = rects[:, 2].max(), rects[:, 3].max()
    xs = numpy.arange(x1 + cut_half, x2 - cut_half + 1e-6, ACCESS_STEP)
    ys = numpy.arange(y1 + cut_half, y2 - cut_half + 1e-6, ACCESS_STEP)
    if len(xs) and len(ys):
        gx, gy = (v.ravel() for v in numpy.meshgrid(xs, ys))
        inside = numpy.ones(len(gx), bool)
        for dx in (-cut_half, 0.0, cut_half):
            for dy in (-cut_half, 0.0, cut_half):
                inside &= covered(gx + dx, gy + dy)
        gx, gy = gx[inside], gy[inside]
    else:
        gx = gy = numpy.zeros(0)
    if len(gx):
        cx, cy = gx[:, None], gy[:, None]
        for half_x, half_y in pads:
            if not len(blocked):
                return True
            gap_x = numpy.maximum(0.0, numpy.maximum(blocked[None, :, 0] - (cx + half_x), (cx - half_x) - blocked[None, :, 2]))
            gap_y = numpy.maximum(0.0, numpy.maximum(blocked[None, :, 1] - (cy + half_y), (cy - half_y) - blocked[None, :, 3]))
            clear = (gap_x ** 2 + gap_y ** 2 >= (MET1_SPACING - 1e-6) ** 2).all(axis=1)
            if clear.any():
                return True
    return False


def check_access(label, def_path, lef_paths, layout, spares):
    """Inputs of unused spares on spare ties that have no room left for a via to met1"""
    failures = []
    units = layout.units
    tie_nets = {}
    inputs = []
    for name, spare in sorted(spares.items()):
        if spare["used"] or spare["category"] == "tie" or name not in layout.boxes:
            continue
        for pin, direction in sorted(layout.pins(name).items()):
            net = layout.pin_net.get((name, pin))
            drivers = layout.drivers.get(net, []) if net else []
            if direction == "INPUT" and len(drivers) == 1 and drivers[0][0] in spares \
                    and spares[drivers[0][0]]["category"] == "tie":
                inputs.append((name, pin, net))
                tie_nets[net] = drivers[0]
    wanted = {layout.master(name) for name in spares} | {layout.master(owner) for owner, _ in tie_nets.values()}
    shapes_of = read_pin_shapes(lef_paths, wanted)

    def pin_boxes(owner, pin):
        """layer and placed rectangles of a pin, li1 if it has any, else met1"""
        master, x, y, orientation = layout.design.instances[owner]
        size = layout.masters[master]["size"]
        shapes = shapes_of.get((master, pin), [])
        layer = "li1" if any(kind == "li1" for kind, _ in shapes) else "met1"
        boxes = [placed_box(box, (x / units, y / units), size, orientation) for kind, box in shapes if kind == layer]
        if not boxes:
            raise CheckError(f"pin {pin} of {master} has no li1 or met1 shape")
        return layer, boxes

    # bins near the inputs, in database units
    bins = set()
    pins = {}
    for name, pin, net in inputs:
        pins[(name, pin)] = pin_boxes(name, pin)
        for x1, y1, x2, y2 in pins[(name, pin)][1]:
            for i in range(int((x1 - 1) // BIN), int((x2 + 1) // BIN) + 1):
                for j in range(int((y1 - 1) // BIN), int((y2 + 1) // BIN) + 1):
                    bins.add((i, j))
    step = BIN * units

    def near(box):
        x1, y1, x2, y2 = box
        return any((i, j) in bins for i in range(int(x1 // step), int(x2 // step) + 1)
                   for j in range(int(y1 // step), int(y2 // step) + 1))

    started = time.monotonic()
    pads = read_via_pads(lef_paths, def_path)
    shapes, routes = read_met1(def_path, pads, set(tie_nets), near)
    say(CHECK, f"{label}: met1 of {len(shapes)} nets near {len(inputs)} tied spare inputs and the routing of "
        f"{len(routes)} tie nets read in {time.monotonic() - started:.1f} s")
    unrouted = sorted(set(tie_nets) - set(routes))
    for net in unrouted:
        if len(layout.terminals(net)) > 1:
            failures.append(f"{label}: tie net {net} has no routing, so the access of its inputs is not judged")

    def wire(layer, width, points):
        half = (width or 140) / 2
        (ax, ay, _), (bx, by, _) = points
        return [(min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half)]

    # met1 of every net by bin, each tie net whole
    index = defaultdict(list)

    def put(net, box):
        box = tuple(v / units for v in box)
        for i in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
            for j in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                if (i, j) in bins:
                    index[(i, j)].append((net, box))

    for net, boxes in shapes.items():
        for box in boxes:
            put(net, box)
    graphs = {}
    for net, elements in routes.items():
        graphs[net] = tie_graph(elements, pads)
        for _, _, (kind, what, data) in graphs[net]:
            if kind != "join":
                for box in element_met1(kind, what, data, pads, wire):
                    put(net, box)

    # Take each spare off its tie net, keep the tie net's routing that its
    # other pins still need, and look for room for a via on each input.
    def terminals(net, leave_out):
        found = set()
        for owner, pin in layout.terminals(net):
            if owner == leave_out or owner == "PIN":
                continue
            layer, boxes = pin_boxes(owner, pin)
            boxes = [tuple(v * units for v in box) for box in boxes]
            hits = {node for a, b, _ in graphs.get(net, []) for node in (a, b)
                    if node[0] == layer and any(x1 <= node[1] <= x2 and y1 <= node[2] <= y2 for x1, y1, x2, y2 in boxes)}
            if not hits and net in graphs:
                failures.append(f"{label}: {owner} {pin} on {net} is not reached by its routing")
            found |= hits
        return found

    kept_of = {}
    blocked = []
    by_region = Counter()
    inputs_by_region = Counter()
    for name, pin, net in inputs:
        region = spares[name]["region"]
        inputs_by_region[region] += 1
        if net not in graphs:
            continue
        if (name, net) not in kept_of:
            # A tie net that serves this spare alone goes whole with it, via
            # pads and patches too, which the pruning keeps.
            others = [owner for owner, _ in layout.terminals(net) if owner not in (name, tie_nets[net][0], "PIN")]
            if others:
                kept = pruned_met1(graphs[net], terminals(net, name), pads, wire)
            else:
                kept = []
            kept_of[(name, net)] = [tuple(v / units for v in box) for box in kept]
        layer, boxes = pins[(name, pin)]
        obstacles = list(kept_of[(name, net)])
        seen = set()
        for x1, y1, x2, y2 in boxes:
            for i in range(int((x1 - 1) // BIN), int((x2 + 1) // BIN) + 1):
                for j in range(int((y1 - 1) // BIN), int((y2 + 1) // BIN) + 1):
                    for other, box in index.get((i, j), []):
                        if other != net and (other, box) not in seen:
                            seen.add((other, box))
                            obstacles.append(box)
        if not has_access(layer, boxes, obstacles):
            blocked.append(f"{name} {pin}")
            by_region[region] += 1
    say(CHECK, f"{label}: tied spare inputs without room for a via to met1, with their spare taken off its tie net: "
        f"{len(blocked)} of {len(inputs)}")
    say(CHECK, f"  {'':<12}" + "".join(f"{region:>8}" for region in REGIONS))
    say(CHECK, f"  {'inputs':<12}" + "".join(f"{inputs_by_region[region]:>8}" for region in REGIONS))
    say(CHECK, f"  {'no access':<12}" + "".join(f"{by_region[region]:>8}" for region in REGIONS))
    if blocked:
        failures.append(f"{label}: {len(blocked)} of {len(inputs)} tied spare inputs without access: {listed(blocked)}")
    return failures, blocked, inputs


def write_table(path, def_path, layout, spares, used_column):
    rows = []
    for name in sorted(spares):
        master, x, y, _ = layout.design.instances[name]
        domain = "none"
        if spares[name]["category"] == "flop":
            net = layout.pin_net.get((name, "CLK"))
            domain = (layout.trace_clock(net)[0] if net else None) or "none"
        rows.append(f"{name},{master},{spares[name]['region']},"
                    f"{'' if x is None else f'{x / layout.units:.3f}'},"
                    f"{'' if y is None else f'{y / layout.units:.3f}'},{domain}"
                    + (f",{'yes' if spares[name]['used'] else 'no'}" if used_column else ""))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(f"# generated by scripts/check_spares.py from {def_path}\n"
                          "instance,cell,region,x,y,clock_domain" + (",used" if used_column else "") + "\n"
                          + "\n".join(rows) + "\n")
    say(CHECK, f"table of {len(rows)} spares written to {path}")


def table_paths(tables, defs):
    if len(tables) == len(defs) and not any("{name}" in t for t in tables):
        return tables
    if len(tables) == 1 and "{name}" in tables[0]:
        paths = []
        for path in defs:
            resolved = Path(path).resolve()
            paths.append(tables[0].replace("{name}", f"{resolved.parent.name}_{resolved.stem}"))
        if len(set(paths)) != len(paths):
            raise CheckError(f"the table pattern {tables[0]} gives one name to two DEFs")
        return paths
    raise CheckError("give one --table per --def, or one with {name} in it")


def main():
    parser = argparse.ArgumentParser(description="Spare cells: counts, reach, keep-outs, clock gates, "
                                     "connections and placement against the stage that placed them.")
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="final DEFs to check")
    parser.add_argument("--reference", required=True, help="DEF of the stage that legalized the spares")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--keepout", required=True, help="boxes in um, one 'x1 y1 x2 y2' a line")
    parser.add_argument("--reach", type=float, default=250.0, help="um, Manhattan between cell centres")
    parser.add_argument("--reach-figure", action="store_true",
                        help="report the reach over the spares left without judging it, after a revision used some")
    parser.add_argument("--halo", type=float, default=20.0, help="um around each macro")
    parser.add_argument("--table", nargs="+", required=True,
                        help="CSV for each DEF, or one path with {name} (folder_stem of the DEF)")
    parser.add_argument("--used", help="used spares, one 'instance cell register_or_-' a line")
    parser.add_argument("--access", action="store_true",
                        help="count the tied spare inputs without room for a via to met1 and fail on any")
    args = parser.parse_args()

    def body():
        need_files([*args.defs, args.reference, args.keepout, *args.lef] + ([args.used] if args.used else []))
        used = read_used(args.used) if args.used else {}
        if args.used:
            say(CHECK, f"{len(used)} used spares listed in {args.used}")
        tables = table_paths(args.table, args.defs)
        say(CHECK, f"reading {len(args.lef)} LEF files")
        masters = read_lef(args.lef)
        keepouts = read_keepouts(args.keepout)
        say(CHECK, f"{len(keepouts)} keep-out boxes from {args.keepout}")
        failures = []

        started = time.monotonic()
        say(CHECK, f"reading the reference {args.reference}, components only")
        reference = None
        try:
            reference = Design(args.reference, masters, components_only=True)
        except CheckError as error:
            failures.append(f"reference: {error}")
        if reference is not None:
            count = sum(1 for n in reference.instances if n.startswith("spare_"))
            say(CHECK, f"reference: {count} spares, read in {time.monotonic() - started:.1f} s")
            if not count:
                failures.append(f"reference {args.reference}: no spare cell")

        for def_path, table in zip(args.defs, tables):
            label = "/".join(Path(def_path).resolve().parts[-2:])
            started = time.monotonic()
            say(CHECK, f"{label}: reading {def_path}")
            try:
                design = Design(def_path, masters)
            except CheckError as error:
                failures.append(str(error))
                continue
            say(CHECK, f"{label}: {len(design.instances)} cells and macros, "
                f"{sum(design.physical.values())} fill, decap, tap and diode cells, {len(design.nets)} nets, "
                f"read in {time.monotonic() - started:.1f} s")
            layout = Layout(design)
            failures += [f"{label}: {failure}" for failure in layout.failures]
            spares, named = classify(layout)
            failures += [f"{label}: {failure}" for failure in named]
            if not spares:
                failures.append(f"{label}: no spare cell")
                continue
            if args.used:
                failures += mark_used(label, spares, used)

            say(CHECK, f"{label}: counts")
            count_spares(label, layout, spares)
            say(CHECK, f"{label}: reach")
            reach_failures = check_reach(label, layout, spares, args.reach)
            if args.reach_figure:
                for line in reach_failures:
                    say(CHECK, f"reach after the revision, not judged: {line}")
            else:
                failures += reach_failures
            say(CHECK, f"{label}: keep-outs")
            failures += check_keepouts(label, layout, spares, keepouts, args.halo)
            say(CHECK, f"{label}: clock gates")
            failures += check_gates(label, layout, spares)
            say(CHECK, f"{label}: connections")
            failures += check_connections(label, layout, spares)
            if args.access:
                say(CHECK, f"{label}: access of the tied inputs")
                try:
                    failures += check_access(label, def_path, args.lef, layout, spares)[0]
                except CheckError as error:
                    failures.append(f"{label}: access not counted: {error}")
            say(CHECK, f"{label}: unchanged since {args.reference}")
            if reference is None:
                failures.append(f"{label}: not compared, the reference was not read")
            else:
                failures += compare(label, layout, reference, Path(args.reference).name)
            write_table(table, def_path, layout, spares, bool(args.used))
            say(CHECK, f"{label}: done in {time.monotonic() - started:.1f} s")
        return failures

    finish(CHECK, body)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Plan of the core clock tree above its leaves, and its budget.

Input: the tree's ends as the layout script dumps them (clock_levels.tcl):
the clock port, the leaves (cells that drive only register and SRAM clock
pins) with their sinks, the domain of each leaf (the main clock, or the clock
gate that it sits behind) and the SRAM ports' own clock gates, which stand at
the pins as leaves of the main clock. Each port gate gets a pre-leaf buffer of
its own, whose size keeps the pin ahead of its read-data registers; those sit
behind the port's data gate, whose copies stand at the pre-leaf level.

The tree is planned by level, from the leaves up:

  leaf      kept as built: a buffer at the centre of about 25 clock pins.
  pre-leaf  one cell for a few leaves of one domain, at their centre: a strong
            buffer in the main domain, a copy of the domain's clock gate in a
            gated one, so that every register sits the same number of stages
            from the pin. A gate is slower than a buffer, so a copy drives
            fewer leaves than a buffer; each group is split at its median
            until its load is within the aim of its kind.
  upper     levels of strong inverters. At each level every group of pre-leaf
            cells is split at its medians into the level's count of parts;
            each part gets an inverter of its own at the group's centre (the
            branch point), which drives the wire to the part. The next
            level's inverters sit at the part's centre. No cell drives two
            long branches, and each sink has the same number of stages.
  trunk     inverters on the way from the port to the centre of the pre-leaf
            cells, as many as keep each wire within the span, and one more
            when the count of inversions to the pre-leaf cells would be odd.

The budget evaluates every cell of the plan with the Liberty's tables at the
given corner: its load is its loads' pin capacitance and the wire's, the wire
taken as the rectilinear spanning tree of the driver and its loads at the
given capacitance and resistance per um; wire delay is Elmore's. It writes
each level's cells, fan-out, wire length, load, delay and slew, and the
arrival of every leaf output, from which the insertion delay and skew
follow.
"""

import argparse
import math
import re
import statistics
import sys

from liberty_tables import Liberty

PREFIX = "sky130_fd_sc_hd__"


# --------------------------------------------------------------------------
# geometry

def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def spanning_length(points):
    """Length of the rectilinear minimum spanning tree of the points, um."""
    n = len(points)
    if n < 2:
        return 0.0
    inside = [False] * n
    best = [math.inf] * n
    best[0] = 0.0
    total = 0.0
    for _ in range(n):
        k = min((d, i) for i, d in enumerate(best) if not inside[i])[1]
        inside[k] = True
        total += best[k]
        kx, ky = points[k]
        for i in range(n):
            if not inside[i]:
                d = abs(points[i][0] - kx) + abs(points[i][1] - ky)
                if d < best[i]:
                    best[i] = d
    return total


WALLS = []


def across_wall(items, key, rows=False):
    """the two sides of the first wall of macros that lies between some of
    the items, or None; a wall taller than wide parts west from east, and a
    wider one (a row of macros) south from north, where rows is given"""
    for x1, y1, x2, y2 in WALLS:
        axis = 0 if y2 - y1 >= x2 - x1 else 1
        if axis == 1 and not rows:
            continue
        low, high = (x1, x2) if axis == 0 else (y1, y2)
        other = 1 - axis
        span = (y1, y2) if axis == 0 else (x1, x2)
        before = [i for i in items if key(i)[axis] < (low + high) / 2]
        after = [i for i in items if key(i)[axis] >= (low + high) / 2]
        facing = lambda i: span[0] <= key(i)[other] <= span[1]
        if any(key(i)[axis] < low and facing(i) for i in before) and any(key(i)[axis] > high and facing(i) for i in after):
            return [before, after]
    return None


def halve(items, key, rows=False):
    """Split items at the median of the longer side of their box, or first
    at a wall of macros that lies between some of them."""
    sides = across_wall(items, key, rows)
    if sides:
        return sides
    xs = [key(i)[0] for i in items]
    ys = [key(i)[1] for i in items]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(items, key=lambda i: (key(i)[axis], key(i)[1 - axis]))
    half = len(ordered) // 2
    return [ordered[:half], ordered[half:]]


def split(items, parts, key):
    """Split items into the given number of parts (a power of two) by medians."""
    groups = [items]
    while len(groups) < parts:
        groups = [part for group in groups for part in (halve(group, key) if len(group) > 1 else [group])]
        if all(len(g) <= 1 for g in groups):
            break
    return [g for g in groups if g]


def way_round(start, end, die, blocks, step=10.0, halo=5.0):
    """A shortest rectilinear way from start to end on a grid of the given
    step that keeps out of the blocks (SRAMs), as a list of points, um."""
    x0, y0, x1, y1 = die
    nx, ny = int((x1 - x0) / step) + 1, int((y1 - y0) / step) + 1

    def cell(p):
        return (min(nx - 1, max(0, int(round((p[0] - x0) / step)))), min(ny - 1, max(0, int(round((p[1] - y0) / step)))))

    def free(i, j):
        x, y = x0 + i * step, y0 + j * step
        return not any(bx0 - halo <= x <= bx1 + halo and by0 - halo <= y <= by1 + halo for bx0, by0, bx1, by1 in blocks)

    a, b = cell(start), cell(end)
    previous = {a: None}
    frontier = [a]
    while frontier and b not in previous:
        nxt = []
        for i, j in frontier:
            for di, dj in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                n = (i + di, j + dj)
                if 0 <= n[0] < nx and 0 <= n[1] < ny and n not in previous and (free(*n) or n == b):
                    previous[n] = (i, j)
                    nxt.append(n)
        frontier = nxt
    if b not in previous:
        return [start, end]
    way = []
    n = b
    while n is not None:
        way.append((x0 + n[0] * step, y0 + n[1] * step))
        n = previous[n]
    way.reverse()
    return [start] + way[1:-1] + [end]


def along(way, distance):
    """the point at the given distance along a way"""
    for p, q in zip(way, way[1:]):
        d = abs(q[0] - p[0]) + abs(q[1] - p[1])
        if distance <= d and d > 0:
            f = distance / d
            return (p[0] + (q[0] - p[0]) * f, p[1] + (q[1] - p[1]) * f)
        distance -= d
    return way[-1]


# --------------------------------------------------------------------------
# input

class Leaf:
    def __init__(self, name, master, x, y, domain, bundle, pin):
        self.name, self.master, self.domain, self.bundle, self.pin = name, master, domain, bundle, pin
        self.built_master = master
        self.x, self.y = x, y
        self.sinks = []

    @property
    def place(self):
        return (self.x, self.y)


def read_dump(path):
    port = None
    leaves = {}
    gates = {}
    read_dump.die = None
    read_dump.blocks = []
    for line in open(path):
        f = line.rstrip("\n").split("\t")
        if not f or not f[0] or f[0].startswith("#"):
            continue
        if f[0] == "port":
            port = (float(f[2]), float(f[3]))
        elif f[0] == "die":
            read_dump.die = tuple(float(v) for v in f[1:5])
        elif f[0] == "block":
            read_dump.blocks.append(tuple(float(v) for v in f[2:6]))
        elif f[0] == "gate":
            gates[f[1]] = {"master": f[2], "place": (float(f[3]), float(f[4]))}
        elif f[0] == "leaf":
            leaves[f[1]] = Leaf(f[1], f[2], float(f[3]), float(f[4]), f[5], f[6], f[7])
        elif f[0] == "sink":
            leaves[f[1]].sinks.append((float(f[2]), float(f[3]), f[4], f[5]))
        else:
            raise ValueError("%s: unknown line %r" % (path, line))
    if port is None or not leaves:
        raise ValueError("%s: no port or no leaves" % path)
    return port, leaves, gates


# --------------------------------------------------------------------------
# plan

class Cell:
    def __init__(self, name, master, place, role, level):
        self.name, self.master, self.place, self.role, self.level = name, master, place, role, level
        self.loads = []      # Cells or Leaves driven
        self.parent = None
        self.gate = None     # for a gate copy: the gate it copies


class Plan:
    def __init__(self, args, port, leaves, gates, lib):
        self.args, self.port, self.leaves, self.gates, self.lib = args, port, leaves, gates, lib
        self.cells = []
        self.c_um = args.wire_pf_per_um
        self.cin = {}

    def input_cap(self, master):
        if master not in self.cin:
            pin = "CLK" if "dlclkp" in master else "A"
            self.cin[master] = self.lib.capacitance(master, pin)
        return self.cin[master]

    def load_of(self, place, loads):
        """wire length and load in pF of a net from place to the loads"""
        points = [place] + [l.place for l in loads]
        length = spanning_length(points)
        pins = sum(self.input_cap(l.master) for l in loads)
        return length, pins + self.c_um * length

    def new(self, name, master, place, role, level, loads):
        cell = Cell(name, master, place, role, level)
        cell.loads = list(loads)
        for l in loads:
            l.parent = cell
        self.cells.append(cell)
        return cell

    # pre-leaf groups of one domain, split until the load is within the aim
    def pre_leaf_groups(self, leaves, master, aim):
        done = []
        todo = [leaves]
        while todo:
            group = todo.pop()
            _, load = self.load_of(centre([l.place for l in group]), group)
            # A pre-leaf cell serves leaves on one side of a row of macros
            # only, because legalization puts it on one side.
            if (load <= aim and not across_wall(group, lambda l: l.place, rows=True)) or len(group) == 1:
                done.append(group)
            else:
                todo.extend(halve(group, lambda l: l.place, rows=True))
        return done

    def build(self):
        a = self.args
        pre = []
        by_domain = {}
        bundles = {}
        for leaf in self.leaves.values():
            if leaf.bundle != "-":
                if leaf.domain != "main":
                    raise ValueError("SRAM bundle %s behind a clock gate" % leaf.bundle)
                bundles.setdefault(leaf.bundle, []).append(leaf)
            else:
                by_domain.setdefault(leaf.domain, []).append(leaf)
        # SRAM ports: a pre-leaf buffer for each port gate. Where the port has
        # read-data registers, the buffer stands at their leaves' centre, so
        # that the upper levels bring the pin and its registers the same way.
        for key in sorted(bundles):
            group = sorted(bundles[key], key=lambda l: l.name)
            reads = [r for l in group for r in self.read_leaves(l)]
            place = centre([r.place for r in reads]) if reads else centre([l.place for l in group])
            pre.append(self.new("clkplan_pre_%s" % key, a.buffer, place, "pre-leaf, SRAM", 0, group))
        for domain in sorted(by_domain):
            group_list = by_domain[domain]
            if domain == "main":
                groups = self.pre_leaf_groups(group_list, a.buffer, a.buffer_load)
                for k, g in enumerate(sorted(groups, key=lambda g: centre([l.place for l in g]))):
                    pre.append(self.new("clkplan_pre_%d" % k, a.buffer, centre([l.place for l in g]), "pre-leaf, buffer", 0, g))
            else:
                master = self.gates[domain]["master"]
                # A data gate's two read leaves stay under one copy, so that
                # the read-data registers are not clocked ahead of their pin.
                if "_data_gate" in domain:
                    groups = [group_list]
                else:
                    groups = self.pre_leaf_groups(group_list, master, a.gate_load)
                groups.sort(key=lambda g: centre([l.place for l in g]))
                # the gate nearest its first group keeps its name; the rest are copies
                for k, g in enumerate(groups):
                    cell = self.new("%s_copy%d" % (domain, k), master, centre([l.place for l in g]), "pre-leaf, gate copy", 0, g)
                    cell.gate = domain
                gx, gy = self.gates[domain]["place"]
                copies = [c for c in self.cells if c.gate == domain]
                keep = min(copies, key=lambda c: abs(c.place[0] - gx) + abs(c.place[1] - gy))
                keep.name = domain
                pre.extend(copies)
        self.pre = pre

        # upper levels: level 1 at the root, each part a driver at its parent's centre
        arities = a.arities
        root_place = tuple(a.root) if getattr(a, "root", None) else centre([c.place for c in pre])
        self.root_place = root_place
        frontier = [(pre, root_place)]
        nodes = []   # per level: (parent group, parent's centre, part, part's centre)
        for depth, k in enumerate(arities, 1):
            nxt = []
            entries = []
            for group, place in frontier:
                parts = split(group, k, lambda c: c.place)
                # The last level's parts are halved again while a driver's
                # load is over the aim; they keep their parent's polarity.
                while depth == len(arities):
                    heavy = [p for p in parts if len(p) > 1 and self.load_of(place, p)[1] > a.upper_load]
                    if not heavy:
                        break
                    parts.remove(heavy[0])
                    parts.extend(halve(heavy[0], lambda c: c.place))
                for part in parts:
                    part_place = centre([c.place for c in part])
                    entries.append((group, place, part, part_place))
                    nxt.append((part, part_place))
            nodes.append(entries)
            frontier = nxt
        # cells from the bottom level up; a level's drivers sit at their parent's centre
        made_below = {}   # id(group) -> drivers of the level below that sit at its centre
        index = 0
        for level in range(len(arities), 0, -1):
            made = {}
            for group, place, part, part_place in nodes[level - 1]:
                loads = part if level == len(arities) else made_below[id(part)]
                cell = self.new("clkplan_l%d_%d" % (level, index), a.inverter, place, "upper level %d" % level, level, loads)
                index += 1
                made.setdefault(id(group), []).append(cell)
            made_below = made
        self.root_loads = made_below[id(pre)]
        self.upper_count = len(arities)
        # trunk: along a way round the SRAMs, its cells evenly spaced on it
        inversions = len(arities)
        way = [self.port, root_place]
        if read_dump.die is not None:
            way = way_round(self.port, root_place, read_dump.die, read_dump.blocks)
        distance = sum(abs(q[0] - p[0]) + abs(q[1] - p[1]) for p, q in zip(way, way[1:]))
        count = max(1, math.ceil(distance / a.trunk_span))
        if (count + inversions) % 2:
            count += 1
        self.trunk_length = distance
        self.trunk = []
        loads = self.root_loads
        for step in range(count, 0, -1):
            # cell 1 at the port, the last one's output reaches the root
            place = along(way, distance * (step - 1) / count)
            cell = self.new("clkplan_trunk_%d" % step, a.inverter, place, "trunk", -step, loads)
            loads = [cell]
            self.trunk.insert(0, cell)
        self.first = self.trunk[0]

    def read_leaves(self, pin_leaf):
        """the leaves of an SRAM port gate's read-data registers, under the port's data gate"""
        match = re.match(r"(.*)\bu_p([01])_clk_gate\b", pin_leaf.name)
        if not match:
            return []
        prefix, port = match.groups()
        domains = [g for g in self.gates if g.startswith(prefix) and "u_p%s_data_gate" % port in g]
        return [l for l in self.leaves.values() if l.domain in domains]

    # ----------------------------------------------------------------------
    # balance: the weakest size of each pre-leaf buffer, gate copy and leaf
    # that keeps its clock pins no later than the latest pin of the plan

    def balance(self, lib, typical, a):
        sizes = {}
        for family in a.sizes:
            names = [PREFIX + n for n in family.split(",")]
            for n in names:
                sizes[n] = names
        leaf_sizes = {}
        for family in a.leaf_sizes:
            names = [PREFIX + n for n in family.split(",")]
            for n in names:
                leaf_sizes[n] = names
        timing = lambda library: self.time(library, a.wire_pf_per_um, a.wire_kohm_per_um, a.port_arrival, a.port_slew)
        # The first round gives every cell its fastest size, so that the
        # latest pin is as early as the sizes allow; the later rounds slow the
        # early cells down towards it.
        changes = 0
        upper = {}
        for family in a.upper_sizes:
            names = [PREFIX + n for n in family.split(",")]
            for n in names:
                upper[n] = names
        for mode in ["fastest", "upper"] + ["balance"] * a.balance_rounds:
            # The upper levels' branches differ in length. With every cell
            # below at its fastest, a branch whose latest pin is early gets
            # a weaker inverter at its head, from the lowest level up.
            if mode == "upper":
                for level in range(self.upper_count, 0, -1):
                    ss = timing(lib)
                    target = max(t["sink_arrival"] for t in ss.values() if "sink_arrival" in t)
                    below = {}

                    def latest_below(c):
                        if c.name not in below:
                            if isinstance(c, Cell):
                                below[c.name] = max(latest_below(l) for l in c.loads)
                            else:
                                below[c.name] = ss[c.name]["sink_arrival"]
                        return below[c.name]
                    for c in self.cells:
                        if c.role != "upper level %d" % level or c.master not in upper:
                            continue
                        t = ss[c.name]
                        now_delay, now_slew, _ = cell_arc(lib, c.master)(t["rises"], t["slew"], t["load"])
                        chosen, best = c.master, None
                        for m in upper[c.master]:
                            d, out_slew, _ = cell_arc(lib, m)(t["rises"], t["slew"], t["load"])
                            # a slower edge also slows the next level, by about a third of its change
                            latest = latest_below(c) + d - now_delay + (out_slew - now_slew) / 3
                            if latest <= target - a.upper_margin and out_slew <= a.max_slew and (best is None or latest > best + 0.002):
                                chosen, best = m, latest
                        if chosen != c.master:
                            c.master = chosen
                            changes += 1
                continue
            for stage in ("pre-leaf", "leaf"):
                ss = timing(lib)
                tt = timing(typical) if typical else None
                target = max(t["sink_arrival"] for t in ss.values() if "sink_arrival" in t)
                if mode == "fastest":
                    target = math.inf
                if stage == "pre-leaf":
                    cells = list(self.pre)
                else:
                    cells = [l for l in self.leaves.values() if l.bundle == "-"]
                for c in cells:
                    options = (sizes if stage == "pre-leaf" else leaf_sizes).get(c.master)
                    if not options:
                        continue
                    t = ss[c.name]
                    # an SRAM pin stays ahead of its read-data registers
                    bound = target
                    if getattr(c, "role", "") == "pre-leaf, SRAM" and mode == "balance":
                        for l in c.loads:
                            firsts = [ss[r.name]["sink_first"] for r in self.read_leaves(l)]
                            if firsts:
                                bound = min(bound, min(firsts) - a.macro_lead)
                    # the size that brings the latest pin nearest the target, not past it
                    chosen, best = c.master, None
                    for m in options:
                        d, out_slew, out_rises = cell_arc(lib, m)(t["rises"], t["slew"], t["load"])
                        if stage == "pre-leaf":
                            latest = 0.0
                            for l, w in zip(c.loads, t["wires"]):
                                tl = ss[l.name]
                                slew_l = math.sqrt(out_slew ** 2 + (2.2 * w) ** 2)
                                ld = cell_arc(lib, l.master)(out_rises, slew_l, tl["load"])[0]
                                latest = max(latest, t["arrival"] + d + w + ld + tl["sink_wire"])
                            ok = latest <= bound and out_slew <= a.max_slew
                        else:
                            latest = t["arrival"] + d + t["sink_wire"]
                            ok = latest <= target
                            if ok and tt is not None:
                                u = tt[c.name]
                                ok = cell_arc(typical, m)(u["rises"], u["slew"], u["load"])[1] <= a.leaf_slew_typical
                        if mode == "fastest":
                            if ok and (best is None or latest < best - 0.002):
                                chosen, best = m, latest
                        elif ok and (best is None or latest > best + 0.002):
                            chosen, best = m, latest
                    if chosen != c.master:
                        c.master = chosen
                        changes += 1
        return changes
    # ----------------------------------------------------------------------
    # timing

    def time(self, lib, c_um, r_um, port_arrival, port_slew):
        """arrival and slew at every cell's input and every leaf's output"""
        def arc(master):
            return cell_arc(lib, master)

        caps = {}

        def cin(master):
            if master not in caps:
                caps[master] = lib.capacitance(master, "CLK" if "dlclkp" in master else "A")
            return caps[master]

        result = {}
        # (driver place, loads with places and caps) -> per-load wire delay and the net's load
        def net(place, loads):
            points = [place] + [l[0] for l in loads]
            length = spanning_length(points)
            pins = sum(l[1] for l in loads)
            total = pins + c_um * length
            wires = []
            for p, c in loads:
                d = abs(p[0] - place[0]) + abs(p[1] - place[1])
                wires.append(r_um * d * (c_um * length / 2 + c))
            return length, total, wires

        queue = [(self.first, port_arrival, port_slew, True)]
        while queue:
            cell, arrival, slew, rises = queue.pop()
            loads = [(l.place, cin(l.master)) for l in cell.loads]
            length, total, wires = net(cell.place, loads)
            delay, out_slew, out_rises = arc(cell.master)(rises, slew, total)
            result[cell.name] = dict(cell=cell, arrival=arrival, slew=slew, rises=rises, length=length,
                                     load=total, delay=delay, out_slew=out_slew, wires=wires, out_rises=out_rises)
            for l, w in zip(cell.loads, wires):
                s = math.sqrt(out_slew ** 2 + (2.2 * w) ** 2)
                if isinstance(l, Cell):
                    queue.append((l, arrival + delay + w, s, out_rises))
                else:
                    # a leaf: its own load from its sinks
                    pins = [((x, y), c) for x, y, c in l.sinks]
                    llen, ltotal, lwires = net(l.place, pins)
                    ldelay, lslew, lrises = arc(l.master)(out_rises, s, ltotal)
                    result[l.name] = dict(cell=l, arrival=arrival + delay + w, slew=s, rises=out_rises, length=llen,
                                          load=ltotal, delay=ldelay, out_slew=lslew,
                                          sink_arrival=arrival + delay + w + ldelay + max(lwires or [0.0]),
                                          sink_first=arrival + delay + w + ldelay + min(lwires or [0.0]),
                                          sink_rises=lrises, wire_in=w, sink_wire=max(lwires or [0.0]))
        return result


# --------------------------------------------------------------------------
# report

def inversions(plan, cell):
    """inversions from the port to the cell's output"""
    trunk = len(plan.trunk)
    if not isinstance(cell, Cell):
        return trunk + plan.upper_count
    if cell.role == "trunk":
        return -cell.level
    if cell.role.startswith("upper"):
        return trunk + cell.level
    return trunk + plan.upper_count


def describe(plan, timing, title, corner):
    lines = []
    rows = {}
    for name, t in timing.items():
        c = t["cell"]
        if isinstance(c, Cell):
            key = (c.level if c.role != "trunk" else -100 + (-c.level), c.role if "pre-leaf" not in c.role else c.role)
        else:
            key = (99, "leaf")
        rows.setdefault(key, []).append(t)

    def order(k):
        level, role = k
        if role == "trunk":
            return (0, level)
        if role.startswith("upper"):
            return (1, level)
        if role.startswith("pre-leaf"):
            return (2, role)
        return (3, 0)

    table = []
    for key in sorted(rows, key=order):
        ts = rows[key]
        c0 = ts[0]["cell"]
        tally = {}
        for t in ts:
            m = t["cell"].master.replace(PREFIX, "")
            tally[m] = tally.get(m, 0) + 1
        masters = ["%s %d" % (m, n) for m, n in sorted(tally.items(), key=lambda kv: -kv[1])]
        fan = [len(t["cell"].loads) if isinstance(t["cell"], Cell) else len(t["cell"].sinks) for t in ts]
        table.append([
            key[1] if key[1] != "trunk" else "trunk %d" % (key[0] + 100),
            ", ".join(masters), str(len(ts)),
            "%d-%d" % (min(fan), max(fan)),
            "%.0f / %.0f" % (statistics.median(t["length"] for t in ts), max(t["length"] for t in ts)),
            "%.3f / %.3f" % (statistics.median(t["load"] for t in ts), max(t["load"] for t in ts)),
            "%.3f / %.3f" % (statistics.median(t["delay"] for t in ts), max(t["delay"] for t in ts)),
            "%.3f" % max(t["out_slew"] for t in ts),
            str(inversions(plan, c0)),
        ])
    head = ["level", "cell", "cells", "fan-out", "wire um, median / max", "load pF, median / max",
            "delay ns, median / max", "slew ns, max", "inversions"]
    return head, table


_arcs = {}


def cell_arc(lib, master):
    """the clock arc of a tree cell or clock gate in the given Liberty"""
    key = (lib.path, master)
    if key not in _arcs:
        if "dlclkp" in master:
            _arcs[key] = lib.arc(master, "CLK", "GCLK")
        elif "inv" in master:
            _arcs[key] = lib.arc(master, "A", "Y")
        else:
            _arcs[key] = lib.arc(master, "A", "X")
    return _arcs[key]


def level_of(cell):
    """the row of the level tables that a cell of the plan or a leaf belongs to"""
    if not isinstance(cell, Cell):
        return (4, 0, "leaf")
    if cell.role == "trunk":
        return (0, -cell.level, "trunk %d" % -cell.level)
    if cell.role.startswith("upper"):
        return (1, cell.level, cell.role)
    return (2, 0, "pre-leaf")


def compare(plan, timing, label, path):
    """budget against a built tree, level by level: delay, load, slew, latest output"""
    measured = {}
    for line in open(path):
        f = line.rstrip("\n").split("\t")
        if f[0] == "cell":
            measured[f[1]] = dict(master=f[2], input=float(f[7]), output=float(f[8]), slew=float(f[9]),
                                  fanout=int(f[10]), load=float(f[11]))
    groups = {}
    missing = []
    for name, t in timing.items():
        key = level_of(t["cell"])
        m = measured.get(name)
        if m is None:
            missing.append(name)
            continue
        groups.setdefault(key, []).append((t, m))
    rows = []
    for key in sorted(groups):
        pairs = groups[key]
        bd = [t["delay"] for t, m in pairs]
        md = [m["output"] - m["input"] for t, m in pairs]
        bo = [t["arrival"] + t["delay"] for t, m in pairs]
        mo = [m["output"] for t, m in pairs]
        rows.append([key[2], str(len(pairs)),
                     "%.3f / %.3f" % (statistics.median(bd), max(bd)),
                     "%.3f / %.3f" % (statistics.median(md), max(md)),
                     "%.3f / %.3f" % (max(t["load"] for t, m in pairs), max(m["load"] for t, m in pairs)),
                     "%.3f / %.3f" % (max(t["out_slew"] for t, m in pairs), max(m["slew"] for t, m in pairs)),
                     "%.3f / %.3f" % (max(bo), max(mo)),
                     "%+.3f" % (max(mo) - max(bo))])
    head = ["level", "cells", "budget delay, median / max", "built delay, median / max",
            "load max, budget / built", "slew max, budget / built", "latest output, budget / built", "built - budget"]
    text = "%s: %s\n\n" % (label, path) + rst_table(head, rows)
    if missing:
        text += "\n%d cells of the plan are not in the built tree, such as %s" % (len(missing), ", ".join(sorted(missing)[:5]))
    return text


def rst_table(head, rows):
    widths = [max(len(str(x)) for x in col) for col in zip(head, *rows)]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(head, widths)), rule]
    for r in rows:
        out.append("  ".join(str(x).ljust(w) for x, w in zip(r, widths)))
    out.append(rule)
    return "\n".join(out)


def latest_path(plan, timing):
    leaves = [t for t in timing.values() if "sink_arrival" in t]
    worst = max(leaves, key=lambda t: t["sink_arrival"])
    path = []
    node = worst["cell"]
    while node is not None:
        t = timing[node.name]
        path.append(t)
        node = node.parent
    path.reverse()
    return worst, path


def parser():
    p = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    p.add_argument("dump")
    p.add_argument("--liberty", required=True, help="Liberty of the planning corner (ss)")
    p.add_argument("--typical-liberty", help="Liberty at typical, for the leaves' output slew")
    p.add_argument("--macro-liberty", action="append", default=[], help="Liberty of the SRAMs (typical only)")
    p.add_argument("--buffer", default=PREFIX + "clkbuf_16")
    p.add_argument("--inverter", default=PREFIX + "clkinv_16")
    p.add_argument("--buffer-load", type=float, default=0.17, help="aim of a pre-leaf buffer's load, pF")
    p.add_argument("--gate-load", type=float, default=0.04, help="aim of a gate copy's load, pF")
    p.add_argument("--arities", default="2 4 4", help="parts at each upper level, from the top")
    p.add_argument("--upper-load", type=float, default=1e9, help="aim of a last upper-level driver's load, pF")
    p.add_argument("--trunk-span", type=float, default=850.0, help="longest trunk wire, um")
    p.add_argument("--root", type=float, nargs=2, metavar=("X", "Y"),
                   help="where the trunk ends, um; the centre of the pre-leaf cells if not given")
    p.add_argument("--wall", type=float, nargs=4, action="append", default=[], metavar=("X1", "Y1", "X2", "Y2"),
                   help="a column of macros that no part may straddle, um")
    p.add_argument("--wire-pf-per-um", type=float, default=0.00016)
    p.add_argument("--wire-kohm-per-um", type=float, default=0.000157)
    p.add_argument("--port-arrival", type=float, default=0.11)
    p.add_argument("--port-slew", type=float, default=0.15)
    p.add_argument("--sizes", nargs="*",
                   default=["clkbuf_2,clkbuf_4,clkbuf_8,clkbuf_16,clkdlybuf4s15_2,clkdlybuf4s18_2,clkdlybuf4s25_2,clkdlybuf4s50_2",
                            "sdlclkp_1,sdlclkp_2,sdlclkp_4"],
                   help="families of cells from which the pre-leaf cells are balanced")
    p.add_argument("--leaf-sizes", nargs="*",
                   default=["clkbuf_2,clkbuf_4,clkbuf_8,clkbuf_16,clkdlybuf4s15_2,clkdlybuf4s18_2,clkdlybuf4s25_2,clkdlybuf4s50_2"],
                   help="families of cells from which the leaves are balanced")
    p.add_argument("--upper-sizes", nargs="*", default=["clkinv_4,clkinv_8,clkinv_16"],
                   help="families of inverters from which the upper levels are balanced")
    p.add_argument("--upper-margin", type=float, default=0.02, help="distance from the latest pin that an upper branch keeps, ns")
    p.add_argument("--macro-lead", type=float, default=0.05, help="least lead of an SRAM pin on its read-data registers, ns")
    p.add_argument("--max-slew", type=float, default=0.35, help="largest slew above the leaves at ss, ns")
    p.add_argument("--balance-rounds", type=int, default=2)
    p.add_argument("--leaf-slew-typical", type=float, default=0.13, help="largest leaf output slew at typical, ns")
    p.add_argument("--plan", help="write the plan for the layout script here")
    p.add_argument("--report", help="write the budget tables here")
    p.add_argument("--title", default="clock plan")
    p.add_argument("--measured", action="append", default=[], metavar="LABEL=TSV",
                   help="a tree table of the built tree (scripts/clock_tree_levels.tcl), compared level by level")
    return p


def prepare(a):
    """the balanced plan, its Liberty and the typical Liberty"""
    WALLS[:] = [tuple(w) for w in getattr(a, "wall", [])]
    a.arities = [int(k) for k in str(a.arities).split()] if not isinstance(a.arities, list) else a.arities
    for k in a.arities:
        if k not in (2, 4, 8):
            raise ValueError("each arity must be 2, 4 or 8")
    port, leaves, gates = read_dump(a.dump)
    lib = Liberty(a.liberty)
    macros = [Liberty(m) for m in a.macro_liberty]

    def pin_cap(master, pin):
        for library in [lib] + macros:
            try:
                return library.capacitance(master, pin)
            except KeyError:
                pass
        raise KeyError("no Liberty has %s/%s" % (master, pin))
    for leaf in leaves.values():
        leaf.sinks = [(x, y, pin_cap(master, pin)) for x, y, master, pin in leaf.sinks]
    plan = Plan(a, port, leaves, gates, lib)
    plan.build()
    typical = Liberty(a.typical_liberty) if a.typical_liberty else None
    plan.balanced = plan.balance(lib, typical, a) if a.balance_rounds else 0
    return plan, lib, typical


def report(plan, lib, typical, a, wire_pf_per_um, measured=()):
    """the budget's tables at the given Liberty and wire: text and figures"""
    ss = plan.time(lib, wire_pf_per_um, a.wire_kohm_per_um, a.port_arrival, a.port_slew)
    sinks = [t for t in ss.values() if "sink_arrival" in t]
    latest = max(t["sink_arrival"] for t in sinks)
    earliest = min(t["sink_first"] for t in sinks)
    bad = [t["cell"].name for t in sinks if not t["sink_rises"]]
    if bad:
        raise ValueError("clock plan: %d leaves would give the registers the inverted clock" % len(bad))
    head, rows = describe(plan, ss, a.title, "ss")
    worst, path = latest_path(plan, ss)
    first = min(sinks, key=lambda t: t["sink_first"])
    out = [rst_table(head, rows), ""]
    out.append("Latest clock pin %.3f ns (under %s), earliest %.3f ns (under %s), spread %.3f ns." % (
        latest, worst["cell"].name, earliest, first["cell"].name, latest - earliest))
    path_rows = [[t["cell"].name, t["cell"].master.replace(PREFIX, ""),
                  "%.0f, %.0f" % t["cell"].place, "%.3f" % t["load"], "%.3f" % t["slew"],
                  "%.3f" % t["arrival"], "%.3f" % t["delay"]] for t in path]
    out.append("")
    out.append(rst_table(["latest path", "cell", "place um", "load pF", "input slew ns", "input arrival ns", "delay ns"],
                         path_rows))
    figures = dict(latest=latest, earliest=earliest, spread=latest - earliest)
    if typical is not None:
        tt = plan.time(typical, wire_pf_per_um, a.wire_kohm_per_um, a.port_arrival * 0.6, a.port_slew * 0.6)
        leaf_slews = sorted(t["out_slew"] for t in tt.values() if "sink_arrival" in t)
        figures["leaf_slew_typical"] = leaf_slews[-1]
        out.append("")
        out.append("Leaf output slew at typical: median %.3f ns, largest %.3f ns." % (
            statistics.median(leaf_slews), leaf_slews[-1]))
    leads = []
    for l in plan.leaves.values():
        firsts = [ss[r.name]["sink_first"] for r in plan.read_leaves(l)]
        if firsts:
            leads.append((min(firsts) - ss[l.name]["sink_arrival"], l.name))
    if leads:
        lead, name = min(leads)
        figures["macro_lead"] = lead
        out.append("")
        out.append("SRAM pins ahead of their read-data registers by %.3f ns at least (%s), over %d ports." % (
            lead, name, len(leads)))
    for label, path in measured:
        out.append("")
        out.append(compare(plan, ss, label, path))
    return "\n".join(out) + "\n", figures


def write_plan(plan, path):
    with open(path, "w") as f:
        f.write("# generated by flow/clock_plan.py: cell, master, x um, y um, gate copied or -, loads\n")
        for c in plan.cells:
            f.write("\t".join(["cell", c.name, c.master, "%.3f" % c.place[0], "%.3f" % c.place[1],
                               c.gate or "-", " ".join(l.name for l in c.loads)]) + "\n")
        for l in sorted(plan.leaves.values(), key=lambda l: l.name):
            if l.master != l.built_master:
                f.write("\t".join(["size", l.name, l.master]) + "\n")
        f.write("\t".join(["root", plan.first.name]) + "\n")


def main():
    a = parser().parse_args()
    plan, lib, typical = prepare(a)
    print("clock plan: %d sizes changed to balance the pre-leaf cells and leaves" % plan.balanced)
    text, _ = report(plan, lib, typical, a, a.wire_pf_per_um,
                     [spec.split("=", 1) for spec in a.measured])
    if a.report:
        open(a.report, "w").write(text)
    print(text)
    counts = {}
    for c in plan.cells:
        counts[c.role] = counts.get(c.role, 0) + 1
    print("clock plan: %s; %d trunk cells, upper levels %s" % (
        ", ".join("%d %s" % (v, k) for k, v in sorted(counts.items())), len(plan.trunk), a.arities))
    if a.plan:
        write_plan(plan, a.plan)


if __name__ == "__main__":
    main()

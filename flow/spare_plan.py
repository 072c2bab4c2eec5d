#!/usr/bin/env python3
"""Spare cluster plan"""

import argparse
import collections
import sys

import numpy


def read_rows(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line and not line.startswith("#"):
                yield number, line.split("\t")


def sites(core, blocked, grid, halo):
    """grid points where a cluster's centre may stand, with the free width
    across each; a cluster stands in two rows, or in a column in the gaps
    between macros"""
    x1, y1, x2, y2 = core
    inset = 3.0
    xs = numpy.arange(x1 + inset, x2 - inset + 0.01, grid / 2)
    ys = numpy.arange(y1 + inset, y2 - inset + 0.01, grid / 2)
    gx, gy = numpy.meshgrid(xs, ys)
    gx, gy = gx.ravel(), gy.ravel()
    free = numpy.ones(gx.shape, bool)
    left = gx - x1
    right = x2 - gx
    for kind, (bx1, by1, bx2, by2) in blocked:
        margin = halo + inset if kind == "macro" else inset
        inside_y = (gy > by1 - margin) & (gy < by2 + margin)
        if kind == "keepout":
            # legalization spreads a cluster, so keep its centre well clear
            free &= ~((gx > bx1 - 25.0) & (gx < bx2 + 25.0) & (gy > by1 - 12.0) & (gy < by2 + 12.0))
            continue
        free &= ~((gx > bx1 - margin) & (gx < bx2 + margin) & inside_y)
        left = numpy.where(inside_y & (gx >= bx2 + margin), numpy.minimum(left, gx - bx2 - margin), left)
        right = numpy.where(inside_y & (gx <= bx1 - margin), numpy.minimum(right, bx1 - margin - gx), right)
    width = (left + right)[free]
    return numpy.stack([gx[free], gy[free]], axis=1), width


def binned(points, size=10.0):
    """points gathered into bins, as bin centres and weights"""
    keys = collections.Counter((int(x // size), int(y // size)) for x, y in points)
    centres = numpy.array([((i + 0.5) * size, (j + 0.5) * size) for i, j in keys], float).reshape(-1, 2)
    weights = numpy.array(list(keys.values()), float)
    return centres, weights


def reach(places, points):
    places = numpy.asarray(places, numpy.float32)
    points = numpy.asarray(points, numpy.float32)
    return numpy.abs(places[:, None, 0] - points[None, :, 0]) + numpy.abs(places[:, None, 1] - points[None, :, 1])


def within(places, points, radius):
    """places by points, True where a point lies within the radius"""
    rows = [reach(places[start:start + 2000], points) <= radius for start in range(0, len(places), 2000)]
    return numpy.concatenate(rows) if rows else numpy.zeros((0, len(points)), bool)


def cover(candidates, points, weights, radius, taken, strict=False):
    """greedy cover of the points by candidate sites within the radius"""
    if len(points) == 0:
        return []
    near = within(candidates, points, radius)
    open_sites = ~taken.copy()
    left = numpy.ones(len(points), bool)
    chosen = []
    while left.any():
        gain = near[:, left].astype(numpy.float32) @ weights[left].astype(numpy.float32)
        gain[~open_sites] = -1
        best = int(numpy.argmax(gain))
        if gain[best] <= 0:
            if not strict:
                break
            raise SystemExit("spare plan: %d points can't be reached from a free site within %.0f um" % (left.sum(), radius))
        chosen.append(best)
        left &= ~near[best]
        open_sites &= reach(candidates[best:best + 1], candidates)[0] > 2 * GRID
    return chosen


GRID = 20.0
COLUMN_WIDTH = 45.0


def main():
    global GRID
    parser = argparse.ArgumentParser(description="Place spare clusters by region to cover the logic.")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--blocked", required=True)
    parser.add_argument("--core", nargs=4, type=float, required=True)
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--free-radius", type=float, required=True)
    parser.add_argument("--grid", type=float, default=20.0)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--edge-margin", type=float, default=0.0,
                        help="um from the core's edge within which a cell taken out of a macro may not land")
    parser.add_argument("--output", required=True)
    parser.add_argument("--flop-radius", type=float,
                        help="put flip-flops of each domain only in the fewest clusters that reach its registers")
    args = parser.parse_args()
    GRID = args.grid

    # read cells and obstacles
    cells = []
    for number, fields in read_rows(args.cells):
        if len(fields) != 5:
            sys.exit("spare plan: %s line %d is not read" % (args.cells, number))
        name, x, y, region, domain = fields
        cells.append((name, float(x), float(y), region, domain))
    blocked = []
    for number, fields in read_rows(args.blocked):
        if len(fields) != 5 or fields[0] not in ("macro", "blockage", "keepout"):
            sys.exit("spare plan: %s line %d is not read" % (args.blocked, number))
        blocked.append((fields[0], tuple(float(v) for v in fields[1:])))
    if not cells:
        sys.exit("spare plan: no cells")

    # Global placement leaves some cells over macros and blockages. Take each
    # to the nearest edge that is free, where legalization will put it.
    solid = [(bx1 - m, by1 - m, bx2 + m, by2 + m) for kind, (bx1, by1, bx2, by2) in blocked
             if kind != "keepout" for m in [args.halo if kind == "macro" else 0.0]]

    def inside(x, y):
        return [box for box in solid if box[0] < x < box[2] and box[1] < y < box[3]]

    # An exit closer to the core's edge than the margin lies under a macro's
    # halo, where no row stands.
    def on_rows(x, y):
        margin = args.edge_margin
        return (args.core[0] + margin <= x <= args.core[2] - margin
                and args.core[1] + margin <= y <= args.core[3] - margin)

    moved = 0
    for index, (name, x, y, region, domain) in enumerate(cells):
        boxes = inside(x, y)
        if not boxes:
            continue
        exits = []
        for bx1, by1, bx2, by2 in solid:
            exits += [(abs(x - bx1), bx1, y), (abs(bx2 - x), bx2, y), (abs(y - by1), x, by1), (abs(by2 - y), x, by2)]
        exits = sorted(e for e in exits if not inside(e[1], e[2]) and on_rows(e[1], e[2]))
        _, x, y = exits[0]
        cells[index] = (name, x, y, region, domain)
        moved += 1
    print("spare plan: %d cells taken out of macros and blockages" % moved)

    # Most logic cells have no unit in their name: give each the region of
    # the nearest cell that has one.
    known = numpy.array([(x, y) for _, x, y, region, _ in cells if region != "other"])
    known_regions = [region for _, _, _, region, _ in cells if region != "other"]
    unknown = [i for i, cell in enumerate(cells) if cell[3] == "other"]
    for start in range(0, len(unknown), 2000):
        chunk = unknown[start:start + 2000]
        points = numpy.array([cells[i][1:3] for i in chunk])
        nearest = reach(points, known).argmin(axis=1)
        for i, k in zip(chunk, nearest):
            cells[i] = cells[i][:3] + (known_regions[k],) + cells[i][4:]
    candidates, widths = sites(args.core, blocked, args.grid, args.halo)
    print("spare plan: %d cells, %d free sites on a %.0f um grid" % (len(cells), len(candidates), args.grid))

    # Cover every cell first, and name each cluster for the region with the
    # most cells in its reach. Then give each region that is under its share
    # of the clusters, by logic cell count, more clusters among its cells.
    regions = collections.OrderedDict()
    for name, x, y, region, domain in cells:
        regions.setdefault(region, []).append((x, y))
    total = sum(len(p) for p in regions.values())
    all_points = numpy.array([(x, y) for _, x, y, _, _ in cells])
    taken = numpy.zeros(len(candidates), bool)
    clusters = []

    def add(region, site):
        clusters.append([region, candidates[site], site])
        taken[reach(candidates[site:site + 1], candidates)[0] <= 2 * args.grid] = True

    def add_cover(points, weights, radius):
        for site in cover(candidates, points, weights, radius, taken, strict=True):
            add(None, site)

    points, weights = binned(all_points, 20.0)
    add_cover(points, weights, args.radius)

    # Later stages add repair and clock buffers where no cell stands yet, so
    # the free area must be in reach too, less the room for legalization.
    free_points, free_weights = binned(candidates, 20.0)
    places = numpy.array([c[1] for c in clusters])
    far = reach(places, free_points).min(axis=0) > args.free_radius
    add_cover(free_points[far], free_weights[far], args.free_radius)
    covering = len(clusters)
    wanted = max(args.clusters, covering)

    # Name each covering cluster for a region with cells in its reach,
    # the most constrained clusters first and the region furthest under its
    # share first, so that the counts follow the regions' logic cell counts.
    shares = {r: wanted * len(p) / total for r, p in regions.items()}
    named_count = collections.Counter()
    choices = []
    for index, (_, place, _) in enumerate(clusters):
        distance = reach(place[None, :], all_points)[0]
        owners = collections.Counter(cells[i][3] for i in numpy.flatnonzero(distance <= args.radius))
        if not owners:
            owners = collections.Counter([cells[int(numpy.argmin(distance))][3]])
        choices.append((len(owners), index, owners))
    for _, index, owners in sorted(choices, key=lambda c: (c[0], c[1])):
        region = max(owners, key=lambda r: ((shares[r] - named_count[r]) / shares[r], -shares[r]))
        clusters[index][0] = region
        named_count[region] += 1
    print("spare plan: %d clusters cover every cell within %.0f um and the free area within %.0f um, %d wanted" % (covering, args.radius, args.free_radius, wanted))
    print("spare plan: %-8s %8s %8s %8s %8s" % ("region", "cells", "share", "clusters", "radius"))
    for region in sorted(regions, key=lambda r: -len(regions[r])):
        share = round(wanted * len(regions[region]) / total)
        own = numpy.array([c[1] for c in clusters if c[0] == region]).reshape(-1, 2)
        radius = args.radius
        points, weights = binned(regions[region], 20.0)
        while len(own) < share and len(clusters) < wanted and radius > 2 * args.grid:
            radius -= 10.0
            left = (reach(own, points).min(axis=0) > radius) if len(own) else numpy.ones(len(points), bool)
            extra = min(share - len(own), wanted - len(clusters))
            for site in cover(candidates, points[left], weights[left], radius, taken)[:extra]:
                add(region, site)
            own = numpy.array([c[1] for c in clusters if c[0] == region]).reshape(-1, 2)
        print("spare plan: %-8s %8d %8d %8d %8.0f" % (region, len(regions[region]), share, len(own), radius))
    places = numpy.array([c[1] for c in clusters])
    named = regions

    # A clk_core flip-flop in each cluster with clk_core registers in reach;
    # hclk flip-flops in the fewest clusters that reach every hclk register.
    domains = [set() for _ in clusters]
    by_domain = collections.defaultdict(list)
    for _, x, y, _, domain in cells:
        if domain != "-":
            by_domain[domain].append((x, y))
    unknown = set(by_domain) - {"clk_core", "hclk"}
    if unknown:
        sys.exit("spare plan: registers on clocks %s" % ", ".join(sorted(unknown)))
    if args.flop_radius is None:
        core_points = numpy.array(by_domain["clk_core"])
        for index, near in enumerate((reach(places, core_points) <= args.radius).any(axis=1)):
            if near:
                domains[index].add("clk_core")
        points, weights = binned(by_domain["hclk"], 20.0)
        for index in cover(places, points, weights, args.radius, numpy.zeros(len(places), bool), strict=True):
            domains[index].add("hclk")
        for index, flops in enumerate(domains):
            if not flops:
                flops.add("clk_core")
    else:
        # Cover the registers themselves, not their bins, because the flop
        # radius leaves little room below the reach.
        for domain in ("clk_core", "hclk"):
            points = numpy.array(by_domain[domain])
            weights = numpy.ones(len(points))
            chosen = cover(places, points, weights, args.flop_radius, numpy.zeros(len(places), bool), strict=True)
            for index in chosen:
                domains[index].add(domain)
            print("spare plan: %d %s flip-flops reach its %d registers within %.0f um" % (
                len(chosen), domain, len(points), args.flop_radius))

    # a clock gate in each region, in its cluster nearest the region's centre
    gates = [0] * len(clusters)
    for region, points in named.items():
        middle = numpy.array(points).mean(axis=0)
        own = [i for i, c in enumerate(clusters) if c[0] == region]
        best = min(own, key=lambda i: abs(places[i][0] - middle[0]) + abs(places[i][1] - middle[1]))
        gates[best] = 1

    # write the plan
    counters = collections.Counter()
    with open(args.output, "w") as out:
        out.write("# region\tindex\tx\ty\tflip-flop domains\tclock gate\tshape\n")
        for (region, place, site), flops, gate in zip(clusters, domains, gates):
            shape = "column" if widths[site] < COLUMN_WIDTH else "rows"
            out.write("%s\t%d\t%.2f\t%.2f\t%s\t%d\t%s\n" % (region, counters[region], place[0], place[1],
                                                          ",".join(sorted(flops)), gate, shape))
            counters[region] += 1
    nearest = reach(places, all_points).min(axis=0)
    print("spare plan: %d clusters, %d clk_core and %d hclk flip-flops, farthest cell %.0f um" % (
        len(clusters), sum("clk_core" in d for d in domains), sum("hclk" in d for d in domains), nearest.max()))


if __name__ == "__main__":
    main()

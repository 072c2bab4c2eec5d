#!/usr/bin/env python3
"""Mask layers of two GDS files"""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import CheckError, finish, need_files, say

CHECK = "compare_masks"
LAYER_TABLE = "sky130A/libs.tech/klayout/tech/sky130A.lyp"


def read_layer_names(path):
    """Name of each (layer, datatype) from the kit's layer properties, such as met4.drawing for 71/20"""
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer table {path}: {error}")
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").split(" - ")[0].strip()
        source = (entry.findtext("source") or "").split("@")[0].strip()
        try:
            layer, datatype = (int(value) for value in source.split("/"))
        except ValueError:
            continue
        if name:
            names.setdefault((layer, datatype), name)
    if not names:
        raise CheckError(f"no layer in {path}")
    return names


def read_gds(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    cell = layout.cell(top)
    if cell is None:
        raise CheckError(f"{path} has no cell {top}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, cell, layers


def flat_shapes(layout, cell, layers, key):
    """Polygons and texts of one layer, flattened from the top cell"""
    if key not in layers:
        return db.Region(), set()
    region = db.Region(cell.begin_shapes_rec(layers[key]))
    region.merged_semantics = False
    texts = {(text.string, text.x, text.y) for text in db.Texts(cell.begin_shapes_rec(layers[key])).each()}
    return region, texts


def xor_area(before, after, added, removed):
    """XOR area in dbu2, measured inside the changed shapes, outside of which both layers are alike"""
    if added.is_empty() and removed.is_empty():
        return 0
    window = (added + removed).merged()
    near_before = before.interacting(window)
    near_after = after.interacting(window)
    near_before.merged_semantics = True
    near_after.merged_semantics = True
    return ((near_before ^ near_after) & window).area()


def allowed(allow, name, key):
    return name.split(".")[0] in allow or name in allow or f"{key[0]}/{key[1]}" in allow


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer, flattened from the top cell.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow", nargs="*", default=[],
                        help="layers that may change: a name (met4), a name and purpose (met4.drawing) or layer/datatype")
    parser.add_argument("--report", required=True)
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), LAYER_TABLE),
                        help="the kit's KLayout layer properties, for the layer names")
    args = parser.parse_args()

    def body():
        need_files([args.before, args.after, args.layers])
        names = read_layer_names(args.layers)
        known = {name.split(".")[0] for name in names.values()} | set(names.values())
        unknown = [name for name in args.allow if name not in known and "/" not in name]
        if unknown:
            raise CheckError(f"--allow names layers that {args.layers} lacks: {' '.join(unknown)}")
        say(CHECK, f"{len(names)} layer names from {args.layers}")

        # read both files
        started = time.monotonic()
        before_layout, before_top, before_layers = read_gds(args.before, args.top)
        after_layout, after_top, after_layers = read_gds(args.after, args.top)
        if before_layout.dbu != after_layout.dbu:
            raise CheckError(f"database units differ: {before_layout.dbu} and {after_layout.dbu} um")
        unit = before_layout.dbu
        keys = sorted(set(before_layers) | set(after_layers))
        say(CHECK, f"read {args.before} and {args.after} in {time.monotonic() - started:.1f} s, "
            f"{len(keys)} layers, allowed to change: {' '.join(args.allow) or 'none'}")

        # compare each layer
        rows = []
        failures = []
        for key in keys:
            started = time.monotonic()
            name = names.get(key, "unnamed")
            before, before_texts = flat_shapes(before_layout, before_top, before_layers, key)
            after, after_texts = flat_shapes(after_layout, after_top, after_layers, key)
            added = after.not_in(before)
            removed = before.not_in(after)
            area = xor_area(before, after, added, removed) * unit * unit
            row = {
                "layer": name, "gds": f"{key[0]}/{key[1]}",
                "before": before.count(), "after": after.count(),
                "added": added.count(), "removed": removed.count(), "xor": area,
                "texts": f"{len(before_texts)}/{len(after_texts)}",
                "texts_changed": len(before_texts ^ after_texts),
            }
            changed = row["added"] or row["removed"] or area > 0 or row["texts_changed"]
            if not changed:
                row["verdict"] = "same"
            elif allowed(args.allow, name, key):
                row["verdict"] = "allowed"
            else:
                row["verdict"] = "CHANGED"
                failures.append(f"{name} ({row['gds']}) changed: {row['added']} shapes added, "
                                f"{row['removed']} removed, XOR {area:.3f} um2, {row['texts_changed']} texts")
            rows.append(row)
            say(CHECK, f"{name:<18} {row['gds']:>7}: {row['before']} and {row['after']} shapes, "
                f"{row['added']} added, {row['removed']} removed, XOR {area:.3f} um2, "
                f"texts {row['texts']} ({row['texts_changed']} changed), {row['verdict']}, "
                f"{time.monotonic() - started:.1f} s")

        # write the table
        header = f"{'layer':<18} {'gds':>7} {'before':>10} {'after':>10} {'added':>8} {'removed':>8} " \
                 f"{'xor_um2':>12} {'texts':>13} {'texts_changed':>13}  verdict"
        lines = [f"# {args.before} against {args.after}, top cell {args.top}, flattened",
                 f"# allowed to change: {' '.join(args.allow) or 'none'}", header]
        for row in rows:
            lines.append(f"{row['layer']:<18} {row['gds']:>7} {row['before']:>10} {row['after']:>10} "
                         f"{row['added']:>8} {row['removed']:>8} {row['xor']:>12.3f} {row['texts']:>13} "
                         f"{row['texts_changed']:>13}  {row['verdict']}")
        changed = [row for row in rows if row["verdict"] != "same"]
        lines.append(f"# {len(changed)} of {len(rows)} layers changed, {len(failures)} of them not allowed")
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
        say(CHECK, f"{len(changed)} of {len(rows)} layers changed, {len(failures)} of them not allowed, "
            f"table in {args.report}")
        return failures

    finish(CHECK, body)


if __name__ == "__main__":
    main()

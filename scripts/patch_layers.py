#!/usr/bin/env python3
"""Layers named by a patch table"""

import argparse
import csv
import sys

LAYERS = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="CSV with a column 'layers', layer names separated by spaces")
    args = parser.parse_args()

    # read the table
    try:
        with open(args.table, newline="") as handle:
            rows = list(csv.DictReader(row for row in handle if not row.startswith("#")))
    except OSError as error:
        sys.exit(f"patch_layers: {error}")
    if not rows:
        sys.exit(f"patch_layers: {args.table} has no rows")
    if "layers" not in rows[0]:
        sys.exit(f"patch_layers: {args.table} has no column 'layers'")

    # collect the layers, every name known
    named = set()
    for number, row in enumerate(rows, start=1):
        for layer in (row["layers"] or "").split():
            if layer not in LAYERS:
                sys.exit(f"patch_layers: {args.table} data row {number}: unknown layer '{layer}'")
            named.add(layer)
    layers = [layer for layer in LAYERS if layer in named]
    print(f"patch_layers: {len(rows)} rows, layers {' '.join(layers) or 'none'}", file=sys.stderr)
    print(" ".join(layers))


if __name__ == "__main__":
    main()

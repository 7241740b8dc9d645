#!/usr/bin/env python3
# Flat copy of a GDS

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Write a GDS with its top cell flattened.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the hierarchical layout
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None or len(layout.top_cells()) != 1:
        print(f"flatten: error: {args.gds} has no single top cell {args.top}", file=sys.stderr)
        sys.exit(1)
    before = top.bbox()
    print(f"flatten: read {args.gds}, {layout.cells()} cells", flush=True)

    # Flatten every level and drop the cells that no longer serve
    top.flatten(-1, True)
    if top.bbox() != before or top.child_instances() != 0:
        print("flatten: error: the flat cell differs from the hierarchy's extent", file=sys.stderr)
        sys.exit(1)
    count = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
    print(f"flatten: {count} shapes in {args.top}", flush=True)

    # Write under a temporary name, so that a failed run leaves no GDS
    partial = args.out[:-4] + ".partial.gds" if args.out.endswith(".gds") else args.out + ".partial"
    layout.write(partial)
    os.replace(partial, args.out)
    print(f"flatten: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Check of the blocks in a merged GDS

import argparse
import re
import sys

import klayout.db as db


def lef_blocks(path):
    """Sizes of the LEF's macros of class BLOCK, in microns."""
    text = open(path).read()
    blocks = {}
    for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
        if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            blocks[name] = (float(size.group(1)), float(size.group(2)))
    return blocks


def main():
    parser = argparse.ArgumentParser(description="Check that every block of the LEFs is drawn in the GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True, help="abstracts of the blocks")
    args = parser.parse_args()

    blocks = {}
    for path in args.lef:
        blocks.update(lef_blocks(path))
    if not blocks:
        print("gds_blocks: error: the LEFs hold no block", file=sys.stderr)
        sys.exit(1)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds_blocks: error: {args.gds} has no cell {args.top}", file=sys.stderr)
        sys.exit(1)

    # Each block must have its own layout, of its abstract's size, and be placed in the top
    faults = 0
    for name, (width, height) in sorted(blocks.items()):
        cell = layout.cell(name)
        placed = sum(1 for inst in top.each_inst() if inst.cell.name == name)
        box = cell.dbbox() if cell is not None else db.DBox()
        if box.empty() or cell.child_instances() == 0:
            print(f"gds_blocks: {name} has no layout in {args.gds}")
            faults += 1
        elif abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
            print(f"gds_blocks: {name} is {box.width()} x {box.height()} um, its abstract {width} x {height}")
            faults += 1
        elif placed == 0:
            print(f"gds_blocks: {name} is not placed in {args.top}")
            faults += 1
        else:
            print(f"gds_blocks: {name}, {box.width()} x {box.height()} um, placed {placed} times")
    if faults:
        print(f"gds_blocks: error: {faults} blocks are not drawn", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()

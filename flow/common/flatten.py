#!/usr/bin/env python3
# Flat copy of a layout

import argparse
import os
import sys
import time

import klayout.db as db

# Output forms by file name ending
FORMS = (".oas", ".gds.gz", ".gds")


def fail(text):
    print(f"flatten: error: {text}", file=sys.stderr)
    sys.exit(1)


def layer_figures(layout, cell):
    figures = {}
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        if shapes.size():
            figures[str(layout.get_info(layer))] = (shapes.size(), cell.bbox(layer))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Write a layout with its top cell flattened.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="flat layout, written as OASIS, gzip'ed GDS or GDS by its ending")
    parser.add_argument("--no-xor", action="store_true", help="leave out the XOR of every layer")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    form = next((ending for ending in FORMS if args.out.endswith(ending)), None)
    if form is None:
        fail(f"{args.out} ends in none of {', '.join(FORMS)}")

    # Read the hierarchical layout
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None or len(layout.top_cells()) != 1:
        fail(f"{args.gds} has no single top cell {args.top}")
    before = top.bbox()
    print(f"flatten: read {args.gds}, {layout.cells()} cells", flush=True)

    # Flatten every level and drop the cells that no longer serve
    start = time.time()
    top.flatten(-1, True)
    if top.bbox() != before or top.child_instances() != 0:
        fail("the flat cell differs from the hierarchy's extent")
    figures = layer_figures(layout, top)
    total = sum(count for count, box in figures.values())
    print(f"flatten: {total} shapes on {len(figures)} layers in {args.top}, {time.time() - start:.0f} s", flush=True)

    # Write under a temporary name, so that a failed run leaves no layout
    # The OASIS writer's default compression (level 2 with CBLOCKs) is kept, since level 10 gave a
    # larger file of this layout. Note that OASIS keeps a label's text and place but not its
    # orientation or size.
    options = db.SaveLayoutOptions()
    options.set_format_from_filename(args.out)
    partial = args.out[:-len(form)] + ".partial" + form
    start = time.time()
    layout.write(partial, options)
    print(f"flatten: wrote {options.format} in {time.time() - start:.0f} s, {os.path.getsize(partial)} bytes",
          flush=True)

    # Read the result back and compare each layer with the flat cell
    # The flat top holds many shapes that lie exactly on a copy of themselves, and the OASIS writer
    # drops some of the copies. An OASIS layer may therefore hold fewer shapes than the cell but
    # never more, and every layer must keep its extent.
    start = time.time()
    check = db.Layout()
    check.read(partial)
    problems = []
    names = [cell.name for cell in check.top_cells()]
    if names != [args.top] or check.cells() != 1:
        problems.append(f"holds the cells {names} where one cell {args.top} was written")
    else:
        read_back = layer_figures(check, check.top_cell())
        if sorted(read_back) != sorted(figures):
            problems.append(f"holds the layers {sorted(read_back)} where {sorted(figures)} were written")
        for layer, (count, box) in figures.items():
            if layer not in read_back:
                continue
            count_back, box_back = read_back[layer]
            if box_back != box:
                problems.append(f"layer {layer} spans {box_back} where {box} was written")
            if count_back > count or (form != ".oas" and count_back != count):
                problems.append(f"layer {layer} holds {count_back} shapes where {count} were written")
        if check.top_cell().bbox() != before:
            problems.append(f"spans {check.top_cell().bbox()} where {before} was written")

    # Compare the geometry
    # A lost shape inside a layer's extent shows in no count of an OASIS file, so every layer is
    # compared by an XOR. For the flat ddc_top it took 5.5 minutes on 4 threads and 7 GB.
    if not args.no_xor and not problems:
        indexes = {str(check.get_info(layer)): layer for layer in check.layer_indexes()}
        for layer in layout.layer_indexes():
            name = str(layout.get_info(layer))
            if name not in figures:
                continue
            written = db.Region(top.begin_shapes_rec(layer))
            written.threads = args.threads
            found = db.Region(check.top_cell().begin_shapes_rec(indexes[name]))
            found.threads = args.threads
            difference = (written ^ found).count()
            if difference:
                problems.append(f"layer {name} differs from the flat cell in {difference} polygons of the XOR")
        print(f"flatten: compared the geometry of {len(figures)} layers, {len(problems)} differ", flush=True)
    if problems:
        os.remove(partial)
        for problem in problems[:10]:
            print(f"flatten: {partial} {problem}", file=sys.stderr)
        fail(f"{args.out} does not read back as written, {len(problems)} differences")
    count_back = sum(count for count, box in read_back.values())
    print(f"flatten: read back {count_back} shapes on {len(read_back)} layers within {before}, "
          f"{time.time() - start:.0f} s", flush=True)
    os.replace(partial, args.out)
    print(f"flatten: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()

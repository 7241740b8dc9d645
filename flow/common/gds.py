#!/usr/bin/env python3
# Layout to GDS

import argparse
import os
import re
import sys

import klayout.db as db

# GDS layers of the kit's metals, with the purposes of pin shapes and pin labels
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, LABEL = 0, 2, 25


def say(text):
    print(f"gds: {text}", flush=True)


def fail(text):
    print(f"gds: error: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def def_ports(path):
    """Port names and their layers, from the DEF's PINS section."""
    ports = {}
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", line)
                if found:
                    name = found.group(1).replace("\\", "")
                    ports[name] = set()
                for layer in re.findall(r"\+\s+LAYER\s+(\S+)", line):
                    ports[name].add(layer)
    return ports


def def_masters(path):
    """Masters of the DEF's components."""
    masters = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if found:
                    masters.add(found.group(1))
    return masters


def gds_cells(paths):
    names = set()
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        names.update(cell.name for cell in layout.each_cell())
    return names


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the cells' GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="GDS of the cells and macros")
    parser.add_argument("--map", required=True, help="the kit's layer map for LEF and DEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Check that every master has a layout
    masters = def_masters(args.def_file)
    if not masters:
        fail(f"{args.def_file} places no components")
    drawn = gds_cells(args.gds)
    missing = sorted(masters - drawn)
    if missing:
        fail(f"{len(missing)} masters have no GDS, first {', '.join(missing[:5])}")
    say(f"{len(masters)} masters, each with its GDS")

    # Read the DEF with the cells' own layouts in place of their LEF views
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    config.produce_pins = True
    config.produce_labels = True
    layout = db.Layout()
    say(f"reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None or top.name != args.top:
        fail(f"top cell is {top.name if top else 'missing'}, not {args.top}")

    # Every placed master must carry devices, which its LEF view lacks
    active = layout.find_layer(1, 0)
    for name in sorted(masters):
        cell = layout.cell(name)
        if cell is None:
            fail(f"cell {name} is missing from the merged layout")
        if name.startswith("sg13g2_") and not name.startswith(("sg13g2_fill", "sg13g2_decap")):
            if active is None or cell.bbox_per_layer(active).empty():
                fail(f"cell {name} has no Activ shapes, so its GDS was not merged")

    # Draw every port's pin shape as metal too, and check its label
    ports = def_ports(args.def_file)
    faults = 0
    for name, layers in sorted(ports.items()):
        labelled = False
        for layer_name in layers:
            number = METALS.get(layer_name)
            if number is None:
                fail(f"port {name} is on {layer_name}, which has no GDS layer here")
            pin = layout.layer(number, PIN)
            drawing = layout.layer(number, DRAWING)
            label = layout.layer(number, LABEL)
            region = db.Region(top.shapes(pin))
            if region.is_empty():
                continue
            top.shapes(drawing).insert(region - db.Region(top.shapes(drawing)))
            texts = [shape.text.string for shape in top.shapes(label).each() if shape.is_text()]
            if name in texts:
                labelled = True
        if not labelled:
            say(f"port {name} has no pin label")
            faults += 1
    if faults:
        fail(f"{faults} of {len(ports)} ports have no label on datatype {LABEL}")
    say(f"{len(ports)} ports with pin shapes on datatypes {DRAWING} and {PIN} and labels on {LABEL}")

    # Check that the vias came along, which a LEF that was not found drops with only a warning
    vias = sum(1 for inst in top.each_inst() if "via" in inst.cell.name.lower())
    if vias == 0:
        fail("the layout holds no vias")

    # Write under a temporary name, so that a failed run leaves no GDS
    partial = re.sub(r"\.gds$", "", args.out) + ".partial.gds"
    layout.write(partial)
    os.replace(partial, args.out)
    say(f"wrote {args.out} with {top.child_instances()} instances, {vias} of them vias")


if __name__ == "__main__":
    main()

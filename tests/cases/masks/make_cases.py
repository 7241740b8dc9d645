#!/usr/bin/env python3
# Mask XOR cases

import os
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, METAL1_TEXT, NWELL, PSD = (1, 0), (5, 0), (6, 0), (8, 0), (8, 25), (31, 0), (14, 0)
METAL2, METAL3, VIA1, VIA2, SRAM, BOUNDARY, UNKNOWN = (10, 0), (30, 0), (19, 0), (29, 0), (25, 0), (189, 4), (250, 0)


def box(layout, cell, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.Box(left, bottom, right, top))


def write(path, change=None, top_name="ddc_top"):
    layout = db.Layout()
    layout.dbu = 0.001

    # Draw a tuner that stands for the hardened block
    tuner = layout.create_cell("ddc_tuner")
    box(layout, tuner, NWELL, 0, 2000, 4000, 4000)
    box(layout, tuner, ACTIV, 500, 500, 3500, 1500 if change != "activ" else 1600)
    box(layout, tuner, PSD, 400, 400, 3600, 1600)
    box(layout, tuner, GATPOLY, 1800, 200, 2000, 3800)
    box(layout, tuner, CONT, 700, 800, 860, 960)
    box(layout, tuner, METAL1, 600, 700, 3400, 1050)

    # Draw a memory macro with a few metals
    sram = layout.create_cell("RM_IHPSG13_1P_1024x32_c2_bm_bist")
    box(layout, sram, SRAM, 0, 0, 6000, 3000)
    box(layout, sram, ACTIV, 200, 200, 5800, 600)
    box(layout, sram, METAL1, 200, 1000, 5800, 1300)
    box(layout, sram, METAL2, 200, 1500, 5800, 1800)
    box(layout, sram, VIA1, 300, 1100, 490, 1290)

    # Place both under the top and route between them
    top = layout.create_cell(top_name)
    top.insert(db.CellInstArray(tuner.cell_index(), db.Trans(db.Vector(1000, 1000)),
                                db.Vector(5000, 0), db.Vector(0, 5000), 2, 2))
    top.insert(db.CellInstArray(sram.cell_index(), db.Trans(db.Trans.R90, db.Vector(20000, 1000))))
    box(layout, top, BOUNDARY, 0, 0, 24000, 12000)
    box(layout, top, METAL2, 1500, 1800, 12000, 2100 if change != "metal" else 2300)
    box(layout, top, VIA1, 1600, 1850, 1790, 2040)
    box(layout, top, VIA2, 11700, 1850, 11890, 2040)
    box(layout, top, METAL3, 11600, 1800, 12000, 9000)
    if change == "metal":
        box(layout, top, VIA1, 6600, 1850, 6790, 2040)
    if change == "gatpoly":
        box(layout, top, GATPOLY, 8000, 8000, 8130, 9000)
    if change == "unknown":
        box(layout, top, UNKNOWN, 100, 100, 200, 200)
    label = "clk" if change != "label" else "clk_i"
    top.shapes(layout.layer(*METAL1_TEXT)).insert(db.Text(label, db.Trans(db.Vector(1700, 1900))))

    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_cases.py OUT_FOLDER")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    # Write the pairs, the reference twice as separate files
    write(os.path.join(folder, "a.gds"))
    write(os.path.join(folder, "same.gds"))
    for change in ("metal", "activ", "gatpoly", "label", "unknown"):
        write(os.path.join(folder, f"{change}.gds"), change)
    write(os.path.join(folder, "notop.gds"), top_name="ddc_core")

    # Write a file that is no GDS
    with open(os.path.join(folder, "broken.gds"), "w") as handle:
        handle.write("not a stream file\n")

    # Write layer properties that name a layer beyond the script's table
    with open(os.path.join(folder, "new_layer.lyp"), "w") as handle:
        handle.write("<?xml version='1.0' encoding='UTF-8'?>\n<layer-properties>\n"
                     " <properties><name>Activ.drawing</name><source>1/0</source></properties>\n"
                     " <properties><name>NewLayer.drawing</name><source>250/0</source></properties>\n"
                     "</layer-properties>\n")
    print(f"make_cases: wrote the mask XOR cases to {folder}")


if __name__ == "__main__":
    main()

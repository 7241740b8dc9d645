#!/usr/bin/env python3
# Mask XOR of two releases

import argparse
import datetime
import hashlib
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layer classes, by the layer names of the kit's layer properties
# A metal-only spin keeps the wafers that were held before Metal1, so every layer that is not
# in the back end counts as base, markers included. A change to a marker means that a cell or
# an instance changed, which a metal-only ECO must not do.
BASE = (
    "Substrate", "Activ", "GatPoly", "PolyRes", "NWell", "nBuLay", "PWell", "pSD", "nSD",
    "SalBlock", "ThickGateOx", "Cont", "ThinFilmRes", "IND", "EdgeSeal", "Recog", "DigiBnd",
    "RES", "SRAM", "TRANS", "DigiSub", "HeatTrans", "HeatRes", "NoRCX", "BiWind", "BasPoly",
    "EmWind", "DeepCo", "EmPoly", "Varicap", "EmWind3", "EmWiHV3", "ColOpen", "ColWind",
    "EmWiHV", "DeepVia", "LBE", "BackMetal1", "BackPassiv", "IntBondVia", "IntBondMet",
    "DevBondVia", "DevBondMet", "DevTrench", "Redist", "FBE", "AntVia1", "AntMetal2",
    "AntMetal1", "FLM", "SNSRing", "Sensor", "SNSArms", "SNSCMOSVia", "SNSBotVia", "SNSTopVia",
    "NLDB", "PLDB", "RedBuLay", "NLDD", "PLDD", "NExt", "PExt", "INLDPWL", "nBuLayCut",
    "GraphBot", "GraphTop", "GraphCont", "SiWG", "SiGrating", "SiNGrating", "GraphPas",
    "GraphPad", "GraphMetal1", "GraphMet1L", "GraphGate", "SiNWG", "IC", "NoDRC", "RadHard",
    "MemCap", "SMOS", "EXTBlock", "NExtHV", "PExtHV", "MEMPAD", "HafniumOx", "MEMVia", "RFMEM",
    "FGEtch", "CtrGat", "FGImp", "AlCuStop", "Exchange0", "Exchange1", "Exchange2", "Exchange3",
    "Exchange4", "isoNWell",
)
# The MIM plate, its via and the pad openings are made above Metal5, so a metal spin can
# carry them and they are listed with the metals.
METAL = (
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "MIM",
    "Vmim", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "NoMetFiller", "Passiv", "dfpad",
    "Polimide",
)
OTHER = ("TEXT", "prBoundary")
CLASSES = {**{name: "base" for name in BASE}, **{name: "metal" for name in METAL},
           **{name: "other" for name in OTHER}}

# Purposes that never reach a mask, whatever their layer
OTHER_PURPOSES = ("text", "label", "pin", "boundary")

# Property key that carries a label's string during the label comparison
LABEL_KEY = 1


class Failure(Exception):
    pass


def say(text):
    print(f"mask_xor: {text}", flush=True)


def kit_layers(path):
    """(layer, datatype) to (name, purpose) from the kit's layer properties."""
    if not os.path.isfile(path):
        raise Failure(f"the kit's layer properties {path} are missing")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"cannot parse {path}: {error}")
    layers = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        if entry.find("properties") is not None and not source:
            continue
        found = re.match(r"^(\d+)/(\d+)(@\S*)?$", source)
        if not found or not name:
            raise Failure(f"{path}: entry '{name}' with source '{source}' has no layer/datatype")
        key = (int(found.group(1)), int(found.group(2)))
        layer, _, purpose = name.partition(".")
        if key in layers and layers[key] != (layer, purpose):
            raise Failure(f"{path}: {key[0]}/{key[1]} is named both {'.'.join(layers[key])} and {name}")
        layers[key] = (layer, purpose)
    if not layers:
        raise Failure(f"{path} names no layers")
    return layers


def layer_class(layer, purpose):
    if purpose in OTHER_PURPOSES:
        return "other"
    return CLASSES[layer]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_gds(label, path, top_name):
    if not os.path.isfile(path):
        raise Failure(f"GDS {label} {path} is missing")
    started = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read GDS {label} {path}: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        raise Failure(f"GDS {label} {path} has no cell {top_name} (top cells: {tops})")
    others = [cell.name for cell in layout.top_cells() if cell.name != top_name]
    if others:
        raise Failure(f"GDS {label} {path} holds top cells besides {top_name}: {', '.join(others)}")
    below = top.called_cells()
    say(f"read {label} {path} in {time.time() - started:.1f} s: {len(below)} cells under {top_name}, "
        f"{len(layout.layer_infos())} layers, dbu {layout.dbu:g} um")
    return layout, top


def compare_layer(key, layouts, tops, store, dbu):
    """Counts and XOR of one (layer, datatype) over the full hierarchy of both tops."""
    info = db.LayerInfo(*key)
    polygons = []
    labels = []
    for layout, top in zip(layouts, tops):
        index = layout.layer(info)
        polygons.append(db.Region(top.begin_shapes_rec(index), store))
        labels.append(db.Texts(top.begin_shapes_rec(index), store))
    result = {"polygons": [region.count() for region in polygons],
              "labels": [texts.count() for texts in labels]}

    difference = polygons[0] ^ polygons[1]
    result["xor_area"] = difference.area() * dbu * dbu
    result["xor_count"] = difference.count()

    # Compare labels as small boxes that carry their string, so that a renamed label shows too
    result["label_xor"] = 0
    if any(result["labels"]):
        boxes = [texts.polygons(1, LABEL_KEY) for texts in labels]
        same = db.Region.SamePropertiesConstraint
        result["label_xor"] = boxes[0].not_(boxes[1], same).count() + boxes[1].not_(boxes[0], same).count()
    result["equal"] = result["xor_count"] == 0 and result["label_xor"] == 0
    return result


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_report(path, args, files, rows, verdict, notes, seconds):
    header = ["Layer", "GDS", "Class", "Shapes A", "Shapes B", "XOR area (um2)", "XOR shapes",
              "Label XOR", "Result", "Time (s)"]
    title = f"Mask XOR of {args.top}"
    lines = [title, "=" * len(title), ""]
    lines.append(f"The run of {datetime.datetime.now().isoformat(timespec='seconds')} compared the full "
                 f"hierarchy under {args.top} of the two GDS files below, layer by layer, in deep mode "
                 f"with {args.threads} threads, in {seconds:.0f} s. Layer names and classes come from "
                 f"``{args.layers}``.")
    lines.append("")
    lines += rst_table(["File", "Path", "Bytes", "SHA-256"], files)
    lines.append("")
    lines.append("The XOR is taken on merged polygons, so a layer is equal when its mask is, even where "
                 "the shape counts differ. Labels are compared by string and position.")
    lines.append("")
    lines += rst_table(header, rows)
    lines.append("")
    for note in notes:
        lines.append(note)
        lines.append("")
    lines.append("Verdict")
    lines.append("-------")
    lines.append("")
    lines.append(verdict)
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(args):
    started = time.time()
    if args.report and os.path.exists(args.report):
        os.remove(args.report)

    if not args.layers:
        raise Failure("no kit layer properties given and PDK_ROOT is not set")
    names = kit_layers(args.layers)
    untabled = sorted({layer for layer, _ in names.values() if layer not in CLASSES})
    if untabled:
        raise Failure(f"the kit names layers that the class table lacks: {', '.join(untabled)}")
    say(f"read {len(names)} layer/datatype names from {args.layers}")

    layout_a, top_a = read_gds("A", args.old, args.top)
    layout_b, top_b = read_gds("B", args.new, args.top)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise Failure(f"the database units differ: {layout_a.dbu:g} um in A, {layout_b.dbu:g} um in B")

    # Check every layer of both files before the slow part
    present = {}
    for label, layout in (("A", layout_a), ("B", layout_b)):
        for info in layout.layer_infos():
            present.setdefault((info.layer, info.datatype), []).append(label)
    unknown = [f"{key[0]}/{key[1]} (in {' and '.join(files)})" for key, files in sorted(present.items())
               if key not in names]
    if unknown:
        raise Failure(f"layers that the kit's layer properties do not name: {', '.join(unknown)}")
    say(f"{len(present)} layers in A or B, all named by the kit")

    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    differing = {"base": [], "metal": [], "other": []}
    for key in sorted(present):
        layer, purpose = names[key]
        name = f"{layer}.{purpose}"
        kind = layer_class(layer, purpose)
        layer_started = time.time()
        result = compare_layer(key, (layout_a, layout_b), (top_a, top_b), store, layout_a.dbu)
        seconds = time.time() - layer_started
        shapes = [polygons + labels for polygons, labels in zip(result["polygons"], result["labels"])]
        state = "equal" if result["equal"] else "differs"
        if not result["equal"]:
            differing[kind].append((layer, name, key))
        rows.append([name, f"{key[0]}/{key[1]}", kind, shapes[0], shapes[1], f"{result['xor_area']:.4f}",
                     result["xor_count"], result["label_xor"], state, f"{seconds:.1f}"])
        say(f"{name} {key[0]}/{key[1]} {kind}: {shapes[0]} / {shapes[1]} shapes, "
            f"xor {result['xor_area']:.4f} um2 in {result['xor_count']} shapes, "
            f"{result['label_xor']} label differences, {state}, {seconds:.1f} s")

    notes = []
    masks = sorted({layer for layer, _, _ in differing["metal"]}, key=METAL.index)
    if differing["other"]:
        notes.append("Layers outside the masks that differ: "
                     + ", ".join(f"{name} ({key[0]}/{key[1]})" for _, name, key in differing["other"]) + ".")
    if differing["base"]:
        listed = ", ".join(f"{name} ({key[0]}/{key[1]})" for _, name, key in differing["base"])
        verdict = f"FAIL, base layers differ: {listed}"
    elif masks:
        verdict = f"PASS, every base layer is equal, masks to make: {' '.join(masks)}"
    elif differing["other"]:
        verdict = "PASS, every base and back-end layer is equal, no mask to make"
    else:
        verdict = "PASS, every layer is equal, no mask to make"
    if masks:
        notes.append("Back-end layers that differ: "
                     + ", ".join(f"{name} ({key[0]}/{key[1]})" for _, name, key in differing["metal"]) + ".")

    seconds = time.time() - started
    if args.report:
        files = [["A", args.old, os.path.getsize(args.old), sha256(args.old)],
                 ["B", args.new, os.path.getsize(args.new), sha256(args.new)]]
        write_report(args.report, args, files, rows, verdict, notes, seconds)
        say(f"wrote {args.report}")
    for note in notes:
        say(note)
    say(f"{verdict} ({len(rows)} layers in {seconds:.0f} s)")
    return 1 if differing["base"] else 0


def main():
    kit = os.environ.get("PDK_ROOT")
    default_layers = os.path.join(kit, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp") if kit else None
    parser = argparse.ArgumentParser(description="XOR the layers of two GDS files of one top cell.")
    parser.add_argument("--old", required=True, help="GDS A, the release in silicon")
    parser.add_argument("--new", required=True, help="GDS B, the metal-only spin")
    parser.add_argument("--top", default="ddc_top")
    parser.add_argument("--report", help="RST report to write")
    parser.add_argument("--layers", default=default_layers, help="the kit's KLayout layer properties")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    try:
        status = run(args)
    except Failure as error:
        say(f"FAIL, {error}")
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        say(f"FAIL, crashed: {type(error).__name__}: {error}")
        sys.exit(2)
    sys.exit(status)


if __name__ == "__main__":
    main()

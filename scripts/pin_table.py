#!/usr/bin/env python3
# Pin and place tables of the hardened blocks

import argparse
import hashlib
import re
import shlex
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

from lef_pins import LefError, statements

# Exit status: 0 equal, 1 different, 2 not comparable
EQUAL, DIFFERENT, BROKEN = 0, 1, 2

PIN_COLUMNS = ("record", "name", "direction", "use", "port", "layer", "shape", "coordinates")
PLACE_COLUMNS = ("record", "name", "master", "status", "orientation", "coordinates")


class InputError(Exception):
    pass


def say(text):
    print(f"pin_table: {text}", flush=True)


def number(word):
    try:
        return Decimal(word)
    except InvalidOperation as problem:
        raise InputError(f"'{word}' is not a number") from problem


def microns(word, units):
    value = number(word) / units
    return format(value.normalize(), "f")


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as problem:
        raise InputError(f"can't read {path}: {problem.strerror}") from problem


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# LEF abstract
# The coordinates stay the words of the LEF, so a table shows each shape as it was written.
def read_lef(path, wanted=None):
    text = read_text(path)
    macros = {}
    macro = pin = port = layer = None
    obstruction = False
    try:
        for words in statements(text):
            keyword = words[0]
            if macro is None:
                if keyword == "MACRO" and len(words) == 2:
                    macro = {"name": words[1], "size": None, "pins": {}}
                    macros[words[1]] = macro
                continue
            if obstruction:
                obstruction = words != ["END"]
                continue
            if port is not None:
                if words == ["END"]:
                    pin["ports"].append(port)
                    port = None
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword in ("RECT", "POLYGON"):
                    if layer is None:
                        raise InputError(f"pin {pin['name']}: {keyword} before any LAYER")
                    shape, values = keyword, words[1:]
                    if values[:1] == ["MASK"]:
                        shape, values = " ".join(words[:3]), words[3:]
                    port.append((layer, shape, tuple(values)))
                elif keyword == "VIA":
                    port.append((words[-1], "VIA", tuple(words[1:-1])))
                elif keyword != "CLASS":
                    raise InputError(f"pin {pin['name']}: {keyword} in a PORT is not read by this script")
                continue
            if pin is not None:
                if keyword == "END" and words[1:] == [pin["name"]]:
                    pin = None
                elif keyword == "PORT":
                    port, layer = [], None
                elif keyword in ("DIRECTION", "USE"):
                    pin[keyword.lower()] = " ".join(words[1:])
                continue
            if keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise InputError(f"SIZE statement '{' '.join(words)}'")
                macro["size"] = (words[1], words[3])
            elif keyword == "PIN" and len(words) == 2:
                if words[1] in macro["pins"]:
                    raise InputError(f"pin {words[1]} is defined twice")
                pin = {"name": words[1], "direction": "-", "use": "-", "ports": []}
                macro["pins"][words[1]] = pin
            elif keyword == "OBS":
                obstruction = True
            elif keyword == "END" and words[1:] == [macro["name"]]:
                macro = None
    except LefError as problem:
        raise InputError(str(problem)) from problem
    if macro is not None:
        raise InputError(f"{path} ends inside macro {macro['name']}")

    # Pick the macro
    if wanted:
        if wanted not in macros:
            raise InputError(f"{path} holds no macro {wanted}")
        macro = macros[wanted]
    elif len(macros) == 1:
        macro = next(iter(macros.values()))
    elif not macros:
        raise InputError(f"{path} holds no MACRO")
    else:
        raise InputError(f"{path} holds {len(macros)} macros, name one with --macro")
    if macro["size"] is None:
        raise InputError(f"macro {macro['name']} in {path} has no SIZE")
    if not macro["pins"]:
        raise InputError(f"macro {macro['name']} in {path} has no PIN")
    return macro


def shape_key(item):
    layer, shape, values = item
    return (layer, shape, tuple(number(value) for value in values))


def pin_rows(macro):
    yield ("macro", macro["name"], "-", "-", "-", "-", "SIZE", " ".join(macro["size"]))
    for name in sorted(macro["pins"], key=natural):
        pin = macro["pins"][name]
        fields = ("pin", name, pin["direction"], pin["use"])
        ports = [sorted(port, key=shape_key) for port in pin["ports"]]
        ports.sort(key=lambda port: [shape_key(item) for item in port])
        if not ports:
            yield fields + ("-", "-", "-", "-")
        for index, port in enumerate(ports, 1):
            if not port:
                yield fields + (str(index), "-", "-", "-")
            for layer, shape, values in port:
                yield fields + (str(index), layer, shape, " ".join(values))


# DEF of the top
# Only the header and the COMPONENTS section are read, and the reading stops at its end.
def def_statements(path):
    pending = []
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].replace(";", " ; ").split()

                # Close a section, whose END line has no semicolon
                if not pending and words[:1] == ["END"] and ";" not in words:
                    yield words
                    continue

                for word in words:
                    if word != ";":
                        pending.append(word)
                    elif pending:
                        yield pending
                        pending = []
    except OSError as problem:
        raise InputError(f"can't read {path}: {problem.strerror}") from problem


def read_def(path, masters):
    design = units = die = None
    places = {}
    inside = False
    for words in def_statements(path):
        keyword = words[0]
        if not inside:
            if keyword == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = number(words[3])
            elif keyword == "DIEAREA":
                die = [word for word in words[1:] if word not in ("(", ")")]
            elif keyword == "COMPONENTS":
                inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        if keyword == "-" and len(words) >= 3 and words[2] in masters:
            place = {"master": words[2], "status": "-", "orientation": "-", "origin": ()}
            for option in " ".join(words[3:]).split("+")[1:]:
                option = option.split()
                if option[:1] in (["FIXED"], ["PLACED"], ["COVER"]) and len(option) >= 6:
                    place.update(status=option[0], origin=(option[2], option[3]), orientation=option[5])
                elif option[:1] == ["UNPLACED"]:
                    place["status"] = "UNPLACED"
            places[words[1]] = place
    if design is None or units is None or die is None:
        raise InputError(f"{path} has no DESIGN, UNITS DISTANCE MICRONS or DIEAREA before its COMPONENTS")
    if not inside:
        raise InputError(f"{path} has no COMPONENTS section")
    if not places:
        raise InputError(f"{path} holds no instance of {', '.join(masters)}")
    return {"design": design, "units": units, "die": die, "places": places}


def place_rows(layout):
    units = layout["units"]
    yield ("die", layout["design"], "-", "-", "-", " ".join(microns(word, units) for word in layout["die"]))
    for name in sorted(layout["places"], key=natural):
        place = layout["places"][name]
        origin = " ".join(microns(word, units) for word in place["origin"]) or "-"
        yield ("instance", name, place["master"], place["status"], place["orientation"], origin)


# Tables
def write_table(path, title, columns, rows):
    lines = [f"# {title}", "\t".join(columns)] + ["\t".join(row) for row in rows]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def title_line(command, source, inputs):
    sums = ", ".join(f"{path} sha256 {digest(path)}" for path in inputs)
    return f"Generated by {command} from {source} ({sums}). Do not edit."


def read_table(path):
    lines = [line for line in read_text(path).splitlines() if line and not line.startswith("#")]
    if not lines:
        raise InputError(f"{path} is empty")
    columns = tuple(lines[0].split("\t"))
    if columns not in (PIN_COLUMNS, PLACE_COLUMNS):
        raise InputError(f"{path} has the unknown column row '{lines[0]}'")
    rows = []
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise InputError(f"{path}: row {index} has {len(fields)} fields, not {len(columns)}")
        rows.append(dict(zip(columns, fields)))
    return columns, rows


def coordinates(text):
    return tuple(number(word) for word in text.split()) if text != "-" else ()


def pin_model(path, rows):
    macros = [row for row in rows if row["record"] == "macro"]
    if len(macros) != 1:
        raise InputError(f"{path} has {len(macros)} macro rows, not 1")
    model = {"name": macros[0]["name"], "size": macros[0]["coordinates"], "pins": {}}
    for row in rows:
        if row["record"] != "pin":
            continue
        pin = model["pins"].setdefault(row["name"], {"direction": row["direction"], "use": row["use"], "ports": {}})
        if (pin["direction"], pin["use"]) != (row["direction"], row["use"]):
            raise InputError(f"{path}: pin {row['name']} has rows of more than one DIRECTION or USE")
        shapes = pin["ports"].setdefault(row["port"], [])
        if row["layer"] != "-":
            shapes.append((row["layer"], row["shape"], row["coordinates"]))
    return model


def place_model(path, rows):
    dies = [row for row in rows if row["record"] == "die"]
    if len(dies) != 1:
        raise InputError(f"{path} has {len(dies)} die rows, not 1")
    return {"design": dies[0]["name"], "die": dies[0]["coordinates"],
            "places": {row["name"]: row for row in rows if row["record"] == "instance"}}


def same(first, second):
    return coordinates(first) == coordinates(second)


def rect_key(item):
    layer, shape, text = item
    values = coordinates(text)
    if shape.startswith("RECT") and len(values) == 4:
        x0, y0, x1, y1 = values
        values = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    return (layer, shape, values)


def compare_pins(reference, current):
    differences = []
    name = reference["name"]
    if current["name"] != name:
        differences.append(f"macro {name} became {current['name']}")
    if not same(reference["size"], current["size"]):
        differences.append(f"macro {name}: SIZE {reference['size']} became {current['size']}")
    for pin in sorted(set(reference["pins"]) - set(current["pins"]), key=natural):
        differences.append(f"macro {name}: pin {pin} is missing")
    for pin in sorted(set(current["pins"]) - set(reference["pins"]), key=natural):
        differences.append(f"macro {name}: pin {pin} is new")
    for pin in sorted(set(reference["pins"]) & set(current["pins"]), key=natural):
        before, after = reference["pins"][pin], current["pins"][pin]
        found = []
        for field in ("direction", "use"):
            if before[field] != after[field]:
                found.append(f"{field.upper()} {before[field]} became {after[field]}")
        texts = {}
        counts = []
        for side in (before, after):
            shapes = Counter()
            for port in side["ports"].values():
                for item in port:
                    key = rect_key(item)
                    shapes[key] += 1
                    texts.setdefault(key, " ".join(item))
            counts.append(shapes)
        for key in sorted(counts[0] - counts[1]):
            found.append(f"shape {texts[key]} is gone")
        for key in sorted(counts[1] - counts[0]):
            found.append(f"shape {texts[key]} is new")
        groups = [sorted(sorted(rect_key(item) for item in port) for port in side["ports"].values())
                  for side in (before, after)]
        if not found and groups[0] != groups[1]:
            found.append(f"the same shapes are grouped into other ports "
                         f"({len(before['ports'])} ports became {len(after['ports'])})")
        differences += [f"macro {name}: pin {pin}: {text}" for text in found]
    return differences


def compare_places(reference, current):
    differences = []
    design = reference["design"]
    if current["design"] != design:
        differences.append(f"design {design} became {current['design']}")
    if not same(reference["die"], current["die"]):
        differences.append(f"design {design}: DIEAREA {reference['die']} became {current['die']}")
    for name in sorted(set(reference["places"]) - set(current["places"]), key=natural):
        differences.append(f"instance {name} is missing")
    for name in sorted(set(current["places"]) - set(reference["places"]), key=natural):
        differences.append(f"instance {name} is new")
    for name in sorted(set(reference["places"]) & set(current["places"]), key=natural):
        before, after = reference["places"][name], current["places"][name]
        for field in ("master", "status", "orientation"):
            if before[field] != after[field]:
                differences.append(f"instance {name}: {field} {before[field]} became {after[field]}")
        if not same(before["coordinates"], after["coordinates"]):
            differences.append(f"instance {name}: origin {before['coordinates']} became {after['coordinates']}")
    return differences


def compare_tables(reference_path, current_path):
    """Differences of two tables of one kind, and a summary of the reference."""
    reference_columns, reference_rows = read_table(reference_path)
    current_columns, current_rows = read_table(current_path)
    if reference_columns != current_columns:
        raise InputError(f"{current_path} is not of the kind of {reference_path}")
    if reference_columns == PIN_COLUMNS:
        reference = pin_model(reference_path, reference_rows)
        current = pin_model(current_path, current_rows)
        shapes = sum(len(port) for pin in reference["pins"].values() for port in pin["ports"].values())
        summary = {"macros": 1, "pins": len(reference["pins"]), "shapes": shapes}
        return compare_pins(reference, current), summary
    reference = place_model(reference_path, reference_rows)
    current = place_model(current_path, current_rows)
    return compare_places(reference, current), {"places": len(reference["places"])}


# Commands
def make_lef_table(args, lef, out):
    macro = read_lef(lef, args.macro)
    path = Path(out) / f"{macro['name']}.pins.tsv" if Path(out).is_dir() else Path(out)
    rows = list(pin_rows(macro))
    write_table(path, title_line(args.command, args.source, [lef]), PIN_COLUMNS, rows)
    shapes = sum(1 for row in rows if row[0] == "pin" and row[5] != "-")
    say(f"  wrote {path}: macro {macro['name']} SIZE {' BY '.join(macro['size'])}, "
        f"{len(macro['pins'])} pins, {shapes} port shapes")
    return path


def make_def_table(args, definition, out):
    layout = read_def(definition, set(args.master))
    path = Path(out) / f"{layout['design']}.places.tsv" if Path(out).is_dir() else Path(out)
    rows = list(place_rows(layout))
    write_table(path, title_line(args.command, args.source, [definition]), PLACE_COLUMNS, rows)
    say(f"  wrote {path}: DIEAREA {rows[0][5]}, {len(rows) - 1} instances of {', '.join(args.master)}")
    return path


def command_lef(args):
    say(f"reading {args.lef}")
    make_lef_table(args, args.lef, args.out)
    return EQUAL


def command_def(args):
    say(f"reading {args.definition}")
    make_def_table(args, args.definition, args.out)
    return EQUAL


def command_compare(args):
    say(f"comparing {args.current} with {args.reference}")
    differences, summary = compare_tables(args.reference, args.current)
    for text in differences:
        say(f"  {text}")
    if differences:
        say(f"FAIL, {plural(len(differences), 'difference')}")
        return DIFFERENT
    nouns = {"macros": "macro", "pins": "pin", "shapes": "port shape", "places": "instance place"}
    say("PASS, " + ", ".join(plural(count, nouns[kind]) for kind, count in summary.items()))
    return EQUAL


def command_check(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("*.tsv"):
        stale.unlink()
    broken = 0

    # Write the tables of the current inputs
    for kind, paths, make in (("LEF", args.lef, make_lef_table), ("DEF", args.definition, make_def_table)):
        for path in paths:
            say(f"reading {kind} {path}")
            try:
                make(args, path, out)
            except InputError as problem:
                say(f"  not readable: {problem}")
                broken += 1

    # Pair them with the reference tables by name
    references = sorted(Path(args.reference).glob("*.tsv"))
    if not references:
        say(f"no tables in {args.reference}")
        broken += 1
    current = sorted(path.name for path in out.glob("*.tsv"))
    for name in sorted(set(current) - {path.name for path in references}):
        say(f"{out / name} has no reference table in {args.reference}")
        broken += 1

    # Compare each pair
    differences = []
    totals = Counter()
    for reference in references:
        table = out / reference.name
        if not table.is_file():
            say(f"no current table to compare with {reference}")
            broken += 1
            continue
        say(f"comparing {table} with {reference}")
        try:
            found, summary = compare_tables(reference, table)
        except InputError as problem:
            say(f"  not comparable: {problem}")
            broken += 1
            continue
        for text in found:
            say(f"  {text}")
        differences += found
        totals.update(summary)

    if broken:
        say(f"FAIL, {plural(broken, 'missing or unreadable file')}, {plural(len(differences), 'difference')}")
        return BROKEN
    if differences:
        say(f"FAIL, {plural(len(differences), 'difference')} from the tables in {args.reference}")
        return DIFFERENT
    say(f"PASS, {totals['macros']} macros with {totals['pins']} pins and {totals['shapes']} port shapes, "
        f"{totals['places']} instance places and the die area equal the tables in {args.reference}")
    return EQUAL


def command_place(args):
    columns, rows = read_table(args.table)
    if columns != PIN_COLUMNS:
        raise InputError(f"{args.table} is not a pin table")
    macro = [row for row in rows if row["record"] == "macro"]
    shapes = {}
    for row in rows:
        if row["record"] != "pin" or row["use"] in ("POWER", "GROUND"):
            continue
        shapes.setdefault(row["name"], []).append(row)
    if len(macro) != 1 or not shapes:
        raise InputError(f"{args.table} holds no macro or no signal pins")
    lines = [f"# Generated by {args.command} from {args.table}. Do not edit.",
             f"# Signal pins of {macro[0]['name']} at their places in the table"]
    for name in sorted(shapes, key=natural):
        if len(shapes[name]) != 1 or shapes[name][0]["shape"] != "RECT":
            raise InputError(f"{args.table}: pin {name} has {len(shapes[name])} shapes, not one rectangle")
        row = shapes[name][0]
        x0, y0, x1, y1 = coordinates(row["coordinates"])
        lines.append(f"place_pin -pin_name {{{name}}} -layer {row['layer']} "
                     f"-location {{{(x0 + x1) / 2:.4f} {(y0 + y1) / 2:.4f}}} -pin_size {{{x1 - x0:.4f} {y1 - y0:.4f}}}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    say(f"wrote {args.out}: {plural(len(shapes), 'signal pin')} of {macro[0]['name']}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write and compare pin tables of LEF macros and place "
                                                 "tables of DEF instances.")
    commands = parser.add_subparsers(dest="action", required=True)

    # Options of every command that writes a table
    writing = argparse.ArgumentParser(add_help=False)
    writing.add_argument("--command", help="command named in the title line of a written table")
    writing.add_argument("--source", default="the current build", help="source named in the title line")
    writing.add_argument("--macro", help="macro to read when a LEF holds several")
    writing.add_argument("--master", action="append",
                         help="master whose instances the place table lists, repeated (default ddc_tuner)")

    lef = commands.add_parser("lef", parents=[writing], help="write the pin table of a LEF macro")
    lef.add_argument("lef")
    lef.add_argument("--out", required=True, help="table file, or a folder for MACRO.pins.tsv")

    definition = commands.add_parser("def", parents=[writing], help="write the place table of a DEF")
    definition.add_argument("definition", metavar="def")
    definition.add_argument("--out", required=True, help="table file, or a folder for DESIGN.places.tsv")

    compare = commands.add_parser("compare", help="compare two tables")
    compare.add_argument("reference")
    compare.add_argument("current")

    check = commands.add_parser("check", parents=[writing],
                                help="write the tables of the inputs and compare them with the reference "
                                     "tables of the same names")
    check.add_argument("--reference", required=True, help="folder of the reference tables")
    check.add_argument("--out", required=True, help="folder for the current tables")
    check.add_argument("--lef", action="append", default=[], help="LEF of one macro, repeated")
    check.add_argument("--def", dest="definition", action="append", default=[], help="DEF of the top")

    place = commands.add_parser("place", parents=[writing],
                                help="write place_pin commands for the signal pins of a pin table")
    place.add_argument("table")
    place.add_argument("--out", required=True, help="Tcl file")

    args = parser.parse_args()
    if args.action != "compare":
        args.master = args.master or ["ddc_tuner"]
        args.command = args.command or "scripts/pin_table.py " + shlex.join(sys.argv[1:])
    actions = {"lef": command_lef, "def": command_def, "compare": command_compare, "check": command_check,
               "place": command_place}
    try:
        return actions[args.action](args)
    except InputError as problem:
        say(f"FAIL, not readable: {problem}")
        return BROKEN


if __name__ == "__main__":
    sys.exit(main())

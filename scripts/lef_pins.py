#!/usr/bin/env python3
# Pins of two LEF abstracts

import argparse
import hashlib
import sys
from collections import Counter
from pathlib import Path

# Exit status: 0 equal, 1 different, 2 not comparable
EQUAL, DIFFERENT, BROKEN = 0, 1, 2


class LefError(Exception):
    pass


def number(word):
    try:
        return round(float(word), 4)
    except ValueError as problem:
        raise LefError(f"'{word}' is not a number") from problem


# Lines of these words open or close a block and take no semicolon
BLOCK_WORDS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "SITE", "LAYER", "VIA", "VIARULE",
               "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "BEGINEXT"}


def statements(text):
    """Yield every statement and block line as a list of words."""
    pending = []
    for line in text.splitlines():
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if not pending and ";" not in words and words[0] in BLOCK_WORDS:
            yield words
            continue
        for word in words:
            if word != ";":
                pending.append(word)
            elif pending:
                yield pending
                pending = []
    if pending:
        raise LefError(f"the last statement, '{' '.join(pending[:4])}', has no semicolon")


def shape(layer, words):
    """Layer and geometry of one RECT or POLYGON statement."""
    if layer is None:
        raise LefError(f"{words[0]} before any LAYER")
    kind = words[0]
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    points = tuple(number(value) for value in values)
    if kind == "RECT":
        if len(points) != 4:
            raise LefError(f"RECT with {len(points)} numbers")
        x0, y0, x1, y1 = points
        points = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    elif len(points) < 6 or len(points) % 2:
        raise LefError(f"POLYGON with {len(points)} numbers")
    return (layer, kind, points)


def read_lef(path):
    """Macros of a LEF file, each with its SIZE and pins."""
    try:
        text = Path(path).read_text()
    except OSError as problem:
        raise LefError(f"can't read {path}: {problem.strerror}") from problem
    macros = {}
    macro = pin = None
    port = None
    layer = None
    for words in statements(text):
        keyword = words[0]
        if keyword == "MACRO" and len(words) == 2:
            macro = {"size": None, "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif pin is None and keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"SIZE statement '{' '.join(words)}'")
            macro["size"] = (number(words[1]), number(words[3]))
        elif pin is None and keyword == "PIN" and len(words) == 2:
            if words[1] in macro["pins"]:
                raise LefError(f"pin {words[1]} is defined twice")
            pin = {"direction": None, "use": None, "ports": [], "antenna": []}
            macro["pins"][words[1]] = pin
            pin_name = words[1]
        elif pin is not None and keyword == "END" and len(words) == 2 and words[1] == pin_name:
            pin = None
        elif pin is not None and keyword == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif pin is not None and keyword == "USE":
            pin["use"] = " ".join(words[1:])
        elif pin is not None and port is None and keyword.startswith("ANTENNA"):
            pin["antenna"].append(" ".join(words))
        elif pin is not None and keyword == "PORT":
            port = []
            layer = None
        elif port is not None and keyword == "LAYER":
            layer = words[1]
        elif port is not None and keyword in ("RECT", "POLYGON"):
            port.append(shape(layer, words))
        elif port is not None and keyword == "VIA":
            port.append(("VIA " + words[-1], "VIA", tuple(number(value) for value in words[1:3])))
        elif port is not None and keyword == "END" and len(words) == 1:
            pin["ports"].append(tuple(sorted(port)))
            port = None
        elif keyword == "END" and len(words) == 2 and macro is not None and words[1] in macros:
            macro = None
    if not macros:
        raise LefError(f"{path} holds no MACRO")
    for name, body in macros.items():
        if body["size"] is None:
            raise LefError(f"macro {name} in {path} has no SIZE")
        if not body["pins"]:
            raise LefError(f"macro {name} in {path} has no PIN")
    return macros


def describe(item):
    layer, kind, points = item
    return f"{layer} {kind} " + " ".join(f"{value:g}" for value in points)


def compare_pin(name, old, new):
    differences = []
    for field in ("direction", "use"):
        if old[field] != new[field]:
            differences.append(f"pin {name}: {field.upper()} {old[field]} became {new[field]}")
    old_shapes = Counter(item for port in old["ports"] for item in port)
    new_shapes = Counter(item for port in new["ports"] for item in port)
    for item in sorted(old_shapes - new_shapes):
        differences.append(f"pin {name}: shape {describe(item)} is gone")
    for item in sorted(new_shapes - old_shapes):
        differences.append(f"pin {name}: shape {describe(item)} is new")
    if not differences and sorted(old["ports"]) != sorted(new["ports"]):
        differences.append(f"pin {name}: the same shapes are grouped into other ports "
                           f"({len(old['ports'])} ports became {len(new['ports'])})")
    return differences


def compare(old, new):
    differences = []
    for name in sorted(set(old) - set(new)):
        differences.append(f"macro {name} is missing from the second file")
    for name in sorted(set(new) - set(old)):
        differences.append(f"macro {name} is new in the second file")
    for macro in sorted(set(old) & set(new)):
        before, after = old[macro], new[macro]
        if before["size"] != after["size"]:
            differences.append("macro {}: SIZE {:g} BY {:g} became {:g} BY {:g}".format(
                macro, *before["size"], *after["size"]))
        for name in sorted(set(before["pins"]) - set(after["pins"])):
            differences.append(f"macro {macro}: pin {name} is missing")
        for name in sorted(set(after["pins"]) - set(before["pins"])):
            differences.append(f"macro {macro}: pin {name} is new")
        for name in sorted(set(before["pins"]) & set(after["pins"])):
            differences += [f"macro {macro}: {text}"
                            for text in compare_pin(name, before["pins"][name], after["pins"][name])]
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare the SIZE and the PIN sections of two LEF files.")
    parser.add_argument("old", help="reference LEF")
    parser.add_argument("new", help="LEF that must keep the reference's pins")
    parser.add_argument("--report", help="also write the output to this file")
    args = parser.parse_args()

    lines = []

    def say(text):
        print(f"lef_pins: {text}", flush=True)
        lines.append(text)

    def finish(status):
        if args.report:
            Path(args.report).parent.mkdir(parents=True, exist_ok=True)
            Path(args.report).write_text("\n".join(lines) + "\n")
        return status

    # Read both abstracts
    say(f"SIZE and PIN sections of {args.new} against {args.old}")
    files = {}
    for role, path in (("old", args.old), ("new", args.new)):
        digest = hashlib.sha256(Path(path).read_bytes()).hexdigest() if Path(path).is_file() else "none"
        say(f"reading {path}, sha256 {digest}")
        try:
            files[role] = read_lef(path)
        except LefError as problem:
            say(f"FAIL, not comparable: {problem}")
            return finish(BROKEN)
        for macro, body in files[role].items():
            shapes = sum(len(port) for pin in body["pins"].values() for port in pin["ports"])
            say("  macro {} SIZE {:g} BY {:g}, {} pins, {} port shapes".format(
                macro, *body["size"], len(body["pins"]), shapes))

    # Compare size and pins
    differences = compare(files["old"], files["new"])
    if differences:
        for text in differences:
            say(f"  {text}")
        say(f"FAIL, {len(differences)} {'difference' if len(differences) == 1 else 'differences'} in SIZE or pins")
        return finish(DIFFERENT)
    pins = sum(len(body["pins"]) for body in files["old"].values())
    say(f"PASS, SIZE and all {pins} pins (name, DIRECTION, USE, every port shape) are the same")

    # Note the antenna figures, which may change with the nets behind the pins
    changed = [name for macro, body in files["old"].items() for name, pin in sorted(body["pins"].items())
               if sorted(pin["antenna"]) != sorted(files["new"][macro]["pins"][name]["antenna"])]
    if changed:
        say(f"note: antenna figures differ at {len(changed)} of {pins} pins and are not compared, "
            f"first at {changed[0]}")
    return finish(EQUAL)


if __name__ == "__main__":
    sys.exit(main())

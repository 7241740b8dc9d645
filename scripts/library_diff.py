#!/usr/bin/env python3
# Liberty revisions compared cell by cell

import argparse
import bisect
import itertools
import json
import re
import sys
from pathlib import Path

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
RANGES = ("rise_capacitance_range", "fall_capacitance_range")
# Relative differences are taken only where the first value is at least 1 ps, because constraint
# tables cross zero and would give unbounded ratios there.
RELATIVE_FLOOR_NS = 0.001
TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, names, line):
        self.kind, self.names, self.line = kind, names, line
        self.simple, self.complex, self.groups = {}, {}, []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# Parse
def tokens_of(text, path):
    text = text.replace("\\\n", " ").replace("\\\r\n", " ")
    breaks = [match.start() for match in re.finditer("\n", text)]
    found, position = [], 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = bisect.bisect(breaks, position) + 1
            raise LibertyError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        word = match.group()
        if not word.isspace() and not word.startswith("/*"):
            found.append((word, bisect.bisect(breaks, position) + 1))
        position = match.end()
    return found


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == word[-1] == '"' else word


def parse(path):
    path = Path(path)
    if not path.is_file():
        raise LibertyError(f"{path}: no such file")
    tokens = tokens_of(path.read_text(errors="replace"), path)
    index = 0

    def peek(offset=0):
        return tokens[index + offset] if index + offset < len(tokens) else ("", tokens[-1][1] if tokens else 0)

    def take(expected=None):
        nonlocal index
        word, line = peek()
        if not word:
            raise LibertyError(f"{path}:{line}: file ends inside a statement")
        if expected and word != expected:
            raise LibertyError(f"{path}:{line}: expected '{expected}', found '{word}'")
        index += 1
        return word, line

    def arguments():
        values = []
        take("(")
        while peek()[0] != ")":
            word, line = take()
            if word in "{};:(":
                raise LibertyError(f"{path}:{line}: unexpected '{word}' in a list of values")
            values.append(unquote(word))
            if peek()[0] == ",":
                take(",")
        take(")")
        return values

    def body(group):
        while True:
            word, line = peek()
            if word == "}":
                take("}")
                return
            if not word:
                raise LibertyError(f"{path}:{line}: group {group.kind} from line {group.line} is never closed")
            if word in "(){}:;,":
                raise LibertyError(f"{path}:{line}: unexpected '{word}'")
            take()
            following = peek()[0]
            if following == ":":
                take(":")
                value = [take()[0]]
                while peek()[0] not in (";", "}", ""):
                    if peek(1)[0] in (":", "("):
                        break
                    value.append(take()[0])
                if peek()[0] == ";":
                    take(";")
                group.simple[word] = unquote(" ".join(value))
            elif following == "(":
                values = arguments()
                if peek()[0] == "{":
                    take("{")
                    child = Group(word, values, line)
                    body(child)
                    group.groups.append(child)
                else:
                    if peek()[0] == ";":
                        take(";")
                    group.complex.setdefault(word, []).append(values)
            else:
                raise LibertyError(f"{path}:{line}: '{word}' is followed by '{following}', not ':' or '('")

    word, line = take()
    if word != "library":
        raise LibertyError(f"{path}:{line}: the file does not begin with a library group")
    library = Group("library", arguments(), line)
    take("{")
    body(library)
    if index != len(tokens):
        raise LibertyError(f"{path}:{tokens[index][1]}: text after the end of the library group")
    return library


# Boolean functions
def evaluate(expression, levels):
    words = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def next_word():
        return words[position] if position < len(words) else ""

    def advance():
        nonlocal position
        position += 1
        return words[position - 1]

    def primary():
        word = advance()
        if word == "!":
            value = not primary()
        elif word == "(":
            value = disjunction()
            advance()
        elif word in "01":
            value = word == "1"
        else:
            value = levels[word]
        while next_word() == "'":
            advance()
            value = not value
        return value

    def exclusive():
        value = primary()
        while next_word() == "^":
            advance()
            value = value != primary()
        return value

    # Juxtaposed terms are an AND, as in Liberty
    def conjunction():
        value = exclusive()
        while next_word() not in ("+", "|", ")", ""):
            if next_word() in ("*", "&"):
                advance()
            value = exclusive() and value
        return value

    def disjunction():
        value = conjunction()
        while next_word() in ("+", "|"):
            advance()
            value = conjunction() or value
        return value

    return disjunction()


def same_function(first, second):
    if first == second:
        return True
    names = sorted(set(re.findall(r"[A-Za-z_][\w\[\]\.]*", first)) | set(re.findall(r"[A-Za-z_][\w\[\]\.]*", second)))
    if len(names) > 12:
        return False
    try:
        return all(evaluate(first, dict(zip(names, values))) == evaluate(second, dict(zip(names, values)))
                   for values in itertools.product((False, True), repeat=len(names)))
    except (IndexError, KeyError):
        return False


# Cells, pins and arcs
def numbers(rows):
    return [[float(word) for word in row.replace(",", " ").split()] for row in rows]


def templates_of(library):
    found = {}
    for group in library.groups:
        if group.kind.endswith("_template") and group.names:
            found[group.names[0]] = {key: numbers(values[0]) for key, values in group.complex.items()
                                     if key.startswith("index_")}
    return found


def table_of(group, templates, path):
    indices = dict(templates.get(group.names[0], {})) if group.names else {}
    for key, values in group.complex.items():
        if key.startswith("index_"):
            indices[key] = numbers(values[0])
    if "values" not in group.complex:
        raise LibertyError(f"{path}:{group.line}: table {group.kind} has no values")
    try:
        values = numbers(group.complex["values"][0])
    except ValueError as error:
        raise LibertyError(f"{path}:{group.line}: table {group.kind}: {error}") from None
    return {"index": {key: indices[key] for key in sorted(indices)}, "values": values}


def pins_of(cell):
    found = {}
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.names:
                found[name] = group
        elif group.kind == "bus":
            for pin in group.children("pin"):
                for name in pin.names:
                    found[name] = pin
            found[group.names[0]] = group
    return found


def arcs_of(pin_name, pin, templates, path):
    found = {}
    for timing in pin.children("timing"):
        related = timing.simple.get("related_pin", "")
        kind = timing.simple.get("timing_type", "combinational")
        when = re.sub(r"\s+", "", timing.simple.get("when", ""))
        key = (pin_name, related, kind, when)
        count = 2
        while key in found:
            key = (pin_name, related, kind, f"{when}#{count}")
            count += 1
        found[key] = {table.kind: table_of(table, templates, path) for table in timing.groups if table.kind in TABLES}
    return found


def cells_of(library, path):
    templates = templates_of(library)
    cells = {}
    for cell in library.children("cell"):
        pins = pins_of(cell)
        arcs = {}
        for name, pin in pins.items():
            arcs.update(arcs_of(name, pin, templates, path))
        cells[cell.names[0]] = {
            "area": cell.simple.get("area"),
            "pins": {name: {"direction": pin.simple.get("direction", ""),
                            "function": pin.simple.get("function", ""),
                            "caps": {key: float(pin.simple[key]) for key in CAPACITANCES if key in pin.simple},
                            "ranges": {key: tuple(float(value) for value in pin.complex[key][0]) for key in RANGES
                                       if key in pin.complex}}
                     for name, pin in pins.items()},
            "arcs": arcs,
        }
    return cells


# Compare two tables
def table_difference(first, second):
    if first["index"] != second["index"]:
        return {"index_changed": True}
    flat_first = [value for row in first["values"] for value in row]
    flat_second = [value for row in second["values"] for value in row]
    if len(flat_first) != len(flat_second):
        return {"index_changed": True}
    largest, relative, shifts, changed = 0.0, 0.0, [], 0
    for a, b in zip(flat_first, flat_second):
        largest = max(largest, abs(b - a))
        changed += a != b
        if abs(a) >= RELATIVE_FLOOR_NS:
            relative = max(relative, abs(b - a) / abs(a))
            shifts.append((b - a) / abs(a))
    return {"index_changed": False, "abs_ns": largest, "rel": relative,
            "mean_shift": sum(shifts) / len(shifts) if shifts else 0.0, "changed": changed, "entries": len(flat_first)}


def compare_cell(name, first, second):
    identity, caps, ranges, arcs = [], [], [], []
    if first["area"] != second["area"]:
        identity.append(f"area {first['area']} against {second['area']}")
    if set(first["pins"]) != set(second["pins"]):
        identity.append(f"pins {sorted(first['pins'])} against {sorted(second['pins'])}")
    for pin in sorted(set(first["pins"]) & set(second["pins"])):
        a, b = first["pins"][pin], second["pins"][pin]
        if a["direction"] != b["direction"]:
            identity.append(f"pin {pin} direction {a['direction']} against {b['direction']}")
        if not same_function(a["function"], b["function"]):
            identity.append(f"pin {pin} function {a['function']!r} against {b['function']!r}")
        for key in CAPACITANCES:
            if key in a["caps"] and key in b["caps"] and a["caps"][key] != b["caps"][key]:
                delta = b["caps"][key] - a["caps"][key]
                caps.append({"cell": name, "pin": pin, "attribute": key, "first_pf": a["caps"][key],
                             "second_pf": b["caps"][key], "abs_ff": abs(delta) * 1000,
                             "rel": abs(delta) / abs(a["caps"][key]) if a["caps"][key] else 0.0})
            elif (key in a["caps"]) != (key in b["caps"]):
                identity.append(f"pin {pin} {key} given in one file only")
        for key in RANGES:
            edge = key.split("_")[0]
            nominal = b["caps"].get(f"{edge}_capacitance", b["caps"].get("capacitance"))
            range_a = a["ranges"].get(key, (a["caps"].get(f"{edge}_capacitance"),) * 2)
            range_b = b["ranges"].get(key, (nominal,) * 2)
            if range_a != range_b and None not in range_a + range_b:
                ranges.append({"cell": name, "pin": pin, "attribute": key, "first": range_a, "second": range_b,
                               "upper_ff": (range_b[1] - range_a[1]) * 1000,
                               "upper_rel": (range_b[1] - range_a[1]) / range_a[1] if range_a[1] else 0.0,
                               "spread_rel": (range_b[1] - nominal) / nominal if nominal else 0.0})
    only = [("first", key) for key in first["arcs"].keys() - second["arcs"].keys()] + \
           [("second", key) for key in second["arcs"].keys() - first["arcs"].keys()]
    for side, key in sorted(only):
        identity.append(f"arc {key[1]}->{key[0]} {key[2]} {key[3]} only in the {side} file".replace("  ", " "))
    for key in sorted(first["arcs"].keys() & second["arcs"].keys()):
        a, b = first["arcs"][key], second["arcs"][key]
        for table in TABLES:
            if table not in a and table not in b:
                continue
            if (table in a) != (table in b):
                identity.append(f"arc {key[1]}->{key[0]} {key[2]} has {table} in one file only")
                continue
            difference = table_difference(a[table], b[table])
            if difference["index_changed"] or difference["changed"]:
                arcs.append({"cell": name, "pin": key[0], "related": key[1], "type": key[2], "when": key[3],
                             "table": table, **difference})
    return identity, caps, ranges, arcs


def revision_of(library):
    return library.simple.get("revision", "").strip("$ ").replace("Revision: ", "") or "not given"


def arc_name(row):
    when = f" when {row['when']}" if row["when"] else ""
    return f"{row['related']}->{row['pin']} {row['type']}{when}"


def main():
    parser = argparse.ArgumentParser(description="Compare two Liberty files of the same corner.")
    parser.add_argument("first", help="Liberty file A, such as the flow platform's copy")
    parser.add_argument("second", help="Liberty file B, such as the PDK's own copy")
    parser.add_argument("--rows", type=int, default=25, help="rows of the largest differences to print")
    parser.add_argument("--cells", default="", help="comma-separated cell names to summarize on their own")
    parser.add_argument("--json", help="write every difference into this file")
    options = parser.parse_args()

    # Read both files
    try:
        print(f"library_diff: reading A {options.first}")
        first = parse(options.first)
        print(f"library_diff: reading B {options.second}")
        second = parse(options.second)
        cells_first, cells_second = cells_of(first, options.first), cells_of(second, options.second)
    except (LibertyError, OSError, ValueError) as error:
        print(f"library_diff: FAIL, {error}")
        return 2
    print(f"library_diff: A is {first.names[0]}, revision {revision_of(first)}, {first.simple.get('date', 'no date')}")
    print(f"library_diff: B is {second.names[0]}, revision {revision_of(second)}, {second.simple.get('date', 'no date')}")

    # Compare the common cells
    common = sorted(cells_first.keys() & cells_second.keys())
    if not common:
        print("library_diff: FAIL, the files have no cell in common, so nothing was compared")
        return 2
    identity, caps, ranges, arcs = {}, [], [], []
    for name in common:
        cell_identity, cell_caps, cell_ranges, cell_arcs = compare_cell(name, cells_first[name], cells_second[name])
        if cell_identity:
            identity[name] = cell_identity
        caps += cell_caps
        ranges += cell_ranges
        arcs += cell_arcs

    # Summary
    only_first = sorted(cells_first.keys() - cells_second.keys())
    only_second = sorted(cells_second.keys() - cells_first.keys())
    timed = {row["cell"] for row in arcs}
    units = [key for key in ("time_unit", "capacitive_load_unit") if first.simple.get(key) != second.simple.get(key)
             or first.complex.get(key) != second.complex.get(key)]
    print(f"library_diff: cells only in A: {', '.join(only_first) or 'none'}")
    print(f"library_diff: cells only in B: {', '.join(only_second) or 'none'}")
    print(f"library_diff: {len(common)} cells compared, {len(timed)} with changed timing tables, "
          f"{len({row['cell'] for row in caps})} with changed nominal pin capacitances, "
          f"{len({row['cell'] for row in ranges})} with changed capacitance ranges, {len(identity)} with other changes")
    for label, side in (("A", "first"), ("B", "second")):
        spread = [row for row in ranges if row[side][0] != row[side][1]]
        print(f"library_diff: {label} gives {len(spread)} of the {len(ranges)} changed capacitance ranges "
              f"as a spread (min < max)")
    print(f"library_diff: units {'differ in ' + ', '.join(units) if units else 'are the same'}")
    for name, lines in sorted(identity.items()):
        for line in lines:
            print(f"library_diff: {name}: {line}")
    if not identity:
        print("library_diff: area, pins, directions, functions and the set of arcs are the same in every common cell")

    # Largest table differences
    reindexed = [row for row in arcs if row["index_changed"]]
    for row in reindexed:
        print(f"library_diff: {row['cell']} {arc_name(row)} {row['table']}: index or size changed, not compared")
    sized = sorted((row for row in arcs if not row["index_changed"]), key=lambda row: -row["abs_ns"])
    delays = [row for row in sized if not row["table"].endswith("constraint")]
    checks = [row for row in sized if row["table"].endswith("constraint")]
    for title, rows in (("delay and transition tables", delays), ("setup and hold constraint tables", checks)):
        print()
        print(f"Largest differences of the {title}, {len(rows)} tables changed (B - A, relative to A where A >= 1 ps)")
        print(f"{'cell':<22} {'arc':<40} {'table':<16} {'max abs ps':>10} {'max rel %':>9} {'mean %':>7} {'changed':>8}")
        for row in rows[:options.rows]:
            print(f"{row['cell']:<22} {arc_name(row):<40} {row['table']:<16} {row['abs_ns'] * 1000:>10.2f} "
                  f"{row['rel'] * 100:>9.2f} {row['mean_shift'] * 100:>+7.2f} {row['changed']:>4}/{row['entries']:<3}")

    # Pin capacitances
    print()
    print(f"Pin capacitance differences, {len(caps)} values changed")
    print(f"{'cell':<22} {'pin':<8} {'attribute':<18} {'A pF':>11} {'B pF':>11} {'abs fF':>8} {'rel %':>7}")
    for row in sorted(caps, key=lambda row: -row["rel"])[:options.rows]:
        print(f"{row['cell']:<22} {row['pin']:<8} {row['attribute']:<18} {row['first_pf']:>11.8f} "
              f"{row['second_pf']:>11.8f} {row['abs_ff']:>8.5f} {row['rel'] * 100:>7.4f}")

    # Capacitance ranges
    # The timer takes the upper end of a range for max paths, so a range that opens upward loads
    # every driver more in setup analysis even where the nominal value is unchanged.
    print()
    print(f"Pin capacitance ranges, {len(ranges)} changed; upper end of B against the upper end of A, "
          f"and against B's nominal value")
    print(f"{'cell':<22} {'pin':<8} {'attribute':<23} {'A range pF':>23} {'B range pF':>23} {'upper fF':>8} "
          f"{'upper %':>8} {'B over nominal %':>16}")
    for row in sorted(ranges, key=lambda row: -row["upper_rel"])[:options.rows]:
        first_range = f"{row['first'][0]:.6f}-{row['first'][1]:.6f}"
        second_range = f"{row['second'][0]:.6f}-{row['second'][1]:.6f}"
        print(f"{row['cell']:<22} {row['pin']:<8} {row['attribute']:<23} {first_range:>23} {second_range:>23} "
              f"{row['upper_ff']:>+8.3f} {row['upper_rel'] * 100:>+8.2f} {row['spread_rel'] * 100:>+16.2f}")
    if ranges:
        shifts = sorted(row["upper_rel"] for row in ranges)
        print(f"library_diff: upper end of the ranges, B against A: median {shifts[len(shifts) // 2] * 100:+.2f}%, "
              f"mean {sum(shifts) / len(shifts) * 100:+.2f}%, largest {shifts[-1] * 100:+.2f}%, "
              f"smallest {shifts[0] * 100:+.2f}%")

    # Per cell
    print()
    print("Per cell: delay tables (cell_rise, cell_fall) and the upper end of the input capacitance ranges, B against A")
    print(f"{'cell':<22} {'tables':>6} {'max abs ps':>10} {'max rel %':>9} {'mean %':>7} "
          f"{'cap pins':>8} {'cap mean %':>10} {'cap max %':>9}")
    per_cell, per_cell_caps = {}, {}
    for row in sized:
        if row["table"].startswith("cell_"):
            per_cell.setdefault(row["cell"], []).append(row)
    for row in ranges:
        per_cell_caps.setdefault(row["cell"], []).append(row)
    wanted = [name for name in options.cells.split(",") if name]
    ordered = sorted(per_cell.keys() | per_cell_caps.keys(),
                     key=lambda name: -max([row["upper_rel"] for row in per_cell_caps.get(name, [])] or [0]))
    for name in wanted or ordered:
        if name not in common:
            print(f"{name:<22} not in both files")
            continue
        rows, cap_rows = per_cell.get(name, []), per_cell_caps.get(name, [])
        tables = f"{0:>6} {'-':>10} {'-':>9} {'-':>7}"
        if rows:
            tables = (f"{len(rows):>6} {max(row['abs_ns'] for row in rows) * 1000:>10.2f} "
                      f"{max(row['rel'] for row in rows) * 100:>9.2f} "
                      f"{sum(row['mean_shift'] for row in rows) / len(rows) * 100:>+7.2f}")
        capacitances = f"{0:>8} {'-':>10} {'-':>9}"
        if cap_rows:
            capacitances = (f"{len(cap_rows):>8} {sum(row['upper_rel'] for row in cap_rows) / len(cap_rows) * 100:>+10.2f} "
                            f"{max(row['upper_rel'] for row in cap_rows) * 100:>+9.2f}")
        print(f"{name:<22} {tables} {capacitances}")

    # Machine-readable copy
    if options.json:
        Path(options.json).write_text(json.dumps({
            "first": options.first, "second": options.second, "revisions": [revision_of(first), revision_of(second)],
            "only_first": only_first, "only_second": only_second, "compared": len(common),
            "identity": identity, "capacitances": caps, "ranges": ranges, "tables": arcs}, indent=1))
        print(f"library_diff: wrote {options.json}")
    print(f"library_diff: done, {len(common)} cells compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Worst paths under two library sets, stage by stage

import argparse
import sys
from pathlib import Path

# Fields of each record that library_paths.tcl writes
FIELDS = {"libcmp": 3, "library": 4, "input": 3, "worst": 2, "path": 9, "stage": 11, "adjust": 7, "missing": 4, "end": 2}
# Adjustments that move the data required time, and so count against the slack with their sign
REQUIRED_SIDE = ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library recovery time",
                 "output external delay", "max_delay")


class ReportError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None


# Read one report of library_paths.tcl
def read_report(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise ReportError(f"{path}: missing or empty")
    report = {"set": None, "libraries": [], "inputs": [], "worst": None, "paths": {}, "missing": {}, "ended": False}
    current = None
    for count, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{count}"
        fields = line.split("\t")
        kind = fields[0]
        if kind not in FIELDS:
            raise ReportError(f"{where}: line not understood: {line[:80]!r}")
        if len(fields) != FIELDS[kind]:
            raise ReportError(f"{where}: a {kind} line has {len(fields)} fields, not {FIELDS[kind]}")
        if report["ended"]:
            raise ReportError(f"{where}: text after the end line")
        if count == 1 and kind != "libcmp":
            raise ReportError(f"{where}: the report does not begin with its library set")
        if kind == "libcmp":
            if count != 1 or fields[1] != "1" or fields[2] not in ("platform", "kit"):
                raise ReportError(f"{where}: unexpected heading {line!r}")
            report["set"] = fields[2]
        elif kind == "library":
            report["libraries"].append(fields[1:])
        elif kind == "input":
            report["inputs"].append(fields[1:])
        elif kind == "worst":
            report["worst"] = number(fields[1], where)
        elif kind == "path":
            key = (fields[1], int(fields[2]))
            if key in report["paths"]:
                raise ReportError(f"{where}: path {key} appears twice")
            current = report["paths"][key] = {
                "kind": fields[1], "index": int(fields[2]), "group": fields[3], "slack": number(fields[4], where),
                "arrival": number(fields[5], where), "required": number(fields[6], where),
                "start": fields[7], "end": fields[8], "stages": [], "adjusts": []}
        elif kind in ("stage", "adjust"):
            if current is None or (fields[1], int(fields[2])) != (current["kind"], current["index"]):
                raise ReportError(f"{where}: a {kind} line outside its path")
            if kind == "stage":
                section, pin, cell, edge, load, slew, delay, time = fields[3:]
                if section not in ("launch", "data", "capture") or edge not in ("rise", "fall"):
                    raise ReportError(f"{where}: stage with section {section!r} and edge {edge!r}")
                current["stages"].append({
                    "section": section, "pin": pin, "cell": cell, "edge": edge,
                    "load": None if load == "-" else number(load, where),
                    "slew": None if slew == "-" else number(slew, where),
                    "delay": number(delay, where), "time": number(time, where)})
            else:
                current["adjusts"].append({"section": fields[3], "description": fields[4],
                                           "delay": number(fields[5], where), "time": number(fields[6], where)})
        elif kind == "missing":
            report["missing"][int(fields[1])] = (fields[2], fields[3])
        elif kind == "end":
            if int(fields[1]) != len(report["paths"]):
                raise ReportError(f"{where}: the end line counts {fields[1]} paths, the report holds {len(report['paths'])}")
            report["ended"] = True
    if not report["ended"]:
        raise ReportError(f"{path}: no end line, so the report is incomplete")
    if report["worst"] is None or not report["paths"]:
        raise ReportError(f"{path}: no worst slack or no path")
    return report


# Names of a stage
def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def arc_of(stages, position):
    stage = stages[position]
    if stage["cell"] in ("in", "out"):
        return "port"
    if stage["load"] is None:
        return "wire"
    previous = stages[position - 1] if position else None
    if previous and instance_of(previous["pin"]) == instance_of(stage["pin"]) and instance_of(stage["pin"]):
        return f"{previous['pin'].rsplit('/', 1)[1]}->{stage['pin'].rsplit('/', 1)[1]}"
    return f"->{stage['pin'].rsplit('/', 1)[-1]}"


# Pair one path's stages
def pair_path(index, kit, platform):
    if len(kit["stages"]) != len(platform["stages"]):
        raise ReportError(f"path {index}: {len(kit['stages'])} stages under the kit, "
                          f"{len(platform['stages'])} under the platform")
    rows = []
    for position, (b, a) in enumerate(zip(kit["stages"], platform["stages"])):
        if (a["pin"], a["edge"], a["section"]) != (b["pin"], b["edge"], b["section"]):
            raise ReportError(f"path {index}, stage {position + 1}: {a['pin']} {a['edge']} under the platform, "
                              f"{b['pin']} {b['edge']} under the kit")
        sign = -1 if b["section"] == "capture" else 1
        rows.append({"section": b["section"], "pin": b["pin"], "cell": b["cell"], "arc": arc_of(kit["stages"], position),
                     "platform": a["delay"], "kit": b["delay"], "loss": sign * (b["delay"] - a["delay"]),
                     "load_platform": a["load"], "load_kit": b["load"]})
    if [(item["section"], item["description"]) for item in kit["adjusts"]] != \
            [(item["section"], item["description"]) for item in platform["adjusts"]]:
        raise ReportError(f"path {index}: the two reports give different adjustments")
    end_cell = next((stage["cell"] for stage in reversed(kit["stages"]) if stage["section"] == "data"), "")
    for b, a in zip(kit["adjusts"], platform["adjusts"]):
        if b["delay"] == a["delay"]:
            continue
        required = any(b["description"].startswith(name) for name in REQUIRED_SIDE) or b["section"] == "capture"
        if b["description"].startswith("library"):
            section, cell = "check", end_cell
        elif b["description"].startswith("clock reconvergence"):
            section, cell = "crpr", "(clock reconvergence)"
        else:
            section, cell = b["section"], f"({b['description']})"
        rows.append({"section": section, "pin": "", "cell": cell, "arc": b["description"], "platform": a["delay"],
                     "kit": b["delay"], "loss": (-1 if required else 1) * (b["delay"] - a["delay"]),
                     "load_platform": None, "load_kit": None})
    return rows


def load_text(row):
    if row["load_kit"] is None:
        return ""
    return f"{row['load_platform'] * 1000:7.2f} {row['load_kit'] * 1000:7.2f}"


def main():
    parser = argparse.ArgumentParser(
        description="Compare the kit's worst setup paths with the same paths under the platform's libraries.")
    parser.add_argument("--kit", required=True, help="report of library_paths.tcl under the kit's libraries")
    parser.add_argument("--platform", required=True,
                        help="report under the platform's libraries, with the kit's paths followed")
    parser.add_argument("--stages", type=int, default=5, help="stages to list for each path")
    parser.add_argument("--detail", type=int, default=5, help="paths to list stage by stage")
    options = parser.parse_args()

    # Read both reports
    try:
        kit = read_report(options.kit)
        platform = read_report(options.platform)
        if kit["set"] != "kit" or platform["set"] != "platform":
            raise ReportError(f"the reports are of the {kit['set']} and {platform['set']} sets, not kit and platform")
        worst = [path for key, path in kit["paths"].items() if key[0] == "worst"]
        if not worst:
            raise ReportError(f"{options.kit}: no worst paths")
        pairs = []
        for path in sorted(worst, key=lambda path: path["index"]):
            if path["index"] in platform["missing"]:
                raise ReportError(f"path {path['index']}: not found again under the platform's libraries")
            followed = platform["paths"].get(("followed", path["index"]))
            if followed is None:
                raise ReportError(f"{options.platform}: no followed path {path['index']}, "
                                  f"so it was not run with the kit's report")
            if (followed["start"], followed["end"]) != (path["start"], path["end"]):
                raise ReportError(f"path {path['index']}: the platform's report follows "
                                  f"{followed['start']} to {followed['end']}")
            pairs.append((path, followed, pair_path(path["index"], path, followed)))
    except (ReportError, OSError, ValueError) as error:
        print(f"library_compare: FAIL, {error}")
        return 1

    # Sources
    for report in (platform, kit):
        for role, origin, library in report["libraries"]:
            print(f"library_compare: {report['set']} set, {role} library from the {origin}: {library}")
    same_inputs = [row[1] for row in kit["inputs"]] == [row[1] for row in platform["inputs"]]
    print(f"library_compare: netlists, parasitics and constraints "
          f"{'are the same files' if same_inputs else 'DIFFER'} in both runs")
    print(f"library_compare: worst setup slack {platform['worst']:.3f} ns under the platform, "
          f"{kit['worst']:.3f} ns under the kit, "
          f"{(platform['worst'] - kit['worst']) * 1000:.1f} ps apart")
    if not same_inputs:
        print("library_compare: FAIL, the two runs read different design files")
        return 1

    # Worst paths of each set
    for title, report in (("kit", kit), ("platform", platform)):
        print()
        print(f"Worst setup paths under the {title} libraries")
        listed = sorted((path for key, path in report["paths"].items() if key[0] == "worst"), key=lambda path: path["index"])
        for path in listed[:options.detail]:
            print(f"  {path['index']:>2} {path['slack']:>8.4f} {path['group']:<12} {path['start']} -> {path['end']}")

    # Path by path
    print()
    print(f"The kit's worst paths, timed again through the same pins and edges under the platform's libraries")
    residuals = []
    for path, followed, rows in pairs:
        loss = (followed["slack"] - path["slack"]) * 1000
        by_section = {}
        for row in rows:
            by_section[row["section"]] = by_section.get(row["section"], 0.0) + row["loss"] * 1000
        residuals.append(loss - sum(by_section.values()))
        print()
        print(f"path {path['index']}: {path['start']} -> {path['end']} ({path['group']})")
        parts = sorted(by_section.items(), key=lambda item: -abs(item[1]))
        print(f"  slack {followed['slack']:.4f} ns under the platform, {path['slack']:.4f} ns under the kit, "
              f"the kit loses {loss:.1f} ps: " + ", ".join(f"{section} {value:+.1f}" for section, value in parts))
        if path["index"] > options.detail:
            continue
        print(f"  {'section':<8} {'cell':<22} {'arc':<28} {'platform ps':>11} {'kit ps':>8} {'loss ps':>8}  "
              f"{'load fF platform, kit':>21}  pin")
        for row in sorted(rows, key=lambda row: -abs(row["loss"]))[:options.stages]:
            print(f"  {row['section']:<8} {row['cell']:<22} {row['arc']:<28} "
                  f"{row['platform'] * 1000:>11.1f} {row['kit'] * 1000:>8.1f} "
                  f"{row['loss'] * 1000:>+8.1f}  {load_text(row):>21}  {row['pin']}")

    # Sums by cell type
    # Stages shared by several paths count once for each path, as the paths are summed. Launch and
    # data stages are timed late and capture stages early, so the two change columns are apart.
    print()
    print(f"Time lost under the kit, summed by cell type over the {len(pairs)} paths, in ps")
    sections = ("launch", "data", "capture", "crpr", "check")
    totals = {}
    for _, _, rows in pairs:
        for row in rows:
            key = "(wire)" if row["arc"] in ("wire", "port") else row["cell"]
            entry = totals.setdefault(key, {"stages": 0, "pins": set(), **{section: 0.0 for section in sections},
                                            "late": [0.0, 0.0], "early": [0.0, 0.0]})
            entry["stages"] += 1
            entry["pins"].add(row["pin"] or row["arc"])
            entry[row["section"]] += row["loss"]
            if row["pin"]:
                side = entry["early" if row["section"] == "capture" else "late"]
                side[0] += row["platform"]
                side[1] += row["kit"]

    def change(pair):
        return f"{(pair[1] - pair[0]) / pair[0] * 100:+.2f}" if pair[0] > 0 else "-"

    print(f"  {'cell type':<24} {'stages':>6} {'distinct':>8} " + " ".join(f"{section:>8}" for section in sections)
          + f" {'total':>8} {'late %':>7} {'early %':>7}")
    for name, entry in sorted(totals.items(), key=lambda item: -sum(item[1][section] for section in sections)):
        print(f"  {name:<24} {entry['stages']:>6} {len(entry['pins']):>8} "
              + " ".join(f"{entry[section] * 1000:>+8.1f}" for section in sections)
              + f" {sum(entry[section] for section in sections) * 1000:>+8.1f} "
              f"{change(entry['late']):>7} {change(entry['early']):>7}")
    print(f"  {'all':<24} {sum(entry['stages'] for entry in totals.values()):>6} {'':>8} "
          + " ".join(f"{sum(entry[section] for entry in totals.values()) * 1000:>+8.1f}" for section in sections)
          + f" {sum(entry[section] for entry in totals.values() for section in sections) * 1000:>+8.1f}")
    cells = sorted(name for name in totals if not name.startswith("("))
    print(f"library_compare: cell types on the paths: {','.join(cells)}")

    # Check that the stages account for the slack
    # Each printed delay is rounded to 0.1 ps, so a few tenths of a picosecond are left over.
    largest = max(abs(value) for value in residuals)
    print()
    print(f"library_compare: the stages account for the slack change of every path to within {largest:.1f} ps")
    if largest > 2.0:
        print("library_compare: FAIL, a path's stages do not add up to its slack change")
        return 1
    print(f"library_compare: done, {len(pairs)} paths compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())

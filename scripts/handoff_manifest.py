#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MANIFEST = "MANIFEST.rst"

LEVELS = {"ddc_tuner": "tuner", "ddc_top": "top"}
MODES = {"func": "functional mode", "shift": "scan shift mode"}
CORNERS = {"slow": "slow corner (1.08 V, 125 C)", "typ": "typical corner (1.20 V, 25 C)",
           "fast": "fast corner (1.32 V, -40 C)"}
EXTRACTIONS = {"slow_1p08V_125C": "maximum RC for the slow corner",
               "fast_1p32V_m40C": "minimum RC for the fast corner"}
FLAT_FORM = "oas"
RELEASES = {
    "2.0": ("Both levels are rebuilt from the RTL, which holds the loss marker's count of release 1.1 "
            "and the power savings of release 2.0. Outlines, pins and the tuners' places are those "
            "of release 1.1."),
    "2.1": ("Both levels are rebuilt from the RTL of release 2.0 with the tuner's channel FIR "
            "made smaller, so the tuner's cells fill its core to the specification's starting "
            "utilization. Outlines, pins and the tuners' places are those of release 1.1."),
    "2.2": ("The RTL and the tuner's layout are those of release 2.1. The top is routed again with "
            "more hold margin, so that it times at or above zero under the kit's own cell library "
            "revision as well as under the one that sign-off reads, at every corner. Outlines, pins "
            "and the tuners' places are those of release 1.1."),
    "3.0": ("The RTL is that of release 2.2. Both levels are laid out again with groups of spare "
            "cells for metal-only ECOs, and the top's hold is repaired against both cell library "
            "revisions rather than with a blanket margin. Outlines, pins and the tuners' places are "
            "those of release 1.1."),
    "3.1": ("The tuner is that of release 3.0. The top is a metal-only ECO of the routed 3.0 top: "
            "targets 6 and 7 of the configuration decoder write the tuner pairs 0 and 1 and 2 and 3, "
            "made from spare cells, with every base layer, pin and the clock tree as in 3.0. "
            "Outlines, pins and the tuners' places are those of release 1.1."),
}


def fail(text):
    print(f"manifest: error: {text}", file=sys.stderr)
    sys.exit(1)


def contents(release):
    files = {
        "gds/ddc_top.gds": "Top layout with the tuner, SRAM and cell layouts, hierarchy kept",
        "gds/ddc_tuner.gds": "Tuner layout with the SRAM and cell layouts",
        f"gds/ddc_top_flat.{FLAT_FORM}": "Top layout flattened into the one cell ddc_top",
        "lef/ddc_tuner.lef": "Tuner abstract",
        "lef/ddc_top.lef": "Top abstract",
        "constraints/ddc_tuner.func.sdc": "Tuner partition constraints with port budgets, functional mode",
        "constraints/ddc_tuner.shift.sdc": "Tuner partition constraints with port budgets, scan shift mode",
        "reports/budget_table.rst": "Tuner port budgets against the flat timing",
        "reports/rebudget.rst": "Record of the tuner's rebudget",
        "reports/summary.txt": "Flat timing figures of both modes",
        "reports/sdc_load.txt": "Load check of the resolved constraints in OpenSTA, excerpt",
        "reports/library_compare.txt": "Top's worst setup paths under the platform's and the kit's cell library",
        "reports/library_timing.rst": "Worst slack of both levels and the flat design under both cell library "
                                      "revisions, by corner and mode",
        "reports/library_timing.txt": "Summary of the library timing with the worst path of each level",
    }
    for corner in ("slow", "typ", "fast"):
        files[f"lib/ddc_tuner_{corner}.lib"] = f"Tuner timing model with the arcs of both modes, {CORNERS[corner]}"
    for level, name in LEVELS.items():
        files[f"netlist/{level}.v"] = f"Final netlist of the {name}"
        for extraction, text in EXTRACTIONS.items():
            files[f"spef/{level}_{extraction}.spef"] = f"Sign-off extraction of the {name}, {text}"
        for mode, mode_text in MODES.items():
            files[f"sdc/{level}.{mode}.sdc"] = (f"Resolved constraints of the {name}, {mode_text}, "
                                               "port budgets on a reference pin of the clock tree")
            files[f"logs/sdc_{level}_{mode}.log"] = f"Log of the resolved constraints of the {name}, {mode_text}"
            for corner in ("slow", "fast"):
                files[f"logs/sdc_load_{level}_{mode}_{corner}.log"] = (f"Log of the load check of the {name}, "
                                                                      f"{mode_text}, {CORNERS[corner]}")
            for corner in ("slow", "typ", "fast"):
                files[f"lib/{level}_{mode}_{corner}.lib"] = (f"Timing model of the {name}, {mode_text}, "
                                                             f"{CORNERS[corner]}")
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            side = "setup" if corner == "slow" else "hold"
            files[f"reports/{mode}_{corner}.rpt"] = (f"Flat timing, {MODES[mode]}, {side} at the "
                                                    f"{CORNERS[corner]}")
    files["reports/pin_table.txt"] = "Pins of both abstracts and the tuners' places compared with release 1.1"
    return files


def commit(draft):
    def git(*words):
        try:
            result = subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True, check=True)
        except (OSError, subprocess.CalledProcessError) as problem:
            fail(f"git {' '.join(words)} failed: {problem}")
        return result.stdout

    head = git("rev-parse", "HEAD").strip()
    if not head:
        fail("git rev-parse HEAD gave no commit")
    changed = git("status", "--porcelain").strip()
    if changed:
        for line in changed.splitlines():
            print(f"manifest: uncommitted: {line}", file=sys.stderr)
        if not draft:
            fail("the checkout has uncommitted changes, so the hand-off names no commit; commit them, "
                 "or set HANDOFF_DRAFT=1 for a draft")
        return head + " plus uncommitted changes (draft)"
    return head


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off folder.")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--run", required=True, help="name of the run that made the hand-off")
    parser.add_argument("--release", required=True, choices=sorted(RELEASES), help="release of the top")
    parser.add_argument("--draft", action="store_true", help="accept uncommitted changes and say so")
    args = parser.parse_args()
    if not args.run.strip():
        fail("--run is empty")

    # List the folder against the table
    folder = Path(args.handoff)
    if not folder.is_dir():
        fail(f"{folder} is no folder")
    found = sorted(path.relative_to(folder).as_posix() for path in folder.rglob("*")
                   if path.is_file() and path.relative_to(folder).as_posix() != MANIFEST)
    expected = contents(args.release)
    problems = [f"{name} is in no entry of the manifest's table" for name in found if name not in expected]
    for name in sorted(expected):
        path = folder / name
        if not path.is_file():
            problems.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            problems.append(f"{name} is empty")
    if problems:
        (folder / MANIFEST).unlink(missing_ok=True)
        for problem in problems:
            print(f"manifest: {problem}", file=sys.stderr)
        fail(f"{len(problems)} problems in {folder}, no manifest written")
    # Hash every file
    print(f"manifest: hashing {len(found)} files", flush=True)
    rows = [("File", "Bytes", "SHA-256", "Content")]
    total = 0
    for name in found:
        size = (folder / name).stat().st_size
        total += size
        rows.append((f"``{name}``", str(size), digest(folder / name), expected[name]))

    # Write under a temporary name, so that a failed run leaves no manifest
    title = f"ddc_top hand-off, release {args.release}"
    text = [title, "=" * len(title), "",
            "This folder holds the views of ddc_top and of its partition ddc_tuner, which is placed",
            "four times in the top (u_tuner0 to u_tuner3).", RELEASES[args.release], "",
            f":Release: {args.release}",
            f":Run: {args.run}",
            f":Commit: {commit(args.draft)}",
            f":Files: {len(found)}, {total} bytes", ""]
    text += table(rows)
    target = folder / MANIFEST
    partial = folder / (MANIFEST + ".partial")
    partial.write_text("\n".join(text) + "\n")
    os.replace(partial, target)
    print(f"manifest: wrote {target}", flush=True)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hand mutants of the release 3.1 decoder lines"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

RUN_SECONDS = 120
FIELDS = ("file", "from", "to")


def read_cases(path):
    """Rows of cases.txt as (name, expected result, change)"""
    rows = []
    with open(path, encoding="ascii") as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            parts = [part.strip() for part in line.split("|")]
            if len(parts) != 3 or not parts[0] or parts[1] not in ("caught", "not applied", "survives"):
                raise ValueError("%s:%d: unreadable row %r" % (path, number, line.rstrip()))
            rows.append(tuple(parts))
    if not rows:
        raise ValueError("%s: no rows" % path)
    return rows


def read_mutant(path):
    fields = {}
    with open(path, encoding="ascii") as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            key, _, value = line.rstrip("\n").partition(":")
            if key not in FIELDS or key in fields:
                raise ValueError("%s: unexpected line %r" % (path, line.rstrip()))
            fields[key] = value.strip()
    missing = [key for key in FIELDS if key not in fields]
    if missing:
        raise ValueError("%s: no %s line" % (path, ", ".join(missing)))
    return fields


def added_lines(patch_path):
    """Lines that the patch adds, by file"""
    added = {}
    current = None
    with open(patch_path, encoding="ascii") as handle:
        for line in handle:
            if line.startswith("+++ "):
                current = re.sub(r"^b/", "", line[4:].split("\t")[0].strip())
                added.setdefault(current, [])
            elif line.startswith("+") and current is not None:
                added[current].append(line[1:].rstrip("\n"))
    return added


def apply_mutant(mutant, root, added):
    """Replace the from text on a line that the patch adds; None when it applies, else the reason"""
    name = mutant["file"]
    path = os.path.join(root, name)
    if not name.startswith("rtl/") or not os.path.isfile(path):
        return "no file %s" % name
    if mutant["from"] == mutant["to"]:
        return "the mutant changes nothing"
    with open(path, encoding="ascii") as handle:
        lines = handle.read().split("\n")
    hits = [index for index, line in enumerate(lines) if mutant["from"] in line]
    if len(hits) != 1:
        return "the from text is found on %d lines of %s" % (len(hits), name)
    line = lines[hits[0]]
    if line not in added.get(name, []):
        return "line %d of %s is not a line that the patch adds" % (hits[0] + 1, name)
    lines[hits[0]] = line.replace(mutant["from"], mutant["to"])
    with open(path, "w", encoding="ascii") as handle:
        handle.write("\n".join(lines))
    return None


def build(folder, arguments):
    """Verilate the bench on the RTL copy in folder; True when it built"""
    rtl = [os.path.join(folder, name) for name in arguments.rtl.split()]
    command = (["verilator"] + arguments.flags.split()
               + ["-I" + os.path.join(folder, "rtl", "tuner"), "--top-module", "ddc_tb",
                  "-Mdir", os.path.join(folder, "obj"), "-o", "ddc_tb"]
               + arguments.cells.split() + rtl + [os.path.join(arguments.src, "tb", "ddc_tb.sv")])
    with open(os.path.join(folder, "build.log"), "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode == 0


def run(folder, run_text, period):
    """One run from the project root: (passed, first failure line, seconds)"""
    plusargs = run_text.split(":")
    log_path = os.path.join(folder, ",".join(arg.lstrip("+") for arg in plusargs) + ".log")
    command = [os.path.join(folder, "obj", "ddc_tb")] + plusargs + [period]
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            return False, "no end within %d s" % RUN_SECONDS, time.monotonic() - start
    seconds = time.monotonic() - start
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip() for line in log if line.strip() and not line.startswith("- ")]
    failures = [line for line in lines if "BENCH FAIL" in line or "%Error" in line]
    if lines and lines[-1] == "BENCH PASS" and not failures:
        return True, "", seconds
    return False, (failures[0] if failures else (lines[-1] if lines else "no output")), seconds


def prepare(folder, src):
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(src, "rtl"), os.path.join(folder, "rtl"))


def judge(name, mutant, arguments, added, runs):
    """Verdict of one mutant: (verdict, reason), the verdict one of caught, not applied, survives"""
    folder = os.path.join(arguments.out, name.replace("/", "_"))
    prepare(folder, arguments.src)
    problem = apply_mutant(mutant, folder, added)
    if problem:
        return "not applied", problem
    if not build(folder, arguments):
        return "not applied", "it does not build, see %s/build.log" % folder
    for run_text in runs:
        passed, reason, _ = run(folder, run_text, arguments.period)
        if not passed:
            return "caught", "%s: %s" % (run_text.replace(":", " "), reason)
    return "survives", "every run passed"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", required=True, help="patched sources, as eco-src leaves them")
    parser.add_argument("--patch", required=True, help="the RTL patch whose added lines may be mutated")
    parser.add_argument("--mutants", required=True, help="folder with cases.txt and NAME.mutant files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", required=True, help="runs as plusargs joined by colons")
    parser.add_argument("--rtl", required=True, help="RTL files, relative to the source root")
    parser.add_argument("--cells", required=True, help="cell and memory models")
    parser.add_argument("--flags", required=True, help="Verilator options")
    parser.add_argument("--period", required=True, help="clock period plusarg")
    parser.add_argument("--selftest", action="store_true",
                        help="run the bad mutants, each of which must be refused as cases.txt says")
    arguments = parser.parse_args()
    runs = arguments.runs.split()
    if not runs:
        print("eco-mutants: FAIL, no runs given")
        return 1

    # mutant list, each file with its row
    try:
        rows = read_cases(os.path.join(arguments.mutants, "cases.txt"))
        listed = {name for name, _, _ in rows}
        files = set()
        for folder, _, names in os.walk(arguments.mutants):
            for file_name in names:
                if file_name.endswith(".mutant"):
                    files.add(os.path.relpath(os.path.join(folder, file_name), arguments.mutants)[:-7])
        if files != listed:
            raise ValueError("cases.txt and the .mutant files differ: %s" % ", ".join(sorted(files ^ listed)))
        mutants = {name: read_mutant(os.path.join(arguments.mutants, name + ".mutant")) for name in listed}
        added = added_lines(arguments.patch)
    except (OSError, ValueError) as error:
        print("eco-mutants: FAIL, %s" % error)
        return 1
    if not any(added.values()):
        print("eco-mutants: FAIL, %s adds no lines" % arguments.patch)
        return 1
    chosen = [row for row in rows if (row[1] != "caught") == arguments.selftest]
    if not chosen:
        print("eco-mutants: FAIL, no %s mutants in cases.txt" % ("bad" if arguments.selftest else "good"))
        return 1
    os.makedirs(arguments.out, exist_ok=True)

    # unmutated bench
    base = os.path.join(arguments.out, "base")
    prepare(base, arguments.src)
    print("eco-mutants: building the unmutated bench", flush=True)
    if not build(base, arguments):
        print("eco-mutants: FAIL, the unmutated bench does not build (see %s/build.log)" % base)
        return 1
    for run_text in runs:
        passed, reason, seconds = run(base, run_text, arguments.period)
        print("eco-mutants: unmutated %-40s %s %6.2f s %s" % (
            run_text.replace(":", " "), "pass" if passed else "FAIL", seconds, reason), flush=True)
        if not passed:
            print("eco-mutants: FAIL, the unmutated bench does not pass")
            return 1

    # each mutant until a run fails
    wrong = 0
    for name, expected, change in chosen:
        start = time.monotonic()
        verdict, reason = judge(name, mutants[name], arguments, added, runs)
        if arguments.selftest:
            good = verdict == expected
            mark = ("refused, " if good else "NOT AS LISTED, ") + verdict
        else:
            good = verdict == "caught"
            mark = "caught" if good else verdict.upper()
        wrong += not good
        print("eco-mutants: %-24s %-20s %5.0f s  %s  [%s]" % (
            name, mark, time.monotonic() - start, reason, change), flush=True)

    if arguments.selftest:
        print("eco-mutants: selftest, %d of %d bad mutants refused as listed" % (len(chosen) - wrong, len(chosen)))
    else:
        print("eco-mutants: %d of %d mutants caught" % (len(chosen) - wrong, len(chosen)))
    print("eco-mutants: %s" % ("PASS" if wrong == 0 else "FAIL"))
    return 0 if wrong == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

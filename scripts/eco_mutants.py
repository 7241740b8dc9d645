#!/usr/bin/env python3
"""Hand mutants of the release 1.1 logic against the patched bench"""

import argparse
import os
import shutil
import subprocess
import sys
import time

PERIOD = "+period_ns=9.765625"
RUN_SECONDS = 120


def read_mutant(path):
    fields = {}
    with open(path, encoding="ascii") as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            key, _, value = line.rstrip("\n").partition(":")
            if key not in ("file", "from", "to") or key in fields:
                raise ValueError("%s: unexpected line %r" % (path, line.rstrip()))
            fields[key] = value.strip()
    missing = {"file", "from", "to"} - set(fields)
    if missing:
        raise ValueError("%s: no %s line" % (path, ", ".join(sorted(missing))))
    return fields


def apply_mutant(mutant, root):
    """Replace the from text, which must occur once; None when it applies, else the reason"""
    path = os.path.join(root, mutant["file"])
    if not mutant["file"].startswith("rtl/") or not os.path.isfile(path):
        return "no file %s" % mutant["file"]
    with open(path, encoding="ascii") as handle:
        text = handle.read()
    found = text.count(mutant["from"])
    if found != 1:
        return "the from text occurs %d times in %s" % (found, mutant["file"])
    changed = text.replace(mutant["from"], mutant["to"])
    if changed == text:
        return "the mutant changes nothing"
    with open(path, "w", encoding="ascii") as handle:
        handle.write(changed)
    return None


def build(folder, arguments):
    """Verilate the copy in folder; True when it built"""
    rtl = [os.path.join(folder, name) for name in arguments.rtl.split()]
    command = (["verilator"] + arguments.flags.split()
               + ["-I" + os.path.join(folder, "rtl", "tuner"), "--top-module", "ddc_tb",
                  "-Mdir", os.path.join(folder, "obj"), "-o", "ddc_tb"]
               + arguments.cells.split() + rtl + [os.path.join(arguments.src, "tb", "ddc_tb.sv")])
    with open(os.path.join(folder, "build.log"), "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode == 0


def run(folder, run_text):
    """One run from the project root: (passed, first failure line, seconds)"""
    test, _, extra = run_text.partition(":")
    log_path = os.path.join(folder, (test + ("_random" if extra else "")) + ".log")
    command = [os.path.join(folder, "obj", "ddc_tb"), "+test=" + test] + extra.split() + [PERIOD]
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            return False, "no end within %d s" % RUN_SECONDS, time.monotonic() - start
    seconds = time.monotonic() - start
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip() for line in log if line.strip() and not line.startswith("- ")]
    failures = [line for line in lines if "BENCH FAIL" in line]
    if lines and lines[-1] == "BENCH PASS" and not failures:
        return True, "", seconds
    return False, (failures[0] if failures else (lines[-1] if lines else "no output")), seconds


def prepare(folder, src):
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(src, "rtl"), os.path.join(folder, "rtl"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", required=True, help="patched sources, as eco-src leaves them")
    parser.add_argument("--mutants", required=True, help="folder of NAME.mutant files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", required=True, help="runs as TEST or TEST:PLUSARGS, in order")
    parser.add_argument("--rtl", required=True, help="RTL files, relative to the source root")
    parser.add_argument("--cells", required=True, help="cell and memory models")
    parser.add_argument("--flags", required=True, help="Verilator options")
    arguments = parser.parse_args()
    runs = arguments.runs.split()

    # mutant list
    names = sorted(name for name in os.listdir(arguments.mutants) if name.endswith(".mutant"))
    if not names:
        print("eco-mutants: no mutants in %s" % arguments.mutants)
        return 1
    mutants = []
    for name in names:
        try:
            mutants.append((name[:-7], read_mutant(os.path.join(arguments.mutants, name))))
        except ValueError as error:
            print("eco-mutants: %s" % error)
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
        passed, reason, seconds = run(base, run_text)
        print("eco-mutants: unmutated %-40s %s %6.2f s %s" % (
            run_text, "pass" if passed else "FAIL", seconds, reason), flush=True)
        if not passed:
            print("eco-mutants: FAIL, the unmutated bench does not pass")
            return 1

    # each mutant until a run fails
    results = []
    for name, mutant in mutants:
        folder = os.path.join(arguments.out, name)
        prepare(folder, arguments.src)
        problem = apply_mutant(mutant, folder)
        if problem:
            results.append((name, "NOT APPLIED", problem))
        elif not build(folder, arguments):
            results.append((name, "NOT BUILT", "see %s/build.log" % folder))
        else:
            verdict = ("SURVIVED", "every run passed")
            for run_text in runs:
                passed, reason, _ = run(folder, run_text)
                if not passed:
                    verdict = ("caught", "%s: %s" % (run_text, reason))
                    break
            results.append((name,) + verdict)
        print("eco-mutants: %-28s %-11s %s" % results[-1], flush=True)

    caught = sum(verdict == "caught" for _, verdict, _ in results)
    print("eco-mutants: %d of %d mutants caught" % (caught, len(results)))
    if caught != len(results):
        print("eco-mutants: FAIL")
        return 1
    print("eco-mutants: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Stacked IR drop of tuner and top

import argparse
import json
import math
import re
import sys
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS = ["VDD", "VSS"]
TUNER_SHARE_PCT = 2.0
TOP_SHARE_PCT = 1.0
SUPPLY_MARGIN = 1.1
SUPPLY_AGREEMENT = 0.001
ROW_ERRORS_SHOWN = 5


class Report:
    def __init__(self):
        self.lines = []
        self.failed = False

    def say(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def fail(self, name, text):
        self.failed = True
        self.say(f"FAIL {name}: {text}")


def progress(text):
    print(f"ir_stack: {text}", file=sys.stderr, flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def drop_of(rail, voltage, supply):
    return supply - voltage if rail == "VDD" else voltage


# Read the supply from the level's report

def read_supply(level, ir_folder, fallback, report):
    path = Path(ir_folder).parent / "report.json"
    figures = {}
    if path.is_file():
        try:
            figures = json.loads(path.read_text()).get("figures") or {}
        except (ValueError, AttributeError) as error:
            report.fail("supply", f"{level}: {path} does not parse ({error})")
            return None
    drop_mv = figures.get("ir_drop_mv")
    drop_pct = figures.get("ir_drop_pct")
    usable = all(isinstance(value, (int, float)) and not isinstance(value, bool)
                 and math.isfinite(value) for value in (drop_mv, drop_pct))
    if usable and drop_pct > 0:
        supply = drop_mv / drop_pct * 100 / 1000
        report.say(f"supply {level}: {supply:.4f} V from ir_drop_mv and ir_drop_pct of {path}")
        return supply

    # A report without a drop (or with a zero drop) gives no supply, so only --supply can stand in.
    where = f"{path} holds no usable ir_drop_mv and ir_drop_pct" if path.is_file() else f"{path} is missing"
    if fallback is None:
        report.fail("supply", f"{level}: {where}, and no --supply was given")
        return None
    report.say(f"supply {level}: {fallback:.4f} V from --supply ({where})")
    return fallback


# Read a voltage file

def read_voltages(level, path, supply, report):
    progress(f"reading {path}")
    if not path.is_file():
        report.fail("input", f"{level}: {path} is missing")
        return None
    lines = path.read_text(errors="replace").splitlines()
    if not lines:
        report.fail("input", f"{level}: {path} is empty")
        return None
    header = [field.strip() for field in lines[0].split(",")]
    if header != HEADER:
        report.fail("input", f"{level}: {path} header is '{lines[0]}', not '{','.join(HEADER)}'")
        return None

    rows = []
    errors = []
    ceiling = supply * SUPPLY_MARGIN
    for number, line in enumerate(lines[1:], start=2):
        fields = line.rstrip("\r").split(",")
        if len(fields) != len(HEADER) or not fields[0].strip():
            errors.append(f"line {number} has {len(fields)} fields: '{line}'")
            continue
        try:
            x, y, voltage = (float(field) for field in fields[3:6])
        except ValueError:
            errors.append(f"line {number} is not numeric: '{line}'")
            continue
        if not 0.0 <= voltage <= ceiling:
            errors.append(f"line {number} voltage {fields[5]} V outside 0 to {ceiling:.3f} V")
            continue
        rows.append((unescape(fields[0].strip()), voltage, x, y))

    for error in errors[:ROW_ERRORS_SHOWN]:
        report.fail("input", f"{level}: {path} {error}")
    if len(errors) > ROW_ERRORS_SHOWN:
        report.fail("input", f"{level}: {path} has {len(errors) - ROW_ERRORS_SHOWN} more bad rows")
    if errors:
        return None
    if not rows:
        report.fail("input", f"{level}: {path} holds a header and no rows")
        return None
    progress(f"{len(rows)} rows in {path}")
    return rows


def worst(rail, rows, supply):
    return max(rows, key=lambda row: drop_of(rail, row[1], supply))


def main():
    parser = argparse.ArgumentParser(description="Sum the static IR drop of the tuner and of the top at every tuner instance.")
    parser.add_argument("--tuner", default="build/signoff/ddc_tuner/ir", help="folder of the tuner's voltage files")
    parser.add_argument("--top", default="build/signoff/ddc_top/ir", help="folder of the top's voltage files")
    parser.add_argument("--instances", default="u_tuner0,u_tuner1,u_tuner2,u_tuner3", help="tuner instances in the top")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="limit on the sum, in % of the supply")
    parser.add_argument("--supply", type=float, help="supply in V where a report.json does not give it")
    parser.add_argument("--out", help="also write the report to this file")
    args = parser.parse_args()

    report = Report()
    instances = [name.strip() for name in args.instances.split(",") if name.strip()]
    if not instances:
        report.fail("instances", "no tuner instance given")
    levels = {"ddc_tuner": Path(args.tuner), "ddc_top": Path(args.top)}

    # Take the supplies of both levels
    supplies = {level: read_supply(level, folder, args.supply, report) for level, folder in levels.items()}
    tuner_supply, top_supply = supplies["ddc_tuner"], supplies["ddc_top"]

    # Drops taken against different supplies do not add, so a disagreement stops the sums.
    agreed = None not in supplies.values() and abs(tuner_supply - top_supply) <= SUPPLY_AGREEMENT * top_supply
    if None not in supplies.values() and not agreed:
        report.fail("supply", f"the levels disagree: ddc_tuner {tuner_supply:.4f} V, ddc_top {top_supply:.4f} V")

    # Read the voltages of every rail
    voltages = {}
    for rail in RAILS:
        for level, folder in levels.items():
            if supplies[level] is not None:
                voltages[level, rail] = read_voltages(level, folder / f"{rail}.voltage.csv", supplies[level], report)

    table = []
    information = []
    for rail in RAILS:
        tuner_rows = voltages.get(("ddc_tuner", rail))
        top_rows = voltages.get(("ddc_top", rail))
        if tuner_rows is None or top_rows is None or not agreed:
            continue

        # Find the own worst drop of each level
        tuner_worst = worst(rail, tuner_rows, tuner_supply)
        tuner_mv = drop_of(rail, tuner_worst[1], tuner_supply) * 1000
        top_worst = worst(rail, top_rows, top_supply)
        top_worst_mv = drop_of(rail, top_worst[1], top_supply) * 1000
        for level, drop_mv, supply, row, share in (
                ("ddc_tuner", tuner_mv, tuner_supply, tuner_worst, TUNER_SHARE_PCT),
                ("ddc_top", top_worst_mv, top_supply, top_worst, TOP_SHARE_PCT)):
            information.append(
                f"info {rail} {level}: worst {drop_mv:.3f} mV, {drop_mv / supply / 10:.4f} % at {row[0]} "
                f"({row[2]:.2f}, {row[3]:.2f}), share {share} % (sign-off judges the share)")

        # Add the top's drop at every tuner instance
        for instance in instances:
            rows = [row for row in top_rows if row[0] == instance]
            if not rows:
                report.fail("instances", f"{rail}: no row for {instance} in the top's {rail}.voltage.csv")
                continue
            top_mv = drop_of(rail, worst(rail, rows, top_supply)[1], top_supply) * 1000
            sum_mv = tuner_mv + top_mv
            sum_pct = tuner_mv / tuner_supply / 10 + top_mv / top_supply / 10
            passed = sum_pct <= args.limit_pct
            table.append((rail, instance, tuner_mv, top_mv, sum_mv, sum_pct, passed))
            if not passed:
                report.fail(f"sum_{rail.lower()}",
                            f"{instance} {sum_mv:.3f} mV, {sum_pct:.4f} % over {args.limit_pct} %")

    # Print the table and the verdict
    if table:
        report.say("")
        report.say(f"{'rail':<5} {'instance':<10} {'tuner mV':>9} {'top mV':>9} {'sum mV':>9} {'sum %':>8} "
                   f"{'limit %':>8}  result")
        for rail, instance, tuner_mv, top_mv, sum_mv, sum_pct, passed in table:
            report.say(f"{rail:<5} {instance:<10} {tuner_mv:9.3f} {top_mv:9.3f} {sum_mv:9.3f} {sum_pct:8.4f} "
                       f"{args.limit_pct:8.2f}  {'pass' if passed else 'FAIL'}")
        report.say("")
    for line in information:
        report.say(line)
    expected = len(RAILS) * len(instances)
    if not report.failed and len(table) != expected:
        report.fail("instances", f"{len(table)} of {expected} sums formed")
    report.say("ir_stack: FAIL" if report.failed else "ir_stack: PASS")

    if args.out:
        out = Path(args.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text("\n".join(report.lines) + "\n")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL crash: {type(error).__name__}: {error}", flush=True)
        print("ir_stack: FAIL", flush=True)
        sys.exit(1)

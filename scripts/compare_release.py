#!/usr/bin/env python3
"""Release figures against the record"""

import argparse
import csv
import json
import math
import pathlib
import sys


def read_recorded(path):
    figures = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            figures[(row["name"], row["figure"])] = row["value"]
    if not figures:
        raise SystemExit(f"compare: no figures in {path}")
    return figures


def read_rebuilt(folder, levels):
    figures = {}
    for level in levels:
        report = folder / level / "report.json"
        if not report.exists():
            raise SystemExit(f"compare: {report} is missing")
        data = json.loads(report.read_text())
        for name, value in data.get("figures", {}).items():
            figures[(level, name)] = value
        figures[(level, "verdict")] = data.get("verdict")
    return figures


def same(recorded, rebuilt):
    # Compare to the digits that the record holds
    try:
        value = float(recorded)
    except ValueError:
        return str(recorded) == str(rebuilt)
    if not isinstance(rebuilt, (int, float)):
        return False
    digits = len(recorded.replace("-", "").replace(".", "").split("e")[0].lstrip("0")) or 1
    scale = abs(value) if value else 1.0
    return math.isclose(value, float(rebuilt), rel_tol=0.6 * 10 ** (1 - digits), abs_tol=1e-12 * scale)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--recorded", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    recorded = read_recorded(args.recorded)
    levels = sorted({level for level, _ in recorded})
    rebuilt = read_rebuilt(pathlib.Path(args.signoff), levels)

    lines = [f"{'level':14s} {'figure':28s} {'recorded':>14s} {'rebuilt':>14s}  result"]
    differ = 0
    for key in sorted(recorded):
        level, figure = key
        if key not in rebuilt:
            lines.append(f"{level:14s} {figure:28s} {recorded[key]:>14s} {'missing':>14s}  MISSING")
            differ += 1
            continue
        result = "same" if same(recorded[key], rebuilt[key]) else "DIFFERS"
        differ += result != "same"
        value = rebuilt[key]
        shown = f"{value:.6g}" if isinstance(value, float) else str(value)
        lines.append(f"{level:14s} {figure:28s} {recorded[key]:>14s} {shown:>14s}  {result}")
    for level in levels:
        lines.append(f"{level:14s} {'verdict':28s} {'':>14s} {str(rebuilt[(level, 'verdict')]):>14s}")

    text = "\n".join(lines) + "\n"
    pathlib.Path(args.out).write_text(text)
    print(text, end="")
    print(f"compare: {len(recorded)} recorded figures, {differ} differ or are missing")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())

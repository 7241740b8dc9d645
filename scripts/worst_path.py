#!/usr/bin/env python3
# Worst path excerpt of a sign-off timing report

import argparse
import re
import sys
from pathlib import Path

STAGE = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)?(?:[-\d.]+\s+)?([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


class ReportError(Exception):
    pass


def read_paths(path):
    text = Path(path).read_text()
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        lines = block.splitlines()
        start = lines[0].split(":", 1)[1].strip()
        end = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Endpoint: ")), None)
        group = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group: ")), "")
        slack = None
        for line in lines:
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
        if end is None or slack is None:
            raise ReportError(f"{path}: a path from {start} has no endpoint or no slack line")
        # Data stages lie between the launch clock pin and the data arrival line
        stages = []
        arrival_index = next((index for index, line in enumerate(lines) if "data arrival time" in line), None)
        if arrival_index is None:
            raise ReportError(f"{path}: the path from {start} has no data arrival line")
        launched = False
        for line in lines[:arrival_index]:
            match = STAGE.match(line)
            if not match:
                continue
            delay, time, edge, pin, cell = match.groups()
            if not launched:
                if pin.split("/")[0] == start.split(" ")[0] or pin.startswith(start):
                    launched = True
                else:
                    continue
            stages.append((float(delay), float(time), edge, pin, cell))
        paths.append({"start": start, "end": end, "group": group, "slack": slack, "stages": stages})
    if not paths:
        raise ReportError(f"{path}: no path found")
    return paths


def main():
    parser = argparse.ArgumentParser(description="Print the worst path of a timing report with its largest stages.")
    parser.add_argument("report", help="setup.rpt or hold.rpt of a sign-off timing folder")
    parser.add_argument("--group", default="clk", help="path group to take the worst path from (default clk)")
    parser.add_argument("--stages", type=int, default=3, help="largest stages to show")
    args = parser.parse_args()
    try:
        paths = [path for path in read_paths(args.report) if path["group"] == args.group]
        if not paths:
            raise ReportError(f"{args.report}: no path in group {args.group}")
        worst = min(paths, key=lambda path: path["slack"])
        if not worst["stages"]:
            raise ReportError(f"{args.report}: no data stage read on the worst path")
    except (OSError, ReportError) as error:
        print(f"worst_path: {error}", file=sys.stderr)
        return 1
    print(f"slack {worst['slack']:+.3f} ns, group {worst['group']}, {len(worst['stages'])} stages")
    print(f"  start {worst['start']}")
    print(f"  end   {worst['end']}")
    for delay, time, edge, pin, cell in sorted(worst["stages"], key=lambda stage: -stage[0])[:args.stages]:
        print(f"  {delay:7.3f} ns at {time:7.3f} {edge} {pin} ({cell})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

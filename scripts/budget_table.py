#!/usr/bin/env python3
# Tuner port budget table

import argparse
import re
import sys
from pathlib import Path

INSTANCES = ["u_tuner0", "u_tuner1", "u_tuner2", "u_tuner3"]
NOT_BUDGETED = {"clk"}


def fail(text):
    print(f"budget-table: {text}", file=sys.stderr)
    sys.exit(1)


def sdc_pattern(pattern):
    # Brackets in an SDC port name are bus indices, not a character class.
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def read_ports(netlist):
    text = Path(netlist).read_text()
    header = re.search(r"\bmodule\s+ddc_tuner\b(.*?)\bendmodule\b", text, re.S)
    if not header:
        fail(f"{netlist} holds no module ddc_tuner")
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", header.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if not name:
                continue
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports += [(f"{name}[{bit}]", direction) for bit in range(low, high + 1)]
            else:
                ports.append((name, direction))
    if not ports:
        fail(f"no ports found in {netlist}")
    return [port for port in ports if port[0] not in NOT_BUDGETED]


def read_budgets(sdc):
    collections = {}
    budgets = {}
    for number, line in enumerate(Path(sdc).read_text().splitlines(), 1):
        line = line.strip()
        found = re.match(r"set\s+(\w+)\s+\[get_ports\s+(.*)\]$", line)
        if found:
            collections[found.group(1)] = found.group(2).strip("{}").split()
            continue
        found = re.match(r"set_(input|output)_delay\s+(.*)$", line)
        if not found:
            continue
        direction, rest = found.groups()
        delay = re.search(r"-(max|min)\s+([-0-9.]+)\s+(.*)$", rest)
        if not delay:
            fail(f"{sdc}:{number}: no -max or -min delay in '{line}'")
        side, value, target = delay.group(1), float(delay.group(2)), delay.group(3).strip()
        if target.startswith("$"):
            if target[1:] not in collections:
                fail(f"{sdc}:{number}: {target} is not a port collection")
            patterns = collections[target[1:]]
        else:
            ports = re.match(r"\[get_ports\s+(.*)\]$", target)
            if not ports:
                fail(f"{sdc}:{number}: cannot read the ports of '{line}'")
            patterns = ports.group(1).strip("{}").split()
        for pattern in patterns:
            budgets.setdefault(direction, []).append((sdc_pattern(pattern), side, value))
    return budgets


def budget_of(budgets, port, direction):
    found = {}
    for pattern, side, value in budgets.get(direction, []):
        if pattern.match(port):
            found[side] = value
    if set(found) != {"max", "min"}:
        fail(f"{port} has no {direction} delay for both -max and -min in the tuner's SDC")
    return found


def read_uncertainty(sdc):
    text = Path(sdc).read_text()
    values = {}
    for side in ("setup", "hold"):
        found = re.search(rf"set_clock_uncertainty\s+-{side}\s+([0-9.]+)", text)
        if not found:
            fail(f"{sdc} sets no {side} uncertainty")
        values[side] = float(found.group(1))
    return values


def figure(text):
    return None if text == "-" else float(text)


def read_report(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end of report":
        fail(f"{path} is incomplete")
    report = {"means": {}, "ports": {}}
    in_ports = False
    for line_number, line in enumerate(lines, 1):
        if line.startswith("Tuner ports"):
            in_ports = True
            continue
        if in_ports and not line.strip():
            in_ports = False
            continue
        if in_ports:
            fields = line.split()
            if len(fields) != 14 or fields[0] != "port":
                fail(f"{path}:{line_number}: cannot read '{line}'")
            try:
                values = [figure(field) for field in fields[4:12]]
            except ValueError:
                fail(f"{path}:{line_number}: a figure is not a number in '{line}'")
            report["ports"][(fields[1], fields[2])] = (fields[3], values)
            continue
        found = re.match(r"(period|tuner_clock_mean|top:|tuner:)\s+(.*)$", line)
        if not found:
            continue
        key, rest = found.groups()
        if key == "period":
            report["period"] = float(rest.split()[0])
        elif key == "tuner_clock_mean":
            instance, value = rest.split()
            report["means"][instance] = float(value)
        else:
            report[key.rstrip(":")] = rest
    for key in ("period", "top", "tuner"):
        if key not in report:
            fail(f"{path} has no {key} line")
    if sorted(report["means"]) != INSTANCES:
        fail(f"{path} lacks the mean clock arrival of some tuner")
    return report


def worst(values, pick):
    present = [value for value in values if value is not None]
    return pick(present) if present else None


def setup_figure(direction, values, mean, period, uncertainty):
    arrival_rise, arrival_fall, slack_rise, slack_fall = values[:4]
    if direction == "input":
        arrival = worst([arrival_rise, arrival_fall], max)
        return None if arrival is None else arrival - mean
    required = worst([None if slack is None or arrival is None else slack + arrival
                      for slack, arrival in ((slack_rise, arrival_rise), (slack_fall, arrival_fall))], min)
    return None if required is None else period + mean - uncertainty - required


def hold_figure(direction, values, mean, uncertainty):
    arrival_rise, arrival_fall, slack_rise, slack_fall = values[4:]
    if direction == "input":
        arrival = worst([arrival_rise, arrival_fall], min)
        return None if arrival is None else arrival - mean
    required = worst([None if slack is None or arrival is None else arrival - slack
                      for slack, arrival in ((slack_rise, arrival_rise), (slack_fall, arrival_fall))], max)
    return None if required is None else mean + uncertainty - required


def cell(value):
    return "none" if value is None else f"{value:.3f}"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.sdc, args.top_sdc, args.netlist, args.setup, args.hold):
        if not Path(path).is_file():
            fail(f"missing input {path}")
    print(f"budget-table: reading {args.netlist}, {args.sdc}, {args.setup} and {args.hold}", flush=True)

    # Gather ports, budgets and flat figures
    ports = read_ports(args.netlist)
    budgets = read_budgets(args.sdc)
    uncertainty = read_uncertainty(args.top_sdc)
    setup = read_report(args.setup)
    hold = read_report(args.hold)

    setup_rows = [["Port", "Instance", "Budget (ns)", "Flat (ns)", "Margin (ns)", "Inside budget"]]
    hold_rows = [["Port", "Instance", "Budget (ns)", "Flat (ns)", "Margin (ns)", "Inside budget"]]
    counts = {"setup": [0, 0], "hold": [0, 0]}
    for instance in INSTANCES:
        for port, direction in ports:
            budget = budget_of(budgets, port, direction)
            for side, report, rows in (("setup", setup, setup_rows), ("hold", hold, hold_rows)):
                if (instance, port) not in report["ports"]:
                    fail(f"{instance}/{port} is missing from the {side} report")
                reported_direction, values = report["ports"][(instance, port)]
                if reported_direction != direction:
                    fail(f"{instance}/{port} is an {reported_direction} in the report and an {direction} in the netlist")
                mean = report["means"][instance]
                if side == "setup":
                    flat = setup_figure(direction, values, mean, report["period"], uncertainty["setup"])
                    margin = None if flat is None else budget["max"] - flat
                    limit = budget["max"]
                else:
                    flat = hold_figure(direction, values, mean, uncertainty["hold"])
                    margin = None if flat is None else flat - budget["min"]
                    limit = budget["min"]
                if margin is None:
                    verdict = "untimed"
                    counts[side][1] += 1
                elif margin >= 0:
                    verdict = "yes"
                else:
                    verdict = "no"
                    counts[side][0] += 1
                rows.append([f"``{port}``", instance, f"{limit:.3f}", cell(flat), cell(margin), verdict])

    # Write the table
    generator = (f".. Generated by scripts/budget_table.py from {args.setup} (top {setup['top']}; "
                 f"tuner {setup['tuner']}) and {args.hold} (top {hold['top']}; tuner {hold['tuner']})")
    lines = [
        generator,
        "",
        "Tuner port budget table",
        "=======================",
        "",
        f"Every port of ``ddc_tuner`` in all four instances, against its budget in ``{args.sdc}``.",
        "Every time counts from the mean clock arrival at the registers of the port's own tuner,",
        "as the budgets do. The flat figures come from the flat timing of both levels in the",
        "functional mode, setup at the slow corner and hold at the fast one. An input is timed at",
        "the tuner's first cell behind the pin and an output at the tuner's cell that drives it,",
        "so the short wire between that cell and the pin counts as outside.",
        "",
    ]
    if setup["top"].startswith("placed"):
        lines += [
            "These figures rest on the placed top, with its placement estimate in place of extracted",
            "wires and its registers clocked ideally at the tuners' mean clock arrival, because the",
            "top has no clock tree yet.",
            "",
        ]
    lines += [
        "Setup",
        "-----",
        "",
        "For an input, the flat figure is the late arrival at the tuner pin, launched by the top",
        "register on its own clock, less the mean clock arrival at the tuner's registers. For an",
        "output, it is the period plus that mean, less the setup uncertainty and the required time at",
        "the pin, which is the path from the pin to the capturing top register plus its setup time.",
        "The margin is the budget (the -max delay) less the flat figure.",
        "",
    ]
    lines += table(setup_rows)
    lines += [
        "",
        "Hold",
        "----",
        "",
        "For an input, the flat figure is the early arrival at the tuner pin less the mean clock",
        "arrival at the tuner's registers. For an output, it is that mean plus the hold uncertainty,",
        "less the early required time at the pin, which the capturing top register's hold time and",
        "the shortest path from the pin set. The margin is the flat figure less the budget (the -min",
        "delay). A port is untimed where no path in the functional mode passes it, because it is",
        "held by case analysis or not yet connected at the top.",
        "",
    ]
    lines += table(hold_rows)
    lines += [
        "",
        f"Ports outside their budget: {counts['setup'][0] + counts['hold'][0]} "
        f"({counts['setup'][0]} in setup, {counts['hold'][0]} in hold, "
        f"{counts['setup'][1]} untimed in setup and {counts['hold'][1]} in hold).",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"budget-table: {len(ports)} ports in {len(INSTANCES)} instances, "
          f"{counts['setup'][0]} outside the setup budget and {counts['hold'][0]} outside the hold budget, "
          f"{counts['setup'][1]} untimed; wrote {args.out}")


if __name__ == "__main__":
    main()

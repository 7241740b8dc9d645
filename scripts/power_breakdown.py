#!/usr/bin/env python3
"""Power breakdown of a per-instance power table."""

import argparse
import collections
import re
import sys

GROUPS = ("clock", "sequential", "combinational", "macro")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
MACRO = re.compile(r"^RM_IHPSG13_")
# Output pins of the kit's cells; every other pin of a cell is an input
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[.(){},]")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


def fail(text):
    print(f"power: {text}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_instances(path):
    rows = []
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{path} has no instance table header")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                rows.append((plain(fields[0]), fields[1], *(float(value) for value in fields[2:5])))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_netlist(path):
    """Cells and connections of a flat netlist: {instance: (cell, {pin: net})}."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    ports = set()
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "input":
            ports.update(plain(token) for token in tokens[1:] if token not in "[],")
        if tokens[0] in KEYWORDS or len(tokens) < 3 or tokens[2] != "(":
            continue
        cell, name = tokens[0], plain(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == "." and index + 2 < len(tokens):
                pin = tokens[index + 1]
                depth, index, parts = 0, index + 2, []
                while index < len(tokens):
                    token = tokens[index]
                    depth += token == "("
                    depth -= token == ")"
                    if depth == 0:
                        break
                    if token not in "(){},":
                        parts.append(plain(token))
                    index += 1
                if len(parts) == 1:
                    pins[pin] = parts[0]
            index += 1
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path} holds no cell instance")
    return instances, ports


def clock_network(instances, roots):
    """Instances whose outputs carry a clock, from the root nets through anything but registers."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    network = set()
    queue = collections.deque(roots)
    seen = set(roots)
    while queue:
        net = queue.popleft()
        for name, pin in loads[net]:
            cell, pins = instances[name]
            if SEQUENTIAL.match(cell) or MACRO.match(cell) or cell.startswith("ddc_"):
                continue
            if CLOCK_GATE.match(cell) and pin != "CLK":
                continue
            network.add(name)
            for out_pin, out_net in pins.items():
                if out_pin in OUTPUT_PINS and out_net not in seen:
                    seen.add(out_net)
                    queue.append(out_net)
    return network


def clock_source(instances, drivers, net):
    """The clock gate that a clock net comes through, past buffers and inverters, if any."""
    for _ in range(200):
        driver = drivers.get(net)
        if driver is None:
            return None
        cell, pins = instances[driver]
        if CLOCK_GATE.match(cell):
            return driver
        if not re.match(r"^sg13g2_(buf|inv|dlygate)", cell) or "A" not in pins:
            return None
        net = pins["A"]
    return None


def read_gate_openings(path, clock):
    """Share of the clock's cycles in which each clock gate opens.

    The estimate's table gives it, and from sign-off's activity file it is the gated clock's
    transitions over the clock port's.
    """
    openings = {}
    try:
        with open(path) as handle:
            if path.endswith(".tsv"):
                handle.readline()
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    openings[plain(fields[0])] = float(fields[2])
                return openings
            pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
            densities = {}
            for line in handle:
                match = pattern.match(line)
                if match:
                    densities[plain(match.group(1))] = float(match.group(2))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not densities.get(clock):
        fail(f"{path} has no activity for the clock port {clock}")
    for pin, density in densities.items():
        if pin.endswith(".GCLK"):
            openings[pin[:-5]] = density / densities[clock]
    return openings


def tuner_figure(value):
    """A tuner's figure in W: a number in mW, or the total of an instance table."""
    try:
        return float(value) * 1e-3
    except ValueError:
        return sum(row[2] + row[3] + row[4] for row in read_instances(value))


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" if column == 0 else f"{cell:>{width}}"
                             for column, (cell, width) in enumerate(zip(header, widths))), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" if column == 0 else f"{cell:>{width}}"
                               for column, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def percent(share):
    return f"{100 * share:.2f} %" if share < 0.01 else f"{100 * share:.1f} %"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True,
                        help="instance table (instance, cell, internal, switching, leakage, total in W)")
    parser.add_argument("--netlist", required=True, help="flat netlist of the same layout")
    parser.add_argument("--gates",
                        help="clock gate activity: the estimate's clock_gates.tsv or sign-off's activity.tcl")
    parser.add_argument("--tuner", help="each tuner instance's figure, in mW or as an instance table")
    parser.add_argument("--clock", default="clk", help="clock port")
    parser.add_argument("--title", default="Power breakdown")
    parser.add_argument("--out", help="summary file")
    args = parser.parse_args()

    # Read the table and the netlist
    print(f"power: reading {args.instances} and {args.netlist}", flush=True)
    rows = read_instances(args.instances)
    instances, ports = read_netlist(args.netlist)
    if args.clock not in ports:
        fail(f"{args.netlist} has no input port {args.clock}")
    missing = [row[0] for row in rows if row[0] not in instances and not re.match(r"^sg13g2_(fill|decap)_", row[1])]
    if len(missing) > 0.01 * len(rows):
        fail(f"{len(missing)} of {len(rows)} instances are not in {args.netlist}, such as {missing[0]}")
    network = clock_network(instances, [args.clock])

    # Sum by group, kind and unit
    groups = {group: [0.0, 0.0, 0.0] for group in GROUPS}
    units = collections.defaultdict(lambda: dict.fromkeys(GROUPS, 0.0))
    tuners = []
    for name, cell, *kinds in rows:
        if cell == "ddc_tuner":
            tuners.append(name)
            continue
        if MACRO.match(cell):
            group = "macro"
        elif name in network or CLOCK_GATE.match(cell):
            group = "clock"
        elif SEQUENTIAL.match(cell):
            group = "sequential"
        else:
            group = "combinational"
        for index, value in enumerate(kinds):
            groups[group][index] += value
        unit = name.split(".")[0] if "." in name else "top-level"
        units[unit][group] += sum(kinds)
    total = sum(sum(values) for values in groups.values())

    lines = [args.title, "=" * len(args.title), "", f"The figures are summed from {args.instances}.", ""]
    tuner_total = 0.0
    if tuners:
        if not args.tuner:
            fail(f"{len(tuners)} tuner instances need a figure from --tuner")
        each = tuner_figure(args.tuner)
        tuner_total = each * len(tuners)
        lines.append(f"The {len(tuners)} tuner instances count at {milliwatts(each)} mW each ({args.tuner}).")
        lines.append("")
    lines.append(f"Total: {milliwatts(total + tuner_total)} mW")
    lines.append("")

    # Groups by kind
    header = ["group", "internal", "switching", "leakage", "total", "share"]
    body = []
    for group in GROUPS:
        values = groups[group]
        body.append([group, *map(milliwatts, values), milliwatts(sum(values)),
                     f"{100 * sum(values) / (total + tuner_total):.1f} %"])
    if tuners:
        body.append([f"tuners ({len(tuners)})", "", "", "", milliwatts(tuner_total),
                     f"{100 * tuner_total / (total + tuner_total):.1f} %"])
    sums = [sum(groups[group][index] for group in GROUPS) for index in range(3)]
    body.append(["total", *map(milliwatts, sums), milliwatts(total + tuner_total), "100.0 %"])
    lines += ["Groups (mW)", "-----------", "", table(header, body), ""]

    # Units by group
    header = ["unit", *GROUPS, "total"]
    body = []
    for unit, values in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        body.append([unit, *(milliwatts(values[group]) for group in GROUPS), milliwatts(sum(values.values()))])
    lines += ["Units (mW)", "----------", "", table(header, body), ""]

    # Clock gating
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    flops = [name for name, (cell, pins) in instances.items() if SEQUENTIAL.match(cell) and "CLK" in pins]
    fed = collections.Counter()
    for name in flops:
        source = clock_source(instances, drivers, instances[name][1]["CLK"])
        if source:
            fed[source] += 1
    gated = sum(fed.values())
    gates = sorted(name for name, (cell, _) in instances.items() if CLOCK_GATE.match(cell))
    lines += ["Clock gating", "------------", ""]
    lines.append(f"{gated} of {len(flops)} flops ({100 * gated / max(len(flops), 1):.1f} %) are clocked through "
                 f"{len(gates)} clock gates.")
    openings = read_gate_openings(args.gates, args.clock) if args.gates else {}
    if openings:
        missing = [gate for gate in gates if gate not in openings]
        if missing:
            fail(f"no activity for {len(missing)} clock gates, such as {missing[0]}, in {args.gates}")
        clocked = len(flops) - gated + sum(fed[gate] * openings[gate] for gate in gates)
        lines.append(f"On the workload the flops see {100 * clocked / max(len(flops), 1):.1f} % of the clock edges "
                     "that they would see ungated.")
    lines.append("")
    header = ["clock gate", "flops", "open"]
    body = [[gate, str(fed[gate]), percent(openings[gate]) if gate in openings else "-"] for gate in gates]
    lines += [table(header, body), ""]

    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"power: wrote {args.out}")


if __name__ == "__main__":
    main()

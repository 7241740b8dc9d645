#!/usr/bin/env python3
# Cell area of the tuner's synthesized netlist by unit, by kind and, within u_fir, by function
#
# The netlist is the flat one that enters the floorplan. Cell sizes come from the LEF views, and
# each plain flop counts as its scan twin, as in the floorplan check's starting utilization.
# Registers keep their RTL names; a combinational cell counts with the registers that it feeds:
# the cell's area goes in equal shares to the functions of the registers, clock gates, macro pins
# and ports at the ends of its forward cone. Within u_fir a cell that feeds the pre-add registers
# is a read select while all the sample bits in its backward cone have one bit index, and part of
# a pre-adder once it combines bits of two indices. Likewise a cell in front of the pair registers
# is part of the tap select while its backward cone holds tap bits of one index and no pre-add
# register.

import argparse
import collections
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Library, CheckError  # noqa: E402

PLAIN_FLOP = re.compile(r"^sg13g2_df")
FLOP = re.compile(r"^sg13g2_(s?df|dl)")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp")

# Functions of u_fir's registers, gates and instances, first match wins
FIR_FUNCTIONS = [
    ("window", r"^u_fir\.(window_[iq]|write_ptr|base_q|phase|g_entry|g_bank|bank_|u_window_gate|u_bank_gate)"),
    ("read selects", r"^u_fir\.(near_|far_|pick_sel)"),
    ("pre-adders", r"^u_fir\.(pre_|u_pre_gate)"),
    ("tap cache", r"^u_fir\.(cache_|hit_q|g_cache|tap_q)"),
    ("multipliers", r"^u_fir\.(pair_|u_mul_gate)"),
    ("accumulators", r"^u_fir\.(acc_[iq]|u_acc_gate)"),
    ("round and saturate", r"^u_fir\.(u_[iq]\b|u_[iq]\[|u_out_gate)"),
    ("SRAM port and control", r"^u_fir\."),
]

# Kind of the logic in front of a register, by its name, first match wins
SELECT_REGISTERS = re.compile(
    r"^u_fir\.(pre_|tap_q|cache_word|near_|far_)|^u_config\.(g_entry|freq|phase_off|set_sel|avg_k|enable)")
ARITHMETIC_REGISTERS = re.compile(
    r"^u_fir\.(pair_|acc_[iq]|u_[iq]\b|u_[iq]\[)|^u_hb1\.g_part\.(sum|inner|outer|centre)|^u_hb1\.w_out|"
    r"^u_hb2\.(pair_sum_q|centre_q|v_[iq]\b|v_[iq]\[)|^u_mixer\.lane|^u_nco\.accum_q|"
    r"^u_power\.(average|delta|power|est_data)")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    # u_fir.window_i[3][7]$_DFF_PN0_ -> u_fir.window_i
    name = re.sub(r"\$.*$", "", instance)
    return re.sub(r"\[[^\]]*\]", "", name)


def read_netlist(path, top):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = dict(re.findall(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, flags=re.S))
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")
    body = modules[top]
    ports = set()
    for kind, names in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
        for name in re.sub(r"\[[^\]]*\]", " ", names).replace(",", " ").split():
            ports.add(name)
    instances = {}
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
            if match:
                assigns.append((match.group(1).strip(), match.group(2).strip()))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        master, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
        if master in modules:
            raise CheckError(f"{path}: {top} is hierarchical ({name} is a {master}), which is not read")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, flags=re.S):
            connections[pin] = net.strip()
        instances[name] = (master, connections)
    if not instances:
        raise CheckError(f"{path}: {top} has no instances")
    return instances, assigns, ports


def net_key(net):
    net = net.strip()
    if net.startswith("\\"):
        return net[1:].strip()
    return net


def analyse(netlist, top, library):
    instances, assigns, ports = read_netlist(netlist, top)

    # Drivers and loads of each net
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        macro = library.macro(master)
        for pin, net in pins.items():
            if not net or net.startswith("1'b") or net.startswith("{"):
                continue
            direction = macro.pin_direction(pin)
            if direction == "OUTPUT":
                driver[net_key(net)] = name
            elif direction == "INPUT":
                loads[net_key(net)].append((name, pin))
            elif direction == "":
                raise CheckError(f"{master} pin {pin} has no direction in the LEF")
    # Plain assigns join two nets: a load of the right-hand net also loads the left
    alias = {}
    for left, right in assigns:
        if right.startswith("1'b") or right.startswith("{") or left.startswith("{"):
            continue
        alias[net_key(right)] = alias.get(net_key(right), []) + [net_key(left)]

    def sink_nets(net, seen=None):
        yield net
        for other in alias.get(net, []):
            yield from sink_nets(other)

    def is_comb(name):
        master = instances[name][0]
        macro = library.macro(master)
        return macro.cell_class != "BLOCK" and not FLOP.match(master) and not CLOCK_GATE.match(master)

    def sink_group(name):
        master = instances[name][0]
        if library.macro(master).cell_class == "BLOCK":
            return name
        if CLOCK_GATE.match(master):
            return re.sub(r"\.u_cell$", "", name)
        return register_name(name)

    # Forward cone: the sink groups of each combinational cell
    comb = [name for name in instances if is_comb(name)]
    fanout = {}
    for name in comb:
        outs = []
        for pin, net in instances[name][1].items():
            if library.macro(instances[name][0]).pin_direction(pin) == "OUTPUT":
                for sink_net in sink_nets(net_key(net)):
                    outs.extend(loads.get(sink_net, []))
                    if sink_net in ports:
                        outs.append(("port:" + sink_net, None))
        fanout[name] = outs
    sinks = {}

    def forward(name):
        if name in sinks:
            return sinks[name]
        stack = [(name, iter(fanout[name]))]
        pending = {name: set()}
        while stack:
            current, items = stack[-1]
            advanced = False
            for load, pin in items:
                if load.startswith("port:"):
                    pending[current].add(load)
                elif load in sinks:
                    pending[current] |= sinks[load]
                elif is_comb(load):
                    if load in pending:
                        raise CheckError(f"combinational loop through {load}")
                    pending[load] = set()
                    stack.append((load, iter(fanout[load])))
                    advanced = True
                    break
                else:
                    pending[current].add(sink_group(load))
            if not advanced:
                stack.pop()
                sinks[current] = frozenset(pending.pop(current))
                if stack:
                    pending[stack[-1][0]] |= sinks[current]
        return sinks[name]

    for name in comb:
        forward(name)

    # Backward cone within u_fir: bit indices of the samples and taps that reach each cell, and
    # whether a pre-add register does
    source_tag = re.compile(r"^u_fir\.(window_[iq]|bank_[iq]|cache_word|tap_q|pre_\w+)\S*?\[(\d+)\]\$")
    bits = {}

    def tag_of(source):
        match = source_tag.match(source)
        if not match:
            return None
        kind = match.group(1)
        if kind.startswith("pre_"):
            return ("pre", 0)
        if kind in ("cache_word", "tap_q"):
            return ("tap", int(match.group(2)))
        return ("sample", int(match.group(2)))

    def backward(name):
        if name in bits:
            return bits[name]
        stack = [name]
        order = []
        seen = {name}
        while stack:
            current = stack.pop()
            order.append(current)
            master, pins = instances[current]
            macro = library.macro(master)
            for pin, net in pins.items():
                if macro.pin_direction(pin) != "INPUT":
                    continue
                source = driver.get(net_key(net))
                if source is None or source in seen:
                    continue
                if is_comb(source) and source not in bits:
                    seen.add(source)
                    stack.append(source)
        # Iterate to a fixed point, since the discovery order need not put drivers first
        changed = True
        while changed:
            changed = False
            for current in reversed(order):
                own = set(bits.get(current, set()))
                master, pins = instances[current]
                macro = library.macro(master)
                for pin, net in pins.items():
                    if macro.pin_direction(pin) != "INPUT":
                        continue
                    source = driver.get(net_key(net))
                    if source is None:
                        continue
                    if is_comb(source):
                        own |= bits.get(source, set())
                    else:
                        tag = tag_of(source)
                        if tag:
                            own.add(tag)
                if own != bits.get(current):
                    bits[current] = own
                    changed = True
        return bits[name]

    return instances, comb, sinks, backward


def fir_function(group):
    for function, pattern in FIR_FUNCTIONS:
        if re.match(pattern, group):
            return function
    return None


def unit_of(name, units):
    head = name.split(".")[0]
    return head if head in units else "(own)"


def main():
    parser = argparse.ArgumentParser(description="Cell area of the tuner's netlist by unit, kind and FIR function.")
    parser.add_argument("--netlist", required=True, action="append", help="flat synthesized netlist (repeat)")
    parser.add_argument("--label", required=True, action="append", help="column name of each netlist")
    parser.add_argument("--top", default="ddc_tuner")
    parser.add_argument("--out", help="report file (default: standard output)")
    args = parser.parse_args()
    if len(args.netlist) != len(args.label):
        parser.error("give one --label for each --netlist")

    platform = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "ihp-sg13g2" / "lef"
    kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
    lefs = [platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef",
            kit / "sg13g2_sram" / "lef" / "RM_IHPSG13_1P_1024x32_c2_bm_bist.lef"]
    library = Library()
    for lef in lefs:
        if not lef.is_file():
            print(f"area_breakdown: missing LEF {lef}", file=sys.stderr)
            return 1
        library.read(lef)

    columns = []
    try:
        for netlist, label in zip(args.netlist, args.label):
            print(f"area_breakdown: reading {netlist}", file=sys.stderr)
            instances, comb, sinks, backward = analyse(netlist, args.top, library)
            units = sorted({name.split(".")[0] for name in instances if "." in name})
            by_unit = collections.Counter()
            by_kind = collections.Counter()
            by_fir = collections.Counter()
            fir_kind = collections.Counter()
            counts = collections.Counter()
            shared_fir = 0.0
            unread = 0
            for name, (master, pins) in instances.items():
                macro = library.macro(master)
                if macro.cell_class == "BLOCK":
                    continue
                if PLAIN_FLOP.match(master):
                    macro = library.macros.get(re.sub(r"^sg13g2_d", "sg13g2_sd", master), macro)
                area = macro.width * macro.height
                unit = unit_of(name, units)
                by_unit[unit] += area
                counts[unit] += 1
                if FLOP.match(master):
                    kind = "scan flip-flops"
                    shares = {register_name(name): 1.0}
                elif CLOCK_GATE.match(master):
                    kind = "clock gates"
                    shares = {re.sub(r"\.u_cell$", "", name): 1.0}
                else:
                    groups = sinks[name]
                    if not groups:
                        unread += 1
                        groups = frozenset(["(unread)"])
                    shares = {group: 1.0 / len(groups) for group in groups}
                    kind = None
                # Kind of a combinational cell, in shares by the registers that it feeds
                if kind:
                    by_kind[kind] += area
                else:
                    for group, share in shares.items():
                        if SELECT_REGISTERS.match(group):
                            by_kind["selects"] += area * share
                        elif ARITHMETIC_REGISTERS.match(group):
                            by_kind["arithmetic"] += area * share
                        else:
                            by_kind["other logic"] += area * share
                if unit != "u_fir":
                    continue
                functions = collections.Counter()
                for group, share in shares.items():
                    function = fir_function(group) or "outside u_fir"
                    functions[function] += share
                if kind is None and set(functions) == {"pre-adders"}:
                    tags = backward(name)
                    if len({bit for source, bit in tags if source == "sample"}) <= 1 and ("pre", 0) not in tags:
                        functions = collections.Counter({"read selects": 1.0})
                elif kind is None and set(functions) == {"multipliers"}:
                    tags = backward(name)
                    if ("pre", 0) not in tags and len({bit for source, bit in tags if source == "tap"}) == 1:
                        functions = collections.Counter({"tap cache": 1.0})
                if len(functions) > 1:
                    shared_fir += area
                for function, share in functions.items():
                    by_fir[function] += area * share
                    fir_kind[(function, kind or "logic")] += area * share
            columns.append({"label": label, "netlist": netlist, "by_unit": by_unit, "by_kind": by_kind,
                            "by_fir": by_fir, "counts": counts, "shared_fir": shared_fir,
                            "unread": unread, "cells": len(instances)})
    except CheckError as error:
        print(f"area_breakdown: {error}", file=sys.stderr)
        return 1

    lines = []

    def table(title, keys, field):
        lines.append(title)
        header = f"{'':32s}" + "".join(f"{column['label']:>14s}" for column in columns)
        if len(columns) == 2:
            header += f"{'change':>14s}"
        lines.append(header)
        for key in keys:
            values = [column[field].get(key, 0.0) for column in columns]
            row = f"{key:32s}" + "".join(f"{value:14,.0f}" for value in values)
            if len(columns) == 2:
                row += f"{values[1] - values[0]:+14,.0f}"
            lines.append(row)
        totals = [sum(column[field].values()) for column in columns]
        row = f"{'total':32s}" + "".join(f"{value:14,.0f}" for value in totals)
        if len(columns) == 2:
            row += f"{totals[1] - totals[0]:+14,.0f}"
        lines.append(row)
        lines.append("")

    lines.append("Cell area in um2 (LEF sizes; plain flops as their scan twins; SRAM left out)")
    for column in columns:
        lines.append(f"  {column['label']}: {column['netlist']} ({column['cells']} instances, "
                     f"{column['unread']} cells that feed nothing)")
    lines.append("")
    unit_keys = sorted({key for column in columns for key in column["by_unit"]})
    table("By unit", unit_keys, "by_unit")
    kind_keys = ["scan flip-flops", "clock gates", "selects", "arithmetic", "other logic"]
    table("By kind", kind_keys, "by_kind")
    fir_keys = [function for function, _ in FIR_FUNCTIONS] + ["outside u_fir"]
    table("u_fir by function", fir_keys, "by_fir")
    for column in columns:
        lines.append(f"  {column['label']}: {column['shared_fir']:,.0f} um2 of u_fir's cells feed more "
                     f"than one function and are split in equal shares")
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

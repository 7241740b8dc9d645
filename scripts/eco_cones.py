#!/usr/bin/env python3
"""Functional patch of a synthesized netlist against its earlier version."""

import argparse
import fnmatch
import random
import re
import sys
from collections import defaultdict


# Liberty: directions, functions and sequential cells

def read_liberty(path, cells):
    """Add every cell of a Liberty file to cells: name -> {pins, functions, sequential}."""
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|(\w+)\s*:\s*"?([^";\n]*)"?\s*;|\{|\}')
    stack = []
    cell = None
    pin = None
    for match in token.finditer(text):
        whole = match.group(0)
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip()
            stack.append((kind, name))
            if kind == "cell":
                cell = cells.setdefault(name, {"pins": {}, "functions": {}, "sequential": False})
            elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin = name
                cell["pins"].setdefault(pin, "input")
            elif kind in ("ff", "latch", "statetable", "memory") and cell is not None:
                cell["sequential"] = True
        elif match.group(3):
            key, value = match.group(3), match.group(4).strip()
            if cell is not None and pin is not None and len(stack) == 3:
                if key == "direction":
                    cell["pins"][pin] = value
                elif key == "function":
                    cell["functions"][pin] = value
        elif whole == "{":
            stack.append(("", ""))
        elif whole == "}":
            if stack:
                kind, _ = stack.pop()
                if kind in ("pin", "bus") and len(stack) == 2:
                    pin = None
                elif kind == "cell":
                    cell = None
    return cells


def compile_function(text):
    """Liberty function as a Python expression over the pin names, on bit-parallel integers."""
    text = text.replace("'", "")
    out = []
    position = 0
    for match in re.finditer(r"[A-Za-z_]\w*|[!&|^*+()]|[01]|\s+", text):
        if match.start() != position:
            raise ValueError(f"unparsed function {text!r}")
        position = match.end()
        item = match.group(0)
        if item.isspace():
            continue
        out.append({"!": "~", "*": "&", "+": "|", "0": "ZERO", "1": "ONES"}.get(item, item))
    if position != len(text):
        raise ValueError(f"unparsed function {text!r}")
    return compile(" ".join(out), text, "eval")


# Gate-level Verilog as written by synthesis

def split_connection(text):
    """Net names of one port connection, most significant bit first."""
    text = text.strip()
    if text.startswith("{"):
        inner = text[1:-1]
        parts = re.findall(r"\\\S+\s*(?:\[\d+\])?|[\w$.]+(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+", inner)
        return [normalize_net(part) for part in parts]
    if text == "":
        return []
    return [normalize_net(text)]


def normalize_net(text):
    text = text.strip()
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F]+)", text)
    if constant:
        if constant.group(1) != "1":
            raise ValueError(f"wide constant {text} in a connection")
        return "1'b" + str(int(constant.group(3), 16 if constant.group(2) == "h" else 2))
    if text.startswith("\\"):
        name, _, rest = text[1:].partition(" ")
        rest = rest.strip()
        return name + rest.replace(" ", "")
    return text.replace(" ", "")


def read_netlist(path, top):
    """Ports and instances of the top module: {inst: (master, {pin: [nets]})}."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+\\?%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not module:
        raise ValueError(f"{path}: no module {top}")
    body = module.group(1)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\b", body, re.M):
        raise ValueError(f"{path}: assign statements are not read")
    instances = {}
    for master, name, connections in re.findall(
            r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = split_connection(value)
        instances[name] = (master, pins)
    return ports, instances


# Design graph

class Design:
    def __init__(self, path, top, cells):
        self.ports, self.instances = read_netlist(path, top)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                raise ValueError(f"no view of {master} ({name})")
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    pin_name = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    if net.startswith("1'b"):
                        continue
                    if cells[master]["pins"].get(pin) == "output":
                        if net in self.driver:
                            raise ValueError(f"net {net} has two drivers")
                        self.driver[net] = ("pin", name, pin_name)
                    else:
                        self.loads[net].append(("pin", name, pin_name))

    def kind(self, name):
        """comb, buffer, tie, register or macro."""
        master = self.instances[name][0]
        view = self.cells[master]
        outputs = [pin for pin, direction in view["pins"].items() if direction == "output"]
        if not master.startswith("sg13g2_"):
            return "macro"
        if view["sequential"] or master.startswith("sg13g2_slgcp"):
            return "register"
        if len(outputs) == 1 and view["functions"].get(outputs[0]) in ("0", "1"):
            return "tie"
        if master.startswith("sg13g2_buf_"):
            return "buffer"
        return "comb"

    def pin_nets(self, name):
        """(pin, net) of every single-bit pin of an instance."""
        master, pins = self.instances[name]
        for pin, nets in pins.items():
            for bit, net in enumerate(reversed(nets)):
                yield (pin if len(nets) == 1 else f"{pin}[{bit}]"), net

    def boundary(self, net):
        """Name of the signal behind a net: a register or macro output, a port or a constant."""
        while True:
            if net.startswith("1'b"):
                return "const:" + net[3:]
            source = self.driver.get(net)
            if source is None:
                raise ValueError(f"net {net} has no driver")
            if source[0] == "port":
                return "port:" + source[1]
            _, name, pin = source
            kind = self.kind(name)
            if kind == "buffer":
                net = dict(self.pin_nets(name))["A"]
                continue
            if kind == "tie":
                function = self.cells[self.instances[name][0]]["functions"][pin]
                return "const:" + function
            if kind in ("register", "macro"):
                return f"{kind}:{name}:{pin}"
            return None

    def through_repeaters(self, net):
        """The net ahead of synthesis's fanout buffers and inverter pairs, which the layout's own
        repair replaces."""
        while True:
            source = self.driver.get(net)
            if net.startswith("1'b") or source is None or source[0] != "pin":
                return net
            master = self.instances[source[1]][0]
            if self.kind(source[1]) == "buffer":
                net = dict(self.pin_nets(source[1]))["A"]
                continue
            if master.startswith("sg13g2_inv_"):
                inner = dict(self.pin_nets(source[1]))["A"]
                inner_source = self.driver.get(inner)
                if inner_source and inner_source[0] == "pin" and \
                        self.instances[inner_source[1]][0].startswith("sg13g2_inv_"):
                    net = dict(self.pin_nets(inner_source[1]))["A"]
                    continue
            return net

    def endpoints(self):
        """Register and macro input pins and output ports, each with its net."""
        found = {}
        for name in self.instances:
            if self.kind(name) not in ("register", "macro"):
                continue
            master = self.instances[name][0]
            for pin, net in self.pin_nets(name):
                base = pin.split("[")[0]
                if self.cells[master]["pins"].get(base) != "output":
                    found[f"{name}/{pin}"] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[port] = port
        return found


def simulate(design, words, seed, order_cache, held):
    """Values of every net for random values of every boundary signal, held ports aside."""
    mask = (1 << words) - 1
    values = {}
    boundary_values = {f"port:{port}": (mask if level else 0) for port, level in held.items()}

    def boundary_value(key):
        if key not in boundary_values:
            if key == "const:0":
                boundary_values[key] = 0
            elif key == "const:1":
                boundary_values[key] = mask
            else:
                # the value of a signal depends on its name alone, so both designs see the same
                boundary_values[key] = random.Random(f"{seed}:{key}").getrandbits(words)
        return boundary_values[key]

    sys.setrecursionlimit(100000)

    def value(net):
        if net in values:
            return values[net]
        if net.startswith("1'b"):
            result = mask if net.endswith("1") else 0
        else:
            source = design.driver.get(net)
            if source is None:
                raise ValueError(f"net {net} has no driver")
            if source[0] == "port":
                result = boundary_value("port:" + source[1])
            else:
                _, name, pin = source
                kind = design.kind(name)
                if kind in ("register", "macro"):
                    result = boundary_value(f"{kind}:{name}:{pin}")
                else:
                    master = design.instances[name][0]
                    function = design.cells[master]["functions"].get(pin)
                    if function is None:
                        raise ValueError(f"{master}/{pin} has no function")
                    code = order_cache.get((master, pin))
                    if code is None:
                        code = order_cache[(master, pin)] = compile_function(function)
                    scope = {"ZERO": 0, "ONES": mask}
                    for input_pin, input_net in design.pin_nets(name):
                        if design.cells[master]["pins"].get(input_pin) != "output":
                            scope[input_pin] = value(input_net)
                    result = eval(code, {}, scope) & mask
        values[net] = result
        return result

    return value


def compare(old, new, words, held, inserted):
    """Endpoints of the new design whose function differs from the old one's, or that are new,
    and the signature of every old net."""
    cache = {}
    old_points = {point: net for point, net in old.endpoints().items() if not inserted(point)}
    new_points = new.endpoints()
    old_value = simulate(old, words, 0, cache, held)
    new_value = simulate(new, words, 0, cache, held)
    changed = sorted(point for point in new_points if not inserted(point) and
                     (point not in old_points or old_value(old_points[point]) != new_value(new_points[point])))
    removed = sorted(point for point in old_points if point not in new_points)
    return changed, removed, old_value, new_value


# Cones of the changed endpoints

def cones(new, changed, old, old_value, new_value, words):
    """New cells and their connections, from each changed endpoint back to known signals. A net
    that some net of the old design already computes is taken from there."""
    cells = {}
    nets = {}
    order = []

    # old nets by value, leaving out values too lopsided to tell apart from a constant
    reuse = {}
    for net in sorted(old.driver):
        value = old_value(net)
        ones = bin(value).count("1")
        if min(ones, words - ones) >= words // 16:
            reuse.setdefault(value, net)

    def reference(net):
        net = new.through_repeaters(net)
        key = new.boundary(net)
        if key is None and new_value(net) in reuse:
            return "net:" + reuse[new_value(net)]
        if key is not None:
            if key.startswith("register:") and key.split(":")[1] in new_registers:
                name = key.split(":")[1]
                return f"new:{new_register_net(name, key.split(':')[2])}"
            return key
        source = new.driver[net]
        _, name, pin = source
        if name not in cells:
            cells[name] = None
            connections = []
            for input_pin, input_net in new.pin_nets(name):
                if new.cells[new.instances[name][0]]["pins"].get(input_pin) != "output":
                    connections.append((input_pin, reference(input_net)))
                else:
                    connections.append((input_pin, f"new:{net_name(input_net)}"))
            cells[name] = connections
            order.append(name)
        return f"new:{net_name(net)}"

    def net_name(net):
        return nets.setdefault(net, f"eco_net_{len(nets)}")

    def new_register_net(name, pin):
        for other_pin, net in new.pin_nets(name):
            if other_pin == pin:
                return net_name(net)
        raise ValueError(f"{name} has no pin {pin}")

    new_registers = set()
    for point in changed:
        if "/" in point:
            name = point.split("/")[0]
            if new.kind(name) == "register":
                new_registers.add(name)
    endpoints = []
    points = new.endpoints()
    for point in changed:
        endpoints.append((point, reference(points[point])))
    registers = []
    for name in sorted(new_registers):
        connections = []
        master = new.instances[name][0]
        for pin, net in new.pin_nets(name):
            if new.cells[master]["pins"].get(pin) == "output":
                connections.append((pin, f"new:{net_name(net)}"))
        registers.append((name, master, connections))
    return registers, [(name, new.instances[name][0], cells[name]) for name in order], endpoints


def tcl_word(text):
    return "{" + text + "}"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the frozen release")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--top", default="ddc_top")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of cells and macros")
    parser.add_argument("--words", type=int, default=8192, help="random patterns")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in both designs")
    parser.add_argument("--inserted", action="append", default=[],
                        help="endpoint pattern of the old design that the new one lacks by intent")
    parser.add_argument("--out", required=True, help="Tcl data file of the patch")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args(argv)

    cells = {}
    for path in arguments.lib:
        read_liberty(path, cells)
    print(f"eco: read {len(cells)} cell views")
    old = Design(arguments.old, arguments.top, cells)
    new = Design(arguments.new, arguments.top, cells)
    print(f"eco: {len(old.instances)} instances before, {len(new.instances)} after")

    held = {}
    for item in arguments.hold:
        port, _, level = item.partition("=")
        held[port] = int(level)
    patterns = [re.compile(fnmatch.translate(pattern)) for pattern in arguments.inserted]
    def inserted(point):
        return any(pattern.fullmatch(point) for pattern in patterns)
    changed, removed, old_value, new_value = compare(old, new, arguments.words, held, inserted)
    print(f"eco: {len(changed)} endpoints changed or new, {len(removed)} removed, "
          f"{arguments.words} random patterns")
    if removed:
        print("eco: endpoints that the patch removes are not handled: " + " ".join(removed[:10]))
        return 1
    if not changed:
        print("eco: the netlists agree on every endpoint, there is nothing to patch")
        return 1

    registers, gates, endpoints = cones(new, changed, old, old_value, new_value, arguments.words)
    print(f"eco: {len(registers)} new registers, {len(gates)} gates in their cones")

    with open(arguments.out, "w") as out:
        out.write(f"# Patch of {arguments.old} to {arguments.new}, written by scripts/eco_cones.py\n")
        out.write("set eco_registers {\n")
        for name, master, connections in registers:
            pins = " ".join(tcl_word(f"{pin} {ref}") for pin, ref in connections)
            out.write(f"    {{{tcl_word(name)} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name, master, connections in gates:
            pins = " ".join(tcl_word(f"{pin} {ref}") for pin, ref in connections)
            out.write(f"    {{{tcl_word(name)} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for point, ref in endpoints:
            out.write(f"    {{{tcl_word(point)} {tcl_word(ref)}}}\n")
        out.write("}\n")

    masters = defaultdict(int)
    for _, master, _ in gates:
        masters[master] += 1
    with open(arguments.report, "w") as report:
        report.write(f"old netlist: {arguments.old}\nnew netlist: {arguments.new}\n")
        report.write(f"random patterns: {arguments.words}, held: {held}\n")
        report.write(f"changed or new endpoints: {len(changed)}\n")
        report.write(f"new registers: {len(registers)}\ngates in their cones: {len(gates)}\n\n")
        for master in sorted(masters):
            report.write(f"  {master:24s} {masters[master]}\n")
        report.write("\nendpoints:\n")
        for point, ref in endpoints:
            report.write(f"  {point} <- {ref}\n")
    print(f"eco: wrote {arguments.out} and {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

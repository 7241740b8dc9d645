#!/usr/bin/env python3
# Spare cell check

import argparse
import math
import os
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVEL_SETTINGS = {"ddc_tuner": "flow/tuner/settings.tcl", "ddc_top": "flow/top/settings.tcl"}
LEVEL_HALO = {"ddc_tuner": "sram_halo", "ddc_top": "macro_halo"}
MACRO_LEFS = {
    "ddc_tuner": ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef"],
    "ddc_top": ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
                ("build/ddc_tuner/ddc_tuner.lef", "build/ddc_top/ddc_tuner.lef")],
}
STANDARD_CELL = "sg13g2_"
FILL_CELL = re.compile(r"^sg13g2_(fill|decap)_")
ANTENNA_CELL = re.compile(r"^sg13g2_antenna")
TIE_CELL = re.compile(r"^sg13g2_tie")
CLOCK_TREE_NAME = re.compile(r"^clkbuf_")
CLOCK_TREE_MASTER = re.compile(r"^sg13g2_(buf|inv)_")
FIXED = ("FIXED", "FIRM")
PLACED = ("PLACED", "FIXED", "FIRM")
SHOWN = 20


class InputError(Exception):
    pass


def progress(text):
    print(f"check_spares: {text}", flush=True)


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


# Tcl settings

def matching_brace(text, start):
    depth = 0
    position = start
    while position < len(text):
        character = text[position]
        if character == "\\":
            position += 2
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return position
        position += 1
    return -1


def tcl_commands(path):
    """Top-level commands of a Tcl file as (line, text), with comment lines left out."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"can't read {path}: {error.strerror}")
    commands = []
    lines = []
    depth = 0
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not lines:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            start = number
        lines.append(line)
        bare = re.sub(r"\\.", "", line)
        depth += bare.count("{") - bare.count("}")
        continued = (len(line) - len(line.rstrip("\\"))) % 2 == 1
        if depth > 0 or continued:
            continue
        if depth < 0:
            raise InputError(f"{path}:{start}: a closing brace without an opening one")
        commands.append((start, "\n".join(lines)))
        lines = []
        depth = 0
    if lines:
        raise InputError(f"{path}:{start}: the command never closes")
    return commands


def literal(value):
    """Text of a Tcl word that needs no substitution, else None."""
    if value.startswith("{") and matching_brace(value, 0) == len(value) - 1:
        return value[1:-1]
    if len(value) >= 2 and value[0] == value[-1] == '"' and not re.search(r'[$\[\\"]', value[1:-1]):
        return value[1:-1]
    if value and not re.search(r'[\s$\[\]\\{}";]', value):
        return value
    return None


def tcl_list(text):
    items = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            return items
        if text[position] == "{":
            close = matching_brace(text, position)
            if close < 0:
                raise ValueError(f"unbalanced braces in '{text.strip()}'")
            items.append(text[position + 1:close])
            position = close + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            items.append(text[position:end])
            position = end


class Settings:
    def __init__(self, path):
        self.path = path
        self.values = {}
        for number, command in tcl_commands(path):
            match = re.fullmatch(r"set\s+(\S+)\s+(.*?)\s*", command, flags=re.S)
            if match:
                self.values[match.group(1)] = (literal(match.group(2)), f"{path}:{number}")

    def text(self, name):
        if name not in self.values:
            raise InputError(f"{self.path}: no 'set {name}' line")
        value, where = self.values[name]
        if value is None:
            raise InputError(f"{where}: the value of {name} is not a plain word or list")
        return value

    def number(self, name, kind=float):
        text = self.text(name)
        try:
            return kind(text)
        except ValueError:
            raise InputError(f"{self.values[name][1]}: {name} = '{text}' is not a number")

    def list(self, name, length=None):
        try:
            items = tcl_list(self.text(name))
        except ValueError as error:
            raise InputError(f"{self.values[name][1]}: {error}")
        if length is not None and len(items) != length:
            raise InputError(f"{self.values[name][1]}: {name} should hold {length} words")
        return items


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use == "SIGNAL"]


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise InputError(f"can't read {path}: {error.strerror}")
        macro = pin = site = skipped = None
        for line in lines:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            closes = key == "END" and len(words) > 1
            if skipped is not None:
                if closes and words[1] == skipped:
                    skipped = None
            elif macro is None and site is None:
                if key in ("PROPERTYDEFINITIONS", "UNITS"):
                    skipped = key
                elif key == "MACRO":
                    macro = macros[words[1]] = Macro(words[1])
                elif key == "SITE":
                    site = words[1]
            elif site is not None:
                if key == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif closes and words[1] == site:
                    site = None
            elif pin is not None:
                if key == "DIRECTION":
                    macro.pins[pin][0] = words[1]
                elif key == "USE":
                    macro.pins[pin][1] = words[1]
                elif closes and words[1] == pin:
                    pin = None
            elif key == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif key == "PIN":
                pin = words[1]
                macro.pins[pin] = ["INPUT", "SIGNAL"]
            elif closes and words[1] == macro.name:
                macro = None
    return macros, sites


# DEF

def net_head(statement):
    """Connections of a net statement, cut at the first option outside parentheses."""
    position = statement.find("+")
    while position >= 0:
        if statement.count("(", 0, position) == statement.count(")", 0, position):
            return statement[:position]
        position = statement.find("+", position + 1)
    return statement


class Design:
    ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                     r"(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?", re.M)
    COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)")
    STATUS = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER|UNPLACED)\b"
                        r"(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")
    CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

    def __init__(self, path, keep_net):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"can't read {path}: {error.strerror}")
        except UnicodeDecodeError:
            raise InputError(f"{path} is not a text file")
        self.path = path
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
        self.dbu = int(units.group(1))

        self.rows = []
        for match in self.ROW.finditer(text):
            name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            if int(count_y) != 1:
                raise InputError(f"{path}: row {name} is not a horizontal row")
            self.rows.append((name, site, int(x), int(y), orient, int(count_x), int(step_x or 0)))
        unread = len(re.findall(r"^\s*ROW\s", text, re.M)) - len(self.rows)
        if unread:
            raise InputError(f"{path}: {plural(unread, 'ROW line')} not understood")

        # Components as (master, status, x, y, orientation)
        count, body = self.section(text, "COMPONENTS", path)
        self.components = {}
        for statement in body.split(";"):
            if not statement.strip():
                continue
            match = self.COMPONENT.match(statement)
            if not match:
                raise InputError(f"{path}: can't read the component '{statement.strip()[:80]}'")
            status = self.STATUS.search(statement, match.end())
            if status:
                place = status.group(2)
                self.components[match.group(1)] = (
                    match.group(2), status.group(1), int(place) if place else None,
                    int(status.group(3)) if place else None, status.group(4))
            else:
                self.components[match.group(1)] = (match.group(2), "UNPLACED", None, None, None)
        if len(self.components) != count:
            raise InputError(f"{path}: COMPONENTS declares {count} and holds {len(self.components)}")

        # Placement blockages as boxes
        self.blockages = []
        start = re.search(r"^\s*BLOCKAGES\s+(\d+)\s*;", text, re.M)
        if start:
            count, body = self.section(text, "BLOCKAGES", path)
            for statement in body.split(";"):
                if not statement.strip().startswith("- PLACEMENT"):
                    continue
                rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                if not rect:
                    raise InputError(f"{path}: can't read the blockage '{statement.strip()[:80]}'")
                x0, y0, x1, y1 = (int(value) for value in rect.groups())
                self.blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

        # Nets that keep_net asks for, as lists of (owner, pin)
        count, body = self.section(text, "NETS", path)
        self.net_count = 0
        self.nets = {}
        for statement in body.split(";"):
            if not statement.strip():
                continue
            self.net_count += 1
            head = net_head(statement)
            if not keep_net(head):
                continue
            match = re.match(r"\s*-\s+(\S+)", head)
            if not match:
                raise InputError(f"{path}: can't read the net '{head.strip()[:80]}'")
            self.nets[match.group(1)] = self.CONNECTION.findall(head, match.end())
        if self.net_count != count:
            raise InputError(f"{path}: NETS declares {count} and holds {self.net_count}")
        self.net_of = {}
        for net, connections in self.nets.items():
            for connection in connections:
                self.net_of[connection] = net

    @staticmethod
    def section(text, name, path):
        start = re.search(rf"^\s*{name}\s+(\d+)\s*;", text, re.M)
        if not start:
            raise InputError(f"{path}: no {name} section")
        end = text.find(f"\nEND {name}", start.end())
        if end < 0:
            raise InputError(f"{path}: the {name} section never ends")
        return int(start.group(1)), text[start.end():end]


# ECO edit list

class Edits:
    """Pins that the edit lists move, as (instance, pin) -> (net or None, where, order); the last edit wins."""

    def __init__(self, paths):
        self.paths = paths
        self.pins = {}
        self.instances = {}
        for path in paths:
            try:
                text = Path(path).read_text()
            except OSError as error:
                raise InputError(f"can't read {path}: {error.strerror}")
            except UnicodeDecodeError:
                raise InputError(f"{path} is not a text file")
            count = 0
            for number, line in enumerate(text.splitlines(), 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                where = f"{path}:{number}"
                operation, *rest = words
                # Spell names as the DEF does, with escaped brackets
                rest = [re.sub(r"(?<!\\)([\[\]])", r"\\\1", word) for word in rest]
                if operation == "net" and len(rest) == 1:
                    pass
                elif operation == "connect" and len(rest) == 3:
                    self.pins[(rest[0], rest[1])] = (rest[2], where, len(self.pins))
                elif operation == "disconnect" and len(rest) == 2:
                    self.pins[(rest[0], rest[1])] = (None, where, len(self.pins))
                else:
                    raise InputError(f"{where}: can't read the edit '{line.strip()}'")
                if operation != "net":
                    self.instances.setdefault(rest[0], (where, len(self.instances)))
                count += 1
            if not count:
                raise InputError(f"{path} holds no edit")


# Group plan, as the layout flow builds it

class Item:
    def __init__(self, role, master, inputs, highs, tie):
        self.role = role
        self.master = master
        self.inputs = inputs
        self.highs = highs
        self.tie = tie


class Rules:
    def __init__(self, spares, macros):
        self.prefix = spares.text("spare_prefix")
        self.tie_low = spares.list("spare_tie_low", 2)
        self.tie_high = spares.list("spare_tie_high", 2)
        self.fanout = spares.number("spare_tie_fanout", int)
        self.clock_pin = spares.text("spare_clock_pin")
        self.high_pins = spares.list("spare_high_pins")
        group = spares.list("spare_group")
        if not group or len(group) % 3:
            raise InputError(f"{spares.values['spare_group'][1]}: spare_group is not a list of role, master and count")
        for master in [self.tie_low[0], self.tie_high[0]] + group[1::3]:
            if master not in macros or macros[master].width is None:
                raise InputError(f"no LEF view of the spare master {master}")

        # Sequence of one group
        # A tie cell goes ahead of the cells it feeds, each takes at most the fanout limit, and a
        # cell's inputs all share one tie cell.
        self.sequence = []
        lows = left = 0
        high = False
        tie = None
        for role, master, count in zip(group[0::3], group[1::3], group[2::3]):
            try:
                count = int(count)
            except ValueError:
                raise InputError(f"{spares.values['spare_group'][1]}: count '{count}' of {role} is not a number")
            pins = macros[master].signal_pins("INPUT")
            for index in range(count):
                inputs = [pin for pin in pins if pin != self.clock_pin and pin not in self.high_pins]
                highs = [pin for pin in pins if pin != self.clock_pin and pin in self.high_pins]
                if len(inputs) > left:
                    self.sequence.append(Item(f"low{lows}", self.tie_low[0], [], [], None))
                    tie = f"low{lows}"
                    lows += 1
                    left = self.fanout
                if highs and not high:
                    self.sequence.append(Item("high0", self.tie_high[0], [], [], None))
                    high = True
                self.sequence.append(Item(f"{role}{index}", master, inputs, highs, tie))
                left -= len(inputs)
        self.ties = [item for item in self.sequence if item.role.startswith(("low", "high"))]
        self.roles = {item.role: item for item in self.sequence}

    def tie_pin(self, item):
        return self.tie_low[1] if item.role.startswith("low") else self.tie_high[1]

    def name(self, group, role):
        return f"{self.prefix}{group:02d}_{role}"


def plan(rows, site_size, columns, tile_rows, min_free, width, obstacles=()):
    """Tiles of the core as (column, row, box, cover, point), where point is (x, y, orientation) or None."""
    segments = []
    for name, site, x, y, orient, count, step in rows:
        if site not in site_size:
            raise InputError(f"no LEF view of site {site} of row {name}")
        site_width, site_height = site_size[site]
        segments.append((x, y, x + (count - 1) * step + site_width, y + site_height, site_width, orient))
    if not segments:
        raise InputError("the DEF has no rows")
    x0 = min(segment[0] for segment in segments)
    y0 = min(segment[1] for segment in segments)
    x1 = max(segment[2] for segment in segments)
    y1 = max(segment[3] for segment in segments)
    pitch_x = float(x1 - x0) / columns
    pitch_y = float(y1 - y0) / tile_rows

    tiles = []
    for j in range(tile_rows):
        for i in range(columns):
            tx0 = x0 + i * pitch_x
            ty0 = y0 + j * pitch_y
            tx1 = tx0 + pitch_x
            ty1 = ty0 + pitch_y
            covered = 0.0
            for sx0, sy0, sx1, sy1, _, _ in segments:
                dx = min(sx1, tx1) - max(sx0, tx0)
                dy = min(sy1, ty1) - max(sy0, ty0)
                if dx > 0 and dy > 0:
                    covered += float(dx) * dy
            cover = covered / (pitch_x * pitch_y)
            point = None
            if cover >= min_free:
                cx = (tx0 + tx1) / 2.0
                cy = (ty0 + ty1) / 2.0
                best = None
                for sx0, sy0, sx1, sy1, site, orient in segments:
                    if sx1 - sx0 < width:
                        continue
                    x = min(max(cx - width / 2.0, sx0), sx1 - width)
                    x = sx0 + math.floor((x - sx0) / float(site) + 1e-9) * site
                    if any(x < ox1 and ox0 < x + width and sy0 < oy1 and oy0 < sy1
                           for ox0, oy0, ox1, oy1 in obstacles):
                        continue
                    key = (abs(x + width / 2.0 - cx) + abs((sy0 + sy1) / 2.0 - cy), sy0, x)
                    if best is None or before(key, best[0]):
                        best = (key, x, sy0, orient)
                if best is None:
                    raise InputError(f"tile {i} {j} has no row segment for a group")
                point = best[1:]
            tiles.append((i, j, (tx0, ty0, tx1, ty1), cover, point))
    return tiles


def before(key, other):
    for a, b in zip(key, other):
        if a < b - 1e-6:
            return True
        if a > b + 1e-6:
            return False
    return False


# Checks

class Checker:
    def __init__(self, design, macros, sites, rules, settings_values, tolerance, edits=None):
        self.design = design
        self.edits = edits
        self.let_go = set()
        self.macros = macros
        self.sites = sites
        self.rules = rules
        self.dbu = design.dbu
        self.columns, self.tile_rows, self.min_free, self.reach, self.clock_net, self.halo = settings_values
        self.tolerance = tolerance
        self.failures = []
        self.verdicts = []

    def um(self, value):
        return value / self.dbu

    def size(self, master):
        macro = self.macros[master]
        return round(macro.width * self.dbu), round(macro.height * self.dbu)

    def fail(self, check, text):
        self.failures.append((check, text))

    def listed(self, name, pin):
        return self.edits is not None and (name, pin) in self.edits.pins

    def unlisted(self, name, pin):
        """What a failure of a held pin adds when edit lists are given."""
        if self.edits is None:
            return ""
        if name not in self.let_go:
            return f", and no edit names {name}"
        return f", and no edit moves {name}/{pin}"

    def verdict(self, check, figure, before_count):
        failed = len(self.failures) - before_count
        self.verdicts.append((check, failed))
        if failed:
            print(f"FAIL {check}: {figure}, {failed} failure{'s' if failed != 1 else ''}", flush=True)
        else:
            print(f"PASS {check}: {figure}", flush=True)

    def run(self):
        design = self.design
        rules = self.rules
        prefix = rules.prefix
        width = sum(self.size(item.master)[0] for item in rules.sequence)

        # Expected groups
        site_size = {}
        for _, site, *_ in design.rows:
            if site in self.sites:
                site_size[site] = tuple(round(value * self.dbu) for value in self.sites[site])
        obstacles = list(design.blockages)
        for name, (master, status, x, y, orient) in design.components.items():
            if master.startswith(STANDARD_CELL):
                continue
            if master not in self.macros or x is None:
                raise InputError(f"no LEF size or place for macro {name} ({master}); give its LEF with --lef")
            width_um, height_um = self.macros[master].width, self.macros[master].height
            if orient in ("E", "W", "FE", "FW"):
                width_um, height_um = height_um, width_um
            halo = round(self.halo * self.dbu)
            obstacles.append((x - halo, y - halo, x + round(width_um * self.dbu) + halo,
                              y + round(height_um * self.dbu) + halo))
        progress(f"{plural(len(obstacles), 'obstacle')} (macros with a {self.halo:g} um halo, placement blockages)")
        self.tiles = plan(design.rows, site_size, self.columns, self.tile_rows, self.min_free, width, obstacles)
        points = [tile for tile in self.tiles if tile[4] is not None]
        progress(f"{plural(len(points), 'group')} planned in {len(self.tiles)} tiles of "
                 f"{self.um(self.tiles[0][2][2] - self.tiles[0][2][0]):.1f} x "
                 f"{self.um(self.tiles[0][2][3] - self.tiles[0][2][1]):.1f} um, a group {self.um(width):.2f} um wide")

        # Spares of the DEF by group
        pattern = re.compile(rf"^{re.escape(prefix)}(\d+)_(\w+)$")
        self.found = {}
        strays = []
        for name in design.components:
            if not name.startswith(prefix):
                continue
            match = pattern.match(name)
            if not match or rules.name(int(match.group(1)), match.group(2)) != name:
                strays.append(name)
                continue
            self.found.setdefault(int(match.group(1)), {})[match.group(2)] = name
        progress(f"{plural(sum(len(group) for group in self.found.values()), 'spare cell')} in "
                 f"{plural(len(self.found), 'group')} found in {design.path}")

        # Spares that the edit lists use
        if self.edits is not None:
            self.let_go = {name for name in self.edits.instances
                           if name.startswith(prefix) and name in design.components}
            progress(f"let go by {', '.join(self.edits.paths)}: {plural(len(self.let_go), 'spare')}"
                     + (f" ({', '.join(sorted(self.let_go))})" if self.let_go else ""))

        self.check_groups(points, strays)
        self.check_placement(points)
        self.check_mix()
        if self.edits is not None:
            self.check_edits()
        self.check_inputs()
        self.check_outputs()
        self.check_reach()

    def tile_of(self, x, y):
        for i, j, box, cover, _ in self.tiles:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                return i, j, cover
        return None

    def check_groups(self, points, strays):
        start = len(self.failures)
        for name in sorted(strays):
            self.fail("groups", f"{name} starts with {self.rules.prefix} but is not named {self.rules.prefix}NN_ROLE")
        for group in sorted(self.found):
            if group < len(points):
                continue
            members = [self.design.components[name] for name in self.found[group].values()]
            placed = [(x, y) for _, _, x, y, _ in members if x is not None]
            where = ""
            if placed:
                tile = self.tile_of(min(x for x, _ in placed), min(y for _, y in placed))
                if tile:
                    where = (f", in tile {tile[0]} {tile[1]} whose rows cover {100 * tile[2]:.0f}% of it "
                             f"({100 * self.min_free:.0f}% needed)")
            self.fail("groups", f"group {self.rules.prefix}{group:02d} is not among the "
                                f"{plural(len(points), 'planned group')}{where}")
        missing = [group for group in range(len(points)) if group not in self.found]
        for group in missing:
            i, j, _, cover, _ = points[group]
            self.fail("groups", f"group {self.rules.prefix}{group:02d} of tile {i} {j} "
                                f"({100 * cover:.0f}% rows) is missing")
        self.verdict("groups", f"{plural(len(points), 'group')} planned, {len(self.found)} found", start)

    def check_placement(self, points):
        start = len(self.failures)
        cells = 0
        for group, (i, j, _, _, (x, y, orient)) in enumerate(points):
            members = self.found.get(group)
            if not members:
                continue
            for item in self.rules.sequence:
                item_width = self.size(item.master)[0]
                name = members.get(item.role)
                if name is not None:
                    cells += 1
                    _, status, at_x, at_y, at_orient = self.design.components[name]
                    wrong = []
                    if at_x is None:
                        wrong.append(f"{status} without a place")
                    elif abs(at_x - x) > self.tolerance or abs(at_y - y) > self.tolerance:
                        wrong.append(f"at ({at_x} {at_y}) instead of ({x} {y})")
                    if at_orient is not None and at_orient != orient:
                        wrong.append(f"{at_orient} instead of the row's {orient}")
                    if status not in FIXED:
                        wrong.append(f"{status} instead of FIXED")
                    if wrong:
                        self.fail("placement", f"{name} is {', '.join(wrong)}")
                x += item_width
        self.verdict("placement", f"{plural(cells, 'cell')} checked against the plan, tolerance {self.tolerance} DBU",
                     start)

    def check_mix(self):
        start = len(self.failures)
        for group, members in sorted(self.found.items()):
            for item in self.rules.sequence:
                name = members.get(item.role)
                if name is None:
                    self.fail("mix", f"{self.rules.name(group, item.role)} ({item.master}) is missing")
                elif self.design.components[name][0] != item.master:
                    self.fail("mix", f"{name} is {self.design.components[name][0]} instead of {item.master}")
            for role in sorted(set(members) - set(self.rules.roles)):
                self.fail("mix", f"{members[role]} is not a cell of the group")
        counts = {}
        for item in self.rules.sequence:
            counts[item.master] = counts.get(item.master, 0) + 1
        mix = ", ".join(f"{count} {master}" for master, count in counts.items())
        self.verdict("mix", f"{len(self.rules.sequence)} cells a group ({mix})", start)

    def check_edits(self):
        start = len(self.failures)
        prefix = self.rules.prefix
        components = self.design.components
        for name, (where, _) in sorted(self.edits.instances.items(), key=lambda entry: entry[1][1]):
            if name not in components:
                kind = "spare" if name.startswith(prefix) else "instance"
                self.fail("edits", f"{where}: the {kind} {name} is not in the DEF")

        # Moved pins as the DEF holds them
        # Only nets that touch a spare are read, so a pin of another cell moved to such a net
        # goes unchecked.
        found = unchecked = 0
        for (name, pin), (net, where, _) in sorted(self.edits.pins.items(), key=lambda entry: entry[1][2]):
            if name not in components:
                continue
            master = components[name][0]
            if master in self.macros and pin not in self.macros[master].pins:
                self.fail("edits", f"{where}: {name} ({master}) has no pin {pin}")
                continue
            if not name.startswith(prefix) and net not in self.design.nets:
                unchecked += 1
                continue
            actual = self.design.net_of.get((name, pin))
            if actual == net:
                found += 1
            elif net is None:
                self.fail("edits", f"{where}: {name}/{pin} is disconnected by the list but on {actual} in the DEF")
            else:
                self.fail("edits", f"{where}: {name}/{pin} is connected to {net} by the list but "
                                   + (f"on {actual}" if actual else "on no net" if name.startswith(prefix)
                                      else "not on it") + " in the DEF")
        figure = (f"{plural(len(self.let_go), 'spare')} let go by {plural(len(self.edits.paths), 'edit list')}, "
                  f"{plural(found, 'moved pin')} as listed")
        if unchecked:
            figure += f", {unchecked} on nets without a spare not checked"
        self.verdict("edits", figure, start)

    def clock_problem(self, net):
        """Why a flop clock net is not a clock net, or None.

        A clock net carries no tie cell output and either connects the clock port, reaches the clock
        pin of a cell that is not a spare (a flop or clock gate of the design), or is driven by a
        clock tree buffer (clkbuf_*). A leaf of the tree may hold the spare flop alone, hence the last.
        """
        connections = self.design.nets[net]
        for owner, pin in connections:
            if owner != "PIN" and TIE_CELL.match(self.design.components.get(owner, ("",))[0]):
                return f"a tie net driven by {owner}"
        if ("PIN", self.clock_net) in connections:
            return None
        for owner, pin in connections:
            if owner == "PIN" or owner.startswith(self.rules.prefix):
                continue
            master = self.design.components.get(owner, ("",))[0]
            if pin == self.rules.clock_pin:
                return None
            if (CLOCK_TREE_NAME.match(owner) and CLOCK_TREE_MASTER.match(master)
                    and master in self.macros and pin in self.macros[master].signal_pins("OUTPUT")):
                return None
        return f"a net with neither the {self.clock_net} port, another clock pin nor a clock tree buffer"

    def check_inputs(self):
        start = len(self.failures)
        rules = self.rules
        net_of = self.design.net_of
        pins = ties = clocks = 0
        for group, members in sorted(self.found.items()):
            # Tie nets of the group
            tie_nets = {}
            moved = {}
            for item in rules.ties:
                name = members.get(item.role)
                if name is None:
                    continue
                tie_pin = rules.tie_pin(item)
                net = net_of.get((name, tie_pin))
                wanted = rules.name(group, "tie_" + item.role)
                if self.listed(name, tie_pin) and net != wanted:
                    moved[item.role] = name
                    continue
                if net is None:
                    self.fail("inputs", f"{name}/{tie_pin} has no net{self.unlisted(name, tie_pin)}")
                    continue
                if net != wanted:
                    self.fail("inputs", f"the net of {name} is {net}, not {wanted}{self.unlisted(name, tie_pin)}")
                tie_nets[item.role] = net

            # Inputs on their tie nets
            loads = {net: set() for net in tie_nets.values()}
            for item in rules.sequence:
                name = members.get(item.role)
                if name is None or item.role.startswith(("low", "high")):
                    continue
                wanted = [(pin, item.tie) for pin in item.inputs] + [(pin, "high0") for pin in item.highs]
                for pin, tie in wanted:
                    net = net_of.get((name, pin))
                    tie_net = tie_nets.get(tie)
                    if self.listed(name, pin):
                        if tie_net is not None:
                            loads[tie_net].add((name, pin))
                        continue
                    pins += 1
                    note = self.unlisted(name, pin)
                    if net is None:
                        self.fail("inputs", f"{name}/{pin} has no net, {tie_net or rules.name(group, tie)} wanted{note}")
                    elif tie in moved and net == rules.name(group, "tie_" + tie):
                        self.fail("inputs", f"{name}/{pin} is on {net}, which the edits take from {moved[tie]}")
                    elif net != tie_net:
                        self.fail("inputs", f"{name}/{pin} is on {net}, not on {tie_net or rules.name(group, tie)}{note}")
                    if tie_net is not None:
                        loads[tie_net].add((name, pin))

                # Flop clock
                if rules.clock_pin in self.macros[item.master].pins:
                    clocks += 1
                    net = net_of.get((name, rules.clock_pin))
                    if net is None:
                        self.fail("inputs", f"{name}/{rules.clock_pin} has no net")
                    else:
                        problem = self.clock_problem(net)
                        if problem:
                            self.fail("inputs", f"{name}/{rules.clock_pin} is on {net}, {problem}")

            # Nothing else on the tie nets
            # Diodes are left alone, and a spare flop's clock on a tie net is reported above. A pin
            # that an edit list connects to the tie net is a load like the planned ones, so it
            # counts toward the fanout limit.
            for role, net in tie_nets.items():
                ties += 1
                fed = added = 0
                for owner, pin in self.design.nets[net]:
                    if (owner, pin) == (members[role], rules.tie_pin(rules.roles[role])):
                        continue
                    master = self.design.components.get(owner, ("",))[0]
                    if ANTENNA_CELL.match(master):
                        continue
                    if owner.startswith(rules.prefix) and pin == rules.clock_pin:
                        continue
                    fed += 1
                    if (owner, pin) in loads[net]:
                        continue
                    if self.edits is not None and self.edits.pins.get((owner, pin), (None,))[0] == net:
                        added += 1
                        continue
                    self.fail("inputs", f"tie net {net} also reaches {owner}/{pin}"
                                        + (", which no edit connects" if self.edits is not None else ""))
                if added and fed > rules.fanout:
                    self.fail("inputs", f"tie net {net} feeds {fed} pins after the edits, "
                                        f"over the fanout limit of {rules.fanout}")
        self.verdict("inputs", f"{plural(pins, 'input')} on {plural(ties, 'tie net')}, "
                               f"{plural(clocks, 'flop clock')}", start)

    def check_outputs(self):
        start = len(self.failures)
        outputs = 0
        for group, members in sorted(self.found.items()):
            for role, name in sorted(members.items()):
                if role not in self.rules.roles or role.startswith(("low", "high")):
                    continue
                master = self.design.components[name][0]
                if master not in self.macros:
                    continue
                for pin in self.macros[master].signal_pins("OUTPUT"):
                    if self.listed(name, pin):
                        continue
                    outputs += 1
                    net = self.design.net_of.get((name, pin))
                    if net is None:
                        continue
                    others = [f"{owner}/{other}" for owner, other in self.design.nets[net] if (owner, other) != (name, pin)]
                    if others:
                        self.fail("outputs", f"{name}/{pin} drives {net} to {', '.join(others[:3])}"
                                             f"{self.unlisted(name, pin)}")
        self.verdict("outputs", f"{plural(outputs, 'output')} left open", start)

    def check_reach(self):
        start = len(self.failures)
        centres = []
        for group, members in sorted(self.found.items()):
            boxes = []
            for name in members.values():
                master, _, x, y, _ = self.design.components[name]
                if x is not None and master in self.macros:
                    cell_width, cell_height = self.size(master)
                    boxes.append((x, y, x + cell_width, y + cell_height))
            if boxes:
                centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                                (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
        limit = self.reach * self.dbu
        cells = 0
        worst = (-1.0, None)
        far = []
        for name, (master, status, x, y, _) in self.design.components.items():
            if (not master.startswith(STANDARD_CELL) or name.startswith(self.rules.prefix)
                    or FILL_CELL.match(master) or ANTENNA_CELL.match(master) or status not in PLACED):
                continue
            cells += 1
            if not centres:
                continue
            distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
            if distance > worst[0]:
                worst = (distance, name)
            if distance > limit:
                far.append((distance, name))
        for distance, name in sorted(far, reverse=True):
            self.fail("reach", f"{name} is {self.um(distance):.1f} um from the nearest group")
        if not centres:
            self.fail("reach", "no spare group is placed")
        self.worst = worst
        self.design_cells = cells
        figure = plural(cells, "cell")
        if worst[1] is not None:
            figure += f", worst {self.um(worst[0]):.1f} um at {worst[1]}"
        self.verdict("reach", f"{figure}, limit {self.reach:g} um", start)

    def summary(self, level):
        counts = {}
        spare_area = cell_area = 0.0
        for name, (master, *_rest) in self.design.components.items():
            if not master.startswith(STANDARD_CELL) or FILL_CELL.match(master):
                continue
            macro = self.macros.get(master)
            if macro is None or macro.width is None:
                raise InputError(f"no LEF view of {master} ({name})")
            area = macro.width * macro.height
            cell_area += area
            if name.startswith(self.rules.prefix):
                spare_area += area
                counts[master] = counts.get(master, 0) + 1
        share = 100 * spare_area / cell_area if cell_area else 0.0
        print(f"Spares of {level} in {self.design.path}")
        print(f"  groups        {len(self.found)} in {len(self.tiles)} tiles "
              f"({self.columns} x {self.tile_rows}, a group where rows cover {100 * self.min_free:.0f}%)")
        print(f"  cells         {sum(counts.values())}: "
              + (", ".join(f"{master} {count}" for master, count in sorted(counts.items())) or "none"))
        print(f"  area          {spare_area:.1f} um2, {share:.2f}% of {cell_area:.0f} um2 of standard cells "
              f"(fill and decap left out)")
        if self.edits is not None:
            print(f"  let go        {len(self.let_go)} by {', '.join(self.edits.paths)}"
                  + (f": {', '.join(sorted(self.let_go))}" if self.let_go else ""))
        if self.worst[1] is not None:
            print(f"  worst reach   {self.um(self.worst[0]):.1f} um at {self.worst[1]}, "
                  f"limit {self.reach:g} um over {self.design_cells} cells")
        else:
            print(f"  worst reach   none, no group is placed")


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell groups of a placed or routed level.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--level", required=True, choices=sorted(LEVEL_SETTINGS))
    parser.add_argument("--settings", help="layout settings of the level (default flow/<level>/settings.tcl)")
    parser.add_argument("--spares", default=str(ROOT / "flow/common/spares.tcl"), help="spare group rules")
    parser.add_argument("--lef", action="append", default=[],
                        help="standard cell and macro LEFs (default the platform's sg13g2_stdcell.lef and the level's macros)")
    parser.add_argument("--tolerance", type=int, default=0, help="placement tolerance in DBU")
    parser.add_argument("--edits", action="append", default=[],
                        help="ECO edit list whose spares are let go (repeatable)")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        settings_path = args.settings or str(ROOT / LEVEL_SETTINGS[args.level])
        lefs = args.lef
        if not lefs:
            for variable in ("FLOW_HOME", "PDK_ROOT"):
                if variable not in os.environ:
                    raise InputError(f"{variable} is not set and no --lef is given")
            lefs = [str(Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
            # The tuner's own abstract wins, as in the layout flow; the top writes one of its own
            # from the tuner's placement while the tuner has none
            for entry in MACRO_LEFS[args.level]:
                choices = [path.replace("$PDK_ROOT", os.environ["PDK_ROOT"])
                           for path in (entry if isinstance(entry, tuple) else (entry,))]
                lefs.append(next((path for path in choices if Path(path).is_file()), choices[0]))
        for path in [args.def_file, settings_path, args.spares, *args.edits, *lefs]:
            if not Path(path).is_file():
                raise InputError(f"missing file {path}")
        progress(f"{args.level} from {args.def_file}")
        edits = None
        if args.edits:
            edits = Edits(args.edits)
            progress(f"{plural(len(edits.pins), 'moved pin')} of {plural(len(edits.instances), 'instance')} "
                     f"in {', '.join(args.edits)}")

        # Rules and settings
        macros, sites = read_lef(lefs)
        rules = Rules(Settings(args.spares), macros)
        settings = Settings(settings_path)
        values = (settings.number("spare_columns", int), settings.number("spare_rows", int),
                  settings.number("spare_min_free"), settings.number("spare_reach"), settings.text("clock_net"),
                  settings.number(LEVEL_HALO[args.level]))
        if values[0] < 1 or values[1] < 1:
            raise InputError(f"{settings_path}: the grid {values[0]} x {values[1]} is empty")
        lows = sum(item.role.startswith("low") for item in rules.ties)
        progress(f"a group of {len(rules.sequence)} cells with {lows} low and {len(rules.ties) - lows} high "
                 f"tie cells from {args.spares}")
        progress(f"grid {values[0]} x {values[1]}, a group where rows cover {100 * values[2]:.0f}%, "
                 f"reach {values[3]:g} um, clock net {values[4]} from {settings_path}")

        # Only nets that touch a spare are kept, which is all that the checks read
        design = Design(args.def_file, lambda head: rules.prefix in head)
        progress(f"{len(design.components)} components, {len(design.rows)} rows, "
                 f"{len(design.nets)} of {design.net_count} nets touch a spare ({time.monotonic() - started:.1f} s)")

        checker = Checker(design, macros, sites, rules, values, args.tolerance, edits)
        checker.run()
        checker.summary(args.level)
    except InputError as error:
        print(f"check_spares: {error}")
        print("SPARES ERROR")
        return 2

    failures = checker.failures
    if failures:
        print(f"Failures ({len(failures)})")
        for check, text in failures[:SHOWN]:
            print(f"  {check}: {text}")
        if len(failures) > SHOWN:
            print(f"  ... and {len(failures) - SHOWN} more")
    progress(f"done in {time.monotonic() - started:.1f} s")
    failed = [check for check, count in checker.verdicts if count]
    print(f"SPARES FAIL ({', '.join(failed)})" if failed else "SPARES PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Spare cells of a placed or routed level against their plan, with their inventory."""

import argparse
import math
import re
import sys
import time
from array import array
from collections import Counter, defaultdict, namedtuple

PORT = "PIN"
TIE_LOADS = 8
GATED_LOADS = 8
FILLER = re.compile(r"sg13g2_(fill|decap)_")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
CLOCK_BUFFER = re.compile(r"sg13g2_buf_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
FLOP = re.compile(r"sg13g2_s?df\w+$")
GATE_SPARE = re.compile(r"spare_(g\d\d)_(\w+)_(\d+)$")
FLOP_SPARE = re.compile(r"spare_(f\d\d)_(gate|flop_\d+|tie_\d+)$")
SPARE_PREFIX = "spare_"
RULES = {1: "placed and fixed", 2: "group mix", 3: "tied inputs", 4: "open outputs", 5: "spare flops",
         6: "spare clock gates", 7: "keep-outs", 8: "distance"}

DEF_HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
              "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT"}
DEF_SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SLOTS", "FILLS",
               "SPECIALNETS", "SCANCHAINS", "GROUPS", "STYLES", "PINPROPERTIES"}
ROTATED = {"E", "W", "FE", "FW"}


class CheckError(Exception):
    pass


# Library

class Macro:
    def __init__(self, name, body, path):
        self.name = name
        size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)", body, re.M)
        if not size:
            raise CheckError(f"MACRO {name} in {path} has no SIZE")
        self.width, self.height = float(size.group(1)), float(size.group(2))
        kind = re.search(r"^\s*CLASS\s+([^;]*);", body, re.M)
        words = kind.group(1).split() if kind else ["CORE"]
        self.block = words[0] == "BLOCK"
        self.antenna = "ANTENNACELL" in words
        self.pins = {}
        self.supplies = set()
        self.shapes = []
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            text = pin.group(2)
            use = re.search(r"^\s*USE\s+(\w+)", text, re.M)
            if use and use.group(1) in ("POWER", "GROUND"):
                self.supplies.add(pin.group(1))
                continue
            direction = re.search(r"^\s*DIRECTION\s+(\w+)", text, re.M)
            self.pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            for rect in re.finditer(r"RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", text):
                x0, y0, x1, y1 = (float(value) for value in rect.groups())
                self.shapes.append(((x0 + x1) / 2, (y0 + y1) / 2))
        self.inputs = [pin for pin, direction in self.pins.items() if direction == "INPUT"]
        self.outputs = [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]

    def pin_edge(self):
        """Edge nearest to most of the signal pin shapes"""
        votes = Counter()
        for x, y in self.shapes:
            distances = {"west": x, "east": self.width - x, "south": y, "north": self.height - y}
            votes[min(distances, key=distances.get)] += 1
        return votes.most_common(1)[0][0] if votes else None


class Library:
    def __init__(self, paths):
        self.sites = {}
        self.macros = {}
        for path in paths:
            try:
                text = open(path).read()
            except OSError as error:
                raise CheckError(f"cannot read LEF {path}: {error.strerror}")
            text = re.sub(r"#[^\n]*", "", text)
            for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
                if size:
                    self.sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
                self.macros[match.group(1)] = Macro(match.group(1), match.group(2), path)

    def macro(self, name, what):
        if name not in self.macros:
            raise CheckError(f"{what} names {name}, which is in none of the LEFs")
        return self.macros[name]


# Layout

Component = namedtuple("Component", "master status x y orient")


def statements(lines, first, path):
    """Statements of a section, each as its tokens without the leading '-' and the closing ';'"""
    tokens = []
    for offset, line in enumerate(lines):
        for token in line.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split():
            if token == ";":
                if not tokens or tokens[0] != "-":
                    raise CheckError(f"{path} line {first + offset}: statement does not start with '-'")
                yield tokens[1:]
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        raise CheckError(f"{path} line {first + len(lines)}: statement runs into the end of its section")


class Layout:
    def __init__(self, path, library):
        try:
            with open(path) as handle:
                lines = handle.read().split("\n")
        except OSError as error:
            raise CheckError(f"cannot read DEF {path}: {error.strerror}")
        self.path = path
        self.library = library
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_of = {}

        position, ended = 0, False
        while position < len(lines):
            line = lines[position].strip()
            position += 1
            if not line or line.startswith("#"):
                continue
            keyword = line.split()[0]
            if keyword == "END" and line.split()[1:2] == ["DESIGN"]:
                ended = True
                break
            if keyword in ("COMPONENTS", "PINS", "NETS") or keyword in DEF_SKIPPED or keyword == "BEGINEXT":
                closing = "ENDEXT" if keyword == "BEGINEXT" else "END " + keyword
                start = position
                while position < len(lines) and lines[position].strip() != closing:
                    position += 1
                if position == len(lines):
                    raise CheckError(f"{path} line {start}: section {keyword} has no {closing}")
                body = lines[start:position]
                position += 1
                if keyword in ("COMPONENTS", "PINS", "NETS"):
                    declared = re.match(r"%s\s+(\d+)\s*;$" % keyword, line)
                    if not declared:
                        raise CheckError(f"{path} line {start}: cannot read '{line}'")
                    count = getattr(self, "read_" + keyword.lower())(body, start + 1)
                    if count != int(declared.group(1)):
                        raise CheckError(f"{path}: {keyword} declares {declared.group(1)} and holds {count}")
                continue
            if keyword not in DEF_HEADER:
                raise CheckError(f"{path} line {position}: cannot read '{line[:80]}'")
            statement = line
            while not statement.rstrip().endswith(";"):
                if position == len(lines):
                    raise CheckError(f"{path}: statement {keyword} has no ';'")
                statement += " " + lines[position].strip()
                position += 1
            self.read_header(keyword, statement.replace(";", " ").split(), position)
        if not ended:
            raise CheckError(f"{path} ends before END DESIGN")
        if self.units is None or self.die is None:
            raise CheckError(f"{path} has no UNITS or DIEAREA")

    def read_header(self, keyword, tokens, line):
        try:
            if keyword == "DESIGN":
                self.design = tokens[1]
            elif keyword == "UNITS":
                self.units = int(tokens[3])
            elif keyword == "DIEAREA":
                points = [int(token) for token in tokens[1:] if token not in "()"]
                xs, ys = points[0::2], points[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "ROW":
                site, x, y, orient = tokens[2], int(tokens[3]), int(tokens[4]), tokens[5]
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if "DO" in tokens:
                    at = tokens.index("DO")
                    columns, rows = int(tokens[at + 1]), int(tokens[at + 3])
                    if tokens[at + 4:at + 5] == ["STEP"]:
                        step_x, step_y = int(tokens[at + 5]), int(tokens[at + 6])
                if site not in self.library.sites:
                    raise CheckError(f"{self.path} line {line}: row site {site} is in none of the LEFs")
                width, height = (round(value * self.units) for value in self.library.sites[site])
                if orient in ROTATED:
                    width, height = height, width
                self.rows.append((x, y, x + (columns - 1) * step_x + width, y + (rows - 1) * step_y + height))
        except (IndexError, ValueError):
            raise CheckError(f"{self.path} line {line}: cannot read {keyword} statement")

    def read_components(self, lines, first):
        count = 0
        for tokens in statements(lines, first, self.path):
            count += 1
            name, master = tokens[0], tokens[1]
            self.library.macro(master, f"component {name}")
            status, x, y, orient = "UNPLACED", None, None, None
            for at in range(3, len(tokens)):
                if tokens[at - 1] == "+" and tokens[at] in ("PLACED", "FIXED", "FIRM", "COVER"):
                    try:
                        status, x, y, orient = tokens[at], int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5]
                    except (IndexError, ValueError):
                        raise CheckError(f"{self.path}: cannot read the place of component {name}")
            self.components[name] = Component(master, status, x, y, orient)
        return count

    def read_pins(self, lines, first):
        count = 0
        for tokens in statements(lines, first, self.path):
            count += 1
            port = {"direction": "INPUT", "use": "SIGNAL", "place": None}
            for at, token in enumerate(tokens[:-1]):
                if token == "DIRECTION":
                    port["direction"] = tokens[at + 1]
                elif token == "USE":
                    port["use"] = tokens[at + 1]
                elif token in ("PLACED", "FIXED", "FIRM", "COVER") and port["place"] is None:
                    try:
                        port["place"] = (int(tokens[at + 2]), int(tokens[at + 3]))
                    except (IndexError, ValueError):
                        raise CheckError(f"{self.path}: cannot read the place of pin {tokens[0]}")
            self.ports[tokens[0]] = port
        return count

    def read_nets(self, lines, first):
        # Routed nets carry thousands of wiring lines, so only the connections ahead of the first '+' are split
        # into tokens, and the wiring is skipped up to the ';' that ends the net.
        count = 0
        name, pins, group, wiring = None, [], None, False
        for offset, line in enumerate(lines):
            if wiring:
                if ";" not in line:
                    continue
                wiring = False
                tokens = line.replace(";", " ; ").split()
                tokens = tokens[tokens.index(";"):]
            else:
                tokens = line.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()
            for token in tokens:
                if wiring:
                    if token == ";":
                        wiring = False
                        self.add_net(name, pins)
                        count += 1
                        name, pins = None, []
                    continue
                if group is not None:
                    if token == "(":
                        raise CheckError(f"{self.path} line {first + offset}: '(' inside a connection of net {name}")
                    if token == ")":
                        if len(group) < 2:
                            raise CheckError(f"{self.path} line {first + offset}: empty connection in net {name}")
                        pins.append((group[0], group[1]))
                        group = None
                    else:
                        group.append(token)
                elif token == "-" and name is None:
                    name = ""
                elif name == "":
                    name = token
                elif name is None:
                    raise CheckError(f"{self.path} line {first + offset}: cannot read '{line.strip()[:80]}'")
                elif token == "(":
                    group = []
                elif token == "+":
                    wiring = True
                elif token == ";":
                    self.add_net(name, pins)
                    count += 1
                    name, pins = None, []
                elif token != "MUSTJOIN":
                    raise CheckError(f"{self.path} line {first + offset}: cannot read '{token}' in net {name}")
        if name is not None or group is not None:
            raise CheckError(f"{self.path}: net {name} runs into the end of NETS")
        return count

    def add_net(self, name, pins):
        kept = []
        for inst, pin in pins:
            if inst == "*":
                continue
            if inst == PORT:
                if pin not in self.ports:
                    raise CheckError(f"{self.path}: net {name} names port {pin}, which PINS does not hold")
            else:
                if inst not in self.components:
                    raise CheckError(f"{self.path}: net {name} names {inst}, which COMPONENTS does not hold")
                macro = self.library.macros[self.components[inst].master]
                if pin not in macro.pins and pin not in macro.supplies:
                    raise CheckError(f"{self.path}: net {name} names pin {pin} of {inst}, which {macro.name} "
                                     "does not have")
            if (inst, pin) in self.net_of:
                raise CheckError(f"{self.path}: {inst} {pin} is on nets {self.net_of[inst, pin]} and {name}")
            self.net_of[inst, pin] = name
            kept.append((inst, pin))
        self.nets[name] = kept

    # Boxes, in DEF units

    def box(self, name):
        component = self.components[name]
        macro = self.library.macros[component.master]
        width, height = round(macro.width * self.units), round(macro.height * self.units)
        if component.orient in ROTATED:
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def placed_edge(self, name, edge):
        """Where a macro's LEF edge lands once the component's orientation is applied"""
        component = self.components[name]
        macro = self.library.macros[component.master]
        width, height = macro.width, macro.height
        local = {"west": (0, height / 2), "east": (width, height / 2), "south": (width / 2, 0),
                 "north": (width / 2, height)}[edge]
        x, y = local
        placed = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
                  "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x), "FE": (y, x)}
        if component.orient not in placed:
            raise CheckError(f"{self.path}: component {name} has orientation {component.orient}")
        px, py = placed[component.orient]
        span_x, span_y = (height, width) if component.orient in ROTATED else (width, height)
        distances = {"west": px, "east": span_x - px, "south": py, "north": span_y - py}
        return min(distances, key=distances.get)


def strip_outside(box, edge, width):
    x0, y0, x1, y1 = box
    return {"north": (x0, y1, x1, y1 + width), "south": (x0, y0 - width, x1, y0),
            "east": (x1, y0, x1 + width, y1), "west": (x0 - width, y0, x0, y1)}[edge]


def strip_inside(box, edge, width):
    x0, y0, x1, y1 = box
    return {"north": (x0, y1 - width, x1, y1), "south": (x0, y0, x1, y0 + width),
            "east": (x1 - width, y0, x1, y1), "west": (x0, y0, x0 + width, y1)}[edge]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def parse_mix(text, option):
    mix = {}
    for entry in text.split(","):
        master, _, count = entry.partition(":")
        if not master or not count.isdigit() or int(count) < 1 or master in mix:
            raise CheckError(f"{option}: cannot read '{entry}' (expected master:count)")
        mix[master] = int(count)
    return mix


# Check

class SpareCheck:
    def __init__(self, layout, options):
        self.layout = layout
        self.library = layout.library
        self.options = options
        self.failed = Counter()

    def fail(self, rule, text):
        self.failed[rule] += 1
        print(f"FAIL rule {rule} {RULES[rule]}: {text}")

    def passed(self, rule, text):
        if not self.failed[rule]:
            print(f"PASS rule {rule} {RULES[rule]}: {text}")

    def um(self, value):
        return value / self.layout.units

    def master(self, inst):
        return self.library.macros[self.layout.components[inst].master]

    def shown(self, connection):
        inst, pin = connection
        if inst == PORT:
            return f"port {pin}"
        plain = inst.replace("\\", "")
        return f"{plain} {pin} ({self.layout.components[inst].master})"

    # Connections

    def is_driver(self, connection):
        inst, pin = connection
        if inst == PORT:
            return self.layout.ports[pin]["direction"] in ("INPUT", "INOUT")
        return self.master(inst).pins.get(pin) == "OUTPUT"

    def drivers(self, net):
        return [connection for connection in self.layout.nets[net] if self.is_driver(connection)]

    def loads(self, net):
        """Every pin on a net but its drivers, without antenna diodes, which carry no logic"""
        return [connection for connection in self.layout.nets[net] if not self.is_driver(connection)
                and (connection[0] == PORT or not self.master(connection[0]).antenna)]

    def trace_back(self, net, passing, stop=None):
        """First driver behind a net that is no pass-through cell, with the inverters on the way"""
        inverters, seen = 0, set()
        while True:
            if net is None:
                return None, inverters, "unconnected"
            if net in seen:
                return None, inverters, f"a loop at net {net}"
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, inverters, f"net {net} with {len(drivers)} drivers"
            inst = drivers[0][0]
            if inst == PORT or (stop and stop(inst)):
                return drivers[0], inverters, None
            kind = passing(self.layout.components[inst].master)
            if not kind:
                return drivers[0], inverters, None
            inverters += kind == "inverter"
            inputs = self.master(inst).inputs
            if len(inputs) != 1:
                raise CheckError(f"pass-through cell {self.layout.components[inst].master} has {len(inputs)} inputs")
            net = self.layout.net_of.get((inst, inputs[0]))

    def trace_forward(self, net, passing):
        """Every pin that a net reaches through pass-through cells, each with its inverter count"""
        reached, stack, seen = [], [(net, 0)], set()
        while stack:
            net, inverters = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads(net):
                kind = None if inst == PORT else passing(self.layout.components[inst].master)
                if kind:
                    for output in self.master(inst).outputs:
                        following = self.layout.net_of.get((inst, output))
                        if following:
                            stack.append((following, inverters + (kind == "inverter")))
                else:
                    reached.append(((inst, pin), inverters))
        return reached

    @staticmethod
    def data_path(master):
        # Delay cells count as buffers on scan and reset nets, because hold repair puts them there
        if BUFFER.match(master):
            return "buffer"
        if INVERTER.match(master):
            return "inverter"
        return None

    @staticmethod
    def clock_path(master):
        if CLOCK_BUFFER.match(master):
            return "buffer"
        if INVERTER.match(master):
            return "inverter"
        return None

    # Spares and groups

    def read_mix(self):
        options = self.options
        self.gate_mix = parse_mix(options.gate_mix, "--gate-mix")
        self.flop_mix = parse_mix(options.flop_mix, "--flop-mix")
        for master in list(self.gate_mix) + list(self.flop_mix) + [options.tie_cell]:
            self.library.macro(master, "the spare mix")
        clock_gates = [master for master in self.flop_mix if "GCLK" in self.library.macros[master].pins]
        self.flop_masters = [master for master in self.flop_mix if master not in clock_gates]
        if len(clock_gates) != 1 or self.flop_mix[clock_gates[0]] != 1 or not self.flop_masters:
            raise CheckError("--flop-mix must hold one clock gate with count 1 and at least one flop")
        self.clock_gate = clock_gates[0]
        for master in self.flop_masters:
            if not {"D", "SCD", "SCE", "CLK", "RESET_B", "Q"} <= set(self.library.macros[master].pins):
                raise CheckError(f"--flop-mix: {master} is no scan flop with reset")

        gate_inputs = sum(count * len(self.library.macros[master].inputs) for master, count in self.gate_mix.items())
        flop_inputs = sum(self.flop_mix[master] for master in self.flop_masters)
        self.expected = {"gate": dict(self.gate_mix), "flop": dict(self.flop_mix)}
        self.expected["gate"][options.tie_cell] = math.ceil(gate_inputs / TIE_LOADS)
        self.expected["flop"][options.tie_cell] = math.ceil(flop_inputs / TIE_LOADS)

    def find_spares(self):
        """Every spare_ instance is a spare of a group, or a buffer behind a spare gate"""
        self.spares = {}
        self.extras = {}
        self.groups = {"gate": defaultdict(list), "flop": defaultdict(list)}
        for name in sorted(self.layout.components):
            if not name.startswith(SPARE_PREFIX):
                continue
            master = self.layout.components[name].master
            match = FLOP_SPARE.match(name)
            if match:
                group, role = match.group(1), match.group(2).split("_")[0]
                self.spares[name] = ("flop", group, role)
                self.groups["flop"][group].append(name)
                continue
            match = GATE_SPARE.match(name)
            if match:
                group, role = match.group(1), match.group(2)
                self.spares[name] = ("gate", group, role)
                self.groups["gate"][group].append(name)
                continue
            self.extras[name] = master

    def check_placement(self):
        if not self.spares:
            self.fail(1, f"no spares in {self.layout.path} (no instance named {SPARE_PREFIX}gNN_* or "
                         f"{SPARE_PREFIX}fNN_*)")
            return False
        held = 0
        for name in self.spares:
            status = self.layout.components[name].status
            if status == "FIXED":
                held += 1
            elif self.options.placed and status == "PLACED" and self.spares[name][0] == "flop" \
                    and self.spares[name][2] != "tie":
                continue
            else:
                self.fail(1, f"{name} is {status}, not FIXED")
        for kind in ("gate", "flop"):
            if not self.groups[kind]:
                self.fail(1, f"no {kind} group")
        counts = Counter(self.layout.components[name].master for name in self.spares)
        self.passed(1, f"{len(self.spares)} spares, {held} FIXED and the rest free until the clock tree: "
                       if held < len(self.spares) else f"{len(self.spares)} spares, every one FIXED: "
                       + ", ".join(f"{master} {count}" for master, count in sorted(counts.items())))
        return True

    def check_groups(self):
        tie = self.options.tie_cell
        for kind in ("gate", "flop"):
            groups = self.groups[kind]
            if not groups:
                continue
            numbers = sorted(int(group[1:]) for group in groups)
            letter = kind[0]
            for number in sorted(set(range(numbers[0], numbers[-1] + 1)) - set(numbers)):
                self.fail(2, f"{SPARE_PREFIX}{letter}{number:02d} has no cells, but the {kind} groups run from "
                             f"{letter}{numbers[0]:02d} to {letter}{numbers[-1]:02d}")
            for group, names in sorted(groups.items()):
                found = Counter(self.layout.components[name].master for name in names)
                for master in sorted(set(found) | set(self.expected[kind])):
                    want, have = self.expected[kind].get(master, 0), found.get(master, 0)
                    if want != have:
                        self.fail(2, f"{SPARE_PREFIX}{group} holds {have} {master}, the plan {want}")
                for name in names:
                    role = self.spares[name][2]
                    master = self.layout.components[name].master
                    if kind == "gate":
                        named = tie if role == "tie" else "sg13g2_" + role
                    elif role == "flop":
                        named = master if master in self.flop_masters else self.flop_masters[0]
                    else:
                        named = {"gate": self.clock_gate, "tie": tie}[role]
                    if master != named:
                        self.fail(2, f"{name} is a {master}, its name calls for {named}")
        for name, master in sorted(self.extras.items()):
            if not (self.clock_path(master) and re.match(r"spare_f\d\d_", name)):
                self.fail(2, f"{name} ({master}) is named as a spare but fits no spare name")
        self.passed(2, f"{len(self.groups['gate'])} gate groups and {len(self.groups['flop'])} flop groups, "
                       "each with its mix: "
                       + "; ".join(", ".join(f"{master} x{count}" for master, count in self.expected[kind].items())
                                   for kind in ("gate", "flop")))

    def tied_pins(self):
        for name, (kind, _, role) in self.spares.items():
            master = self.master(name)
            if kind == "gate" and role != "tie":
                yield from ((name, pin) for pin in master.inputs)
            elif kind == "flop" and role == "flop":
                yield name, "D"

    def check_ties(self):
        tie_nets = {}
        count = 0
        for name, pin in self.tied_pins():
            count += 1
            net = self.layout.net_of.get((name, pin))
            if net is None:
                self.fail(3, f"{name} {pin} is unconnected, not tied")
                continue
            drivers = self.drivers(net)
            if len(drivers) != 1:
                self.fail(3, f"{name} {pin} is on net {net} with {len(drivers)} drivers, not a tie cell")
                continue
            inst, _ = drivers[0]
            if inst == PORT or not TIE.match(self.layout.components[inst].master):
                self.fail(3, f"{name} {pin} is on net {net}, driven by {self.shown(drivers[0])}, not a tie cell")
                continue
            tie_nets[net] = inst
        for name, (_, _, role) in self.spares.items():
            if role == "tie":
                for output in self.master(name).outputs:
                    net = self.layout.net_of.get((name, output))
                    if net:
                        tie_nets[net] = name
        most = 0
        for net, tie in sorted(tie_nets.items()):
            loads = self.loads(net)
            most = max(most, len(loads))
            for connection in loads:
                if connection[0] == PORT or connection[0] not in self.spares:
                    self.fail(3, f"tie net {net} of {tie} also reaches {self.shown(connection)}, which is no spare")
            if len(loads) > TIE_LOADS:
                self.fail(3, f"tie net {net} of {tie} has {len(loads)} loads, over {TIE_LOADS}")
        self.passed(3, f"{count} spare inputs on {len(tie_nets)} tie nets of spares alone, at most {most} loads "
                       f"on a tie net (limit {TIE_LOADS})")

    def check_outputs(self):
        count = 0
        for name, (kind, _, role) in self.spares.items():
            if kind != "gate" or role == "tie":
                continue
            for output in self.master(name).outputs:
                count += 1
                net = self.layout.net_of.get((name, output))
                if net is None:
                    continue
                others = [connection for connection in self.layout.nets[net] if connection != (name, output)
                          and (connection[0] == PORT or not self.master(connection[0]).antenna)]
                if others:
                    self.fail(4, f"{name} {output} is on net {net} with {len(others)} other pin"
                                 f"{'s' if len(others) > 1 else ''}: "
                                 + ", ".join(self.shown(connection) for connection in others[:4]))
        self.passed(4, f"{count} gate spare outputs open (antenna diodes are not counted as pins)")

    def check_flops(self):
        options = self.options

        reset_sync = options.reset_sync

        def is_sync(inst):
            return inst.startswith(reset_sync)

        most, flops = 0, 0
        for group, names in sorted(self.groups["flop"].items()):
            gate = f"{SPARE_PREFIX}{group}_gate"
            members = {name for name in names if self.spares[name][2] == "flop"}
            clock, _ = self.group_clock(group)
            reset_sync = options.domains.get(clock, options.reset_sync)

            # Gated clock tree behind the group's own gate
            clocked = set()
            if gate in self.layout.components:
                stack = [self.layout.net_of.get((gate, "GCLK"))]
                seen = set()
                while stack:
                    net = stack.pop()
                    if net is None or net in seen:
                        continue
                    seen.add(net)
                    loads = self.loads(net)
                    most = max(most, len(loads))
                    if len(loads) > GATED_LOADS:
                        self.fail(5, f"gated net {net} of {gate} has {len(loads)} load pins, over {GATED_LOADS}")
                    for inst, pin in loads:
                        if inst in members and pin == "CLK":
                            clocked.add(inst)
                        elif inst != PORT and self.clock_path(self.layout.components[inst].master) \
                                and inst not in self.spares:
                            stack.extend(self.layout.net_of.get((inst, output)) for output in self.master(inst).outputs)
                            self.extras.pop(inst, None)
                        else:
                            self.fail(5, f"gated net {net} of {gate} also reaches {self.shown((inst, pin))}, "
                                         f"which is no flop or tree cell of {SPARE_PREFIX}{group}")

            for name in sorted(members):
                flops += 1
                if name not in clocked:
                    origin, _, problem = self.trace_back(self.layout.net_of.get((name, "CLK")), self.clock_path)
                    self.fail(5, f"{name} CLK is not behind {gate}: it traces to "
                                 f"{problem or self.shown(origin)}")
                self.check_scan_enable(5, name)

                # Scan data in and out
                origin, inverters, problem = self.trace_back(self.layout.net_of.get((name, "SCD")), self.data_path)
                if problem or not self.chain_source(origin) or inverters % 2:
                    what = problem or self.shown(origin) + (f" through {inverters} inverters" if inverters else "")
                    self.fail(5, f"{name} SCD traces to {what}, not to a flop Q or a scan_in port")
                data_out = self.layout.net_of.get((name, "Q"))
                reached = self.trace_forward(data_out, self.data_path) if data_out else []
                if not any(self.chain_sink(connection) and not count % 2 for connection, count in reached):
                    shown = ", ".join(self.shown(connection) for connection, _ in reached[:3]) or "nothing"
                    self.fail(5, f"{name} Q reaches {shown}, no flop SCD or scan_out port")

                origin, _, problem = self.trace_back(self.layout.net_of.get((name, "RESET_B")), self.data_path,
                                                     is_sync)
                if problem or origin[0] == PORT or not is_sync(origin[0]):
                    self.fail(5, f"{name} RESET_B traces to {problem or self.shown(origin)}, not to "
                                 f"{reset_sync}")
        for name, master in sorted(self.extras.items()):
            if self.clock_path(master) and re.match(r"spare_f\d\d_", name):
                self.fail(5, f"{name} ({master}) is on no gated clock of its group")
        self.passed(5, f"{flops} spare flops clocked by their own group's gate, at most {most} load pins on a "
                       f"gated net (load pins, driver not counted, limit {GATED_LOADS}), on {options.scan_enable} "
                       f"and the chains, reset from the synchronizer of their clock ("
                       + ", ".join(f"{clock} {sync}" for clock, sync in sorted(options.domains.items())) + ")")

    def chain_source(self, origin):
        inst, pin = origin
        if inst == PORT:
            return pin.startswith("scan_in[")
        macro = self.master(inst)
        if macro.block:
            return pin.startswith("scan_out[")
        return pin == "Q" and bool(FLOP.match(macro.name))

    def chain_sink(self, connection):
        inst, pin = connection
        if inst == PORT:
            return pin.startswith("scan_out[")
        macro = self.master(inst)
        if macro.block:
            return pin.startswith("scan_in[")
        return pin == "SCD" and bool(FLOP.match(macro.name))

    def check_scan_enable(self, rule, name):
        origin, inverters, problem = self.trace_back(self.layout.net_of.get((name, "SCE")), self.data_path)
        if problem or origin != (PORT, self.options.scan_enable) or inverters % 2:
            what = problem or self.shown(origin) + (f" through {inverters} inverters" if inverters else "")
            self.fail(rule, f"{name} SCE traces to {what}, not to port {self.options.scan_enable}")

    def group_clock(self, group):
        gate = f"{SPARE_PREFIX}{group}_gate"
        origin, _, problem = self.trace_back(self.layout.net_of.get((gate, "CLK")), self.clock_path)
        if problem or origin[0] != PORT or origin[1] not in self.options.domains:
            return None, problem or self.shown(origin)
        return origin[1], None

    def check_clock_gates(self):
        counts = Counter()
        for group in sorted(self.groups["flop"]):
            gate = f"{SPARE_PREFIX}{group}_gate"
            if gate not in self.layout.components:
                continue
            clock, problem = self.group_clock(group)
            if clock is None:
                self.fail(6, f"{gate} CLK traces to {problem}, not to port "
                             f"{' or '.join(sorted(self.options.domains))}")
            else:
                counts[clock] += 1
            self.check_scan_enable(6, gate)

            # The enable is the group's first flop, which reset clears and whose D input is tied low
            first = f"{SPARE_PREFIX}{group}_flop_0"
            origin, inverters, problem = self.trace_back(self.layout.net_of.get((gate, "GATE")), self.data_path)
            if problem or origin != (first, "Q") or inverters % 2:
                what = problem or self.shown(origin) + (f" through {inverters} inverters" if inverters else "")
                self.fail(6, f"{gate} GATE traces to {what}, not to {first} Q")
        self.passed(6, "spare clock gates through the tree: "
                       + ", ".join(f"{count} on port {clock}" for clock, count in sorted(counts.items()))
                       + f", test enables on {self.options.scan_enable}, enables on each group's first flop")

    def check_keepouts(self):
        options, layout = self.options, self.layout
        units = layout.units
        zones = []
        for name, component in sorted(layout.components.items()):
            macro = self.library.macros[component.master]
            if not macro.block or component.x is None:
                continue
            edge = macro.pin_edge()
            if edge is None:
                raise CheckError(f"{macro.name} has no signal pin shapes to find its pin edge")
            edge = layout.placed_edge(name, edge)
            if macro.name == options.part_master:
                width, what = options.part_strip, f"partition {name}"
            else:
                width, what = options.macro_strip, f"SRAM {name}"
            zones.append((strip_outside(layout.box(name), edge, round(width * units)), f"{edge} pin strip of {what}"))
        if layout.design == options.part_master:
            edges = Counter()
            x0, y0, x1, y1 = layout.die
            for port in layout.ports.values():
                if port["use"] in ("POWER", "GROUND") or port["place"] is None:
                    continue
                x, y = port["place"]
                distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
                edges[min(distances, key=distances.get)] += 1
            for edge in edges:
                zones.append((strip_inside(layout.die, edge, round(options.part_strip * units)),
                              f"{edge} pin band of {layout.design} ({edges[edge]} pins)"))
        for name in self.spares:
            if layout.components[name].x is None:
                continue
            box = layout.box(name)
            for zone, what in zones:
                if overlaps(box, zone):
                    self.fail(7, f"{name} at ({self.um(box[0]):.2f}, {self.um(box[1]):.2f}) overlaps the {what}")
        self.passed(7, f"no spare in {len(zones)} strips: " + ", ".join(what for _, what in zones))

    def check_distance(self):
        options, layout = self.options, self.layout
        step = options.grid
        die = [self.um(value) for value in layout.die]
        columns = math.ceil((die[2] - die[0]) / step)
        lines = math.ceil((die[3] - die[1]) / step)

        # Grid with a blocked border, so that neighbours need no bounds checks
        width = columns + 2
        size = width * (lines + 2)
        blocked = bytearray(b"\x01") * size
        for line in range(lines):
            start = (line + 1) * width + 1
            blocked[start:start + columns] = bytes(columns)

        def span(low, high, origin, count):
            """Cells whose centres lie in [low, high)"""
            first = max(0, math.ceil((low - origin) / step - 0.5))
            last = min(count - 1, math.ceil((high - origin) / step - 0.5) - 1)
            return first, last

        macros = 0
        for name, component in layout.components.items():
            if not self.library.macros[component.master].block or component.x is None:
                continue
            macros += 1
            x0, y0, x1, y1 = (self.um(value) for value in layout.box(name))
            first_x, last_x = span(x0, x1, die[0], columns)
            first_y, last_y = span(y0, y1, die[1], lines)
            for line in range(first_y, last_y + 1):
                start = (line + 1) * width + first_x + 1
                blocked[start:start + last_x - first_x + 1] = b"\x01" * (last_x - first_x + 1)

        on_row = bytearray(size)
        for row in layout.rows:
            x0, y0, x1, y1 = (self.um(value) for value in row)
            first_x, last_x = span(x0, x1, die[0], columns)
            first_y, last_y = span(y0, y1, die[1], lines)
            for line in range(first_y, last_y + 1):
                start = (line + 1) * width + first_x + 1
                on_row[start:start + last_x - first_x + 1] = b"\x01" * (last_x - first_x + 1)
        points = [index for index in range(size) if on_row[index] and not blocked[index]]
        if not points:
            raise CheckError(f"{layout.path} has no row points outside the macros")
        template = array("i", [-1]) * size
        for index in range(size):
            if blocked[index]:
                template[index] = -2

        def place(index):
            column, line = index % width - 1, index // width - 1
            return die[0] + (column + 0.5) * step, die[1] + (line + 0.5) * step

        types = [(master, options.gate_distance) for master in self.gate_mix] + \
                [(master, options.flop_distance) for master in self.flop_mix]
        for master, limit in types:
            seeds, count = set(), 0
            for name in self.spares:
                component = layout.components[name]
                if component.master != master or component.x is None:
                    continue
                x0, y0, x1, y1 = (self.um(value) for value in layout.box(name))
                column = min(columns - 1, max(0, int(((x0 + x1) / 2 - die[0]) / step)))
                line = min(lines - 1, max(0, int(((y0 + y1) / 2 - die[1]) / step)))
                seeds.add((line + 1) * width + column + 1)
                count += 1
            if not seeds:
                self.fail(8, f"no placed {master} spare")
                continue

            distance = array("i", template)
            frontier = list(seeds)
            for index in frontier:
                distance[index] = 0
            level = 0
            while frontier:
                level += 1
                following = []
                append = following.append
                for index in frontier:
                    for neighbour in (index - 1, index + 1, index - width, index + width):
                        if distance[neighbour] == -1:
                            distance[neighbour] = level
                            append(neighbour)
                frontier = following

            worst, worst_index, unreached = -1, None, []
            for index in points:
                value = distance[index]
                if value < 0:
                    unreached.append(index)
                elif value > worst:
                    worst, worst_index = value, index
            if worst_index is not None:
                x, y = place(worst_index)
                print(f"  {master:18s} worst {worst * step:7.1f} um at ({x:7.1f}, {y:7.1f})  limit {limit:g} um  "
                      f"({count} spares)")
                if worst * step > limit:
                    self.fail(8, f"row point ({x:.1f}, {y:.1f}) is {worst * step:.1f} um from the nearest "
                                 f"{master} spare, over {limit:g} um")
            if unreached:
                x, y = place(unreached[0])
                self.fail(8, f"{len(unreached)} row points have no path to a {master} spare, the first at "
                             f"({x:.1f}, {y:.1f})")
        self.passed(8, f"every row point within reach of each spare type, Manhattan paths around {macros} macros "
                       f"on a {step:g} um grid ({len(points)} row points)")

    def inventory(self):
        layout = self.layout
        cells, area = 0, 0.0
        for component in layout.components.values():
            macro = self.library.macros[component.master]
            if macro.block or FILLER.match(macro.name):
                continue
            cells += 1
            area += macro.width * macro.height
        counts = Counter(layout.components[name].master for name in self.spares)
        groups = {kind: defaultdict(set) for kind in ("gate", "flop")}
        for name, (kind, group, _) in self.spares.items():
            groups[kind][layout.components[name].master].add(group)
        print(f"inventory of {layout.design}: {len(self.groups['gate'])} gate groups, "
              f"{len(self.groups['flop'])} flop groups; the level's cells are every component but "
              f"sg13g2_fill_*, sg13g2_decap_* and blocks ({cells} cells, {area:.1f} um2)")
        print(f"  {'master':18s} {'count':>6s} {'gate groups':>11s} {'flop groups':>11s} {'cells %':>8s} "
              f"{'area um2':>10s} {'area %':>7s}")
        total_area = 0.0
        for master in sorted(counts):
            macro = self.library.macros[master]
            spare_area = counts[master] * macro.width * macro.height
            total_area += spare_area
            print(f"  {master:18s} {counts[master]:6d} {len(groups['gate'][master]):11d} "
                  f"{len(groups['flop'][master]):11d} {100 * counts[master] / cells:8.3f} {spare_area:10.1f} "
                  f"{100 * spare_area / area:7.3f}")
        total = sum(counts.values())
        print(f"  {'all spares':18s} {total:6d} {len(self.groups['gate']):11d} {len(self.groups['flop']):11d} "
              f"{100 * total / cells:8.3f} {total_area:10.1f} {100 * total_area / area:7.3f}")

    def run(self):
        self.read_mix()
        self.find_spares()
        if self.check_placement():
            self.check_groups()
            self.check_ties()
            self.check_outputs()
            self.check_flops()
            self.check_clock_gates()
            self.check_keepouts()
            self.check_distance()
            self.inventory()
        return not self.failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="technology, cell and SRAM LEFs, and at the top the partition's abstract")
    parser.add_argument("--reset-sync", required=True, help="name prefix of the level's reset synchronizer")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--domain", action="append", default=[], metavar="CLOCK:SYNC",
                        help="a further clock port of spare flop groups and the name prefix of its reset synchronizer")
    parser.add_argument("--placed", action="store_true",
                        help="a placed DEF, before the clock stage holds the spare flops and their gates")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--gate-mix", default="sg13g2_inv_1:2,sg13g2_nand2_1:2,sg13g2_nor2_1:2,sg13g2_a21oi_1:1,"
                                              "sg13g2_xor2_1:1,sg13g2_mux2_1:1,sg13g2_buf_8:1")
    parser.add_argument("--flop-mix", default="sg13g2_slgcp_1:1,sg13g2_sdfrbpq_1:4")
    parser.add_argument("--tie-cell", default="sg13g2_tielo",
                        help="tie of every group, one for each 8 tied inputs")
    parser.add_argument("--gate-distance", type=float, default=150.0, help="um to each gate type")
    parser.add_argument("--flop-distance", type=float, default=400.0, help="um to the flop and clock gate")
    parser.add_argument("--macro-strip", type=float, default=15.0, help="um outside an SRAM's pin edge")
    parser.add_argument("--part-strip", type=float, default=15.0,
                        help="um outside a partition's pin edge, or inside the partition's own pin edge")
    parser.add_argument("--part-master", default="ppc_part")
    parser.add_argument("--grid", type=float, default=2.0, help="um step of the distance grid")
    options = parser.parse_args()
    options.domains = {options.clock: options.reset_sync}
    for entry in options.domain:
        clock, _, sync = entry.partition(":")
        if not clock or not sync:
            print(f"FAIL reading: --domain {entry} is not CLOCK:SYNC")
            return 1
        options.domains[clock] = sync

    started = time.monotonic()
    try:
        layout = Layout(options.def_file, Library(options.lef))
        print(f"spares: {layout.design} from {options.def_file}, {len(layout.components)} components, "
              f"{len(layout.nets)} nets, read in {time.monotonic() - started:.1f} s")
        check = SpareCheck(layout, options)
        passed = check.run()
    except CheckError as error:
        print(f"FAIL reading: {error}")
        return 1
    elapsed = time.monotonic() - started
    if passed:
        print(f"PASS spares of {layout.design}: every rule holds ({elapsed:.1f} s)")
        return 0
    print(f"FAIL spares of {layout.design}: rules {', '.join(str(rule) for rule in sorted(check.failed))} "
          f"({elapsed:.1f} s)")
    return 1


if __name__ == "__main__":
    sys.exit(main())

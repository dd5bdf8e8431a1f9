#!/usr/bin/env python3
"""Holds the placed and routed top to its floorplan, pin, layer and scan targets."""

import argparse
import re
import sys

from check_floorplan import read_settings

PART_MASTER = "ppc_part"
PART_QUADRANTS = {"u_part0": ("west", "north"), "u_part1": ("east", "north"),
                  "u_part2": ("west", "south"), "u_part3": ("east", "south")}
FIFO_NAMES = ["u_pulse_merge.u_fifo_bank0.u_macro", "u_pulse_merge.u_fifo_bank1.u_macro"]
EDGE_OF_LIST = {"west_pins": "west", "east_pins": "east", "north_pins": "north"}
FLOP = re.compile(r"sg13g2_s?df")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
CLOCK_GATE = re.compile(r"sg13g2_\w*lgcp_\d+$")
FILLER = re.compile(r"sg13g2_(fill|decap)_")
TOLERANCE = 0.005


def plain(name):
    return name.replace("\\", "")


def expected_edge(port):
    if port.startswith(("chunk_", "creq_")):
        return "west"
    if port.startswith("pulse_"):
        return "east"
    if port.startswith(("apb_", "scan_")) or port in ("clk", "rst_n", "pclk", "presetn"):
        return "north"
    return None


# Library views

class Library:
    def __init__(self, paths):
        self.layers = []
        self.via_layers = {}
        self.masters = {}
        for path in paths:
            text = open(path).read()
            for match in re.finditer(r"^LAYER (\S+)\s*\n\s*TYPE\s+(ROUTING|CUT)", text, re.M):
                if match.group(1) not in self.layers:
                    self.layers.append(match.group(1))
            for match in re.finditer(r"^VIA\s+(\S+).*?^\s*END \1\b", text, re.M | re.S | re.I):
                self.via_layers[match.group(1)] = set(re.findall(r"^\s*LAYER (\S+) ;", match.group(0), re.M))
            for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
                self.masters[match.group(1)] = self.master(match.group(2))

    @staticmethod
    def master(body):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        width, height = float(size.group(1)), float(size.group(2))
        kind = re.search(r"CLASS\s+(\w+)", body).group(1)
        directions = {}
        ys = []
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            directions[pin.group(1)] = direction.group(1) if direction else "INPUT"
            if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                continue
            for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                ys.append((float(rect.group(2)) + float(rect.group(4))) / 2)
        side = None
        if ys:
            side = "south" if sum(ys) / len(ys) < height / 2 else "north"
        return {"width": width, "height": height, "class": kind, "directions": directions, "pin_side": side}


# Layout

def def_statements(text, section):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [statement.split()[1:] for statement in match.group(1).split(";") if statement.split()[:1] == ["-"]]


class Layout:
    def __init__(self, path, library):
        text = open(path).read()
        self.path = path
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.die = [int(v) / units for v in
                    re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
            x, y, count, step = (int(v) for v in match.groups())
            self.rows.append((x / units, y / units, count * step / units))

        self.components = {}
        for tokens in def_statements(text, "COMPONENTS"):
            place = None
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in tokens:
                    at = tokens.index(status)
                    place = (int(tokens[at + 2]) / units, int(tokens[at + 3]) / units, tokens[at + 5])
            self.components[plain(tokens[0])] = (tokens[1], place)

        self.pins = {}
        for tokens in def_statements(text, "PINS"):
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
            direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else "INPUT"
            layers = {tokens[at + 1] for at, token in enumerate(tokens) if token == "LAYER"}
            place = None
            if "PLACED" in tokens or "FIXED" in tokens:
                at = tokens.index("PLACED" if "PLACED" in tokens else "FIXED")
                place = (int(tokens[at + 2]) / units, int(tokens[at + 3]) / units)
            self.pins[plain(tokens[0])] = {"use": use, "direction": direction, "layers": layers, "place": place}

        # Connections, and the layers and vias of each net's wires
        known = set(library.layers) | set(library.via_layers)
        for tokens in def_statements(text, "VIAS"):
            if "LAYERS" in tokens:
                at = tokens.index("LAYERS")
                library.via_layers[tokens[0]] = set(tokens[at + 1:at + 4])
                known.add(tokens[0])
        self.nets = {}
        self.net_layers = {}
        self.unknown_vias = set()
        grammar = {"(", "NEW", "RECT", "MASK", "VIRTUAL", "+"}
        for tokens in def_statements(text, "NETS"):
            name = plain(tokens[0])
            cut = tokens.index("+") if "+" in tokens else len(tokens)
            head = tokens[1:cut]
            self.nets[name] = [(plain(head[at + 1]), plain(head[at + 2]))
                               for at in range(len(head) - 3) if head[at] == "(" and head[at + 3] == ")"]
            self.net_layers[name] = {token for token in tokens[cut:] if token in known}
            self.unknown_vias |= {token for before, token in zip(tokens[cut:], tokens[cut + 1:])
                                  if before == ")" and token not in grammar and token not in known}
        self.special = {}
        for tokens in def_statements(text, "SPECIALNETS"):
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
            self.special[tokens[0]] = (use, {token for token in tokens if token in known})


class Connectivity:
    """Drivers and loads of every net, with the pin directions of the library."""

    def __init__(self, layout, library):
        self.layout = layout
        self.library = library
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    direction = layout.pins.get(pin, {}).get("direction", "INPUT")
                else:
                    master = layout.components[inst][0]
                    direction = library.masters[master]["directions"].get(pin, "INPUT")
                if (inst == "PIN" and direction == "INPUT") or (inst != "PIN" and direction == "OUTPUT"):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.layout.components[inst][0]

    def cone(self, net):
        """Nets that net reaches through buffers, inverters and delay cells."""
        found = {net}
        queue = [net]
        while queue:
            for inst, pin in self.loads.get(queue.pop(), []):
                if inst == "PIN" or pin != "A" or not PASS_THROUGH.match(self.master(inst)):
                    continue
                for out_pin in ("X", "Y"):
                    there = self.pin_net.get((inst, out_pin))
                    if there is not None and there not in found:
                        found.add(there)
                        queue.append(there)
        return found

    def source(self, net, through_gates):
        """The port or cell pin behind net, through buffers and inverters, and clock gates if asked."""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return ("PIN", pin)
            master = self.master(inst)
            if PASS_THROUGH.match(master):
                net = self.pin_net.get((inst, "A"))
            elif through_gates and CLOCK_GATE.match(master):
                net = self.pin_net.get((inst, "CLK"))
            else:
                return driver
        return None


# Checks

class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, condition, text):
        self.lines.append(("PASS" if condition else "FAIL") + ": " + text)
        if not condition:
            self.failures += 1

    def note(self, text):
        self.lines.append("INFO: " + text)


def box(layout, library, name):
    master, place = layout.components[name]
    x, y, orient = place
    size = library.masters[master]
    return (x, y, x + size["width"], y + size["height"]), orient


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def cell_boxes(layout, library):
    for name, (master, place) in layout.components.items():
        if place is None or library.masters[master]["class"] == "BLOCK":
            continue
        size = library.masters[master]
        yield name, master, (place[0], place[1], place[0] + size["width"], place[1] + size["height"])


def row_boxes(layout, row_height):
    return [(x, y, x + length, y + row_height) for x, y, length in layout.rows]


def check_outline(report, layout, settings):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    target = settings["top_aspect"]
    ratio = width / height
    report.check(target == 1.5 and abs(ratio / target - 1) <= 0.01,
                 "die %.2f x %.2f um, ratio %.4f:1 (1.5:1 within 1%%)" % (width, height, ratio))


def check_array(report, layout, library, settings):
    """Returns the array's extent and its two channels."""
    parts = sorted(name for name, (master, _) in layout.components.items() if master == PART_MASTER)
    report.check(parts == sorted(PART_QUADRANTS), "partitions %s" % ", ".join(parts))
    if parts != sorted(PART_QUADRANTS):
        return None
    boxes = {}
    for name in parts:
        boxes[name], orient = box(layout, library, name)
        report.check(orient == "N", "%s in R0 (%s)" % (name, orient))
    side = library.masters[PART_MASTER]["pin_side"]
    report.check(side == "north", "partition pins face %s" % side)

    west, east = boxes["u_part0"][0], boxes["u_part1"][0]
    north, south = boxes["u_part0"][1], boxes["u_part2"][1]
    aligned = (abs(boxes["u_part2"][0] - west) < TOLERANCE and abs(boxes["u_part3"][0] - east) < TOLERANCE
               and abs(boxes["u_part1"][1] - north) < TOLERANCE and abs(boxes["u_part3"][1] - south) < TOLERANCE)
    report.check(aligned, "partitions in two aligned columns and two aligned rows")
    centre_x = (min(b[0] for b in boxes.values()) + max(b[2] for b in boxes.values())) / 2
    centre_y = (min(b[1] for b in boxes.values()) + max(b[3] for b in boxes.values())) / 2
    for name, (column, row) in PART_QUADRANTS.items():
        b = boxes[name]
        found = ("west" if (b[0] + b[2]) / 2 < centre_x else "east",
                 "north" if (b[1] + b[3]) / 2 > centre_y else "south")
        report.check(found == (column, row),
                     "%s in the %s-%s quadrant (expected %s-%s)" % (name, found[1], found[0], row, column))

    limit = settings["top_channel"]
    vertical = boxes["u_part1"][0] - boxes["u_part0"][2]
    horizontal = boxes["u_part0"][1] - boxes["u_part2"][3]
    report.check(limit <= 40.0, "channel setting %.1f um (40 um at most)" % limit)
    report.check(0 < vertical <= limit + TOLERANCE, "vertical channel %.2f um" % vertical)
    report.check(0 < horizontal <= limit + TOLERANCE, "horizontal channel %.2f um" % horizontal)
    array = (min(b[0] for b in boxes.values()), min(b[1] for b in boxes.values()),
             max(b[2] for b in boxes.values()), max(b[3] for b in boxes.values()))
    channels = [(boxes["u_part0"][2], array[1], boxes["u_part1"][0], array[3]),
                (array[0], boxes["u_part2"][3], array[2], boxes["u_part0"][1])]
    return array, channels


def check_band(report, layout, library, settings, array, channels):
    """Returns the core top, which the macros must reach."""
    row_height = settings["top_row_height"]
    unplaced = sorted(name for name, (_, place) in layout.components.items() if place is None)
    report.check(not unplaced, "every instance placed%s" % (" (not: %s)" % ", ".join(unplaced[:5]) if unplaced else ""))
    rows = row_boxes(layout, row_height)
    cells = list(cell_boxes(layout, library))
    in_channels = [name for name, _, b in cells if any(overlaps(b, c) for c in channels)]
    rows_in_channels = [r for r in rows if any(overlaps(r, c) for c in channels)]
    example = " (such as %s)" % in_channels[0] if in_channels else ""
    report.check(not in_channels and not rows_in_channels, "channels plain: %d cells and %d rows in them%s"
                 % (len(in_channels), len(rows_in_channels), example))

    band_bottom = min(r[1] for r in rows)
    core_top = max(r[3] for r in rows)
    report.check(band_bottom >= array[3] - TOLERANCE and band_bottom - array[3] <= row_height + TOLERANCE,
                 "band rows from y = %.2f um, partitions end at %.2f um" % (band_bottom, array[3]))
    report.check(layout.die[3] - core_top <= settings["top_core_margin"] + row_height,
                 "band reaches y = %.2f um, %.2f um below the north edge" % (core_top, layout.die[3] - core_top))
    west = min(r[0] for r in rows)
    east = max(r[2] for r in rows)
    report.check(west <= array[0] and east >= array[2], "band rows span x = %.2f to %.2f um, over the array's "
                 "%.2f to %.2f um" % (west, east, array[0], array[2]))
    outside = [name for name, _, b in cells if b[1] < band_bottom - TOLERANCE]
    report.check(not outside, "every standard cell in the band (%d below it%s)" %
                 (len(outside), ", such as %s" % outside[0] if outside else ""))
    return core_top


def check_fifos(report, layout, library, settings, core_top, band_bottom):
    master = settings["top_fifo_master"]
    names = sorted(name for name, (m, _) in layout.components.items() if m == master)
    report.check(names == FIFO_NAMES, "FIFO macros %s" % ", ".join(names))
    side = library.masters[master]["pin_side"]
    for name in names:
        b, orient = box(layout, library, name)
        facing = side if orient == "N" else {"south": "north", "north": "south"}.get(side)
        report.check(orient == "N" and facing == "south", "%s in R0 (%s), pins face %s" % (name, orient, facing))
        report.check(abs(b[3] - core_top) < TOLERANCE and b[1] >= band_bottom,
                     "%s against the north edge of the core, top at %.2f um" % (name, b[3]))


def utilization(layout, library, row_height):
    area = sum(b[2] - b[0] for b in row_boxes(layout, row_height)) * row_height
    used = sum((b[2] - b[0]) * (b[3] - b[1]) for _, master, b in cell_boxes(layout, library)
               if not FILLER.match(master))
    return used / area, used, area


def read_pin_lists(path):
    """The written pin orders, each list as pins.tcl builds it with concat and bits."""
    text = open(path).read().replace("\\\n", " ")
    lists = {}
    for match in re.finditer(r"^set (\w+_pins) \[concat (.*)\]\s*$", text, re.M):
        names = []
        for bus, width, name in re.findall(r"\[bits (\w+) (\d+)\]|(\w+)", match.group(2)):
            if bus:
                names += ["%s[%d]" % (bus, bit) for bit in range(int(width))]
            else:
                names.append(name)
        lists[match.group(1)] = names
    return lists


def check_pins(report, layout, pin_lists):
    signals = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    report.check(sorted(pin_lists) == sorted(EDGE_OF_LIST), "pin lists %s" % ", ".join(sorted(pin_lists)))
    listed = [name for names in pin_lists.values() for name in names]
    report.check(sorted(listed) == sorted(signals), "the pin lists name every port once (%d listed, %d ports)"
                 % (len(listed), len(signals)))
    misfiled = [name for list_name, names in pin_lists.items() for name in names
                if expected_edge(name) != EDGE_OF_LIST.get(list_name)]
    report.check(not misfiled, "each port in the list of its edge%s"
                 % (" (not: %s)" % ", ".join(misfiled[:5]) if misfiled else ""))

    def edge(place):
        x, y = place
        for name, distance in (("west", x - layout.die[0]), ("east", layout.die[2] - x),
                               ("south", y - layout.die[1]), ("north", layout.die[3] - y)):
            if distance <= 1.0:
                return name
        return "inside"

    unplaced = sorted(name for name, pin in signals.items() if pin["place"] is None)
    report.check(not unplaced, "every port placed%s" % (" (not: %s)" % ", ".join(unplaced[:5]) if unplaced else ""))
    wrong = sorted("%s on %s" % (name, edge(pin["place"])) for name, pin in signals.items()
                   if pin["place"] and edge(pin["place"]) != expected_edge(name))
    report.check(not wrong, "chunk and request ports west, pulse ports east, APB, clocks, resets and scan north%s"
                 % (" (not: %s)" % ", ".join(wrong[:5]) if wrong else ""))

    for list_name, names in sorted(pin_lists.items()):
        places = [signals[name]["place"] for name in names if name in signals and signals[name]["place"]]
        if EDGE_OF_LIST.get(list_name) == "north":
            ordered = all(a[0] < b[0] for a, b in zip(places, places[1:]))
            text = "west to east"
        else:
            ordered = all(a[1] > b[1] for a, b in zip(places, places[1:]))
            text = "north to south"
        report.check(ordered and len(places) == len(names), "%s in the written order, %s" % (list_name, text))


def check_layers(report, layout, library, settings, routed):
    signal_top = settings["signal_layers"].split("-")[-1]
    report.check(signal_top == "TopMetal1", "signals route up to %s" % signal_top)
    allowed = set(library.layers[:library.layers.index("TopMetal1") + 1])
    high = sorted(name for name, pin in layout.pins.items()
                  if pin["use"] not in ("POWER", "GROUND") and not pin["layers"] <= allowed)
    report.check(not high, "port shapes on TopMetal1 or below%s"
                 % (" (not: %s)" % ", ".join(high[:5]) if high else ""))
    if routed is None:
        return

    def layers_of(items):
        found = set()
        for item in items:
            found |= library.via_layers.get(item, {item})
        return found

    report.check(not routed.unknown_vias, "every via of the routing defined%s" % (
        " (not: %s)" % ", ".join(sorted(routed.unknown_vias)[:5]) if routed.unknown_vias else ""))
    above = sorted(net for net, items in routed.net_layers.items() if not layers_of(items) <= allowed)
    wired = sum(1 for items in routed.net_layers.values() if items)
    report.check(wired > 0 and not above, "signal wires on TopMetal1 or below (%d routed nets%s)"
                 % (wired, ", not: %s" % ", ".join(above[:5]) if above else ""))
    topmetal2 = sorted(net for net, (use, items) in routed.special.items() if "TopMetal2" in layers_of(items))
    supplies = [net for net in topmetal2 if routed.special[net][0] in ("POWER", "GROUND")]
    report.check(topmetal2 and supplies == topmetal2, "TopMetal2 carries only supplies (%s)" % ", ".join(topmetal2))


def synchronizers(netlist, modules):
    """Instance names of the synchronizer modules, which synthesis keeps as modules of their own."""
    pattern = re.compile(r"^(%s)(__[0-9a-f]+)?$" % "|".join(modules))
    found = []
    for line in open(netlist):
        match = re.match(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\($", line)
        if match and pattern.match(match.group(1)):
            found.append(plain(match.group(2).strip()))
    return found


def check_scan(report, layout, library, settings, sync_instances, label):
    wires = Connectivity(layout, library)
    flops = {name for name, (master, _) in layout.components.items() if FLOP.match(master)}
    sync_flops = {name for name in flops if any(name.startswith(inst + "/") for inst in sync_instances)}
    empty = [inst for inst in sync_instances if not any(name.startswith(inst + "/") for name in sync_flops)]
    report.check(sync_instances and not empty, "%s: %d synchronizers with %d flops%s" % (
        label, len(sync_instances), len(sync_flops), " (no flops in %s)" % ", ".join(empty) if empty else ""))

    # A first stage samples a value that no flop of its own synchronizer drives
    first_stages = set()
    for name in sync_flops:
        owner = name.split("/")[0]
        driver = wires.source(wires.pin_net.get((name, "D")), through_gates=False)
        if driver is None or not (driver[0] != "PIN" and driver[0].split("/")[0] == owner and driver[0] in sync_flops):
            first_stages.add(name)

    chains = {}
    for index in range(6):
        net = wires.pin_net.get(("PIN", "scan_in[%d]" % index))
        members = []
        ended = False
        for _ in range(len(flops) + 16):
            if net is None:
                break
            reach = wires.cone(net)
            loads = [load for there in reach for load in wires.loads.get(there, [])]
            if ("PIN", "scan_out[%d]" % index) in loads:
                ended = True
                break
            step = [(inst, pin) for inst, pin in loads if inst != "PIN" and (
                pin == "SCD" or (wires.master(inst) == PART_MASTER and pin.startswith("scan_in[")))]
            if len(step) != 1:
                break
            inst, pin = step[0]
            members.append(inst if pin == "SCD" else "%s %s" % (inst, pin))
            net = wires.pin_net.get((inst, "Q" if pin == "SCD" else pin.replace("scan_in", "scan_out")))
        chains[index] = (members, ended)
        report.check(ended and members, "%s: chain %d runs from scan_in[%d] to scan_out[%d] through %d elements"
                     % (label, index, index, index, len(members)))

    for index in range(4):
        members = chains[index][0]
        expected = ["u_part%d scan_in[%d]" % (part, index) for part in range(4)]
        report.check(members == expected,
                     "%s: chain %d passes u_part0 to u_part3 in order and no top flop" % (label, index))

    domains = dict(zip(settings["top_scan_chains"].split()[0::2], settings["top_scan_chains"].split()[1::2]))
    for index, clock in sorted((int(k), v) for k, v in domains.items()):
        members = chains.get(index, ([], False))[0]
        clocks = {}
        for name in members:
            source = wires.source(wires.pin_net.get((name, "CLK")), through_gates=True)
            found = source[1] if source and source[0] == "PIN" else "unknown"
            clocks.setdefault(found, []).append(name)
        report.check(sorted(clocks) == [clock], "%s: chain %d holds %d %s flops%s" % (
            label, index, len(members), clock,
            "".join(", %d on %s" % (len(v), k) for k, v in sorted(clocks.items()) if k != clock)))

    on_chain = {name for members, _ in chains.values() for name in members}
    chained_syncs = sorted(on_chain & sync_flops)
    report.check(not chained_syncs, "%s: synchronizer flops on no chain%s" % (
        label, " (on one: %s)" % ", ".join(chained_syncs[:3]) if chained_syncs else ""))
    ends = [members[-1] for members, _ in chains.values() if members and members[-1] in first_stages]
    report.check({name.split("/")[0] for name in first_stages} == set(sync_instances) and not ends,
                 "%s: %d first stages found, no chain ends on one" % (label, len(first_stages)))
    top_flops = flops - sync_flops
    plain_flops = sorted(name for name in top_flops if not SCAN_FLOP.match(layout.components[name][0]))
    off_chain = sorted(top_flops - on_chain)
    report.check(not plain_flops and not off_chain, "%s: every other top flop is a scan flop on a chain (%d%s)" % (
        label, len(top_flops), "".join([", %d plain" % len(plain_flops) if plain_flops else "",
                                         ", %d off the chains" % len(off_chain) if off_chain else ""])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the top")
    parser.add_argument("--routed", help="routed DEF of the top; without it the routed checks are not run")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True, help="pin script with the written orders")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the synchronizer instances")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and partition LEFs")
    parser.add_argument("--max-utilization", type=float, default=0.80)
    args = parser.parse_args()

    library = Library(args.lef)
    settings = read_settings(args.settings)
    report = Report()
    layouts = [("placement", Layout(args.def_file, library))]
    if args.routed:
        layouts.append(("routing", Layout(args.routed, library)))
    for label, layout in layouts:
        unknown = sorted({master for master, _ in layout.components.values() if master not in library.masters})
        if unknown:
            print("FAIL: no LEF for %s in %s" % (", ".join(unknown[:5]), layout.path))
            return 1
        if not layout.rows:
            print("FAIL: %s holds no rows" % layout.path)
            return 1
    placed = layouts[0][1]
    routed = layouts[1][1] if args.routed else None

    # Outline and array
    check_outline(report, placed, settings)
    array = check_array(report, placed, library, settings)
    if array is None:
        print("\n".join(report.lines))
        print("check_top_floorplan: FAIL")
        return 1
    extent, channels = array

    # Band and macros
    core_top = check_band(report, placed, library, settings, extent, channels)
    check_fifos(report, placed, library, settings, core_top, min(r[1] for r in placed.rows))

    # Band utilization
    for label, layout in layouts:
        fraction, used, area = utilization(layout, library, settings["top_row_height"])
        report.check(fraction <= args.max_utilization, "band rows %.1f%% used after %s (%.0f of %.0f um2, "
                     "%.0f%% at most)" % (100 * fraction, label, used, area, 100 * args.max_utilization))

    # Pins and layers
    check_pins(report, placed, read_pin_lists(args.pins))
    check_layers(report, placed, library, settings, routed)

    # Scan chains
    sync_instances = synchronizers(args.netlist, settings["scan_skip_modules"].split())
    for label, layout in layouts:
        check_scan(report, layout, library, settings, sync_instances, label)

    if routed is None:
        report.note("no routed DEF given: utilization after routing, routed wire layers and routed chains not checked")
    print("\n".join(report.lines))
    print("check_top_floorplan: %s" % ("FAIL" if report.failures else "PASS"))
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError, AttributeError) as error:
        print("FAIL: %s: %s" % (type(error).__name__, error))
        print("check_top_floorplan: FAIL")
        sys.exit(1)

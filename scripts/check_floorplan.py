#!/usr/bin/env python3
"""Holds a placed partition to its floorplan and scan targets."""

import argparse
import re
import sys


def statements(text, section):
    """Yields the token lists of the statements of one DEF section."""
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return
    for statement in match.group(1).split(";"):
        tokens = statement.split()
        if tokens and tokens[0] == "-":
            yield tokens[1:]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))
    components = {}
    for tokens in statements(text, "COMPONENTS"):
        name, master = tokens[0], tokens[1]
        place = None
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in tokens:
                at = tokens.index(status)
                place = (int(tokens[at + 2]) / units, int(tokens[at + 3]) / units, tokens[at + 5])
        components[name] = (master, place)
    pins = {}
    for tokens in statements(text, "PINS"):
        name = tokens[0]
        if "SPECIAL" in tokens or ("USE" in tokens and tokens[tokens.index("USE") + 1] in ("POWER", "GROUND")):
            continue
        layer = tokens[tokens.index("LAYER") + 1] if "LAYER" in tokens else None
        place = None
        for status in ("PLACED", "FIXED"):
            if status in tokens:
                at = tokens.index(status)
                place = (int(tokens[at + 2]) / units, int(tokens[at + 3]) / units)
        pins[name] = (layer, place)
    blockages = []
    match = re.search(r"^BLOCKAGES\b.*?;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for item in re.finditer(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(1), re.S):
            blockages.append([int(v) / units for v in item.groups()])
    nets = {}
    for tokens in statements(text, "NETS"):
        name = tokens[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", " ".join(tokens[1:]))
    return die, rows, components, pins, blockages, nets


def read_lef_masters(paths):
    """Size of each master and the side of the row of signal pins in its own frame."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            width, height = float(size.group(1)), float(size.group(2))
            ys = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE SIGNAL" not in pin.group(2):
                    continue
                for rect in re.finditer(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin.group(2)):
                    ys.append((float(rect.group(2)) + float(rect.group(4))) / 2)
            pin_side = None
            if ys:
                pin_side = "south" if sum(ys) / len(ys) < height / 2 else "north"
            masters[name] = (width, height, pin_side)
    return masters


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set (\w+) (.+?)\s*$", line)
        if match:
            value = match.group(2).strip("{}")
            try:
                value = float(value)
            except ValueError:
                pass
            settings[match.group(1)] = value
    return settings


def read_pin_order(path):
    parts = {"west": [], "east": []}
    part = None
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        heading = re.match(r"\[(west|east)\]$", line)
        if heading:
            part = heading.group(1)
            continue
        bus = re.match(r"(\w+)\[(\d+):(\d+)\]$", line)
        if bus:
            parts[part] += ["%s[%d]" % (bus.group(1), bit) for bit in range(int(bus.group(2)), int(bus.group(3)) + 1)]
        else:
            parts[part].append(line)
    return parts


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization-window", type=float, default=0.04)
    parser.add_argument("--channel-slack", type=float, default=8.0)
    args = parser.parse_args()

    die, rows, components, pins, blockages, nets = read_def(args.def_file)
    masters = read_lef_masters(args.lef)
    settings = read_settings(args.settings)
    order = read_pin_order(args.pins)
    failures = []
    results = []

    def check(condition, text):
        results.append(("PASS" if condition else "FAIL") + ": " + text)
        if not condition:
            failures.append(text)

    if not rows or not components:
        print("FAIL: the DEF holds no rows or no components")
        return 1
    unknown = sorted({master for master, _ in components.values() if master not in masters})
    if unknown:
        print("FAIL: no LEF for " + ", ".join(unknown[:5]))
        return 1

    # Core and macros
    row_height = 3.78
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + row_height]
    bank_master = settings["part_bank_master"]
    checkpoint_master = settings["part_checkpoint_master"]
    macros = []
    for name, (master, place) in components.items():
        if master in (bank_master, checkpoint_master):
            width, height, pin_side = masters[master]
            x, y, orient = place
            macros.append({"name": name, "master": master, "box": (x, y, x + width, y + height),
                           "orient": orient, "pin_side": pin_side})
    macros.sort(key=lambda m: m["box"][1])
    check([m["master"] for m in macros] == [bank_master, bank_master, checkpoint_master],
          "macro stack from the bottom is two emission banks and the checkpoint store")
    if failures:
        print("\n".join(results))
        return 1
    bank0, bank1, checkpoint = macros

    # Utilization
    cell_area = 0.0
    for master, place in components.values():
        if master in (bank_master, checkpoint_master) or re.match(r"sg13g2_(fill|decap|antenna)", master):
            continue
        width, height, _ = masters[master]
        cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros)
    halo_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in blockages)
    utilization = cell_area / (core_area - macro_area - halo_area)
    target = settings["part_utilization"]
    check(abs(utilization - target) <= args.utilization_window,
          "utilization %.1f%% within %.0f%% of %.0f%%" % (100 * utilization, 100 * args.utilization_window, 100 * target))

    # Halos per edge
    def halo(macro, edge):
        x0, y0, x1, y1 = macro["box"]
        depth = 0.0
        for bx0, by0, bx1, by1 in blockages:
            beside_x = by0 < y1 - 0.01 and by1 > y0 + 0.01
            beside_y = bx0 < x1 - 0.01 and bx1 > x0 + 0.01
            if edge == "west" and abs(bx1 - x0) < 0.01 and beside_x:
                depth = max(depth, bx1 - bx0)
            if edge == "east" and abs(bx0 - x1) < 0.01 and beside_x:
                depth = max(depth, bx1 - bx0)
            if edge == "south" and abs(by1 - y0) < 0.01 and beside_y:
                depth = max(depth, by1 - by0)
            if edge == "north" and abs(by0 - y1) < 0.01 and beside_y:
                depth = max(depth, by1 - by0)
        return depth

    full = settings["part_halo"]
    channel_halo = settings["part_channel_halo"]
    check(full == 10.0 and channel_halo <= 10.0, "halo %.1f um, channel halo %.1f um" % (full, channel_halo))
    expected = {
        "bank 0": (bank0, {"west": full, "east": full, "south": full, "north": channel_halo}),
        "bank 1": (bank1, {"west": full, "east": full, "south": channel_halo, "north": 0.0}),
        "checkpoint store": (checkpoint, {"west": full, "east": full, "south": 0.0, "north": full}),
    }
    for label, (macro, edges) in expected.items():
        found = {edge: halo(macro, edge) for edge in edges}
        good = all(abs(found[e] - edges[e]) < 0.01 for e in edges)
        check(good, "%s halos %s" % (label, ", ".join("%s %.1f" % (e, found[e]) for e in ("west", "south", "north", "east"))))
    gap = checkpoint["box"][1] - bank1["box"][3]
    check(abs(gap - settings["part_back_to_back_gap"]) < 0.01, "bank 1 and the checkpoint store back to back, %.2f um apart" % gap)

    # Bank channel and corner
    channel = bank1["box"][1] - bank0["box"][3]
    nominal = settings["part_bank_channel"]
    check(nominal <= channel <= nominal + args.channel_slack, "bank channel %.2f um (%.0f to %.0f)" % (channel, nominal, nominal + args.channel_slack))
    mouth = (bank0["box"][0] - full, bank0["box"][3] + channel_halo, bank0["box"][0], bank1["box"][1] - channel_halo)
    blocked_mouth = any(b[0] < mouth[2] and b[2] > mouth[0] and b[1] < mouth[3] and b[3] > mouth[1] for b in blockages)
    channel_rows = any(r[1] >= mouth[1] and r[1] < mouth[3] and r[0] < bank0["box"][0] for r in rows)
    check(not blocked_mouth and channel_rows, "bank channel opens west with rows")
    check(core[2] - bank0["box"][2] <= full + 0.5 and bank0["box"][1] - core[1] <= full + row_height,
          "macro stack sits in the south-east corner")

    # Orientation and pin edges
    def facing(macro):
        flipped = macro["orient"] in ("FS", "S")
        side = macro["pin_side"]
        if flipped:
            side = {"south": "north", "north": "south"}[side]
        return side

    check(bank0["orient"] == "FS" and facing(bank0) == "north", "bank 0 MX (%s), pins face %s" % (bank0["orient"], facing(bank0)))
    check(bank1["orient"] == "N" and facing(bank1) == "south", "bank 1 R0 (%s), pins face %s" % (bank1["orient"], facing(bank1)))
    check(checkpoint["orient"] == "FS" and facing(checkpoint) == "north",
          "checkpoint store MX (%s), pins face %s" % (checkpoint["orient"], facing(checkpoint)))

    # Pins
    die_width = die[2] - die[0]
    north = die[3]
    unplaced = [name for name, (layer, place) in pins.items() if place is None]
    check(not unplaced, "every port is placed (%d ports)" % len(pins))
    off_north = [name for name, (layer, place) in pins.items() if place and north - place[1] > 1.0]
    check(not off_north, "every port on the north edge%s" % (" (not: %s)" % ", ".join(off_north[:5]) if off_north else ""))
    listed = order["west"] + order["east"]
    check(sorted(listed) == sorted(plain(name) for name in pins), "the pin order lists every port once")
    positions = {plain(name): place[0] for name, (layer, place) in pins.items() if place}
    west = [positions.get(name, die_width) for name in order["west"]]
    east = [positions.get(name, 0.0) for name in order["east"]]
    check(max(west) < die_width / 2 and min(east) > die_width / 2,
          "chunk and configuration pins in the west half, record pins in the east half")
    check(west == sorted(west) and east == sorted(east), "pins follow the written order from west to east")

    # Routing layers
    top = settings["signal_layers"].split("-")[-1]
    check(top == "Metal5", "signals route up to %s" % top)
    layers = {"Metal%d" % n: n for n in range(1, 6)}
    high = [name for name, (layer, place) in pins.items() if layer not in layers]
    check(not high, "port shapes on Metal1 to Metal5%s" % (" (not: %s)" % ", ".join(high[:5]) if high else ""))

    # Scan chains
    sinks = {}
    drivers = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if pin in ("Q", "X", "Y"):
                drivers[(inst, pin)] = net
        sinks[net] = connections

    def next_flop(net, seen):
        """The scan flop whose SCD the net reaches, through buffers."""
        for inst, pin in sinks.get(net, []):
            if pin == "SCD":
                return inst
        for inst, pin in sinks.get(net, []):
            master = components.get(inst, ("",))[0]
            if pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master) and inst not in seen:
                seen.add(inst)
                found = next_flop(drivers.get((inst, "X")), seen)
                if found:
                    return found
        return None

    def reaches_port(net, port, seen):
        for inst, pin in sinks.get(net, []):
            if inst == "PIN" and plain(pin) == port:
                return True
        for inst, pin in sinks.get(net, []):
            master = components.get(inst, ("",))[0]
            if pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master) and inst not in seen:
                seen.add(inst)
                if reaches_port(drivers.get((inst, "X")), port, seen):
                    return True
        return False

    port_nets = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_nets[plain(pin)] = net
    scan_flops = {name for name, (master, place) in components.items() if master.startswith("sg13g2_sdf")}
    chains = int(settings["part_scan_chains"])
    lengths = []
    chained = set()
    for chain in range(chains):
        net = port_nets.get("scan_in[%d]" % chain)
        length = 0
        ended = False
        while net is not None and length <= len(scan_flops):
            if reaches_port(net, "scan_out[%d]" % chain, set()):
                ended = True
                break
            flop = next_flop(net, set())
            if flop is None or flop in chained:
                break
            chained.add(flop)
            length += 1
            net = drivers.get((flop, "Q"))
        check(ended and length > 0, "chain %d runs from scan_in[%d] to scan_out[%d] through %d flops" % (chain, chain, chain, length))
        lengths.append(length)
    check(len(lengths) == chains == 4, "%d scan chains" % chains)
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check(spread <= 0.10, "chains balanced within 10%% (%s)" % ", ".join(map(str, lengths)))
    check(chained == scan_flops, "every scan flop is on a chain (%d of %d)" % (len(chained), len(scan_flops)))

    print("\n".join(results))
    print("check_floorplan: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

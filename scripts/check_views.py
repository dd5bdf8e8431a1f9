#!/usr/bin/env python3
"""Holds a level's abstract to its routed DEF, and its Liberty views to its netlist and to each other."""

import argparse
import re
import sys

from check_top_floorplan import Report

TOLERANCE = 0.0015
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def rounded(rect):
    return tuple(round(value, 3) for value in rect)


def joined_stubs(def_rects, lef_rects, frame, band):
    """The abstract's shapes beyond the DEF pin's, if every DEF shape is there and each other shape lies within
    band of an edge and touches the DEF shapes or another such shape; else None."""
    if any(rect not in lef_rects for rect in def_rects):
        return None
    extra = [rect for rect in lef_rects if rect not in def_rects]
    x0, y0, x1, y1 = frame
    if any(not (r[1] >= y1 - band or r[3] <= y0 + band or r[0] >= x1 - band or r[2] <= x0 + band) for r in extra):
        return None
    touching = lambda a, b: a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]
    reached = list(def_rects)
    left = list(extra)
    while left:
        found = [rect for rect in left if any(touching(rect, other) for other in reached)]
        if not found:
            return None
        reached += found
        left = [rect for rect in left if rect not in found]
    return extra


# DEF

def read_def(path):
    """Die, and each pin with its direction, use and shapes as (layer, rect) in microns."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    pins = {}
    for statement in section.group(1).split(";"):
        tokens = statement.split()
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1]
        keyword = lambda key: tokens[tokens.index(key) + 1] if key in tokens else None
        ports = []
        shapes = []
        at = 2
        while at < len(tokens):
            if tokens[at] == "PORT" and shapes:
                ports.append(shapes)
                shapes = []
            elif tokens[at] == "LAYER":
                layer = tokens[at + 1]
                numbers = []
                at += 2
                while len(numbers) < 4 and at < len(tokens):
                    if re.fullmatch(r"-?\d+", tokens[at]):
                        numbers.append(int(tokens[at]) / units)
                    at += 1
                shapes.append(["shape", layer, numbers])
                continue
            elif tokens[at] in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(tokens[at + 2]) / units, int(tokens[at + 3]) / units, tokens[at + 5]
                for shape in shapes:
                    if shape[0] == "shape":
                        corners = [ORIENTS[orient](shape[2][0], shape[2][1]), ORIENTS[orient](shape[2][2], shape[2][3])]
                        rect = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                x + max(c[0] for c in corners), y + max(c[1] for c in corners))
                        shape[:] = ["placed", shape[1], rect]
                at += 6
                continue
            at += 1
        if shapes:
            ports.append(shapes)
        placed = [(shape[1], rounded(shape[2])) for port in ports for shape in port if shape[0] == "placed"]
        pins[name] = {"direction": keyword("DIRECTION"), "use": keyword("USE") or "SIGNAL", "shapes": placed}
    return die, pins


# LEF

def read_lef(path, macro):
    text = open(path).read()
    match = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    block = re.search(r"CLASS (\w+)", body)
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.S | re.M):
        name, pin_body = pin.groups()
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        for port in re.finditer(r"PORT(.*?)END", pin_body, re.S):
            layer = None
            for line in port.group(1).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, rounded([float(v) for v in words[1:5]])))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = {}
    obs = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.S | re.M)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[:1] == ["RECT"]:
                obstructions[layer].append([float(v) for v in words[1:5]])
    return {"size": (float(size.group(1)), float(size.group(2))) if size else None,
            "class": block.group(1) if block else None, "pins": pins, "obs": obstructions}


# Netlist and Liberty

def read_ports(path, module):
    """Bit names of the module's ports with their directions."""
    text = open(path).read()
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(module), text, re.S | re.M)
    if not match:
        return None
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);",
                                   match.group(1), re.M):
        direction, ranged, msb, lsb, names = declaration.groups()
        for name in names.replace(",", " ").split():
            name = name.lstrip("\\")
            if ranged:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    return ports


def read_liberty(path, cell):
    """Pin directions of the cell, and the slowest clock-to-output and clock insertion delays."""
    text = open(path).read()
    start = re.search(r'^\s*cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text, re.M)
    if not start:
        return None
    body = text[start.end():]
    pins = {}
    for pin in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', body, re.M):
        pins[pin.group(1)] = pin.group(2)
    delays = {"rising_edge": 0.0, "max_clock_tree_path": 0.0}
    for timing in re.finditer(r"timing_type\s*:\s*(\w+)\s*;(.*?)(?=timing\s*\(|\n    \}\s*\n)", body, re.S):
        kind = timing.group(1)
        if kind not in delays:
            continue
        for table in re.finditer(r"cell_(?:rise|fall)\s*\(\w*\)\s*\{\s*values\s*\((.*?)\)\s*;", timing.group(2), re.S):
            values = [float(v) for v in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table.group(1))]
            if values:
                delays[kind] = max(delays[kind], max(values))
    return {"pins": pins, "delays": delays}


# Checks

def edge_of(rect, die):
    edges = []
    for name, value, side in (("west", rect[0], die[0]), ("south", rect[1], die[1]),
                              ("east", rect[2], die[2]), ("north", rect[3], die[3])):
        if abs(value - side) <= TOLERANCE:
            edges.append(name)
    return edges


def check_abstract(report, lef, die, def_pins, args):
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(lef["class"] == "BLOCK", "%s is a block (CLASS %s)" % (args.top, lef["class"]))
    report.check(lef["size"] is not None and abs(lef["size"][0] - width) <= TOLERANCE
                 and abs(lef["size"][1] - height) <= TOLERANCE,
                 "outline %s against the DEF's %.3f x %.3f um" % ("%.3f x %.3f um" % lef["size"] if lef["size"] else "missing",
                                                                  width, height))

    # Signal pins
    signal = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(signal) - set(lef_signal))
    extra = sorted(set(lef_signal) - set(signal))
    report.check(not missing and not extra, "%d signal pins in both%s%s" % (
        len(set(signal) & set(lef_signal)), " (not in the LEF: %s)" % ", ".join(missing[:5]) if missing else "",
        " (not in the DEF: %s)" % ", ".join(extra[:5]) if extra else ""))
    shifted = []
    moved = []
    turned = []
    stubbed = 0
    for name in sorted(set(signal) & set(lef_signal)):
        placed = [(layer, tuple(v - o for v, o in zip(rect, die[:2] * 2))) for layer, rect in signal[name]["shapes"]]
        abstract = lef_signal[name]["shapes"]
        layers = {layer for layer, _ in placed}
        if layers != {layer for layer, _ in abstract}:
            shifted.append("%s on %s, not %s" % (name, "/".join(sorted({l for l, _ in abstract})), "/".join(sorted(layers))))
            continue
        frame = (0.0, 0.0, width, height)
        def_edges = {edge for _, rect in placed for edge in edge_of(rect, frame)}
        lef_edges = {edge for _, rect in abstract for edge in edge_of(rect, frame)}
        if not def_edges or def_edges != lef_edges:
            moved.append("%s on %s, not %s" % (name, "/".join(sorted(lef_edges)) or "no edge",
                                               "/".join(sorted(def_edges)) or "no edge"))
            continue
        def_rects = sorted(rounded(rect) for _, rect in placed)
        lef_rects = sorted(rect for _, rect in abstract)
        if args.pin_stubs is not None and def_rects != lef_rects:
            extra_rects = joined_stubs(def_rects, lef_rects, frame, args.pin_stubs)
            if extra_rects is None:
                turned.append(name)
            else:
                stubbed += 1
        elif def_rects != lef_rects:
            turned.append(name)
        if lef_signal[name]["direction"] != signal[name]["direction"]:
            turned.append("%s (%s, not %s)" % (name, lef_signal[name]["direction"], signal[name]["direction"]))
    report.check(not shifted, "every signal pin on its DEF layer%s" % (": " + "; ".join(shifted[:5]) if shifted else ""))
    report.check(not moved, "every signal pin on its DEF edge%s" % (": " + "; ".join(moved[:5]) if moved else ""))
    report.check(not turned, "every signal pin with its DEF shape and direction%s" % (
        ": " + ", ".join(turned[:5]) if turned else ""))
    if args.pin_stubs is not None:
        report.note("%d pins carry pieces of the block's own wire joined to them, within %.2f um of the edges"
                    % (stubbed, args.pin_stubs))
    edges = {}
    for name in signal:
        for edge in edge_of(signal[name]["shapes"][0][1], die) if signal[name]["shapes"] else []:
            edges[edge] = edges.get(edge, 0) + 1
    report.note("signal pins by edge: %s" % ", ".join("%s %d" % item for item in sorted(edges.items())))

    # Supply pins
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(net)
        if pin is None:
            report.check(False, "%s is a pin of the abstract" % net)
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        report.check(pin["use"] == use and layers == [args.power_layer],
                     "%s: USE %s on %s, %d shapes" % (net, pin["use"], "/".join(layers) or "nothing", len(pin["shapes"])))
        if net in def_pins:
            placed = sorted(rounded(tuple(v - o for v, o in zip(rect, die[:2] * 2))) for layer, rect in def_pins[net]["shapes"]
                            if layer == args.power_layer)
            report.check(placed == sorted(rect for _, rect in pin["shapes"]),
                         "%s shapes equal the DEF's %d on %s" % (net, len(placed), args.power_layer))

    # Obstructions
    layers = list(lef["obs"])
    report.check(layers == args.obs_layers, "obstructions on %s, asked %s" % (
        ", ".join(layers) or "no layer", ", ".join(args.obs_layers)))
    if args.obs_whole:
        partial = [layer for layer, rects in lef["obs"].items()
                   if not any(r[0] <= TOLERANCE and r[1] <= TOLERANCE and r[2] >= width - TOLERANCE
                              and r[3] >= height - TOLERANCE for r in rects)]
        report.check(not partial, "obstructions cover the whole block%s" % (
            " (not on %s)" % ", ".join(partial) if partial else ""))


def check_timing_views(report, libs, ports, args):
    previous = None
    for corner, path in libs:
        lib = read_liberty(path, args.top)
        if lib is None:
            report.check(False, "%s view %s has a cell %s" % (corner, path, args.top))
            continue
        missing = sorted(set(ports) - set(lib["pins"]))
        extra = sorted(set(lib["pins"]) - set(ports))
        wrong = sorted(name for name in set(ports) & set(lib["pins"]) if ports[name] != lib["pins"][name])
        report.check(not missing and not extra and not wrong, "%s view: %d pins as the netlist's ports%s%s%s" % (
            corner, len(set(ports) & set(lib["pins"])),
            " (missing %s)" % ", ".join(missing[:5]) if missing else "",
            " (not ports: %s)" % ", ".join(extra[:5]) if extra else "",
            " (other direction: %s)" % ", ".join(wrong[:5]) if wrong else ""))
        delays = lib["delays"]
        report.note("%s view: slowest clock to output %.3f ns, clock insertion up to %.3f ns" % (
            corner, delays["rising_edge"], delays["max_clock_tree_path"]))
        if previous:
            earlier, before = previous
            report.check(all(delays[kind] < before[kind] for kind in delays),
                         "%s view faster than the %s view in clock to output and insertion" % (corner, earlier))
        previous = (corner, delays)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the level's module and macro name")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--lib", nargs="+", required=True, help="CORNER=FILE, from the slowest corner to the fastest")
    parser.add_argument("--power-layer", required=True, help="layer of the supply pins")
    parser.add_argument("--obs-layers", nargs="+", required=True, help="layers that must carry obstructions, in order")
    parser.add_argument("--obs-whole", action="store_true", help="the obstructions must cover the whole block")
    parser.add_argument("--pin-stubs", type=float, metavar="BAND",
                        help="um; pins may carry pieces of the block's own wire within this band of the edges")
    args = parser.parse_args()

    report = Report()
    lef = read_lef(args.lef, args.top)
    if lef is None:
        print("FAIL: %s has no macro %s" % (args.lef, args.top))
        print("check_views: FAIL")
        return 1
    die, def_pins = read_def(args.def_file)
    check_abstract(report, lef, die, def_pins, args)

    ports = read_ports(args.netlist, args.top)
    if ports is None:
        print("FAIL: %s has no module %s" % (args.netlist, args.top))
        print("check_views: FAIL")
        return 1
    report.check(sorted(ports) == sorted(name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")),
                 "the netlist's %d ports are the DEF's signal pins" % len(ports))
    libs = [item.split("=", 1) for item in args.lib]
    check_timing_views(report, libs, ports, args)

    print("\n".join(report.lines))
    print("check_views: %s" % ("FAIL" if report.failures else "PASS"))
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError, AttributeError) as error:
        print("FAIL: %s: %s" % (type(error).__name__, error))
        print("check_views: FAIL")
        sys.exit(1)

#!/usr/bin/env python3
"""DC current density of the supply grid against the technology LEF's limits."""

import argparse
import csv
import re
import sys
from pathlib import Path

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 10.0


class CheckError(Exception):
    pass


def read_limits(lef_path):
    """Kind and DCCURRENTDENSITY AVERAGE of every routing and cut layer."""
    text = re.sub(r"#[^\n]*", "", Path(lef_path).read_text())
    layers = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+(.*?);(\s*TABLEENTRIES\s+(.*?);)?", body, re.S)
        limit = None
        if density:
            words = density.group(1).split()
            if len(words) == 1:
                limit = ("constant", float(words[0]))
            elif words[0] in ("WIDTH", "CUTAREA") and density.group(3):
                keys = [float(word) for word in words[1:]]
                values = [float(word) for word in density.group(3).split()]
                if len(keys) != len(values):
                    raise CheckError(f"{lef_path}: layer {name} has {len(keys)} widths and {len(values)} entries")
                limit = (words[0].lower(), list(zip(keys, values)))
            else:
                raise CheckError(f"{lef_path}: DCCURRENTDENSITY of {name} is not read: {density.group(0)!r}")
        layers[name] = {"kind": kind.group(1), "limit": limit}
    if not any(layer["limit"] for layer in layers.values()):
        raise CheckError(f"{lef_path} gives no DCCURRENTDENSITY")
    return layers


def block_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            kind = re.search(r"\bCLASS\s+(\w+)", match.group(2))
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if kind and size and kind.group(1) == "BLOCK":
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def table_value(table, key):
    """Linear between the table's points, held at its ends."""
    if key <= table[0][0]:
        return table[0][1]
    for (low, low_value), (high, high_value) in zip(table, table[1:]):
        if key <= high:
            return low_value + (high_value - low_value) * (key - low) / (high - low)
    return table[-1][1]


def allowed_ma(layer, width_um=None, cut_area_um2=None):
    """Allowed current in mA: per um of width on a routing layer, per cut on a cut layer."""
    kind, value = layer["limit"]
    if layer["kind"] == "ROUTING":
        density = value if kind == "constant" else table_value(value, width_um)
        return density * width_um
    if kind == "constant":
        return value
    if kind == "cutarea":
        return table_value(value, cut_area_um2)
    raise CheckError("a cut layer's limit by width is not read")


class Grid:
    """Wires and via arrays of one supply net, from the DEF's special nets."""

    def __init__(self, def_path, net, cut_layers, macro_sizes):
        text = Path(def_path).read_text()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not units:
            raise CheckError(f"{def_path} gives no distance units")
        self.scale = 1.0 / int(units.group(1))
        self.vias = self.read_vias(text, cut_layers)
        self.macros = []
        self.read_macros(text, macro_sizes)
        self.wires = {}
        self.via_points = {}
        block = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
        if not block:
            raise CheckError(f"{def_path} has no special nets")
        found = False
        for statement in block.group(0).split(";"):
            words = statement.split()
            if len(words) > 1 and words[0] == "-" and words[1] == net:
                found = True
                self.read_net(words)
        if not found:
            raise CheckError(f"{def_path} has no special net {net}")

    def read_macros(self, text, sizes):
        """Outlines of the placed blocks, whose own metal is their maker's to judge."""
        block = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M)
        for statement in (block.group(0).split(";") if block else []):
            placed = re.search(r"^\s*-\s+\S+\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                               statement, re.S)
            if placed and placed.group(1) in sizes:
                width, height = sizes[placed.group(1)]
                if placed.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(placed.group(2)) * self.scale, int(placed.group(3)) * self.scale
                self.macros.append((x, y, x + width, y + height))

    def in_macro(self, first, second):
        return any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]
                   for box in self.macros for point in (first, second))

    def read_vias(self, text, cut_layers):
        vias = {}
        block = re.search(r"^VIAS.*?^END VIAS", text, re.S | re.M)
        for statement in (block.group(0).split(";") if block else []):
            name = re.search(r"^\s*-\s+(\S+)", statement)
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            if not (name and layers):
                continue
            rows = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", statement)
            size = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", statement)
            cut = layers.group(2)
            if cut not in cut_layers:
                cut = next(layer for layer in layers.groups() if layer in cut_layers)
            cuts = int(rows.group(1)) * int(rows.group(2)) if rows else 1
            area = int(size.group(1)) * int(size.group(2)) * self.scale ** 2 if size else None
            vias[name.group(1)] = (cut, cuts, area)
        return vias

    def read_net(self, words):
        position, layer, width, last = 0, None, 0, None
        while position < len(words):
            word = words[position]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 2 < len(words):
                layer, width, last = words[position + 1], int(words[position + 2]), None
                position += 3
                continue
            if word == "(" and layer:
                x = words[position + 1]
                y = words[position + 2]
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if last and width:
                    self.add_wire(layer, last, point, width)
                last = point
                position += 4
                continue
            if word == "RECT" and last and position + 5 < len(words) and words[position + 1] == "(":
                dx1, dy1, dx2, dy2 = (int(value) for value in words[position + 2:position + 6])
                box = (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)
                self.add_box(layer, box, min(box[2] - box[0], box[3] - box[1]))
                position += 7
                continue
            if word in self.vias and last:
                self.via_points.setdefault(self.key(last), []).append(self.vias[word])
            position += 1

    def key(self, point):
        return (round(point[0] * self.scale, 3), round(point[1] * self.scale, 3))

    def add_wire(self, layer, start, end, width):
        half = width / 2
        box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
               max(start[0], end[0]) + half, max(start[1], end[1]) + half)
        self.add_box(layer, box, width)

    def add_box(self, layer, box, width):
        box = tuple(value * self.scale for value in box)
        for column in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
            for row in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
                self.wires.setdefault((layer, column, row), []).append((width * self.scale, box))

    def width_at(self, layer, first, second):
        """Width of the widest wire on layer that holds both points."""
        best = None
        for width, box in self.wires.get((layer, int(first[0] // BUCKET_UM), int(first[1] // BUCKET_UM)), []):
            if all(box[0] - 1e-6 <= point[0] <= box[2] + 1e-6 and box[1] - 1e-6 <= point[1] <= box[3] + 1e-6
                   for point in (first, second)):
                best = width if best is None else max(best, width)
        return best

    def cuts_at(self, point, cut_layer):
        return [(cuts, area) for layer, cuts, area in self.via_points.get(point, []) if layer == cut_layer]


def cut_between(layers, order, lower, upper):
    """The cut layer that lies between two adjacent routing layers."""
    first, second = sorted((order[lower], order[upper]))
    between = [name for name, position in order.items() if first < position < second and layers[name]["kind"] == "CUT"]
    if len(between) != 1:
        raise CheckError(f"no single cut layer between {lower} and {upper}")
    return between[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--current", required=True, nargs="+", help="NET.current.csv files")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that the grid was analysed on")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--net", help="supply net, if the file is not named NET.current.csv")
    parser.add_argument("--block-lef", nargs="*", default=[], help="LEFs of the macros and hardened blocks")
    parser.add_argument("--show", type=int, default=5, help="worst segments to print")
    arguments = parser.parse_args()

    layers = read_limits(arguments.lef)
    text = re.sub(r"#[^\n]*", "", Path(arguments.lef).read_text())
    # Layer order from the definitions, which come before the vias that name the layers again
    order = {}
    for name in re.findall(r"^\s*LAYER\s+(\S+)", text, re.M):
        order.setdefault(name, len(order))
    cut_layers = {name for name, layer in layers.items() if layer["kind"] == "CUT"}
    failed = False

    for current_path in arguments.current:
        if not Path(current_path).is_file():
            raise CheckError(f"{current_path} does not exist")
        name = Path(current_path).name
        if arguments.net:
            net = arguments.net
        elif name.endswith(".current.csv"):
            net = name[:-len(".current.csv")]
        else:
            raise CheckError(f"{current_path}: give the net, since the name is not NET.current.csv")
        grid = Grid(arguments.def_file, net, cut_layers, block_sizes(arguments.block_lef))
        results, estimated, inside, pins, wires, rows = [], 0, 0, 0, 0, 0
        worst_pin_ma = 0.0
        with open(current_path, newline="") as stream:
            reader = csv.reader(stream)
            header = [column.strip() for column in next(reader, [])]
            if header != COLUMNS:
                raise CheckError(f"{current_path}: unexpected columns {header}")
            for line, row in enumerate(reader, start=2):
                if len(row) != len(COLUMNS):
                    raise CheckError(f"{current_path}:{line}: {len(row)} fields")
                lower, upper = row[0].strip(), row[3].strip()
                first = (round(float(row[1]), 3), round(float(row[2]), 3))
                second = (round(float(row[4]), 3), round(float(row[5]), 3))
                amperes = abs(float(row[6]))
                rows += 1
                if lower not in layers or upper not in layers:
                    raise CheckError(f"{current_path}:{line}: layer {lower} or {upper} is not in the LEF")
                if grid.in_macro(first, second):
                    inside += 1
                    continue
                if lower == upper:
                    layer = layers[lower]
                    if layer["limit"] is None:
                        raise CheckError(f"{current_path}:{line}: layer {lower} has no current limit")
                    # The solver also joins every cell's supply pin to its rail. Those pieces lie on no wire
                    # of the DEF and are the cell's own metal, so they are counted but not judged.
                    width = grid.width_at(lower, first, second)
                    if width is None:
                        pins += 1
                        worst_pin_ma = max(worst_pin_ma, amperes * 1e3)
                        continue
                    wires += 1
                    limit_ma = allowed_ma(layer, width_um=width)
                    where = f"{lower} ({first[0]:g}, {first[1]:g}) to ({second[0]:g}, {second[1]:g}), {width:g} um wide"
                else:
                    cut = cut_between(layers, order, lower, upper)
                    if layers[cut]["limit"] is None:
                        raise CheckError(f"{current_path}:{line}: cut layer {cut} has no current limit")
                    arrays = grid.cuts_at(first, cut) or grid.cuts_at(second, cut)
                    if arrays:
                        cuts = sum(count for count, _ in arrays)
                        area = arrays[0][1]
                    else:
                        cuts, area = 1, None
                        estimated += 1
                    if layers[cut]["limit"][0] == "cutarea" and area is None:
                        raise CheckError(f"{current_path}:{line}: the cut area of the via at {first} is not known")
                    limit_ma = cuts * allowed_ma(layers[cut], cut_area_um2=area)
                    where = f"{cut} at ({second[0]:g}, {second[1]:g}), {cuts} cuts"
                results.append((amperes * 1e3 / limit_ma, amperes * 1e3, limit_ma, where))

        if not results:
            raise CheckError(f"{current_path} holds no segment of the grid")
        if wires < pins:
            raise CheckError(f"{current_path}: {pins} segments lie on no wire of {net} and only {wires} on one; "
                             "is it the DEF the grid was analysed on?")
        results.sort(reverse=True)
        over = [result for result in results if result[0] > 1.0]
        print(f"{net}: {rows} segments and vias, {len(over)} over the limit, worst at {100 * results[0][0]:.1f}% "
              f"of its limit")
        print(f"  left out: {inside} inside blocks, {pins} on cell pins (at most {worst_pin_ma:.3g} mA); "
              f"{estimated} vias not in the DEF taken as one cut")
        for ratio, current_ma, limit_ma, where in results[:arguments.show]:
            print(f"  {100 * ratio:6.1f}%  {current_ma:.4g} mA of {limit_ma:.4g} mA  {where}")
        failed = failed or bool(over)

    print("FAIL: current over the limit" if failed else "PASS: every segment and via within its DC current limit")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, ValueError, IndexError, KeyError, StopIteration) as error:
        print(f"FAIL: {error}")
        sys.exit(1)

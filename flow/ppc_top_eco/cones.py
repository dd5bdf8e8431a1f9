#!/usr/bin/env python3
"""Fan-in cones of the registers and outputs whose function changed between two synthesized netlists.

Both netlists are simulated on the same random values at every register output, port and macro output. An
endpoint (register, macro or kept-module input, or output port) whose values differ has changed. Its cone is
taken from the new netlist back to the first nets whose values some net of the old netlist also has, and the
stage that edits the layout joins the copied gates to those old nets. The random values find a changed
endpoint only with high probability, so the sign-off equivalence check of the result stays the proof.
"""

import argparse
import random
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(.+);\s*$")
CONSTANT = re.compile(r"1'b([01])")
SEQUENTIAL = re.compile(r"_(s?df|dl[lh]|s?lgcp)")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+")

WIDTH = 4096
ROUNDS = 16


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def read_lef(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, blocks


# Output functions of the combinational cells, as Python expressions on integers
def read_liberty(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                text = re.sub(r"\b0\b", "0", text)
                text = re.sub(r"\b1\b", "MASK", text)
                functions[cell][pin] = text
    return functions


def read_netlist(path):
    modules = {}
    module = None
    instance = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                module = {"ports": {}, "instances": []}
                modules[line.split()[1].split("(")[0]] = module
                continue
            if module is None:
                continue
            if line.startswith("endmodule"):
                module = None
                continue
            if instance is None:
                match = PORT_DECLARATION.match(line)
                if match:
                    for port in match.group(3).split(","):
                        port = net_name(port)
                        if match.group(2):
                            high, low = (int(bit) for bit in re.findall(r"\d+", match.group(2)))
                            for bit in range(min(high, low), max(high, low) + 1):
                                module["ports"][f"{port}[{bit}]"] = match.group(1)
                        else:
                            module["ports"][port] = match.group(1)
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) != "wire":
                    instance = {"cell": match.group(1), "name": net_name(match.group(2)), "pins": {}}
                continue
            if line.strip() == ");":
                module["instances"].append(instance)
                instance = None
                continue
            match = CONNECTION.match(line)
            if not match:
                sys.exit(f"cones: unread line in {path}: {line.strip()}")
            value = match.group(2).strip()
            if value.startswith("{"):
                bits = [net_name(bit) for bit in value.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    instance["pins"][f"{match.group(1)}[{index}]"] = bit
            else:
                instance["pins"][match.group(1)] = net_name(value)
    return modules


class Netlist:
    def __init__(self, path, top, directions, blocks, functions):
        self.modules = read_netlist(path)
        if top not in self.modules:
            sys.exit(f"cones: no module {top} in {path}")
        self.top = self.modules[top]
        self.directions = directions
        self.functions = functions
        self.driver = {}
        self.gates = {}
        self.boundary = {}
        for port, direction in self.top["ports"].items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for instance in self.top["instances"]:
            cell = instance["cell"]
            boundary = cell in self.modules or cell in blocks or bool(SEQUENTIAL.search(cell))
            if not boundary and cell not in functions:
                sys.exit(f"cones: no Liberty function of {cell}")
            for pin, net in instance["pins"].items():
                if self.direction(cell, pin) != "OUTPUT":
                    continue
                if net in self.driver:
                    sys.exit(f"cones: {net} has two drivers in {path}")
                kind = "pin" if boundary else "gate"
                self.driver[net] = (kind, instance["name"], pin)
            (self.boundary if boundary else self.gates)[instance["name"]] = instance

    def direction(self, cell, pin):
        if cell in self.modules:
            ports = self.modules[cell]["ports"]
            if pin in ports:
                return ports[pin].upper()
            bits = [d for p, d in ports.items() if p.startswith(pin + "[")]
            if not bits:
                sys.exit(f"cones: {cell} has no port {pin}")
            return bits[0].upper()
        if cell not in self.directions or pin not in self.directions[cell]:
            sys.exit(f"cones: no LEF pin {cell}/{pin}")
        return self.directions[cell][pin]

    def inputs(self, instance):
        return sorted((pin, net) for pin, net in instance["pins"].items()
                      if self.direction(instance["cell"], pin) != "OUTPUT")

    # Every input of a register, macro or kept module, and every output port
    def endpoints(self):
        points = {}
        for name, instance in self.boundary.items():
            for pin, net in self.inputs(instance):
                points[f"{name}/{pin}"] = net
        for port, direction in self.top["ports"].items():
            if direction == "output":
                points[port] = port
        return points

    # Values of every net on one round of random leaf values
    def simulate(self, leaf_values):
        mask = (1 << WIDTH) - 1
        values = {}
        stack = list(self.driver)
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            driver = self.driver[net]
            if driver[0] != "gate":
                values[net] = leaf_values(driver)
                stack.pop()
                continue
            instance = self.gates[driver[1]]
            inputs = self.inputs(instance)
            pending = [n for _, n in inputs if n not in values and n in self.driver]
            if pending:
                stack.extend(pending)
                continue
            scope = {"MASK": mask}
            for pin, input_net in inputs:
                scope[pin] = self.value(input_net, values, mask)
            values[net] = eval(self.functions[instance["cell"]][driver[2]], {}, scope) & mask
            stack.pop()
        return values

    def value(self, net, values, mask):
        constant = CONSTANT.fullmatch(net)
        if constant:
            return mask if constant.group(1) == "1" else 0
        return values.get(net, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions, blocks = read_lef(args.lef)
    functions = read_liberty(args.liberty)
    old = Netlist(args.old, args.top, directions, blocks, functions)
    new = Netlist(args.new, args.top, directions, blocks, functions)
    old_points = old.endpoints()
    new_points = new.endpoints()
    if set(old_points) != set(new_points):
        only = sorted(set(old_points) ^ set(new_points))
        sys.exit(f"cones: the netlists differ in registers, macros or ports: {only[:10]}")

    # Same random values at the leaves of both netlists, round after round
    generator = random.Random(1)
    old_signature = {net: [] for net in old.driver}
    new_signature = {net: [] for net in new.driver}
    for _ in range(ROUNDS):
        leaves = {}

        def leaf_values(driver):
            if driver not in leaves:
                leaves[driver] = generator.getrandbits(WIDTH)
            return leaves[driver]

        for netlist, signature in ((old, old_signature), (new, new_signature)):
            values = netlist.simulate(leaf_values)
            for net in signature:
                signature[net].append(values[net])
    mask = (1 << WIDTH) - 1

    def signature_of(netlist, signature, net):
        constant = CONSTANT.fullmatch(net)
        if constant:
            return ("constant", constant.group(1))
        if net not in signature:
            return ("undriven",)
        return tuple(signature[net])

    changed = sorted(point for point in old_points
                     if signature_of(old, old_signature, old_points[point])
                     != signature_of(new, new_signature, new_points[point]))
    if not changed:
        sys.exit("cones: no endpoint changed")

    # Old nets by value. A register, port or macro output is taken first, then a gate other than a buffer,
    # since synthesis buffers may be gone from the layout.
    def rank(driver):
        if driver[0] != "gate":
            return 0
        return 2 if BUFFER.fullmatch(old.gates[driver[1]]["cell"]) else 1

    old_by_value = {}
    for net, values in old_signature.items():
        key = tuple(values)
        if key not in old_by_value or rank(old.driver[net]) < rank(old.driver[old_by_value[key]]):
            old_by_value[key] = net

    # Copy each changed cone back to nets that the old netlist has
    copied = {}
    reused = {}
    order = []

    def source(net):
        constant = CONSTANT.fullmatch(net)
        if constant:
            return ["tie", constant.group(1)]
        key = signature_of(new, new_signature, net)
        if key in old_by_value:
            old_net = old_by_value[key]
            reused[net] = old_net
            driver = old.driver[old_net]
            if driver[0] == "port":
                return ["port", driver[1]]
            if driver[1] in old.boundary and old.boundary[driver[1]]["cell"] in old.modules:
                return ["net", old_net]
            return ["pin", driver[1], driver[2]]
        if net not in new.driver or new.driver[net][0] != "gate":
            sys.exit(f"cones: {net} has a value that no net of the old netlist has, and no gate")
        return ["new", args.prefix + "net_" + str(copy(net))]

    def copy(net):
        if net in copied:
            return copied[net]
        instance = new.gates[new.driver[net][1]]
        index = len(order)
        copied[net] = index
        order.append(None)
        pins = [[pin] + source(input_net) for pin, input_net in new.inputs(instance)]
        order[index] = (instance, new.driver[net][2], pins)
        return index

    roots = []
    for point in changed:
        roots.append((point, source(new_points[point])))

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/ppc_top_eco/cones.py from {args.old} and {args.new}\n")
        out.write("set eco_gates {\n")
        for index, (instance, output, pins) in enumerate(order):
            name = f"{args.prefix}{index}"
            words = " ".join("{" + " ".join(pin) + "}" for pin in pins)
            out.write(f"    {{{name} {instance['cell']} {output} {args.prefix}net_{index} {{{words}}}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for point, root in roots:
            instance, _, pin = point.rpartition("/")
            if not instance:
                out.write(f"    {{port {point} {{{' '.join(root)}}}}}\n")
            else:
                out.write(f"    {{pin {{{instance}}} {pin} {{{' '.join(root)}}}}}\n")
        out.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"endpoints {len(old_points)}\n")
        report.write(f"changed {len(changed)}\n")
        for point in changed:
            report.write(f"changed_endpoint {point}\n")
        report.write(f"gates_copied {len(order)}\n")
        for instance, _, _ in order:
            report.write(f"gate {instance['name']} {instance['cell']}\n")
        report.write(f"nets_reused {len(set(reused.values()))}\n")
        report.write(f"random_vectors {WIDTH * ROUNDS}\n")
    print(f"cones: {len(old_points)} endpoints, {len(changed)} changed, {len(order)} gates copied, "
          f"{len(set(reused.values()))} old nets reused")
    for point in changed:
        print(f"cones: changed {point}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Writes copies of a level's DEF with one spare fault each, for the spare check to refuse."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_spares import PORT, TIE, CheckError, Layout, Library, SpareCheck, strip_outside  # noqa: E402


class DefText:
    """A DEF as lines, edited in place so that the line numbers found at the start stay valid"""

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.sections = {}
        self.starts = {"COMPONENTS": {}, "NETS": {}}
        section = None
        for number, line in enumerate(self.lines):
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]) and section is None:
                section = words[0]
                self.sections[section] = [number, None]
            elif section and words == ["END", section]:
                self.sections[section][1] = number
                section = None
            elif section and words[:1] == ["-"] and len(words) > 1:
                self.starts[section][words[1]] = number
        self.added = {"COMPONENTS": [], "NETS": []}
        self.removed = {"COMPONENTS": 0, "NETS": 0}
        self.new_nets = {}

    def span(self, section, name, header=False):
        """Lines of one statement, or for a net only those ahead of its first '+'"""
        first = last = self.starts[section][name]
        while True:
            bare = re.sub(r"\([^)]*\)", "", self.lines[last])
            if ";" in bare or (header and "+" in bare):
                return first, last
            last += 1

    def remove(self, section, name):
        first, last = self.span(section, name)
        for number in range(first, last + 1):
            self.lines[number] = None
        del self.starts[section][name]
        self.removed[section] += 1

    def component(self, name):
        return self.lines[self.starts["COMPONENTS"][name]]

    def set_component(self, name, text):
        self.lines[self.starts["COMPONENTS"][name]] = text

    def disconnect(self, net, inst, pin):
        first, last = self.span("NETS", net, header=True)
        pattern = re.compile(r"\(\s*%s\s+%s\s*\)\s?" % (re.escape(inst), re.escape(pin)))
        for number in range(first, last + 1):
            line, found = pattern.subn("", self.lines[number], count=1)
            if found:
                self.lines[number] = line
                return
        raise CheckError(f"no connection ( {inst} {pin} ) on net {net}")

    def connect(self, net, inst, pin):
        if net in self.starts["NETS"]:
            number = self.starts["NETS"][net]
            self.lines[number] = re.sub(r"^(\s*-\s+\S+)", lambda match: f"{match.group(1)} ( {inst} {pin} )",
                                        self.lines[number], count=1)
        else:
            self.new_nets.setdefault(net, []).append(f"( {inst} {pin} )")

    def add(self, section, line):
        self.added[section].append(line)

    def write(self, path):
        for net, pins in self.new_nets.items():
            self.add("NETS", f"    - {net} {' '.join(pins)} + USE SIGNAL ;")
        self.new_nets = {}
        lines = list(self.lines)
        for section in ("COMPONENTS", "NETS"):
            start, end = self.sections[section]
            count = int(lines[start].split()[1]) - self.removed[section] + len(self.added[section])
            lines[start] = f"{section} {count} ;"
            lines[end] = "\n".join(self.added[section] + [lines[end]])
        with open(path, "w") as out:
            out.write("\n".join(line for line in lines if line is not None))


def functional_net(check, avoid):
    """A net driven by an ordinary logic cell, with an instance input among its loads"""
    layout = check.layout
    for net in sorted(layout.nets):
        if net in avoid:
            continue
        drivers = check.drivers(net)
        loads = [load for load in check.loads(net) if load[0] != PORT and not load[0].startswith("spare_")]
        if len(drivers) != 1 or drivers[0][0] == PORT or drivers[0][0].startswith("spare_") or len(loads) < 2:
            continue
        master = layout.components[drivers[0][0]].master
        if TIE.match(master) or check.clock_path(master) or check.data_path(master):
            continue
        return net, loads[0]
    raise CheckError("no ordinary logic net to borrow")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose spares pass the check")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for the faulty copies")
    parser.add_argument("--part-master", default="ppc_part")
    parser.add_argument("--macro-strip", type=float, default=15.0)
    options = parser.parse_args()

    layout = Layout(options.def_file, Library(options.lef))
    check = SpareCheck(layout, options)
    check.find_spares()
    gate_groups = sorted(check.groups["gate"])
    flop_groups = sorted(check.groups["flop"])
    if len(gate_groups) < 3 or not flop_groups:
        raise CheckError(f"{options.def_file} holds {len(gate_groups)} gate and {len(flop_groups)} flop groups, "
                         "too few for the cases")
    gates = [name for name in check.groups["gate"][gate_groups[0]] if check.spares[name][2] != "tie"]
    flops = sorted(name for name in check.groups["flop"][flop_groups[0]] if check.spares[name][2] == "flop")
    os.makedirs(options.out, exist_ok=True)

    def case(name, text, edit):
        copy = DefText(options.def_file)
        edit(copy)
        copy.write(os.path.join(options.out, name + ".def"))
        print(f"spare_faults: {name}.def, {text}")

    # A whole gate group from the middle of the numbering
    group = gate_groups[len(gate_groups) // 2]
    members = check.groups["gate"][group]

    def remove_group(copy):
        emptied = set()
        for name in members:
            copy.remove("COMPONENTS", name)
            for pin in check.master(name).pins:
                net = layout.net_of.get((name, pin))
                if net:
                    copy.disconnect(net, name, pin)
                    if all(inst in members for inst, _ in layout.nets[net]):
                        emptied.add(net)
        for net in emptied:
            copy.remove("NETS", net)

    case("group_removed", f"spare_{group} removed with its {len(members)} cells", remove_group)

    # One gate spare input on a functional net
    spare = gates[0]
    pin = check.master(spare).inputs[0]
    tie_net = layout.net_of[spare, pin]
    borrowed, _ = functional_net(check, {tie_net})

    def untie(copy):
        copy.disconnect(tie_net, spare, pin)
        copy.connect(borrowed, spare, pin)

    case("input_untied", f"{spare} {pin} moved from {tie_net} to {borrowed}", untie)

    # One spare flop left movable
    flop = flops[0]

    def unfix(copy):
        copy.set_component(flop, copy.component(flop).replace("+ FIXED", "+ PLACED"))

    case("flop_unfixed", f"{flop} PLACED", unfix)

    # One gate spare output with a load
    spare = gates[-1]
    output = check.master(spare).outputs[0]
    source, load = functional_net(check, set())
    output_net = layout.net_of.get((spare, output))

    def load_output(copy):
        copy.disconnect(source, *load)
        if output_net:
            copy.connect(output_net, *load)
        else:
            copy.connect("spare_case_load", spare, output)
            copy.connect("spare_case_load", *load)

    case("output_load", f"{spare} {output} given the load {load[0]} {load[1]} from {source}", load_output)

    # One spare in the pin strip of an SRAM
    srams = sorted(name for name, component in layout.components.items()
                   if layout.library.macros[component.master].block and component.master != options.part_master)
    if not srams:
        raise CheckError(f"{options.def_file} holds no SRAM")
    sram = srams[0]
    macro = layout.library.macros[layout.components[sram].master]
    edge = layout.placed_edge(sram, macro.pin_edge())
    x0, y0, x1, y1 = strip_outside(layout.box(sram), edge, round(options.macro_strip * layout.units))
    spare = gates[0]
    x, y = (x0 + x1) // 2, (y0 + y1) // 2

    def move(copy):
        copy.set_component(spare, re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", f"( {x} {y} )", copy.component(spare), count=1))

    case("in_sram_strip", f"{spare} moved into the {edge} pin strip of {sram}", move)

    # One flop's reset on its group's tie
    tie = f"spare_{flop_groups[0]}_tie_0"
    tie_net = layout.net_of.get((tie, layout.library.macros[layout.components[tie].master].outputs[0]))
    reset_net = layout.net_of.get((flop, "RESET_B"))
    if not tie_net or not reset_net:
        raise CheckError(f"{tie} drives no net or {flop} RESET_B is unconnected")

    def tie_reset(copy):
        copy.disconnect(reset_net, flop, "RESET_B")
        copy.connect(tie_net, flop, "RESET_B")

    case("reset_on_tie", f"{flop} RESET_B moved from {reset_net} to {tie_net}", tie_reset)

    # The spare clock gate's enable on its group's tie instead of its first flop
    gate = f"spare_{flop_groups[0]}_gate"
    enable_net = layout.net_of.get((gate, "GATE"))
    if not enable_net:
        raise CheckError(f"{gate} GATE is unconnected")

    def tie_enable(copy):
        copy.disconnect(enable_net, gate, "GATE")
        copy.connect(tie_net, gate, "GATE")

    case("enable_on_tie", f"{gate} GATE moved from {enable_net} to {tie_net}", tie_enable)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, KeyError) as error:
        print(f"spare_faults: {error}")
        sys.exit(1)

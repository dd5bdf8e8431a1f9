#!/usr/bin/env python3
"""Clock gates of a netlist: their clock and test enable inputs, GCLK fan-out and the register clocks behind them."""

import argparse
import re
import sys
from collections import Counter, namedtuple
from pathlib import Path

from scan_shift_sim import (BUFFER, CELL_MODELS, HIER, INVERTER, CheckError, Netlist, Reader, cell_pins, flatten,
                            port_bits, sram_models)

GATE = re.compile(r"sg13g2_\w*lgcp\w*$")
LATCH = re.compile(r"sg13g2_dl\w*$")
FLOP = re.compile(r"sg13g2_\w*df\w*$")
SRAM = re.compile(r"RM_IHPSG13_\w+$")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
RTL_GATE = re.compile(r"(^|\.)u_(bank|config|table)_gate\.u_cell$")
CLOCK_PINS = {"flop": ("CLK",), "latch": ("GATE", "GATE_N"), "sram": ("A_CLK", "B_CLK")}
NAMED = 10

Trace = namedtuple("Trace", "origin gates inverters problem")


def kind(cell):
    # Buffers go first, since the delay cells share the latches' prefix
    if BUFFER.match(cell):
        return "buffer"
    if INVERTER.match(cell):
        return "inverter"
    if GATE.match(cell):
        return "gate"
    if LATCH.match(cell):
        return "latch"
    if FLOP.match(cell):
        return "flop"
    if SRAM.match(cell):
        return "sram"
    if TIE.match(cell):
        return "tie"
    return "logic"


def shown(name):
    return ".".join(part[1:] if part.startswith("\\") else part for part in name.split(HIER))


def read_design(paths, top):
    modules, origins = {}, {}
    for path in paths:
        try:
            read = Reader(Path(path).read_text()).modules
        except IndexError:
            raise CheckError(f"{path} ends inside a module")
        for name, module in read.items():
            if name in modules and vars(modules[name]) != vars(module):
                raise CheckError(f"module {name} differs between {origins[name]} and {path}")
            modules[name] = module
            origins[name] = path
    if top not in modules:
        raise CheckError(f"module {top} is not in {', '.join(paths)}")
    return flatten(modules, top)


class ClockNetlist(Netlist):
    def __init__(self, module, cells):
        super().__init__(module, cells)
        self.models = cells

        # Drivers of every net
        self.drivers = {}
        self.outputs = set()
        for port in module.ports:
            direction = module.directions.get(port)
            if direction is None:
                raise CheckError(f"port {port} of {module.name} has no direction")
            for bit in port_bits(module, port):
                if direction == "output":
                    self.outputs.add(self.find(bit))
                else:
                    self.drivers.setdefault(self.find(bit), []).append((None, bit))
        for name, (cell, pins, _) in self.cells.items():
            directions = cells[cell][0]
            for pin, bits in pins.items():
                if pin not in directions:
                    raise CheckError(f"{shown(name)} connects pin {pin}, which {cell} does not have")
                if directions[pin] != "input":
                    for bit in bits:
                        self.drivers.setdefault(self.find(bit), []).append((name, pin))

    def connected(self, name, pin):
        return len(self.cells[name][1].get(pin, [])) == 1

    def pin_count(self, bit):
        net = self.find(bit)
        return len(self.loads.get(net, [])) + (net in self.outputs)

    def walk(self, bits):
        """Where a pin's net comes from, followed back through buffers, inverters and clock gates."""
        gates, inverters, seen = [], 0, set()
        while True:
            if len(bits) != 1:
                return Trace(None, gates, inverters, "unconnected")
            net = self.find(bits[0])
            if net.startswith("1'b"):
                level = {"1'b0": "tied low", "1'b1": "tied high"}.get(net, f"tied to {net}")
                return Trace(None, gates, inverters, level)
            if net in seen:
                return Trace(None, gates, inverters, f"loop at net {shown(net)}")
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return Trace(None, gates, inverters, f"net {shown(net)} has {len(drivers)} drivers")
            name, pin = drivers[0]
            if name is None:
                return Trace(pin, gates, inverters, None)
            cell, pins, _ = self.cells[name]
            what = kind(cell)
            if what in ("buffer", "inverter"):
                inverters += what == "inverter"
                bits = pins.get("A", [])
            elif what == "gate" and pin == "GCLK":
                gates.append(name)
                bits = pins.get("CLK", [])
            elif what == "tie":
                level = "low" if cell.endswith("lo") else "high"
                return Trace(None, gates, inverters, f"tied {level} by {cell} {shown(name)}")
            else:
                return Trace(None, gates, inverters, f"through {cell} {shown(name)}")


def clock_fault(trace, clocks, most_gates):
    if trace.problem:
        return trace.problem
    if len(trace.gates) > most_gates:
        return "behind " + ", ".join(shown(gate) for gate in trace.gates)
    if trace.origin not in clocks:
        return f"from port {trace.origin}, not a clock"
    return None


def counted(count, singular, plural):
    return f"{count} {singular if count == 1 else plural}"


def fail_line(singular, plural, condition, offenders):
    named = "; ".join(offenders[:NAMED])
    more = f"; and {len(offenders) - NAMED} more" if len(offenders) > NAMED else ""
    return f"FAIL: {counted(len(offenders), singular, plural)} {condition}: {named}{more}"


def size_bin(count):
    if count <= 8:
        return count, str(count)
    low = 1 << ((count - 1).bit_length() - 1)
    return low + 1, f"{low + 1}-{2 * low}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, nargs="+",
                        help="netlist files, the top's first, then those of blocks it instantiates")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--test-enable", default="scan_en")
    parser.add_argument("--skip-test-enable", action="store_true",
                        help="do not require SCE on the test enable port (synthesized netlists tie it low)")
    parser.add_argument("--fanout", type=int, default=8,
                        help="largest number of pins on a GCLK net, 0 before the clock tree, where it is not judged")
    arguments = parser.parse_args()

    module = read_design(arguments.netlist, arguments.top)
    texts = "\n".join(Path(path).read_text() for path in arguments.netlist)
    netlist = ClockNetlist(module, cell_pins([CELL_MODELS] + sram_models(texts)))
    clocks = [port for port in arguments.clocks if module.directions.get(port) == "input"]
    if not clocks:
        raise CheckError(f"none of {', '.join(arguments.clocks)} is an input of {arguments.top}")
    test_enable = arguments.test_enable
    if not arguments.skip_test_enable and module.directions.get(test_enable) != "input":
        raise CheckError(f"test enable {test_enable} is not an input of {arguments.top}")

    # Cells of interest
    gates, registers = [], []
    for name, (cell, pins, _) in netlist.cells.items():
        what = kind(cell)
        if what == "gate":
            gates.append(name)
        elif what in CLOCK_PINS:
            found = [pin for pin in CLOCK_PINS[what] if pin in netlist.models[cell][0]]
            if not found:
                raise CheckError(f"{cell} ({shown(name)}) has none of the clock pins {', '.join(CLOCK_PINS[what])}")
            registers.extend((name, pin, what) for pin in found)
    rtl_gates = {name for name in gates if RTL_GATE.search(shown(name))}
    failures = []

    # Gate pins left open
    open_pins = []
    for name in gates:
        cell = netlist.cells[name][0]
        missing = [pin for pin in netlist.models[cell][0] if not netlist.connected(name, pin)]
        if "GCLK" not in missing and netlist.pin_count(netlist.cells[name][1]["GCLK"][0]) == 0:
            missing.append("GCLK drives nothing")
        if missing:
            open_pins.append(f"{shown(name)} ({', '.join(missing)})")
    if open_pins:
        failures.append(fail_line("clock gate", "clock gates", "with unconnected pins", open_pins))

    # Rule 1, gate clocks
    offenders = []
    for name in gates:
        if netlist.connected(name, "CLK"):
            fault = clock_fault(netlist.walk(netlist.cells[name][1]["CLK"]), clocks, 0)
            if fault:
                offenders.append(f"{shown(name)} ({fault})")
    if offenders:
        failures.append(fail_line("clock gate", "clock gates", "with CLK not from a clock port through buffers "
                                  "and inverters alone", offenders))

    # Rule 2, test enables
    # The placer rebuffers scan_en with inverter pairs as well as buffers, so an even number of inverters
    # passes and only an odd one fails.
    offenders = []
    sources = Counter()
    pairs = 0
    for name in gates:
        cell, pins, _ = netlist.cells[name]
        if "SCE" not in netlist.models[cell][0]:
            sources["no SCE pin"] += 1
            offenders.append(f"{shown(name)} ({cell} has no SCE pin)")
            continue
        if not netlist.connected(name, "SCE"):
            sources["unconnected"] += 1
            continue
        trace = netlist.walk(pins["SCE"])
        if trace.problem:
            fault = trace.problem
        elif trace.gates:
            fault = "behind " + ", ".join(shown(gate) for gate in trace.gates)
        elif trace.inverters % 2:
            fault = f"inverted by {trace.inverters} inverter{'s' if trace.inverters > 1 else ''}"
        elif trace.origin != test_enable:
            fault = f"from port {trace.origin}"
        else:
            sources[f"from {test_enable}"] += 1
            pairs = max(pairs, trace.inverters // 2)
            continue
        sources["tied low" if fault.startswith("tied low") else "otherwise driven"] += 1
        offenders.append(f"{shown(name)} ({fault})")
    if offenders and not arguments.skip_test_enable:
        failures.append(fail_line("clock gate", "clock gates", f"with SCE not from {test_enable} through buffers "
                                  "without inversion", offenders))

    # Rule 3, GCLK fan-out
    offenders = []
    largest = (0, None)
    for name in gates:
        if netlist.connected(name, "GCLK"):
            count = netlist.pin_count(netlist.cells[name][1]["GCLK"][0])
            largest = max(largest, (count, name), key=lambda pair: pair[0])
            if arguments.fanout > 0 and count > arguments.fanout:
                offenders.append(f"{shown(name)} ({count} pins)")
    if offenders:
        failures.append(fail_line("clock gate", "clock gates", f"with more than {arguments.fanout} pins on GCLK",
                                  offenders))

    # Rule 4, register clocks
    offenders = []
    behind = Counter({name: 0 for name in gates})
    ungated = inverted = 0
    ports = Counter()
    for name, pin, what in registers:
        trace = netlist.walk(netlist.cells[name][1].get(pin, []))
        fault = clock_fault(trace, clocks, 1)
        label = shown(name) if what != "sram" else f"{shown(name)}/{pin}"
        if fault:
            offenders.append(f"{label} ({fault})")
            continue
        inverted += trace.inverters % 2
        ports[trace.origin] += 1
        if trace.gates:
            behind[trace.gates[0]] += 1
        else:
            ungated += 1
    if offenders:
        failures.append(fail_line("register clock pin", "register clock pins", "not from a clock port through "
                                  "buffers, inverters and at most one clock gate", offenders))

    # Summary
    kinds = Counter(what for _, _, what in registers)
    behind_rtl = sum(count for name, count in behind.items() if name in rtl_gates)
    behind_inferred = sum(behind.values()) - behind_rtl
    print(f"netlist {arguments.top}: {len(netlist.cells)} cells, clock ports {', '.join(clocks)}")
    print(f"clock gates: {len(gates)} ({len(rtl_gates)} RTL, {len(gates) - len(rtl_gates)} inferred)")
    print(f"register clock pins: {len(registers)} ({counted(kinds['flop'], 'flop', 'flops')}, "
          f"{counted(kinds['latch'], 'latch', 'latches')}, {kinds['sram']} SRAM)")
    print(f"registers behind gates: {behind_rtl + behind_inferred} ({behind_rtl} behind RTL gates, "
          f"{behind_inferred} behind inferred gates)")
    print(f"registers not behind gates: {ungated}")
    print("registers per clock port: " + ", ".join(f"{port} {ports[port]}" for port in clocks))
    print(f"registers on an inverted clock: {inverted}")
    print(f"registers with a faulty clock path: {len(registers) - ungated - behind_rtl - behind_inferred}")
    if largest[1]:
        limit = f"limit {arguments.fanout}" if arguments.fanout > 0 else "not judged before the clock tree"
        print(f"largest GCLK net: {counted(largest[0], 'pin', 'pins')} ({shown(largest[1])}), {limit}")
    rule = "skipped" if arguments.skip_test_enable else "checked"
    print(f"test enables ({rule}): " + (", ".join(f"{count} {source}" for source, count in sorted(sources.items()))
                                        or "no gates"))
    if pairs:
        print(f"longest test enable path: {counted(pairs, 'inverter pair', 'inverter pairs')}")
    if gates:
        print("registers per gate:")
        print(f"  {'registers':>9}  {'gates':>6}")
        bins = Counter(size_bin(count) for count in behind.values())
        for (_, label), count in sorted(bins.items()):
            print(f"  {label:>9}  {count:6}  {'#' * max(1, round(40 * count / len(gates)))}")

    for line in failures:
        print(line)
    print(f"check_clock_gates: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError, KeyError, RecursionError) as error:
        print(f"FAIL: {error}")
        print("check_clock_gates: FAIL")
        sys.exit(1)

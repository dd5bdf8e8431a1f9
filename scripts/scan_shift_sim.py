#!/usr/bin/env python3
"""Scan shift and capture simulation of a stitched netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

KIT_REF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT_REF / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
CELL_PRIMITIVES = KIT_REF / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
SRAM_MODELS = KIT_REF / "sg13g2_sram" / "verilog"
SRAM_CORE = "RM_IHPSG13_1P_core_behavioral_bm_bist.v"

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S)", re.S)
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\w+$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
SHIFT_PERIOD_NS = 40
HIER = "\x1f"


class CheckError(Exception):
    pass


# Verilog reading

def tokens(text):
    return [match.group(1) for match in TOKEN.finditer(text) if match.group(1)]


def constant_bits(token):
    size, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d.isalnum() and d not in "xXzZ" else d * 4 for d in digits)
    elif base == "d":
        bits = format(int(digits), "b")
    else:
        bits = "".join(format(int(d, 8), "03b") for d in digits)
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit.lower() for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Reader:
    """Structural Verilog of one netlist: ports, vectors, instances with named pins, and assigns."""

    def __init__(self, text):
        self.words = tokens(text)
        self.at = 0
        self.modules = {}
        while self.at < len(self.words):
            if self.take() == "module":
                self.module()

    def take(self):
        word = self.words[self.at]
        self.at += 1
        return word

    def peek(self):
        return self.words[self.at]

    def expect(self, word):
        found = self.take()
        if found != word:
            raise CheckError(f"netlist: expected '{word}' but read '{found}' near word {self.at}")

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take()
        msb = int(self.take())
        self.expect(":")
        lsb = int(self.take())
        self.expect("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        self.modules[module.name] = module
        if self.peek() == "#":
            raise CheckError(f"netlist: module {module.name} has parameters, which a netlist should not")
        self.expect("(")
        while self.peek() != ")":
            word = self.take()
            if word != ",":
                module.ports.append(word)
        self.take()
        self.expect(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.expect("=")
                right = self.expression(module)
                self.expect(";")
                if len(left) != len(right):
                    raise CheckError(f"netlist: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            elif word.startswith("(*"):
                self.skip_statement()
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        bits = self.range()
        while True:
            name = self.take()
            if bits:
                module.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            word = self.take()
            if word == ";":
                return
            if word != ",":
                raise CheckError(f"netlist: unexpected '{word}' in a declaration of {module.name}")

    def expression(self, module):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                word = self.take()
                if word == "}":
                    return bits
                if word != ",":
                    raise CheckError(f"netlist: unexpected '{word}' in a concatenation of {module.name}")
        if "'" in word:
            return constant_bits(word)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{word}[{index}]" for index in range(msb, lsb + step, step)]
            self.expect("]")
            return [f"{word}[{msb}]"]
        if word in module.ranges:
            msb, lsb = module.ranges[word]
            step = -1 if msb >= lsb else 1
            return [f"{word}[{index}]" for index in range(msb, lsb + step, step)]
        return [word]

    def instance(self, module, cell):
        if self.peek() == "#":
            raise CheckError(f"netlist: instance of {cell} in {module.name} has parameters")
        name = self.take()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            word = self.take()
            if word == ",":
                continue
            if word != ".":
                raise CheckError(f"netlist: instance {name} ({cell}) connects by order, which is not read")
            pin = self.take()
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.expect(")")
        self.take()
        self.expect(";")
        module.instances.append((cell, name, pins))


def cell_pins(paths):
    """Pin directions and kind of every module in the cell and macro models."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            body = match.group(2)
            pins = {}
            for declared in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                names = re.sub(r"\[[^\]]*\]", " ", declared.group(2))
                for name in re.split(r"[\s,]+", names.strip()):
                    if name and name not in ("wire", "reg", "logic"):
                        pins[name] = declared.group(1)
            sequential = bool(re.search(r"\bihp_dff", body))
            cells[match.group(1)] = (pins, sequential)
    return cells


def port_bits(module, port):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
    return [port]


def flatten(modules, top):
    """One module of cells, with the names below the top joined by HIER."""
    flat = Module(top)
    source = modules[top]
    flat.ports, flat.directions, flat.ranges = source.ports, source.directions, source.ranges

    def expand(module, prefix, outside):
        def rename(bit):
            if bit.startswith("1'b"):
                return bit
            return outside.get(bit, prefix + bit)

        flat.assigns.extend((rename(left), rename(right)) for left, right in module.assigns)
        for cell, name, pins in module.instances:
            if cell not in modules:
                flat.instances.append((cell, prefix + name, {pin: [rename(bit) for bit in bits] for pin, bits in pins.items()}))
                continue
            child = modules[cell]
            inside = {}
            for pin, bits in pins.items():
                inside.update(zip(port_bits(child, pin), (rename(bit) for bit in bits)))
            expand(child, prefix + name + HIER, inside)

    expand(source, "", {bit: bit for port in source.ports for bit in port_bits(source, port)})
    return flat


# Chain tracing

class Netlist:
    def __init__(self, module, cells):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.cells = {}
        missing = set()
        for cell, name, pins in module.instances:
            if cell not in cells:
                missing.add(cell)
                continue
            directions, sequential = cells[cell]
            self.cells[name] = (cell, pins, sequential)
            for pin, bits in pins.items():
                for bit in bits:
                    if directions.get(pin) != "output":
                        self.loads.setdefault(self.find(bit), []).append((name, pin))
        if missing:
            raise CheckError("no model for cells " + ", ".join(sorted(missing)))

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if right.startswith("1'b") or right in self.module.directions or right.split("[")[0] in self.module.directions:
                self.parent[left] = right
            else:
                self.parent[right] = left

    def is_scan_flop(self, name):
        cell, pins, sequential = self.cells[name]
        return sequential and "SCD" in pins and "SCE" in pins

    def cone(self, net):
        """Nets reachable from net through buffers and inverters, each with its inversion."""
        found = {net: 0}
        queue = [net]
        while queue:
            here = queue.pop()
            for name, pin in self.loads.get(here, []):
                cell = self.cells[name][0]
                inverts = 1 if INVERTER.match(cell) else 0
                if not (inverts or BUFFER.match(cell)):
                    continue
                for out_pin in ("X", "Y"):
                    for bit in self.cells[name][1].get(out_pin, []):
                        there = self.find(bit)
                        if there not in found:
                            found[there] = found[here] ^ inverts
                            queue.append(there)
        return found

    def trace(self, index, scan_in, scan_out):
        net = self.find(scan_in)
        end = self.find(scan_out)
        chain, parity, seen = [], 0, set()
        while True:
            reach = self.cone(net)
            targets = [(name, inverted) for there, inverted in reach.items()
                       for name, pin in self.loads.get(there, []) if pin == "SCD" and self.is_scan_flop(name)]
            if end in reach and not targets:
                return chain, parity ^ reach[end]
            if end in reach:
                raise CheckError(f"chain {index}: {shown(net)} drives both {scan_out} and a scan input")
            if len(targets) != 1:
                where = shown(chain[-1]) if chain else scan_in
                raise CheckError(f"chain {index}: after {where} the chain reaches {len(targets)} scan inputs and not {scan_out}")
            name, inverted = targets[0]
            if name in seen:
                raise CheckError(f"chain {index}: loop at {shown(name)}")
            seen.add(name)
            chain.append(name)
            parity ^= inverted
            outputs = self.cells[name][1]
            if "Q" not in outputs:
                raise CheckError(f"chain {index}: {shown(name)} has no Q connection")
            net = self.find(outputs["Q"][0])


def shown(name):
    return name.replace(HIER, ".")


def verilog_name(bit):
    """A net as the harness names it below the design instance."""
    return ".".join(["dut"] + [part + " " if part.startswith("\\") else part for part in bit.split(HIER)])


# Run-time cell models

def cell_model_copy(folder):
    # Every flop output lags its clock by 50 ps in this copy. With zero delays, a flop behind a deeper clock
    # buffer can otherwise see its neighbour's new value, which loses bits behind a clock tree.
    text = CELL_MODELS.read_text()
    parts = re.split(r"(^\s*endmodule\b)", text, flags=re.M)
    for position in range(0, len(parts), 2):
        if "ihp_dff" in parts[position]:
            parts[position] = re.sub(r"\b(buf|not)\s*\((\s*\w+\s*,\s*int_fwire_IQ\s*)\)", r"\1 #0.05 (\2)", parts[position])
    copy = Path(folder) / "sg13g2_stdcell_delayed.v"
    copy.write_text("".join(parts))
    return copy


def sram_models(netlist_text):
    used = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\b", netlist_text)))
    files = [SRAM_MODELS / f"{name}.v" for name in used]
    if files:
        files.append(SRAM_MODELS / SRAM_CORE)
    return files


def run_simulator(top, file_list, log_path, timeout_s):
    template = os.environ.get("SIM_CHECK")
    if not template:
        raise CheckError("SIM_CHECK is not set; run this check from make")
    command = shlex.split(template.format(top=top, files=file_list))
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout_s)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulator ran past {timeout_s} s; see {log_path}")
    return result.returncode, Path(log_path).read_text()


# Harness

HARNESS = """\
`timescale 1ns/10ps
module scan_shift_tb;
{declarations}
  reg shift_clock = 1'b0;
  integer cycle;
  integer errors = 0;
  integer checked = 0;
  reg capture = 1'b0;
  localparam integer CYCLES = {cycles};
  localparam integer CHAINS = {chains};
  localparam integer LENGTH [0:CHAINS-1] = '{{{lengths}}};
  localparam integer INVERTS [0:CHAINS-1] = '{{{inverts}}};
  wire [{reset_width}-1:0] flop_resets = {{{reset_nets}}};

  {top} dut (
{connections}
  );

  always #{half_period} shift_clock = ~shift_clock;
{clocks}
  // Alternating bits the length of the chain, then a single one among zeros
  function automatic reg pattern(input integer chain, input integer position);
    if (position < 0)
      pattern = 1'b0;
    else if (position < LENGTH[chain])
      pattern = ~position[0];
    else
      pattern = (position == LENGTH[chain] + 3);
  endfunction

  task automatic drive_chains(input integer position);
    integer chain;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      scan_in[chain] = pattern(chain, position);
  endtask

  task automatic check_chains(input integer position);
    integer chain;
    reg expected;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (position - LENGTH[chain] + 1 >= 0 && position - LENGTH[chain] + 1 < 2 * LENGTH[chain] + 8) begin
        expected = pattern(chain, position - LENGTH[chain] + 1) ^ INVERTS[chain][0];
        checked = checked + 1;
        if (scan_out[chain] !== expected) begin
          errors = errors + 1;
          if (errors <= 10)
            $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, position, scan_out[chain], expected);
        end
      end
    end
  endtask

  task automatic report_resets(input reg [{reset_width}-1:0] nets);
    integer position;
    integer count;
    integer first;
    count = 0;
    first = -1;
    for (position = 0; position < {reset_width}; position = position + 1)
      if (nets[position] !== 1'b1) begin
        count = count + 1;
        first = position;
      end
    errors = errors + 1;
    $display("RESET in capture at %0.1f ns: %0d nets not high, one is net %0d", $realtime, count, first);
  endtask

  // Capture must leave every chain flop out of reset
  always @(flop_resets)
    if (capture && flop_resets !== {{{reset_width}{{1'b1}}}})
      report_resets(flop_resets);

  initial begin
{idle}
    scan_en = 1'b1;
    drive_chains(0);

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge shift_clock);
      drive_chains(cycle);
      @(posedge shift_clock);
      #1;
      check_chains(cycle);
    end

    @(negedge shift_clock);
    scan_en = 1'b0;
    capture = 1'b1;
    #1;
    if (flop_resets !== {{{reset_width}{{1'b1}}}})
      report_resets(flop_resets);
    @(posedge shift_clock);
    @(negedge shift_clock);
    capture = 1'b0;
    scan_en = 1'b1;
    repeat (4) @(posedge shift_clock);

    $display("SCAN RESULT chains %0d shift checks %0d errors %0d", CHAINS, checked, errors);
    if (errors != 0)
      $error("scan shift or capture failed");
    $finish;
  end

  initial begin
    #({cycles} * {period} + 100000);
    $error("scan harness timed out");
    $finish;
  end
endmodule
"""


def write_harness(folder, module, netlist, chains, clocks, resets):
    declarations, connections, idle = [], [], []
    for port in module.ports:
        msb, lsb = module.ranges.get(port, (0, 0))
        width = f"[{msb}:{lsb}] " if port in module.ranges else ""
        connections.append(f"    .{port}({port})")
        if module.directions[port] == "output":
            declarations.append(f"  wire {width}{port};")
            continue
        declarations.append(f"  reg {width}{port};")
        if port not in clocks and port not in ("scan_en", "scan_in"):
            idle.append(f"    {port} = {'1' if port in resets else '0'};")
    clock_lines = "".join(f"  always @* {clock} = shift_clock;\n" for clock in clocks)

    reset_nets = sorted({netlist.find(netlist.cells[name][1]["RESET_B"][0])
                         for chain, _ in chains for name in chain if "RESET_B" in netlist.cells[name][1]})
    reset_refs = [(net if net.startswith("1'b") else verilog_name(net)) for net in reset_nets] or ["1'b1"]
    longest = max(len(chain) for chain, _ in chains)
    text = HARNESS.format(
        declarations="\n".join(declarations),
        cycles=3 * longest + 16,
        chains=len(chains),
        lengths=", ".join(str(len(chain)) for chain, _ in chains),
        inverts=", ".join(str(parity) for _, parity in chains),
        reset_width=len(reset_refs),
        reset_nets=", ".join(reset_refs),
        top=module.name,
        connections=",\n".join(connections),
        half_period=SHIFT_PERIOD_NS // 2,
        period=SHIFT_PERIOD_NS,
        clocks=clock_lines,
        idle="\n".join(idle))
    path = Path(folder) / "scan_shift_tb.sv"
    path.write_text(text)
    return path, list(reversed(reset_refs))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, nargs="+", help="netlist files, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="number of chains the design must have")
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--resets", nargs="+", default=["rst_n", "presetn"])
    parser.add_argument("--work", required=True, help="scratch folder for the harness and the log")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    texts = [Path(path).read_text() for path in arguments.netlist]
    modules = {}
    for text in texts:
        modules.update(Reader(text).modules)
    if arguments.top not in modules:
        raise CheckError(f"module {arguments.top} is not in the netlist")
    module = flatten(modules, arguments.top)

    sram_files = sram_models("\n".join(texts))
    cells = cell_pins([CELL_MODELS] + sram_files)
    netlist = Netlist(module, cells)
    width = module.ranges.get("scan_in", (0, 0))[0] + 1
    if "scan_in" not in module.directions or width != arguments.chains:
        raise CheckError(f"{arguments.top} has {width if 'scan_in' in module.directions else 0} scan inputs, "
                         f"not {arguments.chains}")

    chains = []
    for index in range(arguments.chains):
        chain, parity = netlist.trace(index, f"scan_in[{index}]", f"scan_out[{index}]")
        if not chain:
            raise CheckError(f"chain {index} holds no flop")
        chains.append((chain, parity))
        print(f"chain {index}: {len(chain)} flops, {'inverting' if parity else 'not inverting'}, "
              f"{shown(chain[0])} to {shown(chain[-1])}")

    on_chain = {name for chain, _ in chains for name in chain}
    scan_flops = [name for name in netlist.cells if netlist.is_scan_flop(name)]
    plain_flops = [name for name, (_, _, sequential) in netlist.cells.items()
                   if sequential and not netlist.is_scan_flop(name)]
    left_out = [name for name in scan_flops if name not in on_chain]
    print(f"{len(on_chain)} flops on chains, {len(plain_flops)} flops outside them")
    if left_out:
        raise CheckError(f"{len(left_out)} scan flops are on no chain, such as {shown(left_out[0])}")

    clocks = [port for port in arguments.clocks if module.directions.get(port) == "input"]
    resets = [port for port in arguments.resets if module.directions.get(port) == "input"]
    if not clocks:
        raise CheckError("no clock port found")
    harness, reset_nets = write_harness(work, module, netlist, chains, clocks, resets)
    print(f"capture watches {len(reset_nets)} reset nets of chain flops")

    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in
                                   [CELL_PRIMITIVES, cell_model_copy(work)] + sram_files + [Path(p).resolve() for p in arguments.netlist]
                                   + [harness]) + "\n")
    code, log = run_simulator("scan_shift_tb", file_list, work / "sim.log", arguments.timeout)
    for line in log.splitlines():
        if line.startswith(("MISMATCH", "SCAN RESULT")):
            print(line)
        low = re.match(r"RESET in capture at ([\d.]+) ns: (\d+) nets not high, one is net (\d+)", line)
        if low:
            print(f"reset in capture at {low.group(1)} ns: {low.group(2)} reset nets of chain flops not high, "
                  f"such as {reset_nets[int(low.group(3))].strip()}")
    result = re.search(r"SCAN RESULT chains (\d+) shift checks (\d+) errors (\d+)", log)
    if code != 0 or not result:
        raise CheckError(f"simulation failed (exit {code}); see {work / 'sim.log'}")
    if int(result.group(3)) != 0 or int(result.group(2)) == 0:
        raise CheckError("scan shift or capture failed")
    print(f"PASS: {arguments.chains} chains shift their exact lengths and capture resets no chain flop")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)

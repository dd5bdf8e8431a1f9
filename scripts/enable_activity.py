#!/usr/bin/env python3
"""Clock gate enable activity on the sustained workload, and the power that gating saves against release 1.2."""

import argparse
import os
import re
import shlex
import statistics
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
from reset_xsim import ports as module_ports
from scan_shift_sim import (BUFFER, CELL_MODELS, CELL_PRIMITIVES, HIER, INVERTER, CheckError, Netlist, Reader,
                            cell_model_copy, cell_pins, flatten, sram_models)

REPOSITORY = Path(__file__).resolve().parent.parent
GATE_CELL = "sg13g2_slgcp_1"
GATE_BUFFER = "sg13g2_buf_4"
PHYSICAL = re.compile(r"sg13g2_(antenna|fill|decap|tap)\w*$")
ARITHMETIC = re.compile(r"sg13g2_x(n)?or\w*$")
SCAN_MUX = re.compile(r"sg13g2_mux2_\w+$")
SCAN_PORT = "scan_en"
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
BEHIND = re.compile(r"behind the clock gate (\S+)$")
RECORD_COLUMNS = ["source", "fate", "instance", "pin", "polarity", "detail"]
PLUSARGS = "+test=workload +seed={seed} +period_ns={period:g}"
# Ports of the top that carry the records, the record's end-of-chunk bit and its partition
RECORD_VALID, RECORD_READY, RECORD_LAST, RECORD_PART = "pulse_tvalid", "pulse_tready", "pulse_tdata[63]", "pulse_tid"
PARTITIONS = 4
CORE_CLOCK = "clk"
# A flop whose Q switches less than this (about one toggle in 10,000 cycles) counts as holding
QUIET_W = 1e-10


# Names

def clean(name):
    return "/".join(part.lstrip("\\") for part in name.split(HIER))


def reference(prefix, name):
    """Hierarchical reference to a flattened instance below prefix."""
    return ".".join([prefix] + [part + " " if part.startswith("\\") else part for part in name.split(HIER)])


def group_of(source):
    return re.sub(r"\[\d+\]", "", source)


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# Netlists

class Design:
    """A flattened netlist with the driver and the loads of every net."""

    def __init__(self, paths, top, boxes=None):
        texts = [Path(path).read_text() for path in paths]
        self.modules = {}
        for text in texts:
            self.modules.update(Reader(text).modules)
        if top not in self.modules:
            raise CheckError(f"module {top} is not in {' '.join(str(path) for path in paths)}")
        self.text = "\n".join(texts)
        flat = flatten(self.modules, top)
        self.ports = flat.directions
        self.models = cell_pins([CELL_MODELS] + sram_models(self.text))
        self.models.update(boxes or {})
        self.net = Netlist(flat, self.models)
        self.cells = self.net.cells
        self.loads = self.net.loads
        self.outputs = defaultdict(dict)
        self.drivers = {}
        for name, (cell, pins, _) in self.cells.items():
            directions = self.models[cell][0]
            for pin, bits in pins.items():
                if directions.get(pin) == "output" and bits:
                    self.outputs[name][pin] = self.net.find(bits[0])
                    for bit in bits:
                        self.drivers[self.net.find(bit)] = (name, pin)
        self.by_name = {clean(name): name for name in self.cells}

    def cell(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        bits = self.cells[name][1].get(pin)
        return self.net.find(bits[0]) if bits else None

    def inputs(self, name):
        directions = self.models[self.cell(name)][0]
        return [self.net.find(bit) for pin, bits in self.cells[name][1].items()
                if directions.get(pin) != "output" for bit in bits]

    def output(self, name):
        outputs = self.outputs.get(name, {})
        return next(iter(outputs.values()), None)

    def is_buffer(self, name):
        cell = self.cell(name)
        return bool(BUFFER.match(cell) or INVERTER.match(cell))

    def is_flop(self, name):
        cell, pins, sequential = self.cells[name]
        return sequential and "CLK" in pins

    def behind(self, net):
        """The first cell that is not a buffer or inverter upstream of net, or None at a port or constant."""
        for _ in range(100):
            found = self.drivers.get(net)
            if not found:
                return None
            if not self.is_buffer(found[0]):
                return found[0]
            net = self.pin(found[0], "A")
        raise CheckError(f"a buffer loop drives {net}")

    def root(self, net):
        """The port, gate output or other cell that a net comes from through buffers and inverters."""
        source = self.behind(net)
        if source is None:
            while net in self.drivers:
                net = self.pin(self.drivers[net][0], "A")
            return net
        return source

    def sinks(self, name):
        """Cells other than buffers and inverters that the output of name reaches."""
        found = set()
        for net in self.net.cone(self.output(name)):
            found.update(load for load, _ in self.loads.get(net, []) if not self.is_buffer(load))
        return found


def rtl_boxes(texts, names):
    """Port directions of RTL modules that a netlist instantiates as cells."""
    boxes = {}
    for name in names:
        found = module_ports(texts, name)
        boxes[name] = ({port: direction for port, (direction, _) in found.items()}, False)
    return boxes


def unknown_cells(paths):
    """Modules that a netlist instantiates but neither defines nor takes from the kit."""
    text = "\n".join(Path(path).read_text() for path in paths)
    used = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M))
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    return sorted(name for name in used - defined if not name.startswith(("sg13g2_", "RM_IHPSG13_"))
                  and name not in ("module", "input", "output", "wire", "assign", "inout", "reg"))


def hold_cells(design, flop):
    """The cells that feed a flop's own Q back to its D: the D driver, or the D driver and the one cell
    behind it, each private to that path. A scan multiplexer selected by scan_en is passed through."""
    held = design.net.cone(design.pin(flop, "Q"))

    def reads(name):
        return any(net in held for net in design.inputs(name))

    def private(name, user):
        cell = design.cell(name)
        return (cell.startswith("sg13g2_") and not design.cells[name][2] and not ARITHMETIC.match(cell)
                and design.sinks(name) == {user})

    first = design.behind(design.pin(flop, "D"))
    if first and SCAN_MUX.match(design.cell(first)) and design.root(design.pin(first, "S")) == SCAN_PORT:
        user, first = first, design.behind(design.pin(first, "A0"))
    else:
        user = flop
    if first is None or not private(first, user):
        return ()
    if reads(first):
        return (first,)
    for net in design.inputs(first):
        second = design.behind(net)
        if second and private(second, first) and reads(second):
            return (first, second)
    return ()


def clock_trees(design):
    """Per clock port: the tree cells ahead of any gate, the gates, the cells behind gates, and the sinks,
    each sink with whether a gate stands between it and the port."""
    trees = {}
    for port, direction in design.ports.items():
        if direction != "input":
            continue
        start = design.net.find(port)
        if not any(pin in ("CLK", "A_CLK") or design.is_buffer(load) for load, pin in design.loads.get(start, [])):
            continue
        tree = {"main": set(), "gates": set(), "gated": set(), "sinks": []}
        queue, seen = [(start, False)], set()
        while queue:
            net, gated = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in design.loads.get(net, []):
                cell = design.cell(load)
                if PHYSICAL.match(cell):
                    continue
                if design.is_buffer(load):
                    tree["gated" if gated else "main"].add(load)
                    queue.append((design.output(load), gated))
                elif cell == GATE_CELL and pin == "CLK":
                    tree["gates"].add(load)
                    tree["sinks"].append((load, pin, gated, net))
                    queue.append((design.pin(load, "GCLK"), True))
                else:
                    tree["sinks"].append((load, pin, gated, net))
        if any(pin in ("CLK", "A_CLK") for _, pin, _, _ in tree["sinks"]):
            trees[port] = tree
    return trees


# Liberty

BRACE = re.compile(r"[{}]")
LIBERTY_ITEM = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*\(([^)]*)\)\s*;|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\})')


class Group:
    def __init__(self, kind, argument):
        self.kind, self.argument = kind, argument.strip().strip('"')
        self.values, self.children = {}, []

    def find(self, kind, argument=None):
        return [child for child in self.children if child.kind == kind and argument in (None, child.argument)]


def liberty_parse(text):
    root, stack = Group("root", ""), []
    stack.append(root)
    for match in LIBERTY_ITEM.finditer(text):
        if match.group(1):
            group = Group(match.group(1), match.group(2))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1].values[match.group(3)] = match.group(4)
        elif match.group(5):
            stack[-1].values[match.group(5)] = match.group(6).strip().strip('"')
        elif len(stack) > 1:
            stack.pop()
    return root


class Liberty:
    """Pin capacitances and internal power tables of the cells that the estimate needs."""

    def __init__(self, path, names):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        first = re.search(r"^\s*cell\s*\(", text, re.M)
        if not first:
            raise CheckError(f"{path}: no cell")
        head = liberty_parse(text[:first.start()])
        library = head.children[0] if head.children else head
        self.voltage = float(library.values.get("nom_voltage", "nan"))
        self.templates = {group.argument: group for group in library.children
                          if group.kind in ("power_lut_template", "lu_table_template")}
        for unit, wanted in (("time_unit", "1ns"), ("capacitive_load_unit", "1,pf"), ("voltage_unit", "1V"),
                             ("leakage_power_unit", "1pW")):
            found = library.values.get(unit, "").replace(" ", "").replace('"', "").lower()
            if found != wanted.lower():
                raise CheckError(f"{path}: {unit} is {found or 'missing'}, the estimate reads {wanted}")
        self.cells = {}
        for name in names:
            match = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*\{{", text, re.M)
            if not match:
                raise CheckError(f"{path}: no cell {name}")
            depth = 0
            for brace in BRACE.finditer(text, match.end() - 1):
                depth += 1 if brace.group() == "{" else -1
                if not depth:
                    break
            self.cells[name] = liberty_parse(text[match.start():brace.end()]).children[0]

    def pin(self, cell, pin):
        found = self.cells[cell].find("pin", pin)
        if not found:
            raise CheckError(f"Liberty cell {cell} has no pin {pin}")
        return found[0]

    def capacitance(self, cell, pin):
        return float(self.pin(cell, pin).values["capacitance"])

    def leakage(self, cell):
        return float(self.cells[cell].values.get("cell_leakage_power", 0)) * 1e-12

    def table(self, group, kind):
        found = group.find(kind)
        if not found:
            return None
        table = found[0]
        template = self.templates.get(table.argument)
        axes = []
        for index in ("index_1", "index_2"):
            source = table.values.get(index) or (template.values.get(index) if template else None)
            if source:
                axes.append([float(value) for value in re.findall(r"[-+0-9.eE]+", source)])
        rows = [[float(value) for value in re.findall(r"[-+0-9.eE]+", row)]
                for row in re.findall(r'"([^"]*)"', table.values["values"])]
        return axes, rows

    def energy(self, cell, pin, slew, load=0.0, related=None, state=None):
        """Energy in pJ of one rise and one fall of a pin, as the sign-off's timer adds it up: the group
        without a condition, and every group whose condition holds in state if a state is given."""
        total = 0.0
        for group in self.pin(cell, pin).find("internal_power"):
            if related and group.values.get("related_pin", related) != related:
                continue
            when = group.values.get("when")
            if when and (state is None or not holds(when, state)):
                continue
            for kind in ("rise_power", "fall_power"):
                table = self.table(group, kind)
                if table:
                    total += interpolate(*table, slew, load)
        return total


def holds(expression, state):
    python = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ")
    try:
        return bool(eval(python, {"__builtins__": {}}, dict(state)))
    except NameError:
        return False


def interpolate(axes, rows, first, second):
    def locate(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        value = min(max(value, axis[0]), axis[-1])
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])
        return len(axis) - 2, len(axis) - 1, 1.0

    if not axes:
        return rows[0][0]
    low, high, part = locate(axes[0], first)
    if len(axes) == 1:
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return line[low] + (line[high] - line[low]) * part
    left, right, across = locate(axes[1], second)

    def at(row):
        return rows[row][left] + (rows[row][right] - rows[row][left]) * across

    return at(low) + (at(high) - at(low)) * part


# Register record

def read_record(path):
    """Kept registers of a register record, and the number that synthesis removed."""
    rows, removed = [], 0
    with open(path) as record:
        for number, line in enumerate(record, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(RECORD_COLUMNS):
                raise CheckError(f"{path}:{number}: {len(fields)} columns, not {len(RECORD_COLUMNS)}")
            row = dict(zip(RECORD_COLUMNS, fields))
            if row["fate"] == "removed" and row["instance"] == "-":
                removed += 1
                continue
            if row["fate"] != "kept":
                raise CheckError(f"{path}:{number}: register fate '{row['fate']}' is not read")
            gate = BEHIND.match(row["detail"])
            if not gate and row["detail"] != "-":
                raise CheckError(f"{path}:{number}: detail '{row['detail']}' is not read")
            row["gate"] = gate.group(1) if gate else None
            row["group"] = group_of(row["source"])
            rows.append(row)
    if not rows:
        raise CheckError(f"{path} holds no register")
    return rows, removed


# Simulation

def modules_of(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    return re.findall(r"^\s*module\s+(\w+)", text, re.M)


def instance_paths(texts, root, target):
    """Hierarchical paths of every instance of target below root, from the RTL and bench texts."""
    bodies = {}
    for text in texts:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            bodies[match.group(1)] = match.group(2)
    if root not in bodies:
        raise CheckError(f"the bench has no module {root}")
    wanted = "|".join(re.escape(name) for name in bodies if name != root) or target
    pattern = re.compile(rf"^\s*({wanted}|{re.escape(target)})\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", re.M)
    found = []

    def walk(module, path, depth):
        if depth > 20:
            raise CheckError(f"instance tree too deep at {path}")
        for match in pattern.finditer(bodies.get(module, "")):
            child, name = match.groups()
            if child == target:
                found.append(f"{path}.{name}")
            else:
                walk(child, f"{path}.{name}", depth + 1)

    walk(root, "bench", 0)
    return found


HARNESS = """\
`timescale 1ns/1ps
module enable_activity_tb;
  {bench} bench ();

  localparam int GATES = {gates};
  localparam int CLOCKS = {clocks};
  int unsigned samples [GATES];
  int unsigned ones [GATES];
  int unsigned unknown [GATES];
  int unsigned toggles [GATES];
  int unsigned scan [GATES];
  int unsigned pulses [GATES];
  logic last [GATES];
  int unsigned edges [CLOCKS];
  int clock_of [GATES] = '{{{clock_of}}};
  int unsigned cycle = 0;
  int unsigned records [{partitions}];
  logic [{partitions}-1:0] ended = '0;

  task automatic sample(input int index, input logic gate, input logic test);
    samples[index]++;
    if (gate === 1'b1) ones[index]++;
    else if (gate !== 1'b0) unknown[index]++;
    if (samples[index] > 1 && gate !== last[index]) toggles[index]++;
    last[index] = gate;
    if (test !== 1'b0) scan[index]++;
  endtask

  task automatic snapshot(input string label, input int first, input int after);
    for (int index = first; index < after; index++)
      $display("SNAP %s %0d %0d %0d %0d %0d %0d %0d %0d", label, index, samples[index], ones[index], unknown[index],
               toggles[index], scan[index], pulses[index], edges[clock_of[index]]);
  endtask

  // Clock edges at each sampled instance
{edges}
  // Enable at every rising edge of each gate's clock, and its gated pulses
{samples}
  // End-of-chunk records at the top's port, taken where the bench takes them
  always @(posedge {dut}.clk) begin
    cycle++;
    if ({dut}.{valid} === 1'b1 && {dut}.{ready} === 1'b1 && {dut}.{last} === 1'b1)
      ended[{dut}.{part}] = 1'b1;
  end

  always @(negedge {dut}.clk) begin
    for (int part = 0; part < {partitions}; part++)
      if (ended[part]) begin
        records[part]++;
        $display("RECORD %0d %0d %0d %0.3f", part, records[part], cycle, $realtime);
{snapshots}
      end
    ended = '0;
  end

  final begin
    snapshot("end", 0, GATES);
    $display("HARNESS END %0d gates %0d cycles", GATES, cycle);
  end
endmodule
"""


def write_harness(folder, bench, scopes, gates, clocks):
    """gates: (scope, flattened name, index into clocks); clocks: (scope, clock port)."""
    edge_lines = [f"  always @(posedge {scopes[scope]}.{port}) edges[{index}]++;"
                  for index, (scope, port) in enumerate(clocks)]
    sample_lines = []
    for index, (scope, name, _) in enumerate(gates):
        where = reference(scopes[scope], name)
        sample_lines.append(f"  always @(posedge {where}.CLK) sample({index}, {where}.GATE, {where}.SCE);")
        sample_lines.append(f"  always @(posedge {where}.GCLK) pulses[{index}]++;")
    ranges = defaultdict(list)
    for index, (scope, _, _) in enumerate(gates):
        ranges[scope].append(index)
    snapshot_lines = []
    for scope, indexes in sorted(ranges.items()):
        if indexes != list(range(indexes[0], indexes[-1] + 1)):
            raise CheckError("the gates of a scope are not in one run")
        condition = "1" if scopes[scope] == "bench.dut" else f"part == {scope}"
        snapshot_lines.append(f'        if ({condition}) snapshot($sformatf("%0d.%0d", part, records[part]), '
                              f"{indexes[0]}, {indexes[-1] + 1});")
    text = HARNESS.format(
        bench=bench, gates=len(gates), clocks=len(clocks), partitions=PARTITIONS, dut="bench.dut",
        clock_of=", ".join(str(clock) for _, _, clock in gates), edges="\n".join(edge_lines),
        samples="\n".join(sample_lines), snapshots="\n".join(snapshot_lines), valid=RECORD_VALID,
        ready=RECORD_READY, last=RECORD_LAST, part=RECORD_PART)
    path = Path(folder) / "enable_activity_tb.sv"
    path.write_text(text)
    return path


def run_simulator(folder, top, file_list, plusargs, timeout_s):
    template = os.environ.get("SIM_CHECK")
    if not template:
        raise CheckError("SIM_CHECK is not set; give the simulator's command template as make does")
    if "{plusargs}" in template:
        command = shlex.split(template.format(top=top, files=file_list, plusargs=plusargs))
    else:
        command = shlex.split(template.format(top=top, files=file_list)) + shlex.split(plusargs)
    log_path = Path(folder) / "sim.log"
    print(f"simulator: {' '.join(command)}")
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, timeout=timeout_s)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulator ran past {timeout_s} s; see {log_path}")
    print(f"simulation: {time.monotonic() - start:.0f} s, exit {result.returncode}, log {log_path}")
    return result.returncode, log_path.read_text(errors="replace")


def prepare_netlist(folder, paths, top, rtl_modules):
    """A copy of the netlist whose modules below the top take a suffix where the RTL defines the same name."""
    copies = []
    for path in paths:
        text = Path(path).read_text()
        for name in set(re.findall(r"^\s*module\s+(\w+)", text, re.M)):
            if name != top and name in rtl_modules:
                text = re.sub(rf"\b{re.escape(name)}\b", f"{name}__netlist", text)
        copy = Path(folder) / f"netlist_{len(copies)}_{Path(path).name}"
        copy.write_text(text)
        copies.append(copy)
    return copies


# Activity

class Activity:
    """Counts of one gate between two snapshots."""

    def __init__(self, later, earlier):
        fields = [after - before for after, before in zip(later, earlier)]
        self.samples, self.ones, self.unknown, self.toggles, self.scan, self.pulses, self.edges = fields

    @property
    def duty(self):
        return self.ones / self.samples if self.samples else float("nan")


def read_log(log, gate_count):
    records = defaultdict(dict)
    snapshots = defaultdict(dict)
    for line in log.splitlines():
        if line.startswith("RECORD "):
            part, number, cycle, at = line.split()[1:]
            records[int(part)][int(number)] = (int(cycle), float(at))
        elif line.startswith("SNAP "):
            fields = line.split()
            if len(fields) != 10:
                raise CheckError(f"harness line not read: {line}")
            snapshots[fields[1]][int(fields[2])] = [int(value) for value in fields[3:]]
    ended = re.search(r"^HARNESS END (\d+) gates (\d+) cycles", log, re.M)
    if not ended or int(ended.group(1)) != gate_count:
        raise CheckError("the harness did not end with its totals")
    if len(snapshots.get("end", {})) != gate_count:
        raise CheckError(f"{gate_count - len(snapshots.get('end', {}))} gates have no totals in the log")
    return records, snapshots


# Estimate

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, nargs="+", help="gated netlist of the level, the top's file first")
    parser.add_argument("--top", required=True, help="module of the netlist: the partition or the top")
    parser.add_argument("--registers", required=True, help="register record of the gated synthesis")
    parser.add_argument("--rtl", required=True, nargs="+", help="RTL of the other level")
    parser.add_argument("--bench", required=True, help="testbench")
    parser.add_argument("--cases", default=str(REPOSITORY / "tests" / "cases"), help="the bench's case files")
    parser.add_argument("--signoff", required=True, help="release 1.2 sign-off run of the level")
    parser.add_argument("--liberty", required=True, help="typical cell Liberty of that run's power step")
    parser.add_argument("--period-ns", type=float, default=7.5)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--clock-slew", type=float, help="ns; read from the sign-off run's typical timing if left out")
    parser.add_argument("--out", required=True, help="folder for the result tables and the simulation")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    arguments = parser.parse_args()

    started = time.monotonic()
    out = Path(arguments.out).resolve()
    work = out / "work"
    work.mkdir(parents=True, exist_ok=True)
    signoff = Path(arguments.signoff)
    for needed in [*arguments.netlist, arguments.registers, *arguments.rtl, arguments.bench, arguments.liberty,
                   signoff / "power" / "instances.tsv", signoff / "layout" / "final.v"]:
        if not Path(needed).is_file():
            raise CheckError(f"missing file {needed}")
    if not Path(arguments.cases).is_dir():
        raise CheckError(f"missing folder {arguments.cases}")

    # Gated netlist and its register record
    rtl_texts = [Path(path).read_text() for path in arguments.rtl]
    boxes = rtl_boxes(rtl_texts, unknown_cells(arguments.netlist))
    gated = Design(arguments.netlist, arguments.top, boxes)
    gate_names = sorted((name for name in gated.cells if gated.cell(name) == GATE_CELL), key=lambda n: natural(clean(n)))
    if not gate_names:
        raise CheckError(f"{arguments.top} holds no {GATE_CELL}")
    record, removed = read_record(arguments.registers)
    print(f"{arguments.top}: {len(gated.cells)} cells, {len(gate_names)} clock gates; "
          f"record: {len(record)} register bits, {sum(1 for row in record if row['gate'])} behind a gate, "
          f"{removed} removed in synthesis")

    problems = []
    behind_gate = defaultdict(list)
    for row in record:
        flop = gated.by_name.get(row["instance"])
        if flop is None or not gated.is_flop(flop):
            problems.append(f"register {row['source']}: the netlist has no flop {row['instance']}")
            continue
        row["flop"] = flop
        clock_root = gated.root(gated.pin(flop, "CLK"))
        if row["gate"] is None:
            if clock_root in gated.cells and gated.cell(clock_root) == GATE_CELL:
                problems.append(f"register {row['source']}: the record names no gate, but "
                                f"{clean(clock_root)} clocks it")
            continue
        gate = gated.by_name.get(row["gate"])
        if gate is None or gated.cell(gate) != GATE_CELL:
            problems.append(f"register {row['source']} is behind the clock gate {row['gate']}, "
                            f"which the netlist lacks")
            continue
        if clock_root != gate:
            problems.append(f"register {row['source']}: the record puts it behind {row['gate']}, "
                            f"but its clock comes from {clean(clock_root)}")
        behind_gate[gate].append(row)
    for gate in gate_names:
        if gate not in behind_gate:
            problems.append(f"clock gate {clean(gate)} drives no register of the record")
    if problems:
        for problem in problems[:20]:
            print(f"FAIL: {problem}")
        raise CheckError(f"{len(problems)} disagreements between the register record and the netlist")

    # Where the gates sit in the bench
    bench_module = modules_of(arguments.bench)[0]
    scopes = instance_paths(rtl_texts + [Path(arguments.bench).read_text()], bench_module, arguments.top)
    if not scopes:
        raise CheckError(f"the bench holds no instance of {arguments.top}")
    # A partition's records carry its number in pulse_tid, which must be the number its instance name ends in.
    for index, scope in enumerate(scopes):
        number = re.search(r"(\d+)$", scope)
        if scope != "bench.dut" and (len(scopes) != PARTITIONS or not number or int(number.group(1)) != index):
            raise CheckError(f"instance {scope} does not name partition {index}")
    print(f"instances: {', '.join(scope.replace('bench.', '', 1) for scope in scopes)}")
    gate_clock = {}
    for gate in gate_names:
        source = gated.root(gated.pin(gate, "CLK"))
        if source not in gated.ports:
            raise CheckError(f"clock gate {clean(gate)} is clocked from {clean(source)}, not from a port")
        gate_clock[gate] = source
    clock_ports = sorted(set(gate_clock.values()))
    clocks = [(scope, port) for scope in range(len(scopes)) for port in clock_ports]
    gates = [(scope, gate, clocks.index((scope, gate_clock[gate]))) for scope in range(len(scopes)) for gate in gate_names]

    # Simulation build
    rtl_modules = set()
    rtl_files = []
    for path in arguments.rtl:
        defined = modules_of(path)
        if arguments.top in defined:
            print(f"left out: {path}, which defines {arguments.top}")
            continue
        rtl_modules.update(defined)
        rtl_files.append(Path(path).resolve())
    copies = prepare_netlist(work, arguments.netlist, arguments.top, rtl_modules)
    harness = write_harness(work, bench_module, scopes, gates, clocks)
    cases = work / "tests"
    cases.mkdir(exist_ok=True)
    link = cases / "cases"
    if link.is_symlink() or link.exists():
        link.unlink()
    link.symlink_to(Path(arguments.cases).resolve())
    files = ([CELL_PRIMITIVES, cell_model_copy(work)] + sram_models(gated.text + "\n".join(rtl_texts)) + copies
             + rtl_files + [Path(arguments.bench).resolve(), harness])
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in files) + "\n")
    plusargs = PLUSARGS.format(seed=arguments.seed, period=arguments.period_ns)
    code, log = run_simulator(work, "enable_activity_tb", file_list, plusargs, arguments.timeout)

    # Bench verdict
    bench_lines = [line for line in log.splitlines()
                   if line.startswith(("test ", "partition ", "FIGURE ", "BENCH ")) or " records checked in " in line]
    for line in bench_lines:
        print(f"bench: {line}")
    verdicts = [line for line in bench_lines if line.startswith("BENCH ")]
    if code != 0 or not verdicts or verdicts[-1].strip() != "BENCH PASS":
        raise CheckError(f"the bench did not pass (exit {code}, last verdict "
                         f"'{verdicts[-1] if verdicts else 'none'}'); see {work / 'sim.log'}")
    clock_line = re.search(r"^test \S+ seed \d+ clk ([\d.]+) ns", log, re.M)
    if not clock_line or abs(float(clock_line.group(1)) - arguments.period_ns) > 1e-3:
        raise CheckError(f"the bench did not run clk at {arguments.period_ns} ns")
    records, snapshots = read_log(log, len(gates))

    # Window
    # Each partition's window runs from its second end-of-chunk record to its last but one, the span of the
    # bench's sustained figure. The top's own gates take the span in which all four partitions are in theirs.
    windows = {}
    for part in range(PARTITIONS):
        numbers = sorted(records.get(part, {}))
        if len(numbers) < 4 or numbers != list(range(1, len(numbers) + 1)):
            raise CheckError(f"partition {part} gave {len(numbers)} end-of-chunk records, too few for a window")
        windows[part] = (f"{part}.2", f"{part}.{numbers[-2]}", records[part][2], records[part][numbers[-2]])
    print("window: from each partition's second end-of-chunk record at the top's port to its last but one, "
          "the span of the bench's sustained figure")
    figure = {int(match.group(1)): int(match.group(2))
              for match in re.finditer(r"^partition (\d+): (\d+) cycles over", log, re.M)}
    for part, (_, last, first_at, last_at) in windows.items():
        span = last_at[0] - first_at[0]
        print(f"window: partition {part} from its end-of-chunk record 2 (cycle {first_at[0]}, {first_at[1]:.1f} ns) "
              f"to record {last.split('.')[1]} (cycle {last_at[0]}, {last_at[1]:.1f} ns), {span} cycles")
        if part in figure and figure[part] != span:
            raise CheckError(f"partition {part}: the window holds {span} cycles, the bench measured {figure[part]}")
    start_part = max(windows, key=lambda part: windows[part][2][1])
    end_part = min(windows, key=lambda part: windows[part][3][1])
    common = (windows[start_part][0], windows[end_part][1], windows[start_part][2], windows[end_part][3])
    if scopes == ["bench.dut"]:
        print(f"window: the top's gates from {common[2][1]:.1f} ns to {common[3][1]:.1f} ns, "
              f"{common[3][0] - common[2][0]} cycles")

    # Enable duty
    activity = {}
    problems = []
    for index, (scope, gate, _) in enumerate(gates):
        first, last = (windows[scope][:2] if scopes[scope] != "bench.dut" else common[:2])
        taken = snapshots.get(first, {}).get(index), snapshots.get(last, {}).get(index)
        if None in taken:
            problems.append(f"{clean(gate)} in {scopes[scope]}: no snapshot at the window's ends")
            continue
        counts = Activity(taken[1], taken[0])
        activity[index] = counts
        where = f"{clean(gate)} in {scopes[scope].replace('bench.', '', 1)}"
        if counts.samples == 0:
            problems.append(f"{where} was never sampled")
        elif counts.samples != counts.edges:
            problems.append(f"{where} was sampled at {counts.samples} of {counts.edges} clock edges")
        if counts.scan:
            problems.append(f"{where} had SCE high at {counts.scan} edges")
        if counts.unknown:
            problems.append(f"{where} had an unknown enable at {counts.unknown} edges")
        if counts.pulses != counts.ones:
            problems.append(f"{where}: {counts.ones} edges enabled but {counts.pulses} gated pulses")
    if problems:
        for problem in problems[:20]:
            print(f"FAIL: {problem}")
        raise CheckError(f"{len(problems)} gates without a clean sample in the window")
    window_ns = {}
    for scope in range(len(scopes)):
        first_at, last_at = (windows[scope][2:] if scopes[scope] != "bench.dut" else common[2:])
        window_ns[scope] = last_at[1] - first_at[1]
    duty, spread, toggle_rate, frequency, whole = {}, {}, {}, {}, {}
    for gate in gate_names:
        indexes = [index for index, (_, name, _) in enumerate(gates) if name == gate]
        duties = [activity[index].duty for index in indexes]
        duty[gate] = statistics.fmean(duties)
        spread[gate] = max(duties) - min(duties)
        toggle_rate[gate] = statistics.fmean(activity[index].toggles / activity[index].samples for index in indexes)
        frequency[gate] = statistics.fmean(activity[index].edges / window_ns[gates[index][0]] * 1e9 for index in indexes)
        whole[gate] = statistics.fmean(Activity(snapshots["end"][index], [0] * 7).duty for index in indexes)
    per_scope = {index: activity[index].duty for index in activity}

    # Release 1.2 power and netlist
    before_netlist = signoff / "layout" / "final.v"
    before = Design([before_netlist], arguments.top, rtl_boxes(rtl_texts, unknown_cells([before_netlist])))
    table = {}
    with open(signoff / "power" / "instances.tsv") as power:
        header = power.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CheckError(f"{signoff / 'power' / 'instances.tsv'}: columns {header} are not read")
        for number, line in enumerate(power, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CheckError(f"instances.tsv:{number}: {len(fields)} columns")
            table[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))

    def power_of(name, column=4):
        found = table.get(clean(name))
        if found is None:
            raise CheckError(f"the 1.2 power table has no instance {clean(name)}")
        if found[0] != before.cell(name):
            raise CheckError(f"the 1.2 power table has {found[0]} for {clean(name)}, the netlist {before.cell(name)}")
        return found[column]

    level_power = sum(row[4] for row in table.values())
    trees = clock_trees(before)
    if not trees:
        raise CheckError("no clock tree found in the 1.2 netlist")
    sink_clock = {}
    sink_gated = {}
    for port, tree in trees.items():
        for sink, pin, behind, _ in tree["sinks"]:
            sink_clock[sink] = port
            sink_gated[sink] = behind
    tree_cells = set()
    for tree in trees.values():
        tree_cells |= tree["main"] | tree["gates"] | tree["gated"]
    tree_power = sum(power_of(name) for name in tree_cells)
    print(f"1.2 level power: {level_power * 1e3:.2f} mW in {len(table)} instances of "
          f"{signoff / 'power' / 'instances.tsv'}")
    print(f"1.2 clock tree: {len(tree_cells)} cells and the nets they drive, {tree_power * 1e3:.3f} mW; clock gates "
          f"among them: {sum(len(tree['gates']) for tree in trees.values())}")
    clocks_log = signoff / "power" / "clocks.log"
    if clocks_log.is_file():
        listed = {line.split(None, 2)[2].strip() for line in clocks_log.read_text().splitlines()
                  if line.startswith("GROUP clock ")}
        traced = {clean(name) for name in tree_cells}
        if listed != traced:
            raise CheckError(f"the traced clock tree differs from {clocks_log}: {len(traced - listed)} cells not "
                             f"listed there, {len(listed - traced)} listed cells not traced")
        print(f"1.2 clock tree: the same {len(listed)} cells that {clocks_log} lists as clock cells")
    per_sink = {}
    for port, tree in trees.items():
        main_power = sum(power_of(name) for name in tree["main"])
        main_sinks = [sink for sink in tree["sinks"] if not sink[2]]
        per_sink[port] = main_power / len(main_sinks)
        gated_power = sum(power_of(name) for name in tree["gates"] | tree["gated"])
        print(f"1.2 clock {port}: {len(tree['sinks'])} sinks (clock pins of flops, SRAMs and gates), "
              f"{len(main_sinks)} on the main tree ({len(tree['main'])} cells, {main_power * 1e3:.3f} mW, "
              f"{per_sink[port] * 1e6:.3f} uW a sink), {len(tree['sinks']) - len(main_sinks)} behind clock gates "
              f"(the gates and {len(tree['gated'])} cells behind them, {gated_power * 1e3:.3f} mW)")

    # Flops of both netlists
    before_flops = {}
    for name in before.cells:
        if before.is_flop(name):
            source = FLOP_SUFFIX.sub("", clean(name))
            if source in before_flops:
                raise CheckError(f"two 1.2 flops stand for {source}")
            before_flops[source] = name
    missing = [row["source"] for row in record if row["source"] not in before_flops]
    if missing:
        raise CheckError(f"{len(missing)} registers of the record have no 1.2 flop, such as {missing[0]}")
    unclocked = [row["source"] for row in record if before_flops[row["source"]] not in sink_clock]
    if unclocked:
        raise CheckError(f"{len(unclocked)} 1.2 flops sit on no clock tree from a port, such as {unclocked[0]}")

    # Clock pin power of a held flop
    liberty_cells = sorted({before.cell(name) for name in before_flops.values()} | {GATE_CELL, GATE_BUFFER})
    liberty = Liberty(arguments.liberty, liberty_cells)
    slews = []
    if arguments.clock_slew:
        clock_slew = arguments.clock_slew
        slew_source = "given"
    else:
        for path in sorted(signoff.glob("timing/func/typ*/sta.tsv")):
            for line in path.read_text().splitlines():
                if line.startswith("register\t"):
                    fields = line.split("\t")
                    slews.extend(float(value) for value in fields[6:8] if value)
        if not slews:
            raise CheckError(f"no typical register slews under {signoff / 'timing'}; give --clock-slew")
        clock_slew = statistics.median(slews)
        slew_source = f"median of {len(slews)} register clock slews of the 1.2 typical timing"
    print(f"clock slew: {clock_slew:.4f} ns ({slew_source})")
    quiet = defaultdict(list)
    for source, name in before_flops.items():
        if sink_clock.get(name) == CORE_CLOCK and not sink_gated[name] and power_of(name, 2) < QUIET_W:
            quiet[before.cell(name)].append(power_of(name, 1))
    clock_pin, clock_pin_liberty = {}, {}
    frequency_core = 1e9 / arguments.period_ns
    for cell in sorted({before.cell(name) for name in before_flops.values()}):
        held = [{"D": value, "Q": value, "RESET_B": 1, "SCE": 0, "SCD": scan, "CLK": 0}
                for value in (0, 1) for scan in (0, 1)]
        timer = statistics.fmean(liberty.energy(cell, "CLK", clock_slew, state=state) for state in held)
        conditional = statistics.fmean(
            liberty.energy(cell, "CLK", clock_slew, state=state) - liberty.energy(cell, "CLK", clock_slew)
            for state in held)
        clock_pin_liberty[cell] = conditional * 1e-12 * frequency_core
        if quiet[cell]:
            clock_pin[cell] = statistics.median(quiet[cell])
            basis = f"median of {len(quiet[cell])} held flops in the 1.2 table"
        else:
            clock_pin[cell] = timer * 1e-12 * frequency_core
            basis = "no held flop in the 1.2 table, so the Liberty as the timer counts it"
        print(f"clock pin of a held {cell}: {clock_pin[cell] * 1e6:.3f} uW, {basis}; Liberty at {clock_slew:.3f} ns "
              f"{timer * 1e-12 * frequency_core * 1e6:.3f} uW as the timer counts it (the unconditioned group and the "
              f"held state's), {conditional * 1e-12 * frequency_core * 1e6:.3f} uW for the held state's group alone")

    # Clock wire a sink
    # A clock net switches twice a cycle, so the timer's switching power of a leaf buffer is C V^2 f.
    if CORE_CLOCK not in trees:
        raise CheckError(f"the 1.2 netlist has no clock tree from {CORE_CLOCK}")
    wire_caps, wire_sinks = 0.0, 0
    by_net = defaultdict(list)
    for sink, pin, behind, net in trees[CORE_CLOCK]["sinks"]:
        if not behind:
            by_net[net].append((sink, pin))
    for net, loads in by_net.items():
        driver = before.drivers.get(net)
        if not driver or driver[0] not in trees[CORE_CLOCK]["main"]:
            continue
        if not all(pin == "CLK" and before.is_flop(sink) for sink, pin in loads):
            continue
        load = power_of(driver[0], 2) / (liberty.voltage ** 2 * frequency_core) * 1e12
        wire_caps += load - sum(liberty.capacitance(before.cell(sink), "CLK") for sink, _ in loads)
        wire_sinks += len(loads)
    if not wire_sinks:
        raise CheckError(f"no leaf net of the 1.2 {CORE_CLOCK} tree drives flops alone")
    wire_per_sink = wire_caps / wire_sinks
    print(f"clock wire: {wire_per_sink * 1e3:.2f} fF a sink, from the switching power of {wire_sinks} flop clock "
          f"pins' leaf nets less their pin capacitance")

    # Groups, with the hold multiplexers of 1.2 and whether the gated netlist still has them
    groups = defaultdict(lambda: {"bits": 0, "new": 0, "rtl_gated": 0, "gates": set(), "flops_w": 0.0, "hold_w": 0.0,
                                  "duty_sum": 0.0, "duty_bits": 0, "scope_sum": defaultdict(float), "clock_w": 0.0,
                                  "hold_saved_w": 0.0, "tree_w": 0.0, "gate_w": 0.0, "hold_kept": 0, "hold_found": 0,
                                  "hold_two": 0, "clock_liberty_w": 0.0, "capped": 0})
    gate_bits = {gate: len(rows) for gate, rows in behind_gate.items()}
    gate_indexes = defaultdict(list)
    for index, (scope, name, _) in enumerate(gates):
        gate_indexes[name].append(index)
    new_gates = set()
    for row in record:
        group = groups[row["group"]]
        flop = before_flops[row["source"]]
        group["bits"] += 1
        group["flops_w"] += power_of(flop)
        holds_found = hold_cells(before, flop)
        group["hold_w"] += sum(power_of(name) for name in holds_found)
        group["hold_found"] += bool(holds_found)
        group["hold_two"] += len(holds_found) == 2
        gate = gated.by_name.get(row["gate"]) if row["gate"] else None
        if gate is None:
            continue
        group["gates"].add(gate)
        gate_duty = duty[gate]
        group["duty_sum"] += gate_duty
        group["duty_bits"] += 1
        for index in gate_indexes[gate]:
            group["scope_sum"][gates[index][0]] += per_scope[index]
        if sink_gated.get(flop, False):
            group["rtl_gated"] += 1
            continue
        new_gates.add(gate)
        group["new"] += 1
        # The timer takes D and Q as independent, so it charges a busy flop's clock pin less than a held one's.
        # A flop's clock pin part is therefore never taken above its own 1.2 internal power.
        scale = frequency[gate] / frequency_core
        pin_power = clock_pin[before.cell(flop)] * scale
        if power_of(flop, 1) < pin_power:
            pin_power = power_of(flop, 1)
            group["capped"] += 1
        group["clock_w"] += pin_power * (1 - gate_duty)
        group["clock_liberty_w"] += clock_pin_liberty[before.cell(flop)] * scale * (1 - gate_duty)
        if holds_found and hold_cells(gated, row["flop"]):
            group["hold_kept"] += 1
        elif holds_found:
            group["hold_saved_w"] += sum(power_of(name) for name in holds_found)
        # The tree below a gate runs only in the cycles it is open, and the gate itself stays a sink of the main tree.
        group["tree_w"] += ((1 - gate_duty) - 1 / gate_bits[gate]) * per_sink[sink_clock[flop]]

    # Cost of each new gate
    gate_cost = {}
    for gate in new_gates:
        rows = behind_gate[gate]
        load = sum(liberty.capacitance(before.cell(before_flops[row["source"]]), "CLK") for row in rows)
        load += len(rows) * wire_per_sink
        hertz = frequency[gate]
        clock = liberty.energy(GATE_CELL, "CLK", clock_slew) * 1e-12 * hertz
        pulses = duty[gate] * liberty.energy(GATE_CELL, "GCLK", clock_slew, load, related="CLK") * 1e-12 * hertz
        net = duty[gate] * load * 1e-12 * liberty.voltage ** 2 * hertz
        enable = toggle_rate[gate] * liberty.energy(GATE_CELL, "GATE", clock_slew, state={"CLK": 1}) / 2 * 1e-12 * hertz
        # The clock stage puts a buffer behind each gate, which switches in the cycles the gate is open.
        buffer = duty[gate] * liberty.energy(GATE_BUFFER, "X", clock_slew, load, related="A") * 1e-12 * hertz
        gate_cost[gate] = (clock, pulses, net, enable, buffer, liberty.leakage(GATE_CELL) + liberty.leakage(GATE_BUFFER))
    for row in record:
        gate = gated.by_name.get(row["gate"]) if row["gate"] else None
        if gate in gate_cost:
            groups[row["group"]]["gate_w"] += sum(gate_cost[gate]) / gate_bits[gate]
    for group in groups.values():
        group["saving"] = group["clock_w"] + group["hold_saved_w"] + group["tree_w"] - group["gate_w"]

    # Reports
    instances = len(scopes)
    print()
    print("Per gate: enable duty (edges with GATE at 1 over the edges sampled, SCE low at every one) in the window,")
    print("averaged over the instances, max - min between them, and GATE changes a cycle")
    print(f"{'gate':48} {'bits':>5} {'duty':>7} {'spread':>7} {'toggles':>8}  groups")
    for gate in gate_names:
        names = sorted({row["group"] for row in behind_gate[gate]})
        print(f"{clean(gate):48} {gate_bits[gate]:5d} {duty[gate]:7.4f} {spread[gate]:7.4f} "
              f"{toggle_rate[gate]:8.4f}  {' '.join(names)}")

    print()
    print("saving = clock pin + hold multiplexers + clock tree - gates, per instance of the level, with")
    print("  clock pin  = sum over newly gated bits of P_pin x (1 - duty), P_pin the median internal power of held")
    print("               1.2 flops of the cell, or the flop's own 1.2 internal power where that is less")
    print("  hold       = 1.2 power of the hold multiplexers (the D driver that reads the flop's own Q, or it and the")
    print("               one private cell behind it) of newly gated bits that the gated netlist no longer has")
    print("  clock tree = (new bits x (1 - duty) - gates) x 1.2 main tree power / its sinks, a gate counted by its")
    print("               share of bits: the tree below a gate runs only while it is open, and the gate is a sink")
    print("  gates      = per new gate, f x (E_CLK + duty x E_GCLK(C) + toggles x E_GATE / 2) + duty x C x V^2 x f")
    print("               + duty x f x E_buffer(C) + leakage, from the typical Liberty, with C = bits x (1.2 flop CLK")
    print("               pin + clock wire a sink) and the buffer that the clock stage puts behind the gate")
    print("Bits behind an RTL gate were gated in 1.2 already and save nothing. Power in uW.")
    print()
    columns = f"{'group':44} {'bits':>5} {'new':>5} {'gates':>5} {'duty':>6} {'spread':>6} {'1.2 flops':>9} " \
              f"{'1.2 hold':>8} {'pin':>7} {'hold':>7} {'tree':>7} {'gates':>7} {'saving':>8}"
    print(columns)
    order = sorted(groups, key=lambda name: (-groups[name]["saving"], natural(name)))
    rows_out = []
    for name in order:
        group = groups[name]
        group_duty = group["duty_sum"] / group["duty_bits"] if group["duty_bits"] else float("nan")
        scope_duties = [group["scope_sum"][scope] / group["duty_bits"] for scope in range(instances)] \
            if group["duty_bits"] else []
        group_spread = max(scope_duties) - min(scope_duties) if scope_duties else float("nan")
        rows_out.append((name, group, group_duty, group_spread))
        if not group["duty_bits"]:
            continue
        print(f"{name:44} {group['bits']:5d} {group['new']:5d} {len(group['gates']):5d} {group_duty:6.3f} "
              f"{group_spread:6.3f} {group['flops_w'] * 1e6:9.1f} {group['hold_w'] * 1e6:8.1f} "
              f"{group['clock_w'] * 1e6:7.1f} {group['hold_saved_w'] * 1e6:7.1f} {group['tree_w'] * 1e6:7.1f} "
              f"{group['gate_w'] * 1e6:7.1f} {group['saving'] * 1e6:8.1f}")
    ungated = [name for name in groups if not groups[name]["duty_bits"]]
    print(f"{len(ungated)} groups with {sum(groups[name]['bits'] for name in ungated)} bits have no gate "
          f"({sum(groups[name]['flops_w'] for name in ungated) * 1e6:.1f} uW of 1.2 flops)")

    total = {key: sum(group[key] for group in groups.values())
             for key in ("bits", "new", "rtl_gated", "flops_w", "hold_w", "clock_w", "hold_saved_w", "tree_w",
                         "gate_w", "saving", "hold_kept", "hold_found", "hold_two", "clock_liberty_w", "capped")}
    print()
    print(f"total: {total['bits']} bits, {total['new']} newly gated behind {len(new_gates)} gates, "
          f"{total['rtl_gated']} behind RTL gates as in 1.2")
    print(f"total: 1.2 flops {total['flops_w'] * 1e3:.3f} mW, hold multiplexers {total['hold_w'] * 1e3:.3f} mW "
          f"({total['hold_found']} flops have one, {total['hold_two']} of them of two cells)")
    print(f"total: clock pin {total['clock_w'] * 1e3:.3f} mW + hold {total['hold_saved_w'] * 1e3:.3f} mW "
          f"+ clock tree {total['tree_w'] * 1e3:.3f} mW - gates {total['gate_w'] * 1e3:.3f} mW "
          f"= saving {total['saving'] * 1e3:.3f} mW an instance, "
          f"{100 * total['saving'] / level_power:.1f}% of the 1.2 level's {level_power * 1e3:.2f} mW")
    if instances > 1:
        print(f"total: {instances} instances save {instances * total['saving'] * 1e3:.3f} mW")
    alternative = total["saving"] - total["clock_w"] + total["clock_liberty_w"]
    print(f"total: with the clock pin from the Liberty's held-state group alone, which the timer doubles with the "
          f"unconditioned group, the clock pin term is {total['clock_liberty_w'] * 1e3:.3f} mW and the saving "
          f"{alternative * 1e3:.3f} mW an instance")
    print(f"total: {total['capped']} newly gated flops draw less 1.2 internal power than a held flop of their cell, "
          f"and their own internal power stands for the clock pin")
    if total["hold_kept"]:
        print(f"note: {total['hold_kept']} newly gated flops keep a hold multiplexer in the gated netlist")
    cost_parts = [sum(cost[part] for cost in gate_cost.values()) for part in range(5)]
    print(f"gates: CLK pin {cost_parts[0] * 1e3:.3f} mW, gated pulses {cost_parts[1] * 1e3:.3f} mW, gated nets "
          f"{cost_parts[2] * 1e3:.3f} mW, enable toggles {cost_parts[3] * 1e3:.3f} mW, leakage "
          f"{cost_parts[4] * 1e3:.4f} mW")

    # Tables
    with open(out / "enable_gates.tsv", "w") as result:
        result.write("\t".join(["gate", "clock", "bits", "groups", "duty", "spread", "toggles_per_cycle",
                                "duty_whole_run"] + [f"duty_{scope.replace('bench.', '', 1)}" for scope in scopes]) + "\n")
        for gate in gate_names:
            indexes = {gates[index][0]: index for index in range(len(gates)) if gates[index][1] == gate}
            result.write("\t".join([clean(gate), gate_clock[gate], str(gate_bits[gate]),
                                    " ".join(sorted({row["group"] for row in behind_gate[gate]})),
                                    f"{duty[gate]:.6f}", f"{spread[gate]:.6f}", f"{toggle_rate[gate]:.6f}",
                                    f"{whole[gate]:.6f}"]
                                   + [f"{per_scope[indexes[scope]]:.6f}" for scope in range(instances)]) + "\n")
    with open(out / "enable_groups.tsv", "w") as result:
        result.write("\t".join(["group", "bits", "new_gated_bits", "rtl_gated_bits", "gates", "duty", "spread",
                                "flops_1_2_w", "hold_1_2_w", "clock_pin_w", "hold_w", "clock_tree_w", "gates_w",
                                "saving_w"]) + "\n")
        for name, group, group_duty, group_spread in rows_out:
            result.write("\t".join([name, str(group["bits"]), str(group["new"]), str(group["rtl_gated"]),
                                    str(len(group["gates"])), f"{group_duty:.6f}", f"{group_spread:.6f}"]
                                   + [f"{group[key]:.6e}" for key in ("flops_w", "hold_w", "clock_w", "hold_saved_w",
                                                                         "tree_w", "gate_w", "saving")]) + "\n")
    with open(out / "enable_summary.tsv", "w") as result:
        summary = [("level", arguments.top), ("instances", instances), ("period_ns", arguments.period_ns),
                   ("window_cycles", " ".join(str(windows[p][3][0] - windows[p][2][0]) for p in range(PARTITIONS))),
                   ("gates", len(gate_names)), ("new_gates", len(new_gates)), ("bits", total["bits"]),
                   ("new_gated_bits", total["new"]), ("level_power_1_2_w", f"{level_power:.6e}"),
                   ("clock_tree_1_2_w", f"{tree_power:.6e}"),
                   ("clock_sinks_1_2", sum(len(tree["sinks"]) for tree in trees.values())),
                   ("clock_slew_ns", f"{clock_slew:.4f}"), ("clock_wire_per_sink_pf", f"{wire_per_sink:.6f}")]
        summary += [(f"tree_per_sink_{port}_w", f"{value:.6e}") for port, value in per_sink.items()]
        summary += [(name, f"{total[key]:.6e}") for name, key in (
            ("clock_pin_w", "clock_w"), ("hold_w", "hold_saved_w"), ("clock_tree_w", "tree_w"), ("gates_w", "gate_w"),
            ("saving_w", "saving"), ("clock_pin_liberty_w", "clock_liberty_w"))]
        summary.append(("saving_liberty_w", f"{alternative:.6e}"))
        for key, value in summary:
            result.write(f"{key}\t{value}\n")
    print(f"tables: {out / 'enable_gates.tsv'}, {out / 'enable_groups.tsv'}, {out / 'enable_summary.tsv'}")
    print(f"PASS: {len(gate_names)} gates sampled in {instances} instances, {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, ValueError, IndexError, KeyError, ZeroDivisionError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)

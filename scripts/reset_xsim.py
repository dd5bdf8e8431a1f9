#!/usr/bin/env python3
"""Four-state reset simulation: no control output is unknown after reset."""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
from scan_shift_sim import CELL_MODELS, CELL_PRIMITIVES, CheckError, cell_model_copy, run_simulator, sram_models

# Periods in ns, and the minimum low times of "Olandbridge-PPC interface", Resets
CLOCKS = {"clk": 8.62, "pclk": 20.0}
RESETS = {"rst_n": 80.0, "presetn": 80.0}
PCLK_PHASE_NS = 3.3
ASSERT_AT_NS = 5.0
SETTLE_NS = 200.0
WINDOW_CYCLES = 300
DATA_BUS = re.compile(r"(data|prdata)$|^scan_out$")
DECLARATION = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:signed\s+)?(?:\[([^\]]*)\]\s*)?([A-Za-z_]\w*)")


def ports(texts, top):
    """Direction and width of every port of top, from its ANSI header or, in a netlist, its declarations."""
    for text in texts:
        text = re.sub(r"//[^\n]*", "", text)
        match = re.search(rf"^\s*module\s+{top}\b(.*?)^\s*endmodule", text, re.S | re.M)
        if not match:
            continue
        header = match.group(1).split(");", 1)[0]
        source = header if re.search(r"\b(input|output)\b", header) else match.group(1)
        found = {}
        for declared in DECLARATION.finditer(source):
            direction, bits, name = declared.groups()
            if direction == "inout":
                raise CheckError(f"{top} has an inout port {name}")
            if bits is None:
                found[name] = (direction, 1)
                continue
            numbers = re.fullmatch(r"\s*(\d+)\s*:\s*(\d+)\s*", bits)
            if not numbers or int(numbers.group(2)) != 0:
                raise CheckError(f"port {name} of {top} has the range [{bits}], which is not read")
            found[name] = (direction, int(numbers.group(1)) + 1)
        if re.search(r"\b(input|output)\b", header):
            declared_count = len(re.findall(r"\b(input|output|inout)\b", header))
        else:
            declared_count = len(set(re.findall(r"[A-Za-z_]\w*", header.split("(", 1)[-1])))
        if not found or len(found) != declared_count:
            raise CheckError(f"read {len(found)} of the {declared_count} ports of {top}")
        return found
    raise CheckError(f"no ports of {top} found")


def write_harness(folder, top, found):
    lines = ["`timescale 1ns/1ps", "module reset_xsim_tb;"]
    for name, (direction, width) in found.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        else:
            start = "1'b1" if name in RESETS else "'0"
            lines.append(f"  reg {vector}{name} = {start};")
    lines += ["  reg window = 1'b0;", "  integer checks = 0;", "  integer errors = 0;", ""]

    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in found))
    lines += ["  );", ""]

    lines.append("  // Free-running clocks, pclk out of phase with clk")
    if "clk" in found:
        lines.append(f"  always #{CLOCKS['clk'] / 2} clk = ~clk;")
    if "pclk" in found:
        lines.append(f"  initial begin #{PCLK_PHASE_NS}; forever #{CLOCKS['pclk'] / 2} pclk = ~pclk; end")
    lines.append("")

    control = [name for name, (direction, _) in found.items() if direction == "output" and not DATA_BUS.search(name)]
    if not control:
        raise CheckError(f"{top} has no control output")
    lines.append(f"  reg [{len(control) - 1}:0] reported = '0;")
    edges = " or ".join(f"negedge {clock}" for clock in CLOCKS if clock in found)
    lines.append("  // Control outputs sampled mid-cycle")
    lines.append(f"  always @({edges})")
    lines.append("    if (window) begin")
    lines.append("      checks = checks + 1;")
    for index, name in enumerate(control):
        lines.append(f"      if ($isunknown({name})) begin")
        lines.append("        errors = errors + 1;")
        lines.append(f"        if (!reported[{index}]) $display(\"UNKNOWN {name} = %b at %0.1f ns\", {name}, $realtime);")
        lines.append(f"        reported[{index}] = 1'b1;")
        lines.append("      end")
    lines += ["    end", ""]

    resets = [name for name in RESETS if name in found]
    lines.append("  initial begin")
    lines.append(f"    #{ASSERT_AT_NS};")
    lines += [f"    {name} = 1'b0;" for name in resets]
    for name in resets:
        lines.append(f"    fork #{RESETS[name]} {name} = 1'b1; join_none")
    longest = max((RESETS[name] for name in resets), default=0)
    lines.append(f"    #{longest + SETTLE_NS};")
    lines.append("    window = 1'b1;")
    lines.append(f"    #{WINDOW_CYCLES * CLOCKS['clk']};")
    lines.append("    window = 1'b0;")
    lines.append(f"    $display(\"RESET XSIM RESULT outputs {len(control)} checks %0d errors %0d\", checks, errors);")
    lines.append("    if (errors != 0)")
    lines.append("      $error(\"a control output is unknown after reset\");")
    lines.append("    $finish;")
    lines += ["  end", "endmodule", ""]

    path = Path(folder) / "reset_xsim_tb.sv"
    path.write_text("\n".join(lines))
    return path, control


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", nargs="+", help="RTL files")
    source.add_argument("--netlist", nargs="+", help="netlist files")
    parser.add_argument("--work", required=True, help="scratch folder for the harness and the log")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = [Path(path).resolve() for path in (arguments.rtl or arguments.netlist)]
    texts = [path.read_text() for path in design]
    found = ports(texts, arguments.top)
    missing = [name for name in list(CLOCKS) + list(RESETS) if name not in found]
    if "clk" not in found or "rst_n" not in found:
        raise CheckError(f"{arguments.top} has no clk or rst_n port")
    harness, control = write_harness(work, arguments.top, found)
    kind = "RTL" if arguments.rtl else "netlist"
    print(f"{arguments.top} {kind}: {len(control)} control outputs: {' '.join(control)}")
    if missing:
        print(f"{arguments.top} has no port {' or '.join(missing)}")

    models = cell_model_copy(work) if arguments.netlist else CELL_MODELS
    files = [CELL_PRIMITIVES, models] + sram_models("\n".join(texts)) + design + [harness]
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in files) + "\n")
    code, log = run_simulator("reset_xsim_tb", file_list, work / "sim.log", arguments.timeout)
    for line in log.splitlines():
        if line.startswith(("UNKNOWN", "RESET XSIM RESULT")):
            print(line)
    result = re.search(r"RESET XSIM RESULT outputs (\d+) checks (\d+) errors (\d+)", log)
    if code != 0 or not result:
        raise CheckError(f"simulation failed (exit {code}); see {work / 'sim.log'}")
    if int(result.group(3)) != 0 or int(result.group(2)) == 0:
        raise CheckError("a control output is unknown after reset")
    print(f"PASS: {arguments.top} {kind} control outputs are known from {SETTLE_NS:g} ns after the last reset release")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)

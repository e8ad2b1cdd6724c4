#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py  Flush and pattern shift through every scan chain
# ============================================================================
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

import numpy

PERIOD_NS    = 10.0
FLUSH_CYCLES = 64
TAIL_CYCLES  = 64
KIT_MODELS   = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
SCAN_FLOP    = re.compile(r"^\s*SDF\w+_ASAP7_75t_\w+\s+\S+\s*\(", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="final netlist of the level")
parser.add_argument("--top", required=True)
parser.add_argument("--block", action="append", default=[], help="MODULE=NETLIST of a hardened block inside the level")
parser.add_argument("--model", action="append", default=[], help="Verilog model of a macro")
parser.add_argument("--clocks", default="clk", help="clock ports, all shifted at 10 ns")
parser.add_argument("--max-length", type=int, default=1200)
parser.add_argument("--out", default="build/ci/scan_shift")
arguments = parser.parse_args()


def fail(message):
    print(f"scan_shift_sim: FAIL, {message}")
    sys.exit(1)


# Inputs
netlists = {arguments.top: Path(arguments.netlist)}
for entry in arguments.block:
    module, _, path = entry.partition("=")
    netlists[module] = Path(path)
missing = [str(path) for path in [*netlists.values(), *map(Path, arguments.model)] if not path.is_file()]
if missing:
    fail(f"missing inputs: {' '.join(missing)} (the level has not been built)")
if not KIT_MODELS.is_dir():
    fail(f"no cell models at {KIT_MODELS}")

out = Path(arguments.out) / arguments.top
out.mkdir(parents=True, exist_ok=True)

# Cell models for every threshold flavour
# The kit ships RVT models only, so the LVT and SLVT copies are renamed run-time copies without the shared primitives.
models = []
for source in sorted(KIT_MODELS.glob("asap7sc7p5t_*.v")) + [KIT_MODELS / "empty.v"]:
    text = source.read_text()
    models.append(source)
    for flavour in ("L", "SL"):
        copy = out / f"{source.stem}_{flavour}.v"
        renamed = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.M | re.S)
        copy.write_text(renamed.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
        models.append(copy)

# Ports of the level
text = netlists[arguments.top].read_text()
header = re.search(rf"^module\s+{arguments.top}\s*\((.*?)\);(.*?)^\s*(?:wire|\w+_ASAP7_75t_|\w+\s+\w+\s*\()", text, re.M | re.S)
if not header:
    fail(f"no module {arguments.top} in {netlists[arguments.top]}")
ports = {}
for direction, high, name in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):0\])?\s*(\w+)\s*;", header[2], re.M):
    ports[name] = (direction, int(high or 0) + 1)
clocks = [name for name in arguments.clocks.split(",") if name]
needed = [name for name in [*clocks, "scan_en", "scan_in", "scan_out"] if name not in ports]
if needed:
    fail(f"{arguments.top} has no port {' '.join(needed)}")
chains = ports["scan_in"][1]
if ports["scan_out"][1] != chains:
    fail(f"scan_in has {chains} bits and scan_out {ports['scan_out'][1]}")

# Flush, then a random pattern, per chain
cycles = FLUSH_CYCLES + arguments.max_length + TAIL_CYCLES
generator = random.Random(1)
pattern = numpy.zeros((cycles, chains), dtype=numpy.int8)
for chain in range(chains):
    pattern[:FLUSH_CYCLES, chain] = [(cycle // 2) % 2 for cycle in range(FLUSH_CYCLES)]
    pattern[FLUSH_CYCLES:, chain] = [generator.getrandbits(1) for _ in range(cycles - FLUSH_CYCLES)]
(out / "pattern.txt").write_text("".join("".join(str(bit) for bit in row[::-1]) + "\n" for row in pattern))

# Testbench: scan_en high, resets inactive, other inputs low
lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
for name, (direction, width) in ports.items():
    lines.append(f"  {'reg' if direction == 'input' else 'wire'} [{width - 1}:0] {name};")
lines.append(f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];")
lines.append("  integer cycle;")
lines.append(f"  {arguments.top} dut (" + ", ".join(f".{name}({name})" for name in ports) + ");")
lines.append("  initial begin")
lines.append(f"    $readmemb(\"{out / 'pattern.txt'}\", pattern);")
for name, (direction, width) in ports.items():
    if direction == "input":
        value = 1 if name == "scan_en" or re.search(r"rst_n$", name) else 0
        lines.append(f"    {name} = {{{width}{{1'b{value}}}}};")
lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
lines.append("      scan_in = pattern[cycle];")
lines.append(f"      #{PERIOD_NS / 2 - 1:g} $display(\"SHIFT %0d %b\", cycle, scan_out);")
lines.append("      #1 " + " ".join(f"{name} = 1'b1;" for name in clocks))
lines.append(f"      #{PERIOD_NS / 2:g} " + " ".join(f"{name} = 1'b0;" for name in clocks))
lines += ["    end", "    $display(\"SHIFT DONE\");", "    $finish;", "  end", "endmodule"]
bench = out / "scan_shift_tb.v"
bench.write_text("\n".join(lines) + "\n")

# Icarus
program = out / "scan_shift.vvp"
sources = [str(path) for path in [bench, *arguments.model, *models, *netlists.values()]]
build = subprocess.run(["iverilog", "-g2012", "-o", str(program), "-s", "scan_shift_tb", *sources], capture_output=True, text=True)
if build.returncode != 0:
    fail(f"Icarus could not build the simulation:\n{build.stderr[-3000:]}")
run = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=7200)
(out / "scan_shift.log").write_text(run.stdout + run.stderr)
if run.returncode != 0 or "SHIFT DONE" not in run.stdout:
    fail(f"the simulation did not finish, see {out / 'scan_shift.log'}")

observed = numpy.full((cycles, chains), -1, dtype=numpy.int8)
for cycle, bits in re.findall(r"^SHIFT (\d+) ([01xz]+)$", run.stdout, re.M):
    observed[int(cycle)] = [int(bit) if bit in "01" else -1 for bit in bits[::-1]]

# Length and polarity of each chain
lengths, faults = [], []
for chain in range(chains):
    found = None
    for length in range(1, arguments.max_length + 1):
        seen, sent = observed[length:, chain], pattern[:cycles - length, chain]
        if (seen < 0).any():
            continue
        for inverted in (0, 1):
            if numpy.array_equal(seen, sent ^ inverted):
                found = (length, inverted)
                break
        if found:
            break
    if found:
        lengths.append(found[0])
        print(f"chain {chain:<3} {found[0]:>6} flops  {'inverting' if found[1] else 'plain'}")
    else:
        faults.append(chain)
        print(f"chain {chain:<3} broken: scan_out[{chain}] never repeats scan_in[{chain}] within {arguments.max_length} cycles")

# Every scan flop is on a chain
flops = len(SCAN_FLOP.findall(text))
for module, path in list(netlists.items())[1:]:
    copies = len(re.findall(rf"^\s*{module}\s+\S+\s*\(", text, re.M))
    flops += copies * len(SCAN_FLOP.findall(path.read_text()))
print(f"{'chains':<10} {chains}")
print(f"{'shifted':<10} {sum(lengths)} flops")
print(f"{'netlist':<10} {flops} scan flops")
if faults:
    fail(f"{len(faults)} broken chains: {' '.join(map(str, faults))}")
if sum(lengths) != flops:
    fail(f"the chains hold {sum(lengths)} flops and the netlist {flops} scan flops")
print(f"scan_shift_sim: PASS, {chains} chains of {min(lengths)} to {max(lengths)} flops")

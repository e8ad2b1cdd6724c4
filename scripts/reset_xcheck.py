#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py  Four-state reset simulation of control outputs
# ============================================================================
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

RESET_CYCLES = 8
SETTLE_EDGES = 4
KIT          = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design JSON (top, files, clocks, reset, more_resets, macros)")
parser.add_argument("--outputs", required=True, help="comma-separated control outputs that must never be X")
parser.add_argument("--cycles", type=int, default=2000, help="main-clock cycles simulated after release")
parser.add_argument("--netlist", nargs="+", help="netlists that stand in for the design's RTL files")
parser.add_argument("--out", default="build/ci/reset_xcheck")
arguments = parser.parse_args()


def fail(message):
    print(f"reset_xcheck: FAIL, {message}")
    sys.exit(1)


# Design and sources
design_path = Path(arguments.design)
if not design_path.is_file():
    fail(f"no design file {design_path}")
design = json.loads(design_path.read_text())
top = design["top"]
if arguments.netlist:
    design["files"] = arguments.netlist
files = sorted({str(path) for pattern in design["files"] for path in Path(".").glob(pattern)})
models = [model for macro in design.get("macros") or [] for model in [macro.get("model")] if model]
missing = [name for name in design["files"] + models if not list(Path(".").glob(name))]
if missing:
    fail(f"missing sources: {' '.join(missing)}")

out = Path(arguments.out) / top
out.mkdir(parents=True, exist_ok=True)

# Kit cells that the RTL instantiates (clock gates), as the kit models them
cell_models = sorted(str(path) for path in (KIT / "verilog/stdcell").glob("asap7sc7p5t_*.v"))
cell_views = sorted(str(path) for path in (KIT / "lib/NLDM").glob("asap7sc7p5t_*_RVT_TT_nldm_*.lib*"))
if not cell_models or not cell_views:
    fail(f"no ASAP7 cell models or views under {KIT}")

# The kit models only the RVT cells, and a netlist uses the LVT and SLVT
# flavours too, whose function is the same, so copies are made under their names.
flavoured = []
for model in cell_models:
    text = Path(model).read_text()
    for flavour in ("L", "SL"):
        copy = out / f"{flavour}_{Path(model).name}"
        copy.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
        flavoured.append(str(copy))
cell_models += flavoured

# Ports of the top, elaborated by Yosys
ports_json = out / "ports.json"
script = f"read_verilog -sv {' '.join(files)}; hierarchy -top {top}; blackbox =*; write_json {ports_json}"
if models:
    script = f"read_verilog -sv -lib {' '.join(models)}; " + script
script = "".join(f"read_liberty -lib {view}; " for view in cell_views) + script
result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
if result.returncode != 0:
    fail(f"Yosys could not elaborate {top}:\n{result.stderr[-2000:]}")
modules = json.loads(ports_json.read_text())["modules"]
ports = {name: (port["direction"], len(port["bits"])) for name, port in modules[top]["ports"].items()}

checked = [name.strip() for name in arguments.outputs.split(",") if name.strip()]
unknown = [name for name in checked if ports.get(name, ("", 0))[0] != "output"]
if unknown:
    fail(f"not outputs of {top}: {' '.join(unknown)}")

clocks = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
resets = [design["reset"]] + list(design.get("more_resets") or [])
main_period = next(iter(clocks.values()))
slow_period = max(clocks.values())

# Testbench
lines = ["`timescale 1ns/1ps", "module reset_xcheck_tb;"]
for name, (direction, width) in ports.items():
    kind = "reg" if direction == "input" else "wire"
    lines.append(f"  {kind} [{width - 1}:0] {name};")
for name, period in clocks.items():
    lines.append(f"  initial {name} = 0;")
    lines.append(f"  always #{period / 2:g} {name} = ~{name};")
lines.append(f"  {top} dut (" + ", ".join(f".{name}({name})" for name in ports) + ");")

# Inputs idle: readys high, every other input low
idle = []
for name, (direction, width) in ports.items():
    if direction == "input" and name not in clocks:
        value = "1" if "ready" in name else "0"
        idle.append(f"    {name} = {{{width}{{1'b{value}}}}};")
asserted = [f"    {reset['port']} = 1'b{0 if reset['active'] == 'low' else 1};" for reset in resets]
released = [f"    {reset['port']} = 1'b{1 if reset['active'] == 'low' else 0};" for reset in resets]

first_clock = next(iter(clocks))
checks = "\n".join(f"      if (^{name} === 1'bx) begin $display(\"XCHECK %0d {name} %b\", $time, {name}); errors = errors + 1; end"
                   for name in checked)
lines += ["  integer errors = 0;", "  integer cycle;", "  reg watching = 0;",
          f"  always @(negedge {first_clock}) if (watching) begin", checks, "  end",
          "  initial begin", *idle, *asserted,
          f"    #{slow_period * SETTLE_EDGES:g} watching = 1;",
          f"    #{slow_period * RESET_CYCLES:g};", *released,
          f"    for (cycle = 0; cycle < {arguments.cycles}; cycle = cycle + 1) @(posedge {first_clock});",
          "    $display(\"XCHECK DONE %0d\", errors);", "    $finish;", "  end", "endmodule"]
bench = out / "reset_xcheck_tb.v"
bench.write_text("\n".join(lines) + "\n")

# Icarus, four-state
program = out / "reset_xcheck.vvp"
compile_run = subprocess.run(["iverilog", "-g2012", "-o", str(program), "-s", "reset_xcheck_tb", str(bench), *models, *cell_models, *files],
                             capture_output=True, text=True)
if compile_run.returncode != 0:
    fail(f"Icarus could not build the simulation:\n{compile_run.stderr[-2000:]}")
simulation = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=1800)
(out / "reset_xcheck.log").write_text(simulation.stdout + simulation.stderr)
done = re.search(r"XCHECK DONE (\d+)", simulation.stdout)
if simulation.returncode != 0 or not done:
    fail(f"the simulation did not finish, see {out / 'reset_xcheck.log'}")

unknowns = re.findall(r"XCHECK (\d+) (\w+) ", simulation.stdout)
print(f"{'top':<10} {top}")
print(f"{'outputs':<10} {' '.join(checked)}")
print(f"{'window':<10} from {slow_period * SETTLE_EDGES:g} ns in reset to {arguments.cycles} cycles of {first_clock} after release")
if unknowns:
    names = sorted({name for _, name in unknowns})
    fail(f"{len(unknowns)} samples with X on {' '.join(names)}, first at {unknowns[0][0]} ns")
print("reset_xcheck: PASS, no control output was X")

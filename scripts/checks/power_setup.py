import argparse
import json
import pathlib
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design.json")
parser.add_argument("--signoff", required=True, help="sign-off configuration that names the macro models")
parser.add_argument("--block", required=True, help="module whose netlist stands in for its RTL")
parser.add_argument("--netlist", required=True)
parser.add_argument("--cells", required=True, help="cell models")
parser.add_argument("--runs", nargs="+", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()
output = pathlib.Path(arguments.output)


def give_up(reason):
    print(f"CHECK {arguments.block}.power: FAIL not measured: {reason}")
    sys.exit(1)


try:
    design = json.loads(pathlib.Path(arguments.design).read_text())
    signoff = tomllib.loads(pathlib.Path(arguments.signoff).read_text())
    netlist = pathlib.Path(arguments.netlist).read_text()
except (OSError, ValueError) as error:
    give_up(error)
bench = design["bench"]

# SOURCES
# The netlist replaces the RTL file that declares the block, and the SRAM
# models are the ones that sign-off simulates with.
declared = set(re.findall(r"^\s*module\s+(\w+)", netlist, re.M))
if arguments.block not in declared:
    give_up(f"{arguments.netlist} declares no module {arguments.block}")
files = []
replaced = []
for name in design["files"]:
    modules = set(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(name).read_text(), re.M))
    if modules & declared:
        replaced.append(name)
    else:
        files.append(name)
if not replaced:
    give_up(f"no RTL file declares {arguments.block}")
models = [model for macro in signoff.get("macro", []) for model in macro.get("model", [])]
bench_files = bench["files"] + [model for model in models if model not in bench["files"]]

# INSTANCES
# Every instance of the block in the top module is dumped.
top_file = next(name for name in design["files"] if re.search(rf"^\s*module\s+{design['top']}\b",
                                                                 pathlib.Path(name).read_text(), re.M))
instances = re.findall(rf"^\s*{arguments.block}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", pathlib.Path(top_file).read_text(),
                       re.M | re.S)
if not instances:
    give_up(f"{top_file} holds no instance of {arguments.block}")
scopes = [f"bench.dut.{instance}" for instance in instances]

# RUNS
# Each run takes its plusargs from the testbench's list, found by its name.
plusargs = {}
for run in arguments.runs:
    entries = [entry for entry in bench["plusargs"] if f"+test={run}" in entry.split()]
    if len(entries) != 1:
        give_up(f"{len(entries)} entries of design.json run +test={run}")
    plusargs[run] = entries[0]

output.mkdir(parents=True, exist_ok=True)
(output / "setup.svh").write_text(
    "`timescale 1ns / 1ps\n"
    f"`define POWER_BENCH {bench['top']}\n"
    f"`define POWER_SCOPES {', '.join(scopes)}\n")
include = [f"+incdir+{folder}" for folder in bench.get("inc", [])]
(output / "files.f").write_text("\n".join(
    include + [str(output / "setup.svh"), "scripts/checks/power_dump.sv"] + files + [arguments.netlist, arguments.cells]
    + bench_files) + "\n")
(output / "scopes").write_text(" ".join(f"power_bench.{scope}" for scope in scopes) + "\n")
for run, entry in plusargs.items():
    (output / f"{run}.plusargs").write_text(entry + "\n")
print(f"{arguments.netlist} replaces {' '.join(replaced)}; {len(scopes)} instances dumped: {' '.join(instances)}")

import argparse
import json
import pathlib
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True, help="sign-off configuration that the result lines name")
parser.add_argument("--design", required=True, help="design.json")
parser.add_argument("--signoff", required=True, help="sign-off configuration that names the macro models")
parser.add_argument("--block", required=True, help="hardened block whose instances are counted apart")
parser.add_argument("--netlists", nargs="+", required=True, help="netlists that stand in for the RTL of their modules")
parser.add_argument("--cells", required=True, help="cell models")
parser.add_argument("--runs", nargs="+", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()
output = pathlib.Path(arguments.output)


def give_up(reason):
    print(f"CHECK {arguments.config}.power: FAIL not measured: {reason}")
    sys.exit(1)


design = {}
try:
    design = json.loads(pathlib.Path(arguments.design).read_text())
    signoff = tomllib.loads(pathlib.Path(arguments.signoff).read_text())
    netlists = {name: pathlib.Path(name).read_text() for name in arguments.netlists}
except (OSError, ValueError) as error:
    give_up(error)
bench = design["bench"]

# SOURCES
# The netlists replace the RTL files that declare their modules, and the SRAM
# models are the ones that sign-off simulates with. RTL modules that no
# netlist instantiates any more stay in the list unused.
modules_of = {name: set(re.findall(r"^\s*module\s+(\w+)", text, re.M)) for name, text in netlists.items()}
declared = set().union(*modules_of.values())
for needed in (design["top"], arguments.block):
    if needed not in declared:
        give_up(f"no netlist declares {needed}")
files = []
replaced = []
for name in design["files"]:
    modules = set(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(name).read_text(), re.M))
    if modules & declared:
        replaced.append(name)
    else:
        files.append(name)
if not replaced:
    give_up("no RTL file declares a module of the netlists")
models = [model for macro in signoff.get("macro", []) for model in macro.get("model", [])]
bench_files = bench["files"] + [model for model in models if model not in bench["files"]]

# INSTANCES
# The whole design is dumped. The top's activity is read below the bench's
# dut, where every block instance keeps only its pins, and the block's
# activity is summed over its instances.
top_netlist = next(name for name, modules in modules_of.items() if design["top"] in modules)
instances = re.findall(rf"^\s*{arguments.block}\s+(\w+)\s*\(", netlists[top_netlist], re.M)
if not instances:
    give_up(f"{top_netlist} holds no instance of {arguments.block}")
scopes = [f"power_bench.bench.dut.{instance}" for instance in instances]
block_netlist = next(name for name, modules in modules_of.items() if arguments.block in modules)
header = re.search(rf"^\s*module\s+{arguments.block}\s*\((.*?)\)\s*;", netlists[block_netlist], re.M | re.S)
ports = re.findall(r"\\?([\w$\[\].]+)", header.group(1)) if header else []
if not ports:
    give_up(f"no port list of {arguments.block} in {block_netlist}")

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
    "`define POWER_SCOPES bench.dut\n")
include = [f"+incdir+{folder}" for folder in bench.get("inc", [])]

# The wrapper comes after the packages that it imports.
(output / "files.f").write_text("\n".join(
    include + [str(output / "setup.svh")] + files + arguments.netlists + [arguments.cells] + bench_files
    + ["scripts/checks/power_dump.sv"]) + "\n")
(output / "block.scopes").write_text(" ".join(scopes) + "\n")
(output / "block.instances").write_text(" ".join(instances) + "\n")
(output / "macro.models").write_text(" ".join(models) + "\n")
(output / "block.ports").write_text("\n".join(ports) + "\n")
(output / "top.scopes").write_text(f"--ports {output / 'block.ports'} "
                                   + " ".join(f"--prune {scope}" for scope in scopes) + " power_bench.bench.dut\n")
for run, entry in plusargs.items():
    (output / f"{run}.plusargs").write_text(entry + "\n")
print(f"{' '.join(arguments.netlists)} replace {' '.join(replaced)}; {arguments.block} instances: {' '.join(instances)}")

import argparse
import pathlib
import re

from design_files import is_physical, lef_masters

FLAVOURS = ("_R", "_L", "_SL")

parser = argparse.ArgumentParser()
parser.add_argument("--kit-models", nargs="+", required=True)
parser.add_argument("--sequential", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# COMBINATIONAL CELLS
# The platform's models are RVT only, and several of its files define the
# same primitive tables. Each model is written once for every threshold
# flavour, without the tables, and the project's own sequential models take
# the place of the platform's.
modules = {}
for path in arguments.kit_models:
    text = pathlib.Path(path).read_text()
    text = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.S | re.M)
    for match in re.finditer(r"^module\s+(\w+)_R\b.*?^endmodule\b", text, flags=re.S | re.M):
        modules[match.group(1)] = match.group(0)
sequential = pathlib.Path(arguments.sequential).read_text()
for name in re.findall(r"^`TWE_\w+\((\w+)_R\b", sequential, flags=re.M):
    modules.pop(name, None)

lines = ["`timescale 1ns / 1ps"]
for flavour in FLAVOURS:
    for stem, text in sorted(modules.items()):
        lines.append(re.sub(r"^module\s+\w+_R\b", f"module {stem}{flavour}", text, count=1))
    lines.append(sequential.replace("_ASAP7_75t_R,", f"_ASAP7_75t{flavour},").replace("_ASAP7_75t_R)", f"_ASAP7_75t{flavour})"))

# TAPS AND FILL
for name, master in sorted(lef_masters(arguments.lef).items()):
    if is_physical(master):
        lines.append(f"module {name};\nendmodule")

pathlib.Path(arguments.output).write_text("\n\n".join(lines) + "\n")
print(f"{arguments.output}: {len(modules)} combinational cells and the sequential models in {len(FLAVOURS)} flavours")

import os
import re
import shutil
import sys

# Three copies of a hand-off folder, each with one fault: "pin" loses the LEF
# pin xin_valid, in "cell" the launch clock gate of the tile's E1 stage is the
# single-drive gate, which delays every E1 register at the head of the tile's
# slowest paths, in "held" the shift SDC holds scan_en at the port, which
# holds every clock gate's SE at 1, and in "sourcing" the functional SDC is
# the project's own, which sources the sign-off command's SDC procedures, as
# release 1.0 handed it off. Unchanged files are hard links to the original.

source, target, level, project_sdc = sys.argv[1:5]
PIN = "xin_valid"
GATE = "u_e1_gate.u_icg"
WEAK = "ICGx1_ASAP7_75t_R"


def copy(name, changed):
    folder = os.path.join(target, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for entry in os.listdir(source):
        if entry != changed:
            os.link(os.path.join(source, entry), os.path.join(folder, entry))
    return os.path.join(folder, changed)


lef = f"{level}.lef"
text = open(os.path.join(source, lef)).read()
text, removed = re.subn(r"^  PIN " + PIN + r"\n.*?^  END " + PIN + r"\n", "", text, flags=re.S | re.M)
if removed != 1:
    sys.exit(f"{source}/{lef}: {removed} pins named {PIN}")
open(copy("pin", lef), "w").write(text)
print(f"{target}/pin/{lef}: {PIN} removed")

text = open(os.path.join(source, "final.v")).read()
pattern = re.compile(r"^(\s*)(\w+)(\s+\\" + re.escape(GATE) + r"\s)", re.M)
found = pattern.findall(text)
if len(found) != 1 or found[0][1] == WEAK:
    sys.exit(f"{source}/final.v: {GATE} is {[master for _, master, _ in found]}, so {WEAK} would change nothing")
text = pattern.sub(lambda match: match.group(1) + WEAK + match.group(3), text)
open(copy("cell", "final.v"), "w").write(text)
print(f"{target}/cell/final.v: {GATE} is {WEAK}, was {found[0][1]}")

sdc = f"{level}_shift.sdc"
text = open(os.path.join(source, sdc)).read()
# The shift SDC holds each scan flop's select at 1, so the copy drops those
# lines and holds the port instead.
text, replaced = re.subn(r"^set_case_analysis 1 .*\n", "", text, flags=re.M)
if replaced == 0:
    sys.exit(f"{source}/{sdc}: no line of set_case_analysis 1")
text += "set_case_analysis 1 [get_ports scan_en]\n"
open(copy("held", sdc), "w").write(text)
print(f"{target}/held/{sdc}: scan_en held at the port in place of {replaced} held selects")

sdc = f"{level}_func.sdc"
text = open(project_sdc).read()
if not re.search(r"^source ", text, re.M):
    sys.exit(f"{project_sdc} sources nothing, so it would not show the fault")
open(copy("sourcing", sdc), "w").write(text)
print(f"{target}/sourcing/{sdc}: {project_sdc}")

import argparse

from design_files import give_up, judge

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--reference", required=True, help="abstract of the released grade")
parser.add_argument("--lef", required=True, help="abstract of the new grade")
arguments = parser.parse_args()


# MACRO OUTLINE AND PINS
# Everything from the MACRO line up to the obstructions is compared line by
# line: class, size, and each pin with its direction, use, layers and
# rectangles, in file order. The obstructions follow each grade's own wiring
# and are left out, as is the writer's comment line.
def pin_part(path):
    lines = []
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                inside = True
            if words[0] == "OBS":
                break
            if inside:
                lines.append(" ".join(words))
    if not inside:
        raise ValueError(f"no MACRO in {path}")
    return lines


try:
    reference = pin_part(arguments.reference)
    candidate = pin_part(arguments.lef)
except (OSError, ValueError) as error:
    give_up(arguments.name, error)

pins = sum(1 for line in reference if line.startswith("PIN "))
if pins == 0:
    give_up(arguments.name, f"no pins in {arguments.reference}")
differences = 0
first = None
for number in range(max(len(reference), len(candidate))):
    old = reference[number] if number < len(reference) else "(end)"
    new = candidate[number] if number < len(candidate) else "(end)"
    if old != new:
        differences += 1
        first = first or (number, old, new)
print(f"{arguments.lef} against {arguments.reference}: {len(candidate)} and {len(reference)} lines, {pins} pins")
if first:
    print(f"first difference at line {first[0] + 1} of the pin part: '{first[1]}' against '{first[2]}'")
raise SystemExit(judge(arguments.name, differences == 0, f"{differences} lines differ in {pins} pins", "==0"))

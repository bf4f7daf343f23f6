import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["slvt", "instances", "top_logic", "utilization", "channels"])
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()
lines = open(arguments.source).read().split("\n")
component = re.compile(r"^(\s*- \S+ )(\S+)(.*)$")


def components():
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    return start, end


# SLVT
# Every third logic cell of RVT or LVT becomes its SLVT twin.
def slvt():
    start, end = components()
    logic = 0
    for index in range(start + 1, end):
        match = component.match(lines[index])
        if not match or not re.search(r"_ASAP7_75t_[RL]$", match.group(2)) or match.group(2).startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        logic += 1
        if logic % 3 == 0:
            lines[index] = match.group(1) + re.sub(r"_[RL]$", "_SL", match.group(2)) + match.group(3)


# INSTANCE COUNT
# Every second component is left out, and the count follows.
def instances():
    start, end = components()
    kept = [line for offset, line in enumerate(lines[start + 1:end]) if offset % 2 == 0]
    lines[start:end] = [f"COMPONENTS {len(kept)} ;"] + kept


# TOP LOGIC
# Repair and hold buffers lose the prefixes that layout gives them, as if
# synthesis had made them, so the top's logic count doubles.
def top_logic():
    start, end = components()
    for index in range(start + 1, end):
        lines[index] = re.sub(r"^(\s*- )(load_slew|rebuffer|max_length|hold)(\d)", r"\1_\3", lines[index])


# UTILIZATION
# The die and the rows are doubled in height, so the same cells fill half
# the core.
def utilization():
    die = next(index for index, line in enumerate(lines) if line.startswith("DIEAREA"))
    x0, y0, x1, y1 = map(int, re.findall(r"-?\d+", lines[die]))
    lines[die] = f"DIEAREA ( {x0} {y0} ) ( {x1} {2 * y1 - y0} ) ;"
    rows = [index for index, line in enumerate(lines) if line.startswith("ROW ")]
    added = []
    for index in rows:
        words = lines[index].split()
        words[1] += "_upper"
        words[4] = str(int(words[4]) + y1 - y0)
        added.append(" ".join(words))
    lines[rows[-1] + 1:rows[-1] + 1] = added


# CHANNELS
# Tile 1 moves 4 um north, which widens its channel to tile 0 beyond 12 um.
def channels():
    unit = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
    start, end = components()
    for index in range(start + 1, end):
        match = re.match(r"^(\s*- u_tile_1 \S+ .*\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \).*)$", lines[index])
        if match:
            lines[index] = f"{match.group(1)}{match.group(2)} {int(match.group(3)) + 4 * unit}{match.group(4)}"
            return
    sys.exit(f"{arguments.source}: no placed u_tile_1")


{"slvt": slvt, "instances": instances, "top_logic": top_logic, "utilization": utilization, "channels": channels}[arguments.fault]()
open(arguments.target, "w").write("\n".join(lines))
print(f"{arguments.target}: {arguments.fault} fault planted in a copy of {arguments.source}")

import pathlib
import re
import sys

source, target = map(pathlib.Path, sys.argv[1:3])
pin = re.compile(r"(\s*\(\S+ )\(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC 0\)(.*)")

# Every signal that holds still through the window is made x for all of it,
# as in a run whose registers never leave x. Its toggles stay at zero.
duration = None
changed = 0
target.parent.mkdir(parents=True, exist_ok=True)
with source.open() as saif, target.open("w") as out:
    for line in saif:
        if line.startswith("(DURATION "):
            duration = int(line.split()[1].rstrip(")"))
        match = pin.match(line)
        if match and duration:
            line = f"{match.group(1)}(T0 0) (T1 0) (TX {duration}) (TC 0){match.group(5)}\n"
            changed += 1
        out.write(line)
if not changed:
    sys.exit(f"{source}: no signal holds still")
print(f"{target}: {changed} still signals at x")

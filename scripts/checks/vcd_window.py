import os
import sys

# The dump ends with $dumpoff, which sets every variable to x. The file is cut
# just before it, so that the window ends at the timestamp that precedes it
# and no x counts as a transition.

path = sys.argv[1]
size = os.path.getsize(path)
marker = b"\n$dumpoff"
cut = -1
with open(path, "rb") as dump:
    span = 64 << 20
    while cut < 0:
        start = max(0, size - span)
        dump.seek(start)
        found = dump.read().rfind(marker)
        if found >= 0:
            cut = start + found + 1
        elif start == 0:
            sys.exit(f"{path}: no $dumpoff, the window did not close")
        span *= 4
    dump.seek(max(0, cut - 4096))
    before = dump.read(cut - max(0, cut - 4096)).decode(errors="replace").split("\n")
if len(before) < 2 or not before[-2].startswith("#"):
    sys.exit(f"{path}: no timestamp before $dumpoff")
os.truncate(path, cut)
print(f"{path}: cut at {cut} bytes, last time {before[-2][1:]}")

# Run as: python3 flow/twe_cluster/bump_sources.py build/twe_cluster/bumps.csv build/twe_cluster/final.def OUT.toml
#
# Feed points for the drop analysis: each bump is a pad of PAD um, and its
# current enters every M9 strap of its own net under the pad, at points a
# STEP apart along the strap.
import csv
import re
import sys

PAD = 16.0
STEP = 4.0

bumps_file, def_file, out_file = sys.argv[1:4]

# M9 STRAPS FROM THE DEF
units = 1000.0
straps = []
net = None
in_special = False
with open(def_file) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("SPECIALNETS"):
            in_special = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not in_special:
            continue
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        strap = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
        if strap and net in ("VDD", "VSS"):
            width, x0, y0, x1, y1 = strap.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 == x1:
                straps.append((net, int(x0) / units, min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units))

if not straps:
    sys.exit("no M9 straps in %s" % def_file)

# POINTS UNDER EACH PAD
points = {"VDD": [], "VSS": []}
with open(bumps_file) as stream:
    for bump in csv.DictReader(stream):
        x = float(bump["x_um"])
        y = float(bump["y_um"])
        found = 0
        for net, strap_x, strap_y0, strap_y1 in straps:
            if net != bump["net"] or abs(strap_x - x) > PAD / 2:
                continue
            along = y - PAD / 2 + STEP / 2
            while along < y + PAD / 2:
                if strap_y0 <= along <= strap_y1:
                    points[net].append((strap_x, along))
                    found += 1
                along += STEP
        if not found:
            sys.exit("no %s strap under the bump at %.3f, %.3f" % (bump["net"], x, y))

with open(out_file, "w") as stream:
    stream.write("# Written by flow/twe_cluster/bump_sources.py from the bump sites and the\n")
    stream.write("# M9 straps of the routed layout. Each bump is a %g um pad, fed at every\n" % PAD)
    stream.write("# strap of its own net under it, every %g um along the strap.\n" % STEP)
    stream.write("[power]\n")
    for net in ("VDD", "VSS"):
        stream.write("sources.%s = [\n" % net)
        for x, y in points[net]:
            stream.write('    ["M9", %.3f, %.3f],\n' % (x, y))
        stream.write("]\n")
print("%s: %d VDD and %d VSS feed points" % (out_file, len(points["VDD"]), len(points["VSS"])))

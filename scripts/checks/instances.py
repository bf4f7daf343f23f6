import argparse
import re

from design_files import def_components, give_up, is_fill, is_macro, is_physical, judge, lef_masters

# The plan's counts are estimates that sized the outlines, and a count more than a quarter away means they must be planned again.
# The top's figure counts its logic alone; its physical cells follow from the floorplan and are stated beside it.
PLANNED = {"tile": 24000, "top_logic": 15000, "cluster": 207000}
TOLERANCE = 0.25

# LAYOUT CELL CLASSES
# Cells that layout adds carry the name prefix of the step that made them.
# Every other cell is logic: synthesis cells, the tie cells split from them
# and the gates that timing repair rebuilt in their place (remap).
LAYOUT_CLASSES = [
    ("clock tree", re.compile(r"(clkbuf|clkload|clk_)")),
    ("hold buffers", re.compile(r"hold\d")),
    ("repair buffers", re.compile(r"(load_slew|rebuffer|max_length|max_cap|split|wire\d|fanout\d)")),
    ("port buffers", re.compile(r"(input|output)\d")),
]

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True, help="sign-off configuration that the result lines name")
parser.add_argument("--tile-def", required=True)
parser.add_argument("--cluster-def", help="the cluster's layout, for the top and cluster counts")
parser.add_argument("--lef", nargs="+", required=True)
arguments = parser.parse_args()


def placed_cells(path, masters, name):
    try:
        components = def_components(path)
    except (OSError, ValueError) as error:
        give_up(name, error)
    unknown = sorted({master for _, master, _ in components if master not in masters})
    if unknown:
        give_up(name, f"masters without LEF: {' '.join(unknown[:5])}")
    unplaced = [inst for inst, _, status in components if status == "UNPLACED"]
    if unplaced:
        give_up(name, f"{len(unplaced)} instances unplaced in {path}, such as {unplaced[0]}")
    classes = {"logic": 0, "taps and end caps": 0}
    classes.update((label, 0) for label, _ in LAYOUT_CLASSES)
    macros = []
    for inst, master, _ in components:
        if is_macro(masters[master]):
            macros.append((inst, master))
        elif is_fill(masters[master]):
            continue
        elif is_physical(masters[master]):
            classes["taps and end caps"] += 1
        else:
            label = next((label for label, pattern in LAYOUT_CLASSES if pattern.match(inst.lstrip("\\"))), "logic")
            classes[label] += 1
    cells = sum(classes.values())
    parts = ", ".join(f"{count} {label}" for label, count in classes.items())
    print(f"{path}: {cells} placed cells without fill ({parts}) and {len(macros)} macros")
    return cells, classes, macros


def report(name, count, planned):
    ratio = count / planned
    passed = abs(ratio - 1) <= TOLERANCE
    return judge(name, passed, f"{count}/{planned}={ratio:.3f}", f"{1 - TOLERANCE:.2f}..{1 + TOLERANCE:.2f}")


try:
    masters = lef_masters(arguments.lef)
except OSError as error:
    give_up(f"{arguments.config}.instances", error)
tile, _, _ = placed_cells(arguments.tile_def, masters, f"{arguments.config}.instances")
failures = 0
if not arguments.cluster_def:
    failures += report(f"{arguments.config}.instances", tile, PLANNED["tile"])
else:
    top, classes, macros = placed_cells(arguments.cluster_def, masters, f"{arguments.config}.instances")
    tiles = [inst for inst, master in macros if master == "twe_tile"]
    srams = len(macros) - len(tiles)
    cluster = top + srams + len(tiles) * tile
    physical = top - classes["logic"]
    print(f"top: {classes['logic']} logic cells and {physical} physical cells, {top} in all")
    print(f"cluster: {top} top cells, {srams} SRAMs and {len(tiles)} tiles of {tile} instances")
    failures += report(f"{arguments.config}.top_logic_instances", classes["logic"], PLANNED["top_logic"])
    failures += report(f"{arguments.config}.instances", cluster, PLANNED["cluster"])
raise SystemExit(1 if failures else 0)

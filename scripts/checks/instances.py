import argparse

from design_files import def_components, give_up, is_fill, is_macro, is_physical, judge, lef_masters

# The plan's counts are estimates that sized the outlines, and a count more than a quarter away means they must be planned again.
PLANNED = {"tile": 24000, "top": 15000, "cluster": 207000}
TOLERANCE = 0.25

parser = argparse.ArgumentParser()
parser.add_argument("--tile-def", required=True)
parser.add_argument("--cluster-def", help="the cluster's layout, for the top and cluster counts")
parser.add_argument("--lef", nargs="+", required=True)
arguments = parser.parse_args()


def placed_count(path, masters, name):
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
    cells = 0
    physical = 0
    macros = []
    for inst, master, _ in components:
        if is_macro(masters[master]):
            macros.append((inst, master))
        elif not is_fill(masters[master]):
            cells += 1
            physical += is_physical(masters[master])
    print(f"{path}: {cells} placed cells without fill, of which {physical} taps and end caps, and {len(macros)} macros")
    return cells, macros


def report(name, count, planned):
    ratio = count / planned
    passed = abs(ratio - 1) <= TOLERANCE
    return judge(name, passed, f"{count}/{planned}={ratio:.3f}", f"{1 - TOLERANCE:.2f}..{1 + TOLERANCE:.2f}")


try:
    masters = lef_masters(arguments.lef)
except OSError as error:
    give_up("twe_tile.instances" if not arguments.cluster_def else "twe_cluster.instances", error)
tile, _ = placed_count(arguments.tile_def, masters, "twe_tile.instances")
failures = 0
if not arguments.cluster_def:
    failures += report("twe_tile.instances", tile, PLANNED["tile"])
else:
    top, macros = placed_count(arguments.cluster_def, masters, "twe_cluster.instances")
    tiles = [inst for inst, master in macros if master == "twe_tile"]
    srams = len(macros) - len(tiles)
    cluster = top + srams + len(tiles) * tile
    print(f"cluster: {top} cells, {srams} SRAMs and {len(tiles)} tiles of {tile} instances")
    failures += report("twe_cluster.top_instances", top, PLANNED["top"])
    failures += report("twe_cluster.instances", cluster, PLANNED["cluster"])
raise SystemExit(1 if failures else 0)

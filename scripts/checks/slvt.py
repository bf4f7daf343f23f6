import argparse

from design_files import def_components, give_up, is_macro, is_physical, judge, lef_masters, netlist_cells

LIMIT = 0.28

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True, help="sign-off configuration that the result lines name")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--design", required=True, help="placed or final DEF, or a netlist before placement")
arguments = parser.parse_args()
name = f"{arguments.config}.slvt_share"

# CELLS OF THE LEVEL
# Macros and hardened levels are not the level's cells, and taps and fill
# would only dilute the share.
try:
    masters = lef_masters(arguments.lef)
except OSError as error:
    give_up(name, error)
try:
    if arguments.design.endswith(".def"):
        used = [master for _, master, _ in def_components(arguments.design)]
    else:
        used = netlist_cells(arguments.design, masters)
except (OSError, ValueError) as error:
    give_up(name, error)

unknown = sorted({master for master in used if master not in masters})
if unknown:
    give_up(name, f"masters without LEF: {' '.join(unknown[:5])}")
cells = [master for master in used if not is_macro(masters[master]) and not is_physical(masters[master])]
if not cells:
    give_up(name, f"no standard cells in {arguments.design}")

slvt = sum(1 for master in cells if master.endswith("_SL"))
lvt = sum(1 for master in cells if master.endswith("_L"))
rvt = sum(1 for master in cells if master.endswith("_R"))
share = slvt / len(cells)
print(f"{arguments.design}: {slvt} SLVT of {len(cells)} standard cells")
print(f"shares: RVT {rvt / len(cells):.4f}, LVT {lvt / len(cells):.4f}, SLVT {share:.4f}")
raise SystemExit(judge(name, share <= LIMIT, f"{share:.4f}", f"<={LIMIT}"))

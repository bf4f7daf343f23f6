import argparse
import csv
import json
import pathlib
import re
import sys

import matplotlib

matplotlib.use("Agg")

import matplotlib.pyplot as plt
import numpy as np
from matplotlib import patches

NETS = ("VDD", "VSS")
PHYSICAL_PREFIXES = ("FILLER", "PHY_EDGE", "TAP")
DEFAULT_SUPPLY = 0.7
MAX_PNG_BYTES = 300_000
SCRIPT = "scripts/ir_maps.py"

parser = argparse.ArgumentParser()
parser.add_argument("run", help="sign-off run folder of one level, such as build/signoff/twe_cluster")
parser.add_argument("--name", required=True, help="name of the run, shown in the captions and the file names")
parser.add_argument("--out", default="doc/images")
parser.add_argument("--def", dest="def_file", help="final DEF of the level (default: the run's layout/final.def)")
parser.add_argument("--lef", nargs="*", default=[], help="LEF files that give the macros' sizes")
parser.add_argument("--tile", nargs="*", default=[], help="masters of the hardened tiles")
parser.add_argument("--sram", nargs="*", default=[], help="masters of the SRAMs")
parser.add_argument("--bumps", help="bump table (net,x_um,y_um)")
parser.add_argument("--bin", type=float, default=1.0, help="bin size in um, rounded to fit the outline")
parser.add_argument("--max-mv", type=float, help="top of the colour scale (default: the worst drop)")
arguments = parser.parse_args()

run = pathlib.Path(arguments.run)
out = pathlib.Path(arguments.out)
def_file = pathlib.Path(arguments.def_file) if arguments.def_file else run / "layout" / "final.def"


# DEF OUTLINE AND MACROS
def read_def(path, masters):
    units = 1000.0
    outline = None
    placed = []
    component = re.compile(r"^\s*- (\S+) (\S+)\s.*\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                outline = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and masters:
                match = component.match(line)
                if match and match.group(2) in masters:
                    name, master, x, y, orient = match.groups()
                    placed.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    if outline is None:
        sys.exit(f"no DIEAREA in {path}")
    return units, outline, placed


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


# Every orientation is applied to the master's corners, and the placement
# point is the lower left corner of the result, as DEF defines it. The
# master's origin corner is kept to mark the orientation.
ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def placed_box(x, y, width, height, orient):
    turn = ORIENTS[orient]
    corners = [turn(cx, cy) for cx, cy in ((0, 0), (width, 0), (0, height), (width, height))]
    left = min(cx for cx, _ in corners)
    bottom = min(cy for _, cy in corners)
    right = max(cx for cx, _ in corners)
    top = max(cy for _, cy in corners)
    origin = turn(0, 0)
    return (x, y, right - left, top - bottom), (x + origin[0] - left, y + origin[1] - bottom)


# RUN FIGURES
def read_supply(run):
    log = run / "ir" / "VDD.log"
    if log.exists():
        match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", log.read_text())
        if match and float(match.group(1)) > 0:
            return float(match.group(1)), f"from {log}"
    return DEFAULT_SUPPLY, "assumed, since the run gives no VDD supply"


def read_pins(path, supply, net):
    names, xs, ys, drops = [], [], [], []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows)
        if len(header) < 6 or header[5] != "Voltage":
            sys.exit(f"{path}: unexpected header {header}")
        for row in rows:
            names.append(row[0].replace("\\", ""))
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            drops.append(float(row[5]))
    if not names:
        sys.exit(f"{path}: no pins")
    volts = np.array(drops)
    drop = (supply - volts) if net == "VDD" else volts
    return names, np.array(xs), np.array(ys), drop * 1000.0


def read_bumps(path):
    bumps = {net: [] for net in NETS}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            bumps.setdefault(row["net"], []).append((float(row["x_um"]), float(row["y_um"])))
    return bumps


# SUMMARY
# Fillers and taps next to a busy cell often share its voltage to the last
# digit. A tie goes to a cell that draws current, so the name points at the
# cause.
def worst_pin(names, drop):
    tied = np.flatnonzero(drop == drop.max())
    working = [position for position in tied if not names[position].startswith(PHYSICAL_PREFIXES)]
    return int(working[0] if working else tied[0])


def percent(millivolts, supply):
    return millivolts / (supply * 1000.0) * 100.0


def group_worst(label, members, names, drop, supply):
    index = [position for position, name in enumerate(names) if name in members]
    if not index:
        return f"  {label}: no pins in the voltage file"
    worst = max(index, key=lambda position: drop[position])
    return (f"  {label}: worst {drop[worst]:.3f} mV ({percent(drop[worst], supply):.3f}%) "
            f"at {names[worst]}, the worst of {len(members)}")


# PICTURE
def draw(net, top, names, xs, ys, drop, supply, supply_note, outline, boxes, bumps, macros, png):
    left, bottom, right, upper = outline
    width = right - left
    height = upper - bottom
    columns = max(1, round(width / arguments.bin))
    rows = max(1, round(height / arguments.bin))
    step_x = width / columns
    step_y = height / rows

    in_grid = np.array([name not in macros for name in names])
    column = np.clip(((xs[in_grid] - left) / step_x).astype(int), 0, columns - 1)
    row = np.clip(((ys[in_grid] - bottom) / step_y).astype(int), 0, rows - 1)
    grid = np.full(rows * columns, -np.inf)
    np.maximum.at(grid, row * columns + column, drop[in_grid])
    grid = np.ma.masked_invalid(np.where(np.isinf(grid), np.nan, grid).reshape(rows, columns))

    worst = worst_pin(names, drop)
    top_mv = arguments.max_mv or max(drop[worst], 1e-6)
    colours = plt.get_cmap("viridis").with_extremes(bad="#d9d9d9", over="#ff00ff")

    map_width = 4.4
    map_height = map_width * height / width
    margin_left, margin_top = 0.75, 0.6
    margin_bottom = 1.15 if bumps else 0.95
    figure_width = 7.0
    figure_height = margin_bottom + map_height + margin_top
    figure = plt.figure(figsize=(figure_width, figure_height), dpi=110)
    axes = figure.add_axes((margin_left / figure_width, margin_bottom / figure_height,
                            map_width / figure_width, map_height / figure_height))
    bar_axes = figure.add_axes(((margin_left + map_width + 0.8) / figure_width, margin_bottom / figure_height,
                                0.18 / figure_width, map_height / figure_height))
    image = axes.imshow(grid, origin="lower", extent=(left, right, bottom, upper), cmap=colours,
                        vmin=0.0, vmax=top_mv, interpolation="nearest", aspect="equal")
    axes.add_patch(patches.Rectangle((left, bottom), width, height, fill=False, edgecolor="black", linewidth=1.2))

    # Tiles and SRAMs
    for instance, master, orient, box, origin in boxes:
        is_tile = master in arguments.tile
        axes.add_patch(patches.Rectangle(box[:2], box[2], box[3], fill=False,
                                         edgecolor="black" if is_tile else "0.35", linewidth=1.0 if is_tile else 0.5))
        if is_tile:
            mark = min(box[2], box[3]) * 0.12
            sign_x = 1 if origin[0] <= box[0] + box[2] / 2 else -1
            sign_y = 1 if origin[1] <= box[1] + box[3] / 2 else -1
            axes.add_patch(patches.Polygon([origin, (origin[0] + sign_x * mark, origin[1]),
                                            (origin[0], origin[1] + sign_y * mark)], color="black", linewidth=0))
            axes.text(box[0] + box[2] * 0.05, box[1] + box[3] - 3.0, f"{instance} ({orient})", ha="left", va="top", fontsize=6.5)
    for position, name in enumerate(names):
        if name in macros:
            axes.scatter(xs[position], ys[position], s=22 if macros[name] in arguments.tile else 12,
                         c=[drop[position]], cmap=colours, vmin=0.0, vmax=top_mv, edgecolors="black", linewidths=0.6, zorder=3)
            if macros[name] in arguments.tile:
                axes.text(xs[position], ys[position] - 4.5, f"{drop[position]:.2f} mV", ha="center", va="top", fontsize=6)

    # Bumps
    handles = []
    styles = {"VDD": ("o", "red"), "VSS": ("s", "white")}
    for bump_net, sites in bumps.items():
        if not sites:
            continue
        marker, colour = styles.get(bump_net, ("^", "orange"))
        sites = np.array(sites)
        handles.append(axes.scatter(sites[:, 0], sites[:, 1], marker=marker, s=30, facecolors="none",
                                    edgecolors=colour, linewidths=1.3, zorder=4, label=f"{bump_net} bump"))
        axes.scatter(sites[:, 0], sites[:, 1], marker=marker, s=52, facecolors="none", edgecolors="black",
                     linewidths=0.5, zorder=4)

    # Worst point
    axes.scatter(xs[worst], ys[worst], marker="*", s=150, c="red", edgecolors="white", linewidths=0.8, zorder=5)
    inward_x = -1 if xs[worst] > left + width / 2 else 1
    inward_y = -1 if ys[worst] > bottom + height / 2 else 1
    axes.annotate(f"{drop[worst]:.2f} mV", (xs[worst], ys[worst]), xytext=(7 * inward_x, 7 * inward_y), textcoords="offset points",
                  ha="right" if inward_x < 0 else "left", va="top" if inward_y < 0 else "bottom", fontsize=7,
                  bbox={"boxstyle": "round,pad=0.2", "facecolor": "white", "linewidth": 0.5}, zorder=6)

    axes.set_xlim(left - width * 0.02, right + width * 0.02)
    axes.set_ylim(bottom - height * 0.02, upper + height * 0.02)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.tick_params(labelsize=7)
    if handles:
        axes.legend(handles=handles, loc="upper center", bbox_to_anchor=(0.5, -0.45 / map_height), ncol=len(handles),
                    fontsize=7, frameon=True, facecolor="0.55", edgecolor="none")

    # Colour scale in mV and in percent of the supply
    bar = figure.colorbar(image, cax=bar_axes, extend="max" if arguments.max_mv else "neither")
    bar.set_label("drop (mV)", fontsize=8)
    bar.ax.tick_params(labelsize=7)
    share = bar.ax.secondary_yaxis("left", functions=(lambda mv: percent(mv, supply), lambda pct: pct * supply * 10.0))
    share.set_ylabel(f"% of {supply:g} V", fontsize=8)
    share.tick_params(labelsize=7)

    axes.set_title(f"{top} {net} static IR drop, run {arguments.name}\n"
                   f"worst {drop[worst]:.3f} mV ({percent(drop[worst], supply):.3f}%) at {names[worst]} ({xs[worst]:.2f}, {ys[worst]:.2f})",
                   fontsize=9)
    meaning = "rise above 0 V" if net == "VSS" else f"fall below {supply:g} V"
    circles = "Each tile and SRAM is a circle at its own pin. " if macros else ""
    figure.text(0.1 / figure_width, 0.08 / figure_height,
                f"Generated by {SCRIPT} from {run}/ir/{net}.voltage.csv (run {arguments.name}).\n"
                f"Drop is each pin's {meaning}, worst pin of each {step_x:.2f} x {step_y:.2f} um bin. "
                f"Grey bins hold no standard cell.\n{circles}Nominal supply {supply:g} V, {supply_note}.",
                fontsize=6.5, va="bottom", wrap=True)

    figure.savefig(png, pil_kwargs={"optimize": True})
    plt.close(figure)
    if png.stat().st_size > MAX_PNG_BYTES:
        sys.exit(f"{png}: {png.stat().st_size} bytes, over {MAX_PNG_BYTES}")


# MAIN
report_file = run / "report.json"
top = json.loads(report_file.read_text()).get("top") if report_file.exists() else None
top = top or run.name
supply, supply_note = read_supply(run)
sizes = read_lef_sizes(arguments.lef)
masters = set(arguments.tile) | set(arguments.sram)
missing = masters - set(sizes)
if missing:
    sys.exit(f"no LEF size for {', '.join(sorted(missing))}")
units, outline, placed = read_def(def_file, masters)
boxes = [(name, master, orient, *placed_box(x, y, *sizes[master], orient)) for name, master, x, y, orient in placed]
macros = {name: master for name, master, *_ in placed}
tiles = {name for name, master in macros.items() if master in arguments.tile}
srams = {name for name, master in macros.items() if master in arguments.sram}
if arguments.tile and not tiles:
    sys.exit(f"no instance of {' '.join(arguments.tile)} in {def_file}")

bumps = read_bumps(arguments.bumps) if arguments.bumps else {}
out.mkdir(parents=True, exist_ok=True)
print(f"run {arguments.name}: {run}, {top}, outline {outline[2] - outline[0]:.3f} x {outline[3] - outline[1]:.3f} um, "
      f"nominal {supply:g} V ({supply_note})")
for net in NETS:
    names, xs, ys, drop = read_pins(run / "ir" / f"{net}.voltage.csv", supply, net)
    worst = worst_pin(names, drop)
    ties = int((drop == drop[worst]).sum()) - 1
    also = f" and {ties} more at the same voltage" if ties else ""
    average = float(drop.mean())
    png = out / f"{top}_ir_{net.lower()}_{arguments.name}.png"
    print(f"{top} {net}: worst {drop[worst]:.3f} mV ({percent(drop[worst], supply):.3f}%) at {names[worst]} "
          f"({xs[worst]:.3f}, {ys[worst]:.3f}){also}, average {average:.3f} mV ({percent(average, supply):.3f}%) over {len(names)} pins")
    if tiles:
        print(group_worst("tiles", tiles, names, drop, supply))
    if srams:
        print(group_worst("SRAMs", srams, names, drop, supply))
    draw(net, top, names, xs, ys, drop, supply, supply_note, outline, boxes, bumps, macros, png)
    print(f"  map: {png} ({png.stat().st_size // 1000} kB)")

import argparse
import csv
import json
import pathlib
import re
import sys
import textwrap

SCRIPT = "scripts/notes_tables.py"
REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
TILE = "twe_tile"
CLUSTER = "twe_cluster"
RAILS = ("VDD", "VSS")
CORNERS = ("SS", "TT", "FF")
POWER_RUNS = ("workload", "idle", "two_tiles")
LOAD_FACTOR = 1.25

# GRADES
# The 900 MHz grade's cluster runs ECO 1's patched bench, which its build
# keeps in ECO 1's source folder. The grade's tables and maps carry the
# suffix in their file names.
GRADES = {
    "850": {"suffix": "", "design": "design.json", "bench": ("repository", "tb/twe_testbench_pkg.sv")},
    "900": {"suffix": "_900", "design": "designs/twe_cluster_900.json",
            "bench": ("build", "twe_cluster_eco1/src/tb/twe_testbench_pkg.sv")},
}

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="name of the run, as the notes cite it")
parser.add_argument("--build", default="build", help="build folder of the run")
parser.add_argument("--out", default=str(REPOSITORY / "doc" / "generated"))
parser.add_argument("--images", default=str(REPOSITORY / "doc" / "images"), help="folder of the drop maps")
parser.add_argument("--grade", choices=sorted(GRADES), default="850", help="speed grade in MHz")
parser.add_argument("--tile-folder",
                    help="name of the tile's build and sign-off folders (default twe_tile, twe_tile_900 for the grade)")
parser.add_argument("--cluster-folder",
                    help="name of the cluster's build and sign-off folders (default twe_cluster, twe_cluster_900 for "
                         "the grade), twe_cluster_eco1 for ECO 1")
arguments = parser.parse_args()
GRADE = GRADES[arguments.grade]
FOLDER = {TILE: arguments.tile_folder or TILE + GRADE["suffix"],
          CLUSTER: arguments.cluster_folder or CLUSTER + GRADE["suffix"]}
MAKE_GRADE = f" GRADE={arguments.grade}" if GRADE["suffix"] else ""


# RESULT NAMES
# An own check's line names the sign-off configuration of the design it
# judged, which is also the name of the design's folders. Lines logged before
# they named the configuration give the level's name instead.
def result_name(level):
    return rf"(?:{re.escape(FOLDER[level])}|{level})"

run_name = " ".join(arguments.run.split())
if not run_name:
    sys.exit("notes: the run needs a name")
image_name = run_name.replace(" ", "-") + GRADE["suffix"]
build = pathlib.Path(arguments.build)
images = pathlib.Path(arguments.images)


class Missing(Exception):
    pass


# INPUT FILES
# Every file read for a fragment is listed in its header, under the path
# that the command line gave for the build folder.
class Sources:
    def __init__(self):
        self.files = []

    def note(self, label):
        if label not in self.files:
            self.files.append(label)

    def build_file(self, relative):
        path = build / relative
        label = f"{arguments.build.rstrip('/')}/{relative}"
        if not path.is_file():
            raise Missing(f"{label}: no such file")
        self.note(label)
        return path, label

    def repository_file(self, relative):
        path = REPOSITORY / relative
        if not path.is_file():
            raise Missing(f"{relative}: no such file")
        self.note(relative)
        return path, relative

    def build_glob(self, folder, pattern):
        matches = sorted((build / folder).glob(pattern))
        label = f"{arguments.build.rstrip('/')}/{folder}/{pattern}"
        if len(matches) != 1:
            raise Missing(f"{label}: {len(matches)} files match, one expected")
        return self.build_file(f"{folder}/{matches[0].name}")


def lines_of(path, label):
    try:
        return path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Missing(f"{label}: {error}")


def only_match(pattern, lines, label, what):
    found = [match for match in map(re.compile(pattern).search, lines) if match]
    if len(found) != 1:
        raise Missing(f"{label}: {len(found)} lines of {what}, one expected")
    return found[0]


def number(text):
    return float(text.replace(",", ""))


def grouped(value):
    return f"{value:,}"


# SIGN-OFF REPORT
# Items are read by section and name, and the text of each is parsed in
# full, so an item that changes its wording fails here.
def signoff_report(sources, level):
    path, label = sources.build_file(f"signoff/{FOLDER[level]}/report.json")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Missing(f"{label}: {error}")
    return report, label


def report_item(report, label, section, name):
    check = report.get("checks", {}).get(section)
    if not isinstance(check, dict):
        raise Missing(f"{label}: no check {section}")
    items = [item for item in check.get("items", []) if item.get("name") == name]
    if len(items) != 1:
        raise Missing(f"{label}: {len(items)} items {section} {name}, one expected")
    return items[0]


def report_figure(report, label, name):
    value = report.get("figures", {}).get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise Missing(f"{label}: no figure {name}")
    return float(value)


def drop_item(report, label, rail):
    item = report_item(report, label, "ir", f"drop/{rail}")
    text = item.get("text", "")
    match = re.fullmatch(r"(\S+) % \(at most (\S+)\), (\S+) mV at (\S+) \((\S+), (\S+)\)", text)
    if not match:
        raise Missing(f"{label}: ir drop/{rail} reads '{text}'")
    drop, limit, millivolts, pin, x, y = match.groups()
    return {"percent": number(drop), "limit": number(limit), "mv": number(millivolts), "pin": pin, "at": (x, y)}


def supply_volts(sources, level):
    path, label = sources.build_file(f"signoff/{FOLDER[level]}/ir/VDD.log")
    match = only_match(r"Supply voltage\s*:\s*(\S+)\s*V", lines_of(path, label), label, "the supply voltage")
    volts = number(match.group(1))
    if volts <= 0:
        raise Missing(f"{label}: supply voltage {volts}")
    return volts


# DROP AND MAPS
# Both runs must be of one grade, so the tile's core clock period must be the
# cluster's.
def ir_fragment():
    sources = Sources()
    rows = []
    periods = {}
    for level in (TILE, CLUSTER):
        report, label = signoff_report(sources, level)
        periods[label] = report_figure(report, label, "period_clk_ns")
        for rail in RAILS:
            rows.append((level, rail, drop_item(report, label, rail)))
    if len(set(periods.values())) != 1:
        raise Missing(" and ".join(f"{label} has period_clk_ns {period:g}" for label, period in periods.items()))
    maps = []
    for level in (TILE, CLUSTER):
        for rail in RAILS:
            image = images / f"{level}_ir_{rail.lower()}_{image_name}.png"
            if not image.is_file():
                raise Missing(f"{image}: no drop map, draw the maps of the run with make notes_maps{MAKE_GRADE}")
            maps.append((level, rail, image.name))

    table = [("level", "rail", "worst drop", "budget", "worst pin")]
    for level, rail, drop in rows:
        table.append((f"``{level}``", rail, f"{drop['percent']:.2f}% ({drop['mv']:.2f} mV)",
                      f"{drop['limit']:g}%", f"``{drop['pin']}`` ({drop['at'][0]}, {drop['at'][1]})"))
    body = [*paragraph(f"Static drop at full load in the sign-off runs of run {run_name}:"), "", *rst_table(table), ""]
    for level, rail, name in maps:
        if level == CLUSTER:
            body += [f".. image:: images/{name}", "   :width: 320",
                     f"   :alt: static drop on {rail} over the cluster in run {run_name}, bumps and tiles marked", ""]
    tile_maps = " and ".join(f"``{name}``" for level, _, name in maps if level == TILE)
    body += paragraph(f"The tile's maps of the same run are {tile_maps} in ``doc/images``.")
    return sources, body


# POWER CHECK
def power_file(sources, run, part):
    path, label = sources.build_file(f"{FOLDER[CLUSTER]}/checks/power/{run}.{part}.power")
    words = " ".join(lines_of(path, label)).split()
    if len(words) < 3 or words[0] != run:
        raise Missing(f"{label}: no power line of run {run}")
    try:
        watts = float(words[1])
    except ValueError:
        raise Missing(f"{label}: power '{words[1]}' is no number")
    return watts * 1e3


def clock_group(sources, run, part, count):
    path, label = sources.build_file(f"{FOLDER[CLUSTER]}/checks/power/{run}.{part}.report")
    match = only_match(r"^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)", lines_of(path, label), label, "the Clock group")
    return number(match.group(1)) * 1e3 * count


def ratio_lines(sources):
    path, label = sources.build_file(f"{FOLDER[CLUSTER]}/checks/power/check.log")
    lines = lines_of(path, label)
    ratios = {}
    for run in ("idle", "two_tiles"):
        match = only_match(rf"^CHECK {result_name(CLUSTER)}\.{run}_power_ratio: (?:PASS|FAIL) (\S+) ", lines, label, f"the {run} ratio")
        ratios[run] = number(match.group(1))
    return ratios


def block_count(sources):
    path, label = sources.build_file(f"{FOLDER[CLUSTER]}/checks/power/block.scopes")
    scopes = path.read_text().split()
    if not scopes:
        raise Missing(f"{label}: no tile scope")
    return len(scopes)


# The bench does not print its run masks, so they are read from the
# testbench's own list of runs.
def run_masks(sources):
    where, relative = GRADE["bench"]
    path, label = sources.repository_file(relative) if where == "repository" else sources.build_file(relative)
    masks = {}
    lines = lines_of(path, label)
    for run in ("workload", "two_tiles"):
        match = only_match(rf'^\s*"{run}":\s*run_workload\(8\'h([0-9A-Fa-f]{{2}})\);', lines, label, f"run {run}")
        masks[run] = int(match.group(1), 16)
    return masks, label


# The per-macro figures are the plan's, section SRAM power. The full-access
# figures of the 900 MHz grade are those of the grade's power table, whose
# 850 MHz column must agree with section SRAM power.
def sram_figures(sources):
    path, label = sources.repository_file("doc/plan.rst")
    lines = lines_of(path, label)
    figures = {}
    for size in ("256x128", "256x64"):
        match = only_match(rf"^{size}\s+\d+\s+(\S+) mW\s+(\S+) mW\s+\S+ mW\s*$", lines, label, f"SRAM power of {size}")
        access, disabled = number(match.group(1)), number(match.group(2))
        if arguments.grade != "850":
            graded = only_match(rf"^full access, one {size} SRAM\s+(\S+) mW\s+(\S+) mW\s*$", lines, label,
                                f"the grades' full access of {size}")
            if number(graded.group(1)) != access:
                raise Missing(f"{label}: full access of {size} at 850 MHz is {graded.group(1)} mW in the grades' table, "
                              f"{match.group(1)} mW in section SRAM power")
            access = number(graded.group(2))
        figures[f"fakeram_{size}"] = (access, disabled)
    return figures


def def_macros(sources, masters):
    path, label = sources.build_file(f"signoff/{FOLDER[CLUSTER]}/layout/final.def")
    if label not in placed_macros:
        placed_macros[label] = read_macros(path, label, masters)
    return placed_macros[label]


def read_macros(path, label, masters):
    found = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match and match.group(2) in masters:
                    found[match.group(1).replace("\\", "")] = match.group(2)
    if not found:
        raise Missing(f"{label}: no SRAM among the components")
    return found


placed_macros = {}


# SRAMs at full access are those of the running tiles and both logs in the
# two-tile run, every one at full load and none at idle.
def sram_power(srams, figures, running):
    power = 0.0
    for instance, master in srams.items():
        access, disabled = figures[master]
        match = re.fullmatch(r"u_(imem|dmem|log)_(\d+)\.u_ram", instance)
        if not match:
            raise Missing(f"SRAM {instance} is neither a tile's instruction or delay SRAM nor a log")
        if running is None:
            active = True
        elif match.group(1) == "log":
            active = bool(running)
        else:
            active = int(match.group(2)) in running
        power += access if active else disabled
    return power


def power_fragment():
    sources = Sources()
    tiles = block_count(sources)
    masks, bench_label = run_masks(sources)
    running = {"workload": None, "idle": set(),
               "two_tiles": {tile for tile in range(8) if masks["two_tiles"] >> tile & 1}}
    counts = {"workload": bin(masks["workload"]).count("1"), "idle": tiles, "two_tiles": len(running["two_tiles"])}
    if counts["workload"] != tiles:
        raise Missing(f"{bench_label}: the workload runs {counts['workload']} tiles, the power check counts {tiles}")
    figures = sram_figures(sources)
    srams = def_macros(sources, set(figures))
    columns = {}
    for run in POWER_RUNS:
        top = power_file(sources, run, "top")
        all_tiles = power_file(sources, run, "tile")
        column = {
            "top": top,
            "top_clock": clock_group(sources, run, "top", 1),
            "tile": all_tiles / counts[run],
            "tile_clock": clock_group(sources, run, "tile", tiles) / counts[run],
            "tiles": all_tiles,
            "srams": sram_power(srams, figures, running[run]),
        }
        column["total"] = column["top"] + column["tiles"] + column["srams"]
        columns[run] = column

    # The check's own ratios must follow from the same files.
    ratios = ratio_lines(sources)
    full_cells = columns["workload"]["top"] + columns["workload"]["tiles"]
    for run, ratio in ratios.items():
        seen = (columns[run]["top"] + columns[run]["tiles"]) / full_cells
        if abs(seen - ratio) > 0.0006:
            raise Missing(f"{FOLDER[CLUSTER]}/checks/power/check.log: {run} ratio {ratio} against {seen:.4f} from the power files")

    report, label = signoff_report(sources, CLUSTER)
    signoff_mw = report_figure(report, label, "power_mw")
    signoff_cells = sum(report_figure(report, label, f"{group}_power_mw") for group in ("sequential", "combinational", "clock"))
    volts = supply_volts(sources, CLUSTER)
    bumps_path, bumps_label = sources.build_file(f"{FOLDER[CLUSTER]}/bumps.csv")
    bumps = {rail: 0 for rail in RAILS}
    with open(bumps_path, newline="") as stream:
        for row in csv.DictReader(stream):
            if row.get("net") not in bumps:
                raise Missing(f"{bumps_label}: bump on net {row.get('net')}")
            bumps[row["net"]] += 1
    if not all(bumps.values()):
        raise Missing(f"{bumps_label}: a rail without bumps")

    rows = [("top, standard cells", "top", 2), ("top, of which clock tree", "top_clock", 2),
            ("one running tile", "tile", 2), ("one tile, of which clock tree", "tile_clock", 2),
            ("all tiles", "tiles", 2), ("SRAMs (estimate)", "srams", 1), ("total", "total", 1)]
    table = [("figure", "full load", "idle", "two tiles")]
    for title, key, digits in rows:
        table.append((title, *(f"{columns[run][key]:.{digits}f}" for run in POWER_RUNS)))
    two = " and ".join(map(str, sorted(running["two_tiles"])))
    difference = signoff_cells - columns["workload"]["top"]
    body = [*paragraph(f"Power at TT in mW, from the power check of run {run_name}. In the two-tile run, tiles {two} "
                       f"are running."), "", *rst_table(table), "",
            *paragraph(f"At full load in run {run_name}, sign-off gives the top's standard cells "
                       f"{signoff_cells:.2f} mW, {abs(difference):.2f} mW {'over' if difference >= 0 else 'under'} the "
                       f"power check's figure. Sign-off's own figure for the whole cluster, which also takes the SRAMs' Liberty "
                       f"power, is {signoff_mw:.1f} mW."), ""]

    current = [("figure", *(f"{rail}, {bumps[rail]} bumps" for rail in RAILS))]
    for title, power in (("estimate above", columns["workload"]["total"]), ("sign-off's figure", signoff_mw)):
        for factor, load in ((1.0, "full load"), (LOAD_FACTOR, f"{LOAD_FACTOR:g} x full load")):
            current.append((f"{title} at {load}, {power * factor:.1f} mW",
                            *(f"{power * factor / volts / bumps[rail]:.1f} mA" for rail in RAILS)))
    body += [*paragraph(f"The current per bump at {volts:g} V, spread evenly over the bumps of each rail:"), "",
             *rst_table(current)]
    return sources, body


# CLOCK INSERTION
# Sign-off prints the mean clock arrival over each clock's port registers,
# which is the figure given as the insertion.
def clocks_fragment():
    sources = Sources()
    design_path, design_label = sources.repository_file(GRADE["design"])
    try:
        clocks = json.loads(design_path.read_text())["clocks"]
    except (OSError, ValueError, KeyError) as error:
        raise Missing(f"{design_label}: {error}")
    report, label = signoff_report(sources, CLUSTER)
    table = [("clock", "period", "insertion at SS, TT and FF", "port registers")]
    for clock in clocks:
        port = clock["port"]
        period = report_figure(report, label, f"period_{port}_ns")
        if abs(period - clock["period_ns"]) > 0.0005:
            raise Missing(f"{label}: period_{port}_ns is {period:g} ns, {design_label} gives {clock['period_ns']:g} ns")
        means = []
        registers = set()
        for corner in CORNERS:
            means.append(report_figure(report, label, f"clock_arrival_{port}_func_{corner}_ns") * 1e3)
            text = report_item(report, label, "clocks", f"port_skew/func/{corner}/{port}").get("text", "")
            match = re.search(rf", mean (\S+); \d+ of (\d+) port registers over$", text)
            if not match:
                raise Missing(f"{label}: clocks port_skew/func/{corner}/{port} reads '{text}'")
            if abs(number(match.group(1)) * 1e3 - means[-1]) > 1.0:
                raise Missing(f"{label}: clock_arrival_{port}_func_{corner}_ns is not the port registers' mean")
            registers.add(int(match.group(2)))
        if len(registers) != 1:
            raise Missing(f"{label}: {port} has {sorted(registers)} port registers across the corners")
        table.append((f"``{port}``", f"{clock['period_ns']:g} ns", ", ".join(f"{mean:.0f}" for mean in means) + " ps",
                      grouped(registers.pop())))
    body = [*paragraph(f"Insertion in sign-off of run {run_name}, the mean clock arrival over each clock's port "
                       f"registers:"), "", *rst_table(table)]
    return sources, body


# SCAN SHIFT
def scan_fragment():
    sources = Sources()
    results = []
    for level in (TILE, CLUSTER):
        path, label = sources.build_file(f"{FOLDER[level]}/checks/scan/check.log")
        match = only_match(rf"^CHECK {result_name(level)}\.scan_shift: (PASS|FAIL) (\d+)/(\d+) \d+ \((\S+)\)$", lines_of(path, label),
                           label, "the scan shift result")
        results.append((level, int(match.group(2)), int(match.group(3)), match.group(4)))
    (_, tile_passed, tile_chains, tile_netlist), (_, cluster_passed, cluster_chains, cluster_netlist) = results
    body = paragraph(f"In run {run_name}, {tile_passed} of {tile_chains} chains shifted at the tile "
                     f"(``{tile_netlist}``) and {cluster_passed} of {cluster_chains} at the cluster "
                     f"(``{cluster_netlist}``).")
    return sources, body


# BIST LINES
BIST_FAULT = re.compile(r"^BENCH NOTE BIST with a stuck bit in SRAM (\d+) address ([0-9a-f]{2}) bit \d+: STATUS [0-9a-f]{4} "
                        r"BIST_RESULT [0-9a-f]{4} \(SRAM (\d+) address ([0-9a-f]{2})\) after \d+ cycles$")
BIST_CLEAN = re.compile(r"^BENCH NOTE BIST with no stuck bit: STATUS [0-9a-f]{4} BIST_RESULT [0-9a-f]{4} after \d+ cycles$")
BIST_SHOWN = (0, 8, 16, 17)


def bist_fragment():
    sources = Sources()
    folder = f"signoff/{FOLDER[CLUSTER]}/gatesim/final"
    path, label = sources.build_glob(folder, "run.test=bist,*.ones.log")
    lines = lines_of(path, label)
    notes = [line for line in lines if line.startswith("BENCH NOTE BIST with ")]
    faults = {}
    clean = []
    for line in notes:
        fault = BIST_FAULT.match(line)
        if fault:
            planted, found = (int(fault.group(1)), fault.group(2)), (int(fault.group(3)), fault.group(4))
            if planted != found:
                raise Missing(f"{label}: BIST names SRAM {found[0]} address {found[1]} for SRAM {planted[0]} address {planted[1]}")
            if planted[0] in faults:
                raise Missing(f"{label}: SRAM {planted[0]} tested twice")
            faults[planted[0]] = line
        elif BIST_CLEAN.match(line):
            clean.append(line)
        else:
            raise Missing(f"{label}: cannot parse '{line}'")
    srams = def_macros(sources, {"fakeram_256x64", "fakeram_256x128"})
    if sorted(faults) != list(range(len(srams))):
        raise Missing(f"{label}: stuck bits in SRAMs {sorted(faults)}, the layout has {len(srams)} SRAMs")
    if len(clean) != 2:
        raise Missing(f"{label}: {len(clean)} clean BIST passes, two expected")
    starts = [label]
    for seed in sorted((build / folder).glob("run.test=bist,*.seed[0-9].log")):
        seed_path, seed_label = sources.build_file(f"{folder}/{seed.name}")
        starts.append(seed_label)
        if "BENCH PASS" not in lines_of(seed_path, seed_label):
            raise Missing(f"{seed_label}: no BENCH PASS")
    if len(starts) == 1:
        raise Missing(f"{label}: no log of a random start beside it")
    if "BENCH PASS" not in lines:
        raise Missing(f"{label}: no BENCH PASS")
    shown = [clean[0], *(faults[sram] for sram in BIST_SHOWN), clean[1], "BENCH PASS"]
    body = [*paragraph(f"The BIST passed from all {len(starts)} starts in run {run_name}. Below are its lines on the final netlist from all ones "
                       f"(``{label}``) for the first SRAM of each kind, the second log SRAM and the two clean "
                       f"passes. The lines of the other {len(srams) - len(BIST_SHOWN)} SRAMs name their own SRAM "
                       f"and address in the same way."), "", "::", ""]
    body += [f"    {line}" for line in shown]
    return sources, body


# PLACED INSTANCES
INSTANCE_CLASSES = ("logic", "taps and end caps", "repair buffers", "hold buffers", "clock tree", "port buffers")


def instances_fragment():
    sources = Sources()
    counts = {}
    planned = {}
    for level, checks in ((TILE, ("instances",)), (CLUSTER, ("top_logic_instances", "instances"))):
        path, label = sources.build_file(f"{FOLDER[level]}/checks/instances.log")
        lines = lines_of(path, label)
        for check in checks:
            match = only_match(rf"^CHECK {result_name(level)}\.{check}: (?:PASS|FAIL) (\d+)/(\d+)=", lines, label, f"{level}.{check}")
            counts[f"{level}.{check}"] = int(match.group(1))
            planned[f"{level}.{check}"] = int(match.group(2))
        if level == CLUSTER:
            match = only_match(r"^(\S+): (\d+) placed cells without fill \((.*)\) and (\d+) macros$",
                               [line for line in lines if f"/{FOLDER[CLUSTER]}/" in line.split(":")[0]], label, "the top's cells")
            top_def, top_cells, parts, _ = match.groups()
            classes = {}
            for part in parts.split(", "):
                count, _, title = part.partition(" ")
                if not count.isdigit() or title not in INSTANCE_CLASSES:
                    raise Missing(f"{label}: cannot parse '{part}' among the top's cells")
                classes[title] = int(count)
            missing = [title for title in INSTANCE_CLASSES if title not in classes]
            if missing:
                raise Missing(f"{label}: no count of {', '.join(missing)} among the top's cells")
            if sum(classes.values()) != int(top_cells):
                raise Missing(f"{label}: the top's classes add up to {sum(classes.values())}, not {top_cells}")
            if classes["logic"] != counts[f"{CLUSTER}.top_logic_instances"]:
                raise Missing(f"{label}: {classes['logic']} logic cells against the check's {counts[f'{CLUSTER}.top_logic_instances']}")
            cluster = only_match(r"^cluster: (\d+) top cells, (\d+) SRAMs and (\d+) tiles of (\d+) instances$", lines, label,
                                 "the cluster's parts")
            top, srams, tiles, tile = map(int, cluster.groups())
            if top + srams + tiles * tile != counts[f"{CLUSTER}.instances"] or top != int(top_cells):
                raise Missing(f"{label}: the cluster's parts do not add up to {counts[f'{CLUSTER}.instances']}")
            if tile != counts[f"{TILE}.instances"]:
                raise Missing(f"{label}: tiles of {tile} instances, the tile's own check counts {counts[f'{TILE}.instances']}")
    physical = sum(count for title, count in classes.items() if title != "logic")
    table = [("item", "planned", f"run {run_name}")]
    table.append(("tile, placed instances", grouped(planned[f"{TILE}.instances"]), grouped(counts[f"{TILE}.instances"])))
    table.append(("top, logic cells", grouped(planned[f"{CLUSTER}.top_logic_instances"]), grouped(classes["logic"])))
    table.append(("top, physical cells", "", grouped(physical)))
    for title, shown in (("taps and end caps", "taps and end caps"), ("repair buffers", "repair buffers"),
                         ("hold buffers", "hold buffers"), ("clock tree", "clock tree cells"),
                         ("port buffers", "port buffers")):
        table.append((f"top, {shown}", "", grouped(classes[title])))
    table.append(("top, placed instances", "", grouped(int(top_cells))))
    table.append((f"cluster, {tiles} tiles, {srams} SRAMs and the top", grouped(planned[f"{CLUSTER}.instances"]),
                  grouped(counts[f"{CLUSTER}.instances"])))
    body = [*paragraph(f"Placed instances in run {run_name}, counted by the instance check on ``{top_def}`` and "
                       f"the tile's layout, fill left out:"), "", *rst_table(table)]
    return sources, body


# ECO
# The frozen check's figures and the targets on them, against the cells and
# nets that the ECO's synthesis changes.
def eco_fragment():
    sources = Sources()
    report, label = signoff_report(sources, CLUSTER)
    path, diff_label = sources.build_file(f"{FOLDER[CLUSTER]}/reports/diff.rpt")
    lines = lines_of(path, diff_label)
    counts = {}
    for key in ("end points changed", "cells added", "cells removed", "changed nets"):
        counts[key] = int(only_match(rf"^{key}: (\d+)$", lines, diff_label, key).group(1))
    frozen = report["checks"].get("frozen")
    if not frozen or frozen.get("status") != "pass":
        raise Missing(f"{label}: the frozen check did not pass")
    figures = {name: frozen["figures"][name]["value"] for name in
               ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")}
    goals = {item["name"]: item for item in report["checks"]["goals"]["items"]}
    table = [("figure", "synthesis difference", "target", "measured")]
    for name, difference in (("cells_added", counts["cells added"]), ("nets_rerouted", counts["changed nets"]),
                             ("cells_moved", None)):
        if name not in goals:
            raise Missing(f"{label}: no goal on {name}")
        limit = only_match(r"\(at most (\S+)\)$", [goals[name]["text"]], label, f"the goal on {name}").group(1)
        table.append((name.replace("_", " "), "" if difference is None else grouped(difference),
                      f"at most {grouped(int(float(limit)))}", grouped(figures[name])))
    table.append(("cells removed", grouped(counts["cells removed"]), "", grouped(figures["cells_removed"])))
    table.append(("cells resized", "", "", grouped(figures["cells_resized"])))
    body = [*paragraph(f"In run {run_name}, the synthesis of the patched RTL changed {counts['end points changed']} "
                       f"end points of the release 1.2 cluster. The frozen check compared the ECO's layout with "
                       f"release 1.2's:"), "", *rst_table(table)]
    return sources, body


# TABLES
def rst_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        if not row[0].strip():
            raise Missing(f"a table row without its first cell: {row}")
        text.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return text


def paragraph(text):
    return textwrap.wrap(text, width=76, break_long_words=False, break_on_hyphens=False)


def header(sources):
    return [f".. Generated by {SCRIPT} (make notes{MAKE_GRADE}) from run {run_name}, reading:",
            *(f"   {name}" for name in sources.files), ""]


FRAGMENTS = {
    "ir": ir_fragment,
    "power": power_fragment,
    "clocks": clocks_fragment,
    "scan": scan_fragment,
    "bist": bist_fragment,
    "instances": instances_fragment,
}
if FOLDER[CLUSTER] != CLUSTER + GRADE["suffix"]:
    FRAGMENTS["eco"] = eco_fragment

# Every fragment is made before any is written, so a failed run leaves the
# committed fragments as they were.
made = {}
try:
    for name, make in FRAGMENTS.items():
        sources, body = make()
        made[f"{name}{GRADE['suffix']}.rst"] = header(sources) + body
except Missing as error:
    sys.exit(f"notes: {error}")
out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
for name, text in made.items():
    (out / name).write_text("\n".join(text) + "\n")
    print(f"notes: {out / name}")

import argparse
import collections
import re
import sys

import klayout.db as db

from design_files import is_physical, judge, lef_masters

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--config", required=True, help="sign-off configuration that the result lines name")
parser.add_argument("--folder", required=True, help="the level's hand-off folder")
parser.add_argument("--ports", required=True, help="the interface document with both port tables")
parser.add_argument("--layer-map", required=True, help="the platform's KLayout technology")
parser.add_argument("--lef", nargs="+", required=True, help="the platform's cell and SRAM abstracts")
parser.add_argument("--cell-gds", nargs="+", required=True, help="the platform's cell layouts")
parser.add_argument("--liberty-pins", nargs="+", required=True, help="pins read from each corner's Liberty")
parser.add_argument("--block", help="hardened level inside this one")
parser.add_argument("--block-folder", help="its hand-off folder")
arguments = parser.parse_args()
level = arguments.level
folder = arguments.folder
failed = 0


def report(name, differences, summary, shown=8):
    """One result line for a group of comparisons, with every difference in the log."""
    global failed
    for difference in differences:
        print(f"  {name}: {difference}")
    listed = "; ".join(differences[:shown]) + ("; ..." if len(differences) > shown else "")
    failed |= judge(f"{arguments.config}.{name}", not differences, len(differences),
                    f"<=0 ({listed})" if differences else f"<=0 ({summary})")


def give_up(name, reason):
    print(f"CHECK {arguments.config}.{name}: FAIL not measured: {reason}")
    sys.exit(1)


def bit_base(pin):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


# PORT TABLE
# The row of a port gives its names, direction and width. A row with two
# names and in/out holds an input and an output of the same width.
def document_ports(path, level):
    text = open(path).read().splitlines()
    start = next((number for number, line in enumerate(text)
                  if re.search(r"ports \(``" + level + r"``\)", line)), None)
    if start is None:
        raise ValueError(f"{path} has no port table for {level}")
    borders = [number for number in range(start, len(text)) if re.fullmatch(r"=+( +=+)+", text[number])]
    if len(borders) < 3:
        raise ValueError(f"{path}: the port table of {level} is not closed")
    ports = {}
    for line in text[borders[1] + 1:borders[2]]:
        match = re.match(r"([A-Za-z_]\w*(?:, [A-Za-z_]\w*)*)\s+(in/out|in|out)\s+(\d+)\b", line)
        if not match:
            continue
        names = match.group(1).split(", ")
        directions = {"in": ["INPUT"], "out": ["OUTPUT"], "in/out": ["INPUT", "OUTPUT"] if len(names) == 2 else ["INOUT"]}
        directions = directions[match.group(2)] * (len(names) if match.group(2) != "in/out" else 1)
        for port, direction in zip(names, directions):
            ports[port] = (direction, int(match.group(3)))
    if not ports:
        raise ValueError(f"{path}: no rows in the port table of {level}")
    return ports


# ABSTRACT
def read_lef(path, level):
    text = open(path).read()
    macro = re.search(r"^MACRO " + level + r"\n(.*?)^END " + level + r"\b", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path} has no macro {level}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise ValueError(f"{path}: {level} has no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        pin = {"direction": "", "use": "SIGNAL", "rects": []}
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["DIRECTION"]:
                pin["direction"] = words[1]
            elif words[:1] == ["USE"]:
                pin["use"] = words[1]
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pin["rects"].append((layer, tuple(round(float(word) * 1000) for word in words[1:5])))
        pins[match.group(1)] = pin
    obstructions = []
    block = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    layer = None
    for line in (block.group(1).splitlines() if block else []):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.append((layer, tuple(round(float(word) * 1000) for word in words[1:5])))
    return (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)), pins, obstructions


# LAYER MAP
def layer_map(path):
    text = open(path).read()
    pairs = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)
    if not pairs:
        raise ValueError(f"{path} has no layer map")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}


try:
    documented = document_ports(arguments.ports, level)
except (OSError, ValueError) as error:
    give_up("handoff_ports", error)
try:
    size, pins, obstructions = read_lef(f"{folder}/{level}.lef", level)
except (OSError, ValueError) as error:
    give_up("handoff_ports", error)

# LEF AGAINST THE PORT TABLE
differences = []
buses = collections.defaultdict(list)
for name, pin in pins.items():
    if pin["use"] in ("POWER", "GROUND"):
        continue
    base, bit = bit_base(name)
    buses[base].append((bit, pin["direction"]))
for port, (direction, width) in documented.items():
    if port not in buses:
        differences.append(f"{port} missing")
        continue
    bits = sorted(bit for bit, _ in buses[port] if bit is not None)
    scalar = [bit for bit, _ in buses[port] if bit is None]
    expected = [] if width == 1 else list(range(width))
    if (width == 1 and (len(scalar) != 1 or bits)) or (width > 1 and (bits != expected or scalar)):
        differences.append(f"{port} has {len(buses[port])} pins, the table {width}")
    for bit, found in buses[port]:
        if found != direction:
            differences.append(f"{port}{'' if bit is None else f'[{bit}]'} {found}, the table {direction}")
for port in sorted(set(buses) - set(documented)):
    differences.append(f"{port} not in the port table")
for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    if supply not in pins:
        differences.append(f"{supply} missing")
    elif pins[supply]["use"] != use or pins[supply]["direction"] != "INOUT":
        differences.append(f"{supply} is {pins[supply]['direction']} {pins[supply]['use']}, not INOUT {use}")
signal_bits = sum(width for _, width in documented.values())
report("handoff_ports", differences, f"{len(documented)} ports of {signal_bits} bits and two supplies")

# GDS
try:
    layout = db.Layout()
    layout.read(f"{folder}/final.gds")
    layers = layer_map(arguments.layer_map)
    masters = lef_masters(arguments.lef)
except (OSError, RuntimeError, ValueError) as error:
    give_up("handoff_gds", error)
tops = layout.top_cells()
scale = 1000 * layout.dbu


def nanometres(box):
    return tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))


# OUTLINE
# The die area layer holds the outline that the abstract's SIZE gives, and
# nothing of the level may lie outside it, neither in the layout nor in the
# abstract.
differences = []
top = tops[0] if len(tops) == 1 else None
outline = (0, 0) + size
if top is not None:
    die = layers.get("DIEAREA")
    boxes = []
    if die:
        index = layout.find_layer(*die)
        if index is not None:
            boxes = [nanometres(shape.bbox()) for shape in top.shapes(index).each()]
    if boxes != [outline]:
        differences.append(f"die area {boxes}, LEF SIZE {size[0] / 1000} x {size[1] / 1000}")
    extent = nanometres(top.bbox())
    beyond = max(outline[0] - extent[0], outline[1] - extent[1], extent[2] - outline[2], extent[3] - outline[3])
    if beyond > 0:
        per_layer = []
        for index in layout.layer_indexes():
            box = nanometres(top.bbox_per_layer(index))
            if top.bbox_per_layer(index).empty():
                continue
            over = max(outline[0] - box[0], outline[1] - box[1], box[2] - outline[2], box[3] - outline[3])
            if over > 0:
                per_layer.append(f"{layout.get_info(index)} by {over} nm")
        differences.append(f"layout reaches {beyond} nm beyond the outline ({', '.join(per_layer)})")
    outside = collections.defaultdict(list)
    for layer, rect in obstructions + [rect for pin in pins.values() for rect in pin["rects"]]:
        over = max(-rect[0], -rect[1], rect[2] - size[0], rect[3] - size[1])
        if over > 0:
            outside[layer].append(over)
    if outside:
        differences.append("LEF shapes beyond SIZE: " + ", ".join(f"{len(overs)} on {layer} by up to {max(overs)} nm"
                                                                  for layer, overs in sorted(outside.items())))
report("handoff_outline", differences, f"{size[0] / 1000} x {size[1] / 1000} um in the LEF, the die area and the layout")

# PINS AGAINST THE LAYOUT
# Each LEF pin rectangle is a pin shape of the same net on the same layer of
# the GDS, and each pin has a label of its name inside one of its shapes.
differences = []
if top is not None:
    drawn = collections.defaultdict(set)
    labels = collections.defaultdict(list)
    for name, (number, datatype) in layers.items():
        metal = name.split(".")[0]
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        if name.endswith(".PIN"):
            for shape in top.shapes(index).each():
                drawn[(metal, shape.property(1))].add(nanometres(shape.bbox()))
        elif name.endswith(".LABEL"):
            for shape in top.shapes(index).each(db.Shapes.STexts):
                point = shape.text.trans.disp
                labels[shape.text.string].append((metal, round(point.x * scale), round(point.y * scale)))
    for name, pin in sorted(pins.items()):
        for layer, rect in pin["rects"]:
            if rect in drawn.get((layer, name), set()):
                drawn[(layer, name)].discard(rect)
            else:
                differences.append(f"{name} {layer} {rect} has no pin shape")
        inside = [(layer, x, y) for layer, x, y in labels.get(name, [])
                  if any(layer == shape_layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                         for shape_layer, rect in pin["rects"])]
        if not inside:
            differences.append(f"{name} has no label on its shapes")
    for (layer, name), rects in sorted(drawn.items(), key=str):
        for rect in sorted(rects):
            differences.append(f"pin shape {name} {layer} {rect} not in the LEF")
    for name in sorted(set(labels) - set(pins)):
        differences.append(f"label {name} names no LEF pin")
shapes = sum(len(pin["rects"]) for pin in pins.values())
report("handoff_pins", differences, f"{len(pins)} pins with {shapes} shapes, each drawn and labelled")

# CELL REFERENCES
# Every cell that the layout places is a cell of the platform, a via, an SRAM
# or the hardened level, and every one is drawn. The platform ships no
# layout of its SRAMs, so those stay empty and are counted apart.
differences = []
if len(tops) != 1:
    differences.append(f"top cells {[cell.name for cell in tops]}")
elif top.name != level:
    differences.append(f"top cell {top.name}, not {level}")
platform_drawn = set()
for path in arguments.cell_gds:
    library = db.Layout()
    library.read(path)
    platform_drawn |= {cell.name for cell in library.each_cell() if not cell.is_empty()}
placed = collections.Counter()
kinds = collections.Counter()
abstracts = collections.Counter()
if top is not None:
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    for name, count in sorted(placed.items()):
        cell = layout.cell(name)
        if name == arguments.block:
            kind = name
        elif name.startswith("VIA_"):
            kind = "vias"
        elif name in masters and masters[name]["class"].startswith("BLOCK"):
            kind = "SRAMs"
        elif name in masters:
            kind = "standard cells with taps and fill"
        else:
            differences.append(f"{name} is no cell of the platform")
            continue
        kinds[kind] += count
        if cell.is_empty():
            if kind == "SRAMs" and name not in platform_drawn:
                abstracts[name] += count
            else:
                differences.append(f"{name} ({kind}) is empty")

# Placed cells against the netlist, taps and fill aside, which the netlist
# leaves out.
try:
    netlist = open(f"{folder}/final.v").read()
except OSError as error:
    give_up("handoff_gds", error)
instances = collections.Counter(re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", netlist, re.M))
for name in sorted(set(instances) | set(placed)):
    if name.startswith("VIA_") or name == "module" or (name in masters and is_physical(masters[name])):
        continue
    if instances[name] != placed[name]:
        differences.append(f"{name} placed {placed[name]} times, {instances[name]} in final.v")

# Hardened level against its own hand-off layout.
if arguments.block:
    inner = layout.cell(arguments.block)
    if inner is None or arguments.block not in placed:
        differences.append(f"{arguments.block} is not placed in the layout")
    else:
        own = db.Layout()
        try:
            own.read(f"{arguments.block_folder}/final.gds")
        except RuntimeError as error:
            give_up("handoff_gds", error)
        own_top = own.top_cell()
        if own_top.name != arguments.block:
            differences.append(f"{arguments.block_folder}/final.gds has top cell {own_top.name}")
        if nanometres(inner.bbox()) != tuple(round(value * 1000 * own.dbu) for value in
                                             (own_top.bbox().left, own_top.bbox().bottom, own_top.bbox().right, own_top.bbox().top)):
            differences.append(f"{arguments.block} extent {inner.dbbox()}, its own layout {own_top.dbbox()}")
        for kind in ("shapes", "instances"):
            if kind == "shapes":
                mine = collections.Counter({str(layout.get_info(index)): inner.shapes(index).size() for index in layout.layer_indexes()})
                theirs = collections.Counter({str(own.get_info(index)): own_top.shapes(index).size() for index in own.layer_indexes()})
            else:
                mine = collections.Counter(instance.cell.name for instance in inner.each_inst())
                theirs = collections.Counter(instance.cell.name for instance in own_top.each_inst())
            mine, theirs = +mine, +theirs
            if mine != theirs:
                changed = sorted(key for key in set(mine) | set(theirs) if mine[key] != theirs[key])
                differences.append(f"{arguments.block} {kind} differ from its own layout on {', '.join(changed[:5])}")

summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
if abstracts:
    summary += "; SRAMs without layout, which the platform ships as abstracts only: " + \
        ", ".join(f"{name} x{count}" for name, count in sorted(abstracts.items()))
report("handoff_gds", differences, f"top cell {level}: {summary}; cells as placed in final.v")

# LIBERTY PINS AGAINST THE LEF
differences = []
expected = {}
for name, pin in pins.items():
    expected[name] = {"POWER": "power", "GROUND": "ground"}.get(pin["use"],
                                                                {"INPUT": "input", "OUTPUT": "output", "INOUT": "bidirect"}.get(pin["direction"], pin["direction"]))
for path in arguments.liberty_pins:
    corner = re.sub(r"\.pins$", "", path.split("/")[-1])
    try:
        found = dict(line.split() for line in open(path) if line.strip())
    except (OSError, ValueError) as error:
        give_up("handoff_liberty_pins", error)
    for name in sorted(set(expected) - set(found)):
        differences.append(f"{corner}: {name} missing")
    for name in sorted(set(found) - set(expected)):
        differences.append(f"{corner}: {name} not in the LEF")
    for name in sorted(set(found) & set(expected)):
        if found[name] != expected[name]:
            differences.append(f"{corner}: {name} {found[name]}, the LEF {expected[name]}")
report("handoff_liberty_pins", differences, f"{len(expected)} pins in each of {len(arguments.liberty_pins)} corners, as the LEF")

sys.exit(failed)

import argparse
import collections
import csv
import statistics

# Buffers that the router inserts are known by the prefix of their name. A
# repair buffer that the stage before repair already holds came from timed
# global placement, whatever its prefix.
REASONS = {
    "load_slew": "slew",
    "max_length": "length",
    "max_cap": "capacitance",
    "fanout": "fanout",
    "split": "setup",
    "rebuffer": "setup",
    "hold": "hold",
}
PORT_BUFFERS = ("input", "output", "scan_out_buffer")
REASON_ORDER = ["slew", "length", "capacitance", "fanout", "placement", "setup", "hold"]
CLASS_ORDER = ["issue bus", "delay bus", "crossbar", "configuration and hazard", "SRAM inputs",
               "host link", "scan", "tie constants", "others"]
LENGTH_BINS = [25, 50, 100, 200]

# Tile pins by class, as the interface note names them
TILE_INPUTS = [
    ("issue_delay", "delay bus"),
    ("issue_", "issue bus"),
    ("xin_", "crossbar"),
    ("cfg_", "configuration and hazard"),
    ("ctl_", "configuration and hazard"),
    ("rst_n", "configuration and hazard"),
    ("scan_", "scan"),
]
TILE_OUTPUTS = [
    ("xout_", "crossbar"),
    ("hz_", "configuration and hazard"),
    ("cfg_", "configuration and hazard"),
    ("ctl_", "configuration and hazard"),
    ("scan_", "scan"),
]
SCAN_PINS = ("SI", "scan_in", "scan_out", "scan_en")


# LEF
def read_lefs(paths):
    """Size, class and pins (direction and the centre of the first shape) of every macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        in_port = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "INPUT", "centre": None}
                    masters[name]["pins"][words[1]] = pin
                elif pin is None:
                    continue
                elif words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "PORT":
                    in_port = True
                elif in_port and words[0] == "RECT" and pin["centre"] is None:
                    values = [float(word) for word in words[1:5]]
                    pin["centre"] = ((values[0] + values[2]) / 2, (values[1] + values[3]) / 2)
                elif words[0] == "END" and len(words) == 1:
                    in_port = False
                elif words[0] == "END":
                    pin = None
    return masters


# DEF
def statements(def_file, section):
    """Statements of one DEF section, each as a list of words."""
    words = []
    for line in def_file:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            return
        words.extend(stripped.split())
        if stripped.endswith(";"):
            yield words
            words = []


def read_def(path, masters):
    """Placement, ports and connections of a DEF, in the order the format gives them."""
    layout = {"path": path, "units": 1000.0, "insts": {}, "ports": {}, "nets": {}}
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = float(words[3])
            elif words[0] == "COMPONENTS":
                for statement in statements(def_file, "COMPONENTS"):
                    name, master = statement[1], statement[2]
                    if master not in masters:
                        raise ValueError(f"{path}: no LEF gives {master}, the master of {name}")
                    location = None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "COVER"):
                            location = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                    layout["insts"][name] = (master, location)
            elif words[0] == "PINS":
                for statement in statements(def_file, "PINS"):
                    port = {"direction": "INPUT", "location": None}
                    for index, word in enumerate(statement):
                        if word == "DIRECTION":
                            port["direction"] = statement[index + 1]
                        elif word in ("PLACED", "FIXED"):
                            port["location"] = (int(statement[index + 2]), int(statement[index + 3]))
                    layout["ports"][statement[1]] = port
            elif words[0] == "NETS":
                for statement in statements(def_file, "NETS"):
                    pins = []
                    index = 2
                    while index + 3 < len(statement) and statement[index] == "(":
                        pins.append((statement[index + 1], statement[index + 2]))
                        index += 4
                    layout["nets"][statement[1]] = pins
    if not layout["nets"]:
        raise ValueError(f"{path} has no NETS section")
    return layout


def pin_location(layout, masters, inst, pin):
    """Pin position in microns: a block's pin shape, else the cell's centre."""
    units = layout["units"]
    if inst == "PIN":
        location = layout["ports"][pin]["location"]
        return None if location is None else (location[0] / units, location[1] / units)
    master_name, location = layout["insts"][inst]
    if location is None:
        return None
    master = masters[master_name]
    x, y, orient = location[0] / units, location[1] / units, location[2]
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    centre = master["pins"].get(pin, {}).get("centre")
    if not master["class"].startswith("BLOCK") or centre is None:
        return x + width / 2, y + height / 2
    px, py = centre
    if orient in ("FN", "S"):
        px = width - px
    if orient in ("FS", "S"):
        py = height - py
    return x + px, y + py


def connectivity(layout, masters):
    """Driver and loads of every net, and the net on every connected pin."""
    drivers = {}
    loads = collections.defaultdict(list)
    net_of = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                drives = layout["ports"][pin]["direction"] == "INPUT"
            else:
                drives = masters[layout["insts"][inst][0]]["pins"].get(pin, {}).get("direction") == "OUTPUT"
            if drives:
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
            net_of[(inst, pin)] = net
    return drivers, loads, net_of


# BUFFER TREES
def buffer_prefix(name):
    for prefix in list(REASONS) + list(PORT_BUFFERS):
        if name.startswith(prefix) and name[len(prefix):len(prefix) + 1].isdigit():
            return prefix
    return None


class Trees:
    """Walks through inserted buffers to the original driver and loads of a net."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.drivers, self.loads, self.net_of = connectivity(layout, masters)
        self.buffer_pins = {}
        for name, (master, _) in layout["insts"].items():
            if buffer_prefix(name) is None:
                continue
            pins = masters[master]["pins"]
            inputs = [pin for pin, shape in pins.items() if shape["direction"] == "INPUT"]
            outputs = [pin for pin, shape in pins.items() if shape["direction"] == "OUTPUT"]
            if len(inputs) == 1 and len(outputs) == 1:
                self.buffer_pins[name] = (inputs[0], outputs[0])
        self.sink_cache = {}

    def is_buffer(self, inst):
        return inst in self.buffer_pins

    def root(self, net):
        """Original driver pin and net above a chain of inserted buffers."""
        seen = set()
        while True:
            driver = self.drivers.get(net)
            if driver is None or not self.is_buffer(driver[0]) or net in seen:
                return driver, net
            seen.add(net)
            net = self.net_of.get((driver[0], self.buffer_pins[driver[0]][0]))
            if net is None:
                return driver, net

    def sinks(self, net):
        """Loads of a net below every inserted buffer."""
        if net in self.sink_cache:
            return self.sink_cache[net]
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if self.is_buffer(inst):
                    output = self.net_of.get((inst, self.buffer_pins[inst][1]))
                    if output is not None:
                        pending.append(output)
                else:
                    found.append((inst, pin))
        self.sink_cache[net] = found
        return found


# CLASSES
def master_of(layout, inst):
    return None if inst == "PIN" else layout["insts"][inst][0]


def pin_class(table, pin):
    base = pin.split("[")[0]
    for prefix, name in table:
        if base.startswith(prefix):
            return name
    return None


def net_class(layout, driver, sinks):
    """Class of a buffer from the original driver of its net and the loads below it."""
    if driver is None:
        return "others"
    driver_master = master_of(layout, driver[0]) or ""
    if driver_master.startswith(("TIEHI", "TIELO")):
        return "tie constants"
    if driver[0] == "PIN" and driver[1].startswith("scan_"):
        return "scan"
    if sinks and all(pin.split("[")[0] in SCAN_PINS for _, pin in sinks):
        return "scan"
    for inst, pin in sinks:
        if master_of(layout, inst) == "twe_tile":
            found = pin_class(TILE_INPUTS, pin)
            if found and found != "scan":
                return found
    if driver_master == "twe_tile":
        found = pin_class(TILE_OUTPUTS, driver[1])
        if found:
            return found
    if any((master_of(layout, inst) or "").startswith("fakeram") for inst, _ in sinks):
        return "SRAM inputs"
    if driver_master.startswith("fakeram"):
        if driver[0].startswith("u_imem"):
            return "issue bus"
        if driver[0].startswith("u_dmem"):
            return "delay bus"
        return "host link"
    names = [driver[0] if driver[0] != "PIN" else driver[1]] + \
        [inst if inst != "PIN" else pin for inst, pin in sinks]
    if any(name.startswith(("u_host_link", "host_")) for name in names):
        return "host link"
    return "others"


def driver_kind(layout, masters, driver):
    if driver is None:
        return "none"
    if driver[0] == "PIN":
        return "port"
    master = master_of(layout, driver[0])
    if master == "twe_tile":
        return "tile"
    if master.startswith("fakeram"):
        return "SRAM"
    if master.startswith(("DFF", "SDF")):
        return "register"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    return "logic"


def length_bin(length):
    if length is None:
        return "unplaced"
    lower = 0
    for upper in LENGTH_BINS:
        if length < upper:
            return f"{lower}-{upper}"
        lower = upper
    return f">={lower}"


def bin_names():
    names = []
    lower = 0
    for upper in LENGTH_BINS:
        names.append(f"{lower}-{upper}")
        lower = upper
    return names + [f">={lower}", "unplaced"]


def net_length(before, layout, masters, driver, sinks):
    """Longest Manhattan distance from the driver to a load, where the stage before repair placed them."""
    def place(inst, pin):
        if inst == "PIN" or inst in before["insts"]:
            return pin_location(before, masters, inst, pin)
        return pin_location(layout, masters, inst, pin)
    start = place(*driver)
    ends = [place(inst, pin) for inst, pin in sinks]
    ends = [end for end in ends if end is not None]
    if start is None or not ends:
        return None
    return max(abs(end[0] - start[0]) + abs(end[1] - start[1]) for end in ends)


# TABLES
def print_table(title, rows, columns, counts, total_label="total"):
    print(title)
    width = max(len(row) for row in rows + [total_label]) + 2
    header = "".ljust(width) + "".join(column.rjust(12) for column in columns + [total_label])
    print(header)
    for row in rows + [total_label]:
        if row == total_label:
            values = [sum(counts[name][column] for name in rows) for column in columns]
        else:
            values = [counts[row][column] for column in columns]
        print(row.ljust(width) + "".join(f"{value:12d}" for value in values) + f"{sum(values):12d}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="layout whose buffers are counted")
    parser.add_argument("--before", required=True, help="layout of the stage before repair, for net lengths")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", help="CSV with one line for each net that holds a buffer")
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    layout = read_def(arguments.layout, masters)
    before = read_def(arguments.before, masters)
    trees = Trees(layout, masters)

    by_reason = collections.defaultdict(collections.Counter)
    by_length = collections.defaultdict(collections.Counter)
    reason_length = collections.defaultdict(collections.Counter)
    nets = {}
    port_buffers = 0
    for name, (input_pin, output_pin) in trees.buffer_pins.items():
        prefix = buffer_prefix(name)
        if prefix in PORT_BUFFERS:
            port_buffers += 1
            continue
        reason = "placement" if name in before["insts"] and prefix != "hold" else REASONS[prefix]
        input_net = trees.net_of.get((name, input_pin))
        output_net = trees.net_of.get((name, output_pin))
        driver, root_net = trees.root(input_net)
        sinks = trees.sinks(output_net) if output_net else []
        kind = net_class(layout, driver, sinks)
        if (root_net, kind) not in nets:
            root_sinks = trees.sinks(root_net) if root_net else []
            length = net_length(before, layout, masters, driver, root_sinks) if driver else None
            nets[(root_net, kind)] = {"net": root_net, "class": kind, "length": length,
                              "driver": "/".join(driver) if driver else "",
                              "driver_master": master_of(layout, driver[0]) if driver else "",
                              "driver_kind": driver_kind(layout, masters, driver),
                              "loads": len(root_sinks), "reasons": collections.Counter()}
        record = nets[(root_net, kind)]
        record["reasons"][reason] += 1
        by_reason[kind][reason] += 1
        if reason != "hold":
            by_length[kind][length_bin(record["length"])] += 1
            reason_length[reason][length_bin(record["length"])] += 1

    repair_total = sum(sum(counter[reason] for reason in REASON_ORDER if reason != "hold") for counter in by_reason.values())
    hold_total = sum(counter["hold"] for counter in by_reason.values())
    print(f"{arguments.layout}: {repair_total} repair buffers, {hold_total} hold buffers and {port_buffers} port buffers")
    print(f"net lengths from {arguments.before}, driver to farthest load, Manhattan, in um")
    print()
    classes = [name for name in CLASS_ORDER if name in by_reason] + sorted(set(by_reason) - set(CLASS_ORDER))
    print_table("buffers by class and reason", classes, REASON_ORDER, by_reason)
    print_table("repair buffers (hold aside) by class and net length", classes, bin_names(), by_length)
    print_table("repair buffers (hold aside) by reason and net length",
                [reason for reason in REASON_ORDER if reason in reason_length], bin_names(), reason_length)

    print("nets with repair buffers (hold aside) by class")
    print(f"{'':28s}{'nets':>8s}{'buffers':>9s}{'per net':>9s}{'median um':>11s}{'loads':>7s}  drivers")
    for kind in classes:
        records = [record for record in nets.values()
                   if record["class"] == kind and sum(record["reasons"].values()) > record["reasons"]["hold"]]
        if not records:
            continue
        buffers = sum(sum(record["reasons"].values()) - record["reasons"]["hold"] for record in records)
        lengths = [record["length"] for record in records if record["length"] is not None]
        loads = statistics.median(record["loads"] for record in records)
        masters_seen = collections.Counter(f"{record['driver_kind']} {record['driver_master'] or ''}".strip()
                                           for record in records)
        common = ", ".join(f"{name} {count}" for name, count in masters_seen.most_common(3))
        median = statistics.median(lengths) if lengths else float("nan")
        print(f"{kind:28s}{len(records):8d}{buffers:9d}{buffers / len(records):9.2f}{median:11.1f}{loads:7.0f}  {common}")
    print()

    if arguments.nets:
        with open(arguments.nets, "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(["net", "class", "length_um", "driver", "driver_master", "driver_kind", "loads"] + REASON_ORDER)
            for record in sorted(nets.values(), key=lambda record: (record["class"], record["net"])):
                length = "" if record["length"] is None else f"{record['length']:.1f}"
                writer.writerow([record["net"], record["class"], length, record["driver"], record["driver_master"],
                                 record["driver_kind"], record["loads"]] + [record["reasons"][reason] for reason in REASON_ORDER])


if __name__ == "__main__":
    main()

import argparse
import collections
import pathlib
import re
import sys

import power_saif

parser = argparse.ArgumentParser()
parser.add_argument("--saif", required=True, help="activity of one part of one run")
parser.add_argument("--netlist", required=True, help="final netlist of the part")
parser.add_argument("--cells", required=True, help="cell models, for the pin directions")
parser.add_argument("--macros", nargs="*", default=[], help="models or netlists of the macros")
parser.add_argument("--blocks", nargs="*", default=[], help="instances of hardened blocks, whose nets the block's own file counts")
parser.add_argument("--list", required=True, help="every signal at x, written here")
parser.add_argument("--config", required=True, help="sign-off configuration that the result lines name")
parser.add_argument("--title", required=True)
parser.add_argument("--depth", type=int, default=2, help="scope levels kept in the summary")
arguments = parser.parse_args()


def give_up(reason):
    print(f"CHECK {arguments.config}.power_unknown: FAIL not measured: {reason}")
    sys.exit(1)


# PIN DIRECTIONS
# The project's flop and clock gate models are written through macros, so
# their outputs are taken from the macro's name.
MACRO_OUTPUTS = {"TWE_CLOCK_GATE": ["GCLK"], "TWE_SCAN_FLOP": ["QN"], "TWE_FLOP": ["QN"]}
KEYWORDS = {"input", "output", "inout", "logic", "wire", "reg"}
outputs = collections.defaultdict(set)
try:
    for path in [arguments.cells] + arguments.macros:
        text = re.sub(r"//[^\n]*", "", pathlib.Path(path).read_text())
        for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)\bendmodule", text, re.M | re.S):
            for names in re.findall(r"\boutput\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+(?:\s*,\s*\w+)*)", body):
                outputs[module] |= {name.strip() for name in names.split(",")} - KEYWORDS
        for macro, module in re.findall(r"^`(TWE_\w+)\((\w+)", text, re.M):
            outputs[module] |= set(MACRO_OUTPUTS.get(macro, []))
    netlist = re.sub(r"//[^\n]*", "", pathlib.Path(arguments.netlist).read_text())
    duration, signals = power_saif.read(arguments.saif)
except (OSError, ValueError) as error:
    give_up(error)


# NETLIST
# Every net gets its driver, and every cell its pins. Escaped names lose their
# backslash, as they do in the activity file.
def plain(name):
    return name.replace("\\", "").strip()


def bits(connection):
    connection = connection.strip()
    if connection.startswith("{"):
        return [plain(part) for part in connection[1:-1].split(",")]
    return [plain(connection)] if connection else []


body = netlist[netlist.index(";", netlist.index("module")) + 1:]
ports = {}
cells = {}
driver = {}
for statement in body.split(";"):
    statement = statement.strip()
    words = statement.split(None, 2)
    if not words or words[0] in ("endmodule", "wire"):
        continue
    if words[0] in ("input", "output"):
        for name in re.findall(r"(\S+)\s*$", statement):
            ports[plain(name)] = words[0]
        continue
    if words[0] == "assign":
        target, source = statement[len("assign"):].split("=")
        driver[plain(target)] = ("assign", "buffer", [("A", plain(source))])
        continue
    if len(words) < 3:
        continue
    cell_type, name = words[0], plain(words[1])
    pins = []
    for pin, connection in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*)\)", words[2]):
        nets = bits(connection)
        for index, net in enumerate(nets):
            pins.append((pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]", net))
    cells[name] = (cell_type, pins)
    for pin, net in pins:
        if pin.split("[")[0] in outputs.get(cell_type, ()):
            driver[net] = (name, cell_type, pin)
block_types = {cells[name][0] for name in arguments.blocks if name in cells}
pin_net = {(name, pin): net for name, (cell_type, pins) in cells.items() for pin, net in pins}


# KINDS
# A register's reset is read from the suffix that synthesis gives its name,
# and its clock is traced back through the clock tree's buffers to a clock
# gate or a port.
def scope_of(name):
    name = re.sub(r"\$.*$", "", name)
    return name.rsplit(".", 1)[0] if "." in name else ""


def clock_source(net):
    for _ in range(200):
        if net not in driver:
            return "port" if net.split("[")[0] in ports else "undriven"
        name, cell_type, pin = driver[net]
        if cell_type.startswith("ICG"):
            return "gate"
        if not re.match(r"(BUF|INV|CKINV|HB)", cell_type) and name != "assign":
            return "logic"
        inputs = [net for pin, net in cells[name][1] if pin == "A"] if name != "assign" else [driver[net][2][0][1]]
        if not inputs:
            return "logic"
        net = inputs[0]
    return "loop"


def source_kind(net):
    if net not in driver:
        port = net.split("[")[0]
        return ("input port" if ports.get(port) == "input" else "undriven net"), f"port {port}"
    name, cell_type, pin = driver[net]
    if re.match(r"(SDF|DFF)", cell_type):
        reset = "with reset" if "$_SDFF" in name else "without reset"
        clock = clock_source(next((net for pin, net in cells[name][1] if pin == "CLK"), ""))
        gated = ", clock-gated" if clock == "gate" else ""
        return f"register {reset}{gated}", scope_of(name)
    if cell_type.startswith("fakeram"):
        return "SRAM output", scope_of(name)
    if cell_type in block_types:
        return "hardened block output", name
    if cell_type.startswith("TIE"):
        return "tie cell", ""
    return None, scope_of(name)


unknown_nets = {signal.name for signal in signals if not signal.path and signal.unknown}


# Logic at x is put down to the sources at x in its fan-in cone.
def sources_of(net):
    found = set()
    scopes = collections.Counter()
    seen = {net}
    pending = [net]
    while pending:
        current = pending.pop()
        kind, scope = source_kind(current)
        if kind:
            found.add(kind)
            scopes[scope] += 1
            continue
        name, cell_type, pin = driver[current]
        inputs = [input_net for input_pin, input_net in (cells[name][1] if name != "assign" else driver[current][2])
                  if input_pin.split("[")[0] not in outputs.get(cell_type, ())]
        for input_net in inputs:
            if input_net in unknown_nets and input_net not in seen:
                seen.add(input_net)
                pending.append(input_net)
    if not found:
        return "logic at x with no source at x", ""
    return "logic fed by " + " and ".join(sorted(found)), scopes.most_common(1)[0][0]


kind_of_net = {}
for net in unknown_nets:
    kind, scope = source_kind(net)
    kind_of_net[net] = (kind, scope) if kind else sources_of(net)


# SUMMARY
def short(scope):
    return re.sub(r"\[\d+\]", "[*]", ".".join(scope.split(".")[:arguments.depth])) or "(no scope)"


rows = []
block_nets = collections.Counter()
for signal in signals:
    if not signal.unknown:
        continue
    if not signal.path:
        kind, scope = kind_of_net[signal.name]
        place = "net"
        net = signal.name
    elif signal.path[0] in arguments.blocks:
        block_nets[signal.path[0]] += 1
        continue
    else:
        cell = signal.path[0]
        net = pin_net.get((cell, signal.name))
        place = "pin"
        if net is None:
            # A wire inside the cell's model is put down to the cell's output.
            place = "wire inside a cell"
            cell_type, pins = cells.get(cell, ("", []))
            net = next((net for pin, net in pins if pin.split("[")[0] in outputs.get(cell_type, ())), None)
        kind, scope = kind_of_net.get(net, ("inside a cell whose output is known", scope_of(cell)))
    rows.append(("/".join(signal.path + (signal.name,)), place, signal.unknown / duration, signal.toggles, kind, scope, net or ""))

listing = pathlib.Path(arguments.list)
with listing.open("w") as out:
    out.write("signal\tplace\tx_share\ttoggles\tkind\tscope\tnet\n")
    for row in sorted(rows, key=lambda row: (row[4], row[5], row[0])):
        out.write(f"{row[0]}\t{row[1]}\t{row[2]:.4f}\t{row[3]}\t{row[4]}\t{row[5]}\t{row[6]}\n")

places = ("net", "pin", "wire inside a cell")
count = collections.Counter(row[1] for row in rows)
print(f"{arguments.title}: {len(rows) + sum(block_nets.values())} of {len(signals)} signals at x for part of the window: "
      f"{count['net']} nets, {count['pin']} cell pins, {count['wire inside a cell']} wires inside cell models"
      + (f", {sum(block_nets.values())} nets inside {len(block_nets)} hardened blocks (the block's own file counts them)"
         if block_nets else ""))
by_kind = collections.defaultdict(collections.Counter)
share = collections.Counter()
by_scope = collections.defaultdict(collections.Counter)
kinds_of_scope = collections.defaultdict(collections.Counter)
for row in rows:
    by_kind[row[4]][row[1]] += 1
    share[row[4]] += row[2]
    by_scope[short(row[5])][row[1]] += 1
    kinds_of_scope[short(row[5])][row[4]] += 1
print(f"  {'kind':<64} {'nets':>6} {'pins':>6} {'wires':>6} {'x share':>8}")
for kind, counts in sorted(by_kind.items(), key=lambda item: -sum(item[1].values())):
    print(f"  {kind:<64} " + " ".join(f"{counts[place]:>6}" for place in places)
          + f" {share[kind] / sum(counts.values()):>8.3f}")
print(f"  {'scope':<64} {'nets':>6} {'pins':>6} {'wires':>6}  main kind")
for scope, counts in sorted(by_scope.items(), key=lambda item: -sum(item[1].values())):
    print(f"  {scope:<64} " + " ".join(f"{counts[place]:>6}" for place in places)
          + f"  {kinds_of_scope[scope].most_common(1)[0][0]}")

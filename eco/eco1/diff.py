"""Functional difference between the routed netlist and a new synthesis.

Both netlists are cut at the same points: ports, register outputs, clock
gate outputs and the outputs of macros and hardened blocks, all matched by
name. Every net is simulated on the same random values at the cut points.
An end point (register data, clock gate enable, macro input, output port)
whose value differs has changed. Its cone is copied from the new netlist,
down to nets whose values some net of the routed netlist already has, and
the old cells that nothing reads any more are removed.
"""

import argparse
import ast
import gzip
import random
import re
import subprocess
import sys
from collections import defaultdict

# LIBERTY

FUNCTION_TOKENS = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[!*+^()&|']|\S)")


def parse_function(text):
    """Returns a Python expression over pin names for a Liberty function."""
    tokens = [token for token in FUNCTION_TOKENS.findall(text)]
    out = []
    previous = None
    for token in tokens:
        operand = re.match(r"[A-Za-z_(]", token) or token == "!"
        # Liberty takes a space between operands as AND.
        if operand and previous is not None and (re.match(r"[A-Za-z0-9_)]", previous) or previous == "'"):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "*" or token == "&":
            out.append("&")
        elif token == "+" or token == "|":
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "'":
            raise ValueError("postfix negation in %r" % text)
        elif token in ("(", ")"):
            out.append(token)
        elif token in ("0", "1"):
            out.append("ZERO" if token == "0" else "ONE")
        else:
            out.append("p_" + token)
        previous = token
    return " ".join(out)


def smt_expression(python_text, names):
    """Prefix form of a function from parse_function, pins renamed by names."""
    def walk(node):
        if isinstance(node, ast.BinOp):
            operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return "(%s %s %s)" % (operator, walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return "(not %s)" % walk(node.operand)
        if isinstance(node, ast.Name):
            if node.id == "ZERO":
                return "false"
            if node.id == "ONE":
                return "true"
            return names[node.id[2:]]
        raise ValueError("unexpected term in %r" % python_text)
    return walk(ast.parse(python_text, mode="eval").body)


class Prover:
    """Equivalence of nets of both netlists over the shared cut points, by an SMT solver."""

    def __init__(self, models, seconds):
        self.lines = []
        self.names = {}
        self.cuts = {}
        self.seconds = seconds
        for tag, model in models.items():
            netlist = model.netlist
            for port, direction in netlist.ports.items():
                if direction == "input":
                    self.names[(tag, port)] = self.cut("port:" + port)
            for name in model.topological():
                master, pins = netlist.cells[name]
                cell = model.library[master]
                outputs = [(pin, refs) for pin, refs in pins.items() if cell["pins"][pin] == "output"]
                if cell["kind"] != "comb":
                    for pin, refs in outputs:
                        for bit, net in model.pin_bits(pin, refs):
                            self.names[(tag, net)] = self.cut("%s/%s" % (name, bit))
                    continue
                inputs = {}
                for pin, refs in pins.items():
                    if cell["pins"][pin] == "input":
                        inputs[pin] = self.term(tag, refs[0]) if refs else "false"
                for pin, refs in outputs:
                    if not refs or pin not in cell["functions"]:
                        continue
                    symbol = "%s%d" % (tag, len(self.names))
                    self.names[(tag, refs[0])] = symbol
                    expression = smt_expression(parse_function(cell["functions"][pin]), inputs)
                    self.lines.append("(define-fun %s () Bool %s)" % (symbol, expression))

    def cut(self, key):
        if key not in self.cuts:
            self.cuts[key] = "c%d" % len(self.cuts)
            self.lines.append("(declare-const %s Bool)" % self.cuts[key])
        return self.cuts[key]

    def term(self, tag, net):
        if net == "1'b0":
            return "false"
        if net == "1'b1":
            return "true"
        if (tag, net) not in self.names:
            raise SystemExit("net %s of the %s netlist has no driver" % (net, tag))
        return self.names[(tag, net)]

    def equal(self, pairs, negate=False):
        """For each pair ((tag, net), (tag, net)): True if equal (or complements), False if not."""
        if not pairs:
            return []
        script = list(self.lines)
        for first, second in pairs:
            second_term = "(not %s)" % self.term(*second) if negate else self.term(*second)
            script.append("(push)(assert (not (= %s %s)))(check-sat)(pop)" % (self.term(*first), second_term))
        result = subprocess.run(["z3", "-in", "-T:%d" % self.seconds], input="\n".join(script) + "\n",
                                capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(pairs) or any(a not in ("sat", "unsat") for a in answers):
            raise SystemExit("the solver answered %d of %d queries: %s %s" % (
                len(answers), len(pairs), result.stdout[-300:], result.stderr[-300:]))
        return [answer == "unsat" for answer in answers]


def read_liberty(paths):
    """Cells by name: pin directions, output functions and the cell's kind."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            kind = "comb"
            if re.search(r"\n\s*(ff|latch|statetable)\s*\(", body):
                kind = "state"
            pins = {}
            functions = {}
            for pin in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", body):
                segment = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(input|output|inout)", segment)
                if not direction:
                    continue
                pins[pin.group(2)] = direction.group(1)
                if direction.group(1) == "output":
                    # The function belongs to this pin only if it comes before the next pin.
                    next_pin = re.search(r"\n\s*(pin|bus)\s*\(", segment)
                    limit = next_pin.start() if next_pin else len(segment)
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", segment[:limit])
                    if function:
                        functions[pin.group(2)] = function.group(1)
            if kind == "comb" and not functions:
                kind = "macro"
            if kind == "comb" and any(re.search(r"\bI?QN?\b|IQ", f) for f in functions.values()):
                kind = "state"
            cells[name] = {"pins": pins, "functions": functions, "kind": kind}
    return cells


# NETLIST

TOKENS = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bh][0-9a-fA-FxXzZ]+)|(\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for escaped, name, constant, number, other in TOKENS.findall(text + " "):
        if escaped:
            yield ("id", escaped)
        elif name:
            yield ("id", name)
        elif constant:
            yield ("const", constant)
        elif number:
            yield ("num", number)
        else:
            yield ("op", other)


class Netlist:
    def __init__(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            tokens = list(tokenize(handle.read()))
        self.ports = {}
        self.cells = {}
        self.order = []
        position = 0

        def take():
            nonlocal position
            token = tokens[position]
            position += 1
            return token

        def peek():
            return tokens[position]

        def net_ref():
            kind, value = take()
            if kind == "const":
                bits = value.split("'")[1]
                if bits not in ("b0", "b1"):
                    raise ValueError("constant %s" % value)
                return ["1'" + bits]
            if kind == "op" and value == "{":
                refs = []
                while True:
                    refs.extend(net_ref())
                    kind, value = take()
                    if value == "}":
                        return refs
            name = value
            if peek() == ("op", "["):
                take()
                index = take()[1]
                take()
                name = "%s[%s]" % (name, index)
            return [name]

        while position < len(tokens):
            kind, value = take()
            if value == "module":
                self.top = take()[1]
                while take() != ("op", ";"):
                    pass
            elif value in ("input", "output", "inout", "wire"):
                width = None
                if peek() == ("op", "["):
                    take()
                    msb = int(take()[1])
                    take()
                    lsb = int(take()[1])
                    take()
                    width = (msb, lsb)
                while True:
                    name = take()[1]
                    if value != "wire":
                        if width:
                            step = -1 if width[0] >= width[1] else 1
                            for index in range(width[0], width[1] + step, step):
                                self.ports["%s[%d]" % (name, index)] = value
                        else:
                            self.ports[name] = value
                    if take() == ("op", ";"):
                        break
            elif value == "assign":
                raise ValueError("assign statements are not expected")
            elif value == "endmodule":
                break
            elif kind == "id":
                master = value
                name = take()[1]
                take()
                pins = {}
                while True:
                    kind, token = take()
                    if token == ")":
                        break
                    if token == ",":
                        continue
                    pin = take()[1]
                    take()
                    if peek() == ("op", ")"):
                        refs = []
                    else:
                        refs = net_ref()
                    take()
                    pins[pin] = refs
                take()
                self.cells[name] = (master, pins)
                self.order.append(name)


# MODEL
# Each net is an integer of WIDTH random bits, one bit a sample.

class Model:
    def __init__(self, netlist, library, width, seed, clocks):
        self.netlist = netlist
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.drivers = {}
        self.loads = defaultdict(list)
        self.sources = {}
        self.ends = {}
        self.clock_ports = set(clocks)
        for name in netlist.order:
            master, pins = netlist.cells[name]
            cell = library.get(master)
            if cell is None:
                raise SystemExit("no Liberty cell for %s (%s)" % (master, name))
            for pin, refs in pins.items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    bits = [d for p, d in cell["pins"].items() if p.startswith(pin + "[")]
                    direction = bits[0] if bits else None
                    cell["pins"][pin] = direction
                if direction is None:
                    raise SystemExit("%s has no pin %s (%s)" % (master, pin, name))
                for bit, net in self.pin_bits(pin, refs):
                    if direction == "output":
                        if net in self.drivers:
                            raise SystemExit("net %s has two drivers" % net)
                        self.drivers[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))

    @staticmethod
    def pin_bits(pin, refs):
        if len(refs) == 1:
            return [(pin, refs[0])]
        return [("%s[%d]" % (pin, len(refs) - 1 - index), net) for index, net in enumerate(refs)]

    def cut_key(self, cell_name, bit):
        master = self.netlist.cells[cell_name][0]
        return "%s/%s" % (cell_name, bit) if self.library[master]["kind"] != "comb" else None

    def simulate(self, values):
        """values: cut key to sample integer. Returns net to sample integer."""
        nets = {"1'b0": 0, "1'b1": self.mask}
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                nets[port] = values.setdefault("port:" + port, random.getrandbits(self.width))
        compiled = {}
        order = self.topological()
        for name in order:
            master, pins = self.netlist.cells[name]
            cell = self.library[master]
            if cell["kind"] != "comb":
                for pin, refs in pins.items():
                    if cell["pins"][pin] != "output":
                        continue
                    for bit, net in self.pin_bits(pin, refs):
                        nets[net] = values.setdefault("%s/%s" % (name, bit), random.getrandbits(self.width))
        for name in order:
            master, pins = self.netlist.cells[name]
            cell = self.library[master]
            if cell["kind"] != "comb":
                continue
            scope = {"ZERO": 0, "ONE": self.mask}
            for pin, refs in pins.items():
                if cell["pins"][pin] == "input":
                    scope["p_" + pin] = nets[refs[0]] if refs else 0
            for pin, function in cell["functions"].items():
                if pin not in pins or not pins[pin]:
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile(parse_function(function), master, "eval")
                nets[pins[pin][0]] = eval(compiled[key], {}, scope) & self.mask
        return nets

    def topological(self):
        """Combinational cells after the cells that drive their inputs."""
        if hasattr(self, "_order"):
            return self._order
        state = {}
        order = []
        for root in self.netlist.order:
            if root in state:
                continue
            stack = [(root, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if name in state:
                    if state[name] == 1:
                        pass
                    continue
                state[name] = 1
                stack.append((name, True))
                master, pins = self.netlist.cells[name]
                cell = self.library[master]
                if cell["kind"] != "comb":
                    continue
                for pin, refs in pins.items():
                    if cell["pins"][pin] != "input" or not refs:
                        continue
                    driver = self.drivers.get(refs[0])
                    if driver and driver[0] not in state:
                        stack.append((driver[0], False))
                    elif driver and state.get(driver[0]) == 1 and self.library[self.netlist.cells[driver[0]][0]]["kind"] == "comb":
                        raise SystemExit("combinational loop through %s" % name)
        self._order = order
        return order

    def end_points(self, skip_pins):
        """End point key to the net that it reads."""
        ends = {}
        for name in self.netlist.order:
            master, pins = self.netlist.cells[name]
            cell = self.library[master]
            if cell["kind"] == "comb":
                continue
            for pin, refs in pins.items():
                if cell["pins"][pin] != "input" or pin in skip_pins:
                    continue
                for bit, net in self.pin_bits(pin, refs):
                    ends["%s/%s" % (name, bit)] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                ends["port:" + port] = port
        return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="*", default=[])
    parser.add_argument("--skip-pin", nargs="*", default=["SE", "SI"], help="pins that only the layout has (scan)")
    parser.add_argument("--skip-port", nargs="*", default=[], help="outputs that only the layout drives (scan)")
    parser.add_argument("--width", type=int, default=32768)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seconds", type=int, default=3600, help="time-out of each solver run")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    library = read_liberty(arguments.lib)
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    old_model = Model(old, library, arguments.width, arguments.seed, arguments.clock)
    new_model = Model(new, library, arguments.width, arguments.seed, arguments.clock)

    # CUT POINTS
    # Cells with state, macros and blocks must be the same in both, by name.
    def state_cells(netlist):
        return {name for name in netlist.order if library[netlist.cells[name][0]]["kind"] != "comb"}

    old_state = state_cells(old)
    new_state = state_cells(new)
    faults = ["only in the routed netlist: %s" % name for name in sorted(old_state - new_state)]
    faults += ["only in the new netlist: %s" % name for name in sorted(new_state - old_state)]
    if faults:
        print("\n".join(faults[:50]))
        raise SystemExit("the netlists have different registers, clock gates or macros (%d)" % len(faults))
    if set(old.ports) != set(new.ports):
        raise SystemExit("the netlists have different ports")

    values = {}
    old_nets = old_model.simulate(values)
    new_nets = new_model.simulate(values)

    # CHANGED END POINTS
    skip_pins = set(arguments.skip_pin)
    old_ends = old_model.end_points(skip_pins)
    new_ends = new_model.end_points(skip_pins)
    skip_ports = {"port:" + p for p in old.ports if any(re.fullmatch(s.replace("*", ".*"), p) for s in arguments.skip_port)}
    changed = []
    alike = []
    for key in sorted(new_ends):
        if key in skip_ports:
            continue
        if key not in old_ends:
            raise SystemExit("end point %s is not in the routed netlist" % key)
        if old_nets[old_ends[key]] != new_nets[new_ends[key]]:
            changed.append(key)
        else:
            alike.append(key)

    # End points that agree on every sample are proved equal, or found to
    # differ on some value that the samples missed.
    prover = Prover({"o": old_model, "n": new_model}, arguments.seconds)
    proofs = prover.equal([(("o", old_ends[key]), ("n", new_ends[key])) for key in alike])
    rare = [key for key, equal in zip(alike, proofs) if not equal]
    print("end points that differ on samples: %d, found by proof: %d, proved equal: %d" % (
        len(changed), len(rare), len(alike) - len(rare)))
    changed = sorted(changed + rare)

    # MATCHES
    # A new net takes an old net of the same values. Values that are
    # constant over every sample match nothing but a tie.
    buffer_like = set()
    for master, cell in library.items():
        inputs = [p for p, d in cell["pins"].items() if d == "input"]
        if cell["kind"] == "comb" and len(cell["functions"]) == 1 and len(inputs) == 1:
            if parse_function(list(cell["functions"].values())[0]).strip() == "p_" + inputs[0]:
                buffer_like.add(master)
    by_value = {}
    for net, value in old_nets.items():
        if net.startswith("1'b") or value in (0, old_model.mask):
            continue
        driver = old_model.drivers.get(net)
        buffered = driver is not None and old.cells[driver[0]][0] in buffer_like
        if value not in by_value or (by_value[value][1] and not buffered):
            by_value[value] = (net, buffered)
    by_value = {value: entry[0] for value, entry in by_value.items()}

    # Candidate matches in the cones of the changed end points are proved
    # before any is taken.
    candidates = {}
    complements = {}
    seen = set()
    work = [new_ends[key] for key in changed]
    while work:
        net = work.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        driver = new_model.drivers.get(net)
        if driver is None or library[new.cells[driver[0]][0]]["kind"] != "comb":
            continue
        if new_nets[net] in by_value:
            candidates[net] = by_value[new_nets[net]]
        elif new_nets[net] ^ old_model.mask in by_value:
            complements[net] = by_value[new_nets[net] ^ old_model.mask]
        master, pins = new.cells[driver[0]]
        for pin, refs in pins.items():
            if library[master]["pins"][pin] == "input" and refs:
                work.append(refs[0])
    pairs = sorted(candidates.items())
    proofs = prover.equal([(("o", old_net), ("n", net)) for net, old_net in pairs])
    proved = {net: old_net for (net, old_net), equal in zip(pairs, proofs) if equal}

    # A net whose complement the routed netlist has takes an inverter.
    inverted = sorted(complements.items())
    proofs = prover.equal([(("o", old_net), ("n", net)) for net, old_net in inverted], negate=True)
    proved_inverted = {net: old_net for (net, old_net), equal in zip(inverted, proofs) if equal}
    print("complements matched on samples: %d, proved: %d" % (len(inverted), len(proved_inverted)))
    print("nets in the changed cones: %d, matched on samples: %d, proved equal: %d" % (
        len(seen), len(candidates), len(proved)))

    def old_net_of_cut(net):
        driver = new_model.drivers.get(net)
        if driver is None:
            return net if net in old.ports else None
        cell, bit = driver
        if library[new.cells[cell][0]]["kind"] == "comb":
            return None
        master, pins = old.cells[cell]
        for pin, refs in pins.items():
            for old_bit, old_net in old_model.pin_bits(pin, refs):
                if old_bit == bit:
                    return old_net
        raise SystemExit("no pin %s on %s in the routed netlist" % (bit, cell))

    added = {}
    new_nets_made = {}
    mapping = {}

    def map_net(net):
        if net in mapping:
            return mapping[net]
        if net.startswith("1'b"):
            mapping[net] = net
            return net
        cut = old_net_of_cut(net)
        if cut is not None:
            mapping[net] = cut
            return cut
        if net in proved:
            mapping[net] = proved[net]
            return mapping[net]
        if net in proved_inverted:
            name = arguments.prefix + "inverter_" + net.strip("_").replace(".", "_")
            net_name = arguments.prefix + "n" + net.strip("_").replace(".", "_")
            mapping[net] = net_name
            new_nets_made[net_name] = net
            added[name] = (arguments.inverter, {"A": proved_inverted[net], "Y": net_name}, "inverter of " + proved_inverted[net])
            return net_name
        cell, bit = new_model.drivers[net]
        master, pins = new.cells[cell]
        name = arguments.prefix + cell.strip("_").replace(".", "_")
        net_name = arguments.prefix + "n" + net.strip("_").replace(".", "_")
        mapping[net] = net_name
        new_nets_made[net_name] = net
        connections = {}
        for pin, refs in pins.items():
            if library[master]["pins"][pin] == "output":
                connections[pin] = net_name if refs and refs[0] == net else None
            else:
                connections[pin] = map_net(refs[0]) if refs else None
        added[name] = (master, connections, cell)
        return net_name

    sys.setrecursionlimit(100000)
    rewires = []
    for key in changed:
        target = map_net(new_ends[key])
        rewires.append((key, old_ends[key], target))

    # REWIRED PINS
    # A data pin behind a buffer chain that serves it alone keeps the chain,
    # which holds its hold padding: the chain's first buffer is rewired.
    pin_changes = []
    for key, old_net, target in rewires:
        if key.startswith("port:"):
            raise SystemExit("output port %s changed, which this script does not rewire" % key)
        cell, bit = key.split("/", 1)
        pin, net = bit, old_net
        while True:
            driver = old_model.drivers.get(net)
            if driver is None or len(old_model.loads[net]) != 1:
                break
            driver_cell = driver[0]
            if old.cells[driver_cell][0] not in buffer_like:
                break
            inputs = [p for p, d in library[old.cells[driver_cell][0]]["pins"].items() if d == "input"]
            cell, pin = driver_cell, inputs[0]
            net = old.cells[driver_cell][1][pin][0]
        if net == target:
            continue
        pin_changes.append((cell, pin, net, target))

    # DEAD CELLS
    loads = {net: list(entries) for net, entries in old_model.loads.items()}
    for cell, pin, net, target in pin_changes:
        loads[net].remove((cell, pin))
    removed = []
    work = [net for _, _, net, _ in pin_changes]
    used_by_patch = set()
    for master, connections, _ in added.values():
        used_by_patch.update(n for n in connections.values() if n)
    used_by_patch.update(target for _, _, _, target in pin_changes)
    while work:
        net = work.pop()
        if loads.get(net) or net in used_by_patch or net in old.ports:
            continue
        driver = old_model.drivers.get(net)
        if driver is None:
            continue
        cell = driver[0]
        master, pins = old.cells[cell]
        if library[master]["kind"] != "comb" or cell in removed:
            continue
        outputs = [refs[0] for pin, refs in pins.items() if library[master]["pins"][pin] == "output" and refs]
        if any(loads.get(o) or o in used_by_patch or o in old.ports for o in outputs):
            continue
        removed.append(cell)
        for pin, refs in pins.items():
            if library[master]["pins"][pin] == "input" and refs and not refs[0].startswith("1'b"):
                loads[refs[0]].remove((cell, pin))
                work.append(refs[0])

    # CHECK
    # The patched routed netlist must equal the new one at every changed end
    # point, by proof.
    check_old_cells = dict(old.cells)
    for cell in removed:
        del check_old_cells[cell]
    for cell, pin, net, target in pin_changes:
        master, pins = check_old_cells[cell]
        pins = dict(pins)
        if "[" in pin:
            raise SystemExit("rewiring a bus pin (%s/%s) is not supported" % (cell, pin))
        pins[pin] = [target]
        check_old_cells[cell] = (master, pins)
    for name, (master, connections, _) in added.items():
        check_old_cells[name] = (master, {p: ([n] if n else []) for p, n in connections.items()})
    patched = Netlist.__new__(Netlist)
    patched.ports = old.ports
    patched.cells = check_old_cells
    patched.order = list(check_old_cells)
    patched.top = old.top
    patched_model = Model(patched, library, 64, arguments.seed, arguments.clock)
    patched_ends = patched_model.end_points(skip_pins)
    check = Prover({"p": patched_model, "n": new_model}, arguments.seconds)
    proofs = check.equal([(("p", patched_ends[key]), ("n", new_ends[key])) for key in changed])
    if not all(proofs):
        failed = [key for key, equal in zip(changed, proofs) if not equal]
        raise SystemExit("the patched netlist differs at %d end points, first %s" % (len(failed), failed[0]))

    # PATCH
    # A net has changed if the patch adds it, removes it or changes its
    # pins: nets that the new cells read, rewired nets and the nets of the
    # removed cells.
    touched_nets = set(new_nets_made)
    for cell, pin, net, target in pin_changes:
        touched_nets.update([net, target])
    for master, connections, _ in added.values():
        touched_nets.update(net for net in connections.values() if net and not net.startswith("1'b"))
    for cell in removed:
        for pin, refs in old.cells[cell][1].items():
            touched_nets.update(net for net in refs if not net.startswith("1'b"))
    with open(arguments.patch, "w") as handle:
        for net in sorted(new_nets_made):
            handle.write("net %s\n" % net)
        for name in sorted(added):
            master, connections, origin = added[name]
            handle.write("cell %s %s\n" % (name, master))
            for pin in sorted(connections):
                if connections[pin]:
                    handle.write("connect %s %s %s\n" % (name, pin, connections[pin]))
        for cell, pin, net, target in pin_changes:
            handle.write("rewire %s %s %s %s\n" % (cell, pin, net, target))
        for cell in sorted(removed):
            handle.write("remove %s %s\n" % (cell, old.cells[cell][0]))

    with open(arguments.report, "w") as handle:
        handle.write("end points compared: %d\n" % len([k for k in new_ends if k not in skip_ports]))
        handle.write("end points changed: %d\n" % len(changed))
        handle.write("cells added: %d\n" % len(added))
        handle.write("cells removed: %d\n" % len(removed))
        handle.write("nets added: %d\n" % len(new_nets_made))
        handle.write("pins rewired: %d\n" % len(pin_changes))
        handle.write("changed cells: %d\n" % (len(added) + len(removed)))
        handle.write("changed nets: %d\n" % len(touched_nets))
        handle.write("patched netlist proved equal to the new one at every changed end point: yes\n")
        handle.write("\nCHANGED END POINTS\n")
        for key in changed:
            handle.write("%s\n" % key)
        handle.write("\nCELLS ADDED (name, cell, synthesis's instance)\n")
        for name in sorted(added):
            handle.write("%s %s %s\n" % (name, added[name][0], added[name][2]))
        handle.write("\nPINS REWIRED (cell, pin, old net, new net)\n")
        for change in pin_changes:
            handle.write("%s %s %s %s\n" % change)
        handle.write("\nCELLS REMOVED\n")
        for cell in sorted(removed):
            handle.write("%s %s\n" % (cell, old.cells[cell][0]))
    with open(arguments.report) as handle:
        print("".join(handle.readlines()[:9]), end="")


if __name__ == "__main__":
    main()

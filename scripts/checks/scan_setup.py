import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--config", required=True, help="sign-off configuration that the result lines name")
parser.add_argument("--scandef", required=True, help="chain definitions of the netlist that is shifted")
parser.add_argument("--block-scandef", help="chain definitions of a hardened level inside it")
parser.add_argument("--count", type=int, required=True)
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--source", required=True, help="the netlist, named in the result line")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def give_up(reason):
    print(f"CHECK {arguments.config}.scan_shift: FAIL not measured: {reason}")
    sys.exit(1)


# CHAIN DEFINITIONS
# Each chain of the SCANCHAINS section runs from scan_in[N] to scan_out[N].
# Its elements are flops, whose scan output QN inverts the bit, and at the
# cluster the tiles, whose own chain N stands in the element's place.
def read_scandef(path):
    try:
        words = open(path).read().split()
    except OSError as error:
        give_up(error)
    if "SCANCHAINS" not in words:
        give_up(f"{path} has no SCANCHAINS section")
    words = words[words.index("SCANCHAINS") + 3:]
    chains = {}
    position = 0
    while position < len(words) and words[position] != "END":
        if words[position] != "-":
            give_up(f"{path}: '{words[position]}' where a chain should start")
        name = words[position + 1]
        position += 2
        ends = {}
        elements = []
        section = None
        while words[position] != ";":
            word = words[position]
            if word == "+":
                section = words[position + 1]
                if section in ("START", "STOP"):
                    ends[section] = words[position + 2:position + 4]
                    position += 4
                else:
                    position += 2
            elif section in ("ORDERED", "FLOATING"):
                instance = word
                pins = {}
                position += 1
                while position < len(words) and words[position] == "(":
                    pins[words[position + 1]] = words[position + 2]
                    position += 4
                elements.append((instance, pins.get("IN"), pins.get("OUT")))
            else:
                position += 1
        position += 1
        start = re.fullmatch(r"PIN scan_in\[(\d+)\]", " ".join(ends.get("START", [])))
        stop = re.fullmatch(r"PIN scan_out\[(\d+)\]", " ".join(ends.get("STOP", [])))
        if not (start and stop and start.group(1) == stop.group(1)):
            give_up(f"{path}: {name} runs from {ends.get('START')} to {ends.get('STOP')}")
        chains[int(start.group(1))] = elements
    return chains


def walk(chains, blocks, path):
    """Length and scan_out inversion of each chain."""
    summary = {}
    for chain, elements in chains.items():
        length, inverted = 0, 0
        for instance, scan_in, scan_out in elements:
            inner = re.fullmatch(r"scan_in\[(\d+)\]", scan_in or "")
            if inner:
                if blocks is None or int(inner.group(1)) not in blocks:
                    give_up(f"{path}: chain {chain} passes {instance} through {scan_in} with no definition of it")
                length += blocks[int(inner.group(1))][0]
                inverted ^= blocks[int(inner.group(1))][1]
            elif scan_out is None:
                give_up(f"{path}: {instance} in chain {chain} has no scan output")
            else:
                length += 1
                inverted ^= scan_out.startswith("QN")
        summary[chain] = (length, int(inverted))
    return summary


blocks = None
if arguments.block_scandef:
    blocks = walk(read_scandef(arguments.block_scandef), None, arguments.block_scandef)
summary = walk(read_scandef(arguments.scandef), blocks, arguments.scandef)
if sorted(summary) != list(range(arguments.count)):
    give_up(f"{arguments.scandef} describes chains {sorted(summary)}, expected 0 to {arguments.count - 1}")

lengths = [summary[chain][0] for chain in range(arguments.count)]
inverted = [summary[chain][1] for chain in range(arguments.count)]
clocks = ", ".join(f".{clock} (clock)" for clock in arguments.clocks)
with open(arguments.output, "w") as header:
    header.write(f"`define SCAN_CHAINS {arguments.count}\n")
    header.write(f"`define SCAN_LENGTHS '{{{', '.join(map(str, lengths))}}}\n")
    header.write(f"`define SCAN_INVERTED '{{{', '.join(map(str, inverted))}}}\n")
    header.write(f"`define SCAN_NAME \"{arguments.config}.scan_shift\"\n")
    header.write(f"`define SCAN_SOURCE \"{arguments.source}\"\n")
    header.write(f"`define SCAN_DUT {arguments.level} dut ({clocks}, .scan_en (scan_en), "
                 f".scan_in (scan_in), .scan_out (scan_out));\n")
print(f"{arguments.output}: {arguments.count} chains of {lengths} flops, scan_out inverted {inverted}")

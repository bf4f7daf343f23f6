import re
import sys

# Chain 2 loses the flop at position 100: the next flop's SI takes the net
# that fed it, so the chain is one flop short and its output flips polarity.
# Positions are taken from the chain definitions, whose names escape the
# brackets that the netlist's escaped names keep.

netlist, scandef, target = sys.argv[1:4]
CHAIN, POSITION = 2, 100

text = open(scandef).read()
chain = re.search(r"^\s*\+ START PIN scan_in\[" + str(CHAIN) + r"\]\s*\n(.*?);", text, re.S | re.M)
if not chain:
    sys.exit(f"{scandef}: no chain starts at scan_in[{CHAIN}]")
names = [name.replace("\\", "") for name in re.findall(r"^\s*(\S+) \( IN SI \)", chain.group(1), re.M)]
if POSITION + 1 >= len(names):
    sys.exit(f"{scandef}: chain {CHAIN} has no position {POSITION + 1}")

text = open(netlist).read()


def scan_input(name):
    pattern = re.compile(r"(\\" + re.escape(name) + r" \s*\(.*?\.SI\()([^)]*)(\))", re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"{netlist}: {len(matches)} instances named {name}")
    return matches[0]


skipped = scan_input(names[POSITION])
following = scan_input(names[POSITION + 1])
text = text[:following.start(2)] + skipped.group(2) + text[following.end(2):]
open(target, "w").write(text)
print(f"{target}: chain {CHAIN} bypasses {names[POSITION]}")

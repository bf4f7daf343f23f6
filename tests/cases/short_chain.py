import re
import sys

# Chain 2 loses the flop at position 100: the next flop's SI takes the net
# that fed it, so the chain is one flop short and its output flips polarity.

netlist, chains, target = sys.argv[1:4]
CHAIN, POSITION = 2, 100

names = {}
for line in open(chains):
    words = line.split()
    if words and not line.startswith("#") and int(words[0]) == CHAIN:
        names[int(words[1])] = words[2]
if POSITION + 1 not in names:
    sys.exit(f"{chains}: chain {CHAIN} has no position {POSITION + 1}")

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

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--chains", required=True, help="chain table written with the stitched netlist")
parser.add_argument("--count", type=int, required=True)
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def give_up(reason):
    print(f"CHECK {arguments.level}.scan_shift: FAIL not measured: {reason}")
    sys.exit(1)


# CHAIN TABLE
# Rows give chain, position, instance and the inversion of the stored bit;
# a closing line per chain gives its length and the inversion at scan_out.
positions = {}
summary = {}
try:
    table = open(arguments.chains).read().splitlines()
except OSError as error:
    give_up(error)
for line in table:
    match = re.match(r"# chain (\d+): (\d+) flops, scan_out inverted ([01]) against scan_in$", line)
    if match:
        summary[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    elif line and not line.startswith("#"):
        chain, position = map(int, line.split()[:2])
        positions.setdefault(chain, []).append(position)

if sorted(summary) != list(range(arguments.count)):
    give_up(f"{arguments.chains} describes chains {sorted(summary)}, expected 0 to {arguments.count - 1}")
for chain, (length, _) in summary.items():
    if positions.get(chain) != list(range(length)):
        give_up(f"{arguments.chains}: chain {chain} rows do not run from 0 to {length - 1}")

lengths = [summary[chain][0] for chain in range(arguments.count)]
inverted = [summary[chain][1] for chain in range(arguments.count)]
clocks = ", ".join(f".{clock} (clock)" for clock in arguments.clocks)
with open(arguments.output, "w") as header:
    header.write(f"`define SCAN_CHAINS {arguments.count}\n")
    header.write(f"`define SCAN_LENGTHS '{{{', '.join(map(str, lengths))}}}\n")
    header.write(f"`define SCAN_INVERTED '{{{', '.join(map(str, inverted))}}}\n")
    header.write(f"`define SCAN_NAME \"{arguments.level}.scan_shift\"\n")
    header.write(f"`define SCAN_DUT {arguments.level} dut ({clocks}, .scan_en (scan_en), "
                 f".scan_in (scan_in), .scan_out (scan_out));\n")
print(f"{arguments.output}: {arguments.count} chains of {lengths} flops, scan_out inverted {inverted}")

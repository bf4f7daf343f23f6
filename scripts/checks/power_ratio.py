import argparse
import sys

LIMITS = {"idle": 0.15, "two_tiles": 0.42}

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True, help="prefix of the result lines")
parser.add_argument("--full", nargs="+", required=True, help="power files of the full-load run, one a part")
parser.add_argument("--idle", nargs="+", required=True)
parser.add_argument("--two-tiles", nargs="+", required=True)
parser.add_argument("--scope", required=True, help="what the figures cover, for the log")
arguments = parser.parse_args()
print(f"standard-cell power of {arguments.scope}")


# A run's power is the sum of its parts, each file holding the run's name,
# the part's power in watts, its annotated pins and its parasitics.
def total(paths):
    power = 0.0
    for path in paths:
        try:
            words = open(path).read().split()
            power += float(words[1])
        except (OSError, IndexError, ValueError) as error:
            print(f"CHECK {arguments.name}.power: FAIL not measured: {error}")
            sys.exit(1)
        print(f"  {path}: {float(words[1]) * 1e3:.3f} mW, {words[2]} pins annotated, parasitics {' '.join(words[3:])}")
    return power


full = total(arguments.full)
print(f"full load {full * 1e3:.3f} mW")
failures = 0
for run, paths in (("idle", arguments.idle), ("two_tiles", arguments.two_tiles)):
    power = total(paths)
    ratio = power / full
    passed = ratio <= LIMITS[run]
    failures += not passed
    print(f"{run} {power * 1e3:.3f} mW")
    print(f"CHECK {arguments.name}.{run}_power_ratio: {'PASS' if passed else 'FAIL'} {ratio:.3f} <={LIMITS[run]}")
sys.exit(1 if failures else 0)

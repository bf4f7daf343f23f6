import argparse
import sys

LIMITS = {"idle": 0.15, "two_tiles": 0.42}

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True, help="prefix of the result lines")
parser.add_argument("--full", required=True, help="power of the full-load run")
parser.add_argument("--idle", required=True)
parser.add_argument("--two-tiles", required=True)
parser.add_argument("--scope", required=True, help="what the figures cover, for the log")
arguments = parser.parse_args()
print(f"estimate on {arguments.scope}")


def total(path):
    try:
        words = open(path).read().split()
        return float(words[1]), " ".join(words[3:])
    except (OSError, IndexError, ValueError) as error:
        print(f"CHECK {arguments.name}.power: FAIL not measured: {error}")
        sys.exit(1)


full, parasitics = total(arguments.full)
print(f"full load {full * 1e3:.3f} mW from {arguments.full}, parasitics {parasitics}")
failures = 0
for run, path in (("idle", arguments.idle), ("two_tiles", arguments.two_tiles)):
    power, _ = total(path)
    ratio = power / full
    passed = ratio <= LIMITS[run]
    failures += not passed
    print(f"{run} {power * 1e3:.3f} mW from {path}")
    print(f"CHECK {arguments.name}.{run}_power_ratio: {'PASS' if passed else 'FAIL'} {ratio:.3f} <={LIMITS[run]}")
sys.exit(1 if failures else 0)

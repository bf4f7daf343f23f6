import argparse
import sys

LIMITS = {"idle": 0.15, "two_tiles": 0.42}

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True, help="prefix of the result lines")
parser.add_argument("--full", nargs="+", required=True, help="power files of the full-load run, one a part")
parser.add_argument("--idle", nargs="+", required=True)
parser.add_argument("--two-tiles", nargs="+", required=True)
parser.add_argument("--idle-bound", nargs="+", required=True, help="idle power with x counted as full-load toggling")
parser.add_argument("--two-tiles-bound", nargs="+", required=True)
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


# A run passes when both its ratio and its bound, with every signal at x
# counted as toggling at its full-load rate, are within the limit.
full = total(arguments.full)
print(f"full load {full * 1e3:.3f} mW")
failures = 0
runs = (("idle", arguments.idle, arguments.idle_bound), ("two_tiles", arguments.two_tiles, arguments.two_tiles_bound))
for run, paths, bound_paths in runs:
    power = total(paths)
    bound = total(bound_paths)
    ratio = power / full
    bound_ratio = bound / full
    passed = ratio <= LIMITS[run] and bound_ratio <= LIMITS[run]
    failures += not passed
    print(f"{run} {power * 1e3:.3f} mW, bound {bound * 1e3:.3f} mW")
    print(f"CHECK {arguments.name}.{run}_power_ratio: {'PASS' if passed else 'FAIL'} {ratio:.3f} <={LIMITS[run]}"
          f" (bound with x as full-load toggling {bound_ratio:.3f}"
          f"{', over the limit' if bound_ratio > LIMITS[run] else ''})")
sys.exit(1 if failures else 0)

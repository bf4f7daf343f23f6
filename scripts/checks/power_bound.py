import argparse
import json
import re
import sys

import power_saif

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True, help="prefix of the result lines")
parser.add_argument("--run", required=True, help="activity of the run")
parser.add_argument("--full", required=True, help="activity of the full-load run, same part")
parser.add_argument("--design", required=True, help="design.json, whose first clock is the core clock")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def give_up(reason):
    print(f"CHECK {arguments.name}.power: FAIL not measured: {reason}")
    sys.exit(1)


# FULL-LOAD RATES
# A rate and a share of time at 1 are taken over the time that the signal was
# known at full load.
try:
    full_duration, full_signals = power_saif.read(arguments.full)
except (OSError, ValueError) as error:
    give_up(error)
UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
try:
    period_ns = json.load(open(arguments.design))["clocks"][0]["period_ns"]
    number, unit = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", open(arguments.run).read(4096)).groups()
    period = period_ns / (int(number) * UNITS[unit])
except (OSError, ValueError, KeyError, AttributeError) as error:
    give_up(f"no clock period or timescale: {error}")
rates = {}
for signal in full_signals:
    known = full_duration - signal.unknown
    if known > 0:
        rates[signal.path + (signal.name,)] = (signal.toggles / known, signal.high / known)

# BOUND
# Time at x is counted as toggling at the signal's full-load rate, split
# between 0 and 1 as at full load. A signal that is x through the whole
# full-load window has no rate of its own. It is counted at one toggle every
# core clock cycle with half its time at 1, because in the zero-delay
# simulation no signal outside the clock tree changes more often.
stack = []
counted = 0
capped = 0
added = 0.0
try:
    with open(arguments.run) as saif, open(arguments.output, "w") as out:
        for line in saif:
            match = power_saif.PIN.match(line)
            if line.startswith("(INSTANCE "):
                stack.append(power_saif.plain(line[len("(INSTANCE "):]))
            elif line.startswith("(NET"):
                stack.append(None)
            elif line.strip() == ")" and stack:
                stack.pop()
            elif match and int(match.group(4)) > 0:
                name = match.group(1)
                low, high, unknown, toggles = (int(match.group(index)) for index in range(2, 6))
                key = tuple(part for part in stack[1:] if part) + (power_saif.plain(name),)
                rate, duty = rates.get(key, (None, 0.5))
                if rate is None:
                    rate = 1.0 / period
                    capped += 1
                extra = round(rate * unknown)
                high += round(duty * unknown)
                low = low + unknown - round(duty * unknown)
                counted += 1
                added += extra
                line = f"  ({name} (T0 {low}) (T1 {high}) (TX 0) (TC {toggles + extra}) (IG {match.group(6)}))\n"
            out.write(line)
except OSError as error:
    give_up(error)
print(f"{arguments.output}: {counted} signals at x counted at their full-load rate, {capped} of them at one toggle "
      f"a cycle, {added:.0f} toggles added")

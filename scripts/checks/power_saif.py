import collections
import re

# The activity files of the power check, as vcd_activity.cpp writes them: one
# outer instance for the part, its nets, and one instance a cell or hardened
# block below it.
Signal = collections.namedtuple("Signal", "path name low high unknown toggles")

PIN = re.compile(r"\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\) \(IG (\d+)\)\)")


def plain(name):
    return name.replace("\\", "").strip()


def read(path):
    """Returns the duration, the lines ahead of the first pin and the signals."""
    duration = None
    signals = []
    stack = []
    with open(path) as saif:
        for line in saif:
            match = PIN.match(line)
            if match:
                low, high, unknown, toggles = (int(match.group(index)) for index in range(2, 6))
                signals.append(Signal(tuple(name for name in stack[1:] if name), plain(match.group(1)), low, high, unknown, toggles))
            elif line.startswith("(INSTANCE "):
                stack.append(plain(line[len("(INSTANCE "):]))
            elif line.startswith("(NET"):
                stack.append(None)
            elif line.strip() == ")":
                if stack:
                    stack.pop()
            elif line.startswith("(DURATION "):
                duration = int(line.split()[1].rstrip(")"))
    if duration is None or not signals:
        raise ValueError(f"{path}: no duration or no signals")
    return duration, signals

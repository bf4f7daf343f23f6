import re
import sys


def judge(name, passed, figure, limit):
    print(f"CHECK {name}: {'PASS' if passed else 'FAIL'} {figure} {limit}")
    return 0 if passed else 1


def give_up(name, reason):
    print(f"CHECK {name}: FAIL not measured: {reason}")
    sys.exit(1)


# LEF
def lef_masters(paths):
    """Class and size in microns of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def is_physical(master):
    """Taps, end caps, fill and decaps carry no logic."""
    return master["class"] in ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ENDCAP") or \
        master["class"].startswith("ENDCAP")


def is_macro(master):
    return master["class"].startswith("BLOCK")


def is_fill(master):
    return master["class"] == "CORE SPACER"


# DEF
def def_components(path):
    """Name, master and placement status of every component."""
    components = []
    inside = False
    entry = ""
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if not inside:
                if stripped.startswith("COMPONENTS "):
                    inside = True
                    declared = int(stripped.split()[1])
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            entry += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = entry.split()
            entry = ""
            status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
            components.append((words[1], words[2], status))
    if not inside:
        raise ValueError(f"{path} has no COMPONENTS section")
    if len(components) != declared:
        raise ValueError(f"{path} declares {declared} components and holds {len(components)}")
    return components


# VERILOG
def netlist_cells(path, masters):
    """Master of every instance in the netlist whose module is a LEF macro."""
    found = []
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(", text, re.M):
        if match.group(1) in masters:
            found.append(match.group(1))
    return found

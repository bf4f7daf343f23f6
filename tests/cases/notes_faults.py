import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

# Each case is the run's build folder with one report changed, seen through
# a tree of links so that the large files are not copied. The generator must
# exit non-zero, name the changed file and write no fragment.

parser = argparse.ArgumentParser()
parser.add_argument("build", type=pathlib.Path, help="build folder of a whole run")
parser.add_argument("work", type=pathlib.Path)
parser.add_argument("--grade", choices=("850", "900"), default="850")
parser.add_argument("--tile-folder")
parser.add_argument("--cluster-folder")
arguments = parser.parse_args()
build, work = arguments.build, arguments.work
suffix = "" if arguments.grade == "850" else f"_{arguments.grade}"
tile = arguments.tile_folder or f"twe_tile{suffix}"
cluster = arguments.cluster_folder or f"twe_cluster{suffix}"
repository = pathlib.Path(__file__).resolve().parents[2]
generator = repository / "scripts" / "notes_tables.py"
run = "fault case"
image_name = run.replace(" ", "-") + suffix


def shadow(root, relative):
    source, target = build, root
    parts = pathlib.Path(relative).parts
    for depth, part in enumerate(parts):
        target.mkdir(parents=True, exist_ok=True)
        for entry in source.iterdir():
            if entry.name != part and not (target / entry.name).exists():
                (target / entry.name).symlink_to(entry.resolve())
        if depth < len(parts) - 1:
            source, target = source / part, target / part
    return build / relative, root / relative


def without_drop(text):
    report = json.loads(text)
    check = report["checks"]["ir"]
    check["items"] = [item for item in check["items"] if item["name"] != "drop/VSS"]
    return json.dumps(report)


def without_hold_buffers(text):
    return re.sub(rf"(/{cluster}/\S+: .*?)\d+ hold buffers, ", r"\1", text)


def without_bist_line(text):
    return "".join(line for line in text.splitlines(True) if "stuck bit in SRAM 5 " not in line)


def reworded_scan(text):
    return re.sub(rf"(CHECK (?:{re.escape(tile)}|twe_tile)\.scan_shift: PASS )(\d+)/(\d+)", r"\1\2 of \3", text)


# The cluster's report gives the other grade's core clock period.
def other_period(text):
    report = json.loads(text)
    report["figures"]["period_clk_ns"] = {"850": 1.111, "900": 1.176}[arguments.grade]
    return json.dumps(report)


def removed(text):
    return None


CASES = [
    ("drop", f"signoff/{cluster}/report.json", without_drop, "0 items ir drop/VSS"),
    ("period", f"signoff/{cluster}/report.json", other_period, "has period_clk_ns"),
    ("hold_buffers", f"{cluster}/checks/instances.log", without_hold_buffers, "no count of hold buffers"),
    ("idle_power", f"{cluster}/checks/power/idle.tile.power", removed, "no such file"),
    ("scan_line", f"{tile}/checks/scan/check.log", reworded_scan, "0 lines of the scan shift result"),
    ("bist_line", None, without_bist_line, "stuck bits in SRAMs"),
]


def generate(root, out, images):
    return subprocess.run([sys.executable, "-B", str(generator), "--run", run, "--build", str(root), "--out", str(out),
                           "--images", str(images), "--grade", arguments.grade, "--tile-folder", tile,
                           "--cluster-folder", cluster], capture_output=True, text=True)


# The maps are only looked up, so empty files stand in for them.
shutil.rmtree(work, ignore_errors=True)
images = work / "images"
images.mkdir(parents=True)
for level in ("twe_tile", "twe_cluster"):
    for rail in ("vdd", "vss"):
        (images / f"{level}_ir_{rail}_{image_name}.png").touch()

# The untouched build must pass, so that each failure below is the case's own.
result = generate(build, work / "clean", images)
if result.returncode != 0:
    print(f"CHECK fault.notes: FAIL the untouched build is refused: {result.stderr.strip()}")
    sys.exit(1)

failures = 0
for name, relative, change, expected in CASES:
    root = work / name
    if relative is None:
        logs = sorted((build / f"signoff/{cluster}/gatesim/final").glob("run.test=bist,*.ones.log"))
        if len(logs) != 1:
            print(f"CHECK fault.notes.{name}: FAIL {len(logs)} BIST logs to plant into")
            failures += 1
            continue
        relative = logs[0].relative_to(build)
    original, planted = shadow(root, relative)
    text = change(original.read_text())
    if text is not None:
        if text == original.read_text():
            print(f"CHECK fault.notes.{name}: FAIL the fault changed nothing in {relative}")
            failures += 1
            continue
        planted.write_text(text)
    out = root / "generated"
    result = generate(root, out, images)
    message = result.stderr.strip()
    written = sorted(path.name for path in out.glob("*.rst")) if out.exists() else []
    if result.returncode == 0 or str(relative) not in message or expected not in message or written:
        print(f"CHECK fault.notes.{name}: FAIL not rejected as expected (exit {result.returncode}, '{message}', "
              f"written {written or 'nothing'})")
        failures += 1
    else:
        print(f"CHECK fault.notes.{name}: PASS rejected, {message}")
sys.exit(1 if failures else 0)

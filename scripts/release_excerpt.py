#!/usr/bin/env python3
"""Write the excerpt of a release run for runs/RUN.txt.

Reads the log of the whole `make signoff RELEASE=1` run and the report.json
of each named sign-off folder, and prints: the verdict lines, the log's last
line (the run's exit status), each named design's sections with their item
counts, and every own check's result line in the order the run printed it,
with the check's load and time figures left out. It fails on a log without
verdict lines or own check lines, and on a report without sections.

    python3 scripts/release_excerpt.py --run release-1.4 --commit 7f7cfc7 \
        --log LOG --build BUILD twe_tile_900 twe_cluster_900 > runs/release-1.4.txt
"""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--build", required=True, help="the run's build folder")
parser.add_argument("designs", nargs="*", help="sign-off folders whose sections are listed")
arguments = parser.parse_args()

lines = open(arguments.log).read().splitlines()
verdicts = [line for line in lines if line.startswith("SIGNOFF ")]
checks = [re.sub(r", loaded in \d+ s, timed in \d+ s", "", line) for line in lines
          if line.startswith(("CHECK ", "xcheck", "floorplan check"))]
if not verdicts or not checks:
    sys.exit(f"release_excerpt: {arguments.log} holds {len(verdicts)} verdict lines and {len(checks)} own check lines")

# Own check lines name the sign-off configuration of the design they judged.
# A log from before they did gives ECO 1's and the grade's cluster the
# level's name, which the excerpt then says.
clusters = [design for design in arguments.designs if design.startswith("twe_cluster_")]
level_names = any(not any(re.match(rf"(CHECK |xcheck |floorplan check of ){design}\b", line) for line in checks)
                  for design in clusters)
print(f"Written by scripts/release_excerpt.py from the log and report.json files of run {arguments.run}: "
      f"make signoff RELEASE=1 at commit {arguments.commit} in a clean clone. "
      + ("The own checks of ECO 1's cluster and of the grade's cluster both print twe_cluster.*; "
         "each read the folders of its own design." if level_names else
         "Each own check line names the sign-off configuration of the design that it judged."))
print()
print("\n".join(verdicts))
print(lines[-1])
for design in arguments.designs:
    report = json.load(open(f"{arguments.build}/signoff/{design}/report.json"))
    if not report.get("checks"):
        sys.exit(f"release_excerpt: {design}'s report.json has no sections")
    bars = "release bars" if report.get("release") else "development bars"
    print()
    print(f"The sign-off run of {design} ({bars}, verdict {report['verdict']}), sections of its report.json:")
    for name, section in report["checks"].items():
        items = section["items"]
        passed = sum(1 for item in items if item["status"] == "pass")
        status = {"pass": "PASS", "fail": "FAIL"}.get(section["status"], section["status"].upper())
        print(f"{status:5} {name:12} {passed} of {len(items)} items passed")
print()
print("Own checks, result lines in the order the run printed them:")
print("\n".join(checks))

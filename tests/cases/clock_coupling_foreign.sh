#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

# INPUTS
# The clock coupling report reads COUPLING_DEF, COUPLING_LEFS, COUPLING_LIBS
# and COUPLING_PORTS from the environment, as for a real run. This script
# takes the SPEF of that layout as its argument and a folder for its output.
spef=${1:?usage: clock_coupling_foreign.sh SPEF OUTPUT_FOLDER}
out=${2:?usage: clock_coupling_foreign.sh SPEF OUTPUT_FOLDER}
mkdir -p "$out"

# PLANTED FAULT
# The copy names its first net as a net of another layout would be named,
# so that it stands for parasitics extracted from a different design.
awk '
    $1 == "*D_NET" && first == "" { first = $2 }
    { lines[NR] = $0 }
    END {
        if (first == "") { print "no *D_NET in the SPEF" > "/dev/stderr"; exit 1 }
        for (n = 1; n <= NR; n++) {
            split(lines[n], words, " ")
            if (words[1] == first && length(words) == 2) {
                print first " foreign_" words[2]
                planted = 1
            } else {
                print lines[n]
            }
        }
        if (!planted) { print "no name map entry for " first > "/dev/stderr"; exit 1 }
    }' "$spef" > "$out/foreign.spef"

# RUN
status=0
COUPLING_SPEF="$out/foreign.spef" openroad -no_init -no_splash -exit -threads 1 scripts/clock_coupling.tcl \
    > "$out/foreign.log" 2>&1 || status=$?
result=$(grep '^clock coupling: FAIL not measured: net foreign_.* is not in the layout' "$out/foreign.log" || true)
if [ "$status" -ne 0 ] && [ -n "$result" ]; then
    echo "clock coupling rejects a foreign SPEF: ${result#clock coupling: }"
else
    echo "clock coupling did not reject the foreign SPEF (exit $status), see $out/foreign.log"
    exit 1
fi

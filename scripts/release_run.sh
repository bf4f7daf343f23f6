#!/bin/bash
# Release run: `make signoff RELEASE=1` on a clean clone of one commit.
#
#   scripts/release_run.sh COMMIT FOLDER
#
# Clones this repository into FOLDER/release (removed first), checks out
# COMMIT and runs the whole sign-off there with an empty HOME and a plain
# environment; the sign-off command finds the lock by itself. The log
# goes to FOLDER/release.log, whose last line gives the exit status and the
# minutes taken; runs/RUN.txt is written from it by scripts/release_excerpt.py.
set -u
[ $# -eq 2 ] || { echo "usage: $0 COMMIT FOLDER"; exit 2; }
commit=$1
folder=$(realpath -m "$2")
source=$(git rev-parse --show-toplevel) || exit 2
mkdir -p "$folder" || exit 2
rm -rf "$folder/release" "$folder/home"
git clone -q "$source" "$folder/release" || exit 2
cd "$folder/release" && git checkout -q "$commit" || exit 2
mkdir -p "$folder/home"
start=$(date +%s)
env -i PATH=/usr/local/bin:/usr/bin:/bin:/opt/eda/bin HOME="$folder/home" \
    FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" PDK_ROOT="${PDK_ROOT:-/opt/pdk}" \
    PYTHON_EXE="${PYTHON_EXE:-/opt/eda/bin/python3}" \
    bash -c 'make signoff RELEASE=1' > "$folder/release.log" 2>&1
rc=$?
echo "release rc $rc after $(( ($(date +%s) - start) / 60 )) minutes" >> "$folder/release.log"
exit $rc

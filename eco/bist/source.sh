#!/bin/bash
# Writes the patched copy of release 1.2: the RTL, the bench and our own gate-level benches of the checkout,
# with every patch of eco/bist/patches applied in name order, and a design.json that names the copies.
set -euo pipefail
out=$1
shift

rm -rf "$out"
mkdir -p "$out/scripts"
cp -r rtl tb "$out/"
cp -r scripts/sim "$out/scripts/"

for patch in "$@"; do
  echo "applying $patch"
  patch -p1 --no-backup-if-mismatch --forward -d "$out" < "$patch"
done

# The copy's design file names its own RTL and bench; the bench cases stay where they are.
python3 - "$out" <<'PYTHON'
import json
import sys

out = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [f"{out}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{out}/{name}" for name in design["bench"]["files"]]
with open(f"{out}/design.json", "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
PYTHON

#!/bin/bash
# Patched copy of the sources for the ECO
set -euo pipefail

out=$1
shift
patches=("$@")

# Copy the frozen sources
echo "eco source: copying rtl, tb, tests and design.json to $out"
rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb tests design.json "$out/"

# Apply each patch in turn; a patch that does not apply cleanly stops here
for patch in "${patches[@]}"; do
    echo "eco source: applying $patch"
    patch -p1 -d "$out" --no-backup-if-mismatch --forward --fuzz=0 < "$patch"
done

# Point the copy's design description at the copy
python3 - "$out" <<'PY'
import json, sys
out = sys.argv[1]
path = f"{out}/design.json"
design = json.load(open(path))
design["files"] = [f"{out}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{out}/{name}" for name in design["bench"]["files"]]
design["bench"]["data"] = [f"{out}/{name}" for name in design["bench"]["data"]]
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
PY
echo "eco source: $out/design.json names the patched copy"

#!/usr/bin/env bash
# Enable activity in the workload run: builds the RTL and the bench with the
# activity monitor bound in, runs the workload's plusargs from the design file
# and writes the ACTIVITY lines to OUT/activity.txt
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?output folder}
rtl=${2:-rtl}
mkdir -p "$out"

# take the configuration's defines (OSM_DEFINES, NAME=VALUE words)
defines=()
for word in ${OSM_DEFINES:-}; do
    [[ $word =~ ^[A-Za-z_][A-Za-z0-9_]*=[^=]+$ ]] || { echo "activity: OSM_DEFINES word '$word' is not NAME=VALUE"; exit 1; }
    defines+=("-D$word")
done
if [ ${#defines[@]} -gt 0 ]; then
    echo "activity: defines ${defines[*]}"
fi

python3 - "$rtl" > "$out/files.txt" <<'PY'
import json, sys
design = json.load(open("design.json"))
files = [name.replace("rtl/", sys.argv[1] + "/", 1) for name in design["files"]]
for name in design["bench"]["files"]:
    if name == "tb/osm_tb.sv":
        files.append("tests/osm_activity_monitor.sv")
    files.append(name)
print("\n".join(files))
PY
python3 - > "$out/plusargs.txt" <<'PY'
import json
design = json.load(open("design.json"))
runs = [p for p in design["bench"]["plusargs"] if "+test=workload" in p.split()]
if len(runs) != 1:
    raise SystemExit("activity: the design file has %d workload runs, not 1" % len(runs))
print(runs[0], "+period_ns=%g" % design["clocks"][0]["period_ns"])
PY

verilator --binary --timing -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" --x-initial unique --x-assign unique \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -I"$rtl" -Itb/models -Itb \
    --top-module osm_tb --Mdir "$out/obj" -o bench $(cat "$out/files.txt") > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "activity: build FAILED"; exit 1; }
"$out/obj/bench" $(cat "$out/plusargs.txt") > "$out/run.log" 2>&1 || { tail -5 "$out/run.log"; echo "activity: run FAILED"; exit 1; }
grep -q "^BENCH PASS" "$out/run.log" || { echo "activity: the workload run did not pass"; exit 1; }
grep "^ACTIVITY " "$out/run.log" > "$out/activity.txt"
[ -s "$out/activity.txt" ] || { echo "activity: no ACTIVITY lines"; exit 1; }
awk '{printf "%-55s %-16s %6.4f\n", $2, $3, $4 / $5}' "$out/activity.txt"

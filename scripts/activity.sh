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

# take the bench checks that are listed misses of the configuration's runs (OSM_BENCH_LISTED, RUN:CHECK words)
for word in ${OSM_BENCH_LISTED:-}; do
    [[ $word =~ ^[A-Za-z0-9_]+:[A-Za-z0-9_]+$ ]] || { echo "activity: OSM_BENCH_LISTED word '$word' is not RUN:CHECK"; exit 1; }
done

# let a run with listed checks go on past the bench's $error, so that the checkers report
error_limit() {
    for word in ${OSM_BENCH_LISTED:-}; do
        if [ "${word%%:*}" = "$1" ]; then
            echo "+verilator+error+limit+1000"
            return
        fi
    done
}

# Judge the bench's verdict of run $1 in log $2 and write the log to judge to $3. A BENCH FAIL is
# taken as a pass (and exit 3) only if every failed check is listed for the run and the bench's
# count of failed checks matches the lines shown.
bench_verdict() {
    python3 - "$@" <<'PY'
import os, re, sys
run, log, judged = sys.argv[1:]
listed = sorted({word.split(":", 1)[1] for word in os.environ.get("OSM_BENCH_LISTED", "").split()
                 if word.split(":", 1)[0] == run})
text = open(log, errors="replace").read().splitlines()
shown = {i: m.group(1) for i, m in enumerate(re.match(r"BENCH ERROR \S+ ns \[(\w+)\] ", t) for t in text) if m}
ends = [i for i, t in enumerate(text) if t == "BENCH FAIL"]
accepted = False
if listed and ends:
    others = sorted(set(shown.values()) - set(listed))
    end = ends[-1]
    count = re.search(r"test %s failed (\d+) checks$" % re.escape(run), text[end + 1] if end + 1 < len(text) else "")
    if others:
        print("bench run %s failed on checks that are not listed: %s" % (run, " ".join(others)))
    elif len(ends) != 1 or "BENCH PASS" in text or not count:
        print("bench run %s: no single BENCH FAIL with the bench's count of failed checks after it" % run)
    elif int(count.group(1)) != len(shown):
        print("bench run %s counts %s failed checks but shows %d" % (run, count.group(1), len(shown)))
    else:
        accepted = True
        failed = sorted(set(shown.values()))
        print("bench run %s failed on listed checks: %s" % (run, " ".join(failed)))
        text = ["BENCH PASS apart from listed checks " + " ".join(failed) if i == end else t
                for i, t in enumerate(text) if i not in shown and i != end + 1]
elif listed and "BENCH PASS" in text:
    print("bench run %s passed, so its listed checks %s did not fail" % (run, " ".join(listed)))
elif listed:
    print("bench run %s gave no verdict" % run)
open(judged, "w").write("\n".join(text) + "\n")
sys.exit(3 if accepted else 0)
PY
}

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
"$out/obj/bench" $(cat "$out/plusargs.txt") $(error_limit workload) > "$out/run.log" 2>&1 || { tail -5 "$out/run.log"; echo "activity: run FAILED"; exit 1; }
bench_verdict workload "$out/run.log" "$out/run.judged" | sed "s/^/activity: /" || true
if grep -E "%Error|%Fatal" "$out/run.judged"; then
    echo "activity: the workload run reported an error"
    exit 1
fi
grep -q "^BENCH PASS" "$out/run.judged" || { echo "activity: the workload run did not pass"; exit 1; }
grep "^ACTIVITY " "$out/run.log" > "$out/activity.txt"
[ -s "$out/activity.txt" ] || { echo "activity: no ACTIVITY lines"; exit 1; }
awk '{printf "%-55s %-16s %6.4f\n", $2, $3, $4 / $5}' "$out/activity.txt"

#!/usr/bin/env bash
# Lane event toggle checks
set -uo pipefail

usage() {
    echo "usage: $0 RTL_DIR OUT_DIR [--runs 'unit workload ...'] [--bench DIR]"
    exit 2
}

# read the folders and options
[ $# -ge 2 ] || usage
rtl=$(realpath "$1")
out=$(realpath -m "$2")
shift 2
runs="unit workload"
root=$(cd "$(dirname "$0")/.." && pwd)
bench=$root
while [ $# -gt 0 ]; do
    case $1 in
    --runs) runs=${2:?}; shift 2 ;;
    --bench) bench=${2:?}; shift 2 ;;
    *) usage ;;
    esac
done
given=$bench
bench=$(realpath "$bench")
cd "$root"
mkdir -p "$out"

# take the configuration's defines (OSM_DEFINES, NAME=VALUE words) for the simulator
defines=()
for word in ${OSM_DEFINES:-}; do
    if ! [[ $word =~ ^[A-Za-z_][A-Za-z0-9_]*=[^=]+$ ]]; then
        echo "toggle-checks: OSM_DEFINES word '$word' is not NAME=VALUE"
        echo "toggle-checks: FAIL"
        exit 1
    fi
    defines+=("-D$word")
done
if [ ${#defines[@]} -gt 0 ]; then
    echo "toggle-checks: defines ${defines[*]}"
fi

# take the bench checks that are listed misses of the configuration's runs (OSM_BENCH_LISTED, RUN:CHECK words)
for word in ${OSM_BENCH_LISTED:-}; do
    if ! [[ $word =~ ^[A-Za-z0-9_]+:[A-Za-z0-9_]+$ ]]; then
        echo "toggle-checks: OSM_BENCH_LISTED word '$word' is not RUN:CHECK"
        echo "toggle-checks: FAIL"
        exit 1
    fi
done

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

# take the simulator command from the make include when the caller gives none
if [ -z "${RTL_SIM:-}" ]; then
    RTL_SIM=$(printf 'include tools/sim.mk\nprint:\n\t@echo $(RTL_SIM)\n' | make -s -f - print 2>/dev/null)
fi
if [ -z "${RTL_SIM:-}" ]; then
    echo "toggle-checks: no simulator command (RTL_SIM), so nothing can run"
    echo "toggle-checks: FAIL"
    exit 1
fi
for file in "$rtl/osm_pkg.sv" "$rtl/osm_lane_tx.sv" "$bench/design.json"; do
    if [ ! -f "$file" ]; then
        echo "toggle-checks: $file is missing"
        echo "toggle-checks: FAIL"
        exit 1
    fi
done

# list the sources and plusargs of each run
python3 - "$rtl" "$bench" "$given" "$out" $runs <<'PY' || { echo "toggle-checks: FAIL"; exit 1; }
import json, os, sys
rtl, bench, given, out = sys.argv[1:5]
wanted = sys.argv[5:]
design = json.load(open(os.path.join(bench, "design.json")))

# take names relative to the copy, whether or not its design file already points into it
prefix = os.path.normpath(given) + "/"
def local(name):
    return name[len(prefix):] if name.startswith(prefix) else name
period = design["clocks"][0]["period_ns"]
for run in wanted:
    if run == "unit":
        files = [rtl + "/osm_pkg.sv", rtl + "/osm_lane_tx.sv", "tests/osm_toggle_checks.sv", "tests/osm_toggle_tb.sv"]
        top, plusargs = "osm_toggle_tb", ""
    else:
        matches = [p for p in design["bench"]["plusargs"] if "+test=" + run in p.split()]
        if len(matches) != 1:
            raise SystemExit("toggle-checks: the design file has %d runs named %s, not 1" % (len(matches), run))
        files = [rtl + local(name)[3:] if local(name).startswith("rtl/") else os.path.join(bench, local(name))
                 for name in design["files"]]
        for name in map(local, design["bench"]["files"]):
            if name == "tb/osm_tb.sv":
                files.append("tests/osm_toggle_checks.sv")
            files.append(os.path.join(bench, name))
        top, plusargs = design["bench"]["top"], matches[0] + " +period_ns=%g" % period
    open(os.path.join(out, run + ".files"), "w").write("\n".join(files) + "\n")
    open(os.path.join(out, run + ".run"), "w").write("--top %s %s\n" % (top, plusargs))
PY

# judge one log: the run finished, both toggles were watched, and no level was short
judge() {
    python3 - "$1" "$2" <<'PY'
import re, sys
run, log = sys.argv[1:]
text = open(log, errors="replace").read().splitlines()
done = "TOGGLE BENCH DONE" if run == "unit" else "BENCH PASS"
summary = re.compile(r"^TOGGLE (\S+) (idle_toggle|error_toggle) cycles (\d+) changes (\d+) violations (\d+)$")
rows = [m for m in map(summary.match, text) if m]
failed = False
for line in [t for t in text if t.startswith("TOGGLE VIOLATION")][:5]:
    print("    " + line)
errors = [t for t in text if re.search(r"^ERROR|^FATAL|%Error|%Fatal|BENCH FAIL|BENCH ERROR", t)]
for line in errors[:5]:
    print("    " + line)
if errors:
    failed = True
if not any(t.startswith(done) for t in text):
    print("    no %s line" % done)
    failed = True
signals = sorted(m.group(2) for m in rows)
if signals != ["error_toggle", "idle_toggle"]:
    print("    %d summary lines (%s), not one for each toggle" % (len(rows), " ".join(signals) or "none"))
    failed = True
counts = {}
for m in rows:
    counts[m.group(2)] = (int(m.group(3)), int(m.group(4)), int(m.group(5)))
    if int(m.group(3)) == 0:
        print("    %s: no cycle judged" % m.group(2))
        failed = True
    if int(m.group(5)):
        failed = True
idle = counts.get("idle_toggle", (0, 0, 0))
error = counts.get("error_toggle", (0, 0, 0))
print("toggle-checks: %s: idle_toggle %d changes, error_toggle %d changes in %d lclk cycles, %d short levels: %s" % (
    run, idle[1], error[1], max(idle[0], error[0]), idle[2] + error[2], "FAIL" if failed else "pass"))
sys.exit(1 if failed else 0)
PY
}

# run each in turn and judge its log
status=0
failed_runs=""
for run in $runs; do
    log="$out/$run.log"
    echo "toggle-checks: $run: running, log in $log"
    start=$(date +%s.%N)
    $RTL_SIM "${defines[@]}" $(cat "$out/$run.files") $(cat "$out/$run.run") > "$log" 2>&1
    code=$?
    seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
    echo "toggle-checks: $run: finished in $seconds s with exit $code"
    judged=$log
    if [ "$run" != unit ]; then
        judged="$out/$run.judged"
        verdict=$(bench_verdict "$run" "$log" "$judged")
        accepted=$?

        # Take exit 1 as the simulator's answer to the bench's own $error on a listed verdict
        if [ $accepted -eq 3 ] && [ $code -eq 1 ]; then
            code=0
        fi
        if [ -n "$verdict" ]; then
            echo "toggle-checks: $verdict"
        fi
    fi
    if ! judge "$run" "$judged" || [ $code -ne 0 ]; then
        status=1
        failed_runs="$failed_runs $run"
    fi
done

if [ $status -eq 0 ]; then
    echo "toggle-checks: PASS"
else
    echo "toggle-checks: failed items:$failed_runs"
    echo "toggle-checks: FAIL"
fi
exit $status

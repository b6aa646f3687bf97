#!/usr/bin/env bash
# AHB request hold checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:?output folder}
rtl=${2:-rtl}
mkdir -p "$out"
rm -f "$out/ahb_hold.log"

# take the configuration's defines (OSM_DEFINES, NAME=VALUE words)
defines=()
for word in ${OSM_DEFINES:-}; do
    [[ $word =~ ^[A-Za-z_][A-Za-z0-9_]*=[^=]+$ ]] || { echo "ahb-hold-checks: OSM_DEFINES word '$word' is not NAME=VALUE"; exit 1; }
    defines+=("-D$word")
done
if [ ${#defines[@]} -gt 0 ]; then
    echo "ahb-hold-checks: defines ${defines[*]}"
fi

if [ -z "${RTL_SIM:-}" ]; then
    echo "ahb-hold-checks: RTL_SIM is not set, so the simulator cannot run"
    echo "ahb-hold-checks: failed items: sim-command"
    echo "ahb-hold-checks: FAIL"
    exit 1
fi
simulator=${RTL_SIM%% *}
if ! command -v "$simulator" > /dev/null; then
    echo "ahb-hold-checks: the simulator $simulator is not installed"
    echo "ahb-hold-checks: failed items: sim-command"
    echo "ahb-hold-checks: FAIL"
    exit 1
fi
[ -d "$rtl" ] || { echo "ahb-hold-checks: no RTL folder $rtl"; exit 1; }

# list the RTL from the design file, the SRAM and cell models, the checker and the bench
python3 - "$rtl" > "$out/files.txt" <<'PY' || exit 1
import json, sys
design = json.load(open("design.json"))
files = [name.replace("rtl/", sys.argv[1] + "/", 1) for name in design["files"]]
files += [name for name in design["bench"]["files"] if name.startswith("tb/models/")]
files += ["tests/osm_ahb_hold_checks.sv", "tests/osm_ahb_hold_tb.sv"]
print("\n".join(files))
PY

# run the bench with the checker bound in
echo "ahb-hold-checks: RTL in $rtl, log in $out/ahb_hold.log"
$RTL_SIM ${defines[*]:+${defines[*]} }$(tr '\n' ' ' < "$out/files.txt") --top osm_ahb_hold_tb 2>&1 \
    | tee "$out/ahb_hold.log" | grep --line-buffered -E "^AHB HOLD BENCH (at|the|[0-9])"
code=${PIPESTATUS[0]}

# judge the counts of the checker and the bench
python3 - "$out/ahb_hold.log" "$code" <<'PY'
import re, sys
log, code = sys.argv[1], int(sys.argv[2])
text = open(log, errors="replace").read().splitlines()
failed = []
for line in text:
    if line.startswith("AHB HOLD MISMATCH") or line.startswith("AHB HOLD CHANGE IN RESET") or line.startswith("AHB HOLD BENCH ERROR"):
        print("ahb-hold-checks: " + line)
summary = re.compile(r"^AHB HOLD (\S+) requests (\d+) copies (\d+) mismatches (\d+) resets (\d+) "
                     r"resets_in_request (\d+) changes_in_reset (\d+)$")
done = re.compile(r"^AHB HOLD BENCH DONE trials (\d+) abandoned (\d+) taken (\d+) errors (\d+)$")
rows = [m for m in (summary.match(t) for t in text) if m]
ends = [m for m in (done.match(t) for t in text) if m]
if code != 0:
    print("ahb-hold-checks: the simulator exited with %d" % code)
    failed.append("run")
if any(re.search(r"%Error|%Fatal|^ERROR|^FATAL", t) for t in text):
    print("ahb-hold-checks: the simulator reported an error")
    failed.append("run")
if len(rows) != 1:
    print("ahb-hold-checks: %d checker summaries, expected 1" % len(rows))
    failed.append("checker")
else:
    scope, requests, copies, mismatches, resets, in_request, changes = rows[0].groups()
    print("ahb-hold-checks: %s checked %s copies of %s requests, %s fabric resets, %s of them under a raised request"
          % (scope, copies, requests, resets, in_request))
    if int(copies) == 0 or int(in_request) == 0:
        print("ahb-hold-checks: the checker judged no copy or no reset under a request")
        failed.append("checker")
    if int(mismatches):
        print("ahb-hold-checks: %s copies differ from the request that the slave raised" % mismatches)
        failed.append("mismatch")
    if int(changes):
        print("ahb-hold-checks: the fields changed %s times while the slave was in reset" % changes)
        failed.append("change-in-reset")
if len(ends) != 1:
    print("ahb-hold-checks: the bench did not finish")
    failed.append("bench")
else:
    trials, abandoned, taken, errors = (int(v) for v in ends[0].groups())
    print("ahb-hold-checks: %d trials, %d writes abandoned, %d taken, %d bench errors" % (trials, abandoned, taken, errors))
    if errors or abandoned == 0:
        failed.append("bench")
if failed:
    print("ahb-hold-checks: failed items: " + " ".join(sorted(set(failed))))
    print("ahb-hold-checks: FAIL")
    sys.exit(1)
print("ahb-hold-checks: PASS")
PY

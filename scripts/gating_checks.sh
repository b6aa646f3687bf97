#!/usr/bin/env bash
# Clock gating checks: the gating bench (both SRAM wrappers and a gate, functional and shift mode)
# and the workload run of the locked bench, each with tests/osm_gating_checks.sv bound in. Passes
# when every checker reports and every cycle matched, and in shift the register gate passed the
# clock in every cycle while the SRAM ports took none. A workload run that fails only on bench
# checks that the configuration lists (OSM_BENCH_LISTED) is judged on its checkers alone.
# Arguments: output folder, and optionally an RTL folder in place of rtl/ (for the bad-input cases).
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:?output folder}
rtl=${2:-rtl}
mkdir -p "$out"

# take the configuration's defines (OSM_DEFINES, NAME=VALUE words) and its flow count
defines=()
flows=32
for word in ${OSM_DEFINES:-}; do
    [[ $word =~ ^[A-Za-z_][A-Za-z0-9_]*=[^=]+$ ]] || { echo "gating-checks: OSM_DEFINES word '$word' is not NAME=VALUE"; exit 1; }
    defines+=("-D$word")
    case $word in
    OSM_NUM_FLOWS=*) flows=${word#*=} ;;
    esac
done
[[ $flows =~ ^[0-9]+$ ]] || { echo "gating-checks: OSM_NUM_FLOWS '$flows' is not a number"; exit 1; }
if [ ${#defines[@]} -gt 0 ]; then
    echo "gating-checks: defines ${defines[*]}, $flows flows"
fi

# take the bench checks that are listed misses of the configuration's runs (OSM_BENCH_LISTED, RUN:CHECK words)
for word in ${OSM_BENCH_LISTED:-}; do
    [[ $word =~ ^[A-Za-z0-9_]+:[A-Za-z0-9_]+$ ]] || { echo "gating-checks: OSM_BENCH_LISTED word '$word' is not RUN:CHECK"; exit 1; }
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

build() {
    local name=$1 top=$2
    shift 2
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" --x-initial unique --x-assign unique \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -I"$rtl" -Itb/models -Itb \
        --top-module "$top" --Mdir "$out/$name" -o bench "$@" > "$out/$name.build.log" 2>&1 \
        || { tail -20 "$out/$name.build.log"; echo "gating-checks: $name build FAILED"; return 1; }
}

python3 - "$rtl" "$out" <<'PY' || exit 1
import json, sys
rtl, out = sys.argv[1:]
design = json.load(open("design.json"))
files = [name.replace("rtl/", rtl + "/", 1) for name in design["files"]]
bench = []
for name in design["bench"]["files"]:
    if name == "tb/osm_tb.sv":
        bench.append("tests/osm_gating_checks.sv")
    bench.append(name)
open(out + "/workload.files", "w").write("\n".join(files + bench) + "\n")
models = [name for name in design["bench"]["files"] if name.startswith("tb/models/")]
unit = [rtl + "/osm_clock_gate.sv", rtl + "/osm_sram_32x512.sv", rtl + "/osm_sram_8x1024.sv"]
open(out + "/unit.files", "w").write("\n".join(models + unit + ["tests/osm_gating_checks.sv", "tests/osm_gating_tb.sv"]) + "\n")
runs = [p for p in design["bench"]["plusargs"] if "+test=workload" in p.split()]
if len(runs) != 1:
    raise SystemExit("gating-checks: the design file has %d workload runs, not 1" % len(runs))
open(out + "/workload.plusargs", "w").write(runs[0] + " +period_ns=%g\n" % design["clocks"][0]["period_ns"])
PY

# GATING_RUNS=unit runs the gating bench alone (for the bad-input case)
runs=${GATING_RUNS:-unit workload}
status=0
rm -f "$out/failed_runs.txt"
build unit osm_gating_tb $(cat "$out/unit.files") || exit 1
"$out/unit/bench" +verilator+seed+1 > "$out/unit.log" 2>&1 \
    || { echo "gating-checks: the gating bench exited with an error"; status=1; echo unit >> "$out/failed_runs.txt"; }
if [ "$runs" != unit ]; then
    build workload osm_tb $(cat "$out/workload.files") || exit 1
    "$out/workload/bench" $(cat "$out/workload.plusargs") $(error_limit workload) > "$out/workload.log" 2>&1 \
        || { echo "gating-checks: the workload run exited with an error"; status=1; echo workload >> "$out/failed_runs.txt"; }
    bench_verdict workload "$out/workload.log" "$out/workload.judged" | sed "s/^/gating-checks: /"
fi

python3 - "$out" "$flows" $runs <<'PY' || status=1
import re, sys
out = sys.argv[1]
flows = int(sys.argv[2])
wanted = sys.argv[3:]
# SRAM ports, gates and register groups that each run must report: the bench has two wrappers and one
# gate; the design nine wrappers, 18 + 3 + flows + 32 gates (18 SRAM ports, 3 pacer groups, each
# flow's credit state, 32 FIFO words), and 3 + flows register groups checked against reference enables
# (3 pacer, each flow), so 85 gates and 35 groups at 32 flows
expected = {"unit": (4, 5, 0, "GATING BENCH DONE"), "workload": (18, 18 + 3 + flows + 32, 3 + flows, "BENCH PASS")}
line = re.compile(r"^GATING (\S+) (\S+) cycles (\d+) pulses (\d+) test_enable (\d+) test_pulses (\d+) mismatches (\d+)$")
# SRAM port gates sit inside the wrappers, with their own test enables tied low
sram_gate = re.compile(r"\.u_clk[01]_gate\.")
failed = False
failed_runs = []
for run, (ports, gates, groups, done) in expected.items():
    if run not in wanted:
        print("gating-checks: %s: not run" % run)
        continue
    before = failed
    failed = False
    text = open("%s/%s" % (out, "workload.judged" if run == "workload" else "unit.log")).read().splitlines()
    rows = [line.match(t) for t in text if t.startswith("GATING ") and not t.startswith("GATING MISMATCH")
            and not t.startswith("GATING BENCH")]
    if None in rows:
        print("gating-checks: %s: unparsed GATING line" % run)
        failed = True
        failed_runs.append(run)
        continue
    counts = {"sram_port0": 0, "sram_port1": 0, "gate": 0, "group": 0}
    for row in rows:
        scope, what, cycles, pulses, tested, test_pulses, mismatches = row.groups()
        counts[what if what in counts else "group"] += 1
        if int(cycles) == 0:
            print("gating-checks: %s: %s judged no cycle" % (run, scope))
            failed = True
        if int(mismatches):
            print("gating-checks: %s: %s %s mismatches in %s cycles" % (run, scope, mismatches, cycles))
            failed = True
        if run != "unit":
            continue
        # Judge the shift mode: SRAM ports closed, SRAM gates with their test enable low, other gates open
        if what.startswith("sram_port"):
            if int(tested) == 0 or int(test_pulses) != 0:
                print("gating-checks: %s: %s: %s clock pulses in %s shift cycles, expected none" % (
                    run, scope, test_pulses, tested))
                failed = True
        elif sram_gate.search(scope):
            if int(tested) != 0:
                print("gating-checks: %s: %s: the SRAM gate's test enable was high in %s cycles" % (run, scope, tested))
                failed = True
        elif int(tested) == 0 or int(test_pulses) < int(tested):
            print("gating-checks: %s: %s: the shift mode was not seen to pass the clock" % (run, scope))
            failed = True
    if counts["sram_port0"] + counts["sram_port1"] != ports or counts["gate"] != gates or counts["group"] != groups:
        print("gating-checks: %s: %d SRAM ports, %d gates and %d groups reported, not %d, %d and %d" % (
            run, counts["sram_port0"] + counts["sram_port1"], counts["gate"], counts["group"], ports, gates, groups))
        failed = True
    if not any(t.startswith(done) for t in text) or any(re.search(r"%Error|%Fatal|BENCH FAIL|GATING BENCH ERROR", t) for t in text):
        print("gating-checks: %s: no %s, or an error" % (run, done))
        failed = True
    tested = sum(int(r.group(5)) for r in rows)
    sram_shift = sum(int(r.group(6)) for r in rows if r.group(2).startswith("sram_port"))
    print("gating-checks: %s: %d checkers, %d cycles judged, %d with the test enable high, "
          "%d SRAM clock pulses in shift, %s" % (
              run, len(rows), sum(int(r.group(3)) for r in rows), tested, sram_shift, "FAIL" if failed else "pass"))
    if failed:
        failed_runs.append(run)
    failed = failed or before
open(out + "/failed_runs.txt", "a").write("".join(run + "\n" for run in failed_runs))
sys.exit(1 if failed else 0)
PY

if [ $status -eq 0 ]; then
    echo "gating-checks: PASS"
else
    echo "gating-checks: failed items:" $(sort -u "$out/failed_runs.txt" 2>/dev/null)
    echo "gating-checks: FAIL"
fi
exit $status

#!/usr/bin/env bash
# Lane event toggle checks on a netlist
set -uo pipefail

usage() {
    echo "usage: $0 NETLIST BENCH_COPY OUT_DIR [--runs 'sweep_core ...']"
    exit 2
}

# read the arguments
[ $# -ge 3 ] || usage
netlist=$(realpath -m "$1")
bench=$(realpath -m "$2")
out=$(realpath -m "$3")
shift 3
runs="sweep_core"
while [ $# -gt 0 ]; do
    case $1 in
    --runs) runs=${2:?}; shift 2 ;;
    *) usage ;;
    esac
done
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

# take the configuration's defines (OSM_DEFINES, NAME=VALUE words), which the bench needs for its sizes
defines=""
for word in ${OSM_DEFINES:-}; do
    if ! [[ $word =~ ^[A-Za-z_][A-Za-z0-9_]*=[^=]+$ ]]; then
        echo "toggle-netlist-checks: OSM_DEFINES word '$word' is not NAME=VALUE"
        echo "toggle-netlist-checks: FAIL"
        exit 1
    fi
    defines="$defines-D$word "
done

fail() {
    echo "toggle-netlist-checks: $1"
    echo "toggle-netlist-checks: FAIL"
    exit 1
}

# check the inputs
sram_models="$bench/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $bench/tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"
bench_files="$bench/rtl/osm_pkg.sv $root/tests/osm_toggle_checks.sv $root/tests/osm_toggle_netlist_checks.sv"
bench_files="$bench_files $bench/tb/osm_tb_pkg.sv $bench/tb/osm_tb.sv"
for file in "$netlist" "$bench/design.json" $sram_models $bench_files; do
    [ -f "$file" ] || fail "$file is missing"
done
for cell in 'idle_toggle$_DFFE_PN0P_' 'error_toggle$_DFFE_PN0P_'; do
    count=$(grep -c -E "sky130_fd_sc_hd__sdfrtp_[0-9]+ \\\\u_lane\\.${cell//$/\\$} " "$netlist")
    [ "$count" = 1 ] || fail "$netlist has $count sdfrtp cells named \\u_lane.$cell, not 1"
done
echo "toggle-netlist-checks: netlist $netlist"
echo "toggle-netlist-checks: bench $bench"
if [ -n "$defines" ]; then
    echo "toggle-netlist-checks: defines $defines"
fi

# write the simulator command of each run from the make include
for run in $runs; do
    plusargs=$(python3 - "$bench/design.json" "$run" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
run = sys.argv[2]
matches = [p for p in design["bench"]["plusargs"] if "+test=" + run in p.split()]
if len(matches) != 1:
    raise SystemExit("toggle-netlist-checks: the design file has %d runs named %s, not 1" % (len(matches), run))
print(matches[0] + " +period_ns=%g" % design["clocks"][0]["period_ns"])
PY
    ) || fail "no plusargs for $run"
    printf 'include %s/tools/sim.mk\nprint:\n\t@echo $(call netlist_sim,$(NETLIST),$(FILES),osm_tb,$(PLUSARGS))\n' "$root" |
        make -s -f - print NETLIST="$netlist" FILES="$defines$bench_files" PLUSARGS="$plusargs" SRAM_MODELS="$sram_models" \
        > "$out/$run.command" 2>&1
    [ -s "$out/$run.command" ] || fail "no simulator command from tools/sim.mk"
    for library in $(grep -o -- '-v [^ ]*' "$out/$run.command" | cut -c4-); do
        [ -f "$library" ] || fail "$library is missing (PDK_ROOT is '${PDK_ROOT:-}')"
    done
done

# judge one log: the bench passed, both flops were watched with scan off, and no level was short
judge() {
    python3 - "$1" "$2" <<'PY'
import re, sys
run, log = sys.argv[1:]
text = open(log, errors="replace").read().splitlines()
levels = re.compile(r"^TOGGLE \S+_netlist (idle_toggle|error_toggle) cycles (\d+) changes (\d+) violations (\d+)$")
scans = re.compile(r"^TOGGLE SCAN \S+_netlist (idle_toggle|error_toggle) cycles (\d+) enabled (\d+)$")
failed = False

# show the first faults
for line in [t for t in text if t.startswith("TOGGLE VIOLATION") or t.startswith("TOGGLE SCAN ENABLED")][:5]:
    print("    " + line)
errors = [t for t in text if re.search(r"^ERROR|^FATAL|%Error|%Fatal|BENCH FAIL|BENCH ERROR", t)]
for line in errors[:8]:
    print("    " + line)
if errors:
    failed = True
for line in [t for t in text if "LINE_ERRORS at core_clk" in t]:
    print("    " + line)
if not any(t.startswith("BENCH PASS") for t in text):
    print("    no BENCH PASS line")
    failed = True

# one summary of each kind for each toggle
for pattern, kind in ((levels, "level"), (scans, "scan")):
    rows = [m for m in map(pattern.match, text) if m]
    names = sorted(m.group(1) for m in rows)
    if names != ["error_toggle", "idle_toggle"]:
        print("    %d %s summaries (%s), not one for each toggle" % (len(rows), kind, " ".join(names) or "none"))
        failed = True
    for m in rows:
        if int(m.group(2)) == 0:
            print("    %s: no cycle judged" % m.group(1))
            failed = True
        if kind == "level":
            print("toggle-netlist-checks: %s: %s %s lclk cycles, %s changes, %s short levels" % (run, m.group(1),
                m.group(2), m.group(3), m.group(4)))
            failed = failed or int(m.group(4)) != 0
        else:
            print("toggle-netlist-checks: %s: %s scan enable at %s of %s clock edges" % (run, m.group(1),
                m.group(3), m.group(2)))
            failed = failed or int(m.group(3)) != 0
print("toggle-netlist-checks: %s: %s" % (run, "FAIL" if failed else "pass"))
sys.exit(1 if failed else 0)
PY
}

# run each in turn from the bench copy, which opens its data files by relative path
status=0
for run in $runs; do
    log="$out/$run.log"
    echo "toggle-netlist-checks: $run: running, log in $log"
    start=$(date +%s.%N)
    (cd "$bench" && bash -c "$(cat "$out/$run.command")") > "$log" 2>&1
    code=$?
    seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
    echo "toggle-netlist-checks: $run: finished in $seconds s with exit $code"
    judge "$run" "$log" || status=1
    if [ $code -ne 0 ]; then
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "toggle-netlist-checks: PASS"
else
    echo "toggle-netlist-checks: FAIL"
fi
exit $status

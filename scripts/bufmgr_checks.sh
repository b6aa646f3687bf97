#!/usr/bin/env bash
# Buffer manager checks on the RTL
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:?output folder}
bufmgr=${2:-rtl/osm_bufmgr.sv}
engines=${BUFMGR_ENGINES:-verilator sim}
jobs=${BUFMGR_JOBS:-4}
mkdir -p "$out"

# take the configuration's defines (OSM_DEFINES, NAME=VALUE words) for both engines
defines=()
for word in ${OSM_DEFINES:-}; do
    [[ $word =~ ^[A-Za-z_][A-Za-z0-9_]*=[^=]+$ ]] || { echo "bufmgr-checks: OSM_DEFINES word '$word' is not NAME=VALUE"; exit 1; }
    defines+=("-D$word")
done
if [ ${#defines[@]} -gt 0 ]; then
    echo "bufmgr-checks: defines ${defines[*]}"
fi

# list the sources with the checker ahead of the bench top
python3 - "$bufmgr" > "$out/files.txt" <<'EOF' || exit 1
import json, sys
design = json.load(open("design.json"))
files = [sys.argv[1] if name == "rtl/osm_bufmgr.sv" else name for name in design["files"]]
for name in design["bench"]["files"]:
    if name == "tb/osm_tb.sv":
        files.append("tb/osm_bufmgr_checks.sv")
    files.append(name)
print("\n".join(files))
EOF

# take the runs and the first clock's period from the design file
python3 - "${BUFMGR_RUNS:-}" > "$out/runs.txt" <<'EOF' || exit 1
import json, sys
design = json.load(open("design.json"))
period = design["clocks"][0]["period_ns"]
wanted = sys.argv[1].split()
for plusargs in design["bench"]["plusargs"]:
    test = [word[6:] for word in plusargs.split() if word.startswith("+test=")][0]
    if not wanted or test in wanted:
        print(test, plusargs, "+period_ns=%g" % period)
EOF
if [ ! -s "$out/runs.txt" ]; then
    echo "bufmgr-checks: no run matches '${BUFMGR_RUNS:-}'"
    exit 1
fi

# judge one log: the bench and the checker pass, and nothing reported an error
judge() {
    local log=$1
    if grep -q -E "%Error|%Fatal|^ERROR|^FATAL|BENCH FAIL" "$log"; then
        grep -m 3 -E "%Error|%Fatal|^ERROR|^FATAL|BENCH FAIL" "$log"
        return 1
    fi
    grep -q "^BENCH PASS" "$log" || { echo "no BENCH PASS"; return 1; }
    grep -q "^BUFMGR CHECKS PASS$" "$log" || { echo "no BUFMGR CHECKS PASS"; return 1; }
}
export -f judge

status=0
for engine in $engines; do
    mkdir -p "$out/$engine"
    case $engine in
    verilator)
        echo "bufmgr-checks: building with Verilator, log in $out/verilator/build.log"
        if ! verilator --binary --timing -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" --x-initial unique --x-assign unique \
                --output-groups 8 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
                -Itb/models -Itb -Irtl --top-module osm_tb --Mdir "$out/verilator/obj" -o bench \
                $(cat "$out/files.txt") > "$out/verilator/build.log" 2>&1; then
            tail -20 "$out/verilator/build.log"
            echo "bufmgr-checks: Verilator build FAILED"
            status=1
            continue
        fi
        command="$out/verilator/obj/bench"
        ;;
    sim)
        if [ -z "${RTL_SIM:-}" ]; then
            echo "bufmgr-checks: RTL_SIM is not set, so the simulator cannot run"
            status=1
            continue
        fi
        command="$RTL_SIM ${defines[*]:+${defines[*]} }$(tr '\n' ' ' < "$out/files.txt") --top osm_tb"
        ;;
    *)
        echo "bufmgr-checks: unknown engine $engine"
        status=1
        continue
        ;;
    esac

    # make the runs side by side and judge each
    export command engine out
    if ! xargs -P "$jobs" -L 1 bash -c '
        test=$0
        log="$out/$engine/$test.log"
        $command "$@" > "$log" 2>&1
        code=$?
        if reason=$(judge "$log") && [ $code -eq 0 ]; then
            echo "bufmgr-checks: $engine $test passed"
        else
            echo "bufmgr-checks: $engine $test FAILED (exit $code), log in $log"
            echo "$reason" | sed "s/^/    /"
            exit 1
        fi' < "$out/runs.txt"; then
        status=1
    fi

    # gather the cover counts of every run
    for log in "$out/$engine"/*.log; do
        [ "$(basename "$log")" = build.log ] && continue
        grep "^COVER " "$log" | sed "s|^|$(basename "$log" .log) |"
    done > "$out/$engine/covers.txt"
done

if [ $status -eq 0 ]; then
    echo "bufmgr-checks: PASS ($engines)"
else
    echo "bufmgr-checks: FAIL"
fi
exit $status

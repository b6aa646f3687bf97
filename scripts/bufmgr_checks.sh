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

# take the bench checks that are listed misses of the configuration's runs (OSM_BENCH_LISTED, RUN:CHECK words)
for word in ${OSM_BENCH_LISTED:-}; do
    [[ $word =~ ^[A-Za-z0-9_]+:[A-Za-z0-9_]+$ ]] || { echo "bufmgr-checks: OSM_BENCH_LISTED word '$word' is not RUN:CHECK"; exit 1; }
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
export -f judge error_limit bench_verdict

status=0
failed_items=""
for engine in $engines; do
    mkdir -p "$out/$engine"
    rm -f "$out/$engine"/*.result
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
            failed_items="$failed_items verilator-build"
            continue
        fi
        command="$out/verilator/obj/bench"
        ;;
    sim)
        if [ -z "${RTL_SIM:-}" ]; then
            echo "bufmgr-checks: RTL_SIM is not set, so the simulator cannot run"
            status=1
            failed_items="$failed_items sim-command"
            continue
        fi
        command="$RTL_SIM ${defines[*]:+${defines[*]} }$(tr '\n' ' ' < "$out/files.txt") --top osm_tb"
        ;;
    *)
        echo "bufmgr-checks: unknown engine $engine"
        status=1
        failed_items="$failed_items $engine"
        continue
        ;;
    esac

    # make the runs side by side and judge each
    export command engine out
    if ! xargs -P "$jobs" -L 1 bash -c '
        test=$0
        log="$out/$engine/$test.log"
        limit=""
        if [ $engine = verilator ]; then
            limit=$(error_limit "$test")
        fi
        $command "$@" $limit > "$log" 2>&1
        code=$?
        verdict=$(bench_verdict "$test" "$log" "$out/$engine/$test.judged")
        accepted=$?

        # Exit 1 from the simulator follows the verdict \$error of a run that failed on listed checks
        expected=0
        if [ $accepted -eq 3 ] && [ $engine = sim ]; then
            expected=1
        fi
        if reason=$(judge "$out/$engine/$test.judged") && [ $code -eq $expected ]; then
            result=passed
            report="bufmgr-checks: $engine $test passed"
        else
            result=failed
            report="bufmgr-checks: $engine $test FAILED (exit $code), log in $log"
            verdict=$(printf "%s\n%s" "$verdict" "$reason")
        fi
        echo $result > "$out/$engine/$test.result"
        printf "%s\n%s\n" "$report" "$verdict" | sed -e "/^$/d" -e "2,\$s/^/    /"
        [ $result = passed ]
' < "$out/runs.txt"; then
        status=1
    fi
    while read -r test plusargs; do
        if [ "$(cat "$out/$engine/$test.result" 2>/dev/null)" != passed ]; then
            failed_items="$failed_items $test"
        fi
    done < "$out/runs.txt"

    # gather the cover counts of every run
    for log in "$out/$engine"/*.log; do
        [ "$(basename "$log")" = build.log ] && continue
        grep "^COVER " "$log" | sed "s|^|$(basename "$log" .log) |"
    done > "$out/$engine/covers.txt"
done

if [ $status -eq 0 ]; then
    echo "bufmgr-checks: PASS ($engines)"
else
    echo "bufmgr-checks: failed items:" $(printf "%s\n" $failed_items | sort -u)
    echo "bufmgr-checks: FAIL"
fi
exit $status

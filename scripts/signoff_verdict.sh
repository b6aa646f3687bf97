#!/usr/bin/env bash
# Verdict of make signoff for one configuration. It is signed off only where sign-off's report
# says PASS, the own checks name no failed check and no listed miss, and every step of the run
# ended with exit 0; otherwise the reasons are printed and the exit is 1.
# Usage: scripts/signoff_verdict.sh CONFIG REPORT_JSON OWN_CHECKS_LOG STEPS_EXIT
set -uo pipefail
if [ $# -ne 4 ]; then
    echo "usage: $0 CONFIG REPORT_JSON OWN_CHECKS_LOG STEPS_EXIT" >&2
    exit 2
fi
config=$1
report=$2
own_log=$3
steps=$4
reasons=()

if [ ! -f "$report" ]; then
    reasons+=("no sign-off report $report")
else
    verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$report" 2>/dev/null) || verdict=""
    if [ -z "$verdict" ]; then
        reasons+=("cannot read the verdict of $report")
    elif [ "$verdict" != PASS ]; then
        reasons+=("sign-off says SIGNOFF $verdict")
    fi
fi

if [ ! -f "$own_log" ]; then
    reasons+=("no own-checks log $own_log")
else
    line=$(grep -E '^[0-9]+ passed, [0-9]+ listed misses, [0-9]+ failed$' "$own_log" | tail -n 1)
    if [ -z "$line" ]; then
        reasons+=("the own checks gave no summary line")
    else
        read -r _ _ listed _ _ failed _ <<< "$line"
        [ "$listed" -eq 0 ] || reasons+=("$listed own checks are listed misses")
        [ "$failed" -eq 0 ] || reasons+=("$failed own checks failed")
    fi
fi

[ "$steps" = 0 ] || reasons+=("a step ended with exit $steps")

if [ ${#reasons[@]} -eq 0 ]; then
    echo "make signoff: $config signed off"
    exit 0
fi
joined=$(printf '; %s' "${reasons[@]}")
echo "make signoff: $config not signed off: ${joined:2}"
exit 1

#!/usr/bin/env bash
# Run make targets in turn and count the results
passed=0
failed=0
failed_steps=""
for step in "$@"; do
    echo "=== step $step"
    start=$(date +%s)
    if make --no-print-directory "$step"; then
        passed=$((passed + 1))
        echo "=== step $step passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failed_steps="$failed_steps $step"
        echo "=== step $step FAILED after $(( $(date +%s) - start )) s"
    fi
done
[ -n "$failed_steps" ] && echo "failed steps:$failed_steps"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

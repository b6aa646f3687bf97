#!/usr/bin/env bash
# Check that the installed tools of the flow are present
status=0
for tool in signoff gatesyn laypnr eqcheck verilator openroad klayout python3 make; do
    if command -v "$tool" >/dev/null 2>&1; then
        echo "tools: $tool found"
    else
        echo "tools: $tool is missing"
        status=1
    fi
done
exit $status

#!/bin/bash
# Release figures gathered from the full-size runs
set -u

echo "== out of context"
grep -h "ooc:" build/ooc/*.out 2>/dev/null | grep -v "synthesizing\|placing" || echo "no out-of-context results"
echo "== place and route"
for folder in build/pnr/seed*/; do
    python3 scripts/timing_summary.py "$folder" | grep -E "^\| |passed"
    python3 scripts/utilization.py "$folder/nextpnr.log" | head -n 11
done

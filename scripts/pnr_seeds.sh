#!/bin/bash
# Full-size place and route of the card on several seeds side by side
set -u

# The committed seed gives the card's image. It was seed 1 until the release
# netlist of commit 88e4444, seed 2 for release 1.0 and seed 7 for release
# 2.0, where seeds 7, 9, 11 and 13 were reported. On the netlist after the
# IGMP write decode change, seeds 1, 8, 9, 11 and 13 of 1, 7, 8, 9, 10, 11
# and 13 legalised and seeds 7 and 10 stalled, so the reported seeds are 1,
# 9, 11 and 13 and the committed seed is 9, chosen before any was routed.
# Every reported seed is judged on its own report.
committed_seed=9
out=build/pnr
mkdir -p "$out"

# Run every seed at once, since nextpnr uses one core each. A seed whose router
# stalls is stopped at the time limit and reported with its placement estimate.
# Seeds 7 and 9 of the release 2.0 netlist took about 2.6 hours to place and
# route beside the other checks, so the limit is four hours.
limit=${PNR_TIME_LIMIT:-14400}
for seed in "$@"; do
    echo "pnr: seed $seed started, limit $limit s"
    rm -rf "$out/seed$seed"
    timeout "$limit" flow/pnr.sh "$seed" "$out/seed$seed" build/synth/top.json > "$out/seed$seed.out" 2>&1 &
done
wait

# judge each seed on its own report
met=0
committed_met=0
for seed in "$@"; do
    folder=$out/seed$seed
    echo "pnr: seed $seed"
    if [ ! -s "$folder/report.json" ]; then
        echo "pnr: seed $seed did not finish routing ($(cat "$folder/placement.txt" 2>/dev/null)); placement estimate:"
        grep -h "Max frequency" "$folder/nextpnr.log" 2>/dev/null | tail -n 7
        continue
    fi
    if python3 scripts/timing_summary.py "$folder" && python3 scripts/hold_check.py "$folder" \
            && [ -s "$folder/top.bit" ]; then
        met=$((met + 1))
        [ "$seed" = "$committed_seed" ] && committed_met=1
    fi
done

echo "pnr: $met of $# seeds meet every clock and hold, committed seed $committed_seed met: $committed_met"
if [ "$committed_met" -eq 1 ]; then
    cp "$out/seed$committed_seed/top.bit" "$out/card.bit"
    echo "pnr: the card's image is $out/card.bit, from seed $committed_seed"
fi
if [ "$committed_met" -eq 1 ] && [ "$met" -ge 2 ]; then
    echo "1 passed, 0 failed"
else
    echo "0 passed, 1 failed"
    exit 1
fi

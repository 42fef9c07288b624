#!/bin/bash
# Full-size place and route of the card on several seeds side by side
set -u

# The committed seed comes first and gives the card's image; the Makefile's
# pnr target names it and the other seeds before any is placed.
if [ $# -lt 2 ]; then
    echo "usage: $0 COMMITTED_SEED SEED..." >&2
    exit 2
fi
committed_seed=$1
shift
case " $* " in
    *" $committed_seed "*) ;;
    *) echo "pnr: committed seed $committed_seed is not among the seeds $*" >&2; exit 2 ;;
esac
out=build/pnr
mkdir -p "$out"

# Run every seed at once, since nextpnr uses one core each. A seed whose
# placement stalls or whose router is still running at the time limit is
# reported as a miss, never replaced by another seed. Routing took 72 to 136
# minutes on the seeds of release 2.0 beside the other checks, so the limit
# is four hours.
limit=${PNR_TIME_LIMIT:-14400}
echo "pnr: seeds $*, committed seed $committed_seed, limit $limit s each"
for seed in "$@"; do
    rm -rf "$out/seed$seed"
    mkdir -p "$out/seed$seed"
    timeout "$limit" flow/pnr.sh "$seed" "$out/seed$seed" build/synth/top.json > "$out/seed$seed.out" 2>&1 &
done
wait

# report each seed on its own results
met=0
committed_met=0
for seed in "$@"; do
    folder=$out/seed$seed
    placement=$(cat "$folder/placement.txt" 2>/dev/null || echo "placement not recorded")
    echo "pnr: seed $seed: $placement"
    if [ ! -s "$folder/report.json" ]; then
        echo "pnr: seed $seed missed: not routed within the limit; placement estimate:"
        grep -h "Max frequency" "$folder/nextpnr.log" 2>/dev/null | tail -n 7
        continue
    fi
    if python3 scripts/timing_summary.py "$folder" && python3 scripts/hold_check.py "$folder" \
            && [ -s "$folder/top.bit" ]; then
        met=$((met + 1))
        echo "pnr: seed $seed met every clock and hold"
        [ "$seed" = "$committed_seed" ] && committed_met=1
    else
        echo "pnr: seed $seed missed a clock, hold or its bitstream"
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

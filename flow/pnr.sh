#!/bin/bash
# Place and route of the whole card at one seed
set -eu

seed=$1
out=${2:-build/pnr/seed$seed}
json=${3:-build/synth/top.json}
floorplan=${FLOORPLAN-constraints/floorplan.py}
legalise_limit=${LEGALISE_LIMIT:-600}
mkdir -p "$out"
rm -f "$out/nextpnr.log" "$out/nextpnr_stalled.log"

# place and route against the pin plan and floorplan, one core per seed
echo "pnr: seed $seed placing with the static placer"
PLACEMENT_CSV="$out/placement.csv" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --threads 1 \
    --json "$json" \
    --lpf constraints/card.lpf \
    ${floorplan:+--pre-place "$floorplan"} \
    --placer static \
    --seed "$seed" \
    --report "$out/report.json" \
    --detailed-timing-report \
    --textcfg "$out/top.config" \
    --log "$out/nextpnr.log" \
    --pre-route scripts/dump_placement.py \
    --post-route scripts/dump_placement.py \
    ${PNR_EXTRA:-} &
run=$!

# Watch the logic legalisation, which ends in 10 to 30 s when it can end at
# all. The static placer's strict legalisation retries a cell without limit
# when no site of its region can take it, and prints nothing meanwhile, so a
# seed still legalising after the limit is stopped and reported unplaced.
started=""
legalised=""
while kill -0 "$run" 2>/dev/null; do
    sleep 10
    steps=$(grep -c "Strict legalising" "$out/nextpnr.log" 2>/dev/null || true)
    if [ -z "$started" ] && [ "${steps:-0}" -ge 2 ]; then
        started=$SECONDS
    fi
    if [ -z "$started" ] || [ -n "$legalised" ]; then
        continue
    fi
    if ! tail -n 1 "$out/nextpnr.log" | grep -q "Strict legalising"; then
        legalised=$((SECONDS - started))
        echo "static placer, legalised within $((legalised + 10)) s" > "$out/placement.txt"
        echo "pnr: seed $seed legalised within $((legalised + 10)) s, routing"
    elif [ $((SECONDS - started)) -ge "$legalise_limit" ]; then
        kill "$run" 2>/dev/null || true
        wait "$run" || true
        mv "$out/nextpnr.log" "$out/nextpnr_stalled.log"
        echo "static legalisation stalled, not placed (still legalising after $legalise_limit s)" > "$out/placement.txt"
        echo "pnr: seed $seed still legalising after $legalise_limit s, stopped unplaced"
        exit 1
    fi
done
wait "$run"
echo "pnr: seed $seed routed"

# pack the bitstream
ecppack --compress "$out/top.config" "$out/top.bit"
echo "pnr: seed $seed packed"

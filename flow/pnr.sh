#!/bin/bash
# Place and route of the whole card at one seed
set -eu

seed=$1
out=${2:-build/pnr/seed$seed}
json=${3:-build/synth/top.json}
floorplan=${FLOORPLAN-constraints/floorplan.py}
placer=${PLACER:-static}
legalise_limit=${LEGALISE_LIMIT:-1200}
relaxed_retry=${RELAXED_RETRY:-0}
heap_fallback=${HEAP_FALLBACK:-0}
mkdir -p "$out"

# place and route against the pin plan and floorplan
place_and_route() {
    PLACEMENT_CSV="$out/placement.csv" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
        --json "$json" \
        --lpf constraints/card.lpf \
        ${floorplan:+--pre-place "$floorplan"} \
        --placer "$1" \
        --seed "$seed" \
        --report "$out/report.json" \
        --detailed-timing-report \
        --textcfg "$out/top.config" \
        --log "$out/nextpnr.log" \
        --pre-route scripts/dump_placement.py \
        --post-route scripts/dump_placement.py \
        ${PNR_EXTRA:-}
}

# The static placer's strict legalisation can spin without end on this card.
# Which seeds stall follows the exact netlist, constraint set and seed: on the
# release netlist seed 1 stalled with every hold and legalised with the receive
# reset registers free, while seeds 2 to 4 did the reverse. So a run still
# legalising after the limit is placed again by the static placer with those
# registers free, and if that stalls too, with the heap placer and every hold.
# placement.txt names the placement that was kept.
export FLOORPLAN_RELAXED=0
echo "static placer, every hold" > "$out/placement.txt"
place_and_route "$placer" &
run=$!
waited=0
while kill -0 "$run" 2>/dev/null; do
    sleep 30
    if tail -n 1 "$out/nextpnr.log" 2>/dev/null | grep -q "Strict legalising"; then
        waited=$((waited + 30))
    else
        waited=0
    fi
    if [ "$placer" = static ] && [ "$waited" -ge "$legalise_limit" ]; then
        # stop nextpnr itself: killing only the background job left it running
        pkill -TERM -P "$run" || true
        kill "$run" 2>/dev/null || true
        wait "$run" || true
        if [ "$FLOORPLAN_RELAXED" = 0 ] && [ "$relaxed_retry" = 1 ]; then
            echo "pnr: seed $seed still legalising after $waited s, placing again with the receive reset registers free"
            mv "$out/nextpnr.log" "$out/nextpnr_stalled.log"
            export FLOORPLAN_RELAXED=1
            echo "static placer, receive reset registers free (legalisation stalled with every hold)" > "$out/placement.txt"
        elif [ "$heap_fallback" = 0 ]; then
            # Heap placements of the release 2.0 netlist had not finished
            # routing after 2.5 hours, so a stalled seed is reported unplaced.
            echo "pnr: seed $seed still legalising after $waited s ($(head -n 1 "$out/placement.txt")), stopped unplaced"
            mv "$out/nextpnr.log" "$out/nextpnr_stalled.log"
            echo "static legalisation stalled, not placed" > "$out/placement.txt"
            exit 1
        else
            echo "pnr: seed $seed still legalising after $waited s ($(head -n 1 "$out/placement.txt")), placing again with the heap placer"
            if [ "$FLOORPLAN_RELAXED" = 1 ]; then
                mv "$out/nextpnr.log" "$out/nextpnr_relaxed_stalled.log"
            else
                mv "$out/nextpnr.log" "$out/nextpnr_stalled.log"
            fi
            export FLOORPLAN_RELAXED=0
            placer=heap
            echo "heap placer, every hold (static legalisation stalled)" > "$out/placement.txt"
        fi
        place_and_route "$placer" &
        run=$!
        waited=0
    fi
done
wait "$run"

# pack the bitstream
ecppack --compress "$out/top.config" "$out/top.bit"

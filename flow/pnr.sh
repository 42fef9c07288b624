#!/bin/sh
# Place and route of the whole card at one seed
set -eu

seed=$1
out=${2:-build/pnr/seed$seed}
json=${3:-build/synth/top.json}
floorplan=${FLOORPLAN-constraints/floorplan.py}
placer=${PLACER:-static}
mkdir -p "$out"

# place and route against the pin plan and floorplan
export PLACEMENT_CSV="$out/placement.csv"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$json" \
    --lpf constraints/card.lpf \
    ${floorplan:+--pre-place "$floorplan"} \
    --placer "$placer" \
    --seed "$seed" \
    --report "$out/report.json" \
    --detailed-timing-report \
    --textcfg "$out/top.config" \
    --log "$out/nextpnr.log" \
    --pre-route scripts/dump_placement.py \
    --post-route scripts/dump_placement.py \
    ${PNR_EXTRA:-}

# pack the bitstream
ecppack --compress "$out/top.config" "$out/top.bit"

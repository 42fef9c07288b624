#!/bin/sh
# Out-of-context timing run
set -eu

if [ $# -lt 4 ]; then
    echo "usage: flow/ooc.sh TOP MHZ OUTDIR FILE.v..." >&2
    exit 2
fi
top=$1
freq=$2
out=$3
shift 3
seed=${SEED:-1}
export TMPDIR=${TMPDIR:-/tmp}
mkdir -p "$out"

# Search every source folder for included headers
includes=""
for file in "$@"; do
    includes="$includes -I$(dirname "$file")"
done

# Override parameters given as PARAMS="NAME=VALUE ..."
chparam=""
for param in ${PARAMS:-}; do
    chparam="$chparam chparam -set ${param%%=*} ${param#*=} $top;"
done

# Synthesize
echo "ooc: synthesizing $top ${PARAMS:-}"
yosys -q -l "$out/yosys.log" \
    -p "read_verilog ${READ_FLAGS:-} $includes $*; $chparam synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -o $out/utilization.txt stat"

# Place and route
echo "ooc: placing and routing $top at $freq MHz, seed $seed"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --freq "$freq" --placer static --seed "$seed" --threads 1 \
    ${PREPLACE:+--pre-place "$PREPLACE"} \
    --json "$out/$top.json" --report "$out/report.json" --log "$out/nextpnr.log"

echo "ooc: $top meets $freq MHz with seed $seed"

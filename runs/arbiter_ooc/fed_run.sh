#!/bin/sh
# Line arbiter behind its two receive FIFOs, out of context
set -eu

if [ $# -lt 2 ]; then
    echo "usage: runs/arbiter_ooc/fed_run.sh OUTDIR FILE.v..." >&2
    exit 2
fi
out=$1
shift
here=$(dirname "$0")
seed=${SEED:-1}
export TMPDIR=${TMPDIR:-/tmp}
mkdir -p "$out"

echo "fed: listing the ports"
yosys -q -l "$out/ports.log" \
    -p "read_verilog $here/fed_line_arbiter.v $*; hierarchy -top fed_line_arbiter; tee -q -o $out/ports.txt portlist"

echo "fed: generating the registered wrapper"
python3 scripts/ooc_wrapper.py fed_line_arbiter "$out/ports.txt" "$here/fed_domains.txt" > "$out/fed_line_arbiter_ooc.v"

echo "fed: synthesizing"
yosys -q -l "$out/yosys.log" \
    -p "read_verilog $here/fed_line_arbiter.v $* $out/fed_line_arbiter_ooc.v; synth_ecp5 -nowidelut -top fed_line_arbiter_ooc -json $out/fed.json; tee -o $out/utilization.txt stat"

# Hold the block RAMs to the upper feed region, where the card places
# channel 0's FIFOs and its arbiter.
echo "fed: placing and routing at 120 MHz, seed $seed"
OOC_REGION=0,0,30,47 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --freq 120 --placer static --seed "$seed" --threads 1 \
    --pre-place constraints/ooc_region.py \
    --json "$out/fed.json" --report "$out/report.json" --log "$out/nextpnr.log"

echo "fed: routed at seed $seed"

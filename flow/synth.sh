#!/bin/sh
# Synthesis of the whole card
set -eu

out=${1:-build/synth}
mkdir -p "$out"
export TMPDIR=/tmp

sources=$(echo rtl/common/*.v rtl/engine/*.v rtl/feed/*.v rtl/output/*.v \
               rtl/arbiter/*.v rtl/builder/*.v rtl/bridge/*.v rtl/top/*.v)

# Build five levels per side instead of six when LEVELS=5 is given
levels=""
if [ -n "${LEVELS:-}" ]; then
    levels="chparam -set LEVELS $LEVELS card"
fi

# map to the device
yosys -q -l "$out/yosys.log" -p "
    read_verilog -Irtl/engine $sources
    $levels
    synth_ecp5 -nowidelut -top top -json $out/top.json
    tee -o $out/utilization.txt stat
"

# report the cells that size the device
grep -E 'LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C|EHXPLLL|TRELLIS_IO|IDDRX1F|ODDRX1F' \
    "$out/utilization.txt" | tail -n 12

# No flip-flop may take a constant input unless the check lists its group;
# a netlist that has one is set aside, so that make synthesizes again.
if ! python3 scripts/check_constant_flops.py "$out/top.json"; then
    mv "$out/top.json" "$out/top.rejected.json"
    exit 1
fi

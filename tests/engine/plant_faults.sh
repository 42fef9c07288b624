#!/bin/sh
# Engine testbench planted faults
#
# Each fault is planted in a copy of the engine RTL under build/, and the case
# that should catch it is run on the copy. The script fails when a fault does
# not apply to the RTL, or when its case passes or fails on another check.
# Usage: tests/engine/plant_faults.sh [fault name ...]. RTL_SOURCE and
# MODEL_DIR can point at other copies of the engine RTL and the model.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/engine_faults
seed=${SEED:-1}
source=${RTL_SOURCE:-$root/rtl/engine}
model=${MODEL_DIR:-$root/model}
mkdir -p "$work"

rm -f "$work/results"

# plant one fault, run the case that should catch it, and note the outcome
fault() {
    name=$1 file=$2 edit=$3 case=$4 check=$5
    if [ -n "$only" ] && ! printf ' %s ' "$only" | grep -q " $name "; then
        return
    fi
    echo "fault $name: plant in $file"
    copy=$work/$name
    rm -rf "$copy"
    mkdir -p "$copy/rtl"
    cp "$source"/*.v "$source"/*.vh "$copy/rtl/"
    perl -pi -e "$edit" "$copy/rtl/$file"
    if cmp -s "$source/$file" "$copy/rtl/$file"; then
        echo "fault $name: MISSED, the change does not apply to $file"
        echo missed >> "$work/results"
        return
    fi
    diff "$source/$file" "$copy/rtl/$file" | sed -n 's/^[<>]/   &/p'

    # run the case on the copy
    if [ "$case" = successor ]; then
        make -s -C "$root/tests/engine" successor RTL_DIR="$copy/rtl" SUCCESSOR_DIR="$copy/successor" \
            > "$copy/run.log" 2>&1
        status=$?
    elif make -s -C "$root/tests/engine" build RTL_DIR="$copy/rtl" MODEL_DIR="$model" OBJ="$copy/obj" > "$copy/build.log" 2>&1; then
        "$copy/obj/Vbook_engine" --short --seed "$seed" --case "$case" --cases "$root/tests/cases/engine" \
            > "$copy/run.log" 2>&1
        status=$?
    else
        echo "fault $name: MISSED, the copy does not build (see $copy/build.log)"
        echo missed >> "$work/results"
        return
    fi
    grep -E '^  FAIL|^FAIL|^case .*: (PASS|FAIL)|passed, .* failed' "$copy/run.log" | head -n 6
    if [ $status -ne 0 ] && grep -q -- "$check" "$copy/run.log"; then
        echo "fault $name: caught by $case ($check)"
        echo caught >> "$work/results"
    else
        echo "fault $name: MISSED by $case (exit $status, no '$check' failure)"
        echo missed >> "$work/results"
    fi
}

only="$*"

# cancel of a swap whose displaced level's slot is cleared
fault no_displaced_cancel book_engine.v \
    's/swap_cleared <= \{2\{clear_op\}\} &/swap_cleared <= 2\x27b00 &/' bank_collisions placement

# drain victim counter held when the chosen swap is cancelled
fault victim_skips_cancel book_engine.v \
    's/if \(drain_pick\[k\] & ~\|drain_empty\[4\*k \+: 4\]\)/if (drain_pick[k] & ~|drain_empty[4*k +: 4] & ~drain_cancel[k] & ~swap_cleared[k])/' \
    bank_collisions 'drain state'

# bid swap records bank 0 as the bank the displaced level left
fault swap_bank_lost book_engine.v \
    's/(stash_info_bid\[drain_entry\[\d:0\]\] <= \{)drain_bank\[1:0\],/${1}2\x27b00,/' bank_collisions stash

# message search blind to the last stash entry of each side
fault search_one_short book_engine.v \
    's/stash_match     <= side_match_now;/stash_match     <= side_match_now & 16\x27h7fff;/' errors placement

# stash taken as full one entry early
fault full_one_early book_engine.v \
    's/stash_full <= &side_stash_valid;/stash_full <= &side_stash_valid[14:0];/' rated_load placement

# successor never found in the table or the stash
fault no_successor book_engine.v \
    's/successor_found <= \(\|successor_match\) \| successor_stash_hit;/successor_found <= 1\x27b0;/' \
    successor 'FAIL: successor'

# record one level beat short
fault short_record level_cache.v \
    's/rd_valid <= ~rst & \(\|beat_stage\[LEVELS\+2:2\]\);/rd_valid <= ~rst & (|beat_stage[LEVELS+1:2]);/' \
    successor missing

# record without its header beat
fault late_record level_cache.v \
    's/rd_valid <= ~rst & \(\|beat_stage\[LEVELS\+2:2\]\);/rd_valid <= ~rst & (|beat_stage[LEVELS+2:3]);/' \
    successor 'first beat of slot 9 carries seq'

# rd_valid raised a cycle before the header beat
fault early_record level_cache.v \
    's/rd_valid <= ~rst & \(\|beat_stage\[LEVELS\+2:2\]\);/rd_valid <= ~rst & (|beat_stage[LEVELS+2:1]);/' \
    successor 'still high'

# engine that never takes a message
fault never_ready book_engine.v \
    's/assign msg_ready = free & ~rst &/assign msg_ready = 1\x27b0 & free & ~rst &/' successor 'not taken'

# read port that never grants
fault never_granted level_cache.v \
    's/assign rd_grant = grant_held \| grant_read;/assign rd_grant = 1\x27b0;/' successor 'not granted'

# held rows dropped in cycle 10 of a message for their slot instead of cycle 8
fault late_held_drop book_engine.v \
    's/\.message_report\(step\[8\]\)/.message_report(step[10])/' bank_collisions record

# base and summary writes moved to cycle 11, where the engine reads them for the next message
fault slot_ram_late_write book_engine.v \
    's/end else if \(step\[6\]\) begin/end else if (step[11]) begin/' random_mix 'ram read-write'

missed=$(grep -c missed "$work/results" 2>/dev/null)
caught=$(grep -c caught "$work/results" 2>/dev/null)
echo "${caught:-0} caught, ${missed:-0} missed"
[ "${missed:-0}" -eq 0 ] && [ "${caught:-0}" -gt 0 ]

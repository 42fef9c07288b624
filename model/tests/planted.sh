#!/bin/sh
# Planted faults in copies of the model
set -u

work=${1:?usage: planted.sh WORK_DIR}
here=$(cd "$(dirname "$0")/.." && pwd)
passed=0
failed=0

# plant NAME FILE FROM TO: the unit tests must fail on the copy
plant() {
    name=$1 file=$2 from=$3 to=$4
    copy=$work/$name
    rm -rf "$copy"
    mkdir -p "$copy/tests"
    cp "$here"/*.h "$here"/*.cpp "$copy/"
    cp "$here"/tests/*.h "$here"/tests/*.cpp "$copy/tests/"
    rm -f "$copy/load_study.cpp"

    # check that the line is there before changing it
    if ! grep -qF -- "$from" "$copy/$file"; then
        echo "  $name: line not found in $file"
        failed=$((failed + 1))
        return
    fi
    FROM=$from TO=$to perl -0pi -e 's/\Q$ENV{FROM}\E/$ENV{TO}/' "$copy/$file"

    if ! g++ -std=c++17 -O2 -Wall -o "$copy/model_tests" "$copy"/*.cpp "$copy"/tests/*.cpp 2> "$copy/build.log"; then
        echo "  $name: does not build"
        failed=$((failed + 1))
        return
    fi
    if "$copy/model_tests" > "$copy/run.log" 2>&1; then
        echo "  $name: not caught"
        failed=$((failed + 1))
    else
        echo "  $name: caught by $(grep -c ' checks failed$' "$copy/run.log") cases, $(grep -m1 ' checks failed$' "$copy/run.log" | sed 's/^ *//; s/:.*//')"
        passed=$((passed + 1))
    fi
}

echo "planting faults in copies under $work"

plant summary_ignored engine_model.cpp \
    'return (bitmap.summary >> word & 1) ? bitmap.word[word] : 0;' \
    'return bitmap.word[word];'

plant victim_starts_at_one engine_model.cpp \
    'victim_[side] = 0;' \
    'victim_[side] = 1;'

plant drain_never_cancelled engine_model.cpp \
    'if (cancel) {' \
    'if (false) {'

plant drain_placement_takes_last_empty engine_model.cpp \
    'for (int bank = 0; bank < kBanks && empty < 0; ++bank)' \
    'for (int bank = 0; bank < kBanks; ++bank)'

plant drain_never_swaps engine_model.cpp \
    'move.swap = true;' \
    'move.valid = false;'

plant drain_swap_frees_entry engine_model.cpp \
    'if (!move.swap) {' \
    'if (true) {'

plant drain_swap_ignores_last_left engine_model.cpp \
    'if (bank == source.left_bank) bank = (bank + 1) % kBanks;' \
    '(void)0;'

plant drain_counter_stays engine_model.cpp \
    'drain_victim_[side] = (drain_victim_[side] + 1) % kBanks;' \
    '(void)0;'

plant drain_swap_keeps_left_bank engine_model.cpp \
    'source.left_bank = move.bank;' \
    '(void)0;'

plant drain_swap_loses_displaced_qty engine_model.cpp \
    'source.qty = move.displaced_qty;' \
    'source.qty = entry.qty;'

plant stash_forgets_victim_bank engine_model.cpp \
    'set_stash(side, free, victim.key, victim.qty, victim_bank);' \
    'set_stash(side, free, victim.key, victim.qty, 0);'

plant drain_cancel_ignores_target_write engine_model.cpp \
    'for (int i = 0; i < touched_.entry_count; ++i) cancel |= touched_.entries[i] == target;' \
    '(void)target;'

plant drain_cancel_ignores_freed_entry engine_model.cpp \
    'bool cancel = (touched_.freed[side] >> move.entry & 1) != 0;' \
    'bool cancel = false;'

plant drain_cancel_ignores_displaced_slot engine_model.cpp \
    'cancel |= move.swap && touched_.cleared_slot == int(move.displaced_key >> 9);' \
    '(void)0;'

plant old_session_kept arbiter_model.cpp \
    'bool previous = synchronized_ && has_previous_ && header.session == previous_session_;' \
    'bool previous = false;'

plant older_session_restarts arbiter_model.cpp \
    'bool older = synchronized_ && header.session != session_ && uint16_t(header.session - session_) >= 0xff00;' \
    'bool older = false;'

plant older_drop_restarts_wait arbiter_model.cpp \
    'if (dropped || !waits) waiting_ = false;' \
    'if (dropped || older || !waits) waiting_ = false;'

plant timeout_with_packet_queued arbiter_model.cpp \
    'return holding(line) || now_ - state.quiet_since < config_.line_timeout_ns;' \
    'return now_ - state.quiet_since < config_.line_timeout_ns;'

plant link_return_waits_for_packet arbiter_model.cpp \
    'if (up && !lines_[line].link) lines_[line].quiet_since = now_;' \
    '(void)0;'

plant host_line_timeout_ignored arbiter_model.cpp \
    'config_.line_timeout_ns = line_timeout_ns;' \
    '(void)line_timeout_ns;'

plant tie_goes_to_b arbiter_model.cpp \
    'if (head[line] == Head::kUsable && (pick < 0 || header[line].seq < header[pick].seq)) pick = line;' \
    'if (head[line] == Head::kUsable && (pick < 0 || header[line].seq <= header[pick].seq)) pick = line;'

plant gap_skips_a_message arbiter_model.cpp \
    'expect_ = lowest;' \
    'expect_ = lowest + 1;'

plant gap_waits_for_every_up_line arbiter_model.cpp \
    'bool waits = synchronized_ && any_ahead;' \
    'bool waits = synchronized_ && any_ahead && up_ahead == up;'

plant gap_waits_for_up_lines_only arbiter_model.cpp \
    'bool waits = synchronized_ && any_ahead;' \
    'bool waits = synchronized_ && any_ahead && (up_ahead > 0 || up == 0);'

plant gap_timer_below_skew arbiter_model.h \
    'uint64_t gap_timeout_ns = 30000;' \
    'uint64_t gap_timeout_ns = 20000;'

plant high_water_below_three_frames arbiter_model.h \
    'unsigned high_water = 372;' \
    'unsigned high_water = 200;'

plant six_level_asks_misplaced formats.cpp \
    'uint8_t* asks = out + 16 + 8 * record.levels;' \
    'uint8_t* asks = out + 16 + 8 * 5;'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

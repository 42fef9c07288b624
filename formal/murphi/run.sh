#!/bin/sh
# Murphi protocol model checks
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
models=$root/formal/murphi
out=$root/build/murphi
limit=300
passed=0
failed=0

mkdir -p "$out"
for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Run one check: name, model, expected outcome ("pass" or the text of the
# property that must fail), optional sed script that plants the fault.
check() {
  name=$1
  model=$2
  expected=$3
  edit=${4:-}
  echo "== $name: $model, expect $expected"

  # Plant the fault and make sure the edit took
  if [ -n "$edit" ]; then
    sed -e "$edit" "$models/$model.m" > "$out/$name.m"
    if cmp -s "$models/$model.m" "$out/$name.m"; then
      echo "FAIL $name: the edit changed nothing"
      failed=$((failed + 1))
      return
    fi
  else
    cp "$models/$model.m" "$out/$name.m"
  fi

  # Generate and compile the verifier
  deadlock=stuck
  if [ "$model" = engine_path ]; then
    deadlock=stuttering
  fi
  if ! rumur --threads 2 --deadlock-detection "$deadlock" --output "$out/$name.c" \
       "$out/$name.m" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur rejected the model"
    tail -5 "$out/$name.rumur.log"
    failed=$((failed + 1))
    return
  fi
  if ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
       > "$out/$name.gcc.log" 2>&1; then
    echo "FAIL $name: the verifier does not compile"
    tail -5 "$out/$name.gcc.log"
    failed=$((failed + 1))
    return
  fi

  # Run it within the time limit
  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(($(date +%s) - start))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, [0-9]* rules fired.*/\1/p' "$out/$name.log")
  reason=$(grep -A2 'error trace for the error' "$out/$name.log" | sed -n '3s/^[[:space:]]*//p')
  if [ -z "$reason" ]; then
    reason=$(sed -n 's/^[[:space:]]*\(liveness property .* violated\).*/\1/p' "$out/$name.log" | head -1)
  fi
  if [ -z "$reason" ]; then
    reason=$(sed -n 's/^[[:space:]]*\(cover .* not hit\).*/\1/p' "$out/$name.log" | head -1)
  fi

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: no verdict within $limit s"
    failed=$((failed + 1))
  elif [ -z "$states" ]; then
    echo "FAIL $name: no state count in the verifier output (exit $status)"
    failed=$((failed + 1))
  elif [ "$expected" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      echo "PASS $name: $states states in $seconds s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: $reason"
      failed=$((failed + 1))
    fi
  else
    if [ "$status" -ne 0 ] && printf '%s\n' "$reason" | grep -qF "$expected"; then
      echo "PASS $name: caught as \"$reason\" after $states states in $seconds s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: expected \"$expected\", got \"${reason:-no error}\" (exit $status)"
      failed=$((failed + 1))
    fi
  fi
}

# Models. The publisher that comes back on an older session runs on a
# smaller first session and without duplicates.
goes_back='s/^  PUBLISHER_GOES_BACK: false;$/  PUBLISHER_GOES_BACK: true;/; s/^  FIRST_SESSION_MESSAGES: 3;$/  FIRST_SESSION_MESSAGES: 2;/; s/^  DUPLICATES: 1;$/  DUPLICATES: 0;/'
check arbiter arbiter pass
check arbiter_publisher_goes_back arbiter pass "$goes_back"
check engine_path engine_path pass

# Planted faults
check arbiter_keeps_old_session arbiter 'message applied twice or out of order' \
  's/^      return OLD;$/      return sequence_class(head);/'
check arbiter_expect_at_packet_start arbiter 'message skipped without a gap' \
  's/^  expect := message + 1;$//; s/^    expect := head.seq;$/    expect := head.seq + head.count;/; s/^    read_position := expect - head.seq;$/    read_position := expect - head.seq; expect := head.seq + head.count;/'
check engine_drain_write_cycle_4 engine_path 'every level of the book is placed once' \
  's/^  DRAIN_WRITE_CYCLE: 0;$/  DRAIN_WRITE_CYCLE: 4;/'

# The move of message k made in cycle 4 of message k + 1, after its lookup
late_move='s/^  DRAIN_WRITE_CYCLE: 0;$/  DRAIN_WRITE_CYCLE: 4;/; s/^  if cycle = DRAIN_WRITE_CYCLE \& drain_active then$/  if cycle = DRAIN_WRITE_CYCLE \& drain_active \& drain_earlier then/'
check engine_drain_move_after_next_lookup engine_path 'next update sees every move' "$late_move"
check engine_drain_move_after_next_lookup_unasserted engine_path 'every level of the book is placed once' \
  "$late_move; /\"next update sees every move\"/d"
check engine_swap_ignores_displaced_clear engine_path 'swap target changed without a cancel' \
  's/^  if drain_active \& drain_swap \& drain_displaced.slot = s then$/  if false then/'
check engine_swap_frees_entry engine_path 'a drain move loses or doubles no level' \
  's/^    if drain_swap then$/    if false then/'
check engine_scrub_ignores_writes engine_path 'every level of the book is placed once' \
  's/^    if scrub_plan\[b\] & !scrub_written\[b\] then$/    if scrub_plan[b] then/'
check engine_late_read_slot engine_path 'builder read sees whole messages' \
  's/^  LAST_READ_SLOT_CYCLE: 1;$/  LAST_READ_SLOT_CYCLE: 7;/'
check engine_scrub_stops_in_epoch_wait engine_path 'deadlock' \
  's/^  !busy & !scrub_active$/  !busy \& !waiting \& !scrub_active/'

# Stash cases, with one entry per bank so that every key shares every
# candidate and one quantity. Two stash entries fill with four keys, one
# entry with the stale flags fails an insert, and three banks give the drain
# victim counter a choice.
shared='s/^  ENTRIES: 2;$/  ENTRIES: 1;/; s/^  MAX_QTY: 2;$/  MAX_QTY: 1;/'
full_stash="$shared; s/^  FULL_STASH: false;\$/  FULL_STASH: true;/"
failure="$shared; s/^  STASH_ENTRIES: 2;\$/  STASH_ENTRIES: 1;/; s/^  STALE_FLAGS: false;\$/  STALE_FLAGS: true;/"
counter="$shared; s/^  BANKS: 2;\$/  BANKS: 3;/; s/^  STASH_ENTRIES: 2;\$/  STASH_ENTRIES: 1;/; s/^  DRAIN_COUNTER: false;\$/  DRAIN_COUNTER: true;/"
check engine_stash_full engine_path pass "$full_stash"
check engine_stash_failure engine_path pass "$failure"
check engine_stash_counter engine_path pass "$counter"
check engine_stash_victim_overwrites engine_path 'every level of the book is placed once' \
  "$full_stash; s/^        if !free_found \& !stash\[x\].valid then\$/        if !free_found then/"
check engine_stash_full_displaces engine_path 'every level of the book is placed once' \
  "$failure; s/^  elsif stash_free() then\$/  elsif true then/; s/^        error \"victim finds the stash full\";\$/        stash[0].slot := victim.slot; stash[0].tick := victim.tick; stash[0].qty := victim.qty;/"
check engine_stash_failure_not_stale engine_path 'a failed insert leaves its slot stale until a rebuild' \
  "$failure; s/^      if action = FAIL | action = MISSING then\$/      if action = MISSING then/"
check engine_stash_failure_keeps_rebuild engine_path 'a failed insert leaves its slot stale until a rebuild' \
  "$failure; s/^        rebuild\[s\] := false;\$//"
check engine_stash_failure_uncounted engine_path 'a failed insert is counted' \
  "$failure; s/^        insert_failures := 1;\$//"
check engine_stash_swap_to_bank_left engine_path 'swap never returns a level to the bank it last left' \
  "$counter; s/^    if !chosen \& bank != last then\$/    if !chosen then/"

# Literal rules of the specification that the models replace
check arbiter_down_line_unread arbiter 'message dropped without a gap' \
  's/^  READ_DOWN_LINES: true;$/  READ_DOWN_LINES: false;/'
check arbiter_down_line_frozen arbiter 'deadlock' \
  's/^  READ_DOWN_LINES: true;$/  READ_DOWN_LINES: false;/; s/& fifo\[l\]\[0\].seq < expect$/\& fifo[l][0].seq + fifo[l][0].count <= expect/; s/^  LINE_UP_WITH_PACKET: true;$/  LINE_UP_WITH_PACKET: false;/; s/^  forall l: Line do (link\[l\] & fifo_count\[l\] > 0) -> up\[l\] endforall;$/  true;/'

# The earlier gap rules, with the timer running only while every line that
# is up has a packet ahead, or only while some line that is up has one
check arbiter_waits_for_every_up_line arbiter 'no wait without a running timer' \
  's/^  WAIT_FOR_EVERY_UP_LINE: false;$/  WAIT_FOR_EVERY_UP_LINE: true;/'
check arbiter_waits_for_up_lines arbiter 'no wait without a running timer' \
  's/^  WAIT_FOR_UP_LINES: false;$/  WAIT_FOR_UP_LINES: true;/'

# Take the line timeout away, so that a silent line that is up stays up for
# good. The channel must still move on by itself. Under the rule that waits
# only for lines that are up, with the invariant taken out, it stops instead.
# The earlier line rule is needed too, since a returning link now brings a
# line up by itself.
no_timeout='s/^    up\[l\] & (fifo_count\[l\] = 0 | !LINE_UP_WITH_PACKET)$/    false/'
check arbiter_silent_line_beside_down_line arbiter pass "$no_timeout"
check arbiter_up_lines_without_timeout arbiter deadlock \
  "$no_timeout; s/^  WAIT_FOR_UP_LINES: false;$/  WAIT_FOR_UP_LINES: true;/; s/^  blocked() -> waiting();$/  true;/; s/^  LINE_UP_WITH_PACKET: true;$/  LINE_UP_WITH_PACKET: false;/; s/^  forall l: Line do (link\[l\] & fifo_count\[l\] > 0) -> up\[l\] endforall;$/  true;/"

# The earlier rules of the RTL: a session that is neither the current nor
# the previous one restarts the channel, and a line times out from the last
# packet taken whatever its FIFO holds
check arbiter_session_flapping arbiter 'restart to an older session' \
  's/^  ORDERED_SESSIONS: true;$/  ORDERED_SESSIONS: false;/'
check arbiter_timeout_with_packet_queued arbiter 'a line that holds a packet is up' \
  's/^  LINE_UP_WITH_PACKET: true;$/  LINE_UP_WITH_PACKET: false;/'

# The session rule before the older window: half the numbers are older and
# older packets are dropped for good, so a publisher that comes back on an
# older session freezes the channel with good flags. Then a restart on the
# older packets of one line while the other is down, which lets a lagging
# line restart the channel.
check arbiter_older_dropped_for_good arbiter 'no good flags on older packets alone' \
  "$goes_back; s/^  OLDER_WINDOW: 2;\$/  OLDER_WINDOW: 4;/; s/^  OLDER_RESTART: true;\$/  OLDER_RESTART: false;/"
check arbiter_one_line_restart arbiter 'restart to an older session' \
  's/^  ONE_LINE_RESTART: false;$/  ONE_LINE_RESTART: true;/'

# Record read between the engines and the builder
check record_read record_read pass
check record_read_book_reset record_read pass \
  's/^  GAPS: 1;$/  GAPS: 0;/; s/^  FLUSHES: 1;$/  FLUSHES: 0;/; s/^  BOOK_RESETS: 0;$/  BOOK_RESETS: 1;/'
check record_read_capture_for_taking_ports record_read 'every granted record is taken' \
  's/^  CAPTURE_EVERY_RECORD: true;$/  CAPTURE_EVERY_RECORD: false;/'
check record_read_beats_from_rows record_read 'every record shows a whole number of messages' \
  's/^  BEATS_FROM_HELD_ROWS: true;$/  BEATS_FROM_HELD_ROWS: false;/'
check record_read_request_at_grant record_read 'every grant is for the engine and slot requested' \
  's/^  EARLY_REQUEST: false;$/  EARLY_REQUEST: true;/; s/^  STREAM_GUARD: LEVELS;$/  STREAM_GUARD: 1;/'
check record_read_ahead_kept record_read 'every record shows the state at its grant' \
  's/^  DROP_FOR_SLOT: true;$/  DROP_FOR_SLOT: false;/'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

-- Book engine message path

const
  SLOTS: 2;
  TICKS: 2;
  BANKS: 2;
  ENTRIES: 2;
  STASH_ENTRIES: 2;
  EPOCHS: 2;
  MAX_QTY: 2;

  -- Cases of a stash that fills
  FULL_STASH: false;
  DRAIN_COUNTER: false;
  STALE_FLAGS: false;

  -- Schedule
  DRAIN_WRITE_CYCLE: 0;
  DRAIN_READ_CYCLE: 1;
  LAST_READ_SLOT_CYCLE: 1;
  LOOKUP_CYCLE: 2;
  SCRUB_READ_CYCLE: 3;
  WRITE_CYCLE: 6;
  VICTIM_READ_CYCLE: 7;
  SCRUB_WRITE_CYCLE: 8;
  FINAL_WRITE_CYCLE: 11;
  LAST_CYCLE: 11;

type
  SlotId: 0..SLOTS - 1;
  Tick: 0..TICKS - 1;
  Bank: 0..BANKS - 1;
  Index: 0..ENTRIES - 1;
  StashIndex: 0..STASH_ENTRIES - 1;
  Epoch: 0..EPOCHS - 1;
  Qty: 0..MAX_QTY;
  Cycle: 0..LAST_CYCLE;

  Entry: record
    valid: boolean;
    epoch: Epoch;
    slot: SlotId;
    tick: Tick;
    qty: Qty;
  end;

  StashEntry: record
    valid: boolean;
    slot: SlotId;
    tick: Tick;
    qty: Qty;
    left: Bank;
  end;

  Kind: enum { LEVEL_SET, SLOT_CLEAR, SNAP_BEGIN, SNAP_END };

  Message: record
    kind: Kind;
    slot: SlotId;
    tick: Tick;
    qty: Qty;
  end;

  Place: enum { NOWHERE, IN_BANK, IN_STASH };
  Action: enum { NO_ACTION, UPDATE, DELETE, INSERT, DISPLACE, MISSING, FAIL };

var
  -- level table and stash of one side
  table: array [Bank] of array [Index] of Entry;
  stash: array [StashIndex] of StashEntry;
  victim_counter: Bank;

  -- slot state, bitmap and top-level cache (one level)
  epoch: array [SlotId] of Epoch;
  bitmap: array [SlotId] of array [Tick] of boolean;
  cache_count: array [SlotId] of 0..1;
  cache_tick: array [SlotId] of Tick;
  cache_qty: array [SlotId] of Qty;

  -- message in flight
  busy: boolean;
  cycle: Cycle;
  message: Message;
  action: Action;
  found: Place;
  found_bank: Bank;
  found_index: Index;
  found_stash: StashIndex;
  target_bank: Bank;
  successor_valid: boolean;
  successor_tick: Tick;
  successor_qty: Qty;
  victim: Entry;
  victim_bank: Bank;
  victim_to_bank: boolean;
  victim_target: Bank;

  -- clear waiting for an epoch at the head of the queue
  waiting: boolean;
  waiting_message: Message;

  -- drain
  drain_pointer: StashIndex;
  drain_counter: Bank;
  drain_active: boolean;
  drain_earlier: boolean;
  drain_entry: StashIndex;
  drain_swap: boolean;
  drain_bank: Bank;
  drain_index: Index;
  drain_displaced: Entry;
  drain_cancelled: boolean;

  -- scrubber
  scrub_index: Index;
  scrub_active: boolean;
  scrub_at: Index;
  scrub_plan: array [Bank] of boolean;
  scrub_written: array [Bank] of boolean;
  retired_current: array [SlotId] of array [Epoch] of boolean;
  retired_previous: array [SlotId] of array [Epoch] of boolean;

  -- flags and counter of each slot
  stale: array [SlotId] of boolean;
  rebuild: array [SlotId] of boolean;
  insert_failures: 0..1;

  -- reference book, and the slots that lost a level to a failed insert
  -- since their last clear
  reference: array [SlotId] of array [Tick] of Qty;
  failed: array [SlotId] of boolean;

-- H3 on the key {slot, tick}, one index bit per bank, or none with one entry
function hash(b: Bank; s: SlotId; t: Tick): Index;
begin
  if b = 0 then
    return (s + t) % ENTRIES;
  else
    return s % ENTRIES;
  end;
end;

function live(b: Bank; i: Index): boolean;
begin
  return table[b][i].valid & table[b][i].epoch = epoch[table[b][i].slot];
end;

function holds(b: Bank; i: Index; s: SlotId; t: Tick): boolean;
begin
  return live(b, i) & table[b][i].slot = s & table[b][i].tick = t;
end;

function stash_holds(x: StashIndex; s: SlotId; t: Tick): boolean;
begin
  return stash[x].valid & stash[x].slot = s & stash[x].tick = t;
end;

function places(s: SlotId; t: Tick): 0..BANKS * ENTRIES + STASH_ENTRIES;
var
  n: 0..BANKS * ENTRIES + STASH_ENTRIES;
begin
  n := 0;
  for b: Bank do
    for i: Index do
      if holds(b, i, s, t) then
        n := n + 1;
      end;
    end;
  end;
  for x: StashIndex do
    if stash_holds(x, s, t) then
      n := n + 1;
    end;
  end;
  return n;
end;

function placed_qty(s: SlotId; t: Tick): Qty;
begin
  for b: Bank do
    for i: Index do
      if holds(b, i, s, t) then
        return table[b][i].qty;
      end;
    end;
  end;
  for x: StashIndex do
    if stash_holds(x, s, t) then
      return stash[x].qty;
    end;
  end;
  return 0;
end;

function stash_free(): boolean;
begin
  return exists x: StashIndex do !stash[x].valid end;
end;

function stash_levels(): 0..STASH_ENTRIES;
var
  n: 0..STASH_ENTRIES;
begin
  n := 0;
  for x: StashIndex do
    if stash[x].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function epoch_free(s: SlotId): boolean;
var
  next: Epoch;
begin
  next := (epoch[s] + 1) % EPOCHS;
  return !retired_current[s][next] & !retired_previous[s][next];
end;

-- Step through the read-slot cycles, then jump to the next scheduled cycle.
function next_cycle(c: Cycle): Cycle;
var
  next: Cycle;
begin
  if c < LAST_READ_SLOT_CYCLE then
    return c + 1;
  end;

  next := LAST_CYCLE;
  for k: Cycle do
    if k > c & k < next
       & (k = DRAIN_WRITE_CYCLE | k = DRAIN_READ_CYCLE | k = LOOKUP_CYCLE
          | k = SCRUB_READ_CYCLE | k = WRITE_CYCLE | k = VICTIM_READ_CYCLE
          | k = SCRUB_WRITE_CYCLE | k = FINAL_WRITE_CYCLE) then
      next := k;
    end;
  end;
  return next;
end;

function clears_slot(m: Message): boolean;
begin
  return m.kind = SLOT_CLEAR | (m.kind = SNAP_BEGIN & stale[m.slot]);
end;

-- Writes seen by the drain and the scrubber

procedure note_write(b: Bank; i: Index; by_message: boolean);
begin
  if scrub_active & scrub_at = i then
    scrub_written[b] := true;
  end;
  if by_message & drain_active & drain_bank = b & drain_index = i then
    drain_cancelled := true;
  end;
end;

procedure write_entry(b: Bank; i: Index; s: SlotId; t: Tick; q: Qty; by_message: boolean);
begin
  table[b][i].valid := true;
  table[b][i].epoch := epoch[s];
  table[b][i].slot := s;
  table[b][i].tick := t;
  table[b][i].qty := q;
  note_write(b, i, by_message);
end;

procedure invalidate_entry(b: Bank; i: Index; by_message: boolean);
begin
  undefine table[b][i];
  table[b][i].valid := false;
  note_write(b, i, by_message);
end;

procedure free_stash(x: StashIndex; by_message: boolean);
begin
  undefine stash[x];
  stash[x].valid := false;
  if by_message & drain_active & drain_entry = x then
    drain_cancelled := true;
  end;
end;

procedure clear_slot(s: SlotId);
begin
  -- Forget the quantities of the entries that die, which no rule reads again,
  -- to keep the state space small.
  for b: Bank do
    for i: Index do
      if live(b, i) & table[b][i].slot = s then
        undefine table[b][i].qty;
      end;
    end;
  end;

  retired_current[s][epoch[s]] := true;
  epoch[s] := (epoch[s] + 1) % EPOCHS;
  for t: Tick do
    bitmap[s][t] := false;
  end;
  cache_count[s] := 0;
  undefine cache_tick[s];
  undefine cache_qty[s];
  for x: StashIndex do
    if stash[x].valid & stash[x].slot = s then
      free_stash(x, true);
    end;
  end;
  if drain_active & drain_swap & drain_displaced.slot = s then
    drain_cancelled := true;
  end;
end;

-- Drain

procedure drain_read();
var
  x: StashIndex;
  s: SlotId;
  t: Tick;
  bank: Bank;
  last: Bank;
  chosen: boolean;
begin
  chosen := false;
  for k: StashIndex do
    x := (drain_pointer + k) % STASH_ENTRIES;
    if !chosen & stash[x].valid then
      chosen := true;
      drain_entry := x;
    end;
  end;
  if !chosen then
    return;
  end;

  cover "drain search wraps to a lower entry"
    !FULL_STASH | drain_entry < drain_pointer;
  cover "drain pointer wraps past a stashed level"
    !FULL_STASH | (drain_entry = STASH_ENTRIES - 1 & stash[0].valid);
  drain_pointer := (drain_entry + 1) % STASH_ENTRIES;

  -- Place in the first empty candidate
  s := stash[drain_entry].slot;
  t := stash[drain_entry].tick;
  drain_active := true;
  drain_earlier := false;
  drain_cancelled := false;
  drain_swap := true;
  for b: Bank do
    if drain_swap & !live(b, hash(b, s, t)) then
      drain_swap := false;
      drain_bank := b;
      drain_index := hash(b, s, t);
    end;
  end;
  if !drain_swap then
    return;
  end;

  -- Else swap with the first bank from the drain victim counter that the level
  -- did not last leave. Without DRAIN_COUNTER the counter stays at 0, which at
  -- two banks gives the same bank.
  last := stash[drain_entry].left;
  chosen := false;
  for k: Bank do
    bank := (drain_counter + k) % BANKS;
    if !chosen & bank != last then
      chosen := true;
      drain_bank := bank;
    end;
  end;
  assert drain_bank != last "swap never returns a level to the bank it last left";
  cover "swap to the counter's bank other than bank 0"
    !DRAIN_COUNTER | (drain_bank = drain_counter & drain_counter != 0);
  cover "swap skips the bank just left"
    !DRAIN_COUNTER | drain_counter = last;
  if DRAIN_COUNTER then
    drain_counter := (drain_counter + 1) % BANKS;
  end;

  drain_index := hash(drain_bank, s, t);
  drain_displaced := table[drain_bank][drain_index];
  undefine drain_displaced.valid;
  undefine drain_displaced.epoch;
end;

procedure drain_write();
var
  x: StashIndex;
  d: Entry;
begin
  x := drain_entry;
  d := drain_displaced;
  if !drain_cancelled then
    if !stash[x].valid then
      error "drain moves a freed stash entry";
    end;
    if drain_swap & !holds(drain_bank, drain_index, d.slot, d.tick) then
      error "swap target changed without a cancel";
    end;
    cover "swap made with the stash full"
      !FULL_STASH | (drain_swap & stash_levels() = STASH_ENTRIES);
    write_entry(drain_bank, drain_index, stash[x].slot, stash[x].tick, stash[x].qty, false);
    if drain_swap then
      stash[x].slot := d.slot;
      stash[x].tick := d.tick;
      stash[x].qty := d.qty;
      stash[x].left := drain_bank;
    else
      free_stash(x, false);
    end;
  end;

  drain_active := false;
  undefine drain_earlier;
  undefine drain_entry;
  undefine drain_swap;
  undefine drain_bank;
  undefine drain_index;
  undefine drain_displaced;
  undefine drain_cancelled;
end;

-- Scrubber

procedure scrub_read();
var
  i: Index;
begin
  i := scrub_index;
  scrub_active := true;
  scrub_at := i;
  for b: Bank do
    scrub_plan[b] := table[b][i].valid & table[b][i].epoch != epoch[table[b][i].slot];
    scrub_written[b] := false;
  end;
  scrub_index := (i + 1) % ENTRIES;
end;

procedure scrub_write();
begin
  for b: Bank do
    if scrub_plan[b] & !scrub_written[b] then
      invalidate_entry(b, scrub_at, false);
    end;
  end;

  -- End the pass after the write of its last index
  if scrub_at = ENTRIES - 1 then
    for s: SlotId do
      retired_previous[s] := retired_current[s];
      for e: Epoch do
        retired_current[s][e] := false;
      end;
    end;
  end;

  scrub_active := false;
  undefine scrub_at;
  undefine scrub_plan;
  undefine scrub_written;
end;

-- Message path

procedure lookup();
var
  s: SlotId;
  t: Tick;
  q: Qty;
begin
  successor_valid := false;
  if message.kind != LEVEL_SET then
    action := NO_ACTION;
    return;
  end;

  s := message.slot;
  t := message.tick;
  q := message.qty;
  if places(s, t) > 1 then
    error "key found in two places";
  end;
  assert !(drain_active & drain_earlier) "next update sees every move";

  found := NOWHERE;
  for b: Bank do
    if holds(b, hash(b, s, t), s, t) then
      found := IN_BANK;
      found_bank := b;
      found_index := hash(b, s, t);
    end;
  end;
  for x: StashIndex do
    if stash_holds(x, s, t) then
      found := IN_STASH;
      found_stash := x;
    end;
  end;

  if found != NOWHERE then
    if q > 0 then
      action := UPDATE;
    else
      action := DELETE;
    end;
  elsif q = 0 then
    action := MISSING;
  elsif exists b: Bank do !live(b, hash(b, s, t)) end then
    action := INSERT;
    target_bank := BANKS - 1;
    for b: Bank do
      if !live(b, hash(b, s, t)) & b < target_bank then
        target_bank := b;
      end;
    end;
  elsif stash_free() then
    action := DISPLACE;
  else
    action := FAIL;
  end;
  cover "insert fails on a full stash" !STALE_FLAGS | action = FAIL;

  -- Find the successor of a cached level that is deleted
  if action = DELETE & cache_count[s] = 1 & cache_tick[s] = t then
    for k: Tick do
      if k < t & bitmap[s][k] then
        successor_valid := true;
        successor_tick := k;
      end;
    end;
  end;
end;

procedure cache_insert(s: SlotId; t: Tick; q: Qty);
begin
  if cache_count[s] = 0 | t > cache_tick[s] then
    cache_count[s] := 1;
    cache_tick[s] := t;
    cache_qty[s] := q;
  end;
end;

procedure message_write();
var
  s: SlotId;
  t: Tick;
  q: Qty;
  i: Index;
begin
  s := message.slot;
  switch message.kind
    case LEVEL_SET:
      t := message.tick;
      q := message.qty;
      switch action
        case NO_ACTION:

        case UPDATE:
          if found = IN_BANK then
            write_entry(found_bank, found_index, s, t, q, true);
          else
            stash[found_stash].qty := q;
          end;
          if cache_count[s] = 1 & cache_tick[s] = t then
            cache_qty[s] := q;
          end;

        case DELETE:
          if found = IN_BANK then
            invalidate_entry(found_bank, found_index, true);
          else
            free_stash(found_stash, true);
          end;
          bitmap[s][t] := false;
          if cache_count[s] = 1 & cache_tick[s] = t then
            cache_count[s] := 0;
            undefine cache_tick[s];
            undefine cache_qty[s];
          end;

        case INSERT:
          write_entry(target_bank, hash(target_bank, s, t), s, t, q, true);
          bitmap[s][t] := true;
          cache_insert(s, t, q);

        case DISPLACE:
          victim_bank := victim_counter;
          i := hash(victim_bank, s, t);
          if !live(victim_bank, i) then
            error "victim entry is not live";
          end;
          victim := table[victim_bank][i];
          write_entry(victim_bank, i, s, t, q, true);
          victim_counter := (victim_counter + 1) % BANKS;
          bitmap[s][t] := true;
          cache_insert(s, t, q);

        case MISSING, FAIL:
      end;

    case SLOT_CLEAR:
      clear_slot(s);

    case SNAP_BEGIN:
      if clears_slot(message) then
        clear_slot(s);
      end;

    case SNAP_END:
  end;
end;

procedure victim_read();
var
  s: SlotId;
  t: Tick;
begin
  -- Find the first empty alternate of the victim in bank order
  if action = DISPLACE then
    victim_to_bank := false;
    for b: Bank do
      if !victim_to_bank & b != victim_bank & !live(b, hash(b, victim.slot, victim.tick)) then
        victim_to_bank := true;
        victim_target := b;
      end;
    end;
  end;

  if successor_valid then
    s := message.slot;
    t := successor_tick;
    if places(s, t) != 1 then
      error "successor from the bitmap is not in the table";
    end;
    successor_qty := placed_qty(s, t);
  end;
end;

procedure final_write();
var
  free_found: boolean;
begin
  if action = DISPLACE then
    if victim_to_bank then
      write_entry(victim_target, hash(victim_target, victim.slot, victim.tick),
                  victim.slot, victim.tick, victim.qty, true);
    else
      cover "victim fills the last stash entry"
        !FULL_STASH | stash_levels() = STASH_ENTRIES - 1;
      free_found := false;
      for x: StashIndex do
        if !free_found & !stash[x].valid then
          free_found := true;
          stash[x].valid := true;
          stash[x].slot := victim.slot;
          stash[x].tick := victim.tick;
          stash[x].qty := victim.qty;
          stash[x].left := victim_bank;
        end;
      end;
      if !free_found then
        error "victim finds the stash full";
      end;
    end;
  end;

  if successor_valid then
    cache_count[message.slot] := 1;
    cache_tick[message.slot] := successor_tick;
    cache_qty[message.slot] := successor_qty;
  end;
end;

-- Flags and counter of the slot, set at the end of the message
procedure update_flags(s: SlotId; cleared: boolean);
begin
  switch message.kind
    case LEVEL_SET:
      if action = FAIL | action = MISSING then
        stale[s] := true;
        rebuild[s] := false;
      end;
      if action = FAIL then
        insert_failures := 1;
        failed[s] := true;
      end;

    case SLOT_CLEAR:
      stale[s] := true;
      rebuild[s] := false;
      failed[s] := false;

    case SNAP_BEGIN:
      if cleared then
        rebuild[s] := true;
        failed[s] := false;
      end;

    case SNAP_END:
      if rebuild[s] then
        stale[s] := false;
      end;
      rebuild[s] := false;
  end;
end;

procedure update_reference();
var
  s: SlotId;
  cleared: boolean;
begin
  s := message.slot;
  cleared := clears_slot(message);
  if cleared then
    for t: Tick do
      reference[s][t] := 0;
    end;
  end;
  if action = UPDATE | action = DELETE | action = INSERT | action = DISPLACE then
    reference[s][message.tick] := message.qty;
  end;
  cover "rebuild of a slot after a failed insert"
    !STALE_FLAGS | (message.kind = SNAP_BEGIN & cleared & failed[s]);
  if STALE_FLAGS then
    update_flags(s, cleared);
  end;
end;

procedure start(m: Message);
begin
  busy := true;
  cycle := 0;
  message := m;
  if clears_slot(m) & !epoch_free(m.slot) then
    error "clear started on a retired epoch";
  end;
end;

procedure finish();
begin
  if drain_active then
    drain_earlier := true;
  end;
  busy := false;
  undefine cycle;
  undefine message;
  undefine action;
  undefine found;
  undefine found_bank;
  undefine found_index;
  undefine found_stash;
  undefine target_bank;
  undefine successor_valid;
  undefine successor_tick;
  undefine successor_qty;
  undefine victim;
  undefine victim_bank;
  undefine victim_to_bank;
  undefine victim_target;
end;

procedure offer(m: Message);
begin
  if clears_slot(m) & !epoch_free(m.slot) then
    waiting := true;
    waiting_message := m;
  else
    start(m);
  end;
end;

startstate "after the reset sweep"
begin
  for b: Bank do
    for i: Index do
      undefine table[b][i];
      table[b][i].valid := false;
    end;
  end;
  for x: StashIndex do
    undefine stash[x];
    stash[x].valid := false;
  end;
  victim_counter := 0;
  insert_failures := 0;

  for s: SlotId do
    epoch[s] := 0;
    stale[s] := true;
    rebuild[s] := false;
    failed[s] := false;
    for t: Tick do
      bitmap[s][t] := false;
    end;
    cache_count[s] := 0;
    undefine cache_tick[s];
    undefine cache_qty[s];
    for e: Epoch do
      retired_current[s][e] := false;
      retired_previous[s][e] := false;
    end;
    for t: Tick do
      reference[s][t] := 0;
    end;
  end;

  drain_pointer := 0;
  drain_counter := 0;
  drain_active := false;
  undefine drain_earlier;
  undefine drain_entry;
  undefine drain_swap;
  undefine drain_bank;
  undefine drain_index;
  undefine drain_displaced;
  undefine drain_cancelled;

  finish();
  waiting := false;
  undefine waiting_message;

  scrub_index := 0;
  scrub_active := false;
  undefine scrub_at;
  undefine scrub_plan;
  undefine scrub_written;
end;

-- Messages

ruleset s: SlotId; t: Tick; q: Qty do
  rule "level set"
    !busy & !waiting
  ==>
  var
    m: Message;
  begin
    m.kind := LEVEL_SET;
    m.slot := s;
    m.tick := t;
    m.qty := q;
    offer(m);
  end;
end;

-- Snapshot begin on a stale slot, base write or map write, and with
-- STALE_FLAGS a base or map write only
ruleset s: SlotId do
  rule "clear"
    !busy & !waiting
  ==>
  var
    m: Message;
  begin
    undefine m;
    m.kind := SLOT_CLEAR;
    m.slot := s;
    offer(m);
  end;
end;

-- Snapshots of slot 0 only, to keep the state space small
ruleset s: SlotId; k: Kind do
  rule "snapshot begin or end"
    STALE_FLAGS & s = 0 & (k = SNAP_BEGIN | k = SNAP_END) & !busy & !waiting
  ==>
  var
    m: Message;
  begin
    undefine m;
    m.kind := k;
    m.slot := s;
    offer(m);
  end;
end;

rule "start the waiting clear"
  !busy & waiting & epoch_free(waiting_message.slot)
==>
begin
  waiting := false;
  start(waiting_message);
  undefine waiting_message;
end;

-- the table and stash hold exactly the levels of the messages before this one
function book_placed(): boolean;
begin
  return forall s: SlotId do
    forall t: Tick do
      (reference[s][t] = 0 -> places(s, t) = 0)
      & (reference[s][t] > 0 -> places(s, t) = 1 & placed_qty(s, t) = reference[s][t])
    end
  end;
end;

procedure clock_cycle();
begin
  if cycle = DRAIN_WRITE_CYCLE & drain_active then
    drain_write();
    assert book_placed() "a drain move loses or doubles no level";
  end;
  if cycle = DRAIN_READ_CYCLE & !drain_active then
    drain_read();
  end;
  if cycle = LOOKUP_CYCLE then
    lookup();
  end;

  -- Finish an idle scrub step before the message takes its own.
  if cycle = SCRUB_READ_CYCLE then
    if scrub_active then
      scrub_write();
    end;
    scrub_read();
  end;

  if cycle = WRITE_CYCLE then
    message_write();
  end;
  if cycle = VICTIM_READ_CYCLE then
    victim_read();
  end;
  if cycle = SCRUB_WRITE_CYCLE then
    scrub_write();
  end;
  if cycle = FINAL_WRITE_CYCLE then
    final_write();
  end;

  -- Check ownership in the cycles that are not kept as states
  for s: SlotId do
    for t: Tick do
      assert places(s, t) <= 1 "no level in two places";
    end;
  end;

  if cycle = LAST_CYCLE then
    update_reference();
    finish();
  else
    cycle := next_cycle(cycle);
  end;
end;

-- Run the cycles that no other rule can interleave with as one step.
rule "clock"
  busy
==>
var
  more: boolean;
begin
  more := true;
  while more do
    clock_cycle();
    more := busy & cycle > LAST_READ_SLOT_CYCLE & cycle >= SCRUB_READ_CYCLE;
  end;
end;

-- Idle scrubber

rule "idle scrub read"
  !busy & !scrub_active
==>
begin
  scrub_read();
end;

rule "idle scrub write"
  scrub_active & (!busy | cycle < SCRUB_READ_CYCLE)
==>
begin
  scrub_write();
end;

-- Builder read slot

ruleset s: SlotId do
  rule "builder read"
    !busy | cycle <= LAST_READ_SLOT_CYCLE
  ==>
  var
    best: 0..TICKS;
  begin
    best := TICKS;
    for t: Tick do
      if reference[s][t] > 0 then
        best := t;
      end;
    end;

    if best = TICKS then
      assert cache_count[s] = 0 "builder read sees whole messages";
    else
      assert cache_count[s] = 1 & cache_tick[s] = best
        & cache_qty[s] = reference[s][best]
        "builder read sees whole messages";
    end;
  end;
end;

-- Properties

invariant "no level in two places"
  forall s: SlotId do
    forall t: Tick do
      places(s, t) <= 1
    end
  end;

invariant "live entries sit at their hash index"
  forall b: Bank do
    forall i: Index do
      live(b, i) -> hash(b, table[b][i].slot, table[b][i].tick) = i
    end
  end;

invariant "every level of the book is placed once"
  !busy -> book_placed();

invariant "a failed insert leaves its slot stale until a rebuild"
  forall s: SlotId do
    failed[s] -> stale[s] & !rebuild[s]
  end;

invariant "a failed insert is counted"
  (exists s: SlotId do failed[s] end) -> insert_failures > 0;

cover "stash holds two levels"
  !FULL_STASH | (!busy & stash_levels() = 2);

invariant "bitmap matches the book"
  !busy ->
  forall s: SlotId do
    forall t: Tick do
      bitmap[s][t] = (reference[s][t] > 0)
    end
  end;

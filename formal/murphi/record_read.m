-- Engine to builder record read

const
  ENGINES: 2;
  SLOTS: 2;
  PORTS: 2;
  LEVELS: 2;

  -- Events of one run
  MESSAGES: 1;
  GAPS: 1;
  FLUSHES: 1;
  BOOK_RESETS: 0;

  -- Message schedule. Every message writes the state row in cycle 6 and
  -- both level rows in cycle 7, so its record's beats, which take longer
  -- than its writes, can straddle them.
  STATE_WRITE_CYCLE: 6;
  LEVEL_WRITE_CYCLE: 7;
  REPORT_CYCLE: 8;
  LAST_CYCLE: 11;

  -- A grant in cycles 0 to 7 of a message for the slot may show the state
  -- before that message.
  LAST_EARLY_GRANT_CYCLE: 7;

  -- The engine grants from the held rows only when the beats of its last
  -- grant have left the first LEVELS stages, and starts a read of the rows
  -- only when they have left the first LEVELS + 1.
  STREAM_GUARD: LEVELS;
  READ_GUARD: LEVELS + 1;

  -- Drop the held rows in cycle 8 of a message for their slot. Setting
  -- this false drops them only for a gap.
  DROP_FOR_SLOT: true;

  -- Send the beats from the held registers. Setting this false sends each
  -- beat from the rows as they are when it is loaded.
  BEATS_FROM_HELD_ROWS: true;

  -- The builder waits for the first beat of every granted record. Setting
  -- this false captures a record only while a port still takes it.
  CAPTURE_EVERY_RECORD: true;

  -- Let the builder raise its next request in the cycle in which it sees a
  -- grant, while the request to the granting engine is still high.
  EARLY_REQUEST: false;

  MAX_VERSION: MESSAGES + GAPS;

type
  EngineId: 0..ENGINES - 1;
  SlotId: 0..SLOTS - 1;
  PortId: 0..PORTS - 1;
  Version: 0..MAX_VERSION;
  Taken: -1..MAX_VERSION;
  Cycle: 0..LAST_CYCLE;
  Stage: 0..LEVELS + 2;
  BeatIndex: 0..LEVELS;
  Word: 0..LEVELS + 1;
  ReadAge: 0..4;
  Kind: enum { CHANGE, QUIET, GAP };

  Beat: record
    valid: boolean;
    engine: EngineId;
    slot: SlotId;
    index: BeatIndex;
    version: Version;
    floor: Version;
  end;

  Engine: record
    -- message path
    sweeping: boolean;
    busy: boolean;
    cycle: Cycle;
    kind: Kind;
    slot: SlotId;
    offered: boolean;
    offer_kind: Kind;
    offer_slot: SlotId;

    -- messages taken per slot, and the rows as written
    version: array [SlotId] of Version;
    state_row: array [SlotId] of Version;
    level_row: array [SlotId] of Version;

    -- read port
    request_held: boolean;
    request_slot: SlotId;
    held_valid: boolean;
    held_fresh: boolean;
    read_slot: SlotId;
    read_age: ReadAge;
    held_state: Version;
    held_bid: Version;
    held_ask: Version;
    held_state_slot: SlotId;
    held_bid_slot: SlotId;
    held_ask_slot: SlotId;
    prefetch_pending: boolean;
    prefetch_slot: SlotId;
    beat_stage: array [Stage] of boolean;
    stream_floor: Version;
    stream_slot: SlotId;
    sweep_report: boolean;

    -- card registers on the way to the builder
    grant_out: boolean;
    beat_out: Beat;
  end;

  Port: record
    mask_written: boolean;
    dirty: array [EngineId] of array [SlotId] of boolean;
    loading: boolean;
    last_taken: array [EngineId] of array [SlotId] of Taken;
  end;

var
  engine: array [EngineId] of Engine;
  port: array [PortId] of Port;

  -- request
  requesting: boolean;
  request_engine: EngineId;
  request_slot: SlotId;
  chosen: array [PortId] of boolean;
  picked: array [PortId] of boolean;
  early: boolean;
  early_engine: EngineId;
  early_slot: SlotId;
  early_chosen: array [PortId] of boolean;

  -- record capture
  grant_age: 0..LEVELS;
  record_due: boolean;
  wait_ports: array [PortId] of boolean;
  granted_engine: EngineId;
  granted_slot: SlotId;
  bus: Beat;
  word: Word;
  record_ports: array [PortId] of boolean;
  written: Beat;
  record_want_engine: EngineId;
  record_want_slot: SlotId;
  record_bid: Version;
  record_ask: Version;
  record_whole_beats: boolean;

  -- reference
  reported: array [EngineId] of array [SlotId] of Version;
  messages_left: 0..MESSAGES;
  gaps_left: 0..GAPS;
  flushes_left: 0..FLUSHES;
  resets_left: 0..BOOK_RESETS;

-- Port 0 takes both slots of engine 0, port 1 slot 0 of each engine
function subscribed(p: PortId; e: EngineId; s: SlotId): boolean;
begin
  return (p = 0 & e = 0) | (p = 1 & s = 0);
end;

function free(e: EngineId): boolean;
begin
  return !engine[e].sweeping & (!engine[e].busy | engine[e].cycle = LAST_CYCLE);
end;

function eligible(p: PortId): boolean;
begin
  return port[p].mask_written & !port[p].loading;
end;

function spaced(): boolean;
begin
  return grant_age >= LEVELS & !record_due;
end;

function no_beat(): Beat;
var
  b: Beat;
begin
  b.valid := false;
  b.engine := 0;
  b.slot := 0;
  b.index := 0;
  b.version := 0;
  b.floor := 0;
  return b;
end;

function touched(e: EngineId): boolean;
begin
  return engine[e].busy & engine[e].cycle = REPORT_CYCLE
    & (engine[e].kind = GAP
       | (DROP_FOR_SLOT & engine[e].kind != GAP & engine[e].slot = engine[e].read_slot));
end;

function message_for(e: EngineId; s: SlotId): boolean;
begin
  return engine[e].busy & (engine[e].kind = GAP | engine[e].slot = s);
end;

procedure reset_engine(e: EngineId);
begin
  engine[e].sweeping := true;
  engine[e].busy := false;
  engine[e].cycle := 0;
  engine[e].kind := CHANGE;
  engine[e].slot := 0;
  engine[e].offered := false;
  engine[e].offer_kind := CHANGE;
  engine[e].offer_slot := 0;
  for s: SlotId do
    engine[e].version[s] := 0;
    engine[e].state_row[s] := 0;
    engine[e].level_row[s] := 0;
  end;
  engine[e].request_held := false;
  engine[e].request_slot := 0;
  engine[e].held_valid := false;
  engine[e].held_fresh := false;
  engine[e].read_slot := 0;
  engine[e].read_age := 0;
  engine[e].held_state := 0;
  engine[e].held_bid := 0;
  engine[e].held_ask := 0;
  engine[e].held_state_slot := 0;
  engine[e].held_bid_slot := 0;
  engine[e].held_ask_slot := 0;
  engine[e].prefetch_pending := false;
  engine[e].prefetch_slot := 0;
  for k: Stage do
    engine[e].beat_stage[k] := false;
  end;
  engine[e].stream_floor := 0;
  engine[e].stream_slot := 0;
  engine[e].sweep_report := false;
  engine[e].grant_out := false;
  engine[e].beat_out := no_beat();
end;

procedure reset_builder();
begin
  requesting := false;
  request_engine := 0;
  request_slot := 0;
  early := false;
  early_engine := 0;
  early_slot := 0;
  for p: PortId do
    chosen[p] := false;
    picked[p] := false;
    early_chosen[p] := false;
    wait_ports[p] := false;
    record_ports[p] := false;
  end;
  grant_age := LEVELS;
  record_due := false;
  granted_engine := 0;
  granted_slot := 0;
  bus := no_beat();
  word := 0;
  written := no_beat();
  record_want_engine := 0;
  record_want_slot := 0;
  record_bid := 0;
  record_ask := 0;
  record_whole_beats := true;
end;

-- Load the beat of each stage in flight, from the held registers or, with
-- BEATS_FROM_HELD_ROWS false, from the rows
function load_beat(e: EngineId): Beat;
var
  b: Beat;
  loads: 0..LEVELS + 1;
  state_now: Version;
  bid_now: Version;
  ask_now: Version;
  state_slot: SlotId;
  bid_slot: SlotId;
  ask_slot: SlotId;
begin
  b := no_beat();
  loads := 0;
  if BEATS_FROM_HELD_ROWS then
    state_now := engine[e].held_state;
    bid_now := engine[e].held_bid;
    ask_now := engine[e].held_ask;
    state_slot := engine[e].held_state_slot;
    bid_slot := engine[e].held_bid_slot;
    ask_slot := engine[e].held_ask_slot;
  else
    state_now := engine[e].state_row[engine[e].stream_slot];
    bid_now := engine[e].level_row[engine[e].stream_slot];
    ask_now := engine[e].level_row[engine[e].stream_slot];
    state_slot := engine[e].stream_slot;
    bid_slot := engine[e].stream_slot;
    ask_slot := engine[e].stream_slot;
  end;
  for k: BeatIndex do
    if engine[e].beat_stage[2 + k] then
      loads := loads + 1;
      b.valid := true;
      b.engine := e;
      b.index := k;
      if k = 0 then
        b.slot := state_slot;
        b.version := state_now;
        b.floor := engine[e].stream_floor;
      elsif k = 1 then
        b.slot := bid_slot;
        b.version := bid_now;
      else
        b.slot := ask_slot;
        b.version := ask_now;
      end;
    end;
  end;
  assert loads <= 1 "at most one beat on the record bus";
  return b;
end;

-- One book_clk cycle of both engines, the card registers and the builder
procedure clock();
var
  rd_req: array [EngineId] of boolean;
  rd_slot: SlotId;
  grant: array [EngineId] of boolean;
  read_start: array [EngineId] of boolean;
  prefetch: array [EngineId] of boolean;
  start_slot: array [EngineId] of SlotId;
  hit: boolean;
  stream_ready: boolean;
  read_ready: boolean;
  drop: boolean;
  floor: Version;
  loaded: array [EngineId] of Beat;
  next_bus: Beat;
  beats: 0..ENGINES;
  granted: boolean;
  taking: array [PortId] of boolean;
  capture: boolean;
  finish: boolean;
begin
  -- Drive the request from the builder
  rd_slot := (early ? early_slot : request_slot);
  for e: EngineId do
    rd_req[e] := (requesting & request_engine = e) | (early & early_engine = e);
  end;

  -- Decide each engine's grant and read
  for e: EngineId do
    alias en: engine[e] do
      drop := touched(e);
      hit := en.held_valid & !drop & en.request_slot = en.read_slot;
      stream_ready := true;
      read_ready := free(e) & en.read_age != 1 & en.read_age != 2;
      for k: Stage do
        if en.beat_stage[k] then
          if k < STREAM_GUARD then
            stream_ready := false;
          end;
          if k < READ_GUARD then
            read_ready := false;
          end;
        end;
      end;
      grant[e] := en.request_held & ((hit & stream_ready) | (!hit & read_ready));
      read_start[e] := en.request_held & !hit & read_ready;
      prefetch[e] := en.prefetch_pending & !en.held_fresh & !en.request_held & read_ready;
      start_slot[e] := (read_start[e] ? en.request_slot : en.prefetch_slot);
      read_start[e] := read_start[e] | prefetch[e];

      if grant[e] then
        assert requesting & request_engine = e & request_slot = en.request_slot
          & !en.grant_out
          "every grant is for the engine and slot requested";
        floor := en.version[en.request_slot];
        if message_for(e, en.request_slot) & en.cycle <= LAST_EARLY_GRANT_CYCLE then
          floor := floor - 1;
        end;
      end;
      loaded[e] := load_beat(e);

      -- Capture the rows of a read in its stages
      if en.read_age = 2 then
        en.held_state := en.state_row[en.read_slot];
        en.held_state_slot := en.read_slot;
      elsif en.read_age = 3 then
        en.held_bid := en.level_row[en.read_slot];
        en.held_bid_slot := en.read_slot;
      elsif en.read_age = 4 then
        en.held_ask := en.level_row[en.read_slot];
        en.held_ask_slot := en.read_slot;
      end;

      -- Advance the read port
      en.request_held := rd_req[e] & !grant[e];
      en.request_slot := (rd_req[e] ? rd_slot : 0);
      if read_start[e] then
        en.held_valid := true;
        en.read_slot := start_slot[e];
        en.read_age := 1;
      else
        if drop then
          en.held_valid := false;
        end;
        en.read_age := ((en.read_age = 0 | en.read_age = 4) ? 0 : en.read_age + 1);
      end;
      if grant[e] | drop then
        en.held_fresh := false;
      elsif prefetch[e] then
        en.held_fresh := true;
      end;
      if grant[e] then
        en.stream_floor := floor;
        en.stream_slot := en.request_slot;
      end;
      for k: Stage do
        if k = LEVELS + 2 then
          -- the last stage leaves
        else
          en.beat_stage[LEVELS + 2 - k] := en.beat_stage[LEVELS + 1 - k];
        end;
      end;
      en.beat_stage[0] := grant[e];

      -- Note the change report for the read ahead
      if (en.busy & en.cycle = REPORT_CYCLE & en.kind = GAP) | prefetch[e] then
        en.prefetch_pending := false;
      elsif en.busy & en.cycle = REPORT_CYCLE & en.kind = CHANGE then
        en.prefetch_pending := true;
        en.prefetch_slot := en.slot;
      end;
      if !en.prefetch_pending then
        en.prefetch_slot := 0;
      end;
      if !en.held_valid then
        en.held_fresh := false;
      end;

      -- Clear what no stream or read still uses
      if forall k: Stage do !en.beat_stage[k] endforall then
        en.stream_floor := 0;
        en.stream_slot := 0;
        if !en.held_valid & en.read_age = 0 then
          en.read_slot := 0;
          en.held_state := 0;
          en.held_bid := 0;
          en.held_ask := 0;
          en.held_state_slot := 0;
          en.held_bid_slot := 0;
          en.held_ask_slot := 0;
        end;
      end;
    end;
  end;

  -- Pass the grants and beats through the card registers
  next_bus := no_beat();
  beats := 0;
  for e: EngineId do
    if engine[e].beat_out.valid then
      beats := beats + 1;
      next_bus := engine[e].beat_out;
    end;
  end;
  assert beats <= 1 "at most one beat on the record bus";

  -- Builder: take the grant
  granted := requesting & engine[request_engine].grant_out;
  for p: PortId do
    taking[p] := granted & chosen[p] & picked[p];
  end;
  if granted then
    for p: PortId do
      if taking[p] then
        port[p].dirty[request_engine][request_slot] := false;
      end;
      wait_ports[p] := taking[p];
    end;
    record_due := true;
    grant_age := 1;
    granted_engine := request_engine;
    granted_slot := request_slot;
  elsif grant_age < LEVELS then
    grant_age := grant_age + 1;
  end;

  -- Builder: apply the change reports of the cycle, after the grant's clear
  for e: EngineId do
    alias en: engine[e] do
      for s: SlotId do
        if (en.busy & en.cycle = REPORT_CYCLE + 1
            & ((en.kind = CHANGE & en.slot = s) | en.kind = GAP))
           | en.sweep_report then
          for p: PortId do
            if port[p].mask_written & subscribed(p, e, s) then
              port[p].dirty[e][s] := true;
            end;
          end;
        end;
      end;
      en.sweep_report := false;
    end;
  end;

  -- Builder: write the record word by word
  finish := false;
  if word >= 1 & word <= LEVELS then
    if !(bus.valid & bus.index = word & bus.engine = written.engine & bus.slot = written.slot) then
      record_whole_beats := false;
    elsif word = 1 then
      record_bid := bus.version;
    else
      record_ask := bus.version;
    end;
    word := word + 1;
  elsif word = LEVELS + 1 then
    finish := true;
    word := 0;
  end;

  if finish then
    assert record_whole_beats & written.engine = record_want_engine
      & written.slot = record_want_slot
      "every record is the one granted";
    assert written.version = record_bid & written.version = record_ask
      "every record shows a whole number of messages";
    assert written.version >= written.floor
      "every record shows the state at its grant";
    for p: PortId do
      if record_ports[p] then
        assert written.version >= port[p].last_taken[written.engine][written.slot]
          "no port publishes an older state after a newer one";
        port[p].last_taken[written.engine][written.slot] := written.version;
      end;
    end;
  end;

  -- Builder: capture the first beat of the record due
  capture := record_due & bus.valid & word = 0;
  if !CAPTURE_EVERY_RECORD then
    capture := capture & exists p: PortId do wait_ports[p] endexists;
  end;
  if capture then
    written := bus;
    record_want_engine := granted_engine;
    record_want_slot := granted_slot;
    granted_engine := 0;
    granted_slot := 0;
    record_whole_beats := bus.index = 0;
    record_bid := 0;
    record_ask := 0;
    for p: PortId do
      record_ports[p] := wait_ports[p];
      wait_ports[p] := false;
    end;
    record_due := false;
    word := 1;
  elsif word = 0 then
    for p: PortId do
      record_ports[p] := false;
    end;
    written := no_beat();
    record_want_engine := 0;
    record_want_slot := 0;
    record_bid := 0;
    record_ask := 0;
    record_whole_beats := true;
  end;

  -- Builder: end the request at the grant, or follow it with the early one
  if granted then
    requesting := false;
    for p: PortId do
      chosen[p] := false;
      picked[p] := false;
    end;
  end;
  if early then
    requesting := true;
    request_engine := early_engine;
    request_slot := early_slot;
    for p: PortId do
      chosen[p] := early_chosen[p];
      picked[p] := early_chosen[p];
      early_chosen[p] := false;
    end;
    early := false;
    early_engine := 0;
    early_slot := 0;
  end;
  if !requesting then
    request_engine := 0;
    request_slot := 0;
  end;
  bus := next_bus;

  -- Engines: pass on the grant and beat, run the message
  for e: EngineId do
    alias en: engine[e] do
      en.grant_out := grant[e];
      en.beat_out := loaded[e];

      if en.busy & en.cycle = REPORT_CYCLE & en.kind = CHANGE then
        reported[e][en.slot] := en.version[en.slot];
      elsif en.busy & en.cycle = REPORT_CYCLE & en.kind = GAP then
        for s: SlotId do
          reported[e][s] := en.version[s];
        end;
      end;

      if en.busy then
        for s: SlotId do
          if en.kind = GAP | en.slot = s then
            if en.cycle = STATE_WRITE_CYCLE then
              en.state_row[s] := en.version[s];
            elsif en.cycle = LEVEL_WRITE_CYCLE then
              en.level_row[s] := en.version[s];
            end;
          end;
        end;
      end;

      if free(e) & en.offered then
        en.busy := true;
        en.cycle := 0;
        en.kind := en.offer_kind;
        en.slot := en.offer_slot;
        for s: SlotId do
          if en.kind = GAP | en.slot = s then
            en.version[s] := en.version[s] + 1;
          end;
        end;
        en.offered := false;
        en.offer_kind := CHANGE;
        en.offer_slot := 0;
      elsif en.busy & en.cycle = LAST_CYCLE then
        en.busy := false;
        en.cycle := 0;
        en.kind := CHANGE;
        en.slot := 0;
      elsif en.busy then
        en.cycle := en.cycle + 1;
      end;
    end;
  end;
end;

startstate "every port holds the state of every instrument"
begin
  for e: EngineId do
    reset_engine(e);
    engine[e].sweeping := false;
    for s: SlotId do
      reported[e][s] := 0;
    end;
  end;
  for p: PortId do
    port[p].mask_written := true;
    port[p].loading := false;
    for e: EngineId do
      for s: SlotId do
        port[p].dirty[e][s] := false;
        port[p].last_taken[e][s] := 0;
      end;
    end;
  end;
  reset_builder();
  messages_left := MESSAGES;
  gaps_left := GAPS;
  flushes_left := FLUSHES;
  resets_left := BOOK_RESETS;
end;

function candidate(e: EngineId; s: SlotId): boolean;
begin
  return exists p: PortId do eligible(p) & port[p].dirty[e][s] endexists;
end;

function can_request(): boolean;
begin
  return !requesting & spaced()
    & exists e: EngineId do exists s: SlotId do candidate(e, s) endexists endexists;
end;

-- The builder raises a request in the first cycle in which it may, for any
-- dirty instrument that a port can take.
ruleset e: EngineId; s: SlotId do
  rule "clock"
    can_request() ? candidate(e, s) : e = 0 & s = 0
  ==>
  begin
    if can_request() then
      requesting := true;
      request_engine := e;
      request_slot := s;
      for p: PortId do
        chosen[p] := eligible(p) & port[p].dirty[e][s];
        picked[p] := eligible(p);
      end;
    end;
    clock();
  end;
end;

-- Messages

ruleset e: EngineId; s: SlotId; k: Kind do
  rule "offer a message"
    free(e) & !engine[e].offered
    & (k = GAP ? gaps_left > 0 & s = 0 : messages_left > 0)
  ==>
  begin
    engine[e].offered := true;
    engine[e].offer_kind := k;
    engine[e].offer_slot := s;
    if k = GAP then
      gaps_left := gaps_left - 1;
    else
      messages_left := messages_left - 1;
    end;
  end;
end;

ruleset e: EngineId do
  rule "read ahead no longer fresh"
    engine[e].held_fresh
  ==>
  begin
    engine[e].held_fresh := false;
  end;

  rule "reset sweep ends"
    engine[e].sweeping
  ==>
  begin
    engine[e].sweeping := false;
    engine[e].sweep_report := true;
  end;
end;

-- Builder request and frame starts

ruleset e: EngineId; s: SlotId do
  -- The next request, raised in the cycle in which the builder sees the
  -- grant of the one before
  rule "builder requests a record at the grant"
    EARLY_REQUEST & requesting & engine[request_engine].grant_out & !early
    & exists p: PortId do eligible(p) & port[p].dirty[e][s]
      & !(e = request_engine & s = request_slot) endexists
  ==>
  begin
    early := true;
    early_engine := e;
    early_slot := s;
    for p: PortId do
      early_chosen[p] := eligible(p) & port[p].dirty[e][s]
        & !(e = request_engine & s = request_slot);
    end;
  end;
end;

-- Output ports

ruleset p: PortId do
  rule "transmit flush"
    flushes_left > 0
  ==>
  begin
    flushes_left := flushes_left - 1;
    port[p].loading := true;
    picked[p] := false;
    wait_ports[p] := false;
    record_ports[p] := false;
  end;

  rule "dirty set loaded from the mask"
    port[p].loading
  ==>
  begin
    port[p].loading := false;
    for e: EngineId do
      for s: SlotId do
        port[p].dirty[e][s] := port[p].mask_written & subscribed(p, e, s);
      end;
    end;
  end;

  rule "host writes the mask"
    !port[p].mask_written
  ==>
  begin
    port[p].mask_written := true;
    for e: EngineId do
      for s: SlotId do
        if subscribed(p, e, s) then
          port[p].dirty[e][s] := true;
        end;
      end;
    end;
  end;
end;

-- Book-domain reset

rule "book-domain reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for e: EngineId do
    reset_engine(e);
    for s: SlotId do
      reported[e][s] := 0;
    end;
  end;
  for p: PortId do
    port[p].mask_written := false;
    port[p].loading := false;
    for e: EngineId do
      for s: SlotId do
        port[p].dirty[e][s] := false;
        port[p].last_taken[e][s] := -1;
      end;
    end;
  end;
  reset_builder();
end;

-- Properties

cover "grant from the held rows in cycles 0 to 7 of a message for the slot"
  exists e: EngineId do
    engine[e].request_held & engine[e].held_valid
    & engine[e].request_slot = engine[e].read_slot
    & message_for(e, engine[e].read_slot) & engine[e].cycle <= LAST_EARLY_GRANT_CYCLE
    & !touched(e)
  endexists;

cover "record that no port takes"
  FLUSHES = 0 | word = 1 & forall p: PortId do !record_ports[p] endforall;

cover "flush between the grant and the last beat"
  FLUSHES = 0 | record_due & exists p: PortId do port[p].loading endexists;

liveness "every granted record is taken"
  !record_due & word = 0 & !bus.valid
  & forall e: EngineId do
      !engine[e].grant_out & !engine[e].beat_out.valid
      & forall k: Stage do !engine[e].beat_stage[k] endforall
    endforall;

liveness "every change reaches every port"
  !requesting & !record_due & word = 0
  & forall e: EngineId do !engine[e].busy & !engine[e].sweeping endforall
  & forall p: PortId do
      port[p].mask_written & !port[p].loading
      & forall e: EngineId do
          forall s: SlotId do
            !port[p].dirty[e][s]
            & (subscribed(p, e, s) -> port[p].last_taken[e][s] >= reported[e][s])
          endforall
        endforall
    endforall;

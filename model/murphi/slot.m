-- Slot life cycle of Viterbo-SPE as messages between issuer, fabric,
-- staging, reorder and free list. Sizes stand for 512 slots, 1024
-- positions and 16 epochs.

const
  SLOTS: 2;
  POSITIONS: 3;
  EPOCHS: 2;
  TOKENS: 4;
  FABRIC_DEPTH: 4;
  REQUEST_SLOTS: 2;

  EPOCH_WRITES: 2;                 -- first write included
  RESETS: 1;
  LOST_BEATS: 1;

  -- Setting any of these to false gives a counterexample.
  FRESH_EPOCH: true;               -- a written epoch has no command left in the fabric
  ISSUE_HELD_TO_FLUSH: true;       -- issue stops at the epoch write and takes the epoch at the flush
  IDLE_BEFORE_PUSH: true;          -- staging sees idle before the free list gets the slot
  TRACK_EVERY_BEAT: true;          -- every received beat moves the burst tracker

type
  slot_t: 0..SLOTS-1;
  position_t: 0..POSITIONS-1;
  epoch_t: 0..EPOCHS-1;
  token_t: 0..TOKENS-1;
  fabric_t: 0..FABRIC_DEPTH-1;
  beat_t: enum { BEAT_FIRST, BEAT_LAST };
  slot_state_t: enum { IDLE, IN_FLIGHT, FILLED, RETIRED };

  command_t: record
    valid: boolean;
    slot: slot_t;
    epoch: epoch_t;
    token: token_t;
  end;

  position_entry_t: record
    slot: slot_t;
    first: boolean;
    last: boolean;
    token: token_t;
  end;

  slot_message_t: record
    valid: boolean;
    slot: slot_t;
  end;

  burst_t: record
    valid: boolean;
    command: command_t;
    started: boolean;
  end;

var
  -- SOFTWARE AND CONFIGURATION
  epoch: epoch_t;                  -- register 5
  issue_epoch: epoch_t;            -- taken by the issuer at the flush
  issue_enable: boolean;
  flush_pending: boolean;
  epoch_writes: 0..EPOCH_WRITES;
  resets: 0..RESETS;
  lost_beats: 0..LOST_BEATS;

  -- STAGING
  state: array [slot_t] of slot_state_t;
  data_first: array [slot_t] of token_t;
  data_last: array [slot_t] of token_t;
  burst_open: boolean;
  burst_slot: slot_t;

  -- FREE LIST
  never_used: 0..SLOTS;
  free_count: 0..SLOTS;
  free_queue: array [slot_t] of slot_t;

  -- ISSUER
  request_left: 0..REQUEST_SLOTS;
  next_token: token_t;
  mc: command_t;

  -- REORDER
  positions: array [position_t] of position_entry_t;
  head: position_t;
  tail: position_t;
  live: 0..POSITIONS;
  header_sent: boolean;
  skipping: boolean;
  idle_message: slot_message_t;
  push_message: slot_message_t;
  drop_message: slot_message_t;

  -- FABRIC
  fabric: array [fabric_t] of command_t;
  burst: burst_t;

  -- HOST
  host_in_request: boolean;

-- HELPERS

function command_before(a: command_t; b: command_t): boolean;
begin
  if !a.valid then return false; end;
  if !b.valid then return true; end;
  if a.epoch != b.epoch then return a.epoch < b.epoch; end;
  if a.slot != b.slot then return a.slot < b.slot; end;
  return a.token < b.token;
end;

procedure sort_fabric();
var swap: command_t;
begin
  -- canonical order keeps the fabric an unordered set
  for pass: fabric_t do
    for i: 0..FABRIC_DEPTH-2 do
      if command_before(fabric[i+1], fabric[i]) then
        swap := fabric[i];
        fabric[i] := fabric[i+1];
        fabric[i+1] := swap;
      end;
    end;
  end;
end;

function fabric_full(): boolean;
begin
  return fabric[FABRIC_DEPTH-1].valid;
end;

function epoch_outstanding(e: epoch_t): boolean;
begin
  if mc.valid & mc.epoch = e then return true; end;
  if burst.valid & burst.command.epoch = e then return true; end;
  for i: fabric_t do
    if fabric[i].valid & fabric[i].epoch = e then return true; end;
  end;
  return false;
end;

function in_free_queue(s: slot_t): boolean;
begin
  for i: slot_t do
    if i < free_count & free_queue[i] = s then return true; end;
  end;
  return false;
end;

function is_live(p: position_t): boolean;
begin
  return (p + POSITIONS - head) % POSITIONS < live;
end;

function owners(s: slot_t): 0..8;
var count: 0..8;
begin
  count := 0;
  if s >= never_used then count := count + 1; end;
  if in_free_queue(s) then count := count + 1; end;
  for p: position_t do
    if is_live(p) & positions[p].slot = s then count := count + 1; end;
  end;
  if push_message.valid & push_message.slot = s then count := count + 1; end;
  if drop_message.valid & drop_message.slot = s then count := count + 1; end;
  if state[s] = RETIRED then count := count + 1; end;
  return count;
end;

procedure free_push(s: slot_t);
begin
  assert !in_free_queue(s) & s < never_used "slot freed twice";
  free_queue[free_count] := s;
  free_count := free_count + 1;
end;

procedure clear_free_queue();
begin
  never_used := 0;
  free_count := 0;
  undefine free_queue;
end;

procedure clear_control();
begin
  for s: slot_t do
    state[s] := IDLE;
  end;
  undefine data_first;
  undefine data_last;
  burst_open := false;
  undefine burst_slot;
  clear_free_queue();
  request_left := 0;
  undefine positions;
  head := 0;
  tail := 0;
  live := 0;
  header_sent := false;
  skipping := false;
  idle_message.valid := false;
  undefine idle_message.slot;
  push_message.valid := false;
  undefine push_message.slot;
  drop_message.valid := false;
  undefine drop_message.slot;
end;

-- STAGING

procedure completion(c: command_t; b: beat_t);
var follows: boolean;
begin
  follows := burst_open & burst_slot = c.slot;
  if TRACK_EVERY_BEAT | (c.epoch = epoch & state[c.slot] = IN_FLIGHT) then
    burst_open := false;
    undefine burst_slot;
  end;
  if c.epoch != epoch then
    return;
  end;

  switch state[c.slot]
  case IN_FLIGHT:
    if b = BEAT_FIRST then
      data_first[c.slot] := c.token;
      burst_open := true;
      burst_slot := c.slot;
    elsif follows then
      data_last[c.slot] := c.token;
      state[c.slot] := FILLED;
    end;
  case RETIRED:
    if b = BEAT_LAST then
      state[c.slot] := IDLE;
      undefine data_first[c.slot];
      undefine data_last[c.slot];
      free_push(c.slot);
    end;
  else
    -- idle or filled: dropped and counted
  end;
end;

-- START

startstate "reset"
begin
  epoch := 0;
  issue_epoch := 0;
  issue_enable := false;
  flush_pending := false;
  epoch_writes := 0;
  resets := 0;
  lost_beats := 0;
  clear_control();
  next_token := 0;
  mc.valid := false;
  undefine mc.slot;
  undefine mc.epoch;
  undefine mc.token;
  for i: fabric_t do
    fabric[i].valid := false;
    undefine fabric[i].slot;
    undefine fabric[i].epoch;
    undefine fabric[i].token;
  end;
  burst.valid := false;
  undefine burst.command;
  undefine burst.started;
  host_in_request := false;
end;

-- ISSUER

ruleset length: 1..REQUEST_SLOTS do
rule "issue"
  issue_enable & !mc.valid & live < POSITIONS
  & (never_used < SLOTS | free_count > 0)
  & (request_left = 0 | length = 1)
==>
var s: slot_t;
begin
  if never_used < SLOTS then
    s := never_used;
    never_used := never_used + 1;
  else
    s := free_queue[0];
    for i: 0..SLOTS-2 do
      if i + 1 < free_count then
        free_queue[i] := free_queue[i+1];
      else
        undefine free_queue[i];
      end;
    end;
    undefine free_queue[SLOTS-1];
    free_count := free_count - 1;
  end;
  assert state[s] = IDLE "allocated slot is not idle";

  state[s] := IN_FLIGHT;
  undefine data_first[s];
  undefine data_last[s];

  positions[tail].slot := s;
  positions[tail].first := request_left = 0;
  positions[tail].token := next_token;
  if request_left = 0 then
    request_left := length;
  end;
  request_left := request_left - 1;
  positions[tail].last := request_left = 0;
  tail := (tail + 1) % POSITIONS;
  live := live + 1;

  mc.valid := true;
  mc.slot := s;
  mc.epoch := issue_epoch;
  mc.token := next_token;
  next_token := (next_token + 1) % TOKENS;
end;
end;

rule "member command transfer"
  mc.valid & !fabric_full()
==>
begin
  fabric[FABRIC_DEPTH-1] := mc;
  sort_fabric();
  mc.valid := false;
  undefine mc.slot;
  undefine mc.epoch;
  undefine mc.token;
end;

-- FABRIC

ruleset i: fabric_t do
rule "fabric starts a burst"
  fabric[i].valid & !burst.valid
==>
begin
  burst.valid := true;
  burst.command := fabric[i];
  burst.started := false;
  fabric[i].valid := false;
  undefine fabric[i].slot;
  undefine fabric[i].epoch;
  undefine fabric[i].token;
  sort_fabric();
end;
end;

ruleset lose: boolean do
rule "completion beat"
  burst.valid & (!lose | lost_beats < LOST_BEATS)
==>
begin
  if lose then
    lost_beats := lost_beats + 1;
  elsif burst.started then
    completion(burst.command, BEAT_LAST);
  else
    completion(burst.command, BEAT_FIRST);
  end;

  if burst.started then
    burst.valid := false;
    undefine burst.command;
    undefine burst.started;
  else
    burst.started := true;
  end;
end;
end;

-- REORDER

rule "release head slot"
  !flush_pending & live > 0 & !skipping & state[positions[head].slot] = FILLED
  & !idle_message.valid & !push_message.valid
==>
var p: position_entry_t;
begin
  p := positions[head];
  if p.first then
    assert !header_sent "header sent twice";
    assert !host_in_request "header inside a request";
    header_sent := true;
    host_in_request := true;
  end;
  assert header_sent & host_in_request "data beat outside a request";
  assert data_first[p.slot] = p.token & data_last[p.slot] = p.token
    "released slot holds another burst";
  if p.last then
    header_sent := false;
    host_in_request := false;
  end;

  idle_message.valid := true;
  idle_message.slot := p.slot;
  push_message.valid := true;
  push_message.slot := p.slot;

  undefine positions[head];
  head := (head + 1) % POSITIONS;
  live := live - 1;
end;

rule "end request with error beat"
  !flush_pending & live > 0 & !skipping
  & (header_sent | state[positions[head].slot] != FILLED)
==>
begin
  -- head timeout, or volume write after the header
  if !header_sent then
    assert positions[head].first "header of a request not at its first slot";
    assert !host_in_request "header inside a request";
    host_in_request := true;
  end;
  assert host_in_request "error beat outside a request";
  host_in_request := false;
  header_sent := false;
  skipping := true;
end;

rule "skip position"
  !flush_pending & live > 0 & skipping & !drop_message.valid
==>
var p: position_entry_t;
begin
  p := positions[head];
  drop_message.valid := true;
  drop_message.slot := p.slot;
  if p.last then
    skipping := false;
  end;
  undefine positions[head];
  head := (head + 1) % POSITIONS;
  live := live - 1;
end;

-- STAGING MESSAGES

rule "staging takes idle"
  idle_message.valid
==>
var s: slot_t;
begin
  s := idle_message.slot;
  assert state[s] = FILLED "idle for a slot that is not filled";
  state[s] := IDLE;
  undefine data_first[s];
  undefine data_last[s];
  idle_message.valid := false;
  undefine idle_message.slot;
end;

rule "free list takes release push"
  push_message.valid & (!IDLE_BEFORE_PUSH | !idle_message.valid)
==>
begin
  free_push(push_message.slot);
  push_message.valid := false;
  undefine push_message.slot;
end;

rule "staging takes drop"
  drop_message.valid
==>
var s: slot_t;
begin
  s := drop_message.slot;
  drop_message.valid := false;
  undefine drop_message.slot;
  switch state[s]
  case FILLED:
    state[s] := IDLE;
    undefine data_first[s];
    undefine data_last[s];
    free_push(s);
  case IN_FLIGHT:
    state[s] := RETIRED;
  else
    error "drop for an idle or retired slot";
  end;
end;

-- SOFTWARE

-- From the write to the flush, completions are checked against the new
-- epoch, and nothing new is released, skipped or ended.
ruleset e: epoch_t do
rule "epoch write"
  epoch_writes < EPOCH_WRITES & !flush_pending
  & (!FRESH_EPOCH | !epoch_outstanding(e))
==>
begin
  epoch := e;
  if ISSUE_HELD_TO_FLUSH then
    issue_enable := false;
  else
    issue_epoch := e;
    issue_enable := true;
  end;
  flush_pending := true;
  epoch_writes := epoch_writes + 1;
end;
end;

rule "flush"
  flush_pending
==>
begin
  if header_sent then
    assert host_in_request "error beat outside a request";
    host_in_request := false;
  end;
  clear_control();
  issue_epoch := epoch;
  issue_enable := true;
  flush_pending := false;
end;

rule "block reset"
  resets < RESETS & epoch_writes < EPOCH_WRITES
==>
begin
  clear_control();
  epoch := 0;
  issue_epoch := 0;
  issue_enable := false;
  flush_pending := false;
  mc.valid := false;
  undefine mc.slot;
  undefine mc.epoch;
  undefine mc.token;
  host_in_request := false;
  resets := resets + 1;
end;

-- PROPERTIES

invariant "every slot has exactly one owner"
  forall s: slot_t do owners(s) = 1 end;

invariant "idle slots are free"
  forall s: slot_t do
    state[s] = IDLE ->
      (s >= never_used | in_free_queue(s)
       | (push_message.valid & push_message.slot = s))
  end;

invariant "positions hold slots in flight or filled"
  forall p: position_t do
    is_live(p) -> (state[positions[p].slot] = IN_FLIGHT
                   | state[positions[p].slot] = FILLED)
  end;

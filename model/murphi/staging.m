-- Staging pipeline of Viterbo-SPE, one rule firing per clock cycle.
-- Three banks stand for eight, so beat BANKS-1 plays the part of beat 7.

const
  SLOTS: 2;
  BANKS: 3;
  EPOCHS: 2;

  FLUSHES: 1;
  LOST_BEATS: 1;

  -- Setting this false gives a counterexample.
  DROP_WAITS_FOR_FILL: true;      -- drop_ready low while the slot's last beat is in the write path

type
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  epoch_t: 0..EPOCHS-1;
  token_t: boolean;                             -- allocation parity of the slot
  slot_state_t: enum { IDLE, IN_FLIGHT, FILLED, RETIRED };
  fabric_action_t: enum { WAIT, SEND, LOSE };

  beat_t: record
    valid: boolean;
    epoch: epoch_t;
    slot: slot_t;
    beat: bank_t;
    token: token_t;
  end;

  write_t: record
    valid: boolean;
    bank: bank_t;
    slot: slot_t;
    token: token_t;
    fill: boolean;
  end;

  hold_t: record
    valid: boolean;
    slot: slot_t;
    token: token_t;
    fill: boolean;
  end;

  tracker_t: record
    valid: boolean;
    slot: slot_t;
    beat: bank_t;
    ok: boolean;
  end;

  command_t: record
    valid: boolean;
    token: token_t;
  end;

  burst_t: record
    valid: boolean;
    slot: slot_t;
    epoch: epoch_t;
    token: token_t;
    next: bank_t;
  end;

  position_t: record
    slot: slot_t;
    token: token_t;
  end;

var
  -- CONFIGURATION
  cfg_epoch: epoch_t;
  flushes: 0..FLUSHES;
  lost_beats: 0..LOST_BEATS;

  -- STAGING TABLES
  state: array [slot_t] of slot_state_t;
  bank: array [bank_t] of array [slot_t] of token_t;
  cp: beat_t;                                   -- pin register
  tracker: tracker_t;
  write: write_t;
  hold: array [bank_t] of hold_t;

  -- RELEASE
  release_active: boolean;
  release_slot: slot_t;
  release_token: token_t;
  release_bank: bank_t;

  -- REORDER
  order: array [slot_t] of position_t;
  order_count: 0..SLOTS;
  head_state_valid: boolean;
  head_state: slot_state_t;                     -- lookup register
  drop: hold_t;                                 -- drop_valid, drop_slot
  push_a: hold_t;

  -- FREE LIST
  never_used: 0..SLOTS;
  free_count: 0..SLOTS;
  free_queue: array [slot_t] of slot_t;

  -- SCRATCH, UNDEFINED BETWEEN CYCLES
  next_state: array [slot_t] of slot_state_t;
  written: array [slot_t] of boolean;

  -- ISSUER AND FABRIC
  next_token: array [slot_t] of token_t;
  command: array [slot_t] of array [epoch_t] of command_t;
  burst: burst_t;

-- HELPERS

function in_free_queue(s: slot_t): boolean;
begin
  for i: slot_t do
    if i < free_count & free_queue[i] = s then return true; end;
  end;
  return false;
end;

function owners(s: slot_t): 0..8;
var count: 0..8;
begin
  count := 0;
  if s >= never_used then count := count + 1; end;
  if in_free_queue(s) then count := count + 1; end;
  for i: slot_t do
    if i < order_count & order[i].slot = s then count := count + 1; end;
  end;
  if release_active & release_slot = s then count := count + 1; end;
  if push_a.valid & push_a.slot = s then count := count + 1; end;
  if drop.valid & drop.slot = s then count := count + 1; end;
  if state[s] = RETIRED then count := count + 1; end;
  return count;
end;

function fill_pending(s: slot_t): boolean;
begin
  if write.valid & write.fill & write.slot = s then return true; end;
  for b: bank_t do
    if hold[b].valid & hold[b].fill & hold[b].slot = s then return true; end;
  end;
  return false;
end;

function epoch_outstanding(e: epoch_t): boolean;
begin
  if burst.valid & burst.epoch = e then return true; end;
  if cp.valid & cp.epoch = e then return true; end;
  for s: slot_t do
    if command[s][e].valid then return true; end;
  end;
  return false;
end;

procedure clear_hold(var h: hold_t);
begin
  h.valid := false;
  undefine h.slot;
  undefine h.token;
  undefine h.fill;
end;

procedure clear_control();
begin
  for s: slot_t do
    state[s] := IDLE;
  end;
  tracker.valid := false;
  undefine tracker.slot;
  undefine tracker.beat;
  undefine tracker.ok;
  write.valid := false;
  undefine write.bank;
  undefine write.slot;
  undefine write.token;
  undefine write.fill;
  for b: bank_t do
    clear_hold(hold[b]);
  end;
  release_active := false;
  undefine release_slot;
  undefine release_token;
  undefine release_bank;
  undefine order;
  order_count := 0;
  head_state_valid := false;
  undefine head_state;
  clear_hold(drop);
  clear_hold(push_a);
  never_used := 0;
  free_count := 0;
  undefine free_queue;
end;

procedure set_state(x: slot_t; value: slot_state_t);
begin
  assert !written[x] "two state writes to one slot in a cycle";
  written[x] := true;
  next_state[x] := value;
end;

procedure fill(x: slot_t);
begin
  if DROP_WAITS_FOR_FILL then
    assert next_state[x] = IN_FLIGHT "fill of a slot that is not in flight";
  end;
  set_state(x, FILLED);
end;

-- START

startstate "after first epoch write"
begin
  cfg_epoch := 0;
  flushes := 0;
  lost_beats := 0;
  clear_control();
  undefine bank;
  cp.valid := false;
  undefine cp.epoch;
  undefine cp.slot;
  undefine cp.beat;
  undefine cp.token;
  for x: slot_t do next_token[x] := false; end;
  for s: slot_t do
    for e: epoch_t do
      command[s][e].valid := false;
      undefine command[s][e].token;
    end;
  end;
  burst.valid := false;
  undefine burst.slot;
  undefine burst.epoch;
  undefine burst.token;
  undefine burst.next;
  undefine next_state;
  undefine written;
end;

-- CLOCK CYCLE

ruleset action: fabric_action_t; pick: slot_t; pick_epoch: epoch_t;
        issue: boolean; end_head: boolean; flush: boolean do
rule "cycle"
  (action = WAIT | burst.valid | command[pick][pick_epoch].valid)
  & ((action != WAIT & !burst.valid) | (pick = 0 & pick_epoch = 0))
  & (action != LOSE | lost_beats < LOST_BEATS)
  & (!flush | (flushes < FLUSHES & !epoch_outstanding((cfg_epoch + 1) % EPOCHS)))
==>
var
  next_cp: beat_t;
  next_write: write_t;
  next_hold: array [bank_t] of hold_t;
  push_b: hold_t;
  accept_fill: boolean;
  follows: boolean;
  reading: boolean;
  drop_ready: boolean;
  advanced: boolean;
  head_slot: slot_t;
  s: slot_t;

begin
  next_state := state;
  for x: slot_t do written[x] := false; end;
  clear_hold(push_b);
  accept_fill := false;

  -- FABRIC DRIVES THE PINS
  next_cp.valid := false;
  undefine next_cp.epoch;
  undefine next_cp.slot;
  undefine next_cp.beat;
  undefine next_cp.token;
  if action != WAIT then
    if !burst.valid then
      burst.valid := true;
      burst.slot := pick;
      burst.epoch := pick_epoch;
      burst.token := command[pick][pick_epoch].token;
      burst.next := 0;
      command[pick][pick_epoch].valid := false;
      undefine command[pick][pick_epoch].token;
    end;
    if action = SEND then
      next_cp.valid := true;
      next_cp.epoch := burst.epoch;
      next_cp.slot := burst.slot;
      next_cp.beat := burst.next;
      next_cp.token := burst.token;
    else
      lost_beats := lost_beats + 1;
    end;
    if burst.next = BANKS - 1 then
      burst.valid := false;
      undefine burst.slot;
      undefine burst.epoch;
      undefine burst.token;
      undefine burst.next;
    else
      burst.next := burst.next + 1;
    end;
  end;

  -- ACCEPT STAGE
  next_write.valid := false;
  undefine next_write.bank;
  undefine next_write.slot;
  undefine next_write.token;
  undefine next_write.fill;
  if cp.valid then
    follows := tracker.valid & tracker.ok & tracker.slot = cp.slot
               & tracker.beat + 1 = cp.beat;
    if cp.epoch = cfg_epoch & state[cp.slot] = IN_FLIGHT
       & (cp.beat = 0 | follows) then
      next_write.valid := true;
      next_write.bank := cp.beat;
      next_write.slot := cp.slot;
      next_write.token := cp.token;
      next_write.fill := cp.beat = BANKS - 1;
      accept_fill := next_write.fill;
      tracker.ok := true;
    else
      tracker.ok := false;
      if cp.epoch = cfg_epoch & state[cp.slot] = RETIRED & cp.beat = BANKS - 1 then
        set_state(cp.slot, IDLE);
        push_b.valid := true;
        push_b.slot := cp.slot;
      end;
    end;
    tracker.valid := true;
    tracker.slot := cp.slot;
    tracker.beat := cp.beat;
  end;

  -- BANK WRITES
  for b: bank_t do
    reading := release_active & release_bank = b;
    clear_hold(next_hold[b]);
    if hold[b].valid then
      assert !reading "holding register meets a release read";
      assert !(write.valid & write.bank = b) "two writes to one bank";
      bank[b][hold[b].slot] := hold[b].token;
      if hold[b].fill then fill(hold[b].slot); end;
    end;
    if write.valid & write.bank = b then
      if reading then
        next_hold[b].valid := true;
        next_hold[b].slot := write.slot;
        next_hold[b].token := write.token;
        next_hold[b].fill := write.fill;
      else
        bank[b][write.slot] := write.token;
        if write.fill then fill(write.slot); end;
      end;
    end;
  end;

  -- RELEASE READS
  if release_active then
    assert bank[release_bank][release_slot] = release_token
      "released slot holds another burst";
    if release_bank = BANKS - 1 then
      set_state(release_slot, IDLE);
      push_a.valid := true;
      push_a.slot := release_slot;
      release_active := false;
      undefine release_slot;
      undefine release_token;
      undefine release_bank;
    else
      release_bank := release_bank + 1;
    end;
  end;

  -- DROP PORT
  if drop.valid then
    drop_ready := !push_b.valid;
    if DROP_WAITS_FOR_FILL then
      drop_ready := drop_ready & !fill_pending(drop.slot)
                    & !(accept_fill & cp.slot = drop.slot);
    end;
    if drop_ready then
      switch next_state[drop.slot]
      case FILLED:
        set_state(drop.slot, IDLE);
        push_b.valid := true;
        push_b.slot := drop.slot;
      case IN_FLIGHT:
        set_state(drop.slot, RETIRED);
      else
        error "drop for an idle or retired slot";
      end;
      clear_hold(drop);
    end;
  end;

  -- REORDER HEAD
  advanced := false;
  if order_count > 0 & head_state_valid then
    head_slot := order[0].slot;
    if !release_active & !push_a.valid & head_state = FILLED & !end_head then
      release_active := true;
      release_slot := head_slot;
      release_token := order[0].token;
      release_bank := 0;
      advanced := true;
    elsif end_head & !drop.valid then
      drop.valid := true;
      drop.slot := head_slot;
      drop.fill := false;
      undefine drop.token;
      advanced := true;
    end;
    if advanced then
      for i: 0..SLOTS-2 do
        if i + 1 < order_count then order[i] := order[i+1]; else undefine order[i]; end;
      end;
      undefine order[SLOTS-1];
      order_count := order_count - 1;
      head_state_valid := false;
      undefine head_state;
    end;
  end;

  -- FREE LIST AND ISSUER
  if issue & (never_used < SLOTS | free_count > 0) & order_count < SLOTS then
    if never_used < SLOTS then
      s := never_used;
      never_used := never_used + 1;
    else
      s := free_queue[0];
      for i: 0..SLOTS-2 do
        if i + 1 < free_count then free_queue[i] := free_queue[i+1]; else undefine free_queue[i]; end;
      end;
      undefine free_queue[SLOTS-1];
      free_count := free_count - 1;
    end;
    assert next_state[s] = IDLE "allocated slot is not idle";
    set_state(s, IN_FLIGHT);
    order[order_count].slot := s;
    order[order_count].token := next_token[s];
    order_count := order_count + 1;
    assert !command[s][cfg_epoch].valid "second command for a slot";
    command[s][cfg_epoch].valid := true;
    command[s][cfg_epoch].token := next_token[s];
    next_token[s] := !next_token[s];
  end;

  if push_b.valid then
    assert !in_free_queue(push_b.slot) & push_b.slot < never_used "slot freed twice";
    free_queue[free_count] := push_b.slot;
    free_count := free_count + 1;
  elsif push_a.valid then
    assert !in_free_queue(push_a.slot) & push_a.slot < never_used "slot freed twice";
    free_queue[free_count] := push_a.slot;
    free_count := free_count + 1;
    clear_hold(push_a);
  end;

  -- LOOKUP REGISTER
  if order_count > 0 & !advanced then
    head_state_valid := true;
    head_state := state[order[0].slot];
  end;

  state := next_state;
  for x: slot_t do
    if state[x] = IDLE then
      for b: bank_t do undefine bank[b][x]; end;
    end;
  end;
  undefine next_state;
  undefine written;
  write := next_write;
  hold := next_hold;
  cp := next_cp;

  -- EPOCH WRITE
  if flush then
    clear_control();
    cfg_epoch := (cfg_epoch + 1) % EPOCHS;
    flushes := flushes + 1;
  end;
end;
end;

-- PROPERTIES

invariant "every slot has exactly one owner"
  forall s: slot_t do owners(s) = 1 end;

invariant "filled slots wait at a position"
  forall s: slot_t do
    state[s] = FILLED ->
      (exists i: slot_t do i < order_count & order[i].slot = s end
       | (release_active & release_slot = s)
       | (drop.valid & drop.slot = s))
  end;

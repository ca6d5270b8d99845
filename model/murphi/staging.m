-- Staging pipeline of Viterbo-SPE, one rule firing per clock cycle.
-- Three banks stand for eight, so beat BANKS-1 plays the part of beat 7.

const
  SLOTS: 2;
  BANKS: 3;
  EPOCHS: 2;
  PUSH_ENTRIES: 4;                -- staging push queue
  POP_ENTRIES: 4;                 -- free list pop queue

  FLUSHES: 1;
  LOST_BEATS: 1;

  -- The RTL resolves a fill that meets a drop with FILL_MEETS_DROP. Setting
  -- it false with DROP_WAITS_FOR_FILL false gives a counterexample.
  FILL_MEETS_DROP: true;          -- a fill that meets a drop or a retired slot sets it idle with one push
  DROP_WAITS_FOR_FILL: false;     -- drop_ready low while the slot's last beat is on its way to the state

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

  look_t: record
    valid: boolean;
    epoch_ok: boolean;
    slot: slot_t;
    beat: bank_t;
    token: token_t;
    state: slot_state_t;                        -- looked up one cycle before the check
    ahead: boolean;
  end;

  tracker_t: record
    active: boolean;
    slot: slot_t;
    beat: bank_t;                               -- next beat expected
  end;

  write_t: record
    valid: boolean;
    bank: bank_t;
    slot: slot_t;
    token: token_t;
  end;

  hold_t: record
    valid: boolean;
    slot: slot_t;
    token: token_t;
  end;

  event_t: record
    valid: boolean;
    full: boolean;                              -- beat 7 accepted, else a return
    slot: slot_t;
  end;

  slot_register_t: record
    valid: boolean;
    slot: slot_t;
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

  -- COMPLETION PATH
  pin: beat_t;
  look: look_t;
  tracker: tracker_t;
  bus: write_t;
  hold: array [bank_t] of hold_t;
  event: event_t;
  update: event_t;

  -- SLOT STATES AND BANKS
  state: array [slot_t] of slot_state_t;
  bank: array [bank_t] of array [slot_t] of token_t;

  -- STAGING PUSH QUEUE
  pending_complete: slot_register_t;
  pending_drop: slot_register_t;
  push_queue: array [slot_t] of slot_t;
  push_count: 0..SLOTS;
  drop_room: boolean;
  complete_room: boolean;

  -- REORDER
  order: array [slot_t] of position_t;
  order_count: 0..SLOTS;
  head_valid: boolean;
  fetch_pending: boolean;
  head_state_valid: boolean;
  head_state: slot_state_t;                     -- lookup register
  drop: slot_register_t;                        -- drop_valid, drop_slot
  release_active: boolean;
  release_slot: slot_t;
  release_token: token_t;
  release_bank: bank_t;                         -- bank read in this cycle
  free_wait: slot_register_t;
  idle_out: slot_register_t;                    -- idle_valid, idle_slot
  push_a: slot_register_t;                      -- push_a_valid, push_a_slot

  -- FREE LIST
  hold_a: slot_register_t;
  hold_b: slot_register_t;
  prefer_b: boolean;
  fifo: array [slot_t] of slot_t;
  fifo_count: 0..SLOTS;
  never_used: 0..SLOTS;
  read_stage: slot_register_t;
  capture: slot_register_t;
  pop_queue: array [slot_t] of slot_t;
  pop_count: 0..SLOTS;

  -- ISSUER AND FABRIC
  next_token: array [slot_t] of token_t;
  command: array [slot_t] of array [epoch_t] of command_t;
  burst: burst_t;

-- HELPERS

procedure clear_slot_register(var r: slot_register_t);
begin
  r.valid := false;
  undefine r.slot;
end;

procedure load_slot_register(var r: slot_register_t; s: slot_t);
begin
  r.valid := true;
  r.slot := s;
end;

procedure clear_hold(var h: hold_t);
begin
  h.valid := false;
  undefine h.slot;
  undefine h.token;
end;

function held(r: slot_register_t; s: slot_t): boolean;
begin
  return r.valid & r.slot = s;
end;

function free_side(s: slot_t): boolean;
begin
  if s >= never_used then return true; end;
  for i: slot_t do
    if i < pop_count & pop_queue[i] = s then return true; end;
    if i < fifo_count & fifo[i] = s then return true; end;
    if i < push_count & push_queue[i] = s then return true; end;
  end;
  return held(read_stage, s) | held(capture, s) | held(hold_a, s) | held(hold_b, s)
         | held(push_a, s) | held(pending_complete, s) | held(pending_drop, s);
end;

function owners(s: slot_t): 0..16;
var count: 0..16;
begin
  count := 0;
  if s >= never_used then count := count + 1; end;
  for i: slot_t do
    if i < pop_count & pop_queue[i] = s then count := count + 1; end;
    if i < fifo_count & fifo[i] = s then count := count + 1; end;
    if i < push_count & push_queue[i] = s then count := count + 1; end;
    if i < order_count & order[i].slot = s then count := count + 1; end;
  end;
  if held(read_stage, s) then count := count + 1; end;
  if held(capture, s) then count := count + 1; end;
  if held(hold_a, s) then count := count + 1; end;
  if held(hold_b, s) then count := count + 1; end;
  if held(push_a, s) then count := count + 1; end;
  if held(pending_complete, s) then count := count + 1; end;
  if held(pending_drop, s) then count := count + 1; end;
  if release_active & release_slot = s then count := count + 1; end;
  if held(free_wait, s) then count := count + 1; end;
  if state[s] = RETIRED then count := count + 1; end;
  return count;
end;

function last_beat_pending(s: slot_t): boolean;
begin
  if pin.valid & pin.epoch = cfg_epoch & pin.slot = s & pin.beat = BANKS - 1 then return true; end;
  if look.valid & look.epoch_ok & look.slot = s & look.beat = BANKS - 1 then return true; end;
  if bus.valid & bus.slot = s & bus.bank = BANKS - 1 then return true; end;
  if hold[BANKS - 1].valid & hold[BANKS - 1].slot = s then return true; end;
  if event.valid & event.full & event.slot = s then return true; end;
  return update.valid & update.full & update.slot = s;
end;

function epoch_outstanding(e: epoch_t): boolean;
begin
  if burst.valid & burst.epoch = e then return true; end;
  if pin.valid & pin.epoch = e then return true; end;
  for s: slot_t do
    if command[s][e].valid then return true; end;
  end;
  return false;
end;

-- The pin register is not cleared by the flush.
procedure clear_control();
begin
  for s: slot_t do
    state[s] := IDLE;
  end;
  undefine bank;
  look.valid := false;
  undefine look.epoch_ok;
  undefine look.slot;
  undefine look.beat;
  undefine look.token;
  undefine look.state;
  undefine look.ahead;
  tracker.active := false;
  undefine tracker.slot;
  undefine tracker.beat;
  bus.valid := false;
  undefine bus.bank;
  undefine bus.slot;
  undefine bus.token;
  for b: bank_t do
    clear_hold(hold[b]);
  end;
  event.valid := false;
  undefine event.full;
  undefine event.slot;
  update.valid := false;
  undefine update.full;
  undefine update.slot;

  clear_slot_register(pending_complete);
  clear_slot_register(pending_drop);
  undefine push_queue;
  push_count := 0;
  drop_room := true;
  complete_room := true;

  undefine order;
  order_count := 0;
  head_valid := false;
  fetch_pending := false;
  head_state_valid := false;
  undefine head_state;
  clear_slot_register(drop);
  release_active := false;
  undefine release_slot;
  undefine release_token;
  undefine release_bank;
  clear_slot_register(free_wait);
  clear_slot_register(idle_out);
  clear_slot_register(push_a);

  clear_slot_register(hold_a);
  clear_slot_register(hold_b);
  prefer_b := false;
  undefine fifo;
  fifo_count := 0;
  never_used := 0;
  clear_slot_register(read_stage);
  clear_slot_register(capture);
  undefine pop_queue;
  pop_count := 0;
end;

-- START

startstate "after first epoch write"
begin
  cfg_epoch := 0;
  flushes := 0;
  lost_beats := 0;
  clear_control();
  pin.valid := false;
  undefine pin.epoch;
  undefine pin.slot;
  undefine pin.beat;
  undefine pin.token;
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
end;

-- CLOCK CYCLE

ruleset action: fabric_action_t; pick: slot_t; pick_epoch: epoch_t;
        issue: boolean; end_head: boolean; flush: boolean do
rule "cycle"
  (action = WAIT | burst.valid | command[pick][pick_epoch].valid)
  & ((action != WAIT & !burst.valid) | (pick = 0 & pick_epoch = 0))
  & (action != LOSE | lost_beats < LOST_BEATS)
  & (!issue | (pop_count > 0 & !flush))
  & (!end_head | (head_valid & !drop.valid))
  & (!flush | (flushes < FLUSHES & !release_active
               & !epoch_outstanding((cfg_epoch + 1) % EPOCHS)))
==>
var
  next_pin: beat_t;
  next_look: look_t;
  next_bus: write_t;
  next_hold: array [bank_t] of hold_t;
  next_event: event_t;
  next_state: array [slot_t] of slot_state_t;
  next_release_active: boolean;
  next_drop: slot_register_t;
  next_free_wait: slot_register_t;
  next_idle_out: slot_register_t;
  next_push_a: slot_register_t;
  next_hold_a: slot_register_t;
  next_hold_b: slot_register_t;
  next_read_stage: slot_register_t;
  input: slot_register_t;
  ahead: boolean;
  in_order: boolean;
  accept: boolean;
  return_beat: boolean;
  reading: boolean;
  bus_write: boolean;
  burst_end: boolean;
  write_a: boolean;
  write_b: boolean;
  push_a_ready: boolean;
  push_b_ready: boolean;
  push_free: boolean;
  drop_fire: boolean;
  drop_same: boolean;
  push_complete: boolean;
  push_drop: boolean;
  do_release: boolean;
  consume: boolean;
  alloc: slot_register_t;
  fill_hit: boolean;
  return_hit: boolean;
  drop_hit: boolean;
  idle_hit: boolean;
  total: 0..SLOTS;
  occupancy: 0..SLOTS;
  written: slot_t;
  s: slot_t;

begin
  -- FABRIC DRIVES THE PINS
  next_pin.valid := false;
  undefine next_pin.epoch;
  undefine next_pin.slot;
  undefine next_pin.beat;
  undefine next_pin.token;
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
      next_pin.valid := true;
      next_pin.epoch := burst.epoch;
      next_pin.slot := burst.slot;
      next_pin.beat := burst.next;
      next_pin.token := burst.token;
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

  -- STATE LOOKUP
  next_look.valid := pin.valid;
  if pin.valid then
    next_look.epoch_ok := pin.epoch = cfg_epoch;
    next_look.slot := pin.slot;
    next_look.beat := pin.beat;
    next_look.token := pin.token;
    next_look.state := state[pin.slot];
    next_look.ahead := update.valid & update.slot = pin.slot;
  else
    undefine next_look.epoch_ok;
    undefine next_look.slot;
    undefine next_look.beat;
    undefine next_look.token;
    undefine next_look.state;
    undefine next_look.ahead;
  end;

  -- BEAT CHECK
  accept := false;
  return_beat := false;
  if look.valid then
    ahead := look.ahead | (event.valid & event.slot = look.slot)
             | (update.valid & update.slot = look.slot);
    in_order := look.beat = 0
                | (tracker.active & tracker.slot = look.slot & tracker.beat = look.beat);
    accept := look.epoch_ok & !ahead & look.state = IN_FLIGHT & in_order;
    return_beat := look.epoch_ok & !ahead & look.state = RETIRED & look.beat = BANKS - 1;
    if accept & look.beat != BANKS - 1 then
      tracker.active := true;
      tracker.slot := look.slot;
      tracker.beat := look.beat + 1;
    else
      tracker.active := false;
      undefine tracker.slot;
      undefine tracker.beat;
    end;
  end;

  next_bus.valid := accept;
  next_event.valid := (accept & look.beat = BANKS - 1) | return_beat;
  if accept then
    next_bus.bank := look.beat;
    next_bus.slot := look.slot;
    next_bus.token := look.token;
  else
    undefine next_bus.bank;
    undefine next_bus.slot;
    undefine next_bus.token;
  end;
  if next_event.valid then
    next_event.full := accept;
    next_event.slot := look.slot;
  else
    undefine next_event.full;
    undefine next_event.slot;
  end;

  -- BANKS AND RELEASE READS
  for b: bank_t do
    reading := release_active & release_bank = b;
    bus_write := bus.valid & bus.bank = b;
    if hold[b].valid then
      assert !reading "holding register meets a release read";
      assert !bus_write "holding register meets a second write";
    end;
    clear_hold(next_hold[b]);
    if bus_write & (reading | hold[b].valid) then
      next_hold[b].valid := true;
      next_hold[b].slot := bus.slot;
      next_hold[b].token := bus.token;
    elsif hold[b].valid & reading then
      next_hold[b] := hold[b];
    end;
    if reading then
      assert bank[b][release_slot] = release_token "released slot holds another burst";
    elsif hold[b].valid then
      bank[b][hold[b].slot] := hold[b].token;
    elsif bus_write then
      bank[b][bus.slot] := bus.token;
    end;
  end;
  burst_end := release_active & release_bank = BANKS - 1;

  -- FREE LIST PUSH PORTS
  write_b := hold_b.valid & (!hold_a.valid | prefer_b);
  write_a := hold_a.valid & !write_b;
  push_a_ready := !hold_a.valid | write_a;
  push_b_ready := !hold_b.valid | write_b;
  push_free := !push_a.valid | push_a_ready;

  -- DROP PORT
  drop_fire := drop.valid & drop_room;
  if DROP_WAITS_FOR_FILL & drop.valid then
    drop_fire := drop_fire & !last_beat_pending(drop.slot);
  end;
  if drop_fire then
    assert order_count > 0 & order[0].slot = drop.slot "drop for a slot that is not at the head";
  end;
  drop_same := drop_fire & update.valid & drop.slot = update.slot;

  -- ISSUER POP
  clear_slot_register(alloc);
  if issue then
    load_slot_register(alloc, pop_queue[0]);
  end;

  -- SLOT STATE UPDATE
  push_complete := false;
  if update.valid & complete_room then
    switch state[update.slot]
    case RETIRED:
      push_complete := FILL_MEETS_DROP | !update.full;
    case IN_FLIGHT:
      push_complete := FILL_MEETS_DROP & update.full & drop_same;
    end;
  end;
  push_drop := drop_fire & state[drop.slot] = FILLED;

  next_state := state;
  for x: slot_t do
    fill_hit := update.valid & update.full & update.slot = x;
    return_hit := update.valid & complete_room & update.slot = x;
    drop_hit := drop_fire & drop.slot = x;
    idle_hit := held(idle_out, x);
    switch state[x]
    case IDLE:
      if update.valid & update.slot = x then error "completion update for an idle slot"; end;
      if drop_hit then error "drop for an idle slot"; end;
      if idle_hit then error "idle for a slot that is idle"; end;
      if held(alloc, x) then next_state[x] := IN_FLIGHT; end;
    case IN_FLIGHT:
      if update.valid & !update.full & update.slot = x then
        error "return for a slot in flight";
      end;
      if fill_hit & drop_hit & FILL_MEETS_DROP then
        next_state[x] := IDLE;
      elsif fill_hit then
        next_state[x] := FILLED;
      elsif drop_hit then
        next_state[x] := RETIRED;
      end;
    case FILLED:
      if update.valid & update.slot = x then error "completion update for a filled slot"; end;
      if drop_hit | idle_hit then next_state[x] := IDLE; end;
    case RETIRED:
      if drop_hit then error "drop for a retired slot"; end;
      if fill_hit & !FILL_MEETS_DROP then
        next_state[x] := FILLED;
      elsif return_hit then
        next_state[x] := IDLE;
      end;
    end;
    if held(alloc, x) then
      assert state[x] = IDLE "allocated slot is not idle";
    end;
    if idle_hit then
      assert state[x] = FILLED "idle for a slot that is not filled";
    end;
  end;

  -- REORDER HEAD
  do_release := head_valid & !drop.valid & !end_head
                & head_state_valid & head_state = FILLED
                & (!release_active | burst_end) & !free_wait.valid
                & (!release_active | push_free);
  consume := do_release | drop_fire;

  -- RELEASE AND FREE
  next_release_active := release_active & !burst_end;
  next_free_wait := free_wait;
  clear_slot_register(next_idle_out);
  next_push_a := push_a;
  if (burst_end | free_wait.valid) & push_free then
    if burst_end then
      s := release_slot;
    else
      s := free_wait.slot;
    end;
    load_slot_register(next_push_a, s);
    load_slot_register(next_idle_out, s);
    clear_slot_register(next_free_wait);
  else
    if burst_end then
      load_slot_register(next_free_wait, release_slot);
    end;
    if push_a_ready then
      clear_slot_register(next_push_a);
    end;
  end;

  if do_release then
    release_slot := order[0].slot;
    release_token := order[0].token;
    release_bank := 0;
    next_release_active := true;
  elsif next_release_active then
    release_bank := release_bank + 1;
  else
    undefine release_slot;
    undefine release_token;
    undefine release_bank;
  end;
  release_active := next_release_active;

  -- DROP REGISTER
  next_drop := drop;
  if drop_fire then
    clear_slot_register(next_drop);
  elsif end_head then
    load_slot_register(next_drop, order[0].slot);
  end;

  -- HEAD ENTRY AND LOOKUP REGISTER
  head_state_valid := head_valid & !consume;
  if head_state_valid then
    head_state := state[order[0].slot];
  else
    undefine head_state;
  end;
  if consume then
    for i: 0..SLOTS-2 do
      if i + 1 < order_count then order[i] := order[i+1]; else undefine order[i]; end;
    end;
    undefine order[SLOTS-1];
    order_count := order_count - 1;
    head_valid := false;
    fetch_pending := false;
  elsif !head_valid then
    if fetch_pending then
      head_valid := true;
      fetch_pending := false;
    elsif order_count > 0 then
      fetch_pending := true;
    end;
  end;

  -- STAGING PUSH QUEUE
  if push_count > 0 & push_b_ready then
    load_slot_register(next_hold_b, push_queue[0]);
    for i: 0..SLOTS-2 do
      if i + 1 < push_count then push_queue[i] := push_queue[i+1]; else undefine push_queue[i]; end;
    end;
    undefine push_queue[SLOTS-1];
    push_count := push_count - 1;
  elsif write_b then
    clear_slot_register(next_hold_b);
  else
    next_hold_b := hold_b;
  end;
  if pending_complete.valid then
    push_queue[push_count] := pending_complete.slot;
    push_count := push_count + 1;
  end;
  if pending_drop.valid then
    push_queue[push_count] := pending_drop.slot;
    push_count := push_count + 1;
  end;
  total := push_count;
  if push_complete then total := total + 1; end;
  if push_drop then total := total + 1; end;
  drop_room := total + 3 <= PUSH_ENTRIES;
  complete_room := total < PUSH_ENTRIES;
  clear_slot_register(pending_complete);
  clear_slot_register(pending_drop);
  if push_complete then load_slot_register(pending_complete, update.slot); end;
  if push_drop then load_slot_register(pending_drop, drop.slot); end;

  -- FREE LIST
  if push_a.valid & push_a_ready then
    load_slot_register(next_hold_a, push_a.slot);
  elsif write_a then
    clear_slot_register(next_hold_a);
  else
    next_hold_a := hold_a;
  end;

  clear_slot_register(input);
  clear_slot_register(next_read_stage);
  occupancy := pop_count;
  if read_stage.valid then occupancy := occupancy + 1; end;
  if capture.valid then occupancy := occupancy + 1; end;
  if occupancy < POP_ENTRIES then
    if never_used < SLOTS then
      load_slot_register(input, never_used);
      never_used := never_used + 1;
    elsif fifo_count > 0 then
      load_slot_register(next_read_stage, fifo[0]);
      for i: 0..SLOTS-2 do
        if i + 1 < fifo_count then fifo[i] := fifo[i+1]; else undefine fifo[i]; end;
      end;
      undefine fifo[SLOTS-1];
      fifo_count := fifo_count - 1;
    end;
  end;
  if capture.valid then
    input := capture;
  end;
  capture := read_stage;
  read_stage := next_read_stage;

  if write_a | write_b then
    if write_b then written := hold_b.slot; else written := hold_a.slot; end;
    fifo[fifo_count] := written;
    fifo_count := fifo_count + 1;
    prefer_b := write_a;
  end;
  hold_a := next_hold_a;
  hold_b := next_hold_b;

  if issue then
    for i: 0..SLOTS-2 do
      if i + 1 < pop_count then pop_queue[i] := pop_queue[i+1]; else undefine pop_queue[i]; end;
    end;
    undefine pop_queue[SLOTS-1];
    pop_count := pop_count - 1;
  end;
  if input.valid then
    pop_queue[pop_count] := input.slot;
    pop_count := pop_count + 1;
  end;

  -- ISSUER
  if alloc.valid then
    s := alloc.slot;
    order[order_count].slot := s;
    order[order_count].token := next_token[s];
    order_count := order_count + 1;
    assert !command[s][cfg_epoch].valid "second command for a slot";
    command[s][cfg_epoch].valid := true;
    command[s][cfg_epoch].token := next_token[s];
    next_token[s] := !next_token[s];
  end;

  -- COMMIT
  state := next_state;
  for x: slot_t do
    if state[x] = IDLE then
      for b: bank_t do undefine bank[b][x]; end;
    end;
  end;
  pin := next_pin;
  look := next_look;
  bus := next_bus;
  hold := next_hold;
  update := event;
  event := next_event;
  drop := next_drop;
  free_wait := next_free_wait;
  idle_out := next_idle_out;
  push_a := next_push_a;

  -- EPOCH WRITE AND FLUSH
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

invariant "filled slots wait at a position or in the release"
  forall s: slot_t do
    state[s] = FILLED ->
      (exists i: slot_t do i < order_count & order[i].slot = s end
       | (release_active & release_slot = s)
       | held(free_wait, s) | held(idle_out, s))
  end;

invariant "idle slots are on the free list side"
  forall s: slot_t do
    (state[s] = IDLE -> free_side(s))
    & (free_side(s) -> (state[s] = IDLE | held(idle_out, s)))
  end;

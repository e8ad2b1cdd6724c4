-- ============================================================================
-- kmap_protocol.m  Top-to-bank messages, credits, sweep and apply
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  KEYS             : 2;
  REQUEST_CREDITS  : 2;
  RESULT_CREDITS   : 1;
  COORD_CREDITS    : 1;
  REQUESTS         : 3;
  APPLIES          : 2;
  WRITES           : 2;
  RING_RESETS      : 1;

  -- Shadow and applied copy return to reset values only after the core has
  -- seen the request level fall (2 ring cycles against a 2-flop core synchronizer)
  STRETCHED_RESET  : true;

type
  Key       : 1..KEYS;
  Epoch     : 0..1;
  SlotValue : 0..REQUESTS;
  Count     : 0..REQUESTS;
  Owner     : enum { NONE, NEED_RESULT, AWAIT_SLOT };
  CoreState : enum { RUN, DRAIN, ACK_WAIT };

  Result : record
    key  : Key;
    new  : boolean;
    slot : SlotValue;
  end;

var
  -- Top: voxel side and allocator
  issued              : Count;
  request_credits     : 0..REQUEST_CREDITS;
  slot_counter        : SlotValue;
  lane_fifo           : 0..RESULT_CREDITS;
  coord_fifo          : 0..COORD_CREDITS;

  -- Channels
  request_queue       : array [0..REQUEST_CREDITS-1] of Key;
  request_count       : 0..REQUEST_CREDITS;
  request_returns     : 0..REQUEST_CREDITS;
  result_queue        : array [0..RESULT_CREDITS-1] of Result;
  result_count        : 0..RESULT_CREDITS;
  result_returns      : 0..RESULT_CREDITS;
  coord_returns       : 0..COORD_CREDITS;
  slot_queue          : array [0..KEYS-1] of SlotValue;
  slot_count          : 0..KEYS;
  sweep_command       : boolean;

  -- Bank
  bank_fifo           : array [0..REQUEST_CREDITS-1] of Key;
  bank_fifo_count     : 0..REQUEST_CREDITS;
  bank_result_credits : 0..RESULT_CREDITS;
  bank_coord_credits  : 0..COORD_CREDITS;
  live                : array [Key] of boolean;
  word_slot           : array [Key] of SlotValue;
  word_epoch          : array [Key] of Epoch;
  owner               : array [Key] of Owner;
  waiters             : array [Key] of Count;
  hits                : array [Key] of Count;
  slot_order          : array [0..KEYS-1] of Key;
  slot_order_count    : 0..KEYS;
  bank_epoch          : Epoch;
  sweeping            : boolean;

  -- Core control
  core_state          : CoreState;
  core_epoch          : Epoch;
  used                : array [Epoch] of boolean;
  request_seen        : boolean;     -- apply_req through the core synchronizer
  acknowledge         : boolean;

  -- Ring side
  staging             : Epoch;
  shadow              : Epoch;
  shadow_frame        : boolean;
  applied             : Epoch;
  apply_request       : boolean;
  acknowledge_seen    : boolean;     -- ack through the ring synchronizer
  ring_in_reset       : boolean;
  applies             : 0..APPLIES;
  writes              : 0..WRITES;
  ring_resets         : 0..RING_RESETS;

  -- Scoreboard
  pending_value       : Epoch;
  key_slot            : array [Key] of SlotValue;
  answered            : Count;
  refused             : Count;

-- ============================================================================
-- Helpers
-- ============================================================================

function is_live(key : Key) : boolean;
begin
  return live[key] & word_epoch[key] = bank_epoch;
end;

function bank_empty() : boolean;
begin
  return bank_fifo_count = 0 & slot_order_count = 0
         & forall k : Key do owner[k] = NONE & waiters[k] = 0 & hits[k] = 0 endforall;
end;

function bank_idle() : boolean;
begin
  return bank_empty() & !sweeping & !sweep_command;
end;

function drained() : boolean;
begin
  return request_count = 0 & result_count = 0 & slot_count = 0 & lane_fifo = 0 & coord_fifo = 0
         & bank_idle();
end;

function busy() : boolean;
begin
  return apply_request | acknowledge_seen;
end;

procedure new_generation();
begin
  for k : Key do
    undefine key_slot[k];
  endfor;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "after reset and sweep"
begin
  issued := 0;
  request_credits := REQUEST_CREDITS;
  slot_counter := 0;
  lane_fifo := 0;
  coord_fifo := 0;
  undefine request_queue;
  request_count := 0;
  request_returns := 0;
  undefine result_queue;
  result_count := 0;
  result_returns := 0;
  coord_returns := 0;
  undefine slot_queue;
  slot_count := 0;
  sweep_command := false;
  undefine bank_fifo;
  bank_fifo_count := 0;
  bank_result_credits := RESULT_CREDITS;
  bank_coord_credits := COORD_CREDITS;
  undefine word_slot;
  undefine word_epoch;
  for k : Key do
    live[k] := false;
    owner[k] := NONE;
    waiters[k] := 0;
    hits[k] := 0;
  endfor;
  undefine slot_order;
  slot_order_count := 0;
  bank_epoch := 0;
  sweeping := false;
  core_state := RUN;
  core_epoch := 0;
  used[0] := true;
  used[1] := false;
  request_seen := false;
  acknowledge := false;
  staging := 0;
  shadow := 0;
  shadow_frame := false;
  applied := 0;
  apply_request := false;
  acknowledge_seen := false;
  ring_in_reset := false;
  applies := 0;
  writes := 0;
  ring_resets := 0;
  pending_value := 0;
  undefine key_slot;
  answered := 0;
  refused := 0;
end;

-- ============================================================================
-- Top: requests and outputs
-- ============================================================================

ruleset k : Key do
rule "top sends a request"
  core_state = RUN & !request_seen & !sweep_command & !sweeping & issued < REQUESTS & request_credits > 0
==>
begin
  request_queue[request_count] := k;
  request_count := request_count + 1;
  request_credits := request_credits - 1;
  issued := issued + 1;
endrule;
endruleset;

rule "top takes a request credit"
  request_returns > 0
==>
begin
  request_returns := request_returns - 1;
  request_credits := request_credits + 1;
  assert request_credits <= REQUEST_CREDITS "request credit not expected";
endrule;

rule "allocator takes a result"
  result_count > 0
==>
var
  item : Result;
begin
  item := result_queue[0];
  if result_count > 1 then
    result_queue[0] := result_queue[1];
  endif;
  undefine result_queue[result_count - 1];
  result_count := result_count - 1;

  assert lane_fifo < RESULT_CREDITS "result without a result credit";
  lane_fifo := lane_fifo + 1;
  if item.new then
    assert isundefined(key_slot[item.key]) "second insert of a key";
    assert coord_fifo < COORD_CREDITS "new key without a coordinate credit";
    for other : Key do
      if !isundefined(key_slot[other]) then
        assert key_slot[other] != slot_counter "slot given twice";
      endif;
    endfor;
    key_slot[item.key] := slot_counter;
    coord_fifo := coord_fifo + 1;
    slot_queue[slot_count] := slot_counter;
    slot_count := slot_count + 1;
    slot_counter := slot_counter + 1;
  else
    assert !isundefined(key_slot[item.key]) & key_slot[item.key] = item.slot "hit with a wrong slot";
  endif;
endrule;

rule "pair leaves"
  lane_fifo > 0
==>
begin
  lane_fifo := lane_fifo - 1;
  result_returns := result_returns + 1;
endrule;

rule "coordinate leaves"
  coord_fifo > 0
==>
begin
  coord_fifo := coord_fifo - 1;
  coord_returns := coord_returns + 1;
endrule;

-- ============================================================================
-- Bank
-- ============================================================================

rule "bank takes a request"
  request_count > 0
==>
begin
  assert !sweeping & !sweep_command "request during a sweep";
  assert bank_fifo_count < REQUEST_CREDITS "request without a request credit";
  bank_fifo[bank_fifo_count] := request_queue[0];
  bank_fifo_count := bank_fifo_count + 1;
  if request_count > 1 then
    request_queue[0] := request_queue[1];
  endif;
  undefine request_queue[request_count - 1];
  request_count := request_count - 1;
endrule;

rule "bank dispatches"
  bank_fifo_count > 0
==>
var
  key : Key;
begin
  key := bank_fifo[0];
  if bank_fifo_count > 1 then
    bank_fifo[0] := bank_fifo[1];
  endif;
  undefine bank_fifo[bank_fifo_count - 1];
  bank_fifo_count := bank_fifo_count - 1;
  request_returns := request_returns + 1;

  if is_live(key) then
    hits[key] := hits[key] + 1;
  elsif owner[key] != NONE then
    waiters[key] := waiters[key] + 1;
  else
    owner[key] := NEED_RESULT;
  endif;
endrule;

ruleset k : Key do
rule "bank sends a hit"
  hits[k] > 0 & bank_result_credits > 0
==>
begin
  result_queue[result_count].key := k;
  result_queue[result_count].new := false;
  result_queue[result_count].slot := word_slot[k];
  result_count := result_count + 1;
  bank_result_credits := bank_result_credits - 1;
  hits[k] := hits[k] - 1;
  answered := answered + 1;
endrule;

rule "bank sends a first insert"
  owner[k] = NEED_RESULT & bank_result_credits > 0 & bank_coord_credits > 0
==>
begin
  result_queue[result_count].key := k;
  result_queue[result_count].new := true;
  undefine result_queue[result_count].slot;
  result_count := result_count + 1;
  bank_result_credits := bank_result_credits - 1;
  bank_coord_credits := bank_coord_credits - 1;
  owner[k] := AWAIT_SLOT;
  slot_order[slot_order_count] := k;
  slot_order_count := slot_order_count + 1;
  answered := answered + 1;
endrule;
endruleset;

rule "bank takes a slot"
  slot_count > 0
==>
var
  key : Key;
begin
  assert slot_order_count > 0 "slot return not expected";
  key := slot_order[0];
  assert owner[key] = AWAIT_SLOT & key_slot[key] = slot_queue[0] "slot return out of order";
  live[key] := true;
  word_slot[key] := slot_queue[0];
  word_epoch[key] := bank_epoch;
  owner[key] := NONE;
  hits[key] := hits[key] + waiters[key];
  waiters[key] := 0;
  if slot_order_count > 1 then
    slot_order[0] := slot_order[1];
  endif;
  undefine slot_order[slot_order_count - 1];
  slot_order_count := slot_order_count - 1;
  if slot_count > 1 then
    slot_queue[0] := slot_queue[1];
  endif;
  undefine slot_queue[slot_count - 1];
  slot_count := slot_count - 1;
endrule;

rule "bank takes a result credit"
  result_returns > 0
==>
begin
  assert bank_result_credits < RESULT_CREDITS "result credit not expected";
  result_returns := result_returns - 1;
  bank_result_credits := bank_result_credits + 1;
endrule;

rule "bank takes a coordinate credit"
  coord_returns > 0
==>
begin
  assert bank_coord_credits < COORD_CREDITS "coordinate credit not expected";
  coord_returns := coord_returns - 1;
  bank_coord_credits := bank_coord_credits + 1;
endrule;

rule "bank starts a sweep"
  sweep_command
==>
begin
  assert bank_empty() & !sweeping "sweep while busy";
  sweep_command := false;
  sweeping := true;
endrule;

rule "bank ends a sweep"
  sweeping
==>
begin
  for k : Key do
    live[k] := false;
    undefine word_slot[k];
    undefine word_epoch[k];
  endfor;
  sweeping := false;
endrule;

-- ============================================================================
-- Core control: drain, take, acknowledge
-- ============================================================================

rule "core synchronizer follows apply_req"
  request_seen != apply_request
==>
begin
  request_seen := apply_request;
endrule;

rule "core starts to drain"
  core_state = RUN & request_seen & !acknowledge
==>
begin
  core_state := DRAIN;
endrule;

rule "core abandons the apply"
  core_state = DRAIN & !request_seen
==>
begin
  core_state := RUN;
endrule;

rule "core takes the shadow"
  core_state = DRAIN & request_seen & drained()
==>
begin
  assert shadow = pending_value "core took a shadow that software did not apply";
  assert bank_idle() "configuration change while the bank is busy";

  -- A reused epoch is swept, and a changed epoch starts a new table generation
  if used[shadow] then
    used[0] := false;
    used[1] := false;
    sweep_command := true;
    new_generation();
  elsif shadow != core_epoch then
    new_generation();
  endif;
  used[shadow] := true;
  core_epoch := shadow;
  bank_epoch := shadow;
  if shadow_frame then
    slot_counter := 0;
  endif;
  acknowledge := true;
  core_state := ACK_WAIT;
endrule;

rule "core drops the acknowledge"
  core_state = ACK_WAIT & !request_seen
==>
begin
  acknowledge := false;
  core_state := RUN;
endrule;

-- ============================================================================
-- Ring side: software, apply, ring reset
-- ============================================================================

ruleset value : Epoch do
rule "software writes the staging epoch"
  !ring_in_reset & writes < WRITES
==>
begin
  staging := value;
  writes := writes + 1;
endrule;
endruleset;

ruleset frame : boolean do
rule "software applies"
  !ring_in_reset & !busy() & applies < APPLIES
==>
begin
  shadow := staging;
  shadow_frame := frame;
  pending_value := staging;
  apply_request := true;
  applies := applies + 1;
endrule;
endruleset;

rule "ring synchronizer follows ack"
  acknowledge_seen != acknowledge & !ring_in_reset
==>
begin
  acknowledge_seen := acknowledge;
  if acknowledge & apply_request then
    applied := shadow;
    apply_request := false;
  endif;
endrule;

rule "ring reset asserted"
  ring_resets < RING_RESETS
==>
begin
  apply_request := false;
  ring_in_reset := true;
  ring_resets := ring_resets + 1;
endrule;

rule "ring registers reach reset values"
  ring_in_reset & (!STRETCHED_RESET | !request_seen)
==>
begin
  staging := 0;
  shadow := 0;
  shadow_frame := false;
  applied := 0;
  acknowledge_seen := false;
  ring_in_reset := false;
endrule;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "request credits conserved"
  request_credits + request_count + bank_fifo_count + request_returns = REQUEST_CREDITS;

invariant "result credits conserved"
  bank_result_credits + result_count + lane_fifo + result_returns = RESULT_CREDITS;

invariant "coordinate credits conserved"
  bank_coord_credits + coord_fifo + coord_returns
  + (exists i : 0..RESULT_CREDITS-1 do i < result_count & result_queue[i].new endexists ? 1 : 0)
  = COORD_CREDITS;

invariant "one owner and one live word per key"
  forall k : Key do !(is_live(k) & owner[k] != NONE) endforall;

invariant "live words carry their key's slot"
  (!sweep_command & !sweeping) ->
    forall k : Key do is_live(k) -> (!isundefined(key_slot[k]) & word_slot[k] = key_slot[k]) endforall;

invariant "slot returns match the bank's new results"
  slot_count <= slot_order_count;

invariant "applied copy follows the core when no ring reset came"
  (ring_resets = 0 & core_state = RUN & !busy() & !acknowledge) -> applied = core_epoch;

liveness "every request resolved and every apply finished"
  core_state = RUN & drained() & !busy() & !acknowledge & !ring_in_reset & request_credits = REQUEST_CREDITS;

cover "an apply is abandoned after a ring reset"
  core_state = DRAIN & !request_seen & ring_resets = 1;

cover "a reused epoch sweeps"
  sweeping;

cover "a second request waits for a slot"
  exists k : Key do waiters[k] > 0 endexists;

-- ============================================================================
-- kmap_bank_pipeline.m  Hash bank pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  KEYS            : 3;
  SRAMS           : 2;
  TABLE           : 4;     -- index i in SRAM i mod 2
  ENTRIES         : 3;     -- in-flight entries
  REQUEST_DEPTH   : 2;
  RETRY_DEPTH     : 2;
  RESULT_CREDITS  : 1;
  COORD_CREDITS   : 1;
  LOAD_LIMIT      : 2;
  REQUESTS        : 4;

  -- Design choices, each false setting gives a counterexample
  REFUSE_AT_CLAIM    : true;   -- load and slot checks with the insert decision
  RETRY_RESERVE      : true;   -- dispatch only with room for every probe that may continue
  HOLD_MATCHED       : true;   -- an entry never retires in a cycle in which a check matches it
  ALLOCATION_BYPASS  : true;   -- same-key check sees the previous cycle's allocation
  COMPARE_BYPASS     : true;   -- compare sees the previous cycle's claim on the same SRAM

type
  Key        : 1..KEYS;
  Index      : 0..TABLE-1;
  Sram       : 0..SRAMS-1;
  EntryId    : 0..ENTRIES-1;
  Pick       : 0..ENTRIES;     -- ENTRIES picks no entry
  Slot       : 0..KEYS-1;
  Count      : 0..REQUESTS;
  FifoCount  : 0..REQUEST_DEPTH;
  QueueCount : 0..ENTRIES;

  -- READ reads index this cycle, RETRY waits for its SRAM, CLAIMED awaits the
  -- result port, HOLD and REFUSED stay one cycle so that waiters see them
  Phase : enum { FREE, READ, RETRY, CLAIMED, AWAIT_SLOT, AWAIT_WRITE, WRITING, HOLD,
                 REFUSED, WAITING, READY };

  Entry : record
    phase  : Phase;
    key    : Key;
    index  : Index;
    owner  : EntryId;
    slot   : Slot;
    fresh  : boolean;   -- allocated in the previous cycle
    new    : boolean;   -- claim decided in the previous cycle
  end;

  Word : record
    valid : boolean;
    key   : Key;
    slot  : Slot;
  end;

  Bypass : record
    valid : boolean;
    index : Index;
  end;

  State : record
    table          : array [Index] of Word;
    entry          : array [EntryId] of Entry;
    fifo           : array [0..REQUEST_DEPTH-1] of Key;
    fifo_count     : FifoCount;
    compare        : array [Sram] of Bypass;
    allocation     : Bypass;        -- index field carries the entry number
    result_credits : 0..RESULT_CREDITS;
    coord_credits  : 0..COORD_CREDITS;
    slot_order     : array [0..ENTRIES-1] of EntryId;
    slot_pending   : array [0..ENTRIES-1] of Slot;
    slot_count     : QueueCount;
    live_count     : 0..TABLE;
    exhausted      : boolean;

    -- Top side and scoreboard
    issued         : Count;
    next_slot      : 0..KEYS;
    key_slot       : array [Key] of Slot;
    asked          : array [Key] of Count;
    answered       : array [Key] of Count;
  end;

var
  s : State;

-- ============================================================================
-- Helpers
-- ============================================================================

function home(key : Key) : Index;
begin
  if key = 3 then
    return 1;
  endif;
  return 0;
end;

function sram_of(index : Index) : Sram;
begin
  return index % SRAMS;
end;

function claims(phase : Phase) : boolean;
begin
  return phase = CLAIMED | phase = AWAIT_SLOT | phase = AWAIT_WRITE | phase = WRITING;
end;

function owns(phase : Phase) : boolean;
begin
  return phase = READ | phase = RETRY | claims(phase) | phase = HOLD | phase = REFUSED;
end;

function slot_known(phase : Phase) : boolean;
begin
  return phase = AWAIT_WRITE | phase = WRITING | phase = HOLD | phase = READY;
end;

function retry_count(t : State) : QueueCount;
var
  count : QueueCount;
begin
  count := 0;
  for e : EntryId do
    if t.entry[e].phase = RETRY then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function read_count(t : State) : QueueCount;
var
  count : QueueCount;
begin
  count := 0;
  for e : EntryId do
    if t.entry[e].phase = READ then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function eligible(t : State; e : EntryId) : boolean;
begin
  if t.result_credits = 0 then
    return false;
  endif;
  if t.entry[e].phase = READY then
    return true;
  endif;
  return t.entry[e].phase = CLAIMED & t.coord_credits > 0;
end;

function any_eligible(t : State) : boolean;
begin
  for e : EntryId do
    if eligible(t, e) then
      return true;
    endif;
  endfor;
  return false;
end;

procedure clear_entry(var item : Entry);
begin
  undefine item;
  item.phase := FREE;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "swept"
begin
  undefine s;
  for i : Index do
    s.table[i].valid := false;
  endfor;
  for e : EntryId do
    clear_entry(s.entry[e]);
  endfor;
  s.fifo_count := 0;
  for k : Sram do
    s.compare[k].valid := false;
  endfor;
  s.allocation.valid := false;
  s.result_credits := RESULT_CREDITS;
  s.coord_credits := COORD_CREDITS;
  s.slot_count := 0;
  s.live_count := 0;
  s.exhausted := false;
  s.issued := 0;
  s.next_slot := 0;
  for k : Key do
    s.asked[k] := 0;
    s.answered[k] := 0;
  endfor;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

ruleset arrive : 0..KEYS do
ruleset result_return : boolean do
ruleset coord_return : boolean do
ruleset slot_return : boolean do
ruleset exhaust : boolean do
ruleset pick : Pick do
rule "cycle"
  (arrive = 0 | (s.issued < REQUESTS & s.fifo_count < REQUEST_DEPTH))
  & (!result_return | s.result_credits < RESULT_CREDITS)
  & (!coord_return | s.coord_credits < COORD_CREDITS)
  & (!slot_return | s.slot_count > 0)
  & (!exhaust | !s.exhausted)
  & ((pick = ENTRIES & !any_eligible(s)) | (pick != ENTRIES & eligible(s, pick)))
==>
var
  n         : State;
  index     : Index;
  word      : Word;
  visible   : boolean;
  matched   : array [EntryId] of boolean;
  busy      : array [Sram] of boolean;
  taken     : boolean;
  free      : Pick;
  candidate : Key;
  owner     : Pick;
  position  : 0..REQUEST_DEPTH;
  e         : EntryId;
  refuse    : boolean;
begin
  n := s;
  for k : Sram do
    n.compare[k].valid := false;
  endfor;
  n.allocation.valid := false;
  for j : EntryId do
    matched[j] := false;
    if s.entry[j].phase != FREE then
      n.entry[j].fresh := false;
      n.entry[j].new := false;
    endif;
  endfor;

  position := REQUEST_DEPTH;
  owner := ENTRIES;

  -- SRAM accesses, decided in SRAM order
  for k : Sram do
    for j : EntryId do
      if s.entry[j].phase = WRITING & sram_of(s.entry[j].index) = k then
        index := s.entry[j].index;
        assert !s.table[index].valid "write over a live word";
        n.table[index].valid := true;
        n.table[index].key := s.entry[j].key;
        n.table[index].slot := s.entry[j].slot;
        n.entry[j].phase := HOLD;
      endif;
      if s.entry[j].phase = READ & sram_of(s.entry[j].index) = k then
        index := s.entry[j].index;
        word := s.table[index];
        visible := false;
        for other : EntryId do
          if other != j & claims(s.entry[other].phase) & s.entry[other].index = index
             & !s.entry[other].new then
            visible := true;
          endif;
        endfor;
        if COMPARE_BYPASS & s.compare[k].valid & s.compare[k].index = index then
          visible := true;
        endif;
        if visible | (word.valid & word.key != s.entry[j].key) then
          n.entry[j].phase := RETRY;
          n.entry[j].index := (index + 1) % TABLE;
        elsif word.valid then
          n.entry[j].phase := READY;
          n.entry[j].slot := word.slot;
        else
          refuse := REFUSE_AT_CLAIM & (n.live_count >= LOAD_LIMIT | s.exhausted);
          if refuse then
            n.entry[j].phase := REFUSED;
          else
            n.entry[j].phase := CLAIMED;
            n.entry[j].new := true;
            if REFUSE_AT_CLAIM then
              n.live_count := n.live_count + 1;
            endif;
            n.compare[k].valid := true;
            n.compare[k].index := index;
          endif;
        endif;
      endif;
    endfor;
  endfor;

  -- Waiters look at their owner
  for j : EntryId do
    if s.entry[j].phase = WAITING then
      e := s.entry[j].owner;
      assert s.entry[e].phase != FREE & s.entry[e].key = s.entry[j].key "waiter lost its owner";
      if slot_known(s.entry[e].phase) then
        n.entry[j].phase := READY;
        n.entry[j].slot := s.entry[e].slot;
        undefine n.entry[j].owner;
      elsif s.entry[e].phase = REFUSED then
        n.answered[s.entry[j].key] := n.answered[s.entry[j].key] + 1;
        clear_entry(n.entry[j]);
      endif;
    endif;
  endfor;

  -- Slot return, in the order of the bank's new results
  if slot_return then
    e := s.slot_order[0];
    assert s.entry[e].phase = AWAIT_SLOT "slot returned to an entry not waiting for one";
    assert s.key_slot[s.entry[e].key] = s.slot_pending[0] "slot returned out of order";
    n.entry[e].phase := AWAIT_WRITE;
    n.entry[e].slot := s.slot_pending[0];
    for q : 0..ENTRIES-2 do
      if q + 1 < s.slot_count then
        n.slot_order[q] := s.slot_order[q + 1];
        n.slot_pending[q] := s.slot_pending[q + 1];
      else
        undefine n.slot_order[q];
        undefine n.slot_pending[q];
      endif;
    endfor;
    undefine n.slot_order[ENTRIES-1];
    undefine n.slot_pending[ENTRIES-1];
    n.slot_count := s.slot_count - 1;
  endif;

  -- Result port
  if pick != ENTRIES then
    e := pick;
    n.result_credits := n.result_credits - 1;
    if s.entry[e].phase = READY then
      assert s.key_slot[s.entry[e].key] = s.entry[e].slot "result carries another key's slot";
      n.answered[s.entry[e].key] := n.answered[s.entry[e].key] + 1;
      clear_entry(n.entry[e]);
    else
      refuse := !REFUSE_AT_CLAIM & (s.live_count >= LOAD_LIMIT | s.exhausted);
      if refuse then
        -- The claim is released, which leaves a hole in a probe chain
        n.result_credits := n.result_credits + 1;
        n.entry[e].phase := REFUSED;
      else
        assert isundefined(s.key_slot[s.entry[e].key]) "key inserted twice";
        n.coord_credits := n.coord_credits - 1;
        n.key_slot[s.entry[e].key] := s.next_slot;
        n.slot_order[n.slot_count] := e;
        n.slot_pending[n.slot_count] := s.next_slot;
        n.slot_count := n.slot_count + 1;
        n.next_slot := s.next_slot + 1;
        n.answered[s.entry[e].key] := n.answered[s.entry[e].key] + 1;
        n.entry[e].phase := AWAIT_SLOT;
        if !REFUSE_AT_CLAIM then
          n.live_count := n.live_count + 1;
        endif;
      endif;
    endif;
  endif;

  -- Retry and write schedule for the next cycle
  for k : Sram do
    busy[k] := false;
  endfor;
  for j : EntryId do
    if s.entry[j].phase = AWAIT_WRITE & !busy[sram_of(s.entry[j].index)] then
      busy[sram_of(s.entry[j].index)] := true;
      n.entry[j].phase := WRITING;
    endif;
  endfor;
  for j : EntryId do
    if s.entry[j].phase = RETRY & !busy[sram_of(s.entry[j].index)] then
      busy[sram_of(s.entry[j].index)] := true;
      n.entry[j].phase := READ;
    endif;
  endfor;

  -- Dispatch from either of the first two requests
  free := ENTRIES;
  for j : EntryId do
    if s.entry[j].phase = FREE & free = ENTRIES then
      free := j;
    endif;
  endfor;
  taken := false;
  if free != ENTRIES & (!RETRY_RESERVE | retry_count(n) + read_count(n) < RETRY_DEPTH) then
    for p : 0..REQUEST_DEPTH-1 do
      if !taken & p < s.fifo_count then
        candidate := s.fifo[p];
        if !busy[sram_of(home(candidate))] then
          taken := true;
          position := p;
        endif;
      endif;
    endfor;
  endif;
  if taken then
    candidate := s.fifo[position];
    for j : EntryId do
      if owns(s.entry[j].phase) & s.entry[j].key = candidate then
        if !s.entry[j].fresh then
          owner := j;
        endif;
      endif;
    endfor;
    if ALLOCATION_BYPASS & s.allocation.valid then
      e := s.allocation.index;
      if owns(s.entry[e].phase) & s.entry[e].key = candidate then
        owner := e;
      endif;
    endif;
    n.entry[free].key := candidate;
    n.entry[free].fresh := true;
    n.entry[free].new := false;
    if owner != ENTRIES then
      matched[owner] := true;
      n.entry[free].phase := WAITING;
      n.entry[free].owner := owner;
    else
      n.entry[free].phase := READ;
      n.entry[free].index := home(candidate);
    endif;
    n.allocation.valid := true;
    n.allocation.index := free;
    for p : 0..REQUEST_DEPTH-2 do
      if p >= position then
        if p + 1 < s.fifo_count then
          n.fifo[p] := s.fifo[p + 1];
        else
          undefine n.fifo[p];
        endif;
      endif;
    endfor;
    undefine n.fifo[REQUEST_DEPTH-1];
    n.fifo_count := s.fifo_count - 1;
  endif;

  -- Retirement of written and refused entries
  for j : EntryId do
    if (s.entry[j].phase = HOLD | s.entry[j].phase = REFUSED) & !(HOLD_MATCHED & matched[j]) then
      if s.entry[j].phase = REFUSED then
        assert !REFUSE_AT_CLAIM | !(exists i : Index do s.table[i].valid & s.table[i].key = s.entry[j].key endexists)
          "key in the table refused";
        n.answered[s.entry[j].key] := n.answered[s.entry[j].key] + 1;
      endif;
      clear_entry(n.entry[j]);
    endif;
  endfor;

  -- Credits and inputs from the top
  if result_return then
    n.result_credits := n.result_credits + 1;
  endif;
  if coord_return then
    n.coord_credits := n.coord_credits + 1;
  endif;
  if exhaust then
    n.exhausted := true;
  endif;
  if arrive != 0 then
    n.fifo[n.fifo_count] := arrive;
    n.fifo_count := n.fifo_count + 1;
    n.issued := s.issued + 1;
    n.asked[arrive] := s.asked[arrive] + 1;
  endif;

  assert retry_count(n) <= RETRY_DEPTH "retry queue overflow";
  s := n;
endrule;
endruleset;
endruleset;
endruleset;
endruleset;
endruleset;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one claim per position"
  forall a : EntryId do forall b : EntryId do
    (a != b & claims(s.entry[a].phase) & claims(s.entry[b].phase)) -> s.entry[a].index != s.entry[b].index
  endforall endforall;

invariant "a claimed position holds no live word"
  forall a : EntryId do
    claims(s.entry[a].phase) -> !s.table[s.entry[a].index].valid
  endforall;

invariant "one live word per key"
  forall i : Index do forall j : Index do
    (i != j & s.table[i].valid & s.table[j].valid) -> s.table[i].key != s.table[j].key
  endforall endforall;

invariant "no insert of a key already in the table"
  forall a : EntryId do forall i : Index do
    (claims(s.entry[a].phase) & s.table[i].valid) -> s.table[i].key != s.entry[a].key
  endforall endforall;

invariant "one owner per key"
  forall a : EntryId do forall b : EntryId do
    (a != b & owns(s.entry[a].phase) & owns(s.entry[b].phase)
     & s.entry[a].phase != HOLD & s.entry[b].phase != HOLD) -> s.entry[a].key != s.entry[b].key
  endforall endforall;

-- Every position from a word's home to the word is live or claimed
invariant "no hole in a probe chain"
  forall i : Index do
    s.table[i].valid ->
      forall d : 0..TABLE-1 do
        (d < (i - home(s.table[i].key) + TABLE) % TABLE) ->
          (s.table[(home(s.table[i].key) + d) % TABLE].valid
           | exists a : EntryId do claims(s.entry[a].phase)
                & s.entry[a].index = (home(s.table[i].key) + d) % TABLE endexists)
      endforall
  endforall;

invariant "load limit never passed"
  s.live_count <= LOAD_LIMIT;

invariant "one access per SRAM"
  forall k : Sram do
    forall a : EntryId do forall b : EntryId do
      (a != b & (s.entry[a].phase = READ | s.entry[a].phase = WRITING)
       & (s.entry[b].phase = READ | s.entry[b].phase = WRITING)) ->
        sram_of(s.entry[a].index) != k | sram_of(s.entry[b].index) != k
    endforall endforall
  endforall;

invariant "every request answered once when idle"
  (s.fifo_count = 0 & forall a : EntryId do s.entry[a].phase = FREE endforall) ->
    forall k : Key do s.asked[k] = s.answered[k] endforall;

liveness "bank can always drain"
  s.fifo_count = 0 & s.slot_count = 0 & forall a : EntryId do s.entry[a].phase = FREE endforall;

-- ============================================================================
-- Coverage
-- ============================================================================

cover "a second request waits on the owner"
  exists a : EntryId do s.entry[a].phase = WAITING endexists;

cover "a waiter matched an entry in its last cycle"
  exists a : EntryId do s.entry[a].phase = WAITING & s.entry[s.entry[a].owner].phase = HOLD endexists;

cover "a probe reads a position claimed one cycle earlier"
  exists k : Sram do exists a : EntryId do
    s.compare[k].valid & s.entry[a].phase = READ & s.entry[a].index = s.compare[k].index
  endexists endexists;

cover "an insert is refused"
  exists a : EntryId do s.entry[a].phase = REFUSED endexists;

cover "a probe waits in the retry queue"
  retry_count(s) = 1;

cover "two keys share a probe chain"
  s.table[0].valid & s.table[1].valid & s.table[1].key = 2;

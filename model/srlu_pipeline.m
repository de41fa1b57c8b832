-- Load pipeline, cycle by cycle

const
  LOADS: 3;
  LANES: 3;
  WORDS: 3;
  ENTRIES: 2;
  SLOTS: 2;
  STAGES: 6;

  -- Set each switch to false to reproduce the failure that it guards against.
  LOOKUP_IGNORES_ORDER: true;
  COMPARE_AGAIN_AT_C6: true;
  PICKED_STAYS_QUEUED: true;
  KEEP_RESIDENT_MASK: true;
  FULL_WAITS_FOR_FREE: true;
  HOLD_UNTIL_TAKEN: true;

type
  load_t: 0..LOADS-1;
  slot_load_t: 0..LOADS;
  lane_t: 0..LANES-1;
  word_t: 0..WORDS-1;
  entry_t: 0..ENTRIES-1;
  stage_t: 1..STAGES;
  warp_t: 0..1;

  result_t: enum { R_NONE, R_HIT, R_WAIT, R_MISS };

  slot_r: record
    load: slot_load_t;
    first: boolean;
    lookup: array [lane_t] of boolean;
    covered: array [lane_t] of boolean;
    result: array [lane_t] of result_t;
    entry: array [lane_t] of entry_t;
  end;

  queue_r: record
    queued: boolean;
    picked: boolean;
    unresolved: array [lane_t] of boolean;
    resident: array [lane_t] of boolean;
    waits: array [entry_t] of boolean;
    full: boolean;
    matched: array [word_t] of boolean;
    older: array [load_t] of boolean;
    ready: boolean;
  end;

  entry_state_t: enum { FREE, PENDING, FILLED };

  entry_r: record
    state: entry_state_t;
    word: word_t;
    waiters: array [load_t] of boolean;
  end;

var
  -- fixed workload
  warp_of: array [load_t] of warp_t;
  rank_of: array [load_t] of 0..LOADS-1;
  word_of: array [load_t] of array [lane_t] of word_t;
  arrival: array [0..LOADS-1] of load_t;

  next_arrival: 0..LOADS;
  c0: slot_load_t;
  pipe: array [stage_t] of slot_r;
  p1: slot_load_t;
  p2: slot_load_t;
  c7_count: 0..2;
  issued: array [load_t] of boolean;
  warp_next: array [warp_t] of 0..LOADS;

  queue: array [load_t] of queue_r;
  entries: array [entry_t] of entry_r;
  bank: array [word_t] of boolean;

-- Functions

procedure clear_slot(s: stage_t);
begin
  undefine pipe[s];
  pipe[s].load := LOADS;
end;

procedure clear_queue(l: load_t);
begin
  undefine queue[l];
  queue[l].queued := false;
  queue[l].picked := false;
  queue[l].ready := false;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := FREE;
end;

function warp_has_queued(w: warp_t): boolean;
begin
  for k: load_t do
    if queue[k].queued & warp_of[k] = w then
      return true;
    end;
  end;
  return false;
end;

function oldest_of_warp(l: load_t): boolean;
begin
  for k: load_t do
    if k != l & queue[k].queued & warp_of[k] = warp_of[l] then
      if !queue[l].queued | queue[l].older[k] then
        return false;
      end;
    end;
  end;
  return true;
end;

function older_all_picked(l: load_t): boolean;
begin
  for k: load_t do
    if k != l & queue[k].queued & warp_of[k] = warp_of[l] & queue[l].older[k] & !queue[k].picked then
      return false;
    end;
  end;
  return true;
end;

function any_unresolved(l: load_t): boolean;
begin
  for i: lane_t do
    if queue[l].unresolved[i] then
      return true;
    end;
  end;
  return false;
end;

function waits_arrived(l: load_t): boolean;
begin
  for e: entry_t do
    if queue[l].waits[e] & entries[e].state != FILLED then
      return false;
    end;
  end;
  return true;
end;

function waits_any(l: load_t): boolean;
begin
  for e: entry_t do
    if queue[l].waits[e] then
      return true;
    end;
  end;
  return false;
end;

function table_free(): boolean;
begin
  for e: entry_t do
    if entries[e].state = FREE then
      return true;
    end;
  end;
  return false;
end;

function ready_now(l: load_t): boolean;
begin
  if !queue[l].queued | queue[l].picked then
    return false;
  end;
  if any_unresolved(l) then
    return waits_arrived(l) & (LOOKUP_IGNORES_ORDER | oldest_of_warp(l))
      & (!FULL_WAITS_FOR_FREE | waits_any(l) | !queue[l].full | table_free());
  end;
  return older_all_picked(l);
end;

function places_of(l: load_t): 0..STAGES+3;
var n: 0..STAGES+3;
begin
  n := 0;
  if c0 = l then n := n + 1; end;
  if p1 = l then n := n + 1; end;
  if p2 = l then n := n + 1; end;
  for s: stage_t do
    if pipe[s].load = l then n := n + 1; end;
  end;
  return n;
end;

-- Grant slots at C1 and C2
-- The first SLOTS distinct words in lane order get a slot, and lanes of other words stay uncovered. The word in a
-- bank under maintenance takes no slot and leaves it to the next word.
procedure grant_slot(s: stage_t; busy: 0..WORDS);
var granted: array [word_t] of boolean;
var count: 0..SLOTS;
var w: word_t;
begin
  count := 0;
  for v: word_t do
    granted[v] := false;
  end;
  for i: lane_t do
    pipe[s].covered[i] := false;
    pipe[s].result[i] := R_NONE;
    if pipe[s].lookup[i] then
      w := word_of[pipe[s].load][i];
      if !granted[w] & count < SLOTS & w != busy then
        granted[w] := true;
        count := count + 1;
      end;
      pipe[s].covered[i] := granted[w];
    end;
  end;
end;

-- Compare at C3
procedure compare(s: stage_t);
var w: word_t;
begin
  for i: lane_t do
    if pipe[s].covered[i] then
      w := word_of[pipe[s].load][i];
      pipe[s].result[i] := R_MISS;
      if bank[w] then
        pipe[s].result[i] := R_HIT;
      else
        for e: entry_t do
          if entries[e].state != FREE then
            if entries[e].word = w then
              if entries[e].state = FILLED then
                pipe[s].result[i] := R_HIT;
              else
                pipe[s].result[i] := R_WAIT;
                pipe[s].entry[i] := e;
              end;
            end;
          end;
        end;
        if !pipe[s].first & pipe[s].result[i] = R_MISS then
          assert !queue[pipe[s].load].matched[w] "replay misses on a word whose entry it waited on";
        end;
      end;
    end;
  end;
end;

-- Resolve, allocate, issue or park at C6
procedure resolve(can_issue: boolean; var parked_first: boolean);
var l: load_t;
var w: word_t;
var e: entry_t;
var unresolved: array [lane_t] of boolean;
var resident: array [lane_t] of boolean;
var pass_resident: array [lane_t] of boolean;
var looked: array [word_t] of boolean;
var matched: array [word_t] of boolean;
var waits: array [entry_t] of boolean;
var full: boolean;
var found: boolean;
var done: boolean;
begin
  parked_first := false;
  l := pipe[STAGES].load;
  for e: entry_t do
    waits[e] := false;
  end;
  full := false;

  -- carry earlier passes
  for i: lane_t do
    if pipe[STAGES].first then
      unresolved[i] := true;
      resident[i] := false;
    else
      unresolved[i] := queue[l].unresolved[i];
      resident[i] := queue[l].resident[i];
    end;
  end;
  for v: word_t do
    looked[v] := false;
    if pipe[STAGES].first then
      matched[v] := false;
    else
      matched[v] := queue[l].matched[v];
    end;
  end;
  for i: lane_t do
    if pipe[STAGES].lookup[i] & pipe[STAGES].covered[i] then
      looked[word_of[l][i]] := true;
    end;
  end;

  -- keep the waits on words that got no slot
  if HOLD_UNTIL_TAKEN & !pipe[STAGES].first then
    for e: entry_t do
      if queue[l].waits[e] & !looked[entries[e].word] then
        waits[e] := true;
      end;
    end;
  end;

  -- resolve the lanes of this pass
  for i: lane_t do
    pass_resident[i] := false;
    if pipe[STAGES].lookup[i] & pipe[STAGES].covered[i] then
      w := word_of[l][i];
      switch pipe[STAGES].result[i]
      case R_HIT:
        unresolved[i] := false;
        resident[i] := true;
        pass_resident[i] := true;
        matched[w] := false;
      case R_WAIT:
        e := pipe[STAGES].entry[i];
        assert entries[e].state != FREE & entries[e].word = w "entry matched at C3 is gone at C6";
        matched[w] := true;
        if HOLD_UNTIL_TAKEN | entries[e].state = PENDING then
          waits[e] := true;
        end;
      case R_MISS:
        found := false;
        if COMPARE_AGAIN_AT_C6 then
          for e: entry_t do
            if entries[e].state != FREE then
              if entries[e].word = w then
                found := true;
                matched[w] := true;
                waits[e] := HOLD_UNTIL_TAKEN | entries[e].state = PENDING;
              end;
            end;
          end;
        end;
        for e: entry_t do
          if !found & entries[e].state = FREE then
            found := true;
            entries[e].state := PENDING;
            entries[e].word := w;
            for k: load_t do
              entries[e].waiters[k] := false;
            end;
            matched[w] := true;
            waits[e] := true;
          end;
        end;
        if !found then
          full := true;
        end;
      else
      end;
    end;
  end;

  -- mark the entries that the load now waits on
  for e: entry_t do
    if entries[e].state != FREE then
      entries[e].waiters[l] := waits[e];
    end;
  end;

  -- issue only as the oldest of the warp with every lane resolved
  done := true;
  for i: lane_t do
    if unresolved[i] then
      done := false;
    end;
  end;
  if done & can_issue & oldest_of_warp(l) then
    assert warp_next[warp_of[l]] = rank_of[l] "load issued out of warp order";
    for i: lane_t do
      assert (KEEP_RESIDENT_MASK & resident[i]) | pass_resident[i] "L1 mask drops a resident lane";
    end;
    warp_next[warp_of[l]] := warp_next[warp_of[l]] + 1;
    issued[l] := true;
    c7_count := c7_count + 1;
    clear_queue(l);
    for k: load_t do
      if queue[k].queued then
        queue[k].older[l] := false;
      end;
    end;
    return;
  end;

  -- park
  if !queue[l].queued then
    parked_first := true;
    queue[l].queued := true;
    for k: load_t do
      queue[l].older[k] := queue[k].queued & k != l;
      if queue[k].queued & k != l then
        queue[k].older[l] := false;
      end;
    end;
  end;
  queue[l].picked := false;
  queue[l].unresolved := unresolved;
  queue[l].resident := resident;
  queue[l].waits := waits;
  queue[l].full := full;
  queue[l].matched := matched;
end;

ruleset position: 0..LOADS-1; second_word: word_t do
startstate
begin
  warp_of[0] := 0;
  rank_of[0] := 0;
  word_of[0][0] := 0;
  word_of[0][1] := 1;
  word_of[0][2] := 2;
  warp_of[1] := 0;
  rank_of[1] := 1;
  word_of[1][0] := 0;
  word_of[1][1] := second_word;
  word_of[1][2] := second_word;
  warp_of[2] := 1;
  rank_of[2] := 0;
  word_of[2][0] := 0;
  word_of[2][1] := 0;
  word_of[2][2] := 0;

  -- place the other warp's load anywhere in the arrival order
  switch position
  case 0:
    arrival[0] := 2;
    arrival[1] := 0;
    arrival[2] := 1;
  case 1:
    arrival[0] := 0;
    arrival[1] := 2;
    arrival[2] := 1;
  else
    arrival[0] := 0;
    arrival[1] := 1;
    arrival[2] := 2;
  end;

  next_arrival := 0;
  c0 := LOADS;
  for s: stage_t do
    clear_slot(s);
  end;
  p1 := LOADS;
  p2 := LOADS;
  c7_count := 0;
  for l: load_t do
    issued[l] := false;
    clear_queue(l);
  end;
  for w: warp_t do
    warp_next[w] := 0;
  end;
  for e: entry_t do
    clear_entry(e);
  end;
  for w: word_t do
    bank[w] := false;
  end;
end;
endruleset;

ruleset request: boolean; l1_ready: boolean; fill: 0..ENTRIES; evict: boolean; busy: 0..WORDS do
  rule "clock"
    !(forall l: load_t do issued[l] endforall)
    & (busy = WORDS | (p2 != LOADS & fill != ENTRIES))
    & (!request | next_arrival < LOADS)
    & (fill = ENTRIES | entries[fill].state = PENDING)
    & (!evict | exists w: word_t do bank[w] endexists)
  ==>
  var parked_first: boolean;
  var hold: boolean;
  var next_ready: array [load_t] of boolean;
  var can_issue: boolean;
  var chosen: slot_load_t;
  var enter: slot_load_t;
  begin
    -- compute the ready bits from the state at the clock edge
    for l: load_t do
      next_ready[l] := ready_now(l);
    end;

    -- drain C7 into the L1
    if l1_ready & c7_count > 0 then
      c7_count := c7_count - 1;
    end;
    can_issue := c7_count < 2;

    -- compare at C3 against the tables as they stood at the clock edge
    if pipe[3].load != LOADS then
      compare(3);
    end;

    -- resolve at C6
    parked_first := false;
    if pipe[STAGES].load != LOADS then
      resolve(can_issue, parked_first);
    end;

    -- A first park takes the address SRAMs, so a read waiting in P1 holds and no new pick is made.
    hold := parked_first & p1 != LOADS;
    chosen := LOADS;
    if !hold then
      for l: load_t do
        if queue[l].ready then
          if forall k: load_t do !(queue[k].ready & queue[l].older[k]) endforall then
            chosen := l;
          end;
        end;
      end;
    end;
    if chosen != LOADS then
      queue[chosen].ready := false;
      queue[chosen].picked := true;
      if !PICKED_STAYS_QUEUED then
        queue[chosen].queued := false;
      end;
    end;

    -- shift C1 to C6, a replay from P2 taking C1 ahead of C0
    for s: stage_t do
      if s < STAGES then
        pipe[STAGES + 1 - s] := pipe[STAGES - s];
      end;
    end;
    clear_slot(1);
    enter := LOADS;
    if p2 != LOADS then
      enter := p2;
      pipe[1].load := p2;
      pipe[1].first := false;
      for i: lane_t do
        pipe[1].lookup[i] := queue[p2].unresolved[i];
      end;
    elsif c0 != LOADS then
      enter := c0;
      pipe[1].load := c0;
      pipe[1].first := true;
      for i: lane_t do
        pipe[1].lookup[i] := true;
      end;
      c0 := LOADS;
    end;
    if enter != LOADS then
      grant_slot(1, busy);
    end;
    if hold then
      p2 := LOADS;
    else
      p2 := p1;
      p1 := chosen;
    end;

    -- accept a new request into C0
    if request & c0 = LOADS then
      c0 := arrival[next_arrival];
      next_arrival := next_arrival + 1;
    end;

    -- return fills and evict bank words
    if fill != ENTRIES then
      entries[fill].state := FILLED;
      bank[entries[fill].word] := true;
    end;
    if evict then
      for w: word_t do
        bank[w] := false;
      end;
    end;

    -- release filled entries that no load waits on
    for e: entry_t do
      if entries[e].state = FILLED then
        if forall k: load_t do !entries[e].waiters[k] endforall then
          clear_entry(e);
        end;
      end;
    end;

    -- register the ready bits for the next pick
    for l: load_t do
      queue[l].ready := next_ready[l] & l != chosen;
    end;
  end;
endruleset;

rule "finished"
  forall l: load_t do issued[l] endforall
==>
begin
end;

-- Properties

invariant "a load is in one place at a time"
  forall l: load_t do places_of(l) <= 1 endforall;

invariant "one entry per word"
  forall a: entry_t do forall b: entry_t do
    (a != b & entries[a].state != FREE & entries[b].state != FREE) -> entries[a].word != entries[b].word
  endforall endforall;

invariant "issued loads hold no queue entry"
  forall l: load_t do issued[l] -> !queue[l].queued endforall;

liveness "every load reaches the L1"
  forall l: load_t do issued[l] endforall;

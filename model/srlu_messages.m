-- Miss table messages

const
  WORDS: 2;
  ENTRIES: 2;
  LOADS: 2;
  L2_DEPTH: 2;
  LINK_DEPTH: 1;
  MAINT_DEPTH: 1;
  MAX_CORE_RESETS: 2;
  MAX_MMU_RESETS: 1;
  MAX_REMAPS: 1;

  -- The link generation counts modulo 2 here, not 256. The MMU answers or drops a record before the reset that
  -- would bring the count back to the record's value, which is the loosest form of its condition.
  LINK_GENERATIONS: 2;

  -- Set each switch to false to reproduce the failure that it guards against.
  RESET_HOLDS_ENTRY: true;
  RESEND_AFTER_STALE_FILL: true;
  INVAL_MARKS_FAULT_STALE: true;
  MMU_RESET_STEPS_LINK: true;
  MMU_RESET_INVALIDATES_ALL: true;
  HOLD_UNTIL_TAKEN: true;

type
  word_t: 0..WORDS-1;
  entry_t: 0..ENTRIES-1;
  load_t: 0..LOADS-1;
  version_t: 0..MAX_REMAPS;
  life_t: 0..MAX_CORE_RESETS;
  resets_t: 0..MAX_CORE_RESETS+MAX_MMU_RESETS;
  link_t: 0..LINK_GENERATIONS-1;

  entry_state_t: enum { FREE, PENDING, FILLED, FAULT, ERR };

  entry_r: record
    state: entry_state_t;
    word: word_t;
    data: version_t;
    request_owed: boolean;
    outstanding: boolean;
    stale: boolean;
    record_owed: boolean;
    refused: boolean;
    waiters: array [load_t] of boolean;
  end;

  -- L2 message, with model-only life, word and version
  l2_message_r: record
    generation: boolean;
    entry: entry_t;
    life: life_t;
    word: word_t;
    version: version_t;
    absent: boolean;
  end;

  -- Fault record, with model-only reset count, word and the version of its absent fill
  fault_record_r: record
    generation: link_t;
    entry: entry_t;
    resets: resets_t;
    word: word_t;
    version: version_t;
  end;

  inbound_kind_t: enum { REPLY, INVAL_WORD, INVAL_ALL };

  inbound_r: record
    kind: inbound_kind_t;
    generation: link_t;
    entry: entry_t;
    refuse: boolean;
    resets: resets_t;
    word: word_t;
    version: version_t;
  end;

  maint_kind_t: enum { MAINT_FILL, MAINT_INVAL_WORD, MAINT_INVAL_ALL };

  maint_r: record
    kind: maint_kind_t;
    word: word_t;
    data: version_t;
  end;

  load_state_t: enum { IDLE, WAITING, DONE };

  -- Load, with a model-only mark for a word whose entry it has waited on
  load_r: record
    state: load_state_t;
    word: word_t;
    entry: entry_t;
    waited: boolean;
  end;

  bank_r: record
    valid: boolean;
    data: version_t;
  end;

var
  generation: boolean;
  link_generation: link_t;
  core_resets: life_t;
  mmu_resets: 0..MAX_MMU_RESETS;
  remaps: 0..MAX_REMAPS;

  entries: array [entry_t] of entry_r;
  loads: array [load_t] of load_r;
  bank: array [word_t] of bank_r;

  -- L2 side
  map_version: array [word_t] of version_t;
  absent: array [word_t] of boolean;
  l2_count: 0..L2_DEPTH;
  l2_flight: array [0..L2_DEPTH-1] of l2_message_r;
  fill_count: 0..L2_DEPTH;
  fill_flight: array [0..L2_DEPTH-1] of l2_message_r;

  -- MMU side
  fault_count: 0..LINK_DEPTH;
  fault_queue: array [0..LINK_DEPTH-1] of fault_record_r;
  mmu_count: 0..LINK_DEPTH;
  mmu_held: array [0..LINK_DEPTH-1] of fault_record_r;
  inbound_count: 0..LINK_DEPTH;
  inbound: array [0..LINK_DEPTH-1] of inbound_r;

  -- invalidate-all owed after an MMU reset
  flush_owed: boolean;

  -- bank maintenance
  maint_count: 0..MAINT_DEPTH;
  maint: array [0..MAINT_DEPTH-1] of maint_r;

  -- Newest map version invalidated in the miss table (model only)
  table_seen: array [word_t] of version_t;

-- Functions

procedure clear_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := FREE;
  entries[e].outstanding := false;
end;

procedure clear_load(l: load_t);
begin
  loads[l].state := IDLE;
  undefine loads[l].entry;
  loads[l].waited := false;
end;

function waiter_count(e: entry_t): 0..LOADS;
var n: 0..LOADS;
begin
  n := 0;
  for l: load_t do
    if entries[e].waiters[l] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Count the entry's fetches in flight, whatever their generation
function requests_in_flight(e: entry_t): 0..2*L2_DEPTH;
var n: 0..2*L2_DEPTH;
begin
  n := 0;
  for i: 0..L2_DEPTH-1 do
    if i < l2_count then
      if l2_flight[i].entry = e then
        n := n + 1;
      end;
    end;
    if i < fill_count then
      if fill_flight[i].entry = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function next_link(): link_t;
begin
  return (link_generation + 1) % LINK_GENERATIONS;
end;

-- Check the MMU's condition on its records
function link_would_wrap(): boolean;
begin
  for i: 0..LINK_DEPTH-1 do
    if i < mmu_count then
      if mmu_held[i].generation = next_link() then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Find an invalidate of the word that the unit has accepted and not yet carried out
function invalidate_on_way(w: word_t; to_bank: boolean): boolean;
begin
  if flush_owed then
    return true;
  end;
  for i: 0..LINK_DEPTH-1 do
    if i < inbound_count then
      if inbound[i].kind = INVAL_ALL then
        return true;
      end;
      if inbound[i].kind = INVAL_WORD then
        if inbound[i].word = w then
          return true;
        end;
      end;
    end;
  end;
  if to_bank then
    for i: 0..MAINT_DEPTH-1 do
      if i < maint_count then
        if maint[i].kind = MAINT_INVAL_ALL then
          return true;
        end;
        if maint[i].kind = MAINT_INVAL_WORD then
          if maint[i].word = w then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- Decide whether a fill will be installed
function fill_installs(m: l2_message_r): boolean;
begin
  if m.absent | m.generation != generation then
    return false;
  end;
  if entries[m.entry].state != PENDING then
    return false;
  end;
  return entries[m.entry].outstanding & !entries[m.entry].stale;
end;

procedure remove_l2(i: 0..L2_DEPTH-1);
begin
  for k: 0..L2_DEPTH-1 do
    if k >= i & k + 1 < l2_count then
      l2_flight[k] := l2_flight[k+1];
    end;
  end;
  l2_count := l2_count - 1;
  undefine l2_flight[l2_count];
end;

procedure remove_fill(i: 0..L2_DEPTH-1);
begin
  for k: 0..L2_DEPTH-1 do
    if k >= i & k + 1 < fill_count then
      fill_flight[k] := fill_flight[k+1];
    end;
  end;
  fill_count := fill_count - 1;
  undefine fill_flight[fill_count];
end;

procedure remove_mmu_held(i: 0..LINK_DEPTH-1);
begin
  for k: 0..LINK_DEPTH-1 do
    if k >= i & k + 1 < mmu_count then
      mmu_held[k] := mmu_held[k+1];
    end;
  end;
  mmu_count := mmu_count - 1;
  undefine mmu_held[mmu_count];
end;

procedure pop_fault_queue();
begin
  for k: 0..LINK_DEPTH-1 do
    if k + 1 < LINK_DEPTH then
      fault_queue[k] := fault_queue[k+1];
    end;
  end;
  fault_count := fault_count - 1;
  undefine fault_queue[fault_count];
end;

procedure pop_inbound();
begin
  for k: 0..LINK_DEPTH-1 do
    if k + 1 < LINK_DEPTH then
      inbound[k] := inbound[k+1];
    end;
  end;
  inbound_count := inbound_count - 1;
  undefine inbound[inbound_count];
end;

procedure push_inbound_invalidate(kind: inbound_kind_t; w: word_t);
begin
  undefine inbound[inbound_count];
  inbound[inbound_count].kind := kind;
  if kind = INVAL_WORD then
    inbound[inbound_count].word := w;
  end;
  inbound[inbound_count].version := map_version[w];
  inbound_count := inbound_count + 1;
end;

procedure pop_maint();
begin
  for k: 0..MAINT_DEPTH-1 do
    if k + 1 < MAINT_DEPTH then
      maint[k] := maint[k+1];
    end;
  end;
  maint_count := maint_count - 1;
  undefine maint[maint_count];
end;

procedure push_maint(kind: maint_kind_t; w: word_t; d: version_t);
begin
  undefine maint[maint_count];
  maint[maint_count].kind := kind;
  if kind != MAINT_INVAL_ALL then
    maint[maint_count].word := w;
  end;
  if kind = MAINT_FILL then
    maint[maint_count].data := d;
  end;
  maint_count := maint_count + 1;
end;

procedure empty_link_queues();
begin
  fault_count := 0;
  undefine fault_queue;
  inbound_count := 0;
  undefine inbound;
end;

procedure fetch_again(e: entry_t);
begin
  entries[e].state := PENDING;
  entries[e].request_owed := true;
  entries[e].stale := false;
  entries[e].record_owed := false;
  undefine entries[e].data;
end;

-- Apply an invalidate to one entry
procedure invalidate_entry(e: entry_t);
begin
  switch entries[e].state
  case PENDING:
    if entries[e].outstanding then
      entries[e].stale := true;
    end;
  case FILLED:
    fetch_again(e);
  case FAULT:
    if INVAL_MARKS_FAULT_STALE then
      if entries[e].record_owed then
        fetch_again(e);
      else
        entries[e].stale := true;
      end;
    end;
  else
  end;
end;

procedure invalidate_every_entry();
begin
  for e: entry_t do
    if entries[e].state != FREE then
      invalidate_entry(e);
    end;
  end;
end;

-- Look up a word as the pipeline does at C3 and C6
procedure lookup(l: load_t);
var w: word_t;
var found: boolean;
begin
  w := loads[l].word;
  if bank[w].valid then
    assert bank[w].data = map_version[w] | invalidate_on_way(w, true)
      "bank hit on a word older than an accepted invalidate";
    clear_load(l);
    loads[l].state := DONE;
    return;
  end;
  for e: entry_t do
    if entries[e].state != FREE then
      if entries[e].word = w then
        switch entries[e].state
        case FILLED:
          assert entries[e].data = map_version[w] | invalidate_on_way(w, false)
            "miss table hit on a word older than an accepted invalidate";
          clear_load(l);
          loads[l].state := DONE;
        case ERR:
          assert entries[e].refused "fault status without an error reply or MMU reset";
          clear_load(l);
          loads[l].state := DONE;
        else
          entries[e].waiters[l] := true;
          loads[l].state := WAITING;
          loads[l].entry := e;
          loads[l].waited := true;
        end;
        return;
      end;
    end;
  end;
  found := false;
  for e: entry_t do
    if !found & entries[e].state = FREE & !entries[e].outstanding then
      assert !loads[l].waited "second fetch of a word for a load that waited on it";
      found := true;
      entries[e].state := PENDING;
      entries[e].word := w;
      entries[e].request_owed := true;
      entries[e].stale := false;
      entries[e].record_owed := false;
      entries[e].refused := false;
      for k: load_t do
        entries[e].waiters[k] := false;
      end;
      entries[e].waiters[l] := true;
      loads[l].state := WAITING;
      loads[l].entry := e;
      loads[l].waited := true;
    end;
  end;
end;

ruleset second_word: word_t; absent_first: boolean; absent_second: boolean do
startstate
begin
  generation := false;
  link_generation := 0;
  core_resets := 0;
  mmu_resets := 0;
  remaps := 0;
  for e: entry_t do
    clear_entry(e);
  end;
  for l: load_t do
    clear_load(l);
  end;
  loads[0].word := 0;
  loads[1].word := second_word;
  for w: word_t do
    bank[w].valid := false;
    undefine bank[w].data;
    map_version[w] := 0;
    table_seen[w] := 0;
  end;
  l2_count := 0;
  undefine l2_flight;
  fill_count := 0;
  undefine fill_flight;
  fault_count := 0;
  undefine fault_queue;
  mmu_count := 0;
  undefine mmu_held;
  inbound_count := 0;
  undefine inbound;
  flush_owed := false;
  maint_count := 0;
  undefine maint;
  absent[0] := absent_first;
  absent[1] := absent_second;
end;
endruleset;

-- Loads

ruleset l: load_t do
  rule "load lookup"
    loads[l].state = IDLE
  ==>
  begin
    lookup(l);
  end;

  -- The replay takes the word or the error, and only then lets the entry go.
  rule "load replay"
    loads[l].state = WAITING
    & (entries[loads[l].entry].state = FILLED | entries[loads[l].entry].state = ERR)
  ==>
  var e: entry_t;
  begin
    e := loads[l].entry;
    lookup(l);
    assert loads[l].state = DONE "replay took neither word nor error";
    entries[e].waiters[l] := false;
  end;

  -- A replay whose bank is under maintenance gets no slot. It leaves the load waiting on its entry, so the rule
  -- only changes the state when the wait is dropped.
  rule "load replay without a slot"
    !HOLD_UNTIL_TAKEN & loads[l].state = WAITING & maint_count > 0
    & (entries[loads[l].entry].state = FILLED | entries[loads[l].entry].state = ERR)
  ==>
  begin
    entries[loads[l].entry].waiters[l] := false;
    loads[l].state := IDLE;
    undefine loads[l].entry;
  end;
endruleset;

-- Miss table

ruleset e: entry_t do
  rule "send L2 request"
    entries[e].state = PENDING & entries[e].request_owed & !entries[e].outstanding & l2_count < L2_DEPTH
  ==>
  begin
    l2_flight[l2_count].generation := generation;
    l2_flight[l2_count].entry := e;
    l2_flight[l2_count].life := core_resets;
    l2_flight[l2_count].word := entries[e].word;
    l2_flight[l2_count].version := map_version[entries[e].word];
    l2_flight[l2_count].absent := false;
    l2_count := l2_count + 1;
    entries[e].request_owed := false;
    entries[e].outstanding := true;
  end;

  rule "resend before stale fill"
    !RESEND_AFTER_STALE_FILL & entries[e].state = PENDING & entries[e].stale & entries[e].outstanding
    & l2_count < L2_DEPTH
  ==>
  begin
    l2_flight[l2_count].generation := generation;
    l2_flight[l2_count].entry := e;
    l2_flight[l2_count].life := core_resets;
    l2_flight[l2_count].word := entries[e].word;
    l2_flight[l2_count].version := map_version[entries[e].word];
    l2_flight[l2_count].absent := false;
    l2_count := l2_count + 1;
    entries[e].stale := false;
  end;

  rule "push fault record"
    entries[e].state = FAULT & entries[e].record_owed & fault_count < LINK_DEPTH
  ==>
  begin
    fault_queue[fault_count].generation := link_generation;
    fault_queue[fault_count].entry := e;
    fault_queue[fault_count].resets := core_resets + mmu_resets;
    fault_queue[fault_count].word := entries[e].word;
    fault_queue[fault_count].version := entries[e].data;
    fault_count := fault_count + 1;
    entries[e].record_owed := false;
  end;

  rule "release entry"
    (entries[e].state = FILLED | entries[e].state = ERR) & waiter_count(e) = 0
  ==>
  begin
    clear_entry(e);
  end;
endruleset;

-- Fill arrives at the miss table

ruleset i: 0..L2_DEPTH-1 do
  rule "take fill"
    i < fill_count & (!fill_installs(fill_flight[i]) | maint_count < MAINT_DEPTH)
  ==>
  var m: l2_message_r;
  var e: entry_t;
  begin
    m := fill_flight[i];
    remove_fill(i);
    e := m.entry;

    -- old rule: the generation bit alone
    if !RESET_HOLDS_ENTRY & m.generation != generation then
      return;
    end;

    assert entries[e].outstanding "fill for an entry with no request outstanding";
    entries[e].outstanding := false;

    -- drop the fill of an entry emptied by a core reset
    if entries[e].state != PENDING then
      return;
    end;

    assert m.generation = generation & m.life = core_resets "fill from before a core reset taken as current";
    assert m.word = entries[e].word "fill taken by an entry of another word";
    if entries[e].stale then
      entries[e].stale := false;
      entries[e].request_owed := true;
    else
      assert m.version >= table_seen[m.word] "stale fill taken after its invalidate";
      if m.absent then
        entries[e].state := FAULT;
        entries[e].data := m.version;
        entries[e].record_owed := true;
      else
        entries[e].state := FILLED;
        entries[e].data := m.version;
        push_maint(MAINT_FILL, m.word, m.version);
      end;
    end;
  end;
endruleset;

-- L2 serves a request

ruleset i: 0..L2_DEPTH-1; fresh: boolean do
  rule "L2 answers"
    i < l2_count & fill_count < L2_DEPTH
  ==>
  var m: l2_message_r;
  begin
    m := l2_flight[i];
    remove_l2(i);
    if fresh then
      m.version := map_version[m.word];
    end;
    m.absent := absent[m.word];
    fill_flight[fill_count] := m;
    fill_count := fill_count + 1;
  end;
endruleset;

-- MMU

rule "MMU takes fault record"
  fault_count > 0 & mmu_count < LINK_DEPTH
==>
begin
  mmu_held[mmu_count] := fault_queue[0];
  mmu_count := mmu_count + 1;
  pop_fault_queue();
end;

ruleset i: 0..LINK_DEPTH-1; refuse: boolean do
  rule "MMU replies"
    i < mmu_count & inbound_count < LINK_DEPTH
  ==>
  var r: fault_record_r;
  begin
    r := mmu_held[i];
    remove_mmu_held(i);
    if !refuse then
      absent[r.word] := false;
    end;
    inbound[inbound_count].kind := REPLY;
    inbound[inbound_count].generation := r.generation;
    inbound[inbound_count].entry := r.entry;
    inbound[inbound_count].refuse := refuse;
    inbound[inbound_count].resets := r.resets;
    inbound[inbound_count].word := r.word;
    inbound[inbound_count].version := r.version;
    inbound_count := inbound_count + 1;
  end;
endruleset;

ruleset w: word_t do
  rule "MMU remaps one word"
    remaps < MAX_REMAPS & inbound_count < LINK_DEPTH
  ==>
  begin
    remaps := remaps + 1;
    map_version[w] := map_version[w] + 1;
    push_inbound_invalidate(INVAL_WORD, w);
  end;
endruleset;

rule "MMU remaps every word"
  remaps < MAX_REMAPS & inbound_count < LINK_DEPTH
==>
begin
  remaps := remaps + 1;
  for w: word_t do
    map_version[w] := map_version[w] + 1;
  end;
  push_inbound_invalidate(INVAL_ALL, 0);
end;

-- Miss table takes the MMU packets in order

rule "take reply"
  inbound_count > 0 & inbound[0].kind = REPLY & !flush_owed
==>
var p: inbound_r;
var e: entry_t;
begin
  p := inbound[0];
  pop_inbound();
  e := p.entry;
  if p.generation = link_generation & entries[e].state = FAULT & !entries[e].record_owed then
    assert p.resets = core_resets + mmu_resets "reply from before a reset taken as current";
    assert p.word = entries[e].word "reply taken by an entry of another word";
    if entries[e].stale then
      fetch_again(e);
    elsif p.refuse then
      assert p.version >= table_seen[p.word] "error reply for a word older than an accepted invalidate";
      entries[e].state := ERR;
      entries[e].refused := true;
      undefine entries[e].data;
    else
      fetch_again(e);
    end;
  end;
end;

rule "take word invalidate"
  inbound_count > 0 & inbound[0].kind = INVAL_WORD & !flush_owed & maint_count < MAINT_DEPTH
==>
var p: inbound_r;
begin
  p := inbound[0];
  pop_inbound();
  table_seen[p.word] := p.version;
  for e: entry_t do
    if entries[e].state != FREE then
      if entries[e].word = p.word then
        invalidate_entry(e);
      end;
    end;
  end;
  push_maint(MAINT_INVAL_WORD, p.word, 0);
end;

rule "take invalidate all"
  inbound_count > 0 & inbound[0].kind = INVAL_ALL & !flush_owed & maint_count < MAINT_DEPTH
==>
var p: inbound_r;
begin
  p := inbound[0];
  pop_inbound();
  for w: word_t do
    table_seen[w] := p.version;
  end;
  invalidate_every_entry();
  push_maint(MAINT_INVAL_ALL, 0, 0);
end;

rule "invalidate all after MMU reset"
  flush_owed & maint_count < MAINT_DEPTH
==>
begin
  flush_owed := false;
  for w: word_t do
    table_seen[w] := map_version[w];
  end;
  invalidate_every_entry();
  push_maint(MAINT_INVAL_ALL, 0, 0);
end;

-- Banks

rule "bank maintenance"
  maint_count > 0
==>
var m: maint_r;
begin
  m := maint[0];
  pop_maint();
  switch m.kind
  case MAINT_FILL:
    bank[m.word].valid := true;
    bank[m.word].data := m.data;
  case MAINT_INVAL_WORD:
    bank[m.word].valid := false;
    undefine bank[m.word].data;
  case MAINT_INVAL_ALL:
    for w: word_t do
      bank[w].valid := false;
      undefine bank[w].data;
    end;
  end;
end;

ruleset w: word_t do
  rule "bank evicts word"
    bank[w].valid
  ==>
  begin
    bank[w].valid := false;
    undefine bank[w].data;
  end;
endruleset;

-- Resets

rule "core reset alone"
  core_resets < MAX_CORE_RESETS & !link_would_wrap()
==>
var held: boolean;
begin
  core_resets := core_resets + 1;
  generation := !generation;
  link_generation := next_link();
  for e: entry_t do
    held := RESET_HOLDS_ENTRY & entries[e].outstanding;
    clear_entry(e);
    entries[e].outstanding := held;
  end;
  for l: load_t do
    if loads[l].state != DONE then
      clear_load(l);
    end;
  end;
  for w: word_t do
    bank[w].valid := false;
    undefine bank[w].data;
  end;
  maint_count := 0;
  undefine maint;
  flush_owed := false;
  empty_link_queues();
end;

ruleset keep_records: boolean do
  rule "MMU reset alone"
    mmu_resets < MAX_MMU_RESETS & (mmu_count > 0 | keep_records)
    & !(MMU_RESET_STEPS_LINK & keep_records & link_would_wrap())
  ==>
  begin
    mmu_resets := mmu_resets + 1;
    if MMU_RESET_STEPS_LINK then
      link_generation := next_link();
    end;
    if !keep_records then
      mmu_count := 0;
      undefine mmu_held;
    end;
    empty_link_queues();
    for e: entry_t do
      if entries[e].state = FAULT then
        entries[e].state := ERR;
        entries[e].record_owed := false;
        entries[e].stale := false;
        entries[e].refused := true;
        undefine entries[e].data;
      end;
    end;
    if MMU_RESET_INVALIDATES_ALL then
      flush_owed := true;
    end;
  end;
endruleset;

rule "finished"
  forall l: load_t do loads[l].state = DONE endforall
==>
begin
end;

-- Properties

invariant "one entry per word"
  forall a: entry_t do forall b: entry_t do
    (a != b & entries[a].state != FREE & entries[b].state != FREE) -> entries[a].word != entries[b].word
  endforall endforall;

invariant "one L2 request per entry in flight"
  (RESET_HOLDS_ENTRY & RESEND_AFTER_STALE_FILL) -> forall e: entry_t do
    requests_in_flight(e) <= 1
  endforall;

invariant "an entry is outstanding while its request is in flight"
  (RESET_HOLDS_ENTRY & RESEND_AFTER_STALE_FILL) -> forall e: entry_t do
    entries[e].outstanding = (requests_in_flight(e) > 0)
  endforall;

invariant "waiters wait on a live entry"
  forall l: load_t do
    loads[l].state = WAITING -> (entries[loads[l].entry].state != FREE & entries[loads[l].entry].waiters[l])
  endforall;

liveness "every load completes"
  forall l: load_t do loads[l].state = DONE endforall;

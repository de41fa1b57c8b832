// Second review cases

function automatic load_record load_in_lane_order(logic [5:0] warp, word_t words[$]);
  load_record load;
  load = new_load(warp);
  load.mask = 32'hffff_ffff;
  load.in_lane_order(words);
  return load;
endfunction

function automatic l2_request fetch_of(word_t word);
  foreach (l2_queue[i]) if (l2_queue[i].word == word) return l2_queue[i];
  return null;
endfunction

function automatic fault_job job_of(word_t word);
  foreach (fault_jobs[i]) if (fault_jobs[i].word == word) return fault_jobs[i];
  return null;
endfunction

function automatic int fetches_of(word_t word);
  return l2_requests.exists(word) ? l2_requests[word] : 0;
endfunction

// Answer one held record at once, and return the reply's packet
function automatic link_packet answer_job(fault_job job, bit flip_bit59);
  foreach (fault_jobs[i])
    if (fault_jobs[i] == job) begin
      fault_jobs.delete(i);
      break;
    end
  reply_to(job, flip_bit59);
  return rx_queue[rx_queue.size() - 1];
endfunction

task automatic wait_record(word_t word, int limit, output fault_job job);
  int waited;
  waited = 0;
  job = job_of(word);
  while (job == null && waited < limit) begin
    @(posedge core_clk);
    waited++;
    job = job_of(word);
  end
  if (job == null) fail_now($sformatf("no fault record for word %h within %0d cycles", word, limit));
endtask

task automatic wait_fetches_held(int count, int limit);
  int waited;
  waited = 0;
  while (l2_queue.size() < count && waited < limit) begin
    @(posedge core_clk);
    waited++;
  end
  if (l2_queue.size() < count)
    bench_error($sformatf("%0d L2 fetches held, expected %0d", l2_queue.size(), count));
endtask

task automatic wait_neighbours_idle();
  while (l1_queue.size() > 0 || l1_presented != null || l2_queue.size() > 0 || l2_presented != null ||
         fault_jobs.size() > 0 || rx_queue.size() > 0 || rx_presented != null)
    @(posedge core_clk);
endtask

// Send base and enable again after a core reset, without waiting for them
task automatic resend_registers(logic [39:0] base, output link_packet enable_packet);
  link_packet base_packet;
  link_packet sent;
  send_packet(set_base_packet(base), base_packet);
  send_packet(set_enable_packet(1), sent);
  enable_packet = sent;
  model.change_enable(1, cycle, NEVER);
  fork
    begin
      wait_packet(sent);
      model.settle_enable(sent.handshake + SETTLE_CYCLES);
    end
  join_none
endtask

task automatic wait_enable_settled(link_packet enable_packet);
  wait_packet(enable_packet);
  while (cycle < enable_packet.handshake + SETTLE_CYCLES) @(posedge core_clk);
endtask

// Finding 14: twelve three-word loads in one bank behind a full miss table
task automatic second_full_table();
  $display("finding 14: twelve loads on words a, c, d of bank 0 and eight younger misses");
  for (int round = 0; round < 3; round++) begin
    word_t a;
    word_t c;
    word_t d;
    word_t resident[$];
    word_t three[$];
    word_t younger[$];
    int younger_held;

    set_latencies(4, 30, 6, 20, 4, 10);
    a = fresh_word(0, 20 + 3 * round);
    c = fresh_word(0, 21 + 3 * round);
    d = fresh_word(0, 22 + 3 * round);
    resident.push_back(a);
    warm(resident);
    three.push_back(a);
    three.push_back(c);
    three.push_back(d);

    // Hold every fill so that the younger loads and the replays meet a full table
    l2_hold = 1;
    for (int k = 0; k < 12; k++) queue_load(load_in_lane_order(6'(k), three));
    for (int k = 0; k < 8; k++) begin
      younger.push_back(fresh_word(round == 2 ? 0 : 1 + k % 3, 30 + k));
      queue_load(load_on_word(6'(12 + k), younger[k]));
    end
    wait_sent();
    wait_fetches_held(MISS_ENTRIES, 600);

    // Let the twelve replay against the full table before any fill returns
    wait_cycles(400);
    younger_held = 0;
    foreach (younger[k]) if (fetch_of(younger[k]) != null) younger_held++;
    $display("finding 14: round %0d, %0d fetches held, %0d for younger loads, c %0s, d %0s", round,
             l2_queue.size(), younger_held, fetch_of(c) != null ? "held" : "not sent",
             fetch_of(d) != null ? "held" : "not sent");
    if (l2_queue.size() != MISS_ENTRIES)
      bench_error($sformatf("%0d fetches held with ten words missing, expected %0d", l2_queue.size(),
                            MISS_ENTRIES));
    l2_hold = 0;
    drain();
  end
endtask

task automatic run_full_table();
  configure(40'h60_0000_0000, 1);
  second_full_table();
endtask

// Finding 15: an invalidate while the entry's fetch is outstanding, with fills out of order and late
task automatic second_refetch_fill();
  $display("finding 15: invalidate with the fetch outstanding");
  for (int round = 0; round < 4; round++) begin
    word_t word;
    load_record waiting;
    l2_request first;
    link_packet packet;
    map_word_t value;
    longint settle;

    set_latencies(4, 30, 10, 30, 4, 10);
    word = fresh_word(round, 90 + round);
    waiting = load_on_word(6'(round), word);
    queue_load(waiting);
    wait_l2_request(word, 400);

    // Hold the first fetch back, so that fetches sent after it return first
    first = fetch_of(word);
    if (first == null) fail_now($sformatf("fetch of word %h not held by the L2 model", word));
    first.due = cycle + 600;
    for (int k = 0; k < 6; k++) queue_load(load_on_word(6'(8 + k), fresh_any()));

    // Invalidate once, twice in a row, twice with two changes, or with invalidate-all
    value = model.current(word).value;
    case (round)
      0: change_word(word, ~value, 1, 0);
      1: begin
        model.change_word(word, ~value, 1, 0, cycle, NEVER);
        send_packet(inval_word_packet(word), packet);
        send_packet(inval_word_packet(word), packet);
        wait_packet(packet);
        model.settle_word(word, packet.handshake + SETTLE_CYCLES);
      end
      2: begin
        change_word(word, ~value, 1, 0);
        change_word(word, value ^ 64'h00ff_00ff_00ff_00ff, 1, 0);
      end
      default: begin
        word_t words[$];
        words.push_back(word);
        change_all(words, 0);
      end
    endcase
    settle = last_packet_handshake + SETTLE_CYCLES;

    // The waiting lanes must resolve from the fetch sent after the stale fill
    waiting.view_from = settle;
    wait_settled();
    if (fetches_of(word) != 1)
      bench_error($sformatf("word %h fetched %0d times while its first fetch was outstanding", word,
                            fetches_of(word)));
    first.due = cycle;
    for (int k = 0; k < 3; k++) queue_load(load_on_word(6'(4 + k), word));
    drain();
    $display("finding 15: round %0d, word %h fetched %0d times", round, word, fetches_of(word));
    if (fetches_of(word) != 2)
      bench_error($sformatf("word %h fetched %0d times around the invalidates, expected 2", word, fetches_of(word)));
  end
endtask

// Finding 15: an invalidate while the entry's fetch waits behind another fetch at the L2 port, so that the fetch sent
// later is the refetch. In the second round the entry's own fetch is already offered, which counts as outstanding.
task automatic second_refetch_unsent();
  $display("finding 15: invalidate with the fetch not yet sent");
  for (int round = 0; round < 2; round++) begin
    word_t word;
    word_t blocking;
    load_record waiting;
    longint settle;
    int expected;

    set_latencies(4, 30, 10, 30, 4, 10);
    word = fresh_word(round, 100 + round);
    blocking = fresh_word(round, 104 + round);
    l2req_hold = 1;
    if (round == 0) queue_load(load_on_word(6'd7, blocking));
    waiting = load_on_word(6'(round), word);
    queue_load(waiting);
    wait_sent();
    wait_cycles(30);
    change_word(word, ~model.current(word).value, 1, 0);
    settle = last_packet_handshake + SETTLE_CYCLES;
    waiting.view_from = settle;
    wait_settled();
    l2req_hold = 0;
    drain();
    expected = (round == 0) ? 1 : 2;
    $display("finding 15: unsent round %0d, word %h fetched %0d times", round, word, fetches_of(word));
    if (fetches_of(word) != expected)
      bench_error($sformatf("word %h fetched %0d times, expected %0d", word, fetches_of(word), expected));
  end
endtask

// Finding 15: an invalidate while the entry waits for the MMU, with the reply after it
task automatic second_refetch_fault();
  $display("finding 15: invalidate while the entry waits for its fault reply");
  for (int round = 0; round < 2; round++) begin
    word_t word;
    load_record waiting;
    fault_job job;
    longint settle;

    set_latencies(4, 30, 6, 20, 4, 10);
    word = fresh_any();
    model.define_word(word, default_map_word(word), 0, 1);

    // Decide the error when the record arrives, and hold the reply
    mmu_decide_at_record = 1;
    mmu_hold = 1;
    waiting = load_on_word(6'(round), word);
    queue_load(waiting);
    wait_record(word, 1000, job);

    // Make the page present and invalidate the word, once or twice
    change_word(word, default_map_word(word) ^ 64'h5555_0000_ffff_3333, 1, 0);
    if (round == 1) invalidate_word(word);
    settle = last_packet_handshake + SETTLE_CYCLES;
    waiting.view_from = settle;
    wait_settled();
    if (fetches_of(word) != 1)
      bench_error($sformatf("word %h fetched again before its fault reply", word));

    // Send the error reply, which the unit must drop before fetching again
    mmu_hold = 0;
    for (int k = 0; k < 2; k++) queue_load(load_on_word(6'(4 + k), word));
    drain();
    mmu_decide_at_record = 0;
    $display("finding 15: fault round %0d, word %h fetched %0d times", round, word, fetches_of(word));
    if (fetches_of(word) != 2)
      bench_error($sformatf("word %h fetched %0d times, expected a refetch after the dropped reply", word,
                            fetches_of(word)));
  end
endtask

task automatic run_refetch();
  configure(40'h61_0000_0000, 1);
  second_refetch_fill();
  second_refetch_unsent();
  second_refetch_fault();
endtask

// Finding 16: cache contents from before a power cycle, with every map word all ones
task automatic second_power_garbage();
  word_t words[$];
  map_word_t values[$];
  logic [39:0] base;
  $display("finding 16: power cycle over cached words whose map words were all ones");
  base = 40'h62_0000_0000;
  configure(base, 1);
  set_latencies(4, 30, 6, 20, 4, 10);
  for (int k = 0; k < 8; k++) begin
    words.push_back(fresh_word(k % 4, 200 + k / 4));
    model.define_word(words[k], 64'hffff_ffff_ffff_ffff, 1, 0);
    values.push_back(default_map_word(words[k]) & 64'h0f0f_3333_00ff_5a5a);
  end
  warm(words);
  drain();
  wait_neighbours_idle();

  // Clear bits in the L2 while the unit is off, so that a hit on an old tag shows as resident
  foreach (words[k]) model.change_word(words[k], values[k], 1, 0, cycle, NEVER);
  power_cycle(12);
  configure(base, 1);
  foreach (words[k]) begin
    word_t one[$];
    one.push_back(words[k]);
    queue_load(load_striped(6'(k), one, 0));
    queue_load(load_striped(6'(k), one, 32));
  end
  drain();
  foreach (words[k])
    if (fetches_of(words[k]) < 2)
      bench_error($sformatf("word %h not fetched again after the power cycle", words[k]));
endtask

// Finding 16: an invalidate accepted on the link and still queued when the MMU side resets
task automatic second_queued_invalidate();
  $display("finding 16: MMU reset with an accepted invalidate still queued");
  for (int round = 0; round < 3; round++) begin
    word_t cached[$];
    word_t one[$];
    word_t target;
    link_packet packet;
    int fetches_before;
    longint accepted_at;

    set_latencies(4, 30, 6, 20, 4, 10);
    for (int k = 0; k < 16; k++) cached.push_back(fresh_word(k % 4, 210 + round * 4 + k / 4));
    warm(cached);
    target = cached[round];
    fetches_before = fetches_of(target);

    // Back the inbound queue up with invalidates of unchanged words, the target's last
    for (int k = 0; k < 8 + 8 * round; k++) send_packet(inval_word_packet(cached[4 + k % 12]), packet);
    model.change_word(target, ~model.current(target).value, 1, 0, cycle, NEVER);
    send_packet(inval_word_packet(target), packet);
    wait_packet(packet);
    accepted_at = packet.handshake;
    mmu_reset(10);
    $display("finding 16: round %0d, MMU reset released %0d cycles after the target invalidate was accepted",
             round, last_mmu_reset_release - accepted_at);
    check_first_transfers();

    one.push_back(target);
    queue_load(load_striped(6'd1, one, 0));
    queue_load(load_striped(6'd2, one, 32));
    drain();
    if (fetches_of(target) <= fetches_before)
      bench_error($sformatf("word %h not fetched again after the MMU reset", target));
  end
endtask

task automatic run_stale_cache();
  second_power_garbage();
  configure(40'h63_0000_0000, 1);
  second_queued_invalidate();
endtask

// Finding 17: a reply to a record sent before an MMU reset, arriving while its entry serves another word
task automatic run_link_generation();
  $display("finding 17: late reply of an earlier link generation");
  configure(40'h64_0000_0000, 1);
  for (int round = 0; round < 2; round++) begin
    word_t first_word;
    word_t second_word;
    load_record first_load;
    fault_job first_job;
    fault_job second_job;
    l2_request second_fetch;
    link_packet reply;
    int waited;

    set_latencies(4, 30, 6, 20, 4, 10);
    first_word = fresh_any();
    model.define_word(first_word, default_map_word(first_word), 0, 0);
    mmu_hold = 1;
    first_load = load_on_word(6'd0, first_word);
    queue_load(first_load);
    wait_record(first_word, 1000, first_job);

    // Hold seven fetches, so that the first word's entry is the one left to free
    l2_hold = 1;
    for (int k = 0; k < 7; k++) queue_load(load_on_word(6'(1 + k), fresh_any()));
    wait_fetches_held(7, 500);

    // Reset the MMU side once, or twice, with the record unanswered. The fills stay held on purpose.
    for (int pulse = 0; pulse <= round; pulse++) begin
      mmu_reset(10);
      expect_first[2] = 0;
      check_first_transfers();
    end
    waited = 0;
    while (loads.exists(first_load.id) && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (loads.exists(first_load.id)) bench_error("the first word's load did not resolve after the MMU reset");

    second_word = fresh_any();
    model.change_word(second_word, default_map_word(second_word), 0, 0, cycle, cycle);
    queue_load(load_on_word(6'd9, second_word));
    wait_l2_request(second_word, 500);
    second_fetch = fetch_of(second_word);
    if (second_fetch != null && second_fetch.id[2:0] != first_job.entry)
      bench_error($sformatf("word %h took entry %0d with seven entries held, not the free entry %0d", second_word,
                            second_fetch.id[2:0], first_job.entry));
    l2_hold = 0;
    wait_record(second_word, 1000, second_job);
    $display("finding 17: round %0d, entry %0d, first record of link generation %0d, second of %0d", round,
             first_job.entry, first_job.link_generation, second_job.link_generation);

    // Answer the first record with error, then the second with retry and bit 59 flipped
    reply = answer_job(first_job, 0);
    wait_packet(reply);
    wait_cycles(64);
    reply = answer_job(second_job, 1);
    mmu_hold = 0;
    drain();
  end
endtask

// Pulse the core reset twice, the falls the given number of cycles apart
task automatic double_core_reset(int apart);
  longint first_fall;
  $display("double core reset at cycle %0d: %0d loads, %0d L1, %0d L2 and %0d MMU responses outstanding", cycle,
           loads.size(), l1_queue.size() + (l1_presented != null), l2_queue.size() + (l2_presented != null),
           fault_jobs.size());
  quiet_ports();
  first_fall = cycle + 1;
  core_pulse(8);
  while (cycle < first_fall + longint'(apart) - 1) @(posedge core_clk);
  core_pulse(8);
  hold_ports = 0;
endtask

// Finding 18: an L1 return of generation 0 held across two core resets
task automatic second_double_reset_l1(logic [39:0] base);
  word_t words[$];
  load_record old_load;
  load_record new_load_record;
  l1_request old_return;
  link_packet enable_packet;
  int old_returns;

  $display("finding 18: L1 return across two core resets");
  for (int k = 0; k < 4; k++) words.push_back(fresh_word(k, 230));
  warm(words);
  set_latencies(40, 52, 6, 20, 4, 10);
  old_load = load_over(6'd5, words, 32'hffff_ffff);
  queue_load(old_load);
  while (!old_load.sent_to_l1) @(posedge core_clk);
  old_return = null;
  foreach (l1_queue[i]) if (int'(l1_queue[i].tag[15:0]) == old_load.id) old_return = l1_queue[i];
  if (old_return == null) fail_now("L1 model holds no request of the old load");
  old_return.due = old_return.requested + longint'(L1_LATENCY_BOUND);
  $display("finding 18: old load at the L1 with generation %0d, ticket %0d", old_return.tag[28],
           old_return.tag[27:22]);
  if (old_return.tag[28] !== 1'b0) bench_error("old load does not carry generation 0");

  old_returns = l1_old_returns;
  double_core_reset(20);
  resend_registers(base, enable_packet);

  // Give the new load the old load's warp and destination, and other addresses
  set_latencies(4, 20, 6, 20, 4, 10);
  new_load_record = new(old_load.id);
  new_load_record.warp = old_load.warp;
  new_load_record.mask = 32'hffff_ffff;
  words.push_back(words.pop_front());
  new_load_record.stripe(words, 7);
  queue_load(new_load_record);
  drain();
  wait_neighbours_idle();
  $display("finding 18: new load accepted at %0d, sent with ticket %0d, written back; old return due at %0d",
           new_load_record.accepted, new_load_record.ticket, old_return.due);
  if (l1_old_returns != old_returns + 1) bench_error("the old L1 return was not delivered");
  wait_enable_settled(enable_packet);
endtask

// Finding 18: an L2 fill held across two core resets
task automatic second_double_reset_l2(logic [39:0] base);
  word_t old_word;
  l2_request old_fetch;
  link_packet enable_packet;
  int old_fills;

  $display("finding 18: L2 fill across two core resets");
  set_latencies(4, 20, 6, 20, 4, 10);
  old_word = fresh_any();
  queue_load(load_on_word(6'd6, old_word));
  wait_l2_request(old_word, 400);
  old_fetch = fetch_of(old_word);
  if (old_fetch == null) fail_now("L2 model holds no fetch of the old word");
  old_fetch.due = cycle + 400;
  $display("finding 18: old fetch with id %h", old_fetch.id);

  old_fills = l2_old_fills;
  double_core_reset(20);
  resend_registers(base, enable_packet);
  wait_enable_settled(enable_packet);

  // Miss eight new words, so that a wrongly freed entry would be taken
  for (int k = 0; k < 8; k++) queue_load(load_on_word(6'(k), fresh_any()));
  drain();
  wait_neighbours_idle();
  if (l2_old_fills != old_fills + 1) bench_error("the old L2 fill was not delivered");
endtask

// Finding 18: an MMU reply held across two core resets
task automatic second_double_reset_mmu(logic [39:0] base);
  word_t old_word;
  word_t new_word;
  fault_job old_job;
  fault_job new_job;
  link_packet enable_packet;
  link_packet reply;

  $display("finding 18: MMU reply across two core resets");
  set_latencies(4, 20, 6, 20, 4, 10);
  old_word = fresh_any();
  model.define_word(old_word, default_map_word(old_word), 0, 0);
  mmu_hold = 1;
  queue_load(load_on_word(6'd7, old_word));
  wait_record(old_word, 1000, old_job);

  double_core_reset(20);
  resend_registers(base, enable_packet);
  wait_enable_settled(enable_packet);

  new_word = fresh_any();
  model.change_word(new_word, default_map_word(new_word), 0, 0, cycle, cycle);
  queue_load(load_on_word(6'd7, new_word));
  wait_record(new_word, 1000, new_job);
  $display("finding 18: old record entry %0d link generation %0d, new record entry %0d link generation %0d",
           old_job.entry, old_job.link_generation, new_job.entry, new_job.link_generation);

  // Answer the old record with error while the new entry waits, then the new one with retry
  reply = answer_job(old_job, 0);
  wait_packet(reply);
  wait_cycles(64);
  reply = answer_job(new_job, 0);
  mmu_hold = 0;
  drain();
endtask

// Start from a power cycle, so that the first load holds generation 0 and a fresh ticket list
task automatic run_double_reset();
  logic [39:0] base;
  base = 40'h65_0000_0000;
  drain();
  wait_neighbours_idle();
  power_cycle(12);
  configure(base, 1);
  second_double_reset_l1(base);
  second_double_reset_l2(base);
  second_double_reset_mmu(base);
endtask

// Link protocol cases

// A hit over two of four words, one a bank, with the pair of banks moving on with n
function automatic load_record load_on_pair(logic [5:0] warp, word_t banked[$], int n);
  word_t pair[$];
  pair.push_back(banked[n % 4]);
  pair.push_back(banked[(n + 1 + (n / 4) % 3) % 4]);
  return load_over(warp, pair, 32'hffff_ffff);
endfunction

// Send a reply to every entry, which the unit must drop
task automatic stray_replies(logic [7:0] link_generation, bit error);
  link_packet packet;
  for (int entry = 0; entry < MISS_ENTRIES; entry++)
    send_packet(fault_reply_packet(link_generation, expected_generation, 3'(entry), error), packet);
  wait_packet(packet);
endtask

// Replies to entries that are fetching, not waiting for the MMU
task automatic protocol_reply_not_waiting();
  word_t words[$];
  $display("protocol: replies to entries that wait for no reply");
  set_latencies(4, 20, 100, 120, 4, 10);
  stray_replies(expected_link_generation, 1);
  for (int k = 0; k < 6; k++) words.push_back(fresh_any());
  queue_load(load_on_word(6'd0, words[0]));
  for (int n = 0; n < 12; n++) queue_load(random_load(words, 3, 16));
  wait_l2_request(words[0], 400);
  wait_cycles(10);
  stray_replies(expected_link_generation, 1);
  stray_replies(expected_link_generation, 0);
  drain();
endtask

// Replies of other link generations while entries wait for the MMU
task automatic protocol_reply_old_generation();
  word_t words[$];
  int records;
  $display("protocol: replies of other link generations");
  set_latencies(4, 20, 10, 20, 150, 170);
  for (int k = 0; k < 4; k++) begin
    words.push_back(fresh_any());
    model.define_word(words[k], default_map_word(words[k]), 0, 0);
  end
  records = fault_record_count;
  for (int n = 0; n < 8; n++) queue_load(random_load(words, 2, 16));
  while (fault_record_count == records) @(posedge core_clk);
  stray_replies(expected_link_generation - 8'd1, 1);
  stray_replies(expected_link_generation + 8'd128, 1);
  drain();
endtask

// An invalidate of a word whose entry holds an error
task automatic protocol_invalidate_error_entry();
  word_t word;
  int replies;
  $display("protocol: invalidate of an entry in error");
  set_latencies(30, 50, 10, 20, 20, 30);
  word = fresh_any();
  model.define_word(word, default_map_word(word), 0, 1);
  replies = reply_count;
  for (int k = 0; k < 16; k++) queue_load(load_on_word(6'(k), word));
  while (reply_count == replies) @(posedge core_clk);
  invalidate_word(word);
  for (int k = 0; k < 4; k++) queue_load(load_on_word(6'(k + 16), word));
  drain();
endtask

// A freed ticket reused in the next cycle
task automatic protocol_ticket_reuse();
  word_t words[$];
  $display("protocol: ticket reuse right after a writeback");
  set_latencies(4, 12, 6, 12, 4, 10);
  for (int k = 0; k < 4; k++) words.push_back(fresh_word(k, 140));
  warm(words);
  wb_hold = 1;
  for (int n = 0; n < 90; n++) queue_load(load_over(6'($urandom % 64), words, random_mask()));
  wait_cycles(200);
  for (int n = 0; n < 30; n++) begin
    wb_hold = 0;
    @(posedge core_clk);
    wb_hold = 1;
    wait_cycles(6);
  end
  wb_hold = 0;
  drain();
endtask

// A fill held past an invalidate of its word, which must not be installed
task automatic protocol_stale_fill();
  $display("protocol: stale fill held past an invalidate");
  for (int round = 0; round < 3; round++) begin
    word_t word;
    load_record waiting;
    longint settle;
    set_latencies(4, 20, 300, 300, 4, 10);
    word = fresh_word(round, 150 + round);
    waiting = load_on_word(6'(round), word);
    queue_load(waiting);
    wait_l2_request(word, 400);
    wait_cycles(20 * round);
    change_word(word, ~model.current(word).value, 1, 0);
    settle = last_packet_handshake + SETTLE_CYCLES;

    // The waiting load must take the new word, since its fill arrives after the invalidate took effect
    waiting.view_from = settle;
    set_latencies(4, 20, 10, 20, 4, 10);
    drain();
    if (l2_requests[word] != 2)
      bench_error($sformatf("word %h fetched %0d times around one invalidate, expected 2", word, l2_requests[word]));
  end
endtask

// An invalidate between a fault record and its error reply, with a second word faulting beside it
task automatic protocol_invalidate_in_fault();
  word_t error_word;
  word_t retry_word;
  int records;
  $display("protocol: invalidate during a fault");
  set_latencies(4, 20, 10, 20, 100, 120);
  error_word = fresh_any();
  retry_word = fresh_any();
  model.define_word(error_word, default_map_word(error_word), 0, 1);
  model.define_word(retry_word, default_map_word(retry_word), 0, 0);
  records = fault_record_count;
  queue_load(load_on_word(6'd0, error_word));
  while (fault_record_count == records) @(posedge core_clk);
  invalidate_word(error_word);
  queue_load(load_on_word(6'd1, retry_word));
  queue_load(load_on_word(6'd0, error_word));
  drain();
endtask

// A load parked with uncovered lanes, followed by loads of its own and another warp on one of its words
task automatic protocol_picked_entry();
  $display("protocol: picked entry keeps its place");
  set_latencies(4, 20, 20, 30, 4, 10);
  for (int round = 0; round < 4; round++) begin
    word_t three[$];
    word_t shared[$];
    for (int k = 0; k < 3; k++) three.push_back(fresh_word(round % 4, 160 + k));
    shared.push_back(three[1]);
    queue_load(load_striped(6'd0, three, 0));
    wait_cycles(round + 2);
    queue_load(load_striped(6'd0, shared, 0));
    queue_load(load_striped(6'd1, shared, 32));
    drain();
  end
endtask

// Many loads over more uncached words than the table holds, some on absent pages
task automatic protocol_table_full();
  word_t words[$];
  $display("protocol: table full with waiters and faults");
  set_latencies(4, 30, 20, 60, 20, 60);
  for (int k = 0; k < 90; k++) begin
    words.push_back(fresh_any());
    if (k % 9 == 0) model.define_word(words[k], default_map_word(words[k]), 0, k % 18 == 0);
  end
  for (int n = 0; n < 100; n++) queue_load(random_load(words, 3, 64));
  drain();
endtask

// Every ticket held by pairs of one warp, the older parked on a miss and the younger, on cached words, waiting behind
// it. A second round starts one load later, so that each queue entry holds an older load in one of the rounds. The
// younger is a hit over two words in the first round, and in the second covers all four, so that it also makes a
// second lookup pass while it waits.
task automatic protocol_older_in_every_entry();
  word_t hot[$];
  $display("protocol: older parked loads in every queue entry");
  for (int k = 0; k < 4; k++) hot.push_back(fresh_word(k, 235));
  warm(hot);
  for (int shift = 0; shift < 2; shift++) begin
    set_latencies(4, 20, 100, 150, 4, 10);
    if (shift == 1) queue_load(load_over(6'd63, hot, 32'hffff_ffff));
    for (int pair = 0; pair < 32 - shift; pair++) begin
      word_t missing[$];
      missing.push_back(fresh_any());
      queue_load(load_over(6'(pair), missing, 32'hffff_ffff));
      if (shift == 0) queue_load(load_on_pair(6'(pair), hot, pair));
      else queue_load(load_over(6'(pair), hot, random_mask()));
    end
    drain();
  end
endtask

// Filled entries held by waiters that also wait on a slow word, then invalidated.
// Loads accepted after the invalidates must not take the held data of any entry.
task automatic protocol_invalidate_held_fills();
  $display("protocol: invalidate of filled entries that waiters still hold");
  for (int round = 0; round < 2; round++) begin
    word_t slow;
    word_t filled[$];
    load_record waiters[$];
    l2_request slow_fetch;
    link_packet packet;
    longint settle;

    set_latencies(4, 20, 6, 20, 4, 10);
    slow = fresh_word(3, 240 + round);
    for (int k = 0; k < 7; k++) filled.push_back(fresh_word(k % 3, 240 + 8 * round + k));

    // Take an entry for the slow word first in one round, and beside the first filled word in the other
    if (round == 0) begin
      queue_load(load_on_word(6'd20, slow));
      wait_l2_request(slow, 400);
      slow_fetch = fetch_of(slow);
      slow_fetch.due = cycle + 100000;
    end
    foreach (filled[k]) begin
      word_t pair[$];
      load_record load;
      pair.push_back(filled[k]);
      pair.push_back(slow);
      load = load_striped(6'(k), pair, 0);
      waiters.push_back(load);
      queue_load(load);
    end
    if (round == 1) begin
      wait_l2_request(slow, 400);
      slow_fetch = fetch_of(slow);
      slow_fetch.due = cycle + 100000;
    end
    foreach (filled[k]) wait_l2_fill(filled[k], 400);
    wait_cycles(20);
    $display("protocol: round %0d, slow word held in entry %0d", round, slow_fetch.id[2:0]);

    // Change and invalidate every filled word while its entry is held
    foreach (filled[k]) begin
      model.change_word(filled[k], ~model.current(filled[k]).value, 1, 0, cycle, NEVER);
      send_packet(inval_word_packet(filled[k]), packet);
    end
    wait_packet(packet);
    settle = packet.handshake + SETTLE_CYCLES;
    foreach (filled[k]) model.settle_word(filled[k], settle);
    foreach (waiters[k]) waiters[k].view_from = settle;
    wait_settled();
    foreach (filled[k]) queue_load(load_on_word(6'(32 + k), filled[k]));
    wait_sent();
    wait_cycles(100);
    slow_fetch.due = cycle;
    drain();
  end
endtask

// Hits of other warps while one warp's loads are parked behind a long miss must still enter at one a cycle,
// because loads that wait on order are not ready and make no passes. 56 loads are held first, so that with tickets
// handed out lowest first the older load takes ticket 56. Spacer loads then hold the lowest tickets, so that the next
// load of the warp, which waits on the older load alone, takes ticket 0 or 24. The check itself holds for any ticket
// order.
task automatic protocol_blocked_warp_throughput();
  word_t hot[$];
  $display("protocol: hits beside loads parked behind a long miss");
  for (int k = 0; k < 4; k++) hot.push_back(fresh_word(k, 234));
  warm(hot);

  for (int round = 0; round < 2; round++) begin
    word_t slow;
    load_record older;
    load_record next;
    load_record stream[$];
    l2_request slow_fetch;
    longint first_accept;
    longint last_accept;
    real rate;
    int waited;

    // Hold 56 misses of other warps, then the older load of warp 63
    set_latencies(52, 52, 4, 10, 4, 10);
    l2_hold = 1;
    for (int k = 0; k < 56; k++) queue_load(load_on_word(6'(k % 48), fresh_any()));
    slow = fresh_any();
    older = load_on_word(6'd63, slow);
    queue_load(older);
    wait_sent();

    // Let every fill but the older load's return, until only the older load is left
    l2_hold = 0;
    waited = 0;
    while (loads.size() > 1 && waited < 5000) begin
      slow_fetch = fetch_of(slow);
      if (slow_fetch != null && slow_fetch.due < cycle + 1000) slow_fetch.due = cycle + 100000;
      @(posedge core_clk);
      waited++;
    end
    if (loads.size() > 1) bench_error($sformatf("%0d loads left with only the older load expected", loads.size()));

    // Park the next loads of warp 63 behind it, the first after the spacers
    for (int k = 0; k < 24 * round; k++) queue_load(load_over(6'(k % 48), hot, 32'hffff_ffff));
    next = load_over(6'd63, hot, 32'hffff_ffff);
    queue_load(next);
    for (int k = 0; k < 7; k++) queue_load(load_over(6'd63, hot, 32'hffff_ffff));
    wait_sent();
    while (loads.size() > 9) @(posedge core_clk);
    wait_cycles(40);

    // Stream hits of other warps and time their request handshakes
    set_latencies(8, 8, 4, 10, 4, 10);
    for (int n = 0; n < 300; n++) begin
      load_record load;
      load = load_on_pair(6'(n % 48), hot, n);
      stream.push_back(load);
      queue_load(load);
    end
    wait_sent();
    first_accept = stream[20].accepted;
    last_accept = stream[279].accepted;
    rate = real'(259) / real'(last_accept - first_accept);

    slow_fetch = fetch_of(slow);
    if (slow_fetch == null) bench_error("the older load's fetch was not held");
    else slow_fetch.due = cycle;
    drain();
    $display("protocol: round %0d, %0.3f hits a cycle while warp 63 waits, older load on ticket %0d, next on %0d", round,
             rate, older.ticket, next.ticket);
    if (rate < 0.99) bench_error($sformatf("%0.3f hits a cycle while warp 63 waits on order, expected 1", rate));
  end
endtask

// The same with a load that found the miss table full and waits on no entry. It must make no pass until an entry is
// free, so hits of other warps still enter at one a cycle. Spacers again steer it onto ticket 49 when tickets go out
// lowest first.
task automatic protocol_full_table_throughput();
  word_t hot[$];
  load_record waiting;
  load_record stream[$];
  longint first_accept;
  longint last_accept;
  real rate;

  $display("protocol: hits beside a load that waits for a free miss entry");
  for (int k = 0; k < 4; k++) hot.push_back(fresh_word(k, 233));
  warm(hot);

  // Take every miss entry with held fills, then park the waiting load behind 41 spacers
  set_latencies(52, 52, 4, 10, 4, 10);
  l2_hold = 1;
  for (int k = 0; k < MISS_ENTRIES; k++) queue_load(load_on_word(6'(k), fresh_any()));
  wait_fetches_held(MISS_ENTRIES, 400);
  for (int k = 0; k < 41; k++) queue_load(load_over(6'(8 + k % 40), hot, 32'hffff_ffff));
  waiting = load_on_word(6'd60, fresh_any());
  queue_load(waiting);
  wait_sent();
  while (loads.size() > MISS_ENTRIES + 1) @(posedge core_clk);
  wait_cycles(40);

  // Stream hits of other warps and time their request handshakes
  set_latencies(8, 8, 4, 10, 4, 10);
  for (int n = 0; n < 300; n++) begin
    load_record load;
    load = load_on_pair(6'(8 + n % 40), hot, n);
    stream.push_back(load);
    queue_load(load);
  end
  wait_sent();
  first_accept = stream[20].accepted;
  last_accept = stream[279].accepted;
  rate = real'(259) / real'(last_accept - first_accept);
  l2_hold = 0;
  drain();
  $display("protocol: %0.3f hits a cycle while a load waits for a free entry on ticket %0d", rate, waiting.ticket);
  if (rate < 0.99) bench_error($sformatf("%0.3f hits a cycle while a load waits for a free entry, expected 1", rate));
endtask

task automatic run_protocol();
  configure(40'h20_0000_0000, 1);
  protocol_stale_fill();
  protocol_invalidate_in_fault();
  protocol_picked_entry();
  protocol_table_full();
  protocol_reply_not_waiting();
  protocol_reply_old_generation();
  protocol_invalidate_error_entry();
  protocol_ticket_reuse();
  protocol_older_in_every_entry();
  protocol_invalidate_held_fills();
endtask

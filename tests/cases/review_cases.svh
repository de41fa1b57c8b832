// Design review cases

// Find a tile whose map bit has the wanted value
function automatic logic [5:0] tile_with(map_word_t value, bit resident);
  for (int t = 0; t < 64; t++) if (value[t] == resident) return 6'(t);
  return 6'd0;
endfunction

function automatic load_record load_on_word(logic [5:0] warp, word_t word);
  word_t words[$];
  words.push_back(word);
  return load_over(warp, words, 32'hffff_ffff);
endfunction

// Wait for a counter of the L2 model to count a word, with a bound
task automatic wait_l2_request(word_t word, int limit);
  int waited;
  waited = 0;
  while (!l2_requests.exists(word) && waited < limit) begin
    @(posedge core_clk);
    waited++;
  end
  if (!l2_requests.exists(word)) bench_error($sformatf("no L2 request for word %h", word));
endtask

task automatic wait_l2_fill(word_t word, int limit);
  int waited;
  waited = 0;
  while (!l2_fills.exists(word) && waited < limit) begin
    @(posedge core_clk);
    waited++;
  end
  if (!l2_fills.exists(word)) bench_error($sformatf("no L2 fill for word %h", word));
endtask

// Finding 1: a gather over nine uncached words and a load of the same warp on eight of them
task automatic review_gather_pair();
  word_t nine[$];
  word_t eight[$];
  $display("review 1: gather pair over nine uncached words");
  set_latencies(4, 30, 60, 80, 4, 10);
  for (int round = 0; round < 3; round++) begin
    for (int pair = 0; pair < (round == 2 ? 3 : 1); pair++) begin
      logic [5:0] warp;
      nine.delete();
      eight.delete();
      for (int k = 0; k < 9; k++) nine.push_back(fresh_word(k % 4, $urandom % 256));
      for (int k = 0; k < 8; k++) eight.push_back(nine[k]);
      warp = 6'(40 + round * 4 + pair);

      // Send the gather first, except in the second round
      if (round == 1) queue_load(load_striped(warp, eight, 0));
      queue_load(load_striped(warp, nine, 0));
      if (round != 1) queue_load(load_striped(warp, eight, 32));
    end
    drain();
  end
endtask

// Finding 2: two words in one bank, then a hit of the same warp that must not pass it
task automatic review_bank_pair();
  word_t pair[$];
  word_t single[$];
  $display("review 2: two words in one bank ahead of a hit of the same warp");
  set_latencies(4, 20, 8, 20, 4, 10);
  for (int pass = 0; pass < 2; pass++) begin
    pair.delete();
    single.delete();
    pair.push_back(fresh_word(2, 10));
    pair.push_back(fresh_word(2, 11));
    single.push_back(fresh_word(0, 12));
    // Run once with the words cached and once with them missing
    if (pass == 0) begin
      warm(pair);
      warm(single);
    end
    for (int round = 0; round < 12; round++) begin
      logic [5:0] warp;
      warp = 6'(round);
      queue_load(load_striped(warp, pair, 0));
      queue_load(load_striped(warp, single, 0));
      queue_load(load_on_word(warp, pair[0]));
    end
    drain();
  end
endtask

// Finding 3: fill way 1 of a set whose way 0 holds a hot word
task automatic review_way_fill();
  $display("review 3: way fill beside a hot word");
  set_latencies(4, 20, 6, 12, 4, 10);
  for (int bank = 0; bank < 4; bank++) begin
    word_t hot[$];
    word_t filled[$];
    word_t third[$];
    int set;
    set = 40 + bank;
    hot.push_back(fresh_word(bank, set));
    filled.push_back(fresh_word(bank, set));
    third.push_back(fresh_word(bank, set));
    model.define_word(hot[0], 64'hf0f0_3c3c_aaaa_0001 ^ {62'd0, 2'(bank)}, 1, 0);
    model.define_word(filled[0], ~model.current(hot[0]).value, 1, 0);
    model.define_word(third[0], 64'h0123_4567_89ab_cdef, 1, 0);

    // Bring the hot word in, then fill its neighbour while the hot word is in use
    warm(hot);
    queue_load(load_striped(6'd1, hot, 0));
    queue_load(load_striped(6'd2, filled, 0));
    queue_load(load_striped(6'd3, hot, 32));
    queue_load(load_striped(6'd4, hot, 0));
    queue_load(load_striped(6'd5, filled, 32));
    queue_load(load_striped(6'd6, hot, 32));
    drain();

    // Read every tile of both ways
    warm(hot);
    warm(filled);

    // Replace one way with a third word and read all three
    warm(third);
    warm(hot);
    warm(filled);
    warm(third);
  end
endtask

// Finding 4: back-to-back misses of several warps on one word
task automatic review_same_word_misses();
  $display("review 4: back-to-back misses to one word");
  set_latencies(4, 20, 30, 40, 4, 10);
  for (int round = 0; round < 5; round++) begin
    word_t words[$];
    words.push_back(fresh_word(round % 4, 60 + round));
    if (round == 4) words.push_back(fresh_word(0, 61));
    if (round == 3) l2req_hold = 1;
    for (int k = 0; k < 8; k++) queue_load(load_on_word(6'(8 * round + k), words[k % words.size()]));
    wait_sent();
    l2req_hold = 0;
    drain();
    foreach (words[i]) begin
      int requests;
      requests = l2_requests.exists(words[i]) ? l2_requests[words[i]] : 0;
      $display("review 4: word %h fetched %0d times", words[i], requests);
      if (requests != 1) bench_error($sformatf("word %h fetched %0d times for one miss", words[i], requests));
    end
  end
endtask

// Finding 6: a lane that hits beside a lane that misses in one load
task automatic review_mixed_lanes();
  word_t cached[$];
  $display("review 6: hit and miss lanes in one load");
  set_latencies(4, 20, 10, 30, 4, 20);
  cached.push_back(fresh_word(1, 50));
  warm(cached);
  for (int variant = 0; variant < 5; variant++) begin
    load_record load;
    word_t missing;
    map_word_t hit_value;
    map_word_t miss_value;
    missing = fresh_word(variant % 2 == 1 ? 3 : 2, 51 + variant);
    if (variant == 4) model.define_word(missing, default_map_word(missing), 0, 0);
    hit_value = model.current(cached[0]).value;
    miss_value = model.current(missing).value;

    load = new_load(6'(20 + variant));
    case (variant)
      0: begin
        load.mask = 32'h0000_0003;
        load.address[0] = make_address(cached[0], tile_with(hit_value, 1), 16'h0100);
        load.address[1] = make_address(missing, tile_with(miss_value, 1), 16'h0200);
      end
      1: begin
        load.mask = 32'h8000_0001;
        load.address[0] = make_address(cached[0], tile_with(hit_value, 1), 16'h0300);
        load.address[31] = make_address(missing, tile_with(miss_value, 1), 16'h0400);
      end
      default: begin
        load.mask = 32'hffff_ffff;
        for (int i = 0; i < LANES; i++)
          load.address[i] = make_address(i % 2 == 1 ? missing : cached[0], 6'($urandom), 16'($urandom));
      end
    endcase
    queue_load(load);

    // Follow with a hit of the same warp
    queue_load(load_on_word(6'(20 + variant), cached[0]));
    drain();
  end
endtask

// Finding 7: an invalidate while the fetch is outstanding
task automatic review_invalidate_before_fill();
  $display("review 7: invalidate before the fill");
  set_latencies(4, 20, 150, 180, 4, 10);
  for (int round = 0; round < 4; round++) begin
    word_t word;
    word = fresh_word(round, 70 + round);
    for (int k = 0; k < 3; k++) queue_load(load_on_word(6'(k), word));
    wait_l2_request(word, 400);
    change_word(word, ~model.current(word).value, 1, 0);
    wait_settled();

    // Loads accepted now must see the new word, never the stale fill
    for (int k = 0; k < 3; k++) queue_load(load_on_word(6'(k + 3), word));
    drain();
    if (l2_requests[word] < 2) bench_error($sformatf("word %h not fetched again after the invalidate", word));
  end
endtask

// Finding 7: an invalidate after the fill, while waiters replay
task automatic review_invalidate_after_fill();
  $display("review 7: invalidate between fill and replay");
  for (int delay = 0; delay < 12; delay++) begin
    word_t word;
    set_latencies(4, 20, 20, 20, 4, 10);
    word = fresh_word(delay % 4, 80 + delay);
    for (int k = 0; k < 12; k++) queue_load(load_on_word(6'(k), word));
    wait_l2_fill(word, 400);
    wait_cycles(delay);
    change_word(word, ~model.current(word).value, 1, 0);
    wait_settled();
    for (int k = 0; k < 4; k++) queue_load(load_on_word(6'(k + 12), word));
    drain();
  end
endtask

// Finding 7: invalidate-all with hits and misses in flight
task automatic review_invalidate_all();
  word_t words[$];
  word_t missing[$];
  $display("review 7: invalidate-all");
  set_latencies(4, 30, 6, 20, 4, 10);
  for (int k = 0; k < 48; k++) words.push_back(fresh_word(k % 4, 100 + k / 4));
  warm(words);
  for (int n = 0; n < 200; n++) queue_load(random_load(words, 4, 32));
  wait_cycles(100);
  change_all(words, 1);
  wait_settled();
  for (int n = 0; n < 100; n++) queue_load(random_load(words, 4, 32));
  drain();

  // Invalidate everything with fetches outstanding
  set_latencies(4, 30, 100, 140, 4, 10);
  for (int k = 0; k < 6; k++) missing.push_back(fresh_any());
  queue_load(load_on_word(6'd0, missing[0]));
  for (int n = 0; n < 12; n++) queue_load(random_load(missing, 3, 32));
  wait_l2_request(missing[0], 400);
  wait_cycles(10);
  change_all(missing, 0);
  wait_settled();
  for (int n = 0; n < 12; n++) queue_load(random_load(missing, 3, 32));
  drain();
endtask

// Finding 7: a cached word changed under steady hits
task automatic review_invalidate_hot_word();
  word_t words[$];
  $display("review 7: invalidate of a word in use");
  set_latencies(4, 30, 6, 20, 4, 10);
  for (int k = 0; k < 4; k++) words.push_back(fresh_word(k, 130));
  warm(words);
  for (int n = 0; n < 300; n++) queue_load(random_load(words, 4, 64));
  wait_cycles(120);
  change_word(words[1], ~model.current(words[1]).value, 1, 0);
  wait_cycles(40);
  change_word(words[2], ~model.current(words[2]).value, 1, 0);
  wait_settled();
  for (int n = 0; n < 60; n++) queue_load(random_load(words, 4, 64));
  drain();
endtask

// Finding 7: back-to-back invalidates of changed words while fills keep the banks busy
task automatic review_invalidate_storm();
  word_t cached[$];
  word_t missing[$];
  link_packet packets[$];
  $display("review 7: invalidates among fills");
  set_latencies(4, 20, 2, 10, 4, 10);
  for (int k = 0; k < 32; k++) cached.push_back(fresh_word(k % 4, 170 + k / 4));
  for (int k = 0; k < 48; k++) missing.push_back(fresh_word(k % 4, 180 + k / 4));
  warm(cached);
  for (int n = 0; n < 60; n++) queue_load(random_load(missing, 4, 64));
  wait_cycles(20);

  // Queue every invalidate at once, then settle each word at its own handshake
  for (int k = 0; k < 32; k += 2) begin
    link_packet packet;
    model.change_word(cached[k], ~model.current(cached[k]).value, 1, 0, cycle, NEVER);
    send_packet(inval_word_packet(cached[k]), packet);
    packets.push_back(packet);
  end
  for (int n = 0; n < 40; n++) queue_load(random_load(cached, 4, 64));
  foreach (packets[i]) begin
    wait_packet(packets[i]);
    model.settle_word(cached[2 * i], packets[i].handshake + SETTLE_CYCLES);
  end
  wait_settled();
  for (int n = 0; n < 60; n++) queue_load(random_load(cached, 4, 64));
  drain();
endtask

// An invalidate of a word whose entry waits for the MMU
task automatic review_invalidate_fault();
  $display("review 7: invalidate of a word waiting for a fault reply");
  set_latencies(4, 30, 6, 20, 80, 100);
  for (int round = 0; round < 2; round++) begin
    word_t word;
    int records;
    word = fresh_any();
    model.define_word(word, default_map_word(word), 0, round == 1);
    records = fault_record_count;
    for (int k = 0; k < 4; k++) queue_load(load_on_word(6'(k), word));
    while (fault_record_count == records) @(posedge core_clk);
    invalidate_word(word);
    drain();
  end
endtask

// Finding 3: evictions in one set follow the bank's toggle, which flips at each eviction
task automatic review_eviction_order();
  $display("review 3: eviction order in one set of each bank");
  set_latencies(4, 20, 6, 12, 4, 10);
  for (int bank = 0; bank < 4; bank++) begin
    word_t words[4];
    int fetched[4];
    int set;
    set = 236 + bank;
    foreach (words[k]) words[k] = fresh_word(bank, set);

    // Fill both ways, then evict twice, each step alone in the bank
    for (int k = 0; k < 4; k++) begin
      queue_load(load_on_word(6'(k), words[k]));
      drain();
      if (k == 1) begin
        fetched[0] = l2_requests[words[0]];
        queue_load(load_on_word(6'd8, words[0]));
        drain();
        if (l2_requests[words[0]] != fetched[0])
          bench_error($sformatf("bank %0d set %0d: second word evicted the first while a way was free", bank, set));
      end
    end

    // The two evictions took different ways, so the last two words hit and the first two miss
    foreach (words[k]) fetched[k] = l2_requests[words[k]];
    queue_load(load_on_word(6'd9, words[2]));
    queue_load(load_on_word(6'd10, words[3]));
    drain();
    queue_load(load_on_word(6'd11, words[0]));
    drain();
    queue_load(load_on_word(6'd12, words[1]));
    drain();
    $display("review 3: bank %0d set %0d, fetches after two evictions: %0d %0d %0d %0d", bank, set,
             l2_requests[words[0]] - fetched[0], l2_requests[words[1]] - fetched[1], l2_requests[words[2]] - fetched[2],
             l2_requests[words[3]] - fetched[3]);
    if (l2_requests[words[2]] != fetched[2] || l2_requests[words[3]] != fetched[3])
      bench_error($sformatf("bank %0d set %0d: the second eviction took the way of the first", bank, set));
    if (l2_requests[words[0]] != fetched[0] + 1 || l2_requests[words[1]] != fetched[1] + 1)
      bench_error($sformatf("bank %0d set %0d: a word survived two evictions in a two-way set", bank, set));
  end
endtask

// Link protocol cases

// Send a reply to every entry, which the unit must drop
task automatic stray_replies(bit generation, bit error);
  link_packet packet;
  for (int entry = 0; entry < MISS_ENTRIES; entry++)
    send_packet(fault_reply_packet(generation, 3'(entry), error), packet);
  wait_packet(packet);
endtask

// Replies to entries that are fetching, not waiting for the MMU
task automatic protocol_reply_not_waiting();
  word_t words[$];
  $display("protocol: replies to entries that wait for no reply");
  set_latencies(4, 20, 100, 120, 4, 10);
  stray_replies(expected_generation, 1);
  for (int k = 0; k < 6; k++) words.push_back(fresh_any());
  queue_load(load_on_word(6'd0, words[0]));
  for (int n = 0; n < 12; n++) queue_load(random_load(words, 3, 16));
  wait_l2_request(words[0], 400);
  wait_cycles(10);
  stray_replies(expected_generation, 1);
  stray_replies(expected_generation, 0);
  drain();
endtask

// Replies of the other generation while entries wait for the MMU
task automatic protocol_reply_old_generation();
  word_t words[$];
  int records;
  $display("protocol: replies of the other generation");
  set_latencies(4, 20, 10, 20, 150, 170);
  for (int k = 0; k < 4; k++) begin
    words.push_back(fresh_any());
    model.define_word(words[k], default_map_word(words[k]), 0, 0);
  end
  records = fault_record_count;
  for (int n = 0; n < 8; n++) queue_load(random_load(words, 2, 16));
  while (fault_record_count == records) @(posedge core_clk);
  stray_replies(!expected_generation, 1);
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
endtask

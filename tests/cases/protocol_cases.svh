// Link protocol cases

// Send an error reply to every entry, which the unit must drop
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
  for (int n = 0; n < 12; n++) queue_load(random_load(words, 3, 16));
  wait_l2_request(words[0], 400);
  wait_cycles(10);
  stray_replies(expected_generation, 1);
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

task automatic run_protocol();
  configure(40'h20_0000_0000, 1);
  protocol_reply_not_waiting();
  protocol_reply_old_generation();
  protocol_invalidate_error_entry();
  protocol_ticket_reuse();
endtask

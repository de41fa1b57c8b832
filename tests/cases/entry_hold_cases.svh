// Miss entry hold cases

// Loads that met an entry in error while it was held, by id, and the word whose lanes must fault
load_record fault_watch[int];
word_t fault_watch_word;
longint fault_watch_until;
int fault_watch_bad;
string fault_watch_report;

initial begin
  fault_watch_word = 0;
  fault_watch_until = NEVER;
  fault_watch_bad = 0;
  fault_watch_report = "";
end

// Check that every active lane of a watched load on the word resolves as fault
function automatic void check_fault_lanes(load_record load);
  logic [1:0] lane_status;
  if (load.accepted > fault_watch_until) return;
  for (int i = 0; i < LANES; i++) begin
    lane_status = wb_status[2*i +: 2];
    if (load.mask[i] && word_of(load.address[i]) == fault_watch_word && lane_status !== STATUS_FAULT) begin
      if (fault_watch_bad == 0)
        $sformat(fault_watch_report, ", first load %0d accepted at cycle %0d with lane %0d %b", load.id,
                 load.accepted, i, lane_status);
      fault_watch_bad++;
      return;
    end
  end
endfunction

always @(posedge core_clk) begin
  if (checks_on && wb_valid === 1'b1 && wb_ready && fault_watch.exists(int'(wb_dest))) begin
    check_fault_lanes(fault_watch[int'(wb_dest)]);
    fault_watch.delete(int'(wb_dest));
  end
end

function automatic void queue_fault_load(load_record load);
  fault_watch[load.id] = load;
  queue_load(load);
endfunction

function automatic int records_of(word_t word);
  int count;
  count = 0;
  foreach (fault_records_for[key]) if (key[25:0] == word) count += fault_records_for[key];
  return count;
endfunction

// Start a round on an absent word whose reply is error, and hold the reply once its record is sent
task automatic start_error_word(word_t word, output fault_job job);
  fault_watch_word = word;
  fault_watch_until = NEVER;
  fault_watch_bad = 0;
  fault_watch_report = "";
  model.define_word(word, default_map_word(word), 0, 1);
  mmu_hold = 1;
  queue_fault_load(load_on_word(6'd0, word));
  wait_record(word, 1000, job);
endtask

// Make the page present once the error reply is out, so that a second fetch would show as lanes 00 and 01
function automatic link_packet release_error(fault_job job, bit make_present);
  link_packet reply;
  reply = answer_job(job, 0);
  mmu_hold = 0;
  if (make_present) model.change_word(job.word, default_map_word(job.word), 1, 0, cycle, NEVER);
  return reply;
endfunction

// Expect one fetch and one record of the word, and fault on every watched lane
task automatic check_error_word(string name, word_t word);
  drain();
  $display("%s: word %h fetched %0d times, %0d fault records, %0d watched loads with lanes not 10", name, word,
           fetches_of(word), records_of(word), fault_watch_bad);
  if (fetches_of(word) != 1 || records_of(word) != 1 || fault_watch_bad != 0)
    bench_error($sformatf("%s: word %h fetched %0d times, %0d fault records, %0d loads with lanes not 10%s; expected one fetch, one record and every lane 10",
                          name, word, fetches_of(word), records_of(word), fault_watch_bad, fault_watch_report));
  fault_watch.delete();
  fault_watch_until = NEVER;
endtask

// Loads of other warps on the absent word, one a cycle, until the error reply is taken on the link. A short burst of
// loads on another missing word follows, whose first passes delay the replays behind them.
task automatic hold_error_stream();
  $display("entry hold: loads on an absent word every cycle until its error reply");
  for (int round = 0; round < 9; round++) begin
    word_t word;
    word_t other;
    fault_job job;
    link_packet reply;
    int lead;
    int gap;
    int offered;
    string name;

    set_latencies(4, 20, 6, 12, 2, 4);
    word = fresh_word(round % 4, 140 + round);
    other = fresh_word((round + 1) % 4, 140 + round);
    lead = round / 3;
    gap = 1 + round % 3;
    start_error_word(word, job);

    // Release the reply after a few loads, and offer no more on the word once it is taken
    offered = 0;
    reply = null;
    while (reply == null || !reply.done) begin
      if (reply == null && offered >= lead) reply = release_error(job, round % 2 == 0);
      if (send_queue.size() == 0) begin
        offered++;
        queue_fault_load(load_on_word(6'(offered), word));
      end
      @(posedge core_clk);
    end

    // Watch only the loads accepted up to two cycles after the reply, which has not crossed to the miss table by then
    fault_watch_until = reply.handshake + 2;
    wait_cycles(gap);
    for (int k = 0; k < 10; k++) begin
      if (send_queue.size() == 0) queue_load(load_on_word(6'(32 + k), other));
      @(posedge core_clk);
    end
    name = $sformatf("entry hold, stream round %0d, %0d loads, reply after %0d, other word %0d cycles later", round,
                     offered + 1, lead, gap);
    check_error_word(name, word);
  end
endtask

// A load on an absent word whose replay after the error reply meets a fill or an invalidate in its bank
task automatic hold_busy_bank();
  $display("entry hold: error reply followed by fills or invalidates in the bank");
  for (int round = 0; round < 11; round++) begin
    word_t word;
    word_t others[$];
    fault_job job;
    link_packet reply;
    link_packet packet;
    int bank;
    int fillers;
    string name;

    set_latencies(4, 20, 6, 12, 2, 4);
    bank = round % 4;
    word = fresh_word(bank, 150 + round);
    for (int k = 0; k < 3; k++) others.push_back(fresh_word(bank, 160 + 3 * round + k));
    start_error_word(word, job);

    // Miss three other words of the bank and hold their fills
    if (round < 7) begin
      foreach (others[k]) begin
        l2_fill_held[others[k]] = 1;
        queue_load(load_on_word(6'(1 + k), others[k]));
      end
      foreach (others[k]) wait_l2_request(others[k], 400);
    end

    // Follow the reply with packets of no effect, then two invalidates of other words of the bank
    reply = release_error(job, round % 2 == 1);
    if (round >= 7) begin
      fillers = (round - 6) % 3;
      for (int k = 0; k < fillers; k++) send_packet({4'h9, 60'(k)}, packet);
      for (int k = 0; k < 2; k++) send_packet(inval_word_packet(others[k]), packet);
    end
    wait_packet(reply);

    // Release the fills the round's number of cycles after the reply's handshake
    if (round < 7) begin
      while (cycle < reply.handshake + round) @(posedge core_clk);
      l2_fill_held.delete();
      name = $sformatf("entry hold, fills %0d cycles after the reply", round);
    end else begin
      name = $sformatf("entry hold, invalidates %0d packets after the reply", fillers + 1);
    end
    check_error_word(name, word);
  end
endtask

// A filled entry whose waiting load meets the fill of another word of the set, which then evicts the word
task automatic hold_filled_entry();
  $display("entry hold: a filled entry and a second fill in its set");
  for (int round = 0; round < 4; round++) begin
    word_t cached[$];
    word_t word;
    word_t other;
    link_packet packet;
    int bank;
    int set;
    int delay;

    // Keep every round in one bank. Its victim toggle then changes from round to round, so that the other fill
    // evicts the word in some rounds.
    set_latencies(4, 20, 6, 12, 2, 4);
    bank = 0;
    set = 190 + round;
    delay = round / 2;

    // Empty the cache, then hold one word in the set
    send_packet(inval_all_packet(), packet);
    wait_packet(packet);
    wait_cycles(16);
    cached.push_back(fresh_word(bank, set));
    warm(cached);

    // Miss two more words of the set from two warps, and hold both fills
    word = fresh_word(bank, set);
    other = fresh_word(bank, set);
    l2_fill_held[word] = 1;
    l2_fill_held[other] = 1;
    queue_load(load_on_word(6'd1, word));
    queue_load(load_on_word(6'd2, other));
    wait_l2_request(word, 400);
    wait_l2_request(other, 400);
    wait_cycles(10);

    // Let the word's fill in, then the other fill the round's delay after it
    l2_fill_held.delete(word);
    wait_l2_fill(word, 400);
    wait_cycles(delay);
    l2_fill_held.delete(other);
    drain();
    $display("entry hold, filled round %0d: fill of the other word %0d cycles after, word %h fetched %0d times", round,
             delay, word, fetches_of(word));
    if (fetches_of(word) != 1)
      bench_error($sformatf("entry hold, filled round %0d: word %h fetched %0d times, expected once with its load resolving from the entry",
                            round, word, fetches_of(word)));
  end
endtask

task automatic run_entry_hold();
  configure(40'h66_0000_0000, 1);
  hold_error_stream();
  hold_busy_bank();
  hold_filled_entry();
endtask

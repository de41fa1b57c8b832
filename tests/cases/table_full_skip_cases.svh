// Full table skip cases

// Cycles allowed from the release of the held fills until every load is written back. The budget takes the ten
// fetched words one after another at 30 cycles each for L2 latency and install (300), four passes of each of
// the 32 loads at one a cycle (128), 32 cycles of lookup, L1 and return, and 32 writebacks. That is 492 cycles,
// rounded up to 500.
localparam int SKIP_DRAIN_BOUND = 500;

// Wait for every load to be written back, and stop the run if that takes longer than the bound
task automatic wait_loads_bounded(string name, int bound);
  longint start;
  start = cycle;
  while (loads.size() > 0 && cycle < start + longint'(bound)) @(posedge core_clk);
  if (loads.size() == 0) begin
    $display("%s: every load written back %0d cycles after the fills were released", name, cycle - start);
  end else begin
    report_state();
    fail_now($sformatf("%s: %0d loads still outstanding %0d cycles after the fills were released, expected none",
                       name, loads.size(), bound));
  end
endtask

// Loads on a, b and one of eight held words, with the held word's lanes after those of a and b. The held words
// take every entry first, and invalidates keep the bank of a or b busy during the loads' first passes, so that a
// load waits on its held word's entry with a and b unresolved. An invalidate leaves its bank free for a cycle
// before the next, so three loads a held word, one a cycle, make sure that every entry gets such a load.
task automatic skip_full_table();
  $display("full table skip: loads on a, b and a held word behind a full miss table");
  for (int round = 0; round < 2; round++) begin
    word_t word_a;
    word_t word_b;
    word_t held[$];
    word_t streamed[$];
    link_packet packets[$];
    link_packet packet;
    int busy_bank;
    int taken;
    int once;
    string name;

    set_latencies(4, 20, 6, 20, 4, 10);
    busy_bank = 1 - round;
    word_a = fresh_word(0, 40 + round);
    word_b = fresh_word(1, 40 + round);
    for (int k = 0; k < MISS_ENTRIES; k++) held.push_back(fresh_word(2, 50 + 8 * round + k));
    for (int k = 0; k < 48; k++) streamed.push_back(fresh_word(busy_bank, 70 + k));
    name = $sformatf("full table skip, round %0d, bank %0d busy", round, busy_bank);

    // Take every entry with the held words
    foreach (held[k]) begin
      l2_fill_held[held[k]] = 1;
      queue_load(load_on_word(6'(k), held[k]));
    end
    wait_sent();
    wait_fetches_held(MISS_ENTRIES, 400);

    // Queue invalidates of unused words in the busy bank, and let eight go ahead of the loads
    foreach (streamed[k]) begin
      send_packet(inval_word_packet(streamed[k]), packet);
      packets.push_back(packet);
    end
    wait_packet(packets[7]);

    // Send three loads a held word
    for (int n = 0; n < 3 * MISS_ENTRIES; n++) begin
      word_t three[$];
      three.push_back(word_a);
      three.push_back(word_b);
      three.push_back(held[n / 3]);
      queue_load(load_in_lane_order(6'(MISS_ENTRIES + n), three));
    end
    wait_sent();
    taken = 0;
    foreach (packets[k]) if (packets[k].done) taken++;
    $display("%s: %0d loads sent by cycle %0d, %0d of %0d invalidates taken", name, 3 * MISS_ENTRIES, cycle,
             taken, packets.size());

    // Let the invalidates finish before any fill returns
    wait_packet(packets[packets.size() - 1]);
    wait_cycles(20);
    if (fetches_of(word_a) != 0 || fetches_of(word_b) != 0)
      bench_error($sformatf("%s: a fetched %0d times and b %0d times with the table full, expected none", name,
                            fetches_of(word_a), fetches_of(word_b)));

    // Release the held fills
    l2_fill_held.delete();
    wait_loads_bounded(name, SKIP_DRAIN_BOUND);
    drain();

    // Expect one fetch of each word
    once = 0;
    foreach (held[k]) if (fetches_of(held[k]) == 1) once++;
    $display("%s: a fetched %0d times, b %0d times, %0d of %0d held words once", name, fetches_of(word_a),
             fetches_of(word_b), once, held.size());
    if (fetches_of(word_a) != 1 || fetches_of(word_b) != 1)
      bench_error($sformatf("%s: a fetched %0d times and b %0d times, expected once each", name,
                            fetches_of(word_a), fetches_of(word_b)));
    foreach (held[k])
      if (fetches_of(held[k]) != 1)
        bench_error($sformatf("%s: held word %h fetched %0d times, expected once", name, held[k],
                              fetches_of(held[k])));
  end
endtask

task automatic run_table_full_skip();
  configure(40'h67_0000_0000, 1);
  skip_full_table();
endtask

// Hit latency cases

// Hit on a cached word of bank 0 and, three times in four, one of bank 1
function automatic load_record one_pass_hit(logic [5:0] warp, word_t bank0[$], word_t bank1[$]);
  word_t chosen[$];
  load_record load;
  chosen.push_back(bank0[$urandom % bank0.size()]);
  if ($urandom % 4 != 0) chosen.push_back(bank1[$urandom % bank1.size()]);
  if ($urandom % 2 == 1) chosen.reverse();
  load = load_over(warp, chosen, random_mask());
  if (load.passes(LOOKUP_SLOTS) > 1) bench_error($sformatf("hit of warp %0d built to need more than one pass", warp));
  return load;
endfunction

// Miss on one to three new words of banks 2 and 3
// Keep these words out of banks 0 and 1, so that their fills never take a bank that the hits look up.
function automatic load_record replaying_load(ref int next_set);
  word_t chosen[$];
  int count;
  count = random_range(1, 3);
  for (int k = 0; k < count; k++) begin
    chosen.push_back(fresh_word(2 + $urandom % 2, next_set));
    next_set = (next_set + 11) % 256;
  end
  return load_over(6'(32 + $urandom % 32), chosen, 32'hffff_ffff);
endfunction

// Check each one-pass hit against the 8 cycles once all are written back
// Call it only where l1req_ready stays high, because a stalled L1 port adds to the latency.
task automatic check_one_pass(load_record hits[$], string name);
  longint latency;
  longint worst;
  int late;

  worst = 0;
  late = 0;
  foreach (hits[i]) begin
    latency = hits[i].issued - hits[i].accepted;
    if (latency > worst) worst = latency;
    if (latency > hit_latency_max) hit_latency_max = latency;
    if (latency > 8) begin
      late++;
      if (late <= 2)
        bench_error($sformatf("%s: one-pass load %0d of warp %0d accepted at edge %0d reached the L1 at edge %0d, %s",
                              name, hits[i].id, hits[i].warp, hits[i].accepted, hits[i].issued,
                              $sformatf("%0d cycles, expected at most 8", latency)));
    end
  end

  $display("workload: %s, %0d one-pass loads, worst %0d cycles to the L1, %0d above 8", name, hits.size(), worst,
           late);
  if (late > 0)
    bench_error($sformatf("%s: %0d of %0d one-pass loads above the 8-cycle hit limit, worst %0d", name, late,
                          hits.size(), worst));
endtask

// One-pass hits back to back, with about one load in seven replaying on words that miss
task automatic workload_mixed_hits(word_t bank0[$], word_t bank1[$]);
  load_record hits[$];
  int replaying;
  int next_set;

  set_latencies(8, 24, 8, 24, 4, 10);
  replaying = 0;
  next_set = 3;
  for (int n = 0; n < 360; n++) begin
    load_record load;
    if ($urandom % 100 < 15) begin
      load = replaying_load(next_set);
      replaying++;
    end else begin
      load = one_pass_hit(6'(n % 32), bank0, bank1);
      hits.push_back(load);
    end
    queue_load(load);
  end
  $display("workload: mixed phase, %0d one-pass hits and %0d loads that miss and replay", hits.size(), replaying);
  drain();
  check_one_pass(hits, "mixed phase");
endtask

// Park loads on one missing word, then let its fill wake them all while hits arrive every cycle
task automatic workload_parked_release(word_t bank0[$], word_t bank1[$]);
  int parked_counts[3] = '{8, 20, 37};

  set_latencies(8, 8, 8, 24, 4, 10);
  foreach (parked_counts[round]) begin
    word_t missing;
    load_record hits[$];
    string name;

    // Park the loads with their fill held
    missing = fresh_word(2 + round % 2, 40 + round);
    l2_hold = 1;
    for (int k = 0; k < parked_counts[round]; k++) queue_load(load_on_word(6'(32 + k % 32), missing));
    wait_sent();
    wait_l2_request(missing, 200);
    wait_cycles(20);

    // Release the fill once the hits are streaming
    for (int n = 0; n < 120; n++) begin
      load_record load;
      load = one_pass_hit(6'(n % 32), bank0, bank1);
      hits.push_back(load);
      queue_load(load);
    end
    while (hits[30].accepted < 0) @(posedge core_clk);
    l2_hold = 0;
    drain();

    name = $sformatf("%0d loads released by one fill", parked_counts[round]);
    check_one_pass(hits, name);
  end
endtask

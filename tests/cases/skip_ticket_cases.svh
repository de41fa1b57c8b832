// Full table skip at one ticket

localparam int PROBE_TICKET = 49;
localparam int PROBE_ROUNDS = 4;

// Cycles allowed after e's fill for a probe that met bank 2 free to fetch a or b, and for the refill loads' fetches.
// Either takes about 40 cycles: the install, up to eight picks, two passes of 10 cycles and the fetch. The window is
// twice that.
localparam int PROBE_SETTLE_BOUND = 80;

// Cycles allowed from the handshake of h's fill to a fetch of a, b or c. The budget takes 4 cycles for the bank update
// that fills h's entry, 7 picks for the six loads parked on h and the probe, three probe passes of 10 cycles from pick
// to pick (b and a find the table full, c finds it full and h is taken, b or a gets the freed entry), 2 cycles to free
// the entry and register it as free, and 6 cycles from the allocation at C6 to the L2 handshake. That is 49 cycles,
// doubled to 100 for pipeline holds.
localparam int PROBE_FETCH_BOUND = 100;

// Cycles allowed from the release of every held fill until every load is written back. The budget takes four fetches
// one after another at 30 cycles each for L2 latency and install (120), one replay each of the 54 loads at one a cycle
// (54), six more probe passes of 10 cycles (60), and 20 cycles of L1 latency with 54 writebacks (74). That is 308
// cycles, rounded up to 320.
localparam int PROBE_DRAIN_BOUND = 320;

// Wait for a first fetch of any of the given words
task automatic wait_any_fetch(word_t words[$], int bound, output bit seen, output word_t fetched, output int waited);
  seen = 0;
  fetched = 0;
  for (waited = 0; waited <= bound; waited++) begin
    foreach (words[k])
      if (!seen && fetches_of(words[k]) != 0) begin
        seen = 1;
        fetched = words[k];
      end
    if (seen) break;
    @(posedge core_clk);
  end
endtask

// Each replay queue entry keeps its own full-table bits, and this case checks the bank 2 bit of entry 49. Parked loads
// hold tickets 0 to 48, so the probe takes ticket 49. It must come to wait on h's entry while a, b and c find the miss
// table full, and releasing h alone must then free h's entry and give a, b or c a fetch. The probe's lanes run e, b, a,
// c, h, with a in bank 2, b in bank 0, e and c in bank 1 and h in bank 3. Its first pass takes e's entry and finds the
// table full for b. Once e is filled, the replay skips bank 0, and if the installs of three bank 2 words released
// behind e keep bank 2 busy, it looks up e and h. If it meets bank 2 free instead, a finds no entry and the probe soon
// fetches a or b. The round sees that fetch, and the next round puts one more load on e ahead of the probe, which moves
// the probe's replay by a cycle.
task automatic skip_probe_round(int ahead, output bit held_on_h);
  word_t word_a;
  word_t word_b;
  word_t word_c;
  word_t word_e;
  word_t word_h;
  word_t busy_words[$];
  word_t others[$];
  word_t probe_words[$];
  word_t unfetched[$];
  word_t refills[$];
  word_t fetched;
  load_record probe;
  int warp;
  int waited;
  int taken;
  bit seen;
  string name;

  name = $sformatf("probe ticket, %0d loads on e", ahead);
  set_latencies(4, 20, 6, 20, 4, 10);
  word_a = fresh_word(2, 90 + ahead);
  word_b = fresh_word(0, 90 + ahead);
  word_c = fresh_word(1, 90 + ahead);
  word_e = fresh_word(1, 100 + ahead);
  word_h = fresh_word(3, 90 + ahead);
  for (int k = 0; k < 3; k++) busy_words.push_back(fresh_word(2, 110 + 4 * ahead + k));
  for (int k = 0; k < 3; k++) others.push_back(fresh_word(k == 1 ? 3 : 0, 130 + 4 * ahead + k));
  unfetched.push_back(word_a);
  unfetched.push_back(word_b);
  unfetched.push_back(word_c);

  // Fill the table and take tickets 0 to 48 with parked loads
  l2_fill_held[word_e] = 1;
  l2_fill_held[word_h] = 1;
  foreach (busy_words[k]) l2_fill_held[busy_words[k]] = 1;
  foreach (others[k]) l2_fill_held[others[k]] = 1;
  warp = 0;
  for (int n = 0; n < ahead; n++) queue_load(load_on_word(6'(warp++), word_e));
  foreach (busy_words[k]) queue_load(load_on_word(6'(warp++), busy_words[k]));
  for (int n = 0; n < 6; n++) queue_load(load_on_word(6'(warp++), word_h));
  while (warp < PROBE_TICKET) begin
    queue_load(load_on_word(6'(warp), others[warp % others.size()]));
    warp++;
  end
  wait_sent();
  wait_fetches_held(MISS_ENTRIES, 400);
  if (loads.size() != PROBE_TICKET)
    fail_now($sformatf("%s: %0d loads outstanding before the probe, expected %0d", name, loads.size(),
                       PROBE_TICKET));

  // Send the probe
  probe_words.push_back(word_e);
  probe_words.push_back(word_b);
  probe_words.push_back(word_a);
  probe_words.push_back(word_c);
  probe_words.push_back(word_h);
  probe = load_in_lane_order(6'(PROBE_TICKET), probe_words);
  queue_load(probe);
  wait_sent();

  // Let its first pass park
  wait_cycles(30);
  $display("%s: probe accepted at cycle %0d behind %0d parked loads", name, probe.accepted, PROBE_TICKET);

  // Release e, then the bank 2 words
  l2_fill_held.delete(word_e);
  wait_l2_fill(word_e, 200);
  foreach (busy_words[k]) l2_fill_held.delete(busy_words[k]);

  // A fetch now means the probe met bank 2 free and needed a new entry
  wait_any_fetch(unfetched, PROBE_SETTLE_BOUND, seen, fetched, waited);
  held_on_h = !seen;
  if (seen) begin
    $display("%s: fetch of %h %0d cycles after e's fill, so the replay met bank 2 free", name, fetched, waited);
  end else begin
    // Take the freed entries again
    for (int k = 0; k < 4; k++) begin
      refills.push_back(fresh_word(0, 150 + 4 * ahead + k));
      l2_fill_held[refills[k]] = 1;
      queue_load(load_on_word(6'(PROBE_TICKET + 1 + k), refills[k]));
    end
    wait_sent();
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      taken = 0;
      foreach (refills[k]) taken += fetches_of(refills[k]);
    end while (taken < refills.size() && waited < PROBE_SETTLE_BOUND);
    foreach (unfetched[k])
      if (fetches_of(unfetched[k]) != 0) held_on_h = 0;
    if (taken != refills.size() || !held_on_h) begin
      held_on_h = 0;
      $display("%s: %0d of %0d refill words fetched, so the table was not left full", name, taken, refills.size());
    end
  end

  if (held_on_h) begin
    // Release h alone and expect a fetch for a, b or c while the other fills stay held
    $display("%s: table full, the probe waits on h, releasing h at cycle %0d", name, cycle);
    l2_fill_held.delete(word_h);
    wait_l2_fill(word_h, 200);
    wait_any_fetch(unfetched, PROBE_FETCH_BOUND, seen, fetched, waited);
    if (seen)
      $display("%s: fetch of %h %0d cycles after h's fill", name, fetched, waited);
    else
      bench_error($sformatf("%s: no fetch of a, b or c within %0d cycles of h's fill with the other fills held, %s",
                            name, PROBE_FETCH_BOUND, "expected one once the probe has taken h"));
  end

  // Release the rest
  l2_fill_held.delete();
  wait_loads_bounded(name, PROBE_DRAIN_BOUND);
  drain();

  // Check the probe's ticket and the fetch counts
  if (probe.ticket != PROBE_TICKET)
    fail_now($sformatf("%s: probe load got ticket %0d, expected %0d", name, probe.ticket, PROBE_TICKET));
  $display("%s: probe had ticket %0d, a, b, c, e and h fetched %0d, %0d, %0d, %0d and %0d times", name, probe.ticket,
           fetches_of(word_a), fetches_of(word_b), fetches_of(word_c), fetches_of(word_e), fetches_of(word_h));
  foreach (probe_words[k])
    if (fetches_of(probe_words[k]) != 1)
      bench_error($sformatf("%s: probe word %h fetched %0d times, expected once", name, probe_words[k],
                            fetches_of(probe_words[k])));
endtask

task automatic skip_probe_ticket();
  bit held_on_h;
  $display("probe ticket: load with ticket %0d waits on a held entry behind a full miss table", PROBE_TICKET);
  held_on_h = 0;
  for (int ahead = 1; ahead <= PROBE_ROUNDS && !held_on_h; ahead++) skip_probe_round(ahead, held_on_h);
  if (!held_on_h)
    fail_now($sformatf("probe ticket: the probe never waited on h in %0d rounds, expected at least one",
                       PROBE_ROUNDS));
endtask

task automatic run_skip_ticket();
  configure(40'h68_0000_0000, 1);
  skip_probe_ticket();
endtask

// Offer cases

// An MMU reset whose pin falls 0 to 13 cycles after a load on an uncached word is accepted, so that the word's
// fetch is offered before the reset, in its first cycles, or only once the ports are open again. A fetch already
// offered when the reset's invalidate-all comes is stale, and the word is fetched again. A fetch first offered after
// the reset must go out once.
task automatic offer_fetch_in_mmu_reset();
  logic [39:0] watched_address;
  longint first_offer;
  longint fall;
  bit watching;
  int cases;
  int early_cases;
  int late_cases;
  int failed_cases;

  $display("offer: MMU reset of 9 link cycles, falling 0 to 13 cycles after a load on an uncached word");
  set_latencies(4, 20, 20, 20, 4, 10);
  cases = 0;
  early_cases = 0;
  late_cases = 0;
  failed_cases = 0;

  // Watch the port for the first offer of the watched word, and for the pin falling
  watching = 1;
  first_offer = -1;
  fall = -1;
  fork
    while (watching) begin
      @(posedge core_clk);
      if (first_offer < 0 && l2req_valid === 1'b1 && l2req_addr === watched_address) first_offer = cycle;
      if (fall < 0 && !mmu_rst_n) fall = cycle;
    end
  join_none

  // Start each round in another core cycle of the clocks' common period of 3.75 ns, since the reset pin can only
  // fall on an MMU clock edge and one round alone misses some offsets
  for (int phase = 0; phase < 4; phase++) begin
    for (int offset = 0; offset <= 12; offset++) begin
      word_t word;
      load_record load;
      longint opened;
      int expected;
      string offer_time;

      cases++;
      word = fresh_word(offset % 4, 120 + 13 * phase + offset);
      watched_address = map_address(l2_base, word);
      first_offer = -1;
      fall = -1;
      load = load_on_word(6'(offset), word);
      while (cycle % 4 != phase) @(posedge core_clk);
      queue_load(load);
      wait_cycles(offset);

      reset_in_traffic = 1;
      mmu_reset(9);
      reset_in_traffic = 0;
      opened = last_mmu_reset_release;
      check_first_transfers();
      drain();
      wait_neighbours_idle();

      // Expect a refetch only when the fetch was on the port before the ports closed
      if (first_offer < 0) begin
        bench_error($sformatf("word %h never offered on the L2 port", word));
        failed_cases++;
        continue;
      end
      if (first_offer < opened) begin
        expected = 2;
        early_cases++;
        if (first_offer < fall) offer_time = $sformatf("%0d cycles before mmu_rst_n fell", fall - first_offer);
        else offer_time = $sformatf("%0d cycles after mmu_rst_n fell", first_offer - fall);
      end else begin
        expected = 1;
        late_cases++;
        offer_time = $sformatf("%0d cycles after mmu_rst_n rose", first_offer - opened);
      end
      $display("offer: pin fell %0d cycles after the load, fetch first offered %s, %0d fetches",
               fall - load.accepted, offer_time, fetches_of(word));
      if (fetches_of(word) != expected) begin
        bench_error($sformatf("word %h fetched %0d times, expected %0d, pin fell %0d cycles after the load, fetch first offered %s",
                              word, fetches_of(word), expected, fall - load.accepted, offer_time));
        failed_cases++;
      end
    end
  end

  // Let the watcher see the flag and end
  watching = 0;
  wait_cycles(2);

  $display("offer: %0d cases, %0d with the fetch offered before the ports closed, %0d after, %0d failed",
           cases, early_cases, late_cases, failed_cases);
  if (early_cases == 0 || late_cases == 0) bench_error("the sweep missed one side of the reset");
endtask

// Run after a case that has configured and enabled the map
task automatic run_offer();
  offer_fetch_in_mmu_reset();
endtask

// Coverage cases

// Miss eight absent words with one load each, and hold their fills once every fetch is out
task automatic miss_absent_words(int warp_base, int set_base);
  int waited;
  l2_hold = 1;
  for (int k = 0; k < MISS_ENTRIES; k++) begin
    word_t words[$];
    words.push_back(fresh_word(k % 4, set_base + k / 4));
    model.define_word(words[0], default_map_word(words[0]), 0, 0);
    queue_load(load_over(6'(warp_base + k), words, 32'hffff_ffff));
  end
  wait_sent();
  waited = 0;
  while (l2_queue.size() < MISS_ENTRIES && waited < 1000) begin
    @(posedge core_clk);
    waited++;
  end
  if (l2_queue.size() < MISS_ENTRIES)
    bench_error($sformatf("only %0d of %0d fetches of absent words sent", l2_queue.size(), MISS_ENTRIES));
endtask

// An MMU reset that falls while absent map words are still arriving from the L2.
// A fill taken in the first cycles of the reset must end as a fill taken just before it, so its lanes resolve as fault
// or from the map word once it is fetched again. The reset falls at four offsets from the start of the fills, so that
// one of them meets the cycle in which the MMU side is seen in reset.
task automatic coverage_fill_in_mmu_reset();
  int window_fills;
  $display("coverage: absent fills arriving as the MMU reset falls");
  set_latencies(4, 20, 2, 4, 4, 20);
  window_fills = 0;

  for (int offset = 0; offset < 4; offset++) begin
    miss_absent_words(48, 200 + 2 * offset);

    // Let the fills stream, then reset the MMU side in their midst
    l2_hold = 0;
    wait_cycles(offset);
    fork
      begin
        int fills_before;
        wait (!mmu_rst_n);
        fills_before = absent_fill_count;
        wait_cycles(6);
        window_fills += absent_fill_count - fills_before;
      end
    join_none
    reset_in_traffic = 1;
    mmu_reset(10);
    reset_in_traffic = 0;
    check_first_transfers();
    drain();
  end

  $display("coverage: %0d absent fills taken within six cycles of an MMU reset falling", window_fills);
  if (window_fills == 0) bench_error("no fill arrived in the first cycles of an MMU reset");
endtask

// An invalidate-all that meets a burst of absent fills.
// The invalidate is sent at ten offsets from the start of the fills, so that it meets entries before their fill, after
// the fill with the fault record still queued in the unit, and after the record has gone to the MMU.
task automatic coverage_inval_all_in_fault_burst();
  int records_before;
  int fills_before;
  $display("coverage: invalidate-all amid a burst of absent fills");
  set_latencies(4, 20, 2, 4, 4, 20);
  records_before = fault_record_count;
  fills_before = absent_fill_count;

  for (int offset = 0; offset < 10; offset++) begin
    link_packet packet;
    miss_absent_words(32, 160 + 2 * offset);

    // Release the fills and send the invalidate a few cycles later
    l2_hold = 0;
    wait_cycles(offset);
    send_packet(inval_all_packet(), packet);
    wait_packet(packet);
    drain();
  end

  $display("coverage: %0d absent fills and %0d fault records", absent_fill_count - fills_before,
           fault_record_count - records_before);
endtask

// Run after a case that has configured and enabled the map
task automatic run_coverage();
  coverage_fill_in_mmu_reset();
  coverage_inval_all_in_fault_burst();
endtask

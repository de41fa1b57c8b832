// Lookup slot cases

// Allow 10 cycles on top of the hit path for a second pass, which parks at C6, is picked, reads its lanes back and
// runs C1 to C7 again. A third pass would add as many again.
localparam int SECOND_PASS_CYCLES = 18;

// Send one load alone and check its latency against the passes it needs
task automatic send_timed_alone(load_record load, string name);
  int needed;
  longint latency;
  needed = load.passes(LOOKUP_SLOTS);
  queue_load(load);
  drain();
  latency = load.issued - load.accepted;
  $display("slots: %s, mask %h, %0d passes, %0d cycles to the L1", name, load.mask, needed, latency);
  if (needed == 1 && latency > 8)
    bench_error($sformatf("%s took %0d cycles to the L1, above the hit path's 8", name, latency));
  if (needed == 2 && (latency <= 8 || latency > SECOND_PASS_CYCLES))
    bench_error($sformatf("%s took %0d cycles to the L1, expected a second pass within %0d", name, latency,
                          SECOND_PASS_CYCLES));
endtask

// Loads over two, three and four cached words, one a bank, and over two words of one bank
task automatic slot_second_pass();
  word_t banked[$];
  word_t other_in_bank;
  word_t words[$];
  int fetched[$];
  load_record load;

  $display("slots: loads over more cached words than the %0d slots", LOOKUP_SLOTS);
  set_latencies(8, 8, 6, 12, 4, 10);
  for (int bank = 0; bank < 4; bank++) banked.push_back(fresh_word(bank, 120 + bank));
  other_in_bank = fresh_word(0, 124);
  words = banked;
  words.push_back(other_in_bank);
  warm(words);
  wait_cycles(20);
  foreach (words[k]) fetched.push_back(fetches_of(words[k]));

  // Send each shape alone, so that its latency shows the passes it took
  for (int shape = 0; shape < 9; shape++) begin
    string name;
    words.delete();
    case (shape)
      0: begin
        words.push_back(banked[2]);
        words.push_back(banked[0]);
        name = "two words striped";
      end
      1: begin
        words.push_back(banked[1]);
        words.push_back(banked[0]);
        words.push_back(banked[3]);
        name = "three words striped";
      end
      2: begin
        words = banked;
        name = "four words striped";
      end
      3: begin
        words.push_back(banked[3]);
        words.push_back(banked[1]);
        words.push_back(banked[2]);
        words.push_back(banked[0]);
        name = "four words in lane order";
      end
      4: begin
        words = banked;
        name = "four words, lanes on two of them active";
      end
      5: begin
        words = banked;
        name = "four words, lanes on three of them active";
      end
      6: begin
        words.push_back(banked[2]);
        name = "three words, one lane on the last";
      end
      7: begin
        words.push_back(banked[0]);
        words.push_back(other_in_bank);
        name = "two words in one bank";
      end
      default: begin
        words = banked;
        name = "four words at random lanes";
      end
    endcase

    load = new_load(6'(shape));
    load.mask = 32'hffff_ffff;
    if (shape == 3) load.in_lane_order(words);
    else if (shape == 8) load.spread(words);
    else load.stripe(words, 8 * shape);
    if (shape == 4) load.mask = 32'haaaa_aaaa;
    if (shape == 5) load.mask = 32'hdddd_dddd;

    // Put lanes 16 to 30 on a second word and lane 31 alone on a third
    if (shape == 6) begin
      for (int i = 16; i < 31; i++) load.address[i] = make_address(banked[3], 6'(i), 16'h0100);
      load.address[31] = make_address(banked[1], 6'd31, 16'h0ff0);
    end
    send_timed_alone(load, name);
  end

  // Mix two-pass loads with hits, in one warp and across warps, back to back
  for (int n = 0; n < 120; n++) begin
    word_t chosen[$];
    int count;
    count = (n % 3 == 0) ? 2 : 3 + n % 2;
    for (int k = 0; k < count; k++) chosen.push_back(banked[(n + k) % 4]);
    queue_load(load_over(6'(n % 6), chosen, random_mask()));
  end
  drain();

  // Every lane resolved from the cache, so no word was fetched again
  foreach (fetched[k]) begin
    word_t word;
    word = k < 4 ? banked[k] : other_in_bank;
    if (fetches_of(word) != fetched[k])
      bench_error($sformatf("word %h fetched again by loads that only needed a second pass", word));
  end
endtask

task automatic run_slots();
  configure(40'h21_0000_0000, 1);
  slot_second_pass();
endtask

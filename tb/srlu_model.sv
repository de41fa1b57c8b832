// Load unit reference model

`timescale 1ns/1ps

package srlu_model;

  localparam int LANES = 32;
  localparam int TICKETS = 64;
  localparam int MISS_ENTRIES = 8;
  localparam int L1_LATENCY_BOUND = 52;

  // Keep equal to the default of LOOKUP_SLOTS in the RTL. The bench may not override or read the design's
  // parameters, so the value is repeated here, and the slot case fails when the two differ.
  localparam int LOOKUP_SLOTS = 2;

  // Settling time of a configuration packet, counted from its link handshake
  localparam longint SETTLE_CYCLES = 64;

  // Lane status codes
  localparam logic [1:0] STATUS_RESIDENT = 2'b00;
  localparam logic [1:0] STATUS_NONRESIDENT = 2'b01;
  localparam logic [1:0] STATUS_FAULT = 2'b10;
  localparam logic [1:0] STATUS_INACTIVE = 2'b11;

  // Link opcodes
  localparam logic [3:0] OP_SET_BASE = 4'h1;
  localparam logic [3:0] OP_SET_ENABLE = 4'h2;
  localparam logic [3:0] OP_INVAL_WORD = 4'h3;
  localparam logic [3:0] OP_INVAL_ALL = 4'h4;
  localparam logic [3:0] OP_FAULT_REPLY = 4'h5;
  localparam logic [3:0] OP_FAULT_RECORD = 4'h8;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  typedef logic [47:0] address_t;
  typedef logic [25:0] word_t;
  typedef logic [63:0] map_word_t;

  // Address fields
  function automatic word_t word_of(address_t address);
    return address[47:22];
  endfunction

  function automatic logic [5:0] tile_of(address_t address);
    return address[21:16];
  endfunction

  function automatic address_t make_address(word_t word, logic [5:0] tile, logic [15:0] offset);
    return {word, tile, offset};
  endfunction

  function automatic word_t make_word(logic [15:0] tag, logic [7:0] set, logic [1:0] bank);
    return {tag, set, bank};
  endfunction

  function automatic logic [39:0] map_address(logic [39:0] base, word_t word);
    return base + {11'd0, word, 3'b000};
  endfunction

  // Mix a value so that neighbouring inputs give unrelated bits
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  // Data that the L1 holds for a lane address
  function automatic logic [31:0] lane_data(address_t address);
    logic [63:0] h;
    h = mix64({16'h51a7, address});
    return h[31:0] ^ h[63:32];
  endfunction

  // Map word of an index that no case has written
  function automatic map_word_t default_map_word(word_t word);
    return mix64({38'h2b_c0de_7701, word});
  endfunction

  // Link packets
  function automatic logic [63:0] set_base_packet(logic [39:0] base);
    return {OP_SET_BASE, 20'd0, base};
  endfunction

  function automatic logic [63:0] set_enable_packet(bit enable);
    return {OP_SET_ENABLE, 59'd0, enable};
  endfunction

  function automatic logic [63:0] inval_word_packet(word_t word);
    return {OP_INVAL_WORD, 34'd0, word};
  endfunction

  function automatic logic [63:0] inval_all_packet();
    return {OP_INVAL_ALL, 60'd0};
  endfunction

  // Bit 59 is ignored by the unit. The bench fills it with the core generation bit.
  function automatic logic [63:0] fault_reply_packet(logic [7:0] link_generation, bit bit59, logic [2:0] entry,
                                                     bit error);
    return {OP_FAULT_REPLY, bit59, entry, link_generation, 47'd0, error};
  endfunction

  // Fault record fields
  function automatic logic [2:0] record_entry(logic [63:0] data);
    return data[58:56];
  endfunction

  function automatic logic [7:0] record_link_generation(logic [63:0] data);
    return data[55:48];
  endfunction

  function automatic bit record_well_formed(logic [63:0] data);
    return data[63:60] == OP_FAULT_RECORD && data[59] == 1'b0 && data[47:26] == 22'd0;
  endfunction

  // One load as the bench issued it
  class load_record;
    int id;
    logic [5:0] warp;
    logic [15:0] dest;
    address_t address[LANES];
    logic [31:0] mask;
    longint accepted;
    longint issued;
    longint returned;
    bit sent_to_l1;
    bit returned_from_l1;
    logic [31:0] l1_mask;
    logic [5:0] ticket;
    bit generation;
    bit timed;
    longint view_from;

    function new(int id);
      this.id = id;
      dest = id[15:0];
      warp = 0;
      mask = 0;
      accepted = -1;
      issued = -1;
      returned = -1;
      sent_to_l1 = 0;
      returned_from_l1 = 0;
      l1_mask = 0;
      ticket = 0;
      generation = 0;
      timed = 0;
      view_from = -1;
      foreach (address[i]) address[i] = 0;
    endfunction

    // Spread the lanes over the given words, at random tiles and offsets
    function void spread(word_t words[$]);
      for (int i = 0; i < LANES; i++)
        address[i] = make_address(words[$urandom % words.size()], 6'($urandom), 16'($urandom));
    endfunction

    // Put lane i on word i modulo the count, at tile base plus i
    function void stripe(word_t words[$], int tile_base);
      for (int i = 0; i < LANES; i++)
        address[i] = make_address(words[i % words.size()], 6'(tile_base + i), 16'($urandom));
    endfunction

    // Put the lanes in order over the words, the first word on lane 0 and the last on lane 31
    function void in_lane_order(word_t words[$]);
      for (int i = 0; i < LANES; i++)
        address[i] = make_address(words[i * words.size() / LANES], 6'($urandom), 16'($urandom));
    endfunction

    // Count the lookup passes that the load needs with every word cached and no bank busy. Each pass takes, for
    // each bank, the word of the first active lane still uncovered, and grants up to the given slots in lane order.
    function int passes(int slots);
      logic [31:0] uncovered;
      int first_lane[4];
      bit granted[4];
      int ahead;
      int bank;
      int count;

      uncovered = mask;
      count = 0;
      while (uncovered != 0) begin
        foreach (first_lane[b]) first_lane[b] = LANES;
        for (int i = LANES - 1; i >= 0; i--)
          if (uncovered[i]) first_lane[address[i][23:22]] = i;

        foreach (granted[b]) begin
          ahead = 0;
          foreach (first_lane[other])
            if (first_lane[other] < first_lane[b]) ahead++;
          granted[b] = first_lane[b] < LANES && ahead < slots;
        end

        for (int i = 0; i < LANES; i++) begin
          bank = address[i][23:22];
          if (uncovered[i] && granted[bank] && word_of(address[i]) == word_of(address[first_lane[bank]]))
            uncovered[i] = 0;
        end
        count++;
      end
      return count;
    endfunction

    function logic [1535:0] packed_address();
      logic [1535:0] bus;
      for (int i = 0; i < LANES; i++) bus[48*i +: 48] = address[i];
      return bus;
    endfunction
  endclass

  // One state of a map word
  class word_version;
    longint begin_cycle;
    longint settle_cycle;
    map_word_t value;
    bit present;
    bit error_reply;

    function new(longint begin_cycle, map_word_t value, bit present, bit error_reply);
      this.begin_cycle = begin_cycle;
      this.settle_cycle = begin_cycle;
      this.value = value;
      this.present = present;
      this.error_reply = error_reply;
    endfunction
  endclass

  class enable_version;
    longint begin_cycle;
    longint settle_cycle;
    bit enable;

    function new(longint begin_cycle, bit enable);
      this.begin_cycle = begin_cycle;
      this.settle_cycle = begin_cycle;
      this.enable = enable;
    endfunction
  endclass

  // A state counts for a load that lived past its begin and was accepted before the next state settled.
  class reference_model;
    word_version history[word_t][$];
    enable_version enable_history[$];
    longint mmu_reset_begin[$];
    longint mmu_reset_release[$];
    longint fetches[word_t][$];

    function new();
      enable_version first;
      first = new(0, 0);
      enable_history.push_back(first);
    endfunction

    // Create a word's first state on demand
    function void touch(word_t word);
      word_version first;
      map_word_t value;
      if (history.exists(word)) return;

      // Pass the value through a variable, since the simulator loses a call result given to new
      value = default_map_word(word);
      first = new(0, value, 1, 0);
      history[word].push_back(first);
    endfunction

    function word_version current(word_t word);
      touch(word);
      return history[word][history[word].size() - 1];
    endfunction

    // Set a word before any load can see it
    function void define_word(word_t word, map_word_t value, bit present, bit error_reply);
      word_version first;
      first = new(0, value, present, error_reply);
      history[word].delete();
      history[word].push_back(first);
    endfunction

    // Add a state that loads may see from now on
    function void change_word(word_t word, map_word_t value, bit present, bit error_reply,
                              longint now, longint settle);
      word_version next;
      touch(word);
      next = new(now, value, present, error_reply);
      next.settle_cycle = settle;
      history[word].push_back(next);
    endfunction

    function void settle_word(word_t word, longint settle);
      touch(word);
      history[word][history[word].size() - 1].settle_cycle = settle;
    endfunction

    function void change_enable(bit enable, longint now, longint settle);
      enable_version next;
      next = new(now, enable);
      next.settle_cycle = settle;
      enable_history.push_back(next);
    endfunction

    function void settle_enable(longint settle);
      enable_history[enable_history.size() - 1].settle_cycle = settle;
    endfunction

    // Let every change made up to one cycle be seen from another cycle on
    function void settle_changes(longint changed_by, longint release_cycle);
      word_version version;
      foreach (history[word]) begin
        for (int i = 1; i < history[word].size(); i++) begin
          version = history[word][i];
          if (version.begin_cycle <= changed_by && version.settle_cycle > release_cycle)
            version.settle_cycle = release_cycle;
        end
      end
    endfunction

    // An MMU reset alone invalidates every cached word, so each change made before it is seen by loads
    // accepted after it, even when its invalidate was still in the inbound queue and was lost.
    function void note_mmu_reset(longint begin_cycle, longint release_cycle);
      mmu_reset_begin.push_back(begin_cycle);
      mmu_reset_release.push_back(release_cycle);
      settle_changes(begin_cycle, release_cycle);
    endfunction

    // Power-on empties the cache, so every earlier change is seen from the release on
    function void note_power_on(longint release_cycle);
      settle_changes(release_cycle, release_cycle);
    endfunction

    // Note each fetch of a word, which shows that no entry holds it in error any more
    function void note_fetch(word_t word, longint cycle);
      fetches[word].push_back(cycle);
    endfunction

    function longint next_fetch(word_t word, longint after);
      longint cycles[$];
      if (!fetches.exists(word)) return NEVER;
      cycles = fetches[word];
      foreach (cycles[i]) if (cycles[i] > after) return cycles[i];
      return NEVER;
    endfunction

    function bit word_version_visible(word_t word, int index, longint accepted, longint written);
      if (history[word][index].begin_cycle > written) return 0;
      if (index + 1 < history[word].size() && history[word][index + 1].settle_cycle <= accepted) return 0;
      return 1;
    endfunction

    function bit enable_version_visible(int index, longint accepted, longint written);
      if (enable_history[index].begin_cycle > written) return 0;
      if (index + 1 < enable_history.size() && enable_history[index + 1].settle_cycle <= accepted) return 0;
      return 1;
    endfunction

    // Find a link reset that met the word's page absent, while an entry it turned to error may still hold the word.
    // The entry is held until its waiters have replayed, which has no fixed bound, so the next fetch of the word ends it.
    function bit mmu_reset_fault(word_t word, longint accepted, longint written);
      longint absent_from;
      longint absent_to;
      foreach (mmu_reset_begin[r]) begin
        if (mmu_reset_begin[r] > written || next_fetch(word, mmu_reset_release[r]) < accepted) continue;
        for (int i = 0; i < history[word].size(); i++) begin
          if (history[word][i].present) continue;
          absent_from = history[word][i].begin_cycle;
          absent_to = (i + 1 < history[word].size()) ? history[word][i + 1].begin_cycle : NEVER;
          if (absent_from <= mmu_reset_release[r] && absent_to >= mmu_reset_begin[r]) return 1;
        end
      end
      return 0;
    endfunction

    // Statuses a lane may end with, one bit per code
    function logic [3:0] allowed_status(address_t address, bit active, longint accepted, longint written);
      logic [3:0] allowed;
      word_t word;
      logic [5:0] tile;
      bit enabled_seen;
      word_version version;
      map_word_t value;

      allowed = 0;
      if (!active) begin
        allowed[STATUS_INACTIVE] = 1;
        return allowed;
      end

      enabled_seen = 0;
      foreach (enable_history[i]) begin
        if (enable_version_visible(i, accepted, written)) begin
          if (enable_history[i].enable) enabled_seen = 1;
          else allowed[STATUS_RESIDENT] = 1;
        end
      end
      if (!enabled_seen) return allowed;

      word = word_of(address);
      tile = tile_of(address);
      touch(word);
      for (int i = 0; i < history[word].size(); i++) begin
        version = history[word][i];
        if (!word_version_visible(word, i, accepted, written)) continue;
        value = version.value;
        if (!version.present && version.error_reply) allowed[STATUS_FAULT] = 1;
        else if (value[tile]) allowed[STATUS_RESIDENT] = 1;
        else allowed[STATUS_NONRESIDENT] = 1;
      end

      // Allow fault where a link reset turned the word's entry to error, even for loads that come while it is held
      if (mmu_reset_fault(word, accepted, written)) allowed[STATUS_FAULT] = 1;
      return allowed;
    endfunction

    // Spell out a set of statuses
    function string status_names(logic [3:0] allowed);
      string names;
      names = "";
      for (int code = 0; code < 4; code++) begin
        if (allowed[code]) begin
          if (names != "") names = {names, " or "};
          names = {names, $sformatf("%b", 2'(code))};
        end
      end
      return names;
    endfunction

    // Compare one writeback with the load, and describe the first bad lane
    function int check_writeback(load_record load, logic [63:0] status, logic [1023:0] data,
                                 longint written, output string report);
      int errors;
      logic [3:0] allowed;
      logic [1:0] lane_status;
      logic [31:0] lane_value;
      logic [31:0] expected_value;
      logic [31:0] resident;
      longint seen_from;

      errors = 0;
      report = "";
      resident = 0;

      // Judge a load that must see a later state as if accepted then
      seen_from = load.accepted;
      if (load.view_from > seen_from) seen_from = load.view_from;

      for (int i = 0; i < LANES; i++) begin
        lane_status = status[2*i +: 2];
        lane_value = data[32*i +: 32];
        allowed = allowed_status(load.address[i], load.mask[i], seen_from, written);
        if ($isunknown(lane_status) || !allowed[lane_status]) begin
          if (errors == 0)
            $sformat(report, "lane %0d address %h status %b, expected %s", i, load.address[i],
                     lane_status, status_names(allowed));
          errors++;
        end
        if (lane_status === STATUS_RESIDENT) resident[i] = 1;
        expected_value = (lane_status === STATUS_RESIDENT) ? lane_data(load.address[i]) : 32'd0;
        if (lane_value !== expected_value) begin
          if (errors == 0)
            $sformat(report, "lane %0d address %h status %b data %h, expected %h", i, load.address[i],
                     lane_status, lane_value, expected_value);
          errors++;
        end
      end

      // Send resident lanes and only those to the L1
      if (load.sent_to_l1 && load.l1_mask !== resident) begin
        if (errors == 0)
          $sformat(report, "L1 mask %h but resident lanes %h", load.l1_mask, resident);
        errors++;
      end
      return errors;
    endfunction
  endclass

endpackage

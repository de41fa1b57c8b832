// Load unit testbench

`timescale 1ns/1ps

module srlu_tb;
  import srlu_model::*;

  // Run settings
  string test_name;
  int seed;
  real core_period_ns;
  longint cycle_limit;
  int stall_limit;
  localparam int MAX_ERRORS = 20;

  // Start the MMU clock off the core clock's edges, since the two are asynchronous
  localparam real MMU_PERIOD_NS = 1.25;
  localparam real MMU_PHASE_NS = 0.31;

  // Ports go quiet within six cycles of a reset pin falling and come back within 100 after both rise
  localparam int QUIET_CORE_CYCLES = 7;
  localparam int QUIET_MMU_CYCLES = 7;
  localparam int READY_AFTER_RESET = 110;

  // Clocks and resets
  logic core_clk;
  logic mmu_clk;
  logic core_rst_n;
  logic mmu_rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // Request in
  logic req_valid;
  wire req_ready;
  logic [1535:0] req_addr;
  logic [31:0] req_mask;
  logic [5:0] req_warp;
  logic [15:0] req_dest;

  // Writeback out
  wire wb_valid;
  logic wb_ready;
  wire [1023:0] wb_data;
  wire [63:0] wb_status;
  wire [5:0] wb_warp;
  wire [15:0] wb_dest;

  // L1 request out
  wire l1req_valid;
  logic l1req_ready;
  wire [1535:0] l1req_addr;
  wire [31:0] l1req_mask;
  wire [28:0] l1req_tag;

  // L1 return in
  logic l1ret_valid;
  wire l1ret_ready;
  logic [1023:0] l1ret_data;
  logic [31:0] l1ret_mask;
  logic [28:0] l1ret_tag;

  // L2 map port
  wire l2req_valid;
  logic l2req_ready;
  wire [39:0] l2req_addr;
  wire [3:0] l2req_id;
  logic l2fill_valid;
  wire l2fill_ready;
  logic [63:0] l2fill_data;
  logic [3:0] l2fill_id;
  logic l2fill_absent;

  // MMU link
  wire mmu_tx_valid;
  logic mmu_tx_ready;
  wire [63:0] mmu_tx_data;
  logic mmu_rx_valid;
  wire mmu_rx_ready;
  logic [63:0] mmu_rx_data;

  srlu dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .mmu_clk       (mmu_clk),
    .mmu_rst_n     (mmu_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_addr      (req_addr),
    .req_mask      (req_mask),
    .req_warp      (req_warp),
    .req_dest      (req_dest),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_data       (wb_data),
    .wb_status     (wb_status),
    .wb_warp       (wb_warp),
    .wb_dest       (wb_dest),
    .l1req_valid   (l1req_valid),
    .l1req_ready   (l1req_ready),
    .l1req_addr    (l1req_addr),
    .l1req_mask    (l1req_mask),
    .l1req_tag     (l1req_tag),
    .l1ret_valid   (l1ret_valid),
    .l1ret_ready   (l1ret_ready),
    .l1ret_data    (l1ret_data),
    .l1ret_mask    (l1ret_mask),
    .l1ret_tag     (l1ret_tag),
    .l2req_valid   (l2req_valid),
    .l2req_ready   (l2req_ready),
    .l2req_addr    (l2req_addr),
    .l2req_id      (l2req_id),
    .l2fill_valid  (l2fill_valid),
    .l2fill_ready  (l2fill_ready),
    .l2fill_data   (l2fill_data),
    .l2fill_id     (l2fill_id),
    .l2fill_absent (l2fill_absent),
    .mmu_tx_valid  (mmu_tx_valid),
    .mmu_tx_ready  (mmu_tx_ready),
    .mmu_tx_data   (mmu_tx_data),
    .mmu_rx_valid  (mmu_rx_valid),
    .mmu_rx_ready  (mmu_rx_ready),
    .mmu_rx_data   (mmu_rx_data)
  );

  // Random stalls on one port, in bursts
  class pressure;
    int percent;
    int burst;
    int left;

    function new();
      percent = 0;
      burst = 1;
      left = 0;
    endfunction

    function void set(int percent, int burst);
      this.percent = percent;
      this.burst = (burst < 1) ? 1 : burst;
      left = 0;
    endfunction

    function bit blocked();
      if (left > 0) begin
        left--;
        return 1;
      end
      if (percent > 0 && int'($urandom % 100) < percent) begin
        left = $urandom % burst;
        return 1;
      end
      return 0;
    endfunction
  endclass

  class link_packet;
    logic [63:0] data;
    bit reply;
    bit done;
    longint handshake;

    function new(logic [63:0] data, bit reply);
      this.data = data;
      this.reply = reply;
      done = 0;
      handshake = -1;
    endfunction
  endclass

  class fault_job;
    bit generation;
    logic [7:0] link_generation;
    logic [2:0] entry;
    word_t word;
    int epoch;
    bit decided;
    bit decided_error;
    longint due;
  endclass

  // Each response remembers the reset epoch of its request, since two core resets restore the generation bit
  class l1_request;
    logic [28:0] tag;
    logic [31:0] mask;
    logic [1023:0] data;
    int epoch;
    longint requested;
    longint due;
  endclass

  class l2_request;
    logic [3:0] id;
    word_t word;
    map_word_t value;
    bit absent;
    int epoch;
    longint sent;
    longint due;
  endclass

  reference_model model;

  // Bench state
  longint cycle;
  longint mmu_cycle;
  int errors;
  bit checks_on;
  bit hold_ports;
  bit expected_generation;
  logic [7:0] expected_link_generation;
  int core_epoch;
  int reset_low_cycles;
  int mmu_reset_low_cycles;
  int since_reset;
  int stall_cycles;
  bit pressure_pause;
  bit reset_in_traffic;

  pressure request_pressure;
  pressure writeback_pressure;
  pressure l1req_pressure;
  pressure l1ret_pressure;
  pressure l2req_pressure;
  pressure l2fill_pressure;
  pressure mmu_tx_pressure;
  pressure mmu_rx_pressure;

  // Draw each stall on a line of its own. The simulator mishandles a method call with side effects
  // inside a condition, which made the request driver drop loads.
  bit request_stall;
  bit writeback_stall;
  bit l1req_stall;
  bit l1ret_stall;
  bit l2req_stall;
  bit l2fill_stall;
  bit mmu_tx_stall;
  bit mmu_rx_stall;

  bit wb_hold;
  bit l1req_hold;
  bit l1_hold;
  bit l2req_hold;
  bit l2_hold;
  bit mmu_tx_hold;
  bit mmu_hold;

  // Scoreboard
  load_record send_queue[$];
  load_record request_presented;
  load_record loads[int];
  int warp_order[64][$];
  int warp_l1_order[64][$];
  int ticket_owner[64];
  int next_id;
  int queued_count;
  int accepted_count;
  int written_count;
  int lost_count;
  int peak_outstanding;
  int status_count[4];
  int fault_lanes_after_mmu_reset;
  longint last_mmu_reset_release;

  // Measured figures
  int timed_accepts;
  longint timed_accept_first;
  longint timed_accept_last;
  int timed_writebacks;
  longint timed_writeback_first;
  longint timed_writeback_last;
  longint hit_latency_max;
  longint return_latency_max;
  real sustained_from_ns;
  real sustained_to_ns;

  // L1 model
  l1_request l1_queue[$];
  l1_request l1_presented;
  int l1_latency_min;
  int l1_latency_max;
  longint l1_answer_max;
  longint l1_last_due[64];
  int l1_old_returns;

  // L2 model
  l2_request l2_queue[$];
  l2_request l2_presented;
  logic [39:0] l2_base;
  bit l2_traffic_allowed;
  int l2_latency_min;
  int l2_latency_max;
  int l2_requests[word_t];
  int l2_fills[word_t];
  bit l2_fill_held[word_t];
  int absent_fills[longint];
  int fault_records_for[longint];
  int l2_peak_outstanding;
  int l2_old_fills;
  int l2_request_count;
  bit l2req_taken;
  int absent_fill_count;

  // MMU model
  link_packet rx_queue[$];
  link_packet rx_presented;
  fault_job fault_jobs[$];
  int mmu_latency_min;
  int mmu_latency_max;
  int fault_record_count;
  int mmu_old_replies;
  int reply_count;
  bit mmu_decide_at_record;

  // First transfers after a reset
  longint release_cycle;
  bit watch_first;
  longint first_req;
  longint first_l1ret;
  longint first_l2fill;
  longint first_mmu_rx;
  bit expect_first[4];

  // Report one error, and stop the run after too many
  function automatic void bench_error(string message);
    errors++;
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void fail_now(string message);
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [1535:0] random_1536();
    logic [1535:0] bits;
    for (int i = 0; i < 48; i++) bits[32*i +: 32] = $urandom;
    return bits;
  endfunction

  function automatic logic [1023:0] random_1024();
    logic [1023:0] bits;
    for (int i = 0; i < 32; i++) bits[32*i +: 32] = $urandom;
    return bits;
  endfunction

  function automatic logic [63:0] random_64();
    return {$urandom, $urandom};
  endfunction

  function automatic bit in_reset();
    return !core_rst_n || !mmu_rst_n;
  endfunction

  // Clocks
  initial begin
    core_clk = 0;
    core_period_ns = 0.9375;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    mmu_clk = 0;
    #(MMU_PHASE_NS);
    forever #(MMU_PERIOD_NS / 2.0) mmu_clk = ~mmu_clk;
  end

  // Set every bench variable, since gate-level runs start from random state
  initial begin
    core_rst_n = 0;
    mmu_rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    req_valid = 0;
    req_addr = 0;
    req_mask = 0;
    req_warp = 0;
    req_dest = 0;
    wb_ready = 0;
    l1req_ready = 0;
    l1ret_valid = 0;
    l1ret_data = 0;
    l1ret_mask = 0;
    l1ret_tag = 0;
    l2req_ready = 0;
    l2fill_valid = 0;
    l2fill_data = 0;
    l2fill_id = 0;
    l2fill_absent = 0;
    mmu_tx_ready = 0;
    mmu_rx_valid = 0;
    mmu_rx_data = 0;

    model = new();
    cycle = 0;
    mmu_cycle = 0;
    errors = 0;
    checks_on = 0;
    hold_ports = 0;
    expected_generation = 0;
    expected_link_generation = 0;
    core_epoch = 0;
    reset_low_cycles = 0;
    mmu_reset_low_cycles = 0;
    since_reset = 0;
    stall_cycles = 0;
    pressure_pause = 0;
    reset_in_traffic = 0;
    cycle_limit = 40000;
    stall_limit = 3000;

    request_pressure = new();
    writeback_pressure = new();
    l1req_pressure = new();
    l1ret_pressure = new();
    l2req_pressure = new();
    l2fill_pressure = new();
    mmu_tx_pressure = new();
    mmu_rx_pressure = new();
    wb_hold = 0;
    l1req_hold = 0;
    l1_hold = 0;
    l2req_hold = 0;
    l2_hold = 0;
    mmu_tx_hold = 0;
    mmu_hold = 0;

    request_presented = null;
    foreach (ticket_owner[i]) ticket_owner[i] = 0;
    next_id = 1;
    queued_count = 0;
    accepted_count = 0;
    written_count = 0;
    lost_count = 0;
    peak_outstanding = 0;
    foreach (status_count[i]) status_count[i] = 0;
    fault_lanes_after_mmu_reset = 0;
    last_mmu_reset_release = -1;

    timed_accepts = 0;
    timed_accept_first = 0;
    timed_accept_last = 0;
    timed_writebacks = 0;
    timed_writeback_first = 0;
    timed_writeback_last = 0;
    hit_latency_max = 0;
    return_latency_max = 0;
    sustained_from_ns = 0.0;
    sustained_to_ns = 0.0;

    l1_presented = null;
    l1_latency_min = 2;
    l1_latency_max = 40;
    l1_answer_max = 0;
    foreach (l1_last_due[i]) l1_last_due[i] = 0;
    l1_old_returns = 0;

    l2_presented = null;
    l2_base = 0;
    l2_traffic_allowed = 0;
    l2_latency_min = 2;
    l2_latency_max = 30;
    l2_peak_outstanding = 0;
    l2_old_fills = 0;
    l2_request_count = 0;
    l2req_taken = 0;
    absent_fill_count = 0;

    rx_presented = null;
    mmu_latency_min = 2;
    mmu_latency_max = 30;
    fault_record_count = 0;
    mmu_old_replies = 0;
    reply_count = 0;
    mmu_decide_at_record = 0;

    release_cycle = 0;
    watch_first = 0;
    first_req = -1;
    first_l1ret = -1;
    first_l2fill = -1;
    first_mmu_rx = -1;
    foreach (expect_first[i]) expect_first[i] = 0;
  end

  // ---------------------------------------------------------------------------
  // Reset watch and port rules
  // ---------------------------------------------------------------------------

  logic prev_wb_valid;
  logic prev_wb_ready;
  logic [1109:0] prev_wb_payload;
  logic prev_l1req_valid;
  logic prev_l1req_ready;
  logic [1596:0] prev_l1req_payload;
  logic prev_l2req_valid;
  logic prev_l2req_ready;
  logic [43:0] prev_l2req_payload;

  initial begin
    prev_wb_valid = 0;
    prev_wb_ready = 0;
    prev_wb_payload = 0;
    prev_l1req_valid = 0;
    prev_l1req_ready = 0;
    prev_l1req_payload = 0;
    prev_l2req_valid = 0;
    prev_l2req_ready = 0;
    prev_l2req_payload = 0;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;

    // Count cycles in and after reset
    if (in_reset()) begin
      reset_low_cycles <= reset_low_cycles + 1;
      since_reset <= 0;
    end else begin
      reset_low_cycles <= 0;
      if (since_reset < 1000000) since_reset <= since_reset + 1;
    end

    if (checks_on) begin
      // Keep every core port quiet in reset
      if (reset_low_cycles >= QUIET_CORE_CYCLES) begin
        if (req_ready !== 1'b0) bench_error("req_ready not low in reset");
        if (l1ret_ready !== 1'b0) bench_error("l1ret_ready not low in reset");
        if (l2fill_ready !== 1'b0) bench_error("l2fill_ready not low in reset");
        if (wb_valid !== 1'b0) bench_error("wb_valid not low in reset");
        if (l1req_valid !== 1'b0) bench_error("l1req_valid not low in reset");
        if (l2req_valid !== 1'b0) bench_error("l2req_valid not low in reset");
      end

      // Allow no unknown control output once reset has acted
      if ($isunknown({req_ready, l1ret_ready, l2fill_ready, wb_valid, l1req_valid, l2req_valid}))
        bench_error($sformatf("unknown valid or ready: req_ready %b l1ret_ready %b l2fill_ready %b wb_valid %b l1req_valid %b l2req_valid %b",
                              req_ready, l1ret_ready, l2fill_ready, wb_valid, l1req_valid, l2req_valid));

      // Hold valid and payload until the handshake
      if (!in_reset() && since_reset >= 1) begin
        if (prev_wb_valid === 1'b1 && !prev_wb_ready &&
            (wb_valid !== 1'b1 || {wb_data, wb_status, wb_warp, wb_dest} !== prev_wb_payload))
          bench_error("writeback dropped or changed before its handshake");
        if (prev_l1req_valid === 1'b1 && !prev_l1req_ready &&
            (l1req_valid !== 1'b1 || {l1req_addr, l1req_mask, l1req_tag} !== prev_l1req_payload))
          bench_error("L1 request dropped or changed before its handshake");
        if (prev_l2req_valid === 1'b1 && !prev_l2req_ready &&
            (l2req_valid !== 1'b1 || {l2req_addr, l2req_id} !== prev_l2req_payload))
          bench_error("L2 request dropped or changed before its handshake");
      end
    end

    prev_wb_valid <= wb_valid;
    prev_wb_ready <= wb_ready;
    prev_wb_payload <= {wb_data, wb_status, wb_warp, wb_dest};
    prev_l1req_valid <= l1req_valid;
    prev_l1req_ready <= l1req_ready;
    prev_l1req_payload <= {l1req_addr, l1req_mask, l1req_tag};
    prev_l2req_valid <= l2req_valid;
    prev_l2req_ready <= l2req_ready;
    prev_l2req_payload <= {l2req_addr, l2req_id};
  end

  // Describe what is outstanding, for a run that hangs
  function automatic void report_state();
    int shown;
    $display("state at cycle %0d: %0d loads outstanding, %0d queued to send, L1 holds %0d, L2 holds %0d, MMU owes %0d replies, %0d packets to send",
             cycle, loads.size(), send_queue.size(), l1_queue.size() + (l1_presented != null),
             l2_queue.size() + (l2_presented != null), fault_jobs.size(), rx_queue.size() + (rx_presented != null));
    $display("ports: req %b/%b wb %b/%b l1req %b/%b l1ret %b/%b l2req %b/%b l2fill %b/%b", req_valid, req_ready,
             wb_valid, wb_ready, l1req_valid, l1req_ready, l1ret_valid, l1ret_ready, l2req_valid, l2req_ready,
             l2fill_valid, l2fill_ready);
    shown = 0;
    foreach (warp_order[w]) begin
      if (warp_order[w].size() > 0 && shown < 8) begin
        load_record head;
        string where;
        head = loads[warp_order[w][0]];
        if (!head.sent_to_l1) where = "not sent to the L1";
        else if (!head.returned_from_l1) where = "sent to the L1";
        else where = "returned by the L1";
        $display("  warp %0d: %0d loads, oldest %0d accepted at %0d, %s", w, warp_order[w].size(), head.id,
                 head.accepted, where);
        shown++;
      end
    end
  endfunction

  // Watchdog
  always @(posedge core_clk) begin
    if (cycle > cycle_limit) report_state();
    if (cycle > cycle_limit) fail_now($sformatf("watchdog: run passed %0d cycles", cycle_limit));
    if (loads.size() > 0 && !in_reset() && !hold_ports && !wb_hold && !l1req_hold && !l1_hold
        && !l2_hold && !l2req_hold && !mmu_tx_hold && !mmu_hold) begin
      if (wb_valid === 1'b1 && wb_ready) stall_cycles <= 0;
      else stall_cycles <= stall_cycles + 1;
    end else begin
      stall_cycles <= 0;
    end
    if (stall_cycles > stall_limit) report_state();
    if (stall_cycles > stall_limit)
      fail_now($sformatf("watchdog: no writeback for %0d cycles with %0d loads outstanding",
                         stall_limit, loads.size()));
  end

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  function automatic void accept_load(load_record load);
    load.accepted = cycle;
    load.generation = expected_generation;
    loads[load.id] = load;
    warp_order[load.warp].push_back(load.id);
    warp_l1_order[load.warp].push_back(load.id);
    accepted_count++;
    if (loads.size() > peak_outstanding) peak_outstanding = loads.size();

    // One ticket each, plus the request skid
    if (loads.size() > TICKETS + 1)
      bench_error($sformatf("%0d loads accepted and not written back, more than the tickets allow",
                            loads.size()));

    if (load.timed) begin
      if (timed_accepts == 0) begin
        timed_accept_first = cycle;
        sustained_from_ns = $realtime;
      end
      timed_accept_last = cycle;
      sustained_to_ns = $realtime;
      timed_accepts++;
    end
  endfunction

  function automatic void check_l1_request();
    load_record load;
    int id;
    logic [5:0] warp;
    logic [5:0] ticket;

    id = int'(l1req_tag[15:0]);
    warp = l1req_tag[21:16];
    ticket = l1req_tag[27:22];
    if (!loads.exists(id)) begin
      bench_error($sformatf("L1 request for no outstanding load (tag %h)", l1req_tag));
      return;
    end
    load = loads[id];
    if (load.warp !== warp) bench_error($sformatf("L1 request tag %h carries warp %0d, load has %0d",
                                                  l1req_tag, warp, load.warp));
    if (load.sent_to_l1) begin
      bench_error($sformatf("load %0d sent to the L1 twice", id));
      return;
    end
    if (l1req_tag[28] !== load.generation)
      bench_error($sformatf("L1 request tag %h has generation %0d, expected %0d", l1req_tag,
                            l1req_tag[28], load.generation));

    // Keep each warp's order on the L1 port
    if (warp_l1_order[load.warp].size() == 0 || warp_l1_order[load.warp][0] != id) begin
      bench_error($sformatf("warp %0d sent load %0d to the L1 ahead of load %0d", load.warp, id,
                            warp_l1_order[load.warp].size() > 0 ? warp_l1_order[load.warp][0] : -1));
      for (int i = 0; i < warp_l1_order[load.warp].size(); i++)
        if (warp_l1_order[load.warp][i] == id) begin
          warp_l1_order[load.warp].delete(i);
          break;
        end
    end else begin
      void'(warp_l1_order[load.warp].pop_front());
    end

    // Give no ticket to two loads at once
    if (ticket_owner[ticket] != 0)
      bench_error($sformatf("ticket %0d given to load %0d while load %0d holds it", ticket, id,
                            ticket_owner[ticket]));
    ticket_owner[ticket] = id;

    if ((l1req_mask & ~load.mask) != 0)
      bench_error($sformatf("L1 mask %h reads lanes outside the request mask %h", l1req_mask, load.mask));
    for (int i = 0; i < LANES; i++) begin
      if (l1req_mask[i] && l1req_addr[48*i +: 48] !== load.address[i])
        bench_error($sformatf("load %0d lane %0d sent to the L1 at %h, requested %h", id, i,
                              l1req_addr[48*i +: 48], load.address[i]));
    end

    load.sent_to_l1 = 1;
    load.issued = cycle;
    load.l1_mask = l1req_mask;
    load.ticket = ticket;
    if (load.timed && cycle - load.accepted > hit_latency_max) hit_latency_max = cycle - load.accepted;
  endfunction

  function automatic void note_l1_return(l1_request entry);
    int id;
    logic [28:0] tag;
    tag = entry.tag;
    id = int'(tag[15:0]);
    if (entry.epoch != core_epoch || !loads.exists(id)) return;
    if (loads[id].generation !== tag[28] || !loads[id].sent_to_l1) return;
    loads[id].returned = cycle;
    loads[id].returned_from_l1 = 1;
  endfunction

  function automatic void check_writeback();
    load_record load;
    int id;
    int position;
    int lane_errors;
    string report;

    id = int'(wb_dest);
    if (!loads.exists(id)) begin
      bench_error($sformatf("writeback for no outstanding load (warp %0d dest %h)", wb_warp, wb_dest));
      return;
    end
    load = loads[id];
    if (load.warp !== wb_warp)
      bench_error($sformatf("writeback of load %0d names warp %0d, load has %0d", id, wb_warp, load.warp));

    // Write back each warp's loads in request order
    position = -1;
    for (int i = 0; i < warp_order[load.warp].size(); i++)
      if (warp_order[load.warp][i] == id) begin
        position = i;
        break;
      end
    if (position != 0)
      bench_error($sformatf("warp %0d wrote back load %0d ahead of load %0d", load.warp, id,
                            warp_order[load.warp][0]));
    if (position >= 0) warp_order[load.warp].delete(position);

    if (!load.sent_to_l1) bench_error($sformatf("load %0d written back without an L1 request", id));
    else if (!load.returned_from_l1) bench_error($sformatf("load %0d written back before its L1 return", id));

    lane_errors = model.check_writeback(load, wb_status, wb_data, cycle, report);
    if (lane_errors != 0)
      bench_error($sformatf("load %0d warp %0d accepted at cycle %0d: %0d bad lanes, first %s", id, load.warp,
                            load.accepted, lane_errors, report));

    for (int i = 0; i < LANES; i++) begin
      status_count[wb_status[2*i +: 2]]++;
      if (wb_status[2*i +: 2] === STATUS_FAULT && last_mmu_reset_release >= 0 &&
          load.accepted <= last_mmu_reset_release)
        fault_lanes_after_mmu_reset++;
    end

    if (load.sent_to_l1 && ticket_owner[load.ticket] == id) ticket_owner[load.ticket] = 0;
    if (load.timed) begin
      if (load.returned >= 0 && cycle - load.returned > return_latency_max)
        return_latency_max = cycle - load.returned;
      if (timed_writebacks == 0) timed_writeback_first = cycle;
      timed_writeback_last = cycle;
      timed_writebacks++;
    end
    loads.delete(id);
    written_count++;
  endfunction

  // Forget every load, as a core reset does
  function automatic void drop_loads();
    lost_count += loads.size();
    loads.delete();
    foreach (warp_order[i]) warp_order[i].delete();
    foreach (warp_l1_order[i]) warp_l1_order[i].delete();
    foreach (ticket_owner[i]) ticket_owner[i] = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Request driver and writeback monitor
  // ---------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (checks_on) begin
      if (req_valid && req_ready === 1'b1) begin
        accept_load(request_presented);
        if (watch_first && first_req < 0) first_req = cycle;
        request_presented = null;
      end

      request_stall = request_pressure.blocked() && !pressure_pause;
      if (request_presented == null) begin
        if (send_queue.size() > 0 && !hold_ports && !request_stall) request_presented = send_queue.pop_front();
      end

      if (request_presented != null && !hold_ports) begin
        req_valid <= 1;
        req_addr <= request_presented.packed_address();
        req_mask <= request_presented.mask;
        req_warp <= request_presented.warp;
        req_dest <= request_presented.dest;
      end else if (req_valid) begin
        req_valid <= 0;
        req_addr <= random_1536();
        req_mask <= $urandom;
        req_warp <= 6'($urandom);
        req_dest <= 16'($urandom);
      end
    end
  end

  // Check that idle writeback outputs keep the last writeback's values
  bit wb_idle_known;
  logic [1109:0] wb_last_payload;
  initial wb_idle_known = 0;

  always @(posedge core_clk) begin
    if (checks_on) begin
      if (in_reset()) wb_idle_known = 0;
      else if (wb_idle_known && wb_valid === 1'b0 && {wb_data, wb_status, wb_warp, wb_dest} !== wb_last_payload)
        bench_error("writeback outputs changed while wb_valid was low");
      if (wb_valid === 1'b1 && wb_ready) begin
        wb_idle_known = 1;
        wb_last_payload = {wb_data, wb_status, wb_warp, wb_dest};
      end
    end
  end

  always @(posedge core_clk) begin
    if (checks_on) begin
      if (wb_valid === 1'b1 && wb_ready) check_writeback();
      writeback_stall = writeback_pressure.blocked() && !pressure_pause;
      wb_ready <= !hold_ports && !wb_hold && !writeback_stall;
    end
  end

  // ---------------------------------------------------------------------------
  // L1 model
  // ---------------------------------------------------------------------------

  function automatic void take_l1_request();
    l1_request entry;
    logic [5:0] warp;
    entry = new();
    entry.tag = l1req_tag;
    entry.mask = l1req_mask;
    entry.epoch = core_epoch;
    entry.requested = cycle;

    // Return data derived from each lane address, and noise outside the mask
    for (int i = 0; i < LANES; i++) begin
      if (l1req_mask[i]) entry.data[32*i +: 32] = lane_data(l1req_addr[48*i +: 48]);
      else entry.data[32*i +: 32] = $urandom;
    end

    // Keep each warp's order
    warp = l1req_tag[21:16];
    entry.due = cycle + longint'(random_range(l1_latency_min, l1_latency_max));
    if (entry.due < l1_last_due[warp]) entry.due = l1_last_due[warp];
    l1_last_due[warp] = entry.due;
    l1_queue.push_back(entry);
  endfunction

  function automatic l1_request pick_l1_return();
    logic [63:0] warp_waiting;
    l1_request entry;
    warp_waiting = 0;
    foreach (l1_queue[i]) begin
      entry = l1_queue[i];
      if (!warp_waiting[entry.tag[21:16]] && entry.due <= cycle) begin
        l1_queue.delete(i);
        return entry;
      end
      warp_waiting[entry.tag[21:16]] = 1;
    end
    return null;
  endfunction

  always @(posedge core_clk) begin
    if (checks_on) begin
      if (l1ret_valid && l1ret_ready === 1'b1) begin
        if (watch_first && first_l1ret < 0) first_l1ret = cycle;
        if (l1_presented.epoch != core_epoch) l1_old_returns++;
        note_l1_return(l1_presented);
        l1_presented = null;
      end

      if (l1req_valid === 1'b1 && l1req_ready) begin
        check_l1_request();
        take_l1_request();
      end

      l1ret_stall = l1ret_pressure.blocked() && !pressure_pause;
      if (l1_presented == null) begin
        if (!l1_hold && !hold_ports && !l1ret_stall) begin
          l1_presented = pick_l1_return();
          if (l1_presented != null) begin
            if (cycle - l1_presented.requested > l1_answer_max) l1_answer_max = cycle - l1_presented.requested;
          end
        end
      end

      if (l1_presented != null && !hold_ports) begin
        l1ret_valid <= 1;
        l1ret_data <= l1_presented.data;
        l1ret_mask <= l1_presented.mask;
        l1ret_tag <= l1_presented.tag;
      end else if (l1ret_valid) begin
        l1ret_valid <= 0;
        l1ret_data <= random_1024();
        l1ret_mask <= $urandom;
        l1ret_tag <= 29'($urandom);
      end

      l1req_stall = l1req_pressure.blocked() && !pressure_pause;
      l1req_ready <= !hold_ports && !l1req_hold && !l1req_stall;
    end
  end

  // ---------------------------------------------------------------------------
  // L2 model
  // ---------------------------------------------------------------------------

  function automatic void take_l2_request();
    l2_request entry;
    logic [39:0] offset;
    word_version version;
    int outstanding;

    offset = l2req_addr - l2_base;
    if (map_address(l2_base, offset[28:3]) !== l2req_addr || offset[39:29] != 0) begin
      bench_error($sformatf("L2 request at %h is no map word of base %h", l2req_addr, l2_base));
      return;
    end
    if (!l2_traffic_allowed) bench_error($sformatf("L2 request at %h before the map was enabled", l2req_addr));
    if (!in_reset() && l2req_id[3] !== expected_generation)
      bench_error($sformatf("L2 request id %h carries the old generation", l2req_id));

    entry = new();
    entry.id = l2req_id;
    entry.word = offset[28:3];
    entry.epoch = core_epoch;
    entry.sent = cycle;
    entry.due = cycle + longint'(random_range(l2_latency_min, l2_latency_max));
    version = model.current(entry.word);
    entry.value = version.value;
    entry.absent = !version.present;

    // Keep one fetch per word in flight within a reset epoch. The port monitor checks the IDs.
    outstanding = 1;
    foreach (l2_queue[i]) begin
      if (l2_queue[i].epoch == entry.epoch) outstanding++;
      if (l2_queue[i].word == entry.word && l2_queue[i].epoch == entry.epoch)
        bench_error($sformatf("second L2 request for word %h while one is in flight", entry.word));
    end
    if (l2_presented != null) begin
      if (l2_presented.epoch == entry.epoch) outstanding++;
      if (l2_presented.word == entry.word && l2_presented.epoch == entry.epoch)
        bench_error($sformatf("second L2 request for word %h while one is in flight", entry.word));
    end
    if (outstanding > l2_peak_outstanding) l2_peak_outstanding = outstanding;

    model.note_fetch(entry.word, cycle);
    if (l2_requests.exists(entry.word)) l2_requests[entry.word]++;
    else l2_requests[entry.word] = 1;
    l2_request_count++;
    l2_queue.push_back(entry);
  endfunction

  // Answer fetches in any order once due, except those of words a case holds back
  function automatic bit l2_fill_due(l2_request entry);
    return entry.due <= cycle && !l2_fill_held.exists(entry.word);
  endfunction

  function automatic l2_request pick_l2_fill();
    int ready_count;
    int choice;
    ready_count = 0;
    foreach (l2_queue[i]) if (l2_fill_due(l2_queue[i])) ready_count++;
    if (ready_count == 0) return null;
    choice = $urandom % ready_count;
    foreach (l2_queue[i]) begin
      if (l2_fill_due(l2_queue[i])) begin
        if (choice == 0) begin
          l2_request entry;
          entry = l2_queue[i];
          l2_queue.delete(i);
          return entry;
        end
        choice--;
      end
    end
    return null;
  endfunction

  function automatic void note_l2_fill(l2_request entry);
    longint key;
    key = fault_key(entry.epoch, entry.id[2:0], entry.word);
    if (entry.epoch != core_epoch) l2_old_fills++;
    if (entry.absent) begin
      absent_fill_count++;
      if (absent_fills.exists(key)) absent_fills[key]++;
      else absent_fills[key] = 1;
    end
    if (l2_fills.exists(entry.word)) l2_fills[entry.word]++;
    else l2_fills[entry.word] = 1;
  endfunction

  always @(posedge core_clk) begin
    if (checks_on) begin
      if (l2fill_valid && l2fill_ready === 1'b1) begin
        if (watch_first && first_l2fill < 0) first_l2fill = cycle;
        note_l2_fill(l2_presented);
        l2_presented = null;
      end

      // Expect a cycle without a fetch after each one
      if (l2req_taken && l2req_valid === 1'b1 && !in_reset())
        bench_error("L2 request offered in the cycle after a handshake");
      l2req_taken = 0;
      if (l2req_valid === 1'b1 && l2req_ready) begin
        take_l2_request();
        l2req_taken = 1;
      end

      l2fill_stall = l2fill_pressure.blocked() && !pressure_pause;
      if (l2_presented == null) begin
        if (!l2_hold && !hold_ports && !l2fill_stall) l2_presented = pick_l2_fill();
      end

      // Invert the data of fills from before a core reset, which the unit must drop
      if (l2_presented != null && !hold_ports) begin
        l2fill_valid <= 1;
        l2fill_id <= l2_presented.id;
        l2fill_absent <= l2_presented.absent;
        if (l2_presented.epoch != core_epoch) l2fill_data <= ~l2_presented.value;
        else if (l2_presented.absent) l2fill_data <= random_64();
        else l2fill_data <= l2_presented.value;
      end else if (l2fill_valid) begin
        l2fill_valid <= 0;
        l2fill_id <= 4'($urandom);
        l2fill_absent <= 1'($urandom);
        l2fill_data <= random_64();
      end

      l2req_stall = l2req_pressure.blocked() && !pressure_pause;
      l2req_ready <= !hold_ports && !l2req_hold && !l2req_stall;
    end
  end

  // ---------------------------------------------------------------------------
  // Port monitors
  // ---------------------------------------------------------------------------

  // An L2 ID is outstanding from its request handshake to the fill handshake that carries it, across any core reset.
  // A ticket is at the L1 from its request handshake to the return handshake that carries it.
  bit l2_id_outstanding[16];
  bit ticket_at_l1[64];

  initial begin
    foreach (l2_id_outstanding[i]) l2_id_outstanding[i] = 0;
    foreach (ticket_at_l1[i]) ticket_at_l1[i] = 0;
  end

  function automatic void clear_monitors();
    foreach (l2_id_outstanding[i]) l2_id_outstanding[i] = 0;
    foreach (ticket_at_l1[i]) ticket_at_l1[i] = 0;
  endfunction

  // Close a fill or return before a request of the same edge, which may reuse its ID
  always @(posedge core_clk) begin
    if (checks_on) begin
      if (l2fill_valid && l2fill_ready === 1'b1) begin
        assert (l2_id_outstanding[l2fill_id])
        else bench_error($sformatf("L2 fill with id %h, which no fetch has outstanding", l2fill_id));
        l2_id_outstanding[l2fill_id] = 0;
      end
      if (l2req_valid === 1'b1 && l2req_ready) begin
        assert (!l2_id_outstanding[l2req_id])
        else bench_error($sformatf("L2 request id %h sent while a fetch with that id is outstanding", l2req_id));
        l2_id_outstanding[l2req_id] = 1;
      end

      if (l1ret_valid && l1ret_ready === 1'b1) ticket_at_l1[l1ret_tag[27:22]] = 0;
      if (l1req_valid === 1'b1 && l1req_ready) begin
        assert (!ticket_at_l1[l1req_tag[27:22]])
        else bench_error($sformatf("ticket %0d sent to the L1 while its earlier request has not returned",
                                   l1req_tag[27:22]));
        ticket_at_l1[l1req_tag[27:22]] = 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // MMU model
  // ---------------------------------------------------------------------------

  longint last_inval_all;
  longint last_packet_handshake;
  logic prev_mmu_tx_valid;
  logic prev_mmu_tx_ready;
  logic [63:0] prev_mmu_tx_data;

  initial begin
    last_inval_all = -1;
    last_packet_handshake = -1;
    prev_mmu_tx_valid = 0;
    prev_mmu_tx_ready = 0;
    prev_mmu_tx_data = 0;
  end

  function automatic longint fault_key(int epoch, logic [2:0] entry, word_t word);
    return longint'({16'(epoch), entry, word});
  endfunction

  function automatic void take_fault_record(logic [63:0] data);
    fault_job job;
    longint key;
    word_version version;
    job = new();
    job.generation = expected_generation;
    job.link_generation = record_link_generation(data);
    job.entry = record_entry(data);
    job.word = data[25:0];
    job.epoch = core_epoch;
    key = fault_key(job.epoch, job.entry, job.word);
    fault_record_count++;

    if (!record_well_formed(data)) bench_error($sformatf("malformed fault record %h", data));
    if (!in_reset() && job.link_generation !== expected_link_generation)
      bench_error($sformatf("fault record %h carries link generation %0d, expected %0d", data, job.link_generation,
                            expected_link_generation));

    // Send one record for each absent fill of the entry's word
    if (fault_records_for.exists(key)) fault_records_for[key]++;
    else fault_records_for[key] = 1;
    if (!absent_fills.exists(key) || fault_records_for[key] > absent_fills[key])
      bench_error($sformatf("fault record %h answers no absent fill of entry %0d", data, job.entry));

    // Leave at most one record of an entry unanswered within a link generation
    foreach (fault_jobs[i])
      if (fault_jobs[i].link_generation == job.link_generation && fault_jobs[i].entry == job.entry)
        bench_error($sformatf("second fault record for entry %0d before its reply", job.entry));

    // Fix the answer now when a case wants the reply to reflect the page as it was at the record
    version = model.current(job.word);
    job.decided = mmu_decide_at_record;
    job.decided_error = !version.present && version.error_reply;

    job.due = mmu_cycle + longint'(random_range(mmu_latency_min, mmu_latency_max));
    fault_jobs.push_back(job);
  endfunction

  // Reply to a record, making the page present first on retry.
  // A record of an earlier link generation is answered with error, which the unit must drop.
  function automatic void reply_to(fault_job job, bit flip_bit59 = 0);
    word_version version;
    link_packet packet;
    logic [63:0] data;
    bit error;
    version = model.current(job.word);
    if (job.link_generation !== expected_link_generation) begin
      error = 1;
      mmu_old_replies++;
    end else if (job.decided) begin
      error = job.decided_error;
    end else if (version.present) begin
      error = 0;
    end else if (version.error_reply) begin
      error = 1;
    end else begin
      model.change_word(job.word, version.value, 1, 0, cycle, cycle);
      error = 0;
    end
    data = fault_reply_packet(job.link_generation, job.generation ^ flip_bit59, job.entry, error);
    packet = new(data, 1);
    rx_queue.push_back(packet);
    reply_count++;
  endfunction

  function automatic void note_packet(link_packet packet);
    packet.done = 1;
    packet.handshake = cycle;
    last_packet_handshake = cycle;
    if (packet.data[63:60] == OP_INVAL_ALL) last_inval_all = cycle;
  endfunction

  always @(posedge mmu_clk) begin
    mmu_cycle <= mmu_cycle + 1;

    if (!in_reset()) mmu_reset_low_cycles <= 0;
    else mmu_reset_low_cycles <= mmu_reset_low_cycles + 1;

    if (checks_on) begin
      if (mmu_reset_low_cycles >= QUIET_MMU_CYCLES) begin
        if (mmu_rx_ready !== 1'b0) bench_error("mmu_rx_ready not low in reset");
        if (mmu_tx_valid !== 1'b0) bench_error("mmu_tx_valid not low in reset");
      end
      if ($isunknown({mmu_rx_ready, mmu_tx_valid})) bench_error("unknown valid or ready on the MMU link");

      if (!in_reset() && since_reset >= 2 && prev_mmu_tx_valid === 1'b1 && !prev_mmu_tx_ready &&
          (mmu_tx_valid !== 1'b1 || mmu_tx_data !== prev_mmu_tx_data))
        bench_error("fault record dropped or changed before its handshake");

      if (mmu_rx_valid && mmu_rx_ready === 1'b1) begin
        if (watch_first && first_mmu_rx < 0) first_mmu_rx = cycle;
        note_packet(rx_presented);
        rx_presented = null;
      end

      if (mmu_tx_valid === 1'b1 && mmu_tx_ready) take_fault_record(mmu_tx_data);

      // Send replies that are due
      for (int i = 0; i < fault_jobs.size(); i++) begin
        if (fault_jobs[i].due <= mmu_cycle && mmu_rst_n && !mmu_hold) begin
          reply_to(fault_jobs[i]);
          fault_jobs.delete(i);
          i--;
        end
      end

      mmu_rx_stall = mmu_rx_pressure.blocked() && !pressure_pause;
      if (rx_presented == null) begin
        if (rx_queue.size() > 0 && !hold_ports && !mmu_rx_stall) rx_presented = rx_queue.pop_front();
      end

      if (rx_presented != null && !hold_ports) begin
        mmu_rx_valid <= 1;
        mmu_rx_data <= rx_presented.data;
      end else if (mmu_rx_valid) begin
        mmu_rx_valid <= 0;
        mmu_rx_data <= random_64();
      end

      mmu_tx_stall = mmu_tx_pressure.blocked() && !pressure_pause;
      mmu_tx_ready <= !hold_ports && !mmu_tx_hold && !mmu_tx_stall;
    end

    prev_mmu_tx_valid <= mmu_tx_valid;
    prev_mmu_tx_ready <= mmu_tx_ready;
    prev_mmu_tx_data <= mmu_tx_data;
  end

  // ---------------------------------------------------------------------------
  // Load building
  // ---------------------------------------------------------------------------

  function automatic load_record new_load(logic [5:0] warp);
    load_record load;
    while (loads.exists(next_id) || next_id == 0) next_id = (next_id + 1) % 65536;
    load = new(next_id);
    next_id = (next_id + 1) % 65536;
    load.warp = warp;
    return load;
  endfunction

  function automatic logic [31:0] random_mask();
    int kind;
    kind = $urandom % 100;
    if (kind < 65) return 32'hffff_ffff;
    if (kind < 88) return $urandom;
    if (kind < 94) return 32'd1 << ($urandom % 32);
    return 32'd0;
  endfunction

  // Build loads through the record's own methods. Module functions are compiled again at every call, and a lane loop
  // in each call made the bench's C++ several times larger.
  function automatic load_record load_over(logic [5:0] warp, word_t words[$], logic [31:0] mask);
    load_record load;
    load = new_load(warp);
    load.mask = mask;
    load.spread(words);
    return load;
  endfunction

  function automatic load_record load_striped(logic [5:0] warp, word_t words[$], int tile_base);
    load_record load;
    load = new_load(warp);
    load.mask = 32'hffff_ffff;
    load.stripe(words, tile_base);
    return load;
  endfunction

  function automatic void queue_load(load_record load);
    send_queue.push_back(load);
    queued_count++;
  endfunction

  // A random load over up to max_words words of a pool
  function automatic load_record random_load(word_t pool[$], int max_words, int warps);
    word_t chosen[$];
    int count;
    count = random_range(1, max_words);
    for (int i = 0; i < count; i++) chosen.push_back(pool[$urandom % pool.size()]);
    return load_over(6'($urandom % warps), chosen, random_mask());
  endfunction

  int fresh_tag;
  initial fresh_tag = 256;

  // A word no case has used, in a chosen bank and set
  function automatic word_t fresh_word(int bank, int set);
    word_t word;
    word = make_word(16'(fresh_tag), 8'(set), 2'(bank));
    fresh_tag++;
    model.touch(word);
    return word;
  endfunction

  function automatic word_t fresh_any();
    return fresh_word($urandom % 4, $urandom % 256);
  endfunction

  // ---------------------------------------------------------------------------
  // Sequencing tasks
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0 || request_presented != null) @(posedge core_clk);
  endtask

  task automatic drain();
    wait_sent();
    while (loads.size() > 0) @(posedge core_clk);
  endtask

  task automatic send_packet(logic [63:0] data, output link_packet packet);
    packet = new(data, 0);
    rx_queue.push_back(packet);
  endtask

  task automatic wait_packet(link_packet packet);
    while (!packet.done) @(posedge core_clk);
  endtask

  // Program base and enable, and wait until loads must see them
  task automatic configure(logic [39:0] base, bit enable);
    link_packet base_packet;
    link_packet enable_packet;
    l2_base = base;
    send_packet(set_base_packet(base), base_packet);
    send_packet(set_enable_packet(enable), enable_packet);
    model.change_enable(enable, cycle, NEVER);
    if (enable) l2_traffic_allowed = 1;
    wait_packet(enable_packet);
    model.settle_enable(enable_packet.handshake + SETTLE_CYCLES);
    while (cycle < enable_packet.handshake + SETTLE_CYCLES) @(posedge core_clk);
  endtask

  task automatic set_enable(bit enable);
    link_packet packet;
    send_packet(set_enable_packet(enable), packet);
    model.change_enable(enable, cycle, NEVER);
    if (enable) l2_traffic_allowed = 1;
    wait_packet(packet);
    model.settle_enable(packet.handshake + SETTLE_CYCLES);
  endtask

  // Change a word in the L2 and invalidate it
  task automatic change_word(word_t word, map_word_t value, bit present, bit error_reply);
    link_packet packet;
    model.change_word(word, value, present, error_reply, cycle, NEVER);
    send_packet(inval_word_packet(word), packet);
    wait_packet(packet);
    model.settle_word(word, packet.handshake + SETTLE_CYCLES);
  endtask

  task automatic invalidate_word(word_t word);
    link_packet packet;
    send_packet(inval_word_packet(word), packet);
    wait_packet(packet);
  endtask

  task automatic change_all(word_t words[$], bit flip_every_other);
    link_packet packet;
    foreach (words[i]) begin
      word_version version;
      version = model.current(words[i]);
      if (!flip_every_other || i % 2 == 0)
        model.change_word(words[i], ~version.value, version.present, version.error_reply, cycle, NEVER);
    end
    send_packet(inval_all_packet(), packet);
    wait_packet(packet);
    foreach (words[i])
      if (!flip_every_other || i % 2 == 0) model.settle_word(words[i], packet.handshake + SETTLE_CYCLES);
  endtask

  task automatic wait_settled();
    while (cycle < last_packet_handshake + SETTLE_CYCLES) @(posedge core_clk);
  endtask

  task automatic set_latencies(int l1_min, int l1_max, int l2_min, int l2_max, int mmu_min, int mmu_max);
    l1_latency_min = l1_min;
    l1_latency_max = (l1_max > L1_LATENCY_BOUND) ? L1_LATENCY_BOUND : l1_max;
    l2_latency_min = l2_min;
    l2_latency_max = l2_max;
    mmu_latency_min = mmu_min;
    mmu_latency_max = mmu_max;
  endtask

  task automatic set_all_pressure(int percent, int burst);
    request_pressure.set(percent, burst);
    writeback_pressure.set(percent, burst);
    l1req_pressure.set(percent, burst);
    l1ret_pressure.set(percent, burst);
    l2req_pressure.set(percent, burst);
    l2fill_pressure.set(percent, burst);
    mmu_tx_pressure.set(percent, burst);
    mmu_rx_pressure.set(percent, burst);
  endtask

  // Warm the cache with loads striped over groups of words
  task automatic warm(word_t words[$]);
    word_t group[$];
    for (int i = 0; i < words.size(); i++) begin
      group.push_back(words[i]);
      if (group.size() == LOOKUP_SLOTS || i == words.size() - 1) begin
        queue_load(load_striped(6'($urandom % 64), group, 0));
        queue_load(load_striped(6'($urandom % 64), group, 32));
        group.delete();
      end
    end
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Stop every transfer, so that none falls in the unchecked window after a pin falls
  task automatic quiet_ports();
    if (reset_in_traffic) return;
    hold_ports = 1;
    @(posedge core_clk);
    @(posedge mmu_clk);
    @(posedge core_clk);
  endtask

  // Deliver what the neighbours owe at once, and note which ports have a transfer waiting
  task automatic start_first_watch();
    release_cycle = cycle;
    first_req = -1;
    first_l1ret = -1;
    first_l2fill = -1;
    first_mmu_rx = -1;
    foreach (l1_queue[i]) l1_queue[i].due = cycle;
    foreach (l2_queue[i]) l2_queue[i].due = cycle;
    foreach (fault_jobs[i]) fault_jobs[i].due = mmu_cycle;
    expect_first[0] = request_presented != null || send_queue.size() > 0;
    expect_first[1] = l1_presented != null || l1_queue.size() > 0;
    expect_first[2] = l2_presented != null || l2_queue.size() > 0;
    expect_first[3] = rx_presented != null || rx_queue.size() > 0;
    watch_first = 1;
    pressure_pause = 1;
  endtask

  // Check that each port with a transfer waiting took it soon after reset
  task automatic check_first_transfers();
    wait_cycles(READY_AFTER_RESET);
    $display("first transfers after reset, cycles after release: req %0d, l1ret %0d, l2fill %0d, mmu_rx %0d",
             first_req < 0 ? -1 : first_req - release_cycle,
             first_l1ret < 0 ? -1 : first_l1ret - release_cycle,
             first_l2fill < 0 ? -1 : first_l2fill - release_cycle,
             first_mmu_rx < 0 ? -1 : first_mmu_rx - release_cycle);
    if (expect_first[0] && first_req < 0) bench_error("no request taken after reset");
    if (expect_first[1] && first_l1ret < 0) bench_error("no L1 return taken after reset");
    if (expect_first[2] && first_l2fill < 0) bench_error("no L2 fill taken after reset");
    if (expect_first[3] && first_mmu_rx < 0) bench_error("no MMU packet taken after reset");
    watch_first = 0;
    pressure_pause = 0;
  endtask

  task automatic power_on();
    $display("power-on reset");
    repeat (QUIET_CORE_CYCLES + 3) @(posedge core_clk);
    checks_on = 1;
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    mmu_rst_n = 1;
    core_rst_n = 1;
  endtask

  // Reset the core alone, with the given cycles low
  task automatic core_reset(int length, logic [39:0] base);
    link_packet base_packet;
    link_packet enable_packet;
    longint fall;
    $display("core reset at cycle %0d: %0d loads, %0d L1, %0d L2 and %0d MMU responses outstanding",
             cycle, loads.size(), l1_queue.size() + (l1_presented != null),
             l2_queue.size() + (l2_presented != null), fault_jobs.size());
    quiet_ports();
    @(negedge core_clk);
    core_rst_n = 0;
    fall = cycle;
    core_epoch++;
    expected_link_generation++;
    model.change_enable(0, fall, fall);
    repeat (length) @(posedge core_clk);

    // Send the registers again, as the MMU must
    send_packet(set_base_packet(base), base_packet);
    send_packet(set_enable_packet(1), enable_packet);
    @(negedge core_clk);
    core_rst_n = 1;
    expected_generation = !expected_generation;
    drop_loads();
    model.change_enable(1, cycle, NEVER);
    start_first_watch();
    hold_ports = 0;
    fork
      begin
        wait_packet(enable_packet);
        model.settle_enable(enable_packet.handshake + SETTLE_CYCLES);
      end
    join_none
  endtask

  // Assert both resets together, as at power-on, with no response outstanding
  task automatic power_cycle(int length);
    longint fall;
    $display("power cycle at cycle %0d", cycle);
    if (l1_queue.size() != 0 || l1_presented != null || l2_queue.size() != 0 || l2_presented != null ||
        fault_jobs.size() != 0)
      bench_error("power cycle with a neighbour's response outstanding");
    quiet_ports();
    @(negedge core_clk);
    core_rst_n = 0;
    mmu_rst_n = 0;
    fall = cycle;
    core_epoch++;
    model.change_enable(0, fall, fall);
    repeat (length) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    mmu_rst_n = 1;
    expected_generation = 0;
    expected_link_generation = 0;
    drop_loads();
    clear_monitors();
    model.note_power_on(cycle);
    hold_ports = 0;
  endtask

  // Pulse the core reset alone with the ports already held, and send nothing again
  task automatic core_pulse(int length);
    longint fall;
    @(negedge core_clk);
    core_rst_n = 0;
    fall = cycle;
    core_epoch++;
    expected_link_generation++;
    model.change_enable(0, fall, fall);
    repeat (length) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    expected_generation = !expected_generation;
    drop_loads();
  endtask

  // Reset the MMU side alone, which keeps the registers
  task automatic mmu_reset(int length);
    link_packet packet;
    longint fall;
    $display("MMU reset at cycle %0d: %0d loads and %0d fault replies outstanding", cycle, loads.size(),
             fault_jobs.size());
    quiet_ports();
    @(negedge mmu_clk);
    mmu_rst_n = 0;
    fall = cycle;
    expected_link_generation++;
    repeat (length) @(posedge mmu_clk);
    send_packet(set_enable_packet(1), packet);
    @(negedge mmu_clk);
    mmu_rst_n = 1;
    last_mmu_reset_release = cycle;
    model.note_mmu_reset(fall, cycle);
    start_first_watch();
    hold_ports = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  `include "review_cases.svh"
  `include "protocol_cases.svh"
  `include "second_review_cases.svh"
  `include "coverage_cases.svh"
  `include "slot_cases.svh"
  `include "hit_latency_cases.svh"
  `include "offer_cases.svh"
  `include "entry_hold_cases.svh"
  `include "table_full_skip_cases.svh"
  `include "skip_ticket_cases.svh"

  // Sustained hits, which give the throughput figures and the activity for power, then hits beside replays
  task automatic run_workload();
    word_t pool[4][$];
    word_t all_words[$];
    word_t chosen[$];
    load_record load;
    int measured;
    real hit_rate;
    real return_rate;

    configure(40'h5c_a000_0000, 1);

    // Pick sixteen words a bank, each in its own set, with the banks taken in turn so that each warming load
    // covers words of different banks
    for (int k = 0; k < 16; k++)
      for (int bank = 0; bank < 4; bank++) begin
        pool[bank].push_back(fresh_word(bank, k * 13 + 5));
        all_words.push_back(pool[bank][k]);
      end

    $display("workload: warming %0d words", all_words.size());
    set_latencies(4, 20, 8, 24, 4, 10);
    warm(all_words);
    warm(all_words);

    // Keep the L1 fixed and inside its bound, and every ready high
    set_latencies(32, 32, 8, 24, 4, 10);
    measured = 2400;
    $display("workload: %0d loads back to back, L1 latency %0d cycles", measured, l1_latency_min);
    for (int n = 0; n < measured; n++) begin
      int first_bank;
      int second_bank;

      // Put each load on two words of two banks drawn at random, so that it resolves in one pass
      first_bank = $urandom % 4;
      second_bank = (first_bank + 1 + $urandom % 3) % 4;
      chosen.delete();
      chosen.push_back(pool[first_bank][$urandom % 16]);
      chosen.push_back(pool[second_bank][$urandom % 16]);
      load = load_over(6'(n % 64), chosen, random_mask());
      load.timed = (n >= 200 && n < measured - 200);
      queue_load(load);
    end
    drain();

    hit_rate = (timed_accepts > 1) ? real'(timed_accepts - 1) / real'(timed_accept_last - timed_accept_first) : 0.0;
    return_rate = (timed_writebacks > 1) ?
                  real'(timed_writebacks - 1) / real'(timed_writeback_last - timed_writeback_first) : 0.0;
    $display("L1 model latency %0d cycles, answered within %0d cycles of the request", l1_latency_min,
             l1_answer_max);
    $display("FIGURE hit_warps_per_cycle %0.3f", hit_rate);
    $display("FIGURE return_gbps %0.1f", return_rate * 128.0 / core_period_ns);
    $display("FIGURE return_latency_cycles %0d", return_latency_max);

    // Mark the sustained window for the power run
    $display("FIGURE sustained_from_ns %0.1f", sustained_from_ns);
    $display("FIGURE sustained_to_ns %0.1f", sustained_to_ns);
    if (hit_rate < 1.0) bench_error($sformatf("hit throughput %0.3f warps per cycle, below 1", hit_rate));
    if (return_rate * 128.0 / core_period_ns < 136.0) bench_error("return bandwidth below 136 GB/s");
    if (return_latency_max > 4) bench_error($sformatf("return latency %0d cycles, above 4", return_latency_max));
    $display("workload: sustained hits reached the L1 within %0d cycles", hit_latency_max);

    // Time one-pass hits beside loads that replay, which the hit latency figure covers too
    workload_mixed_hits(pool[0], pool[1]);
    workload_parked_release(pool[0], pool[1]);
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    if (hit_latency_max > 8) bench_error($sformatf("hit latency %0d cycles, above 8", hit_latency_max));
  endtask

  // Misses, fills and evictions over a pool larger than a set holds
  task automatic run_misses();
    word_t pool[$];
    word_t scattered[$];

    // Run with the map disabled first, which must send nothing to the L2
    $display("misses: map disabled");
    for (int n = 0; n < 40; n++) begin
      word_t words[$];
      words.push_back(fresh_any());
      words.push_back(fresh_any());
      queue_load(load_over(6'($urandom % 8), words, random_mask()));
    end
    drain();

    // Put the base near the top so that map addresses wrap
    configure(40'hff_ffff_f000, 1);
    for (int set = 0; set < 6; set++)
      for (int bank = 0; bank < 4; bank++)
        for (int way = 0; way < 4; way++) pool.push_back(fresh_word(bank, set));
    for (int k = 0; k < 40; k++) scattered.push_back(make_word(16'hff00 + 16'(k), 8'($urandom), 2'(k)));
    foreach (scattered[i]) pool.push_back(scattered[i]);

    // Include the lowest and highest word indices, which a register left at zero or ones would name
    for (int bank = 0; bank < 4; bank++) begin
      pool.push_back(make_word(16'h0000, 8'h00, 2'(bank)));
      pool.push_back(make_word(16'hffff, 8'hff, 2'(bank)));
    end

    $display("misses: %0d words, four tags a set", pool.size());
    set_latencies(2, 52, 2, 60, 4, 20);
    for (int n = 0; n < 500; n++) queue_load(random_load(pool, 6, 16));
    drain();

    $display("misses: gathers over more words than slots");
    set_latencies(2, 30, 10, 40, 4, 20);
    for (int n = 0; n < 100; n++) queue_load(random_load(pool, 12, 8));
    drain();
    $display("misses: %0d L2 requests", l2_request_count);
  endtask

  // Absent map pages answered with retry and with error
  task automatic run_faults();
    word_t pool[$];
    word_t error_words[$];
    word_t retry_words[$];

    configure(40'h01_2340_0000, 1);
    for (int k = 0; k < 16; k++) begin
      word_t word;
      word = fresh_any();
      model.define_word(word, default_map_word(word), 0, 0);
      retry_words.push_back(word);
      pool.push_back(word);
    end
    for (int k = 0; k < 8; k++) begin
      word_t word;
      word = fresh_any();
      model.define_word(word, default_map_word(word), 0, 1);
      error_words.push_back(word);
      pool.push_back(word);
    end
    for (int k = 0; k < 24; k++) pool.push_back(fresh_any());

    $display("faults: %0d retry and %0d error words among %0d", retry_words.size(), error_words.size(),
             pool.size());
    set_latencies(2, 40, 2, 30, 2, 40);

    // Load only error words, then a present word beside an error word
    queue_load(load_over(6'd1, error_words, 32'hffff_ffff));
    begin
      load_record load;
      load = new_load(6'd1);
      load.mask = 32'h0000_0003;
      load.address[0] = make_address(pool[30], 6'd3, 16'h0040);
      load.address[1] = make_address(error_words[0], 6'd3, 16'h0080);
      queue_load(load);
    end
    drain();

    for (int n = 0; n < 300; n++) queue_load(random_load(pool, 5, 24));
    drain();

    // Make new pages absent, with a slow MMU
    set_latencies(2, 40, 2, 30, 60, 120);
    for (int k = 0; k < 6; k++) begin
      word_t word;
      word = fresh_any();
      model.define_word(word, default_map_word(word), 0, k % 3 == 0);
      pool.push_back(word);
    end
    for (int n = 0; n < 200; n++) queue_load(random_load(pool, 4, 24));
    drain();
    $display("faults: %0d fault records, %0d replies", fault_record_count, reply_count);
    if (fault_record_count == 0) bench_error("no fault record seen");
  endtask

  // Every ready and valid stalled at random
  task automatic run_backpressure();
    word_t pool[$];
    configure(40'h00_0000_8000, 1);
    for (int k = 0; k < 64; k++) pool.push_back(fresh_any());
    for (int k = 0; k < 4; k++) model.define_word(pool[k], default_map_word(pool[k]), 0, k % 2 == 1);
    set_latencies(1, 52, 1, 40, 1, 30);
    set_all_pressure(35, 12);

    $display("back-pressure: 35%% stall chance, bursts up to 12 cycles");
    for (int n = 0; n < 350; n++) queue_load(random_load(pool, 6, 32));
    wait_cycles(300);

    // Send unknown opcodes and a no-op invalidate, which change nothing
    begin
      link_packet packet;
      send_packet({4'h0, 60'h0ff_ffff_ffff_ffff}, packet);
      send_packet({4'h6, 60'h123_4567_89ab_cdef}, packet);
      send_packet({4'hc, 60'hfff_ffff_ffff_ffff}, packet);
      send_packet({4'h8, 60'h800_0000_0000_0001}, packet);
      invalidate_word(pool[10]);
    end
    drain();

    // Send a burst of packets with the link never stalled, to fill the inbound queue
    $display("back-pressure: burst of 24 packets");
    mmu_rx_pressure.set(0, 1);
    begin
      link_packet packet;
      for (int k = 0; k < 24; k++) begin
        if (k % 3 == 2) send_packet({4'h9, 60'(k)}, packet);
        else send_packet(inval_word_packet(pool[k]), packet);
      end
      for (int n = 0; n < 40; n++) queue_load(random_load(pool, 4, 32));
      wait_packet(packet);
    end
    drain();

    // Long stalls on single ports
    $display("back-pressure: long stalls on each port");
    set_all_pressure(10, 60);
    for (int n = 0; n < 250; n++) queue_load(random_load(pool, 4, 32));
    drain();
    set_all_pressure(0, 1);
  endtask

  // Full ticket list, replay queue and miss table
  task automatic run_tables();
    word_t hot[$];
    word_t cold[$];

    configure(40'h33_0000_0000, 1);
    for (int k = 0; k < 8; k++) hot.push_back(fresh_word(k % 4, k));
    warm(hot);
    set_latencies(4, 12, 4, 12, 4, 10);

    // Fill every ticket with writebacks held, then with L1 returns held, then with the L1 port closed
    for (int variant = 0; variant < 3; variant++) begin
      int held;
      string stalled_port;
      if (variant == 0) wb_hold = 1;
      if (variant == 1) l1_hold = 1;
      if (variant == 2) l1req_hold = 1;
      for (int n = 0; n < 80; n++) queue_load(load_over(6'($urandom % 64), hot, random_mask()));
      wait_cycles(300);
      held = loads.size();
      if (variant == 0) stalled_port = "writebacks";
      else if (variant == 1) stalled_port = "L1 returns";
      else stalled_port = "L1 requests";
      $display("tables: %0d loads held with %s stalled", held, stalled_port);
      if (held < TICKETS) bench_error($sformatf("only %0d loads accepted with every ticket held", held));
      if (req_ready !== 1'b0) bench_error("req_ready high with every ticket taken");
      wb_hold = 0;
      l1_hold = 0;
      l1req_hold = 0;
      drain();
    end

    // Miss more words than the miss table holds, with a slow L2
    set_latencies(4, 30, 120, 160, 4, 10);
    l2_peak_outstanding = 0;
    for (int k = 0; k < 24; k++) cold.push_back(fresh_any());
    foreach (cold[i]) begin
      word_t words[$];
      words.push_back(cold[i]);
      queue_load(load_over(6'(i), words, 32'hffff_ffff));
    end
    drain();
    $display("tables: at most %0d L2 fetches in flight", l2_peak_outstanding);
    if (l2_peak_outstanding != MISS_ENTRIES)
      bench_error($sformatf("%0d L2 fetches in flight at most, expected the table's %0d", l2_peak_outstanding,
                            MISS_ENTRIES));

    review_gather_pair();
    protocol_blocked_warp_throughput();
    protocol_full_table_throughput();
  endtask

  // Keep responses outstanding and reset the core across them
  task automatic run_core_reset();
    word_t pool[$];
    logic [39:0] base;
    base = 40'h7a_0000_0000;
    configure(base, 1);

    for (int round = 0; round < 3; round++) begin
      int waited;

      // Use new words each round, six of them on absent pages, so that every neighbour owes a response
      pool.delete();
      for (int k = 0; k < 40; k++) pool.push_back(fresh_any());
      for (int k = 0; k < 6; k++) model.define_word(pool[k], default_map_word(pool[k]), 0, 0);
      for (int bank = 0; bank < 4; bank++) pool.push_back(make_word(16'h0000, 8'h00, 2'(bank)));
      set_latencies(30, 52, 60, 120, 150, 250);
      for (int n = 0; n < 150; n++) queue_load(random_load(pool, 4, 32));

      // Reset once the L1, the L2 and the MMU all owe a response
      waited = 0;
      while (waited < 4000 && (l1_queue.size() == 0 || l2_queue.size() == 0 || fault_jobs.size() == 0)) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 4000) bench_error("responses never outstanding on all three ports before the core reset");

      l1_old_returns = 0;
      l2_old_fills = 0;
      mmu_old_replies = 0;
      queued_count -= send_queue.size();
      send_queue.delete();
      queue_load(random_load(pool, 3, 32));
      core_reset(16 + round * 4, base);
      check_first_transfers();
      for (int n = 0; n < 60; n++) queue_load(random_load(pool, 4, 32));
      drain();

      // Wait for every old response before the next reset
      while (l1_queue.size() > 0 || l2_queue.size() > 0 || fault_jobs.size() > 0) @(posedge core_clk);
      wait_cycles(200);
      $display("core reset: old responses taken after it: %0d L1, %0d L2, %0d MMU", l1_old_returns,
               l2_old_fills, mmu_old_replies);
      if (l1_old_returns == 0 || l2_old_fills == 0 || mmu_old_replies == 0)
        bench_error("an old response was not delivered after the core reset");
    end
    $display("core reset: %0d loads lost to resets", lost_count);
  endtask

  // Reset the MMU side with records unsent and replies owed
  task automatic run_mmu_reset();
    word_t pool[$];
    configure(40'h0a_bc00_0000, 1);
    for (int k = 0; k < 40; k++) pool.push_back(fresh_any());

    for (int round = 0; round < 3; round++) begin
      int waited;
      int absent_seen_before;
      for (int k = 0; k < 8; k++) begin
        word_t word;
        word = fresh_any();
        model.define_word(word, default_map_word(word), 0, 0);
        pool[k] = word;
      end
      set_latencies(20, 52, 10, 30, 200, 300);

      // Stall the link on the last round so that records stay unsent
      mmu_tx_hold = (round == 2);
      absent_seen_before = absent_fill_count;
      for (int n = 0; n < 120; n++) queue_load(random_load(pool, 4, 32));
      waited = 0;
      while (waited < 2000 && (round < 2 ? fault_jobs.size() == 0 : absent_fill_count == absent_seen_before)) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 2000) bench_error("no fault outstanding before the MMU reset");
      if (round == 2) wait_cycles(50);
      queue_load(random_load(pool, 3, 32));
      mmu_tx_hold = 0;
      fault_lanes_after_mmu_reset = 0;
      mmu_reset(10 + round * 3);
      check_first_transfers();
      set_latencies(20, 52, 10, 30, 4, 20);
      for (int n = 0; n < 60; n++) queue_load(random_load(pool, 4, 32));
      drain();
      $display("MMU reset: %0d fault lanes from loads accepted before it", fault_lanes_after_mmu_reset);
      if (fault_lanes_after_mmu_reset == 0)
        bench_error("no lane resolved as fault after the MMU reset");
    end
  endtask

  // Invalidates before the fill, between fill and replay, and of everything
  task automatic run_invalidates();
    configure(40'h44_4000_0000, 1);
    review_invalidate_before_fill();
    review_invalidate_after_fill();
    review_invalidate_all();
    review_invalidate_hot_word();
    review_invalidate_storm();
    review_invalidate_fault();
  endtask

  task automatic run_review();
    configure(40'h12_0000_0000, 1);
    review_gather_pair();
    review_bank_pair();
    review_way_fill();
    review_eviction_order();
    review_same_word_misses();
    review_mixed_lanes();
  endtask

  // Everything at once, with the enable switched in mid-traffic
  task automatic run_random();
    word_t pool[$];
    configure(40'h00_5555_0000 + 40'(seed) * 40'h1000, 1);
    for (int k = 0; k < 160; k++) pool.push_back(fresh_word($urandom % 4, $urandom % 24));
    for (int k = 0; k < 10; k++) model.define_word(pool[k], default_map_word(pool[k]), 0, k % 3 == 0);
    set_latencies(1, 52, 1, 50, 1, 40);
    set_all_pressure(15, 8);

    for (int phase = 0; phase < 4; phase++) begin
      for (int n = 0; n < 150; n++) queue_load(random_load(pool, 7, 64));
      wait_cycles(random_range(50, 300));
      if (phase == 1) set_enable(0);
      if (phase == 2) set_enable(1);
      if (phase == 3) begin
        word_t changed[$];
        for (int k = 20; k < 30; k++) changed.push_back(pool[k]);
        change_all(changed, 1);
      end
      begin
        word_t word;
        word = pool[random_range(40, pool.size() - 1)];
        change_word(word, ~model.current(word).value, 1, 0);
      end
    end
    drain();
    set_all_pressure(0, 1);
  endtask

  task automatic run_part(string name);
    case (name)
      "workload": run_workload();
      "misses": run_misses();
      "faults": run_faults();
      "invalidates": run_invalidates();
      "backpressure": run_backpressure();
      "tables": run_tables();
      "core_reset": run_core_reset();
      "mmu_reset": run_mmu_reset();
      "coverage": run_coverage();
      "first_review": run_review();
      "protocol": run_protocol();
      "full_table": run_full_table();
      "refetch": run_refetch();
      "stale_cache": run_stale_cache();
      "link_generation": run_link_generation();
      "double_reset": run_double_reset();
      "random": run_random();
      "slots": run_slots();
      "offer": run_offer();
      "entry_hold": run_entry_hold();
      "table_full_skip": run_table_full_skip();
      "skip_ticket": run_skip_ticket();
      default: fail_now($sformatf("no run named %s", name));
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  string parts[$];

  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, seed %0d, core period %0.4f ns", test_name, seed, core_period_ns);

    // Offer a load and a packet in the first cycle after power-on
    begin
      word_t words[$];
      link_packet packet;
      words.push_back(fresh_any());
      queue_load(load_over(6'd0, words, 32'hffff_ffff));
      send_packet(set_enable_packet(0), packet);
    end
    power_on();
    start_first_watch();
    check_first_transfers();
    drain();

    // Split the run into parts and run each through one call, since every call of a task is compiled anew
    case (test_name)
      "mmu_reset": parts = '{"mmu_reset", "coverage", "offer"};
      "review": parts = '{"first_review", "protocol", "slots"};
      "second_review": parts = '{"full_table", "refetch", "stale_cache", "link_generation", "double_reset",
                                  "entry_hold", "table_full_skip", "skip_ticket"};
      default: parts = '{test_name};
    endcase
    foreach (parts[i]) run_part(parts[i]);

    drain();
    wait_cycles(100);

    // Check that nothing is left over
    if (loads.size() != 0) bench_error($sformatf("%0d loads never written back", loads.size()));
    if (accepted_count != queued_count)
      bench_error($sformatf("%0d loads offered but %0d accepted", queued_count, accepted_count));
    if (l1_queue.size() != 0 || l1_presented != null) bench_error("L1 returns left undelivered");
    if (l2_queue.size() != 0 || l2_presented != null) bench_error("L2 fills left undelivered");
    if (rx_queue.size() != 0 || rx_presented != null) bench_error("MMU packets left unsent");

    $display("loads: %0d accepted, %0d written back, %0d lost to core resets, peak %0d outstanding",
             accepted_count, written_count, lost_count, peak_outstanding);
    $display("lane statuses: %0d resident, %0d nonresident, %0d fault, %0d inactive",
             status_count[0], status_count[1], status_count[2], status_count[3]);
    $display("L2: %0d requests; MMU: %0d fault records, %0d replies; %0d cycles", l2_request_count,
             fault_record_count, reply_count, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  // Ports are low and known within this many cycles of their own clock after a reset pin falls
  localparam int QUIET_CYCLES = 6;

  localparam real CORE_PERIOD_NS = 0.9375;
  localparam real MMU_PERIOD_NS = 1.25;
  localparam real MMU_PHASE_NS = 0.31;
  localparam int MAX_ERRORS = 20;

  // Clocks, resets and scan
  logic core_clk;
  logic mmu_clk;
  logic core_rst_n;
  logic mmu_rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // Request in and writeback out
  logic req_valid;
  wire req_ready;
  logic [1535:0] req_addr;
  logic [31:0] req_mask;
  logic [5:0] req_warp;
  logic [15:0] req_dest;
  wire wb_valid;
  logic wb_ready;
  wire [1023:0] wb_data;
  wire [63:0] wb_status;
  wire [5:0] wb_warp;
  wire [15:0] wb_dest;

  // L1 ports
  wire l1req_valid;
  logic l1req_ready;
  wire [1535:0] l1req_addr;
  wire [31:0] l1req_mask;
  wire [28:0] l1req_tag;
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

  // Run settings
  int seed;
  bit x_payload;
  int errors;
  bit traffic_on;
  bit outputs_held;

  // Clocks
  initial begin
    core_clk = 0;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    mmu_clk = 0;
    #(MMU_PHASE_NS);
    forever #(MMU_PERIOD_NS / 2.0) mmu_clk = ~mmu_clk;
  end

  function automatic void check_error(string message);
    errors++;
    $error("XCHECK %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("XCHECK FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic int chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  // Control outputs are every valid and ready that the unit drives, and scan_out while scan_en is low.
  // Edges of each clock since the first reset pin fell, and edges in a row with a reset pin low.
  // Both count at the clock's own rising edge, so that a pin that moves at a falling edge is never raced.
  longint core_edges;
  longint mmu_edges;
  longint core_armed_edges;
  longint mmu_armed_edges;
  int core_reset_edges;
  int mmu_reset_edges;
  int core_checks;
  int mmu_checks;
  int core_low_checks;
  int mmu_low_checks;

  initial begin
    core_edges = 0;
    mmu_edges = 0;
    core_armed_edges = 0;
    mmu_armed_edges = 0;
    core_reset_edges = 0;
    mmu_reset_edges = 0;
    core_checks = 0;
    mmu_checks = 0;
    core_low_checks = 0;
    mmu_low_checks = 0;
  end

  // Count edges
  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    if (!core_rst_n || !mmu_rst_n || core_armed_edges > 0) core_armed_edges <= core_armed_edges + 1;
    if (!core_rst_n || !mmu_rst_n) core_reset_edges <= core_reset_edges + 1;
    else core_reset_edges <= 0;
  end

  always @(posedge mmu_clk) begin
    mmu_edges <= mmu_edges + 1;
    if (!core_rst_n || !mmu_rst_n || mmu_armed_edges > 0) mmu_armed_edges <= mmu_armed_edges + 1;
    if (!core_rst_n || !mmu_rst_n) mmu_reset_edges <= mmu_reset_edges + 1;
    else mmu_reset_edges <= 0;
  end

  // Check the core domain outputs between edges
  always @(negedge core_clk) begin
    if (core_armed_edges >= QUIET_CYCLES) begin
      core_checks++;
      if ($isunknown({req_ready, l1ret_ready, l2fill_ready, wb_valid, l1req_valid, l2req_valid}))
        check_error($sformatf("unknown core output: req_ready %b l1ret_ready %b l2fill_ready %b wb_valid %b l1req_valid %b l2req_valid %b",
                              req_ready, l1ret_ready, l2fill_ready, wb_valid, l1req_valid, l2req_valid));
      if (scan_en === 1'b0 && $isunknown(scan_out))
        check_error($sformatf("unknown scan_out %b with scan_en low", scan_out));
    end
    if (core_reset_edges >= QUIET_CYCLES) begin
      core_low_checks++;
      if ({req_ready, l1ret_ready, l2fill_ready, wb_valid, l1req_valid, l2req_valid} !== 6'b0)
        check_error($sformatf("core output not low in reset: req_ready %b l1ret_ready %b l2fill_ready %b wb_valid %b l1req_valid %b l2req_valid %b",
                              req_ready, l1ret_ready, l2fill_ready, wb_valid, l1req_valid, l2req_valid));
    end
  end

  // Check the MMU link outputs between edges
  always @(negedge mmu_clk) begin
    if (mmu_armed_edges >= QUIET_CYCLES) begin
      mmu_checks++;
      if ($isunknown({mmu_rx_ready, mmu_tx_valid}))
        check_error($sformatf("unknown MMU link output: mmu_rx_ready %b mmu_tx_valid %b", mmu_rx_ready,
                              mmu_tx_valid));
    end
    if (mmu_reset_edges >= QUIET_CYCLES) begin
      mmu_low_checks++;
      if ({mmu_rx_ready, mmu_tx_valid} !== 2'b0)
        check_error($sformatf("MMU link output not low in reset: mmu_rx_ready %b mmu_tx_valid %b", mmu_rx_ready,
                              mmu_tx_valid));
    end
  end

  // ---------------------------------------------------------------------------
  // Neighbours
  // ---------------------------------------------------------------------------

  // Map words of a few tags and sets in every bank, so that loads hit, miss and evict
  function automatic logic [47:0] random_address();
    logic [15:0] tag;
    logic [7:0] set;
    logic [1:0] bank;
    tag = 16'h0a50 + 16'($urandom % 3);
    set = 8'($urandom % 2);
    bank = 2'($urandom);
    return {tag, set, bank, 6'($urandom), 16'($urandom)};
  endfunction

  function automatic logic [31:0] random_mask();
    int kind;
    kind = $urandom % 10;
    if (kind < 5) return 32'hffff_ffff;
    if (kind < 9) return $urandom;
    return 32'd0;
  endfunction

  function automatic logic [1023:0] random_1024();
    logic [1023:0] bits;
    for (int i = 0; i < 32; i++) bits[32*i +: 32] = $urandom;
    return bits;
  endfunction

  // Request driver
  int loads_offered;
  int loads_taken;
  int writebacks;

  always @(posedge core_clk) begin
    if (req_valid && req_ready === 1'b1) loads_taken++;
    if (!req_valid || req_ready === 1'b1) begin
      if (traffic_on && chance(40)) begin
        req_valid <= 1;
        for (int i = 0; i < 32; i++) req_addr[48*i +: 48] <= random_address();
        req_mask <= random_mask();
        req_warp <= 6'($urandom % 12);
        req_dest <= 16'($urandom);
        loads_offered++;
      end else begin
        req_valid <= 0;
        req_addr <= x_payload ? 'x : '0;
        req_mask <= x_payload ? 'x : '0;
        req_warp <= x_payload ? 'x : '0;
        req_dest <= x_payload ? 'x : '0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (wb_valid === 1'b1 && wb_ready) writebacks++;
    wb_ready <= !outputs_held && chance(75);
  end

  // L1 answers each request once, in request order, which keeps each warp's order
  logic [60:0] l1_queue[$];
  longint l1_due[$];
  logic [60:0] l1_head;
  int l1_requests;

  always @(posedge core_clk) begin
    if (l1req_valid === 1'b1 && l1req_ready) begin
      l1_queue.push_back({l1req_mask, l1req_tag});
      l1_due.push_back(core_edges + 2 + $urandom % 20);
      l1_requests++;
    end
    l1req_ready <= !outputs_held && chance(80);
  end

  always @(posedge core_clk) begin
    if (!l1ret_valid || l1ret_ready === 1'b1) begin
      if (l1_queue.size() > 0 && l1_due[0] <= core_edges) begin
        l1_head = l1_queue.pop_front();
        void'(l1_due.pop_front());
        l1ret_valid <= 1;
        l1ret_mask <= l1_head[60:29];
        l1ret_tag <= l1_head[28:0];
        l1ret_data <= random_1024();
      end else begin
        l1ret_valid <= 0;
        l1ret_mask <= x_payload ? 'x : '0;
        l1ret_tag <= x_payload ? 'x : '0;
        l1ret_data <= x_payload ? 'x : '0;
      end
    end
  end

  // L2 answers each fetch once, a tenth of them with the page absent
  logic [3:0] l2_queue[$];
  int l2_requests;
  int l2_fills;

  always @(posedge core_clk) begin
    if (l2req_valid === 1'b1 && l2req_ready) begin
      l2_queue.push_back(l2req_id);
      l2_requests++;
    end
    l2req_ready <= !outputs_held && chance(80);
  end

  always @(posedge core_clk) begin
    if (!l2fill_valid || l2fill_ready === 1'b1) begin
      if (l2_queue.size() > 0 && chance(30)) begin
        l2fill_valid <= 1;
        l2fill_id <= l2_queue.pop_front();
        l2fill_data <= {$urandom, $urandom};
        l2fill_absent <= chance(10);
        l2_fills++;
      end else begin
        l2fill_valid <= 0;
        l2fill_id <= x_payload ? 'x : '0;
        l2fill_data <= x_payload ? 'x : '0;
        l2fill_absent <= x_payload ? 'x : '0;
      end
    end
  end

  // MMU answers each fault record with retry or error, copying its entry and generation fields
  logic [63:0] rx_queue[$];
  logic [63:0] reply_queue[$];
  longint reply_due[$];
  int fault_records;
  int packets_sent;

  task automatic send_packet(logic [63:0] data);
    rx_queue.push_back(data);
  endtask

  always @(posedge mmu_clk) begin
    if (mmu_tx_valid === 1'b1 && mmu_tx_ready) begin
      fault_records++;
      reply_queue.push_back({4'h5, mmu_tx_data[59:48], 47'd0, 1'(chance(30))});
      reply_due.push_back(mmu_edges + 2 + $urandom % 12);
    end
    mmu_tx_ready <= !outputs_held && chance(80);

    if (reply_due.size() > 0 && reply_due[0] <= mmu_edges) begin
      void'(reply_due.pop_front());
      rx_queue.push_back(reply_queue.pop_front());
    end

    if (!mmu_rx_valid || mmu_rx_ready === 1'b1) begin
      if (mmu_rx_valid) packets_sent++;
      if (rx_queue.size() > 0 && chance(70)) begin
        mmu_rx_valid <= 1;
        mmu_rx_data <= rx_queue.pop_front();
      end else begin
        mmu_rx_valid <= 0;
        mmu_rx_data <= x_payload ? 'x : '0;
      end
    end
  end

  // Send configuration and invalidates now and then
  always @(posedge mmu_clk) begin
    if (traffic_on && chance(2)) begin
      if (chance(70)) send_packet({4'h3, 34'd0, 16'h0a50 + 16'($urandom % 3), 8'($urandom % 2), 2'($urandom)});
      else if (chance(60)) send_packet({4'h4, 60'd0});
      else send_packet({4'hb, 28'd0, $urandom});
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic wait_core(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic configure();
    send_packet({4'h1, 20'd0, 40'h3c_0000_0000});
    send_packet({4'h2, 59'd0, 1'b1});
  endtask

  task automatic report(string phase);
    $display("%s: %0d loads taken of %0d offered, %0d writebacks, %0d L1 requests, %0d L2 fetches, %0d fault records, %0d packets sent",
             phase, loads_taken, loads_offered, writebacks, l1_requests, l2_requests, fault_records, packets_sent);
  endtask

  initial begin
    seed = 1;
    x_payload = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("x_payload=%d", x_payload));
    void'($urandom(seed));
    $display("four-state reset check, seed %0d, unknown payloads while valid is low: %0d", seed, x_payload);

    errors = 0;
    traffic_on = 0;
    outputs_held = 0;
    loads_offered = 0;
    loads_taken = 0;
    writebacks = 0;
    l1_requests = 0;
    l2_requests = 0;
    l2_fills = 0;
    fault_records = 0;
    packets_sent = 0;

    // Inputs are known from the start, the unit's state is not
    core_rst_n = 1;
    mmu_rst_n = 1;
    scan_en = 0;
    scan_in = 0;
    req_valid = 0;
    wb_ready = 0;
    l1req_ready = 0;
    l1ret_valid = 0;
    l2req_ready = 0;
    l2fill_valid = 0;
    mmu_tx_ready = 0;
    mmu_rx_valid = 0;

    // Apply power-on reset with both clocks running
    wait_core(3);
    @(negedge core_clk);
    $display("power-on: both reset pins fall at %0.3f ns", $realtime);
    core_rst_n = 0;
    mmu_rst_n = 0;
    wait_core(24);
    @(negedge core_clk);
    core_rst_n = 1;
    mmu_rst_n = 1;
    $display("power-on: both reset pins rise at %0.3f ns", $realtime);

    // Run traffic with the map enabled
    configure();
    traffic_on = 1;
    wait_core(400);
    report("after power-on");

    // Reset the core alone in mid-traffic
    // Stop taking the unit's outputs first, so that its valids are high when the pin falls.
    outputs_held = 1;
    wait_core(20);
    @(negedge core_clk);
    $display("core reset alone: pin falls at %0.3f ns", $realtime);
    core_rst_n = 0;
    wait_core(14);
    @(negedge core_clk);
    core_rst_n = 1;
    outputs_held = 0;
    configure();
    wait_core(300);
    report("after the core reset");

    // Reset the MMU side alone in mid-traffic
    outputs_held = 1;
    wait_core(20);
    @(negedge mmu_clk);
    $display("MMU reset alone: pin falls at %0.3f ns", $realtime);
    mmu_rst_n = 0;
    repeat (12) @(posedge mmu_clk);
    reply_queue.delete();
    reply_due.delete();
    for (int i = rx_queue.size() - 1; i >= 0; i--) if (rx_queue[i][63:60] == 4'h5) rx_queue.delete(i);
    @(negedge mmu_clk);
    mmu_rst_n = 1;
    outputs_held = 0;
    wait_core(300);
    report("after the MMU reset");

    // Let the traffic drain
    traffic_on = 0;
    wait_core(300);
    report("end");

    $display("checked %0d core and %0d MMU link samples, %0d and %0d of them in reset", core_checks, mmu_checks,
             core_low_checks, mmu_low_checks);
    if (loads_taken == 0 || writebacks == 0 || l2_requests == 0 || fault_records == 0)
      check_error("the traffic missed a port, so the check is incomplete");
    if (core_low_checks == 0 || mmu_low_checks == 0) check_error("no sample was taken in reset");
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule

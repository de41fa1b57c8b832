// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int MAX_CYCLES = 8192;
    localparam real PERIOD_NS = 10.0;

    // Ports
    logic core_clk = 1'b0;
    logic mmu_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic mmu_rst_n = 1'b1;
    logic scan_en = 1'b1;
    logic [15:0] scan_in = '0;
    wire [15:0] scan_out;

    srlu dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .mmu_clk(mmu_clk),
        .mmu_rst_n(mmu_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .req_valid(1'b0),
        .req_ready(),
        .req_addr(1536'b0),
        .req_mask(32'b0),
        .req_warp(6'b0),
        .req_dest(16'b0),
        .wb_valid(),
        .wb_ready(1'b0),
        .wb_data(),
        .wb_status(),
        .wb_warp(),
        .wb_dest(),
        .l1req_valid(),
        .l1req_ready(1'b0),
        .l1req_addr(),
        .l1req_mask(),
        .l1req_tag(),
        .l1ret_valid(1'b0),
        .l1ret_ready(),
        .l1ret_data(1024'b0),
        .l1ret_mask(32'b0),
        .l1ret_tag(29'b0),
        .l2req_valid(),
        .l2req_ready(1'b0),
        .l2req_addr(),
        .l2req_id(),
        .l2fill_valid(1'b0),
        .l2fill_ready(),
        .l2fill_data(64'b0),
        .l2fill_id(4'b0),
        .l2fill_absent(1'b0),
        .mmu_tx_valid(),
        .mmu_tx_ready(1'b0),
        .mmu_tx_data(),
        .mmu_rx_valid(1'b0),
        .mmu_rx_ready(),
        .mmu_rx_data(64'b0)
    );

    // Shift clock on both clock ports
    // The tester drives the two clock ports together in shift mode.
    always #(PERIOD_NS / 2) begin
        core_clk = ~core_clk;
        mmu_clk = ~mmu_clk;
    end

    // Expected chains from the netlist
    int expected_length [CHAINS];
    int expected_inverted [CHAINS];
    int measured_length [CHAINS];
    int measured_inverted [CHAINS];
    bit stimulus [CHAINS][MAX_CYCLES];
    logic response [CHAINS][MAX_CYCLES];
    int cycles;
    int margin;
    int failures;

    task automatic read_expected(input string path);
        int handle;
        int chain;
        int length;
        int inverted;
        int count;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $error("cannot open the chain file %s", path);
            $finish;
        end
        for (int k = 0; k < CHAINS; k++) begin
            expected_length[k] = -1;
        end
        while (!$feof(handle)) begin
            count = $fscanf(handle, "chain %d length %d inverted %d\n", chain, length, inverted);
            if (count != 3) begin
                break;
            end
            if (chain < 0 || chain >= CHAINS) begin
                $error("chain %0d in %s is out of range", chain, path);
                $finish;
            end
            expected_length[chain] = length;
            expected_inverted[chain] = inverted;
        end
        $fclose(handle);
        for (int k = 0; k < CHAINS; k++) begin
            if (expected_length[k] <= 0) begin
                $error("chain %0d has no length in %s", k, path);
                $finish;
            end
        end
    endtask

    // Find the lag at which the stimulus reappears
    // Every lag is tried with both polarities. Only the true one matches the
    // random stimulus over the whole window, and an unknown output never
    // matches, so a chain that is cut or not flushed has no lag at all.
    task automatic measure(input int k);
        int match_count;
        bit consistent;
        match_count = 0;
        measured_length[k] = -1;
        measured_inverted[k] = -1;
        for (int lag = 1; lag <= cycles - margin; lag++) begin
            for (int polarity = 0; polarity < 2; polarity++) begin
                consistent = 1'b1;
                for (int n = lag; n < cycles; n++) begin
                    if (response[k][n] !== (stimulus[k][n - lag] ^ polarity[0])) begin
                        consistent = 1'b0;
                        break;
                    end
                end
                if (consistent) begin
                    match_count++;
                    measured_length[k] = lag;
                    measured_inverted[k] = polarity;
                end
            end
        end
        if (match_count > 1) begin
            measured_length[k] = -1;
        end
    endtask

    initial begin
        string chain_file;
        int longest;
        int seed;

        if (!$value$plusargs("chains=%s", chain_file)) begin
            $error("give the chain file as +chains=FILE");
            $finish;
        end
        if (!$value$plusargs("margin=%d", margin)) begin
            margin = 64;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        $timeformat(-9, 0, " ns", 0);
        read_expected(chain_file);
        longest = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (expected_length[k] > longest) begin
                longest = expected_length[k];
            end
        end
        cycles = longest + margin;
        if (cycles > MAX_CYCLES) begin
            $error("%0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
            $finish;
        end
        $display("scan shift: %0d chains, longest %0d flops, %0d cycles with a margin of %0d",
                 CHAINS, longest, cycles, margin);

        // Draw the stimulus
        void'($urandom(seed));
        for (int k = 0; k < CHAINS; k++) begin
            for (int n = 0; n < cycles; n++) begin
                stimulus[k][n] = $urandom() & 1;
            end
        end

        // Shift with inputs applied and outputs sampled while both clocks are low
        // The sample at cycle n shows the chain's state after rising edge n - 1.
        #(PERIOD_NS * 0.2);
        for (int n = 0; n < cycles; n++) begin
            for (int k = 0; k < CHAINS; k++) begin
                response[k][n] = scan_out[k];
                scan_in[k] = stimulus[k][n];
            end
            if (n % 500 == 0) begin
                $display("scan shift: cycle %0d of %0d at %0t", n, cycles, $time);
            end
            #(PERIOD_NS);
        end

        // Compare with the netlist
        failures = 0;
        $display("scan shift: chain  length (netlist, measured)  inverted (netlist, measured)");
        for (int k = 0; k < CHAINS; k++) begin
            measure(k);
            $display("scan shift: %5d  %7d  %8d                %7d  %8d", k, expected_length[k], measured_length[k],
                     expected_inverted[k], measured_inverted[k]);
            if (measured_length[k] != expected_length[k] || measured_inverted[k] != expected_inverted[k]) begin
                $display("scan shift: chain %0d FAIL", k);
                failures++;
            end
        end
        if (failures == 0) begin
            $display("SCAN SHIFT PASS: %0d chains flushed", CHAINS);
        end else begin
            $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
        end
        $finish;
    end

endmodule

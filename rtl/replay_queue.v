// Replay queue

module replay_queue (
    input  wire            clk,
    input  wire            core_reset,
    input  wire            scan_en,

    // park and leave at C6
    input  wire            park_valid,
    input  wire            park_first,
    input  wire [5:0]      park_ticket,
    input  wire [5:0]      park_warp,
    input  wire [15:0]     park_dest,
    input  wire [31:0]     park_unresolved,
    input  wire [31:0]     park_resident,
    input  wire [7:0]      park_wait,
    input  wire [3:0]      park_full,
    input  wire            leave_valid,
    input  wire [5:0]      leave_ticket,

    // order check, kept lanes and address write for the load at C6
    input  wire            c6_valid,
    input  wire            c6_first,
    input  wire [5:0]      c6_ticket,
    input  wire [5:0]      c6_warp,
    input  wire [5:0]      c5_warp,
    input  wire [1535:0]   c6_addr,
    input  wire            may_park,
    output wire            c6_oldest,
    output wire [31:0]     c6_resident,
    output wire [7:0]      c6_wait,

    // miss table
    input  wire [7:0]      entry_filled,
    input  wire [7:0]      entry_error,
    input  wire            table_free,
    output reg  [7:0]      waited_entries,

    // replay into C1
    input  wire            rp_hold,
    output reg             rp_valid,
    output reg  [5:0]      rp_ticket,
    output reg  [5:0]      rp_warp,
    output reg  [15:0]     rp_dest,
    output wire [1535:0]   rp_addr,
    output reg  [31:0]     rp_lookup,
    output reg  [3:0]      rp_skip
);

    integer index;

    // entries
    reg  [63:0]   queued;
    reg  [63:0]   picked;
    reg  [63:0]   ready;
    wire [5:0]    warp       [0:63];
    wire [15:0]   dest       [0:63];
    wire [31:0]   unresolved [0:63];
    wire [31:0]   resident   [0:63];
    wire [7:0]    wait_on    [0:63];
    wire [3:0]    full       [0:63];

    // Row i marks the entries that parked before entry i, and those of them that hold the same warp.
    wire [63:0]   older      [0:63];
    wire [63:0]   older_warp [0:63];

    reg  [63:0]   warp_match;
    reg  [63:0]   c5_match;
    reg  [63:0]   blocked;
    reg  [63:0]   head;
    reg  [63:0]   condition;
    reg  [63:0]   grant;
    reg  [5:0]    grant_ticket;
    reg  [7:0]    arrived;

    reg           p1_valid;
    reg  [5:0]    p1_ticket;

    wire          insert;
    reg           insert_late;
    reg  [63:0]   insert_onehot;
    reg  [63:0]   insert_older;
    reg  [63:0]   insert_older_warp;
    wire          sram_write;
    wire          p1_hold;
    wire          p1_advance;
    wire          pick_enable;
    wire          sram_enable;
    wire [5:0]    sram_address;
    wire [63:0]   park_onehot;
    wire [63:0]   settled;
    wire [63:0]   leave_onehot;
    wire [63:0]   c6_onehot;
    wire          stage_clk;

    // staged fields of the load that was at C6 in the cycle before
    reg           stage_valid;
    reg  [63:0]   stage_onehot;
    reg  [5:0]    stage_warp;
    reg  [15:0]   stage_dest;
    reg  [31:0]   stage_unresolved;
    reg  [31:0]   stage_resident;
    reg  [7:0]    stage_wait;
    reg  [3:0]    stage_full;
    wire [63:0]   entry_clk;
    wire          order_clk;

    assign insert        = park_valid & park_first;
    assign park_onehot   = park_valid ? (64'd1 << park_ticket) : 64'd0;
    assign settled       = queued & ~insert_onehot;
    assign c6_onehot     = c6_valid ? (64'd1 << c6_ticket) : 64'd0;
    assign leave_onehot  = leave_valid ? (64'd1 << leave_ticket) : 64'd0;

    // Pick the oldest ready entry
    always @(*) begin
        for (index = 0; index < 64; index = index + 1) begin
            grant[index] = ready[index] & ~|(ready & older[index]);
        end
    end

    always @(*) begin
        grant_ticket = 6'd0;
        for (index = 0; index < 64; index = index + 1) begin
            if (grant[index]) begin
                grant_ticket = grant_ticket | index[5:0];
            end
        end
    end

    // Write the lane addresses of a first pass that may park
    // The write is decided from C6 registers alone, so the six SRAMs see it early. It covers every first park, and a
    // load that issues after all has only written its own row.
    assign sram_write  = (c6_valid & c6_first & |warp_match) | may_park;

    // A write takes the address SRAMs, so a read waiting in P1 holds and no new pick is made. A read also holds
    // while the request port keeps C1 for a request that has waited.
    assign p1_hold     = p1_valid & (sram_write | rp_hold);
    assign p1_advance  = p1_valid & ~sram_write & ~rp_hold;
    assign pick_enable = ~p1_hold;

    // Register the ready bits for the next pick
    // A load that found the miss table full and waits on no entry stays back until an entry is free. Replaying it
    // at once would let the oldest such loads take every pick and starve the waiters whose replays free the entries.
    always @(*) begin
        arrived = entry_filled | entry_error;
        for (index = 0; index < 64; index = index + 1) begin
            head[index] = ~|(settled & older_warp[index]);
            blocked[index] = |(settled & older_warp[index] & ~picked);
            if (|unresolved[index]) begin
                condition[index] = ~|(wait_on[index] & ~arrived) & (|wait_on[index] | ~|full[index] | table_free);
            end else begin
                condition[index] = ~blocked[index];
            end
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            ready <= 64'd0;
        end else begin
            ready <= settled & ~stage_onehot & ~picked & condition & ~(grant & {64{pick_enable}});
        end
    end

    // Track queued and picked entries
    always @(posedge clk) begin
        if (core_reset) begin
            queued <= 64'd0;
            picked <= 64'd0;
        end else begin
            queued <= (queued | park_onehot) & ~leave_onehot;
            picked <= (picked | (grant & {64{pick_enable}})) & ~park_onehot & ~leave_onehot;
        end
    end

    // Insert a first park into the order rows one cycle late
    // The park decision is the end of the C6 path, so the rows take a registered copy. While its row is written, the
    // new entry is left out of the order checks and cannot become ready, which is exact because it is the youngest.
    always @(posedge clk) begin
        if (core_reset) begin
            insert_late   <= 1'b0;
            insert_onehot <= 64'd0;
        end else begin
            insert_late   <= insert;
            insert_onehot <= insert ? park_onehot : 64'd0;
        end
    end

    always @(posedge clk) begin
        insert_older      <= queued;
        insert_older_warp <= warp_match;
    end

    // Clock the order rows only on an insert
    clock_gate u_order_gate (
        .clk         (clk),
        .enable      (insert_late),
        .test_enable (scan_en),
        .gated_clk   (order_clk)
    );

    // Stage the fields of the load at C6 and write them into its entry a cycle later
    // The staged load is written whether it parked or not, so the park decision reaches only the stage register. While
    // it is written, the entry cannot become ready, and the stage's waits still hold their miss entries.
    always @(posedge clk) begin
        if (core_reset) begin
            stage_valid  <= 1'b0;
            stage_onehot <= 64'd0;
        end else begin
            stage_valid  <= c6_valid;
            stage_onehot <= c6_onehot;
        end
    end

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (c6_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_warp       <= park_warp;
        stage_dest       <= park_dest;
        stage_unresolved <= park_unresolved;
        stage_resident   <= park_resident;
        stage_wait       <= park_wait;
        stage_full       <= park_full;
    end

    // Keep each entry's fields and order rows
    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_entry
            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (stage_onehot[entry]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk[entry])
            );

            reg  [5:0]    warp_field;
            reg  [15:0]   dest_field;
            reg  [31:0]   unresolved_field;
            reg  [31:0]   resident_field;
            reg  [7:0]    wait_field;
            reg  [3:0]    full_field;

            always @(posedge entry_clk[entry]) begin
                warp_field       <= stage_warp;
                dest_field       <= stage_dest;
                unresolved_field <= stage_unresolved;
                resident_field   <= stage_resident;
                wait_field       <= stage_wait;
                full_field       <= stage_full;
            end

            assign warp[entry]       = warp_field;
            assign dest[entry]       = dest_field;
            assign unresolved[entry] = unresolved_field;
            assign resident[entry]   = resident_field;
            assign wait_on[entry]    = wait_field;
            assign full[entry]       = full_field;

            // Make a first park younger than every entry queued before it
            reg  [63:0]   older_field;
            reg  [63:0]   older_warp_field;

            always @(posedge order_clk) begin
                if (insert_onehot[entry]) begin
                    older_field      <= insert_older;
                    older_warp_field <= insert_older_warp;
                end else begin
                    older_field      <= older_field & ~insert_onehot;
                    older_warp_field <= older_warp_field & ~insert_onehot;
                end
            end

            assign older[entry]      = older_field;
            assign older_warp[entry] = older_warp_field;
        end
    endgenerate

    // Match the warp of the load at C5, for its order check at C6
    // The compare is registered, so it adds the park and the leave of the load now at C6, and takes the warp of the
    // entry being written from the stage.
    always @(*) begin
        for (index = 0; index < 64; index = index + 1) begin
            if (stage_onehot[index]) begin
                c5_match[index] = queued[index] & (stage_warp == c5_warp);
            end else begin
                c5_match[index] = queued[index] & (warp[index] == c5_warp);
            end
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            warp_match <= 64'd0;
        end else begin
            warp_match <= (c5_match | (park_onehot & {64{c6_warp == c5_warp}})) & ~leave_onehot;
        end
    end

    // Check the order of the load at C6
    // A load that is not yet queued is younger than every queued load of its warp.
    assign c6_oldest   = c6_first ? ~|warp_match : head[c6_ticket];
    assign c6_resident = resident[c6_ticket];
    assign c6_wait     = wait_on[c6_ticket];

    // Hold miss entries that a queued load still waits on
    // An entry being written from the stage is counted by the stage's waits alone. Its own field is not written yet at
    // its first park, and would make the release unknown in a four-state netlist.
    always @(*) begin
        waited_entries = stage_valid ? stage_wait : 8'd0;
        for (index = 0; index < 64; index = index + 1) begin
            if (queued[index] & ~stage_onehot[index]) begin
                waited_entries = waited_entries | wait_on[index];
            end
        end
    end

    // Read the lane addresses in P1
    always @(posedge clk) begin
        if (core_reset) begin
            p1_valid <= 1'b0;
        end else if (pick_enable) begin
            p1_valid <= |grant;
        end
    end

    always @(posedge clk) begin
        if (pick_enable) begin
            p1_ticket <= grant_ticket;
        end
    end

    assign sram_enable  = sram_write | p1_valid;
    assign sram_address = sram_write ? c6_ticket : p1_ticket;

    genvar bank;
    generate
        for (bank = 0; bank < 6; bank = bank + 1) begin : g_address
            sram_64x256 u_address_sram (
                .clk        (clk),
                .enable     (sram_enable),
                .write      (sram_write),
                .address    (sram_address),
                .write_data (c6_addr[256 * bank +: 256]),
                .read_data  (rp_addr[256 * bank +: 256])
            );
        end
    endgenerate

    // Drive the replay into C1 from P2
    // A replay that waits on entries skips the banks whose words found the table full in its last pass. Otherwise
    // those words could take every slot while the table stays full of entries that only this load's other words
    // would free.
    always @(posedge clk) begin
        if (core_reset) begin
            rp_valid <= 1'b0;
        end else begin
            rp_valid <= p1_advance;
        end
    end

    always @(posedge clk) begin
        if (p1_advance) begin
            rp_ticket <= p1_ticket;
            rp_warp   <= warp[p1_ticket];
            rp_dest   <= dest[p1_ticket];
            rp_lookup <= unresolved[p1_ticket];
            rp_skip   <= |wait_on[p1_ticket] ? full[p1_ticket] : 4'd0;
        end
    end

endmodule

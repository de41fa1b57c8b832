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
    input  wire [1535:0]   park_addr,
    input  wire [31:0]     park_unresolved,
    input  wire [31:0]     park_resident,
    input  wire [7:0]      park_wait,
    input  wire            leave_valid,
    input  wire [5:0]      leave_ticket,

    // order check and kept lanes for the load at C6
    input  wire            c6_first,
    input  wire [5:0]      c6_ticket,
    input  wire [5:0]      c6_warp,
    output wire            c6_oldest,
    output wire [31:0]     c6_resident,

    // miss table
    input  wire [7:0]      entry_filled,
    input  wire [7:0]      entry_error,
    output reg  [7:0]      waited_entries,

    // replay into C1
    output reg             rp_valid,
    output reg  [5:0]      rp_ticket,
    output reg  [5:0]      rp_warp,
    output reg  [15:0]     rp_dest,
    output wire [1535:0]   rp_addr,
    output reg  [31:0]     rp_lookup
);

    localparam PAIRS = 64 * 63 / 2;

    integer index;
    integer other;
    integer row;
    integer column;

    // entries
    reg  [63:0]   queued;
    reg  [63:0]   picked;
    reg  [63:0]   ready;
    wire [5:0]    warp       [0:63];
    wire [15:0]   dest       [0:63];
    wire [31:0]   unresolved [0:63];
    wire [31:0]   resident   [0:63];
    wire [7:0]    wait_on    [0:63];

    // For i < j, age bit (i, j) is set when i parked before j, and warp bit (i, j) when both hold the same warp.
    reg  [PAIRS - 1:0] age_pair;
    reg  [PAIRS - 1:0] warp_pair;

    reg  [63:0]   older      [0:63];
    reg  [63:0]   same_warp  [0:63];
    reg  [63:0]   warp_match;
    reg  [63:0]   blocked;
    reg  [63:0]   condition;
    reg  [63:0]   grant;
    reg  [5:0]    grant_ticket;
    reg  [7:0]    arrived;

    reg           p1_valid;
    reg  [5:0]    p1_ticket;

    wire          park_write;
    wire          p1_hold;
    wire          pick_enable;
    wire          sram_enable;
    wire [5:0]    sram_address;
    wire [63:0]   park_onehot;
    wire [63:0]   leave_onehot;
    wire [63:0]   entry_clk;

    // Number the pairs row by row
    function integer pair_index;
        input integer first;
        input integer second;
        begin
            pair_index = first * 63 - (first * (first - 1)) / 2 + second - first - 1;
        end
    endfunction

    assign park_onehot  = park_valid ? (64'd1 << park_ticket) : 64'd0;
    assign leave_onehot = leave_valid ? (64'd1 << leave_ticket) : 64'd0;

    // Expand the pair bits into rows
    always @(*) begin
        for (index = 0; index < 64; index = index + 1) begin
            older[index] = 64'd0;
            same_warp[index] = 64'd0;
        end
        for (index = 0; index < 64; index = index + 1) begin
            for (other = index + 1; other < 64; other = other + 1) begin
                older[other][index] = age_pair[pair_index(index, other)];
                older[index][other] = ~age_pair[pair_index(index, other)];
                same_warp[other][index] = warp_pair[pair_index(index, other)];
                same_warp[index][other] = warp_pair[pair_index(index, other)];
            end
        end
    end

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

    // A first park takes the address SRAMs, so a read waiting in P1 holds and no new pick is made.
    assign park_write  = park_valid & park_first;
    assign p1_hold     = p1_valid & park_write;
    assign pick_enable = ~p1_hold;

    // Register the ready bits for the next pick
    always @(*) begin
        arrived = entry_filled | entry_error;
        for (index = 0; index < 64; index = index + 1) begin
            blocked[index] = |(queued & same_warp[index] & older[index] & ~picked);
            if (|unresolved[index]) begin
                condition[index] = ~|(wait_on[index] & ~arrived);
            end else begin
                condition[index] = ~blocked[index];
            end
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            ready <= 64'd0;
        end else begin
            ready <= queued & ~picked & condition & ~(grant & {64{pick_enable}});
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

    // Keep each entry's fields
    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_entry
            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (park_onehot[entry]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk[entry])
            );

            reg  [5:0]    warp_field;
            reg  [15:0]   dest_field;
            reg  [31:0]   unresolved_field;
            reg  [31:0]   resident_field;
            reg  [7:0]    wait_field;

            always @(posedge entry_clk[entry]) begin
                warp_field       <= park_warp;
                dest_field       <= park_dest;
                unresolved_field <= park_unresolved;
                resident_field   <= park_resident;
                wait_field       <= park_wait;
            end

            assign warp[entry]       = warp_field;
            assign dest[entry]       = dest_field;
            assign unresolved[entry] = unresolved_field;
            assign resident[entry]   = resident_field;
            assign wait_on[entry]    = wait_field;
        end
    endgenerate

    // Order a first park behind every entry in the queue
    always @(*) begin
        for (index = 0; index < 64; index = index + 1) begin
            warp_match[index] = queued[index] & (warp[index] == c6_warp);
        end
    end

    always @(posedge clk) begin
        if (park_write) begin
            for (row = 0; row < 64; row = row + 1) begin
                for (column = row + 1; column < 64; column = column + 1) begin
                    if (park_ticket == column[5:0]) begin
                        age_pair[pair_index(row, column)]  <= 1'b1;
                        warp_pair[pair_index(row, column)] <= warp_match[row];
                    end
                    if (park_ticket == row[5:0]) begin
                        age_pair[pair_index(row, column)]  <= 1'b0;
                        warp_pair[pair_index(row, column)] <= warp_match[column];
                    end
                end
            end
        end
    end

    // Check the order of the load at C6
    // A load that is not yet queued is younger than every queued load of its warp.
    assign c6_oldest   = ~|(warp_match & (c6_first ? 64'hFFFF_FFFF_FFFF_FFFF : older[c6_ticket]));
    assign c6_resident = resident[c6_ticket];

    // Hold miss entries that a queued load still waits on
    always @(*) begin
        waited_entries = 8'd0;
        for (index = 0; index < 64; index = index + 1) begin
            if (queued[index]) begin
                waited_entries = waited_entries | wait_on[index];
            end
        end
    end

    // P1 reads the lane addresses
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

    assign sram_enable  = park_write | p1_valid;
    assign sram_address = park_write ? park_ticket : p1_ticket;

    genvar bank;
    generate
        for (bank = 0; bank < 6; bank = bank + 1) begin : g_address
            sram_64x256 u_address_sram (
                .clk        (clk),
                .enable     (sram_enable),
                .write      (park_write),
                .address    (sram_address),
                .write_data (park_addr[256 * bank +: 256]),
                .read_data  (rp_addr[256 * bank +: 256])
            );
        end
    endgenerate

    // P2 drives the replay into C1
    always @(posedge clk) begin
        if (core_reset) begin
            rp_valid <= 1'b0;
        end else begin
            rp_valid <= p1_valid & ~park_write;
        end
    end

    always @(posedge clk) begin
        if (p1_valid & ~park_write) begin
            rp_ticket <= p1_ticket;
            rp_warp   <= warp[p1_ticket];
            rp_dest   <= dest[p1_ticket];
            rp_lookup <= unresolved[p1_ticket];
        end
    end

endmodule

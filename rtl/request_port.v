// Request port

module request_port (
    input  wire            clk,
    input  wire            core_reset,
    input  wire            both_reset,
    input  wire            ports_open,
    input  wire            scan_en,

    // request in
    input  wire            req_valid,
    output reg             req_ready,
    input  wire [1535:0]   req_addr,
    input  wire [31:0]     req_mask,
    input  wire [5:0]      req_warp,
    input  wire [15:0]     req_dest,

    // ticket release
    input  wire            tk_free_valid,
    input  wire [5:0]      tk_free_ticket,

    // tickets at the L1
    input  wire            sent_valid,
    input  wire [5:0]      sent_ticket,
    input  wire            returned_valid,
    input  wire [5:0]      returned_ticket,
    input  wire            orphan_free_valid,
    input  wire [5:0]      orphan_free_ticket,
    output reg  [63:0]     orphaned,

    // replay injection
    input  wire            rp_valid,
    input  wire [5:0]      rp_ticket,
    input  wire [5:0]      rp_warp,
    input  wire [15:0]     rp_dest,
    input  wire [1535:0]   rp_addr,
    input  wire [31:0]     rp_lookup,
    input  wire [3:0]      rp_skip,
    output wire            rp_hold,

    // pass entering C1
    output wire            pass_valid,
    output wire            pass_first,
    output wire [5:0]      pass_ticket,
    output wire [5:0]      pass_warp,
    output wire [15:0]     pass_dest,
    output wire [1535:0]   pass_addr,
    output wire [31:0]     pass_lookup,
    output wire [3:0]      pass_skip
);

    integer index;
    integer bit_index;

    reg  [63:0]   free_tickets;
    reg  [6:0]    free_count;
    reg  [6:0]    free_count_next;
    reg  [63:0]   l1_held;
    reg  [6:0]    l1_held_count;
    reg  [63:0]   l1_held_next;
    wire [6:0]    l1_held_count_next;
    wire          held_added;
    wire          held_removed;
    reg  [63:0]   free_onehot;
    reg  [383:0]  ticket_column;
    reg  [5:0]    first_free;

    reg           skid_valid;
    reg  [1535:0] skid_addr;
    reg  [31:0]   skid_mask;
    reg  [5:0]    skid_warp;
    reg  [15:0]   skid_dest;
    reg  [5:0]    skid_ticket;

    reg           request_valid;
    reg  [1535:0] request_addr;
    reg  [31:0]   request_mask;
    reg  [5:0]    request_warp;
    reg  [15:0]   request_dest;
    reg  [5:0]    request_ticket;

    wire          skid_clk;
    wire          request_clk;

    // Pick the lowest free ticket
    always @(*) begin
        for (index = 0; index < 64; index = index + 1) begin
            free_onehot[index] = free_tickets[index] & ~|(free_tickets & ((64'd1 << index) - 64'd1));
            for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin
                ticket_column[64 * bit_index + index] = index[bit_index];
            end
        end
        for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin
            first_free[bit_index] = |(free_onehot & ticket_column[64 * bit_index +: 64]);
        end
    end

    // Steer the accepted request
    // An accepted request never meets a full skid, because req_ready is only high while the skid is empty.
    wire request_accept = req_valid & req_ready;
    wire request_open   = ~request_valid | ~rp_valid;
    wire skid_load      = request_accept & ~request_open;
    wire skid_drain     = skid_valid & request_open;
    wire request_load   = request_open & (skid_valid | request_accept);

    wire skid_valid_next = skid_load | (skid_valid & ~skid_drain);

    // Track tickets whose L1 request is out
    // These bits and the count survive a core reset alone, because the L1 still owes those returns.
    always @(*) begin
        for (index = 0; index < 64; index = index + 1) begin
            l1_held_next[index] = (l1_held[index] | (sent_valid & (sent_ticket == index[5:0])))
                                & ~(returned_valid & (returned_ticket == index[5:0]));
        end
    end

    assign held_removed = returned_valid & l1_held[returned_ticket];
    assign held_added   = sent_valid & ~l1_held[sent_ticket] & ~(returned_valid & (returned_ticket == sent_ticket));
    assign l1_held_count_next = l1_held_count + {6'd0, held_added} - {6'd0, held_removed};

    always @(posedge clk) begin
        if (both_reset) begin
            l1_held       <= 64'd0;
            l1_held_count <= 7'd0;
        end else begin
            l1_held       <= l1_held_next;
            l1_held_count <= l1_held_count_next;
        end
    end

    // Orphan the tickets still at the L1 on a core reset
    // An orphaned ticket is not handed out again until its return has come back and been dropped.
    always @(posedge clk) begin
        if (both_reset) begin
            orphaned <= 64'd0;
        end else if (core_reset) begin
            orphaned <= l1_held_next;
        end else if (orphan_free_valid) begin
            orphaned[orphan_free_ticket] <= 1'b0;
        end
    end

    // Count free tickets
    always @(*) begin
        if (both_reset) begin
            free_count_next = 7'd64;
        end else if (core_reset) begin
            free_count_next = 7'd64 - l1_held_count_next;
        end else begin
            free_count_next = free_count + {6'd0, tk_free_valid} + {6'd0, orphan_free_valid} - {6'd0, request_accept};
        end
    end

    // Track free tickets
    always @(posedge clk) begin
        if (both_reset) begin
            free_tickets <= {64{1'b1}};
        end else if (core_reset) begin
            free_tickets <= ~l1_held_next;
        end else begin
            if (request_accept) begin
                free_tickets[first_free] <= 1'b0;
            end
            if (tk_free_valid) begin
                free_tickets[tk_free_ticket] <= 1'b1;
            end
            if (orphan_free_valid) begin
                free_tickets[orphan_free_ticket] <= 1'b1;
            end
        end
        free_count <= free_count_next;
    end

    // Register request ready
    // ports_open leads the synchronized resets by one cycle. req_ready therefore falls as a reset takes hold
    // and rises in the first cycle after it.
    always @(posedge clk) begin
        req_ready <= ports_open & ~skid_valid_next & (free_count_next != 7'd0);
    end

    // Load the skid register
    always @(posedge clk) begin
        if (core_reset) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid_next;
        end
    end

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_addr   <= req_addr;
        skid_mask   <= req_mask;
        skid_warp   <= req_warp;
        skid_dest   <= req_dest;
        skid_ticket <= first_free;
    end

    // Load the request register
    always @(posedge clk) begin
        if (core_reset) begin
            request_valid <= 1'b0;
        end else if (request_open) begin
            request_valid <= skid_valid | request_accept;
        end
    end

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (request_load),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        if (skid_valid) begin
            request_addr   <= skid_addr;
            request_mask   <= skid_mask;
            request_warp   <= skid_warp;
            request_dest   <= skid_dest;
            request_ticket <= skid_ticket;
        end else begin
            request_addr   <= req_addr;
            request_mask   <= req_mask;
            request_warp   <= req_warp;
            request_dest   <= req_dest;
            request_ticket <= first_free;
        end
    end

    // Hold the next replay for a request that has already waited a cycle
    // A request waits at most one cycle in the request register or the skid, so that a one-pass load keeps the
    // 8-cycle hit path. Both terms come from registers, to keep the request inputs off the replay pick.
    assign rp_hold = skid_valid | (request_valid & rp_valid);

    // Let a replay pass ahead of the held request
    assign pass_valid  = rp_valid | request_valid;
    assign pass_first  = ~rp_valid;
    assign pass_ticket = rp_valid ? rp_ticket : request_ticket;
    assign pass_warp   = rp_valid ? rp_warp : request_warp;
    assign pass_dest   = rp_valid ? rp_dest : request_dest;
    assign pass_addr   = rp_valid ? rp_addr : request_addr;
    assign pass_lookup = rp_valid ? rp_lookup : request_mask;
    assign pass_skip   = rp_valid ? rp_skip : 4'd0;

endmodule

// Return merge

module return_merge (
    input  wire            core_clk,
    input  wire            core_reset,
    input  wire            ports_open,
    input  wire            core_generation,
    input  wire            scan_en,

    // L1 return in
    input  wire            l1ret_valid,
    output reg             l1ret_ready,
    input  wire [1023:0]   l1ret_data,
    input  wire [31:0]     l1ret_mask,
    input  wire [28:0]     l1ret_tag,

    // status table read port
    output wire            st_read_enable,
    output wire [5:0]      st_read_address,
    input  wire [63:0]     st_read_data,

    // writeback out
    output reg             wb_valid,
    input  wire            wb_ready,
    output wire [1023:0]   wb_data,
    output wire [63:0]     wb_status,
    output wire [5:0]      wb_warp,
    output wire [15:0]     wb_dest,

    // ticket release
    output reg             tk_free_valid,
    output reg  [5:0]      tk_free_ticket,

    // tickets at the L1
    input  wire [63:0]     orphaned,
    output reg             returned_valid,
    output reg  [5:0]      returned_ticket,
    output reg             orphan_free_valid,
    output reg  [5:0]      orphan_free_ticket
);

    // Entry widths
    localparam ENTRY_BITS = 1024 + 32 + 28;
    localparam WB_BITS = 1024 + 64 + 6 + 6 + 16;

    wire [ENTRY_BITS-1:0] l1ret_entry;
    wire                  l1ret_fire;
    wire                  l1ret_old;

    reg                   skid_valid;
    reg                   skid_select;
    reg  [ENTRY_BITS-1:0] skid_entry;
    reg                   skid_old;
    reg                   r0_valid;
    reg  [ENTRY_BITS-1:0] r0_entry;
    reg                   r0_old;
    wire                  r0_orphan;
    wire                  r0_drop;
    reg                   r1_valid;
    reg  [ENTRY_BITS-1:0] r1_entry;

    wire                  r0_free;
    wire                  r0_advance;
    wire                  r1_advance;
    wire                  r1_hold;
    wire                  skid_capture;
    wire                  skid_valid_next;

    wire [1023:0]         r1_data;
    wire [31:0]           r1_mask;
    wire [27:0]           r1_tag;
    wire [5:0]            r0_ticket;
    wire [5:0]            r1_ticket;
    reg  [1023:0]         merged_data;
    wire [WB_BITS-1:0]    merged_entry;

    reg                   wb_full;
    reg  [WB_BITS-1:0]    wb_entry;
    reg                   wb_skid_valid;
    reg                   wb_skid_select;
    reg  [WB_BITS-1:0]    wb_skid_entry;

    wire                  wb_fire;
    wire                  wb_free;
    wire                  wb_load;
    wire                  wb_skid_load;
    wire                  wb_full_next;
    wire                  wb_skid_valid_next;

    wire                  skid_clk;
    wire                  r0_clk;
    wire                  r1_clk;
    wire                  wb_clk;
    wire                  wb_skid_clk;

    integer lane;

    // Accept a return
    // Every return enters R0. One of an older generation, or one whose ticket was orphaned by a core reset, is
    // dropped there, so that no lookup on the input path decides it.
    assign l1ret_entry = {l1ret_data, l1ret_mask, l1ret_tag[27:0]};
    assign l1ret_fire = l1ret_valid && l1ret_ready;
    assign l1ret_old = (l1ret_tag[28] != core_generation);

    // Report the return for ticket tracking
    // The report of a return taken in the cycle before a core reset still arrives, so that its ticket is freed.
    always @(posedge core_clk) begin
        if (core_reset) begin
            returned_valid <= 1'b0;
        end else begin
            returned_valid <= l1ret_fire;
        end
    end

    always @(posedge core_clk) begin
        returned_ticket <= l1ret_tag[27:22];
    end

    // Step R0 and its skid
    // The data mux takes its select from a copy of skid_valid, so that its wide fan-out stays off the clock gate enable.
    assign r0_advance = r0_valid && (!r1_valid || r1_advance);
    assign r0_free = !r0_valid || r0_advance;
    assign skid_capture = !r0_free && !skid_valid;
    assign skid_valid_next = !r0_free && (skid_valid || l1ret_fire);

    always @(posedge core_clk) begin
        if (core_reset) begin
            skid_valid <= 1'b0;
            skid_select <= 1'b0;
            r0_valid <= 1'b0;
            l1ret_ready <= 1'b0;
        end else begin
            skid_valid <= skid_valid_next;
            skid_select <= skid_valid_next;
            r0_valid <= !r0_free || skid_valid || l1ret_fire;
            l1ret_ready <= !skid_valid_next && ports_open;
        end
    end

    // The skid takes the return bus in every cycle in which it is empty and R0 is held, and R0 takes its input in
    // every cycle in which it is free: skid_valid and r0_valid say whether a return was taken, so l1ret_valid
    // reaches only register inputs and never a clock gate's enable.
    clock_gate u_skid_gate (
        .clk         (core_clk),
        .enable      (skid_capture),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_entry <= l1ret_entry;
        skid_old <= l1ret_old;
    end

    clock_gate u_r0_gate (
        .clk         (core_clk),
        .enable      (r0_free),
        .test_enable (scan_en),
        .gated_clk   (r0_clk)
    );

    always @(posedge r0_clk) begin
        r0_entry <= skid_select ? skid_entry : l1ret_entry;
        r0_old <= skid_select ? skid_old : l1ret_old;
    end

    // Drop old and orphaned returns at R0
    // An orphaned ticket stays orphaned until its return leaves R0 here, so the check cannot see a reused ticket.
    assign r0_ticket = r0_entry[27:22];
    assign r0_orphan = orphaned[r0_ticket];
    assign r0_drop = r0_old || r0_orphan;

    always @(posedge core_clk) begin
        if (core_reset) begin
            orphan_free_valid <= 1'b0;
        end else begin
            orphan_free_valid <= r0_advance && r0_orphan;
        end
    end

    always @(posedge core_clk) begin
        orphan_free_ticket <= r0_ticket;
    end

    // Step R1
    assign r1_advance = r1_valid && !wb_skid_valid;
    assign r1_hold = r1_valid && !r1_advance;

    always @(posedge core_clk) begin
        if (core_reset) begin
            r1_valid <= 1'b0;
        end else begin
            r1_valid <= (r0_advance && !r0_drop) || r1_hold;
        end
    end

    clock_gate u_r1_gate (
        .clk         (core_clk),
        .enable      (r0_advance),
        .test_enable (scan_en),
        .gated_clk   (r1_clk)
    );

    always @(posedge r1_clk) begin
        r1_entry <= r0_entry;
    end

    // Read the status row
    // Read data lasts one cycle only, so a held R1 reads its own row again to have it in the next cycle.
    assign r1_ticket = r1_entry[27:22];
    assign st_read_enable = r0_advance || r1_hold;
    assign st_read_address = r1_hold ? r1_ticket : r0_ticket;

    // Zero lanes that are not resident
    assign r1_data = r1_entry[ENTRY_BITS-1:60];
    assign r1_mask = r1_entry[59:28];
    assign r1_tag = r1_entry[27:0];

    always @(*) begin
        for (lane = 0; lane < 32; lane = lane + 1) begin
            if (st_read_data[2*lane +: 2] == 2'b00 && r1_mask[lane]) begin
                merged_data[32*lane +: 32] = r1_data[32*lane +: 32];
            end else begin
                merged_data[32*lane +: 32] = 32'd0;
            end
        end
    end

    assign merged_entry = {merged_data, st_read_data, r1_tag};

    // Step R2 and its skid
    // As at R0, a copy of the skid flag drives the data mux.
    assign wb_fire = wb_valid && wb_ready;
    assign wb_free = !wb_full || wb_fire;
    assign wb_load = wb_free && (wb_skid_valid || r1_advance);
    assign wb_skid_load = !wb_free && r1_advance;
    assign wb_full_next = !wb_free || wb_skid_valid || r1_advance;
    assign wb_skid_valid_next = !wb_free && (wb_skid_valid || r1_advance);

    always @(posedge core_clk) begin
        if (core_reset) begin
            wb_full <= 1'b0;
            wb_skid_valid <= 1'b0;
            wb_skid_select <= 1'b0;
            wb_valid <= 1'b0;
        end else begin
            wb_full <= wb_full_next;
            wb_skid_valid <= wb_skid_valid_next;
            wb_skid_select <= wb_skid_valid_next;
            wb_valid <= wb_full_next && ports_open;
        end
    end

    clock_gate u_wb_skid_gate (
        .clk         (core_clk),
        .enable      (wb_skid_load),
        .test_enable (scan_en),
        .gated_clk   (wb_skid_clk)
    );

    always @(posedge wb_skid_clk) begin
        wb_skid_entry <= merged_entry;
    end

    clock_gate u_wb_gate (
        .clk         (core_clk),
        .enable      (wb_load),
        .test_enable (scan_en),
        .gated_clk   (wb_clk)
    );

    always @(posedge wb_clk) begin
        wb_entry <= wb_skid_select ? wb_skid_entry : merged_entry;
    end

    assign wb_data = wb_entry[WB_BITS-1:92];
    assign wb_status = wb_entry[91:28];
    assign wb_warp = wb_entry[21:16];
    assign wb_dest = wb_entry[15:0];

    // Free the ticket after the handshake
    always @(posedge core_clk) begin
        if (core_reset) begin
            tk_free_valid <= 1'b0;
        end else begin
            tk_free_valid <= wb_fire;
        end
    end

    always @(posedge core_clk) begin
        tk_free_ticket <= wb_entry[27:22];
    end

endmodule

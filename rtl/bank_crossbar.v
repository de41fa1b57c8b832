// Bank crossbar

module bank_crossbar #(
    parameter LOOKUP_SLOTS = 4,
    parameter LANE_GROUPS  = 4
) (
    input  wire            clk,
    input  wire            core_reset,
    input  wire            scan_en,

    // C3 stage from the coalescer
    input  wire            c3_valid,
    input  wire            c3_first,
    input  wire [5:0]      c3_ticket,
    input  wire [5:0]      c3_warp,
    input  wire [15:0]     c3_dest,
    input  wire [1535:0]   c3_addr,
    input  wire [31:0]     c3_lookup,
    input  wire [31:0]     c3_covered,
    input  wire [3:0]      c3_slot_valid,
    input  wire [103:0]    c3_slot_word,

    // bank results, registered in the banks
    input  wire [7:0]      bank_state,
    input  wire [11:0]     bank_entry,
    input  wire [255:0]    bank_word,

    // C5 stage
    output reg             c5_valid,
    output reg             c5_first,
    output reg  [5:0]      c5_ticket,
    output reg  [5:0]      c5_warp,
    output reg  [15:0]     c5_dest,
    output reg  [1535:0]   c5_addr,
    output reg  [31:0]     c5_lookup,
    output reg  [31:0]     c5_covered,
    output reg  [3:0]      c5_slot_valid,
    output reg  [103:0]    c5_slot_word,
    output reg  [7:0]      c5_slot_state,
    output reg  [11:0]     c5_slot_entry,
    output reg  [7:0]      c5_channel_of_bank,
    output reg  [LANE_GROUPS * LOOKUP_SLOTS * 64 - 1:0] c5_group_word
);

    integer bank;
    integer lower;
    integer channel;
    integer group;

    reg           c4_valid;
    reg           c4_first;
    reg  [5:0]    c4_ticket;
    reg  [5:0]    c4_warp;
    reg  [15:0]   c4_dest;
    reg  [1535:0] c4_addr;
    reg  [31:0]   c4_lookup;
    reg  [31:0]   c4_covered;
    reg  [3:0]    c4_slot_valid;
    reg  [103:0]  c4_slot_word;

    reg  [1:0]    channel_count;
    reg  [7:0]    channel_of_bank;
    reg  [LOOKUP_SLOTS * 64 - 1:0] channel_word;

    wire          c4_clk;
    wire          c5_clk;

    // Register the C4 stage
    always @(posedge clk) begin
        if (core_reset) begin
            c4_valid      <= 1'b0;
            c4_slot_valid <= 4'd0;
        end else begin
            c4_valid      <= c3_valid;
            c4_slot_valid <= c3_slot_valid;
        end
    end

    clock_gate u_c4_gate (
        .clk         (clk),
        .enable      (c3_valid),
        .test_enable (scan_en),
        .gated_clk   (c4_clk)
    );

    always @(posedge c4_clk) begin
        c4_first     <= c3_first;
        c4_ticket    <= c3_ticket;
        c4_warp      <= c3_warp;
        c4_dest      <= c3_dest;
        c4_addr      <= c3_addr;
        c4_lookup    <= c3_lookup;
        c4_covered   <= c3_covered;
        c4_slot_word <= c3_slot_word;
    end

    // Assign granted banks to channels
    // Fewer slots than banks means fewer channels along the long axis. A granted bank takes the channel
    // numbered by the granted banks below it, and with four slots every bank keeps its own channel.
    always @(*) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            channel_count = 2'd0;
            for (lower = 0; lower < bank; lower = lower + 1) begin
                channel_count = channel_count + {1'b0, c4_slot_valid[lower]};
            end
            if (LOOKUP_SLOTS >= 4) begin
                channel_of_bank[2 * bank +: 2] = bank[1:0];
            end else begin
                channel_of_bank[2 * bank +: 2] = channel_count;
            end
        end
    end

    // Gather bank words into channels
    always @(*) begin
        channel_word = {LOOKUP_SLOTS * 64{1'b0}};
        for (channel = 0; channel < LOOKUP_SLOTS; channel = channel + 1) begin
            for (bank = 0; bank < 4; bank = bank + 1) begin
                if (c4_slot_valid[bank] && channel_of_bank[2 * bank +: 2] == channel[1:0]) begin
                    channel_word[64 * channel +: 64] = channel_word[64 * channel +: 64] | bank_word[64 * bank +: 64];
                end
            end
        end
    end

    // Register the C5 stage
    // Each lane group gets its own copy of the channel words, placed beside its lanes. Synthesis must keep
    // these copies apart, since merging them brings back the long wire into C5.
    always @(posedge clk) begin
        if (core_reset) begin
            c5_valid      <= 1'b0;
            c5_slot_valid <= 4'd0;
        end else begin
            c5_valid      <= c4_valid;
            c5_slot_valid <= c4_slot_valid;
        end
    end

    clock_gate u_c5_gate (
        .clk         (clk),
        .enable      (c4_valid),
        .test_enable (scan_en),
        .gated_clk   (c5_clk)
    );

    always @(posedge c5_clk) begin
        c5_first           <= c4_first;
        c5_ticket          <= c4_ticket;
        c5_warp            <= c4_warp;
        c5_dest            <= c4_dest;
        c5_addr            <= c4_addr;
        c5_lookup          <= c4_lookup;
        c5_covered         <= c4_covered;
        c5_slot_word       <= c4_slot_word;
        c5_slot_state      <= bank_state;
        c5_slot_entry      <= bank_entry;
        c5_channel_of_bank <= channel_of_bank;
        for (group = 0; group < LANE_GROUPS; group = group + 1) begin
            c5_group_word[group * LOOKUP_SLOTS * 64 +: LOOKUP_SLOTS * 64] <= channel_word;
        end
    end

endmodule

// Lane select

module lane_select #(
    parameter LOOKUP_SLOTS = 4,
    parameter LANE_GROUPS  = 4
) (
    input  wire            clk,
    input  wire            core_reset,
    input  wire            scan_en,

    // C5 stage from the crossbar
    input  wire            c5_valid,
    input  wire            c5_first,
    input  wire [5:0]      c5_ticket,
    input  wire [5:0]      c5_warp,
    input  wire [15:0]     c5_dest,
    input  wire [1535:0]   c5_addr,
    input  wire [31:0]     c5_lookup,
    input  wire [31:0]     c5_covered,
    input  wire [3:0]      c5_slot_valid,
    input  wire [103:0]    c5_slot_word,
    input  wire [7:0]      c5_slot_state,
    input  wire [11:0]     c5_slot_entry,
    input  wire [7:0]      c5_channel_of_bank,
    input  wire [LANE_GROUPS * LOOKUP_SLOTS * 64 - 1:0] c5_group_word,

    // C6 stage
    output reg             c6_valid,
    output reg             c6_first,
    output reg  [5:0]      c6_ticket,
    output reg  [5:0]      c6_warp,
    output reg  [15:0]     c6_dest,
    output reg  [1535:0]   c6_addr,
    output reg  [31:0]     c6_lookup,
    output reg  [31:0]     c6_covered,
    output wire [63:0]     c6_slot_of_lane,
    output reg  [31:0]     c6_tile,
    output reg  [3:0]      c6_slot_valid,
    output reg  [103:0]    c6_slot_word,
    output reg  [7:0]      c6_slot_state,
    output reg  [11:0]     c6_slot_entry
);

    localparam LANES_PER_GROUP = 32 / LANE_GROUPS;

    integer lane;
    integer group;
    integer channel;
    integer slot;

    reg  [1:0]    lane_bank;
    reg  [1:0]    lane_channel;
    reg  [5:0]    lane_tile;
    reg  [63:0]   lane_word;
    reg  [31:0]   tile;
    reg  [7:0]    slot_state;
    reg  [11:0]   slot_entry;

    wire          c6_clk;

    // Take each lane's tile bit from its group copy
    always @(*) begin
        for (lane = 0; lane < 32; lane = lane + 1) begin
            group = lane / LANES_PER_GROUP;
            lane_bank = c5_addr[48 * lane + 22 +: 2];
            lane_tile = c5_addr[48 * lane + 16 +: 6];
            lane_channel = c5_channel_of_bank[2 * lane_bank +: 2];
            lane_word = 64'd0;
            for (channel = 0; channel < LOOKUP_SLOTS; channel = channel + 1) begin
                if (lane_channel == channel[1:0]) begin
                    lane_word = c5_group_word[(group * LOOKUP_SLOTS + channel) * 64 +: 64];
                end
            end
            tile[lane] = c5_covered[lane] & lane_word[lane_tile];
        end
    end

    // Clear the fields of empty slots
    always @(*) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            slot_state[2 * slot +: 2] = c5_slot_valid[slot] ? c5_slot_state[2 * slot +: 2] : 2'd0;
            slot_entry[3 * slot +: 3] = c5_slot_valid[slot] ? c5_slot_entry[3 * slot +: 3] : 3'd0;
        end
    end

    // Register the C6 stage
    always @(posedge clk) begin
        if (core_reset) begin
            c6_valid      <= 1'b0;
            c6_slot_valid <= 4'd0;
        end else begin
            c6_valid      <= c5_valid;
            c6_slot_valid <= c5_slot_valid;
        end
    end

    clock_gate u_c6_gate (
        .clk         (clk),
        .enable      (c5_valid),
        .test_enable (scan_en),
        .gated_clk   (c6_clk)
    );

    always @(posedge c6_clk) begin
        c6_first      <= c5_first;
        c6_ticket     <= c5_ticket;
        c6_warp       <= c5_warp;
        c6_dest       <= c5_dest;
        c6_addr       <= c5_addr;
        c6_lookup     <= c5_lookup;
        c6_covered    <= c5_covered;
        c6_tile       <= tile;
        c6_slot_word  <= c5_slot_word;
        c6_slot_state <= slot_state;
        c6_slot_entry <= slot_entry;
    end

    // Name each lane's slot by its bank
    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : g_slot
            assign c6_slot_of_lane[2 * index +: 2] = c6_addr[48 * index + 22 +: 2];
        end
    endgenerate

endmodule

// Coalescer

module coalescer #(
    parameter LOOKUP_SLOTS = 4
) (
    input  wire            clk,
    input  wire            core_reset,
    input  wire            scan_en,
    input  wire            cfg_map_enable,

    // pass entering C1
    input  wire            pass_valid,
    input  wire            pass_first,
    input  wire [5:0]      pass_ticket,
    input  wire [5:0]      pass_warp,
    input  wire [15:0]     pass_dest,
    input  wire [1535:0]   pass_addr,
    input  wire [31:0]     pass_lookup,
    input  wire [3:0]      pass_skip,

    // bank lookup launch
    input  wire [3:0]      bank_busy,
    output reg  [3:0]      lookup_enable,
    output wire [31:0]     lookup_set,

    // C3 stage
    output reg             c3_valid,
    output reg             c3_first,
    output reg  [5:0]      c3_ticket,
    output reg  [5:0]      c3_warp,
    output reg  [15:0]     c3_dest,
    output reg  [1535:0]   c3_addr,
    output reg  [31:0]     c3_lookup,
    output reg  [31:0]     c3_covered,
    output reg  [3:0]      c3_slot_valid,
    output reg  [103:0]    c3_slot_word,

    // C3 miss table compare
    output reg  [3:0]      mt_lookup_valid,
    output reg  [103:0]    mt_lookup_word
);

    integer bank;
    integer other;
    integer lane;
    integer ahead;
    integer bit_index;
    integer group;
    integer member;

    reg  [831:0]  word_column;
    reg  [23:0]   member_column;
    reg  [31:0]   candidate;
    reg  [7:0]    group_candidate;
    reg  [7:0]    member_onehot;
    reg  [3:0]    group_found;
    reg  [3:0]    group_onehot;
    reg  [103:0]  group_word;
    reg  [11:0]   group_member;
    reg  [3:0]    group_bit;
    reg  [3:0]    first_found;
    reg  [19:0]   first_lane;
    reg  [103:0]  first_word;

    reg           c2_valid;
    reg           c2_first;
    reg  [3:0]    c2_skip;
    reg  [5:0]    c2_ticket;
    reg  [5:0]    c2_warp;
    reg  [15:0]   c2_dest;
    reg  [1535:0] c2_addr;
    reg  [31:0]   c2_lookup;
    reg  [3:0]    c2_found;
    reg  [19:0]   c2_lane;
    reg  [103:0]  c2_word;

    reg  [3:0]    available;
    reg  [31:0]   covered;
    reg  [1:0]    lane_bank;

    wire          c2_clk;
    wire          c3_clk;

    // Arrange the word bits in lane columns
    always @(*) begin
        for (lane = 0; lane < 32; lane = lane + 1) begin
            for (bit_index = 0; bit_index < 26; bit_index = bit_index + 1) begin
                word_column[32 * bit_index + lane] = pass_addr[48 * lane + 22 + bit_index];
            end
        end
        for (member = 0; member < 8; member = member + 1) begin
            for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin
                member_column[8 * bit_index + member] = member[bit_index];
            end
        end
    end

    // Find each bank's first lane
    // The search runs inside each group of eight neighbouring lanes first, and only the four group results
    // cross the block. Every output bit is an OR of one-hot terms, which keeps the logic a tree.
    always @(*) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            for (lane = 0; lane < 32; lane = lane + 1) begin
                candidate[lane] = pass_lookup[lane] & (pass_addr[48 * lane + 22 +: 2] == bank[1:0]);
            end

            // Search within each group
            for (group = 0; group < 4; group = group + 1) begin
                group_candidate = candidate[8 * group +: 8];
                group_found[group] = |group_candidate;
                for (member = 0; member < 8; member = member + 1) begin
                    member_onehot[member] = group_candidate[member] & ~|(group_candidate & ((8'd1 << member) - 8'd1));
                end
                for (bit_index = 0; bit_index < 26; bit_index = bit_index + 1) begin
                    group_word[26 * group + bit_index] = |(member_onehot & word_column[32 * bit_index + 8 * group +: 8]);
                end
                for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin
                    group_member[3 * group + bit_index] = |(member_onehot & member_column[8 * bit_index +: 8]);
                end
            end

            // Pick the first group
            for (group = 0; group < 4; group = group + 1) begin
                group_onehot[group] = group_found[group] & ~|(group_found & ((4'd1 << group) - 4'd1));
            end
            first_found[bank] = |group_found;
            for (bit_index = 0; bit_index < 26; bit_index = bit_index + 1) begin
                for (group = 0; group < 4; group = group + 1) begin
                    group_bit[group] = group_word[26 * group + bit_index];
                end
                first_word[26 * bank + bit_index] = |(group_onehot & group_bit);
            end
            for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin
                for (group = 0; group < 4; group = group + 1) begin
                    group_bit[group] = group_member[3 * group + bit_index];
                end
                first_lane[5 * bank + bit_index] = |(group_onehot & group_bit);
            end
            first_lane[5 * bank + 3] = group_onehot[1] | group_onehot[3];
            first_lane[5 * bank + 4] = group_onehot[2] | group_onehot[3];
        end
    end

    // Register the C2 stage
    always @(posedge clk) begin
        if (core_reset) begin
            c2_valid <= 1'b0;
        end else begin
            c2_valid <= pass_valid;
        end
    end

    clock_gate u_c2_gate (
        .clk         (clk),
        .enable      (pass_valid),
        .test_enable (scan_en),
        .gated_clk   (c2_clk)
    );

    always @(posedge c2_clk) begin
        c2_first  <= pass_first;
        c2_skip   <= pass_skip;
        c2_ticket <= pass_ticket;
        c2_warp   <= pass_warp;
        c2_dest   <= pass_dest;
        c2_addr   <= pass_addr;
        c2_lookup <= pass_lookup;
        c2_found  <= first_found;
        c2_lane   <= first_lane;
        c2_word   <= first_word;
    end

    // Grant slots in lane order
    // A bank under maintenance takes no slot. Its lanes stay uncovered and replay later. A replay also skips the
    // banks whose words found the miss table full in its last pass, so that the words it waits on get their slots.
    // The map enable is applied here rather than in C1, to keep it off the lane search.
    always @(*) begin
        available = {4{c2_valid & cfg_map_enable}} & c2_found & ~bank_busy & ~c2_skip;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            ahead = 0;
            for (other = 0; other < 4; other = other + 1) begin
                if (other != bank && available[other] && c2_lane[5 * other +: 5] < c2_lane[5 * bank +: 5]) begin
                    ahead = ahead + 1;
                end
            end
            lookup_enable[bank] = available[bank] && ahead < LOOKUP_SLOTS;
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_set
            assign lookup_set[8 * slot +: 8] = c2_word[26 * slot + 2 +: 8];
        end
    endgenerate

    // Mark lanes whose word got a slot
    always @(*) begin
        for (lane = 0; lane < 32; lane = lane + 1) begin
            lane_bank = c2_addr[48 * lane + 22 +: 2];
            covered[lane] = c2_lookup[lane] & lookup_enable[lane_bank] & (c2_addr[48 * lane + 24 +: 24] == c2_word[26 * lane_bank + 2 +: 24]);
        end
    end

    // Register the C3 stage
    // The miss table gets its own copy of the slot words, placed beside it at the west end. The table's compare
    // and the return of its data to the banks then have C3 to themselves.
    always @(posedge clk) begin
        if (core_reset) begin
            c3_valid        <= 1'b0;
            c3_slot_valid   <= 4'd0;
            mt_lookup_valid <= 4'd0;
        end else begin
            c3_valid        <= c2_valid;
            c3_slot_valid   <= lookup_enable;
            mt_lookup_valid <= lookup_enable;
        end
    end

    clock_gate u_c3_gate (
        .clk         (clk),
        .enable      (c2_valid),
        .test_enable (scan_en),
        .gated_clk   (c3_clk)
    );

    always @(posedge c3_clk) begin
        c3_first     <= c2_first;
        c3_ticket    <= c2_ticket;
        c3_warp      <= c2_warp;
        c3_dest      <= c2_dest;
        c3_addr      <= c2_addr;
        c3_lookup    <= c2_lookup;
        c3_covered   <= covered;
        c3_slot_word   <= c2_word;
        mt_lookup_word <= c2_word;
    end

endmodule

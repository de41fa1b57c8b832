// Residency cache bank

module residency_bank #(
    parameter BANK = 0
) (
    input  wire            clk,
    input  wire            core_reset,
    input  wire            scan_en,

    // lookup launch in C2
    input  wire            lookup_enable,
    input  wire [7:0]      lookup_set,

    // lookup compare in C3
    input  wire [15:0]     lookup_tag,
    input  wire            mt_match,
    input  wire [1:0]      mt_state,
    input  wire [2:0]      mt_entry,
    input  wire [63:0]     mt_data,

    // result for C4
    output reg  [1:0]      result_state,
    output reg  [2:0]      result_entry,
    output wire [63:0]     result_word,

    // maintenance
    input  wire            maint_valid,
    input  wire            maint_ready,
    input  wire [1:0]      maint_op,
    input  wire [25:0]     maint_word,
    input  wire [63:0]     maint_data,
    output wire            busy
);

    localparam [1:0] OP_FILL           = 2'd0;
    localparam [1:0] OP_INVALIDATE     = 2'd1;
    localparam [1:0] OP_INVALIDATE_ALL = 2'd2;

    localparam [1:0] STATE_HIT  = 2'd0;
    localparam [1:0] STATE_MISS = 2'd3;

    localparam [1:0] PHASE_IDLE  = 2'd0;
    localparam [1:0] PHASE_READ  = 2'd1;
    localparam [1:0] PHASE_WRITE = 2'd2;

    reg  [255:0]  valid_way0;
    reg  [255:0]  valid_way1;
    reg           victim_toggle;

    reg  [1:0]    phase;
    reg  [1:0]    op;
    reg  [7:0]    maint_set;
    reg  [15:0]   maint_tag;
    reg  [63:0]   fill_data;

    reg           lookup_pending;
    reg           table_hit;
    reg           bank_hit;
    reg  [63:0]   table_word;
    reg  [63:0]   bank_word;
    reg           compare_valid0;
    reg           compare_valid1;

    // Leave the upper half of the tag row as zero padding
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0]   tag_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [127:0]  data_read_data;
    wire          maint_clk;
    wire          result_clk;

    // Accept maintenance addressed to this bank
    wire maint_take = maint_valid & maint_ready & ((maint_op == OP_INVALIDATE_ALL) | (maint_word[1:0] == BANK[1:0]));

    assign busy = (phase != PHASE_IDLE);

    // Step the maintenance sequence
    always @(posedge clk) begin
        if (core_reset) begin
            phase <= PHASE_IDLE;
        end else if (maint_take) begin
            phase <= PHASE_READ;
        end else if (phase == PHASE_READ && (op == OP_FILL || op == OP_INVALIDATE)) begin
            phase <= PHASE_WRITE;
        end else begin
            phase <= PHASE_IDLE;
        end
    end

    clock_gate u_maint_gate (
        .clk         (clk),
        .enable      (maint_take),
        .test_enable (scan_en),
        .gated_clk   (maint_clk)
    );

    always @(posedge maint_clk) begin
        op        <= maint_op;
        maint_set <= maint_word[9:2];
        maint_tag <= maint_word[25:10];
        fill_data <= maint_data;
    end

    // Compare the read set with the maintained word
    wire maint_valid0 = valid_way0[maint_set];
    wire maint_valid1 = valid_way1[maint_set];
    wire present0 = maint_valid0 & (tag_read_data[15:0] == maint_tag);
    wire present1 = maint_valid1 & (tag_read_data[31:16] == maint_tag);

    // Choose the fill way
    // A word already held is replaced in place and never takes the second way.
    reg fill_way;
    reg use_toggle;
    always @(*) begin
        use_toggle = 1'b0;
        if (present0) begin
            fill_way = 1'b0;
        end else if (present1) begin
            fill_way = 1'b1;
        end else if (!maint_valid0) begin
            fill_way = 1'b0;
        end else if (!maint_valid1) begin
            fill_way = 1'b1;
        end else begin
            fill_way = victim_toggle;
            use_toggle = 1'b1;
        end
    end

    wire fill_write       = (phase == PHASE_WRITE) & (op == OP_FILL);
    wire invalidate_clear = (phase == PHASE_WRITE) & (op == OP_INVALIDATE);
    wire clear_all        = (phase == PHASE_READ) & (op == OP_INVALIDATE_ALL);
    wire maint_read       = (phase == PHASE_READ) & ((op == OP_FILL) | (op == OP_INVALIDATE));

    // Merge the new way into the set
    wire [63:0] tag_write_data = fill_way ? {32'd0, maint_tag, tag_read_data[15:0]} : {32'd0, tag_read_data[31:16], maint_tag};
    wire [127:0] data_write_data = fill_way ? {fill_data, data_read_data[63:0]} : {data_read_data[127:64], fill_data};

    // Drive the SRAM ports
    // A lookup never meets maintenance here because the coalescer grants no slot to a busy bank.
    wire       maint_active = (phase != PHASE_IDLE);
    wire [7:0] sram_address = maint_active ? maint_set : lookup_set;
    wire       tag_enable   = lookup_enable | maint_read | fill_write;
    wire       data_enable  = lookup_enable | ((phase != PHASE_IDLE) & (op == OP_FILL));

    sram_256x64 u_tag_sram (
        .clk        (clk),
        .enable     (tag_enable),
        .write      (fill_write),
        .address    (sram_address),
        .write_data (tag_write_data),
        .read_data  (tag_read_data)
    );

    sram_256x128 u_data_sram (
        .clk        (clk),
        .enable     (data_enable),
        .write      (fill_write),
        .address    (sram_address),
        .write_data (data_write_data),
        .read_data  (data_read_data)
    );

    // Update valid bits and victim toggle
    always @(posedge clk) begin
        if (core_reset || clear_all) begin
            valid_way0 <= 256'd0;
            valid_way1 <= 256'd0;
        end else if (fill_write) begin
            if (fill_way) begin
                valid_way1[maint_set] <= 1'b1;
            end else begin
                valid_way0[maint_set] <= 1'b1;
            end
        end else if (invalidate_clear) begin
            if (present0) begin
                valid_way0[maint_set] <= 1'b0;
            end
            if (present1) begin
                valid_way1[maint_set] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            victim_toggle <= 1'b0;
        end else if (fill_write && use_toggle) begin
            victim_toggle <= ~victim_toggle;
        end
    end

    // Track the lookup into C3
    always @(posedge clk) begin
        if (core_reset) begin
            lookup_pending <= 1'b0;
        end else begin
            lookup_pending <= lookup_enable;
        end
    end

    // Read the valid bits with the SRAMs
    // No valid bit can change between C2 and C3 of a lookup, because maintenance only writes them at the end of
    // a busy cycle, and a busy bank takes no lookup. Reading them in C2 keeps the 256-way select out of C3.
    always @(posedge clk) begin
        if (lookup_enable) begin
            compare_valid0 <= valid_way0[lookup_set];
            compare_valid1 <= valid_way1[lookup_set];
        end
    end

    // Compare tags and select the way
    wire hit0 = compare_valid0 & (tag_read_data[15:0] == lookup_tag);
    wire hit1 = compare_valid1 & (tag_read_data[31:16] == lookup_tag);
    wire [63:0] hit_word = hit1 ? data_read_data[127:64] : data_read_data[63:0];

    // Register the bank result
    // A miss table match wins over the bank, because an invalidated word may still sit in a way for a cycle or two.
    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (lookup_pending),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        table_hit  <= mt_match & (mt_state == STATE_HIT);
        bank_hit   <= ~mt_match & (hit0 | hit1);
        table_word <= mt_data;
        bank_word  <= hit_word;
        if (mt_match) begin
            result_state <= mt_state;
            result_entry <= mt_entry;
        end else if (hit0 || hit1) begin
            result_state <= STATE_HIT;
            result_entry <= 3'd0;
        end else begin
            result_state <= STATE_MISS;
            result_entry <= 3'd0;
        end
    end

    // Choose the word after the register
    // The miss table stands at the west end and its data arrives late in C3. The choice between the two words
    // is therefore made in C4, which has time to spare before the broadcast.
    assign result_word = ({64{table_hit}} & table_word) | ({64{bank_hit}} & bank_word);

endmodule

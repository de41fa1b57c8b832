// Configuration registers

module config_regs (
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         scan_en,
    input  wire         mmu_down,
    input  wire [7:0]   link_generation,

    // inbound packets
    // No opcode uses bits 47 to 40 or bit 59.
    input  wire         inbound_valid,
    output wire         inbound_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]  inbound_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // configuration
    output reg  [39:0]  cfg_map_base,
    output reg          cfg_map_enable,

    // invalidates to the miss table
    output reg          inv_valid,
    output reg          inv_all,
    output reg  [25:0]  inv_word,
    input  wire         inv_ready,

    // fault replies to the miss table
    output reg          reply_valid,
    output reg  [2:0]   reply_entry,
    output reg          reply_error,

    // fault records from the miss table
    input  wire         fault_valid,
    output wire         fault_ready,
    input  wire [2:0]   fault_entry,
    input  wire [25:0]  fault_word,

    // outbound packets
    output wire         outbound_valid,
    input  wire         outbound_ready,
    output wire [63:0]  outbound_data
);

    localparam OP_SET_BASE     = 4'h1;
    localparam OP_SET_ENABLE   = 4'h2;
    localparam OP_INVAL_WORD   = 4'h3;
    localparam OP_INVAL_ALL    = 4'h4;
    localparam OP_FAULT_REPLY  = 4'h5;
    localparam OP_FAULT_RECORD = 4'h8;

    wire       take;
    wire [3:0] opcode;
    wire       down_start;
    reg        mmu_down_seen;

    reg        record_valid;
    reg  [2:0] record_entry;
    reg  [7:0] record_generation;
    reg [25:0] record_word;
    wire       record_load;
    wire       record_clk;

    // Take one packet at a time
    // A pending invalidate holds the FIFO, so that later packets take effect after it.
    assign inbound_ready = !inv_valid;
    assign take = inbound_valid && inbound_ready;
    assign opcode = inbound_data[63:60];

    // Apply settings
    always @(posedge core_clk) begin
        if (core_reset) begin
            cfg_map_base <= 40'd0;
            cfg_map_enable <= 1'b0;
        end else if (take && opcode == OP_SET_BASE) begin
            cfg_map_base <= inbound_data[39:0];
        end else if (take && opcode == OP_SET_ENABLE) begin
            cfg_map_enable <= inbound_data[0];
        end
    end

    // Detect the start of an MMU reset
    // The reset empties the inbound FIFO, which may hold invalidates already accepted on mmu_rx. An invalidate-all
    // is therefore issued in their place. An invalidate waiting here is covered by it and is replaced.
    always @(posedge core_clk) begin
        mmu_down_seen <= mmu_down;
    end

    assign down_start = mmu_down && !mmu_down_seen;

    // Issue invalidates
    always @(posedge core_clk) begin
        if (core_reset) begin
            inv_valid <= 1'b0;
        end else if (down_start) begin
            inv_valid <= 1'b1;
        end else if (take && (opcode == OP_INVAL_WORD || opcode == OP_INVAL_ALL)) begin
            inv_valid <= 1'b1;
        end else if (inv_ready) begin
            inv_valid <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (down_start) begin
            inv_all <= 1'b1;
        end else if (take) begin
            inv_all <= (opcode == OP_INVAL_ALL);
            inv_word <= inbound_data[25:0];
        end
    end

    // Pass on replies of the current link generation
    always @(posedge core_clk) begin
        if (core_reset) begin
            reply_valid <= 1'b0;
        end else begin
            reply_valid <= take && opcode == OP_FAULT_REPLY && inbound_data[55:48] == link_generation;
        end
    end

    always @(posedge core_clk) begin
        if (take) begin
            reply_entry <= inbound_data[58:56];
            reply_error <= inbound_data[0];
        end
    end

    // Hold one fault record for the queue
    // The record is registered here, so that the path from the miss table at the west end ends at a flop and the
    // queue's ready does not reach back into the miss table in the same cycle.
    assign fault_ready = !record_valid;
    assign record_load = fault_valid && fault_ready;

    always @(posedge core_clk) begin
        if (core_reset || mmu_down) begin
            record_valid <= 1'b0;
        end else begin
            record_valid <= record_load || (record_valid && !outbound_ready);
        end
    end

    clock_gate u_record_gate (
        .clk         (core_clk),
        .enable      (record_load),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always @(posedge record_clk) begin
        record_entry <= fault_entry;
        record_generation <= link_generation;
        record_word <= fault_word;
    end

    // Build fault records
    assign outbound_valid = record_valid;
    assign outbound_data = {OP_FAULT_RECORD, 1'b0, record_entry, record_generation, 22'd0, record_word};

endmodule

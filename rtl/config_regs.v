// Configuration registers

module config_regs (
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         core_generation,

    // inbound packets
    // No opcode uses bits 55 to 40.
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

    // Issue invalidates
    always @(posedge core_clk) begin
        if (core_reset) begin
            inv_valid <= 1'b0;
        end else if (take && (opcode == OP_INVAL_WORD || opcode == OP_INVAL_ALL)) begin
            inv_valid <= 1'b1;
        end else if (inv_ready) begin
            inv_valid <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (take) begin
            inv_all <= (opcode == OP_INVAL_ALL);
            inv_word <= inbound_data[25:0];
        end
    end

    // Pass on replies of the current generation
    always @(posedge core_clk) begin
        if (core_reset) begin
            reply_valid <= 1'b0;
        end else begin
            reply_valid <= take && opcode == OP_FAULT_REPLY && inbound_data[59] == core_generation;
        end
    end

    always @(posedge core_clk) begin
        if (take) begin
            reply_entry <= inbound_data[58:56];
            reply_error <= inbound_data[0];
        end
    end

    // Build fault records
    assign outbound_valid = fault_valid;
    assign fault_ready = outbound_ready;
    assign outbound_data = {OP_FAULT_RECORD, core_generation, fault_entry, 30'd0, fault_word};

endmodule

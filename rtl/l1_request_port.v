// L1 request port

module l1_request_port (
    input  wire            clk,
    input  wire            core_reset,
    input  wire            ports_open,
    input  wire            scan_en,

    // issue from C6
    input  wire            issue_candidate,
    input  wire            issue_valid,
    output reg             issue_ready,
    input  wire [1535:0]   issue_addr,
    input  wire [31:0]     issue_mask,
    input  wire [28:0]     issue_tag,

    // L1 request out
    output reg             l1req_valid,
    input  wire            l1req_ready,
    output reg  [1535:0]   l1req_addr,
    output reg  [31:0]     l1req_mask,
    output reg  [28:0]     l1req_tag,

    // handshake report for ticket tracking
    output reg             sent_valid,
    output reg  [5:0]      sent_ticket
);

    reg           out_full;
    reg           skid_valid;
    reg  [1535:0] skid_addr;
    reg  [31:0]   skid_mask;
    reg  [28:0]   skid_tag;

    wire          out_taken;
    wire          out_free;
    wire          load_out;
    wire          out_pending;
    wire          out_capture;
    wire          skid_capture;
    wire          load_skid;
    wire          out_full_next;
    wire          skid_valid_next;
    wire          out_clk;
    wire          skid_clk;

    // Steer the load into the output register or the skid
    // issue_ready is low while the skid is full, so C6 never issues then and never waits on l1req_ready.
    assign out_taken = l1req_valid & l1req_ready;
    assign out_free  = ~out_full | out_taken;
    assign out_pending = skid_valid | issue_valid;
    assign out_capture = skid_valid | (issue_candidate & issue_ready);
    assign load_out  = out_free & out_pending;
    assign load_skid = issue_valid & ~out_free;
    assign skid_capture = out_full & ~skid_valid;

    assign out_full_next   = load_out | (out_full & ~out_taken);
    assign skid_valid_next = load_skid | (skid_valid & ~out_free);

    // Track occupancy
    always @(posedge clk) begin
        if (core_reset) begin
            out_full    <= 1'b0;
            skid_valid  <= 1'b0;
            issue_ready <= 1'b0;
            l1req_valid <= 1'b0;
        end else begin
            out_full    <= out_full_next;
            skid_valid  <= skid_valid_next;
            issue_ready <= ~skid_valid_next;
            l1req_valid <= out_full_next & ports_open;
        end
    end

    // Report each handshake
    // The report of a handshake in the cycle before a core reset still arrives, since the ticket stays at the L1.
    always @(posedge clk) begin
        if (core_reset) begin
            sent_valid <= 1'b0;
        end else begin
            sent_valid <= out_taken;
        end
    end

    always @(posedge clk) begin
        sent_ticket <= l1req_tag[27:22];
    end

    // Load the output register
    // A load in the skid is older than the one arriving from C6, so it goes out first.
    // The clock gate opens whenever the skid holds a load or C6 holds one while issue_ready is high, a superset of
    // the cycles in which a load waits that comes from registers only. out_free picks between a new load and the
    // held one on the data side, so neither l1req_ready nor C6's late issue decision reaches the gate's enable.
    // A load written without an issue leaves out_full low, and the output carries no meaning while l1req_valid
    // is low.
    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_capture),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        if (~out_free) begin
            l1req_addr <= l1req_addr;
            l1req_mask <= l1req_mask;
            l1req_tag  <= l1req_tag;
        end else if (skid_valid) begin
            l1req_addr <= skid_addr;
            l1req_mask <= skid_mask;
            l1req_tag  <= skid_tag;
        end else begin
            l1req_addr <= issue_addr;
            l1req_mask <= issue_mask;
            l1req_tag  <= issue_tag;
        end
    end

    // Load the skid
    // The skid takes the issue bus in every cycle in which it is empty and the output register is full, because
    // C6 issues only while the skid is empty and the skid is read only once skid_valid is set. Both terms are
    // registers here, so neither l1req_ready nor C6's late issue_valid reaches the clock gate's enable.
    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_capture),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_addr <= issue_addr;
        skid_mask <= issue_mask;
        skid_tag  <= issue_tag;
    end

endmodule

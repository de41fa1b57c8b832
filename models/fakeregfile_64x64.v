// 64x64 two-port register file model

module fakeregfile_64x64 (
    input  wire         wclk,
    input  wire         wen_in,
    input  wire [5:0]   waddr_in,
    input  wire [63:0]  wdata_in,
    input  wire [63:0]  wmask_in,
    input  wire         rclk,
    input  wire         ren_in,
    input  wire [5:0]   raddr_in,
    output reg  [63:0]  rdata_out
);

    reg [63:0] memory [0:63];

    // Write masked bits
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Register read data
    // A cycle without ren_in leaves rdata_out unknown, so that no user can rely on stale read data.
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end else begin
            rdata_out <= {64{1'bx}};
        end
    end

endmodule

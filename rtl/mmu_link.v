// MMU link

module mmu_link (
    input  wire         core_clk,
    input  wire         mmu_clk,
    input  wire         core_rst_n,
    input  wire         mmu_rst_n,
    input  wire         link_reset_core,
    input  wire         scan_en,

    // MMU link ports (MMU clock)
    input  wire         mmu_rx_valid,
    output wire         mmu_rx_ready,
    input  wire [63:0]  mmu_rx_data,
    output wire         mmu_tx_valid,
    input  wire         mmu_tx_ready,
    output wire [63:0]  mmu_tx_data,

    // core side (core clock)
    output wire         inbound_valid,
    input  wire         inbound_ready,
    output wire [63:0]  inbound_data,
    input  wire         outbound_valid,
    output wire         outbound_ready,
    input  wire [63:0]  outbound_data
);

    wire mmu_run_n;
    wire core_run_n;
    wire mmu_open;
    reg  link_reset_mmu;

    // Bring both resets into the MMU domain
    reset_synchronizer u_mmu_reset_sync (
        .clk           (mmu_clk),
        .async_reset_n (mmu_rst_n),
        .sync_reset_n  (mmu_run_n)
    );

    reset_synchronizer u_core_reset_sync (
        .clk           (mmu_clk),
        .async_reset_n (core_rst_n),
        .sync_reset_n  (core_run_n)
    );

    // Hold the MMU side while either domain is in reset
    // mmu_open leads link_reset_mmu by one cycle, so the registered ready falls as the reset rises.
    assign mmu_open = mmu_run_n && core_run_n;

    always @(posedge mmu_clk) begin
        link_reset_mmu <= !mmu_open;
    end

    // Carry configuration packets to the core
    inbound_fifo u_inbound_fifo (
        .scan_en     (scan_en),
        .write_clk   (mmu_clk),
        .write_reset (link_reset_mmu),
        .write_open  (mmu_open),
        .write_valid (mmu_rx_valid),
        .write_ready (mmu_rx_ready),
        .write_data  (mmu_rx_data),
        .read_clk    (core_clk),
        .read_reset  (link_reset_core),
        .read_valid  (inbound_valid),
        .read_ready  (inbound_ready),
        .read_data   (inbound_data)
    );

    // Carry fault records to the MMU
    fault_queue u_fault_queue (
        .scan_en     (scan_en),
        .write_clk   (core_clk),
        .write_reset (link_reset_core),
        .write_valid (outbound_valid),
        .write_ready (outbound_ready),
        .write_data  (outbound_data),
        .read_clk    (mmu_clk),
        .read_reset  (link_reset_mmu),
        .read_open   (mmu_open),
        .read_valid  (mmu_tx_valid),
        .read_ready  (mmu_tx_ready),
        .read_data   (mmu_tx_data)
    );

endmodule

// Sparse-residency load unit

module srlu #(
    parameter LOOKUP_SLOTS = 4
) (
    // clocks and resets
    input  wire            core_clk,
    input  wire            core_rst_n,
    input  wire            mmu_clk,
    input  wire            mmu_rst_n,

    // scan
    input  wire            scan_en,
    input  wire [15:0]     scan_in,
    output wire [15:0]     scan_out,

    // request in
    input  wire            req_valid,
    output wire            req_ready,
    input  wire [1535:0]   req_addr,
    input  wire [31:0]     req_mask,
    input  wire [5:0]      req_warp,
    input  wire [15:0]     req_dest,

    // writeback out
    output wire            wb_valid,
    input  wire            wb_ready,
    output wire [1023:0]   wb_data,
    output wire [63:0]     wb_status,
    output wire [5:0]      wb_warp,
    output wire [15:0]     wb_dest,

    // L1 request out
    output wire            l1req_valid,
    input  wire            l1req_ready,
    output wire [1535:0]   l1req_addr,
    output wire [31:0]     l1req_mask,
    output wire [28:0]     l1req_tag,

    // L1 return in
    input  wire            l1ret_valid,
    output wire            l1ret_ready,
    input  wire [1023:0]   l1ret_data,
    input  wire [31:0]     l1ret_mask,
    input  wire [28:0]     l1ret_tag,

    // L2 map port
    output wire            l2req_valid,
    input  wire            l2req_ready,
    output wire [39:0]     l2req_addr,
    output wire [3:0]      l2req_id,
    input  wire            l2fill_valid,
    output wire            l2fill_ready,
    input  wire [63:0]     l2fill_data,
    input  wire [3:0]      l2fill_id,
    input  wire            l2fill_absent,

    // MMU link
    output wire            mmu_tx_valid,
    input  wire            mmu_tx_ready,
    output wire [63:0]     mmu_tx_data,
    input  wire            mmu_rx_valid,
    output wire            mmu_rx_ready,
    input  wire [63:0]     mmu_rx_data
);

endmodule

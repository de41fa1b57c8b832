// Core reset control

module reset_control (
    input  wire  core_clk,
    input  wire  core_rst_n,
    input  wire  mmu_rst_n,
    output reg   core_reset,
    output reg   mmu_down,
    output reg   link_reset_core,
    output reg   both_reset,
    output wire  ports_open,
    output reg   core_generation,
    output reg   [7:0] link_generation
);

    wire core_run_n;
    wire mmu_run_n;

    // Bring both resets into the core domain
    reset_synchronizer u_core_reset_sync (
        .clk           (core_clk),
        .async_reset_n (core_rst_n),
        .sync_reset_n  (core_run_n)
    );

    reset_synchronizer u_mmu_reset_sync (
        .clk           (core_clk),
        .async_reset_n (mmu_rst_n),
        .sync_reset_n  (mmu_run_n)
    );

    // Register the reset flags
    always @(posedge core_clk) begin
        core_reset <= !core_run_n;
        mmu_down <= !mmu_run_n;
        link_reset_core <= !(core_run_n && mmu_run_n);
        both_reset <= !core_run_n && !mmu_run_n;
    end

    // Port readies are registered from this signal, so it leads the reset flags by one cycle.
    // A ready therefore falls in the same cycle as core_reset or mmu_down rises.
    assign ports_open = core_run_n && mmu_run_n;

    // Track the reset generation
    // The flop has no reset of its own, because a core reset alone must toggle it, not clear it.
    always @(posedge core_clk) begin
        if (!core_run_n && !mmu_run_n) begin
            core_generation <= 1'b0;
        end else if (!core_run_n && !core_reset) begin
            core_generation <= !core_generation;
        end
    end

    // Count resets of either domain alone
    // The count steps in the cycle before core_reset or mmu_down rises, as the generation bit does.
    always @(posedge core_clk) begin
        if (!core_run_n && !mmu_run_n) begin
            link_generation <= 8'd0;
        end else if ((!core_run_n && !core_reset) || (!mmu_run_n && !mmu_down)) begin
            link_generation <= link_generation + 8'd1;
        end
    end

endmodule

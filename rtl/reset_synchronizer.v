// Reset synchronizer

module reset_synchronizer (
    input  wire  clk,
    input  wire  async_reset_n,
    output wire  sync_reset_n
);

    // The kit has no flip-flop with an asynchronous clear, so the reset level is sampled like any
    // other input. Assertion is therefore seen two clocks late, and the clock must run during reset.
    reg first_stage;
    reg second_stage;

    // Sample and settle
    always @(posedge clk) begin
        first_stage <= async_reset_n;
        second_stage <= first_stage;
    end

    assign sync_reset_n = second_stage;

endmodule

// Miss table invariants

    reg formal_started = 1'b0;
    integer formal_entry;

    // Start from a core reset
    always @(posedge clk) begin
        formal_started <= 1'b1;
    end

    always @(*) begin
        if (~formal_started) begin
            assume (core_reset);
        end
    end

    // Fetch outstanding only on a free or pending entry
    always @(*) begin
        if (formal_started) begin
            for (formal_entry = 0; formal_entry < 8; formal_entry = formal_entry + 1) begin
                assert (~outstanding[formal_entry] | (state[formal_entry] == FREE) | (state[formal_entry] == PENDING));
            end
        end
    end

    // Match an invalidate with a fetch out only on a pending entry
    // This makes the PENDING term of the stale-marking branch redundant, so a mutant that drops it cannot be told apart.
    always @(*) begin
        if (formal_started) begin
            for (formal_entry = 0; formal_entry < 8; formal_entry = formal_entry + 1) begin
                assert (~(inv_match[formal_entry] & outstanding[formal_entry]) | (state[formal_entry] == PENDING));
            end
        end
    end

    // Hold a request that is not yet offered only for a pending entry without a fetch out
    // The induction needs this to rule out an offer that would mark some other entry outstanding.
    always @(*) begin
        if (formal_started & request_held & ~request_counted) begin
            assert ((state[l2req_id[2:0]] == PENDING) & ~outstanding[l2req_id[2:0]]);
        end
    end

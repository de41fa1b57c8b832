// Miss table

module miss_table (
    input  wire            clk,
    input  wire            core_reset,
    input  wire            both_reset,
    input  wire            ports_open,
    input  wire            core_generation,
    input  wire            mmu_down,
    input  wire [39:0]     cfg_map_base,

    // C3 compare
    input  wire [3:0]      mt_lookup_valid,
    input  wire [103:0]    mt_lookup_word,
    output reg  [3:0]      mt_match,
    output reg  [11:0]     mt_entry,
    output reg  [7:0]      mt_state,
    output reg  [255:0]    mt_data,

    // C6 compare and allocation
    input  wire [3:0]      alloc_valid,
    input  wire [103:0]    alloc_word,
    output reg  [3:0]      alloc_found,
    output reg  [11:0]     alloc_entry,
    input  wire [3:0]      c6_looked_up,
    output reg  [7:0]      looked_entries,

    // entry state for resolve and the replay queue
    output reg  [7:0]      entry_held,
    output reg  [7:0]      entry_filled,
    output reg  [7:0]      entry_error,
    output reg             table_free,
    input  wire [7:0]      waited_entries,

    // L2 map port
    output reg             l2req_valid,
    input  wire            l2req_ready,
    output reg  [39:0]     l2req_addr,
    output reg  [3:0]      l2req_id,
    input  wire            l2fill_valid,
    output reg             l2fill_ready,
    input  wire [63:0]     l2fill_data,
    input  wire [3:0]      l2fill_id,
    input  wire            l2fill_absent,

    // bank maintenance
    output reg             maint_valid,
    input  wire            maint_ready,
    output reg  [1:0]      maint_op,
    output reg  [25:0]     maint_word,
    output reg  [63:0]     maint_data,

    // fault records and replies
    output reg             fault_valid,
    input  wire            fault_ready,
    output reg  [2:0]      fault_entry,
    output reg  [25:0]     fault_word,
    input  wire            reply_valid,
    input  wire [2:0]      reply_entry,
    input  wire            reply_error,

    // invalidates
    input  wire            inv_valid,
    input  wire            inv_all,
    input  wire [25:0]     inv_word,
    output wire            inv_ready
);

    localparam [2:0] FREE    = 3'd0;
    localparam [2:0] PENDING = 3'd1;
    localparam [2:0] FILLED  = 3'd2;
    localparam [2:0] FAULT   = 3'd3;
    localparam [2:0] ERROR   = 3'd4;

    localparam [1:0] SLOT_HIT   = 2'd0;
    localparam [1:0] SLOT_WAIT  = 2'd1;
    localparam [1:0] SLOT_ERROR = 2'd2;

    localparam [1:0] MAINT_FILL       = 2'd0;
    localparam [1:0] MAINT_INVAL_WORD = 2'd1;
    localparam [1:0] MAINT_INVAL_ALL  = 2'd2;

    integer entry;
    integer slot;

    // entries
    reg  [2:0]    state         [0:7];
    reg  [25:0]   word          [0:7];
    reg  [63:0]   data          [0:7];
    reg  [7:0]    request_owed;
    reg  [7:0]    outstanding;
    reg  [7:0]    stale;
    reg  [7:0]    record_owed;

    // fill buffer, head in slot 0
    reg  [1:0]    fill_count;
    reg           fill_absent   [0:1];
    reg  [3:0]    fill_id       [0:1];
    reg  [63:0]   fill_data     [0:1];

    reg  [7:0]    free_left;
    reg  [7:0]    allocate_onehot [0:3];
    reg  [7:0]    free_onehot [0:3];
    reg  [1:0]    rank;
    reg  [7:0]    allocated;
    reg           found;

    reg  [7:0]    request_candidates;
    reg  [2:0]    request_entry;
    reg  [7:0]    record_candidates;
    reg  [7:0]    releasing;
    reg  [7:0]    inv_match;
    reg  [7:0]    settled;

    wire          inv_accept;
    wire          fill_head_valid;
    wire          fill_current;
    wire [2:0]    fill_entry;
    wire          fill_known;
    wire          fill_live;
    wire          fill_installs;
    wire          fill_take;
    wire          fill_push;
    wire          fill_pop;
    reg           request_held;
    reg           request_counted;
    wire          request_held_next;
    wire          request_sent;
    wire          request_load;
    wire          request_offer;
    wire          fault_take;
    wire          reply_take;

    // Export entry state
    always @(*) begin
        table_free = 1'b0;
        for (entry = 0; entry < 8; entry = entry + 1) begin
            entry_held[entry]    = (state[entry] != FREE);
            entry_filled[entry]  = (state[entry] == FILLED);
            entry_error[entry]   = (state[entry] == ERROR);
            table_free = table_free | ((state[entry] == FREE) & ~outstanding[entry]);
        end
    end

    // Compare the C3 slots
    always @(*) begin
        mt_match = 4'd0;
        mt_entry = 12'd0;
        mt_state = 8'd0;
        mt_data  = 256'd0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            for (entry = 0; entry < 8; entry = entry + 1) begin
                if (mt_lookup_valid[slot] & (state[entry] != FREE) & (word[entry] == mt_lookup_word[26 * slot +: 26])) begin
                    mt_match[slot] = 1'b1;
                    mt_entry[3 * slot +: 3] = entry[2:0];
                    if (state[entry] == FILLED) begin
                        mt_state[2 * slot +: 2] = SLOT_HIT;
                    end else if (state[entry] == ERROR) begin
                        mt_state[2 * slot +: 2] = SLOT_ERROR;
                    end else begin
                        mt_state[2 * slot +: 2] = SLOT_WAIT;
                    end
                    mt_data[64 * slot +: 64] = data[entry];
                end
            end
        end
    end

    // Find the first four free entries, from registers only
    // A free entry whose L2 request from before a core reset is still out is not allocated until its fill returns.
    always @(*) begin
        free_left = 8'd0;
        for (entry = 0; entry < 8; entry = entry + 1) begin
            free_left[entry] = (state[entry] == FREE) & ~outstanding[entry];
        end
        for (slot = 0; slot < 4; slot = slot + 1) begin
            free_onehot[slot] = 8'd0;
            for (entry = 7; entry >= 0; entry = entry - 1) begin
                if (free_left[entry]) begin
                    free_onehot[slot] = 8'd1 << entry;
                end
            end
            free_left = free_left & ~free_onehot[slot];
        end
    end

    // Compare again at C6 and allocate a free entry for each word still missing
    // Slots hold distinct words, so each missing word takes the free entry of its rank among the missing slots.
    always @(*) begin
        alloc_found = 4'd0;
        alloc_entry = 12'd0;
        allocated = 8'd0;
        rank = 2'd0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            found = 1'b0;
            for (entry = 0; entry < 8; entry = entry + 1) begin
                if ((state[entry] != FREE) & (word[entry] == alloc_word[26 * slot +: 26])) begin
                    found = 1'b1;
                    alloc_entry[3 * slot +: 3] = entry[2:0];
                end
            end
            allocate_onehot[slot] = 8'd0;
            if (alloc_valid[slot] & ~found) begin
                allocate_onehot[slot] = free_onehot[rank];
                rank = rank + 2'd1;
                for (entry = 0; entry < 8; entry = entry + 1) begin
                    if (allocate_onehot[slot][entry]) begin
                        alloc_entry[3 * slot +: 3] = entry[2:0];
                    end
                end
                found = |allocate_onehot[slot];
            end
            alloc_found[slot] = alloc_valid[slot] & found;
            allocated = allocated | allocate_onehot[slot];
        end
    end

    // Mark the entries whose words the pass at C6 looked up
    always @(*) begin
        for (entry = 0; entry < 8; entry = entry + 1) begin
            looked_entries[entry] = 1'b0;
            for (slot = 0; slot < 4; slot = slot + 1) begin
                if (c6_looked_up[slot] & (state[entry] != FREE) & (word[entry] == alloc_word[26 * slot +: 26])) begin
                    looked_entries[entry] = 1'b1;
                end
            end
        end
    end

    // Release entries whose waiters have each taken the outcome
    always @(*) begin
        for (entry = 0; entry < 8; entry = entry + 1) begin
            releasing[entry] = ((state[entry] == FILLED) | (state[entry] == ERROR)) & ~waited_entries[entry];
        end
    end

    // Match invalidates
    // An invalidate holds while a maintenance request waits, so that installs and invalidates reach the banks in order.
    assign inv_ready  = ~maint_valid & ~core_reset;
    assign inv_accept = inv_valid & inv_ready;

    always @(*) begin
        for (entry = 0; entry < 8; entry = entry + 1) begin
            inv_match[entry] = inv_accept & (state[entry] != FREE) & (inv_all | (word[entry] == inv_word));
        end
    end

    // Check the fill at the head of the buffer
    // Each entry has at most one request out, so a fill answers the outstanding request of its entry. It is used
    // only if the entry is still waiting for it, in the same generation and not invalidated meanwhile.
    assign fill_head_valid = (fill_count != 2'd0);
    assign fill_current    = (fill_id[0][3] == core_generation);
    assign fill_entry      = fill_id[0][2:0];
    assign fill_known      = outstanding[fill_entry];
    assign fill_live       = fill_known & (state[fill_entry] == PENDING) & fill_current & ~stale[fill_entry];
    assign fill_installs   = fill_live & ~fill_absent[0];

    // Take a fill in a cycle without an invalidate, and an install only while the maintenance port is free
    assign fill_take = fill_head_valid & ~inv_accept & (~fill_installs | ~maint_valid);
    assign fill_push = l2fill_valid & l2fill_ready;
    assign fill_pop  = fill_take;

    // Pick the next L2 request
    always @(*) begin
        request_entry = 3'd0;
        for (entry = 0; entry < 8; entry = entry + 1) begin
            request_candidates[entry] = (state[entry] == PENDING) & request_owed[entry] & ~outstanding[entry];
        end
        for (entry = 7; entry >= 0; entry = entry - 1) begin
            if (request_candidates[entry]) begin
                request_entry = entry[2:0];
            end
        end
    end

    // Load a request only into an empty register, to keep l2req_ready off the entry state
    assign request_load = ~request_held & (|request_candidates);
    assign request_sent = l2req_valid & l2req_ready;

    // Offer the next fault record
    always @(*) begin
        fault_entry = 3'd0;
        for (entry = 0; entry < 8; entry = entry + 1) begin
            record_candidates[entry] = (state[entry] == FAULT) & record_owed[entry];
        end
        for (entry = 7; entry >= 0; entry = entry - 1) begin
            if (record_candidates[entry]) begin
                fault_entry = entry[2:0];
            end
        end
        fault_valid = (|record_candidates) & ~mmu_down;
        fault_word = word[fault_entry];
    end

    assign fault_take = fault_valid & fault_ready;
    assign reply_take = reply_valid & (state[reply_entry] == FAULT) & ~record_owed[reply_entry] & ~mmu_down;

    // Find requests settled in the first cycle of a core reset
    // A request still held in the register was never sent, and a fill in the buffer has arrived. Every other
    // outstanding bit survives a core reset alone, so that the entry is not reused before its fill returns.
    always @(*) begin
        for (entry = 0; entry < 8; entry = entry + 1) begin
            settled[entry] = (request_held & (l2req_id[2:0] == entry[2:0]))
                           | ((fill_count != 2'd0) & (fill_id[0][2:0] == entry[2:0]))
                           | ((fill_count == 2'd2) & (fill_id[1][2:0] == entry[2:0]));
        end
    end

    // Update the entries
    always @(posedge clk) begin
        for (entry = 0; entry < 8; entry = entry + 1) begin
            if (core_reset) begin
                state[entry] <= FREE;
                request_owed[entry] <= 1'b0;
                stale[entry] <= 1'b0;
                record_owed[entry] <= 1'b0;
                if (both_reset) begin
                    outstanding[entry] <= 1'b0;
                end else if (settled[entry]) begin
                    outstanding[entry] <= 1'b0;
                end
            end else if (allocated[entry]) begin
                state[entry] <= PENDING;
                request_owed[entry] <= 1'b1;
                outstanding[entry] <= 1'b0;
                stale[entry] <= 1'b0;
                record_owed[entry] <= 1'b0;
            end else if (releasing[entry]) begin
                state[entry] <= FREE;
            end else if (mmu_down & (state[entry] == FAULT)) begin
                state[entry] <= ERROR;
                record_owed[entry] <= 1'b0;
                stale[entry] <= 1'b0;
            end else if (inv_match[entry] & (state[entry] == FILLED)) begin
                state[entry] <= PENDING;
                request_owed[entry] <= 1'b1;
            end else if (inv_match[entry] & (state[entry] == PENDING) & outstanding[entry]) begin
                stale[entry] <= 1'b1;
            end else if (inv_match[entry] & (state[entry] == FAULT)) begin
                // A record not yet taken is cancelled. Once it has gone, the reply answers for the word as it was
                // before the invalidate, so it is dropped when it comes and the word is fetched again.
                record_owed[entry] <= 1'b0;
                if (record_owed[entry] & ~(fault_take & (fault_entry == entry[2:0]))) begin
                    state[entry] <= PENDING;
                    request_owed[entry] <= 1'b1;
                end else if (reply_take & (reply_entry == entry[2:0])) begin
                    state[entry] <= PENDING;
                    request_owed[entry] <= 1'b1;
                    stale[entry] <= 1'b0;
                end else begin
                    stale[entry] <= 1'b1;
                end
            end else if (fill_take & fill_known & (fill_entry == entry[2:0])) begin
                outstanding[entry] <= 1'b0;
                if (state[entry] == PENDING) begin
                    if (~fill_live) begin
                        stale[entry] <= 1'b0;
                        request_owed[entry] <= 1'b1;
                    end else if (fill_absent[0]) begin
                        state[entry] <= mmu_down ? ERROR : FAULT;
                        record_owed[entry] <= ~mmu_down;
                    end else begin
                        state[entry] <= FILLED;
                    end
                end
            end else if (request_load & (request_entry == entry[2:0])) begin
                request_owed[entry] <= 1'b0;
                outstanding[entry] <= ports_open;
            end else if (request_offer & (l2req_id[2:0] == entry[2:0])) begin
                outstanding[entry] <= 1'b1;
            end else if (fault_take & (fault_entry == entry[2:0])) begin
                record_owed[entry] <= 1'b0;
            end else if (reply_take & (reply_entry == entry[2:0])) begin
                stale[entry] <= 1'b0;
                if (reply_error & ~stale[entry]) begin
                    state[entry] <= ERROR;
                end else begin
                    state[entry] <= PENDING;
                    request_owed[entry] <= 1'b1;
                end
            end
        end
    end

    // Store words and data
    always @(posedge clk) begin
        for (entry = 0; entry < 8; entry = entry + 1) begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                if (allocate_onehot[slot][entry]) begin
                    word[entry] <= alloc_word[26 * slot +: 26];
                end
            end
            if (fill_take & fill_installs & (fill_entry == entry[2:0])) begin
                data[entry] <= fill_data[0];
            end
        end
    end

    // Send L2 requests from a register
    // A held request stays while the ports are closed for an MMU reset, and goes out when they open again. It counts
    // as outstanding from its first cycle on the port, so an invalidate before that leaves it as it is.
    assign request_held_next = request_load | (request_held & ~request_sent);
    assign request_offer     = request_held & ~request_counted & ports_open;

    always @(posedge clk) begin
        if (core_reset) begin
            request_held <= 1'b0;
            l2req_valid  <= 1'b0;
        end else begin
            request_held <= request_held_next;
            l2req_valid  <= request_held_next & ports_open;
        end
    end

    // Mark the held request once it has been offered
    always @(posedge clk) begin
        if (core_reset) begin
            request_counted <= 1'b0;
        end else if (request_load) begin
            request_counted <= ports_open;
        end else if (request_offer) begin
            request_counted <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (request_load) begin
            l2req_addr <= cfg_map_base + {11'd0, word[request_entry], 3'd0};
            l2req_id   <= {core_generation, request_entry};
        end
    end

    // Buffer fills behind a registered ready
    always @(posedge clk) begin
        if (core_reset) begin
            fill_count <= 2'd0;
        end else begin
            fill_count <= fill_count + {1'b0, fill_push} - {1'b0, fill_pop};
        end
    end

    always @(posedge clk) begin
        if (fill_pop) begin
            fill_absent[0] <= fill_absent[1];
            fill_id[0]     <= fill_id[1];
            fill_data[0]   <= fill_data[1];
        end
        if (fill_push & (fill_count == (fill_pop ? 2'd1 : 2'd0))) begin
            fill_absent[0] <= l2fill_absent;
            fill_id[0]     <= l2fill_id;
            fill_data[0]   <= l2fill_data;
        end
        if (fill_push & (fill_count == (fill_pop ? 2'd2 : 2'd1))) begin
            fill_absent[1] <= l2fill_absent;
            fill_id[1]     <= l2fill_id;
            fill_data[1]   <= l2fill_data;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            l2fill_ready <= 1'b0;
        end else begin
            l2fill_ready <= ((fill_count + {1'b0, fill_push} - {1'b0, fill_pop}) < 2'd2) & ports_open;
        end
    end

    // Hold one maintenance request until the banks take it
    always @(posedge clk) begin
        if (core_reset) begin
            maint_valid <= 1'b0;
        end else if (inv_accept | (fill_take & fill_installs)) begin
            maint_valid <= 1'b1;
        end else if (maint_ready) begin
            maint_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (inv_accept) begin
            maint_op   <= inv_all ? MAINT_INVAL_ALL : MAINT_INVAL_WORD;
            maint_word <= inv_word;
        end else if (fill_take & fill_installs) begin
            maint_op   <= MAINT_FILL;
            maint_word <= word[fill_entry];
            maint_data <= fill_data[0];
        end
    end

endmodule

// Lane resolve

module resolve (
    // C6 stage
    input  wire            c6_valid,
    input  wire            c6_first,
    input  wire [5:0]      c6_ticket,
    input  wire [5:0]      c6_warp,
    input  wire [15:0]     c6_dest,
    input  wire [1535:0]   c6_addr,
    input  wire [31:0]     c6_lookup,
    input  wire [31:0]     c6_covered,
    input  wire [63:0]     c6_slot_of_lane,
    input  wire [31:0]     c6_tile,
    input  wire [3:0]      c6_slot_valid,
    input  wire [103:0]    c6_slot_word,
    input  wire [7:0]      c6_slot_state,
    input  wire [11:0]     c6_slot_entry,

    // configuration and generation
    input  wire            cfg_map_enable,
    input  wire            core_generation,

    // miss table state and C6 allocation
    input  wire [7:0]      entry_held,
    output reg  [3:0]      alloc_valid,
    output wire [103:0]    alloc_word,
    input  wire [3:0]      alloc_found,
    input  wire [11:0]     alloc_entry,
    output wire [3:0]      looked_up,
    input  wire [7:0]      looked_entries,

    // replay queue
    input  wire            c6_oldest,
    input  wire [31:0]     c6_resident,
    input  wire [7:0]      c6_wait,
    output wire            park_valid,
    output wire            park_first,
    output wire [5:0]      park_ticket,
    output wire [5:0]      park_warp,
    output wire [15:0]     park_dest,
    output wire [31:0]     park_unresolved,
    output wire [31:0]     park_resident,
    output reg  [7:0]      park_wait,
    output wire [3:0]      park_full,
    output wire            may_park,
    output wire            leave_valid,
    output wire [5:0]      leave_ticket,

    // C7
    input  wire            issue_ready,
    output wire            issue_valid,
    output wire [1535:0]   issue_addr,
    output wire [31:0]     issue_mask,
    output wire [28:0]     issue_tag,

    // status table write
    output wire            st_write_enable,
    output wire [5:0]      st_write_address,
    output reg  [63:0]     st_write_data,
    output reg  [63:0]     st_write_mask
);

    localparam [1:0] STATUS_RESIDENT    = 2'b00;
    localparam [1:0] STATUS_NONRESIDENT = 2'b01;
    localparam [1:0] STATUS_FAULT       = 2'b10;
    localparam [1:0] STATUS_INACTIVE    = 2'b11;

    localparam [1:0] SLOT_HIT   = 2'd0;
    localparam [1:0] SLOT_WAIT  = 2'd1;
    localparam [1:0] SLOT_ERROR = 2'd2;
    localparam [1:0] SLOT_MISS  = 2'd3;

    integer slot;
    integer lane;

    reg  [3:0]    slot_resolved;
    reg  [3:0]    slot_fault;
    reg  [7:0]    slot_wait_onehot [0:3];
    reg  [2:0]    entry;
    reg  [1:0]    lane_slot;
    reg  [31:0]   resolved;
    reg  [31:0]   pass_resident;
    reg  [1:0]    lane_status;
    reg           slot_missed;

    wire [31:0]   unresolved;
    wire [31:0]   resident;
    wire          all_resolved;
    wire          issue;

    // Request an allocation for each slot that missed at C3
    always @(*) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            alloc_valid[slot] = c6_valid & cfg_map_enable & c6_slot_valid[slot] & (c6_slot_state[2 * slot +: 2] == SLOT_MISS);
        end
    end

    assign alloc_word = c6_slot_word;
    assign looked_up  = {4{c6_valid & cfg_map_enable}} & c6_slot_valid;

    // Decide each slot from its C3 result and the table as it stands now
    // Only a hit or an error at C3 resolves a slot. A slot that waited or missed at C3 waits on its entry whatever
    // the entry's state now, so that the entry is held until a later pass takes its word or error at C3. This keeps
    // the miss table off the lane status and issue logic.
    always @(*) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            slot_resolved[slot] = 1'b0;
            slot_fault[slot] = 1'b0;
            slot_wait_onehot[slot] = 8'd0;
            entry = 3'd0;
            case (c6_slot_state[2 * slot +: 2])
                SLOT_HIT: begin
                    slot_resolved[slot] = 1'b1;
                end
                SLOT_ERROR: begin
                    slot_resolved[slot] = 1'b1;
                    slot_fault[slot] = 1'b1;
                end
                SLOT_WAIT: begin
                    entry = c6_slot_entry[3 * slot +: 3];
                    slot_wait_onehot[slot][entry] = entry_held[entry];
                end
                default: begin
                    entry = alloc_entry[3 * slot +: 3];
                    slot_wait_onehot[slot][entry] = alloc_found[slot];
                end
            endcase
            if (~c6_slot_valid[slot]) begin
                slot_resolved[slot] = 1'b0;
                slot_fault[slot] = 1'b0;
                slot_wait_onehot[slot] = 8'd0;
            end
        end
    end

    // Note the slots whose words found the table full
    assign park_full = {4{cfg_map_enable}} & alloc_valid & ~alloc_found;

    // Collect the entries this pass waits on
    // A replay keeps its earlier waits on entries whose words got no slot in this pass, because a bank under
    // maintenance or the slot limit kept their lanes from the lookup.
    always @(*) begin
        park_wait = 8'd0;
        if (cfg_map_enable) begin
            if (~c6_first) begin
                park_wait = c6_wait & ~looked_entries;
            end
            for (slot = 0; slot < 4; slot = slot + 1) begin
                park_wait = park_wait | slot_wait_onehot[slot];
            end
        end
    end

    // Give each lane its status
    always @(*) begin
        resolved = 32'd0;
        pass_resident = 32'd0;
        st_write_data = 64'd0;
        st_write_mask = 64'd0;
        for (lane = 0; lane < 32; lane = lane + 1) begin
            lane_slot = c6_slot_of_lane[2 * lane +: 2];
            lane_status = STATUS_INACTIVE;
            if (c6_lookup[lane]) begin
                if (~cfg_map_enable) begin
                    resolved[lane] = 1'b1;
                    lane_status = STATUS_RESIDENT;
                end else if (c6_covered[lane] & slot_resolved[lane_slot]) begin
                    resolved[lane] = 1'b1;
                    if (slot_fault[lane_slot]) begin
                        lane_status = STATUS_FAULT;
                    end else if (c6_tile[lane]) begin
                        lane_status = STATUS_RESIDENT;
                    end else begin
                        lane_status = STATUS_NONRESIDENT;
                    end
                end
            end
            pass_resident[lane] = c6_lookup[lane] & (~cfg_map_enable | (c6_covered[lane] & c6_tile[lane] & c6_slot_valid[lane_slot] & (c6_slot_state[2 * lane_slot +: 2] == SLOT_HIT)));
            st_write_data[2 * lane +: 2] = lane_status;
            if (resolved[lane] | (c6_first & ~c6_lookup[lane])) begin
                st_write_mask[2 * lane +: 2] = 2'b11;
            end
        end
    end

    // Write on every pass, with an empty mask when nothing resolved, to keep the enable off the lane logic
    assign st_write_enable  = c6_valid;
    assign st_write_address = c6_ticket;

    // Carry lanes from earlier passes
    assign unresolved   = c6_lookup & ~resolved;
    assign resident     = (c6_first ? 32'd0 : c6_resident) | pass_resident;
    assign all_resolved = ~|unresolved;

    // Issue only the oldest load of its warp, else park
    assign issue       = c6_valid & all_resolved & c6_oldest & issue_ready;
    assign issue_valid = issue;
    assign issue_addr  = c6_addr;
    assign issue_mask  = resident;
    assign issue_tag   = {core_generation, c6_ticket, c6_warp, c6_dest};

    assign park_valid      = c6_valid & ~issue;
    assign park_first      = c6_first;
    assign park_ticket     = c6_ticket;
    assign park_warp       = c6_warp;
    assign park_dest       = c6_dest;
    assign park_unresolved = unresolved;
    assign park_resident   = resident;

    // Flag a first pass that may park, from C6 registers only
    // Every lane that is covered by a hit slot resolves, so a first pass outside this flag always issues unless its
    // warp has a load in the queue, which the replay queue adds.
    always @(*) begin
        slot_missed = 1'b0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            slot_missed = slot_missed | (c6_slot_valid[slot] & (c6_slot_state[2 * slot +: 2] != SLOT_HIT));
        end
    end

    assign may_park = c6_valid & c6_first & ((cfg_map_enable & (slot_missed | |(c6_lookup & ~c6_covered))) | ~issue_ready);

    // Free the queue entry of a replayed load that issues
    assign leave_valid  = issue & ~c6_first;
    assign leave_ticket = c6_ticket;

endmodule

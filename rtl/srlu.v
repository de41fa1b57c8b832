// Sparse-residency load unit

module srlu #(
    parameter LOOKUP_SLOTS = 2
) (
    // clocks and resets
    input  wire            core_clk,
    input  wire            core_rst_n,
    input  wire            mmu_clk,
    input  wire            mmu_rst_n,

    // scan
    input  wire            scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]     scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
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

    localparam LANE_GROUPS = 4;

    // reset control
    wire            core_reset;
    wire            mmu_down;
    wire            link_reset_core;
    wire            both_reset;
    wire            ports_open;
    wire            core_generation;
    wire [7:0]      link_generation;

    // configuration and MMU side
    wire [39:0]     cfg_map_base;
    wire            cfg_map_enable;
    wire            inv_valid;
    wire            inv_all;
    wire [25:0]     inv_word;
    wire            inv_ready;
    wire            reply_valid;
    wire [2:0]      reply_entry;
    wire            reply_error;
    wire            fault_valid;
    wire            fault_ready;
    wire [2:0]      fault_entry;
    wire [25:0]     fault_word;
    wire            inbound_valid;
    wire            inbound_ready;
    wire [63:0]     inbound_data;
    wire            outbound_valid;
    wire            outbound_ready;
    wire [63:0]     outbound_data;

    // tickets and status table
    wire            tk_free_valid;
    wire [5:0]      tk_free_ticket;
    wire            sent_valid;
    wire [5:0]      sent_ticket;
    wire            returned_valid;
    wire [5:0]      returned_ticket;
    wire            orphan_free_valid;
    wire [5:0]      orphan_free_ticket;
    wire [63:0]     orphaned;
    wire            st_write_enable;
    wire [5:0]      st_write_address;
    wire [63:0]     st_write_data;
    wire [63:0]     st_write_mask;
    wire            st_read_enable;
    wire [5:0]      st_read_address;
    wire [63:0]     st_read_data;

    // replay into C1
    wire            rp_valid;
    wire [5:0]      rp_ticket;
    wire [5:0]      rp_warp;
    wire [15:0]     rp_dest;
    wire [1535:0]   rp_addr;
    wire [31:0]     rp_lookup;

    // pass entering C1
    wire            pass_valid;
    wire            pass_first;
    wire [5:0]      pass_ticket;
    wire [5:0]      pass_warp;
    wire [15:0]     pass_dest;
    wire [1535:0]   pass_addr;
    wire [31:0]     pass_lookup;

    // bank lookup and maintenance
    wire [3:0]      bank_busy;
    wire [3:0]      lookup_enable;
    wire [31:0]     lookup_set;
    wire            maint_valid;
    wire            maint_ready;
    wire [1:0]      maint_op;
    wire [25:0]     maint_word;
    wire [63:0]     maint_data;

    // C3 stage and miss table compare
    wire            c3_valid;
    wire            c3_first;
    wire [5:0]      c3_ticket;
    wire [5:0]      c3_warp;
    wire [15:0]     c3_dest;
    wire [1535:0]   c3_addr;
    wire [31:0]     c3_lookup;
    wire [31:0]     c3_covered;
    wire [3:0]      c3_slot_valid;
    wire [103:0]    c3_slot_word;
    wire [3:0]      mt_lookup_valid;
    wire [103:0]    mt_lookup_word;
    wire [3:0]      mt_match;
    wire [11:0]     mt_entry;
    wire [7:0]      mt_state;
    wire [255:0]    mt_data;

    // bank results
    wire [7:0]      bank_state;
    wire [11:0]     bank_entry;
    wire [255:0]    bank_word;

    // C5 stage
    wire            c5_valid;
    wire            c5_first;
    wire [5:0]      c5_ticket;
    wire [5:0]      c5_warp;
    wire [15:0]     c5_dest;
    wire [1535:0]   c5_addr;
    wire [31:0]     c5_lookup;
    wire [31:0]     c5_covered;
    wire [3:0]      c5_slot_valid;
    wire [103:0]    c5_slot_word;
    wire [7:0]      c5_slot_state;
    wire [11:0]     c5_slot_entry;
    wire [7:0]      c5_channel_of_bank;
    wire [LANE_GROUPS * LOOKUP_SLOTS * 64 - 1:0] c5_group_word;

    // C6 stage
    wire            c6_valid;
    wire            c6_first;
    wire [5:0]      c6_ticket;
    wire [5:0]      c6_warp;
    wire [15:0]     c6_dest;
    wire [1535:0]   c6_addr;
    wire [31:0]     c6_lookup;
    wire [31:0]     c6_covered;
    wire [63:0]     c6_slot_of_lane;
    wire [31:0]     c6_tile;
    wire [3:0]      c6_slot_valid;
    wire [103:0]    c6_slot_word;
    wire [7:0]      c6_slot_state;
    wire [11:0]     c6_slot_entry;

    // back end wires
    wire [7:0]      entry_held;
    wire [3:0]      looked_up;
    wire [7:0]      looked_entries;
    wire [7:0]      c6_wait;
    wire            rp_hold;
    wire [7:0]      entry_filled;
    wire [7:0]      entry_error;
    wire [7:0]      waited_entries;
    wire [3:0]      alloc_valid;
    wire [103:0]    alloc_word;
    wire [3:0]      alloc_found;
    wire [11:0]     alloc_entry;
    wire            c6_oldest;
    wire [31:0]     c6_resident;
    wire            park_valid;
    wire            park_first;
    wire [5:0]      park_ticket;
    wire [5:0]      park_warp;
    wire [15:0]     park_dest;
    wire            may_park;
    wire [31:0]     park_unresolved;
    wire [31:0]     park_resident;
    wire [7:0]      park_wait;
    wire [3:0]      park_full;
    wire [3:0]      rp_skip;
    wire [3:0]      pass_skip;
    wire            table_free;
    wire            leave_valid;
    wire [5:0]      leave_ticket;
    wire            issue_valid;
    wire            issue_ready;
    wire [1535:0]   issue_addr;
    wire [31:0]     issue_mask;
    wire [28:0]     issue_tag;

    // Chains are stitched after placement
    assign scan_out = 16'd0;

    // Resets
    reset_control u_reset_control (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .mmu_rst_n       (mmu_rst_n),
        .core_reset      (core_reset),
        .mmu_down        (mmu_down),
        .link_reset_core (link_reset_core),
        .both_reset      (both_reset),
        .ports_open      (ports_open),
        .core_generation (core_generation),
        .link_generation (link_generation)
    );

    // C0 request port
    request_port u_request_port (
        .clk                (core_clk),
        .core_reset         (core_reset),
        .both_reset         (both_reset),
        .ports_open         (ports_open),
        .scan_en            (scan_en),
        .req_valid          (req_valid),
        .req_ready          (req_ready),
        .req_addr           (req_addr),
        .req_mask           (req_mask),
        .req_warp           (req_warp),
        .req_dest           (req_dest),
        .tk_free_valid      (tk_free_valid),
        .tk_free_ticket     (tk_free_ticket),
        .sent_valid         (sent_valid),
        .sent_ticket        (sent_ticket),
        .returned_valid     (returned_valid),
        .returned_ticket    (returned_ticket),
        .orphan_free_valid  (orphan_free_valid),
        .orphan_free_ticket (orphan_free_ticket),
        .orphaned           (orphaned),
        .rp_valid           (rp_valid),
        .rp_ticket          (rp_ticket),
        .rp_warp            (rp_warp),
        .rp_dest            (rp_dest),
        .rp_addr            (rp_addr),
        .rp_lookup          (rp_lookup),
        .rp_skip            (rp_skip),
        .rp_hold            (rp_hold),
        .pass_valid         (pass_valid),
        .pass_first         (pass_first),
        .pass_ticket        (pass_ticket),
        .pass_warp          (pass_warp),
        .pass_dest          (pass_dest),
        .pass_addr          (pass_addr),
        .pass_lookup        (pass_lookup),
        .pass_skip          (pass_skip)
    );

    // C1 and C2 coalescer
    coalescer #(
        .LOOKUP_SLOTS (LOOKUP_SLOTS)
    ) u_coalescer (
        .clk             (core_clk),
        .core_reset      (core_reset),
        .scan_en         (scan_en),
        .cfg_map_enable  (cfg_map_enable),
        .pass_valid      (pass_valid),
        .pass_first      (pass_first),
        .pass_ticket     (pass_ticket),
        .pass_warp       (pass_warp),
        .pass_dest       (pass_dest),
        .pass_addr       (pass_addr),
        .pass_lookup     (pass_lookup),
        .pass_skip       (pass_skip),
        .bank_busy       (bank_busy),
        .lookup_enable   (lookup_enable),
        .lookup_set      (lookup_set),
        .c3_valid        (c3_valid),
        .c3_first        (c3_first),
        .c3_ticket       (c3_ticket),
        .c3_warp         (c3_warp),
        .c3_dest         (c3_dest),
        .c3_addr         (c3_addr),
        .c3_lookup       (c3_lookup),
        .c3_covered      (c3_covered),
        .c3_slot_valid   (c3_slot_valid),
        .c3_slot_word    (c3_slot_word),
        .mt_lookup_valid (mt_lookup_valid),
        .mt_lookup_word  (mt_lookup_word)
    );

    // Bank maintenance takes one operation at a time
    assign maint_ready = ~|bank_busy;

    // C3 residency bank 0
    residency_bank #(
        .BANK (0)
    ) u_bank0 (
        .clk           (core_clk),
        .core_reset    (core_reset),
        .scan_en       (scan_en),
        .lookup_enable (lookup_enable[0]),
        .lookup_set    (lookup_set[7:0]),
        .lookup_tag    (c3_slot_word[25:10]),
        .mt_match      (mt_match[0]),
        .mt_state      (mt_state[1:0]),
        .mt_entry      (mt_entry[2:0]),
        .mt_data       (mt_data[63:0]),
        .result_state  (bank_state[1:0]),
        .result_entry  (bank_entry[2:0]),
        .result_word   (bank_word[63:0]),
        .maint_valid   (maint_valid),
        .maint_ready   (maint_ready),
        .maint_op      (maint_op),
        .maint_word    (maint_word),
        .maint_data    (maint_data),
        .busy          (bank_busy[0])
    );

    // C3 residency bank 1
    residency_bank #(
        .BANK (1)
    ) u_bank1 (
        .clk           (core_clk),
        .core_reset    (core_reset),
        .scan_en       (scan_en),
        .lookup_enable (lookup_enable[1]),
        .lookup_set    (lookup_set[15:8]),
        .lookup_tag    (c3_slot_word[51:36]),
        .mt_match      (mt_match[1]),
        .mt_state      (mt_state[3:2]),
        .mt_entry      (mt_entry[5:3]),
        .mt_data       (mt_data[127:64]),
        .result_state  (bank_state[3:2]),
        .result_entry  (bank_entry[5:3]),
        .result_word   (bank_word[127:64]),
        .maint_valid   (maint_valid),
        .maint_ready   (maint_ready),
        .maint_op      (maint_op),
        .maint_word    (maint_word),
        .maint_data    (maint_data),
        .busy          (bank_busy[1])
    );

    // C3 residency bank 2
    residency_bank #(
        .BANK (2)
    ) u_bank2 (
        .clk           (core_clk),
        .core_reset    (core_reset),
        .scan_en       (scan_en),
        .lookup_enable (lookup_enable[2]),
        .lookup_set    (lookup_set[23:16]),
        .lookup_tag    (c3_slot_word[77:62]),
        .mt_match      (mt_match[2]),
        .mt_state      (mt_state[5:4]),
        .mt_entry      (mt_entry[8:6]),
        .mt_data       (mt_data[191:128]),
        .result_state  (bank_state[5:4]),
        .result_entry  (bank_entry[8:6]),
        .result_word   (bank_word[191:128]),
        .maint_valid   (maint_valid),
        .maint_ready   (maint_ready),
        .maint_op      (maint_op),
        .maint_word    (maint_word),
        .maint_data    (maint_data),
        .busy          (bank_busy[2])
    );

    // C3 residency bank 3
    residency_bank #(
        .BANK (3)
    ) u_bank3 (
        .clk           (core_clk),
        .core_reset    (core_reset),
        .scan_en       (scan_en),
        .lookup_enable (lookup_enable[3]),
        .lookup_set    (lookup_set[31:24]),
        .lookup_tag    (c3_slot_word[103:88]),
        .mt_match      (mt_match[3]),
        .mt_state      (mt_state[7:6]),
        .mt_entry      (mt_entry[11:9]),
        .mt_data       (mt_data[255:192]),
        .result_state  (bank_state[7:6]),
        .result_entry  (bank_entry[11:9]),
        .result_word   (bank_word[255:192]),
        .maint_valid   (maint_valid),
        .maint_ready   (maint_ready),
        .maint_op      (maint_op),
        .maint_word    (maint_word),
        .maint_data    (maint_data),
        .busy          (bank_busy[3])
    );

    // C4 bank crossbar
    bank_crossbar #(
        .LOOKUP_SLOTS (LOOKUP_SLOTS),
        .LANE_GROUPS  (LANE_GROUPS)
    ) u_bank_crossbar (
        .clk                (core_clk),
        .core_reset         (core_reset),
        .scan_en            (scan_en),
        .c3_valid           (c3_valid),
        .c3_first           (c3_first),
        .c3_ticket          (c3_ticket),
        .c3_warp            (c3_warp),
        .c3_dest            (c3_dest),
        .c3_addr            (c3_addr),
        .c3_lookup          (c3_lookup),
        .c3_covered         (c3_covered),
        .c3_slot_valid      (c3_slot_valid),
        .c3_slot_word       (c3_slot_word),
        .bank_state         (bank_state),
        .bank_entry         (bank_entry),
        .bank_word          (bank_word),
        .c5_valid           (c5_valid),
        .c5_first           (c5_first),
        .c5_ticket          (c5_ticket),
        .c5_warp            (c5_warp),
        .c5_dest            (c5_dest),
        .c5_addr            (c5_addr),
        .c5_lookup          (c5_lookup),
        .c5_covered         (c5_covered),
        .c5_slot_valid      (c5_slot_valid),
        .c5_slot_word       (c5_slot_word),
        .c5_slot_state      (c5_slot_state),
        .c5_slot_entry      (c5_slot_entry),
        .c5_channel_of_bank (c5_channel_of_bank),
        .c5_group_word      (c5_group_word)
    );

    // C5 lane select
    lane_select #(
        .LOOKUP_SLOTS (LOOKUP_SLOTS),
        .LANE_GROUPS  (LANE_GROUPS)
    ) u_lane_select (
        .clk                (core_clk),
        .core_reset         (core_reset),
        .scan_en            (scan_en),
        .c5_valid           (c5_valid),
        .c5_first           (c5_first),
        .c5_ticket          (c5_ticket),
        .c5_warp            (c5_warp),
        .c5_dest            (c5_dest),
        .c5_addr            (c5_addr),
        .c5_lookup          (c5_lookup),
        .c5_covered         (c5_covered),
        .c5_slot_valid      (c5_slot_valid),
        .c5_slot_word       (c5_slot_word),
        .c5_slot_state      (c5_slot_state),
        .c5_slot_entry      (c5_slot_entry),
        .c5_channel_of_bank (c5_channel_of_bank),
        .c5_group_word      (c5_group_word),
        .c6_valid           (c6_valid),
        .c6_first           (c6_first),
        .c6_ticket          (c6_ticket),
        .c6_warp            (c6_warp),
        .c6_dest            (c6_dest),
        .c6_addr            (c6_addr),
        .c6_lookup          (c6_lookup),
        .c6_covered         (c6_covered),
        .c6_slot_of_lane    (c6_slot_of_lane),
        .c6_tile            (c6_tile),
        .c6_slot_valid      (c6_slot_valid),
        .c6_slot_word       (c6_slot_word),
        .c6_slot_state      (c6_slot_state),
        .c6_slot_entry      (c6_slot_entry)
    );

    // C6 resolve
    resolve u_resolve (
        .c6_valid         (c6_valid),
        .c6_first         (c6_first),
        .c6_ticket        (c6_ticket),
        .c6_warp          (c6_warp),
        .c6_dest          (c6_dest),
        .c6_addr          (c6_addr),
        .c6_lookup        (c6_lookup),
        .c6_covered       (c6_covered),
        .c6_slot_of_lane  (c6_slot_of_lane),
        .c6_tile          (c6_tile),
        .c6_slot_valid    (c6_slot_valid),
        .c6_slot_word     (c6_slot_word),
        .c6_slot_state    (c6_slot_state),
        .c6_slot_entry    (c6_slot_entry),
        .cfg_map_enable   (cfg_map_enable),
        .core_generation  (core_generation),
        .entry_held       (entry_held),
        .alloc_valid      (alloc_valid),
        .alloc_word       (alloc_word),
        .alloc_found      (alloc_found),
        .alloc_entry      (alloc_entry),
        .looked_up        (looked_up),
        .looked_entries   (looked_entries),
        .c6_oldest        (c6_oldest),
        .c6_resident      (c6_resident),
        .c6_wait          (c6_wait),
        .park_valid       (park_valid),
        .park_first       (park_first),
        .park_ticket      (park_ticket),
        .park_warp        (park_warp),
        .park_dest        (park_dest),
        .park_unresolved  (park_unresolved),
        .park_resident    (park_resident),
        .park_wait        (park_wait),
        .park_full        (park_full),
        .may_park         (may_park),
        .leave_valid      (leave_valid),
        .leave_ticket     (leave_ticket),
        .issue_ready      (issue_ready),
        .issue_valid      (issue_valid),
        .issue_addr       (issue_addr),
        .issue_mask       (issue_mask),
        .issue_tag        (issue_tag),
        .st_write_enable  (st_write_enable),
        .st_write_address (st_write_address),
        .st_write_data    (st_write_data),
        .st_write_mask    (st_write_mask)
    );

    // Replay queue
    replay_queue u_replay_queue (
        .clk              (core_clk),
        .core_reset       (core_reset),
        .scan_en          (scan_en),
        .park_valid       (park_valid),
        .park_first       (park_first),
        .park_ticket      (park_ticket),
        .park_warp        (park_warp),
        .park_dest        (park_dest),
        .park_unresolved  (park_unresolved),
        .park_resident    (park_resident),
        .park_wait        (park_wait),
        .park_full        (park_full),
        .leave_valid      (leave_valid),
        .leave_ticket     (leave_ticket),
        .c6_valid         (c6_valid),
        .c6_first         (c6_first),
        .c6_ticket        (c6_ticket),
        .c6_warp          (c6_warp),
        .c5_warp          (c5_warp),
        .c6_addr          (c6_addr),
        .may_park         (may_park),
        .c6_oldest        (c6_oldest),
        .c6_resident      (c6_resident),
        .c6_wait          (c6_wait),
        .entry_filled     (entry_filled),
        .entry_error      (entry_error),
        .table_free       (table_free),
        .waited_entries   (waited_entries),
        .rp_hold          (rp_hold),
        .rp_valid         (rp_valid),
        .rp_ticket        (rp_ticket),
        .rp_warp          (rp_warp),
        .rp_dest          (rp_dest),
        .rp_addr          (rp_addr),
        .rp_lookup        (rp_lookup),
        .rp_skip          (rp_skip)
    );

    // Miss table
    miss_table u_miss_table (
        .clk              (core_clk),
        .core_reset       (core_reset),
        .both_reset       (both_reset),
        .ports_open       (ports_open),
        .core_generation  (core_generation),
        .mmu_down         (mmu_down),
        .cfg_map_base     (cfg_map_base),
        .mt_lookup_valid  (mt_lookup_valid),
        .mt_lookup_word   (mt_lookup_word),
        .mt_match         (mt_match),
        .mt_entry         (mt_entry),
        .mt_state         (mt_state),
        .mt_data          (mt_data),
        .alloc_valid      (alloc_valid),
        .alloc_word       (alloc_word),
        .alloc_found      (alloc_found),
        .alloc_entry      (alloc_entry),
        .c6_looked_up     (looked_up),
        .looked_entries   (looked_entries),
        .entry_held       (entry_held),
        .entry_filled     (entry_filled),
        .entry_error      (entry_error),
        .table_free       (table_free),
        .waited_entries   (waited_entries),
        .l2req_valid      (l2req_valid),
        .l2req_ready      (l2req_ready),
        .l2req_addr       (l2req_addr),
        .l2req_id         (l2req_id),
        .l2fill_valid     (l2fill_valid),
        .l2fill_ready     (l2fill_ready),
        .l2fill_data      (l2fill_data),
        .l2fill_id        (l2fill_id),
        .l2fill_absent    (l2fill_absent),
        .maint_valid      (maint_valid),
        .maint_ready      (maint_ready),
        .maint_op         (maint_op),
        .maint_word       (maint_word),
        .maint_data       (maint_data),
        .fault_valid      (fault_valid),
        .fault_ready      (fault_ready),
        .fault_entry      (fault_entry),
        .fault_word       (fault_word),
        .reply_valid      (reply_valid),
        .reply_entry      (reply_entry),
        .reply_error      (reply_error),
        .inv_valid        (inv_valid),
        .inv_all          (inv_all),
        .inv_word         (inv_word),
        .inv_ready        (inv_ready)
    );

    // C7 L1 request port
    l1_request_port u_l1_request_port (
        .clk              (core_clk),
        .core_reset       (core_reset),
        .ports_open       (ports_open),
        .scan_en          (scan_en),
        .issue_candidate  (c6_valid),
        .issue_valid      (issue_valid),
        .issue_ready      (issue_ready),
        .issue_addr       (issue_addr),
        .issue_mask       (issue_mask),
        .issue_tag        (issue_tag),
        .l1req_valid      (l1req_valid),
        .l1req_ready      (l1req_ready),
        .l1req_addr       (l1req_addr),
        .l1req_mask       (l1req_mask),
        .l1req_tag        (l1req_tag),
        .sent_valid       (sent_valid),
        .sent_ticket      (sent_ticket)
    );

    // Lane status table
    regfile_64x64 u_status_table (
        .write_clk     (core_clk),
        .write_enable  (st_write_enable),
        .write_address (st_write_address),
        .write_data    (st_write_data),
        .write_mask    (st_write_mask),
        .read_clk      (core_clk),
        .read_enable   (st_read_enable),
        .read_address  (st_read_address),
        .read_data     (st_read_data)
    );

    // R0 to R2 return merge
    return_merge u_return_merge (
        .core_clk           (core_clk),
        .core_reset         (core_reset),
        .ports_open         (ports_open),
        .core_generation    (core_generation),
        .scan_en            (scan_en),
        .l1ret_valid        (l1ret_valid),
        .l1ret_ready        (l1ret_ready),
        .l1ret_data         (l1ret_data),
        .l1ret_mask         (l1ret_mask),
        .l1ret_tag          (l1ret_tag),
        .st_read_enable     (st_read_enable),
        .st_read_address    (st_read_address),
        .st_read_data       (st_read_data),
        .wb_valid           (wb_valid),
        .wb_ready           (wb_ready),
        .wb_data            (wb_data),
        .wb_status          (wb_status),
        .wb_warp            (wb_warp),
        .wb_dest            (wb_dest),
        .tk_free_valid      (tk_free_valid),
        .tk_free_ticket     (tk_free_ticket),
        .orphaned           (orphaned),
        .returned_valid     (returned_valid),
        .returned_ticket    (returned_ticket),
        .orphan_free_valid  (orphan_free_valid),
        .orphan_free_ticket (orphan_free_ticket)
    );

    // MMU link and configuration
    mmu_link u_mmu_link (
        .core_clk        (core_clk),
        .mmu_clk         (mmu_clk),
        .core_rst_n      (core_rst_n),
        .mmu_rst_n       (mmu_rst_n),
        .link_reset_core (link_reset_core),
        .scan_en         (scan_en),
        .mmu_rx_valid    (mmu_rx_valid),
        .mmu_rx_ready    (mmu_rx_ready),
        .mmu_rx_data     (mmu_rx_data),
        .mmu_tx_valid    (mmu_tx_valid),
        .mmu_tx_ready    (mmu_tx_ready),
        .mmu_tx_data     (mmu_tx_data),
        .inbound_valid   (inbound_valid),
        .inbound_ready   (inbound_ready),
        .inbound_data    (inbound_data),
        .outbound_valid  (outbound_valid),
        .outbound_ready  (outbound_ready),
        .outbound_data   (outbound_data)
    );

    config_regs u_config_regs (
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .scan_en         (scan_en),
        .mmu_down        (mmu_down),
        .link_generation (link_generation),
        .inbound_valid   (inbound_valid),
        .inbound_ready   (inbound_ready),
        .inbound_data    (inbound_data),
        .cfg_map_base    (cfg_map_base),
        .cfg_map_enable  (cfg_map_enable),
        .inv_valid       (inv_valid),
        .inv_all         (inv_all),
        .inv_word        (inv_word),
        .inv_ready       (inv_ready),
        .reply_valid     (reply_valid),
        .reply_entry     (reply_entry),
        .reply_error     (reply_error),
        .fault_valid     (fault_valid),
        .fault_ready     (fault_ready),
        .fault_entry     (fault_entry),
        .fault_word      (fault_word),
        .outbound_valid  (outbound_valid),
        .outbound_ready  (outbound_ready),
        .outbound_data   (outbound_data)
    );

endmodule

// Fault record queue

module fault_queue (
    input  wire         scan_en,

    // write side (core clock)
    input  wire         write_clk,
    input  wire         write_reset,
    input  wire         write_valid,
    output wire         write_ready,
    input  wire [63:0]  write_data,

    // read side (MMU clock)
    input  wire         read_clk,
    input  wire         read_reset,
    input  wire         read_open,
    output reg          read_valid,
    input  wire         read_ready,
    output reg  [63:0]  read_data
);

    reg  [6:0]  write_pointer;
    reg  [6:0]  write_gray;
    wire [6:0]  read_gray_synced;
    wire        push;
    wire [6:0]  write_pointer_next;

    reg  [6:0]  read_pointer;
    reg  [6:0]  read_gray;
    wire [6:0]  write_gray_synced;
    reg         read_pending;
    wire        load;
    wire        output_free;
    wire [6:0]  read_pointer_next;
    wire [6:0]  read_gray_next;
    wire        fetch;
    wire [63:0] fetch_data;
    wire        output_clk;

    // Cross the pointers
    synchronizer #(
        .WIDTH (7)
    ) u_read_pointer_sync (
        .clk      (write_clk),
        .data_in  (read_gray),
        .data_out (read_gray_synced)
    );

    synchronizer #(
        .WIDTH (7)
    ) u_write_pointer_sync (
        .clk      (read_clk),
        .data_in  (write_gray),
        .data_out (write_gray_synced)
    );

    // Push a record
    assign write_ready = !write_reset && (write_gray != {~read_gray_synced[6:5], read_gray_synced[4:0]});
    assign push = write_valid && write_ready;
    assign write_pointer_next = write_pointer + {6'd0, push};

    always @(posedge write_clk) begin
        if (write_reset) begin
            write_pointer <= 7'd0;
            write_gray <= 7'd0;
        end else begin
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[6:1]};
        end
    end

    // Store records in the register file
    regfile_64x64 u_records (
        .write_clk     (write_clk),
        .write_enable  (push),
        .write_address (write_pointer[5:0]),
        .write_data    (write_data),
        .write_mask    ({64{1'b1}}),
        .read_clk      (read_clk),
        .read_enable   (fetch),
        .read_address  (read_pointer_next[5:0]),
        .read_data     (fetch_data)
    );

    // Move the fetched record to the output register
    // The entry at read_pointer was fetched in the cycle before, and the pointer moves on only when that entry is taken.
    assign output_free = !read_valid || read_ready;
    assign load = read_pending && output_free;
    assign read_pointer_next = read_pointer + {6'd0, load};
    assign read_gray_next = read_pointer_next ^ {1'b0, read_pointer_next[6:1]};

    // Fetch the next entry
    // The fetch repeats every cycle while the output is held, because read data lasts one cycle only.
    assign fetch = !read_reset && (read_gray_next != write_gray_synced);

    always @(posedge read_clk) begin
        if (read_reset) begin
            read_pointer <= 7'd0;
            read_gray <= 7'd0;
            read_pending <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            read_pointer <= read_pointer_next;
            read_gray <= read_gray_next;
            read_pending <= fetch;
            read_valid <= read_open && (load || (read_valid && !read_ready));
        end
    end

    clock_gate u_output_gate (
        .clk         (read_clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        read_data <= fetch_data;
    end

endmodule

// Inbound packet FIFO

module inbound_fifo (
    input  wire         scan_en,

    // write side (MMU clock)
    input  wire         write_clk,
    input  wire         write_reset,
    input  wire         write_open,
    input  wire         write_valid,
    output reg          write_ready,
    input  wire [63:0]  write_data,

    // read side (core clock)
    input  wire         read_clk,
    input  wire         read_reset,
    output wire         read_valid,
    input  wire         read_ready,
    output wire [63:0]  read_data
);

    reg          input_valid;
    reg  [63:0]  input_data;
    wire [511:0] entries;

    reg  [3:0]   write_pointer;
    reg  [3:0]   write_gray;
    wire [3:0]   read_gray_synced;
    wire         full;
    wire         push;
    wire         input_load;
    wire         input_valid_next;
    wire [3:0]   write_pointer_next;
    wire [3:0]   write_gray_next;
    wire         full_next;

    reg  [3:0]   read_pointer;
    reg  [3:0]   read_gray;
    wire [3:0]   write_gray_synced;
    wire         pop;
    wire [3:0]   read_pointer_next;

    wire         input_clk;
    wire [7:0]   entry_clk;

    genvar index;

    // Cross the pointers
    synchronizer #(
        .WIDTH (4)
    ) u_read_pointer_sync (
        .clk      (write_clk),
        .data_in  (read_gray),
        .data_out (read_gray_synced)
    );

    synchronizer #(
        .WIDTH (4)
    ) u_write_pointer_sync (
        .clk      (read_clk),
        .data_in  (write_gray),
        .data_out (write_gray_synced)
    );

    // Check for a full FIFO
    assign full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
    assign push = input_valid && !full;

    // Advance the write pointer
    assign write_pointer_next = write_pointer + {3'd0, push};
    assign write_gray_next = write_pointer_next ^ {1'b0, write_pointer_next[3:1]};

    // Predict fullness for the registered ready
    // The synchronized read pointer only moves forward, so its present value gives a safe answer for the next cycle.
    assign full_next = (write_gray_next == {~read_gray_synced[3:2], read_gray_synced[1:0]});

    // Take a packet into the input register
    assign input_load = write_valid && write_ready;
    assign input_valid_next = input_load || (input_valid && !push);

    always @(posedge write_clk) begin
        if (write_reset) begin
            input_valid <= 1'b0;
            write_ready <= 1'b0;
            write_pointer <= 4'd0;
            write_gray <= 4'd0;
        end else begin
            input_valid <= input_valid_next;
            write_ready <= write_open && (!input_valid_next || !full_next);
            write_pointer <= write_pointer_next;
            write_gray <= write_gray_next;
        end
    end

    clock_gate u_input_gate (
        .clk         (write_clk),
        .enable      (input_load),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        input_data <= write_data;
    end

    // Write the entries
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_entry
            clock_gate u_entry_gate (
                .clk         (write_clk),
                .enable      (push && (write_pointer[2:0] == index)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk[index])
            );

            reg [63:0] value;

            always @(posedge entry_clk[index]) begin
                value <= input_data;
            end

            assign entries[64*index +: 64] = value;
        end
    endgenerate

    // Read the head entry
    assign read_valid = !read_reset && (read_gray != write_gray_synced);
    assign read_data = entries[64*read_pointer[2:0] +: 64];
    assign pop = read_valid && read_ready;
    assign read_pointer_next = read_pointer + {3'd0, pop};

    always @(posedge read_clk) begin
        if (read_reset) begin
            read_pointer <= 4'd0;
            read_gray <= 4'd0;
        end else begin
            read_pointer <= read_pointer_next;
            read_gray <= read_pointer_next ^ {1'b0, read_pointer_next[3:1]};
        end
    end

endmodule

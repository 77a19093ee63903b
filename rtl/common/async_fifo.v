// Asynchronous FIFO
`default_nettype none

module async_fifo #(
    parameter WIDTH      = 8,
    parameter DEPTH_LOG2 = 4
) (
    input  wire                  write_clk,
    input  wire                  write_reset,
    input  wire                  write_valid,
    input  wire [WIDTH-1:0]      write_data,
    output wire                  write_ready,
    output wire [DEPTH_LOG2:0]   write_count,

    input  wire                  read_clk,
    input  wire                  read_reset,
    output wire                  read_valid,
    output wire [WIDTH-1:0]      read_data,
    input  wire                  read_pop,
    output wire [DEPTH_LOG2:0]   read_count
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    // Block RAM for deep FIFOs, LUT RAM for shallow ones
    localparam BLOCK_RAM = DEPTH_LOG2 > 5;

    function [DEPTH_LOG2:0] to_gray(input [DEPTH_LOG2:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    // Decode Gray bits as parallel parity trees
    function [DEPTH_LOG2:0] from_gray(input [DEPTH_LOG2:0] value);
        integer i;
        for (i = 0; i <= DEPTH_LOG2; i = i + 1)
            from_gray[i] = ^(value >> i);
    endfunction

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    // Write pointer, its successor and the full flag. The flag compares
    // against the last read pointer seen, so a write reaches the next state
    // through one multiplexer.
    reg  [DEPTH_LOG2:0] write_pointer;
    reg  [DEPTH_LOG2:0] write_pointer_plus;
    reg  [DEPTH_LOG2:0] write_gray;
    reg  [DEPTH_LOG2:0] read_pointer_seen;
    reg                 write_open;
    wire [DEPTH_LOG2:0] read_gray_sync;
    wire                write_take = write_valid && write_open;

    assign write_count = write_pointer - read_pointer_seen;
    assign write_ready = write_open;

    always @(posedge write_clk) begin
        if (write_reset) begin
            write_pointer      <= 0;
            write_pointer_plus <= 1;
            write_gray         <= 0;
            read_pointer_seen  <= 0;
            write_open         <= 1'b0;
        end else begin
            read_pointer_seen <= from_gray(read_gray_sync);
            if (write_take) begin
                write_pointer      <= write_pointer_plus;
                write_pointer_plus <= write_pointer_plus + 1'b1;
                write_gray         <= to_gray(write_pointer_plus);
                write_open         <= (write_pointer_plus ^ DEPTH) != read_pointer_seen;
            end else begin
                write_open         <= (write_pointer ^ DEPTH) != read_pointer_seen;
            end
        end
    end

    always @(posedge write_clk)
        if (write_take)
            memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;

    // Read pointer, its successor and the empty flag
    reg  [DEPTH_LOG2:0] read_pointer;
    reg  [DEPTH_LOG2:0] read_pointer_plus;
    reg  [DEPTH_LOG2:0] read_gray;
    reg  [DEPTH_LOG2:0] write_pointer_seen;
    reg                 read_ready;
    wire [DEPTH_LOG2:0] write_gray_sync;
    wire                read_take = read_pop && read_ready;

    assign read_count = write_pointer_seen - read_pointer;
    assign read_valid = read_ready;

    always @(posedge read_clk) begin
        if (read_reset) begin
            read_pointer       <= 0;
            read_pointer_plus  <= 1;
            read_gray          <= 0;
            write_pointer_seen <= 0;
            read_ready         <= 1'b0;
        end else begin
            write_pointer_seen <= from_gray(write_gray_sync);
            if (read_take) begin
                read_pointer      <= read_pointer_plus;
                read_pointer_plus <= read_pointer_plus + 1'b1;
                read_gray         <= to_gray(read_pointer_plus);
                read_ready        <= write_pointer_seen != read_pointer_plus;
            end else begin
                read_ready        <= write_pointer_seen != read_pointer;
            end
        end
    end

    // Cross the Gray pointers
    sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) read_gray_synchronizer (
        .clk(write_clk),
        .d  (read_gray),
        .q  (read_gray_sync)
    );

    sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) write_gray_synchronizer (
        .clk(read_clk),
        .d  (write_gray),
        .q  (write_gray_sync)
    );

    // Read the head entry
    generate
        if (BLOCK_RAM) begin : block_read
            // Address the entry after the head in the cycle of a pop, so the
            // registered read still shows the head.
            wire [DEPTH_LOG2-1:0] read_address = read_take ? read_pointer_plus[DEPTH_LOG2-1:0]
                                                           : read_pointer[DEPTH_LOG2-1:0];
            reg  [WIDTH-1:0]      read_word;

            always @(posedge read_clk)
                read_word <= memory[read_address];

            assign read_data = read_word;
        end else begin : lut_read
            assign read_data = memory[read_pointer[DEPTH_LOG2-1:0]];
        end
    endgenerate

`ifndef SYNTHESIS
    always @(posedge write_clk)
        if (!write_reset && write_count > DEPTH) begin
            $display("ERROR: %m write count %0d exceeds the depth", write_count);
            $stop;
        end

    always @(posedge read_clk)
        if (!read_reset && read_count > DEPTH) begin
            $display("ERROR: %m read count %0d exceeds the depth", read_count);
            $stop;
        end
`endif

endmodule

`default_nettype wire

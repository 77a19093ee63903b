// Retry buffer
`default_nettype none

module link_retry_buffer (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [7:0]  write_address,
    input  wire [15:0] write_data,
    input  wire [7:0]  read_address,
    output reg  [15:0] read_data
);

    // Sixteen frames of up to sixteen words, addressed by sequence number
    // and word. A word is never read in the cycle it is written.
    (* no_rw_check *)
    reg [15:0] memory [0:255];

    always @(posedge clk)
        if (write_enable)
            memory[write_address] <= write_data;

    // Register the read twice, because the block RAM output alone takes
    // most of a cycle
    reg [15:0] read_word;

    always @(posedge clk) begin
        read_word <= memory[read_address];
        read_data <= read_word;
    end

endmodule

`default_nettype wire

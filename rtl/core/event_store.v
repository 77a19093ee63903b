// Event store
`default_nettype none

module event_store (
    input  wire         clk,
    input  wire         reset,

    input  wire         store_write,
    input  wire [12:0]  store_write_slot,
    input  wire [143:0] store_write_data,

    input  wire         store_read,
    input  wire [12:0]  store_read_slot,
    output reg          store_read_valid,
    output reg  [152:0] store_read_word
);

    // Encode and register the write
    wire [8:0] check;

    secded_encode encode (
        .data  (store_write_data),
        .check (check)
    );

    reg         write_enable;
    reg [1:0]   write_bank;
    reg [10:0]  write_address;
    reg [152:0] write_word;

    always @(posedge clk) begin
        write_enable  <= store_write && !reset;
        write_bank    <= store_write_slot[12:11];
        write_address <= store_write_slot[10:0];
        write_word    <= {check, store_write_data};
    end

    // Register the read
    reg        read_enable;
    reg [1:0]  read_bank;
    reg [10:0] read_address;

    always @(posedge clk) begin
        read_enable  <= store_read && !reset;
        read_bank    <= store_read_slot[12:11];
        read_address <= store_read_slot[10:0];
    end

    // Four banks of 2,048 events, each with an output register and a transit register
    wire [152:0] transit_word [0:3];
    wire [3:0]   transit_valid;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            // Reads and writes never meet on one slot in a cycle (asserted below), so no
            // collision logic is needed around the block RAM.
            (* no_rw_check *)
            reg [152:0] memory [0:2047];

            reg [152:0] ram_word;
            reg         ram_valid;
            reg [152:0] output_word;
            reg         output_valid;
            reg [152:0] transit;
            reg         transit_enable;

            always @(posedge clk) begin
                if (write_enable && write_bank == b)
                    memory[write_address] <= write_word;
                if (read_enable && read_bank == b)
                    ram_word <= memory[read_address];
            end

            always @(posedge clk) begin
                ram_valid      <= read_enable && read_bank == b && !reset;
                output_valid   <= ram_valid && !reset;
                transit_enable <= output_valid && !reset;
                output_word    <= ram_word;
                transit        <= output_valid ? output_word : 153'd0;
            end

            assign transit_word[b]  = transit;
            assign transit_valid[b] = transit_enable;
        end
    endgenerate

    // Merge the banks, only one of which holds a word
    always @(posedge clk) begin
        store_read_valid <= |transit_valid && !reset;
        store_read_word  <= transit_word[0] | transit_word[1] | transit_word[2] | transit_word[3];
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!reset && read_enable && write_enable && read_bank == write_bank && read_address == write_address) begin
            $display("ERROR: event_store: read and write of slot %0d in one cycle", {read_bank, read_address});
            $stop;
        end
    end
`endif

endmodule

`default_nettype wire

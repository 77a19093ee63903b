// Register bridge, core side
`default_nettype none

module register_bridge_core (
    input  wire        clk,
    input  wire        reset,

    input  wire        request,
    output reg         acknowledge,
    input  wire        request_write,
    input  wire [11:0] request_address,
    input  wire [31:0] request_write_data,
    output reg  [31:0] request_read_data,

    output reg         reg_valid,
    input  wire        reg_ready,
    output reg         reg_write,
    output reg  [11:0] reg_address,
    output reg  [31:0] reg_write_data,
    input  wire [31:0] reg_read_data
);

    wire request_seen;
    sync_bits #(.WIDTH(1)) request_sync (.clk(clk), .d(request), .q(request_seen));

    // four-phase handshake; address and data are held by the other side
    always @(posedge clk) begin
        if (reset) begin
            acknowledge <= 1'b0;
            reg_valid <= 1'b0;
        end else if (reg_valid) begin
            if (reg_ready) begin
                reg_valid <= 1'b0;
                acknowledge <= 1'b1;
                request_read_data <= reg_read_data;
            end
        end else if (request_seen && !acknowledge) begin
            reg_valid <= 1'b1;
            reg_write <= request_write;
            reg_address <= request_address;
            reg_write_data <= request_write_data;
        end else if (!request_seen) begin
            acknowledge <= 1'b0;
        end
    end

endmodule

`default_nettype wire

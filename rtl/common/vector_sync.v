// Vector synchronizer
`default_nettype none

module vector_sync #(
    parameter WIDTH = 1
) (
    input  wire             source_clk,
    input  wire             source_reset,
    input  wire [WIDTH-1:0] source_data,
    input  wire             destination_clk,
    input  wire             destination_reset,
    output reg  [WIDTH-1:0] destination_data
);

    reg             request;
    reg [WIDTH-1:0] held;
    wire            acknowledge;
    wire            acknowledge_sync;
    wire            request_sync;

    // Launch a fresh copy whenever the last one is acknowledged
    always @(posedge source_clk) begin
        if (source_reset)
            request <= 1'b0;
        else if (acknowledge_sync == request) begin
            held    <= source_data;
            request <= ~request;
        end
    end

    sync_bits #(.WIDTH(1)) request_synchronizer (
        .clk(destination_clk),
        .d  (request),
        .q  (request_sync)
    );

    // Capture on a request edge. In reset the seen copy follows the request
    // without capturing, because the held word may be changing at that time.
    reg seen;

    always @(posedge destination_clk) begin
        seen <= request_sync;
        if (destination_reset)
            destination_data <= {WIDTH{1'b0}};
        else if (request_sync != seen)
            destination_data <= held;
    end

    assign acknowledge = seen;

    sync_bits #(.WIDTH(1)) acknowledge_synchronizer (
        .clk(source_clk),
        .d  (acknowledge),
        .q  (acknowledge_sync)
    );

endmodule

`default_nettype wire

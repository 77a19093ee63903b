// Reset synchronizer
`default_nettype none

module reset_sync #(
    parameter STAGES = 3
) (
    input  wire clk,
    input  wire reset_request,
    output wire reset
);

    // Assert at once, release on the third clock edge
    (* keep *) reg [STAGES-1:0] stages = {STAGES{1'b1}};

    always @(posedge clk or posedge reset_request)
        if (reset_request)
            stages <= {STAGES{1'b1}};
        else
            stages <= {stages[STAGES-2:0], 1'b0};

    assign reset = stages[STAGES-1];

endmodule

`default_nettype wire

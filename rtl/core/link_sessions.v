// Link sessions
`default_nettype none

module link_sessions (
    input  wire          clk,
    input  wire          reset,
    input  wire          power_on_reset,

    // link units
    input  wire [3:0]    session_up,
    input  wire [3:0]    session_down,
    input  wire [3:0]    frame_fifo_empty,
    output reg  [3:0]    grant,
    output reg  [23:0]   epoch,

    // assemblers and in-flight lists
    input  wire [3:0]    assembler_idle,
    output reg  [15:0]   core_live,
    output reg  [3:0]    return_start,
    input  wire [3:0]    return_done,

    // orphaned queues
    input  wire [1023:0] queue_mask,
    output reg  [63:0]   orphan
);

    localparam [2:0] SETTLE = 3'd0;
    localparam [2:0] FLUSH  = 3'd1;
    localparam [2:0] RETURN = 3'd2;
    localparam [2:0] EPOCH  = 3'd3;
    localparam [2:0] READY  = 3'd4;
    localparam [2:0] ACTIVE = 3'd5;

    reg [2:0] state [0:3];
    reg [2:0] wait_count [0:3];
    reg [3:0] epoch_step;

    // Run each link's session and recovery. The settle wait lets the
    // assembler see its cores dropped before its idle is trusted, and lets
    // completions written before the session ended reach the core side.
    // The epoch changes three cycles ahead of grant, so the link never sees
    // grant with a changing epoch.
    always @(posedge clk) begin : recovery
        integer n;

        return_start <= 4'd0;
        epoch_step   <= 4'd0;

        for (n = 0; n < 4; n = n + 1) begin
            case (state[n])
                SETTLE: begin
                    wait_count[n] <= wait_count[n] + 3'd1;
                    if (&wait_count[n])
                        state[n] <= FLUSH;
                end
                FLUSH:
                    if (assembler_idle[n] && frame_fifo_empty[n]) begin
                        return_start[n] <= 1'b1;
                        state[n]        <= RETURN;
                    end
                RETURN:
                    if (return_done[n]) begin
                        epoch_step[n] <= 1'b1;
                        wait_count[n] <= 3'd4;
                        state[n]      <= EPOCH;
                    end
                EPOCH: begin
                    wait_count[n] <= wait_count[n] + 3'd1;
                    if (&wait_count[n]) begin
                        grant[n] <= 1'b1;
                        state[n] <= READY;
                    end
                end
                READY:
                    if (session_up[n]) begin
                        grant[n] <= 1'b0;
                        if (session_down[n]) begin
                            wait_count[n] <= 3'd0;
                            state[n]      <= SETTLE;
                        end else begin
                            core_live[4*n +: 4] <= 4'hf;
                            state[n]            <= ACTIVE;
                        end
                    end
                ACTIVE:
                    if (session_down[n]) begin
                        core_live[4*n +: 4] <= 4'h0;
                        wait_count[n]       <= 3'd0;
                        state[n]            <= SETTLE;
                    end
                default:
                    state[n] <= SETTLE;
            endcase
        end

        if (reset) begin
            return_start <= 4'd0;
            epoch_step   <= 4'd0;
            grant        <= 4'd0;
            core_live    <= 16'd0;
            for (n = 0; n < 4; n = n + 1) begin
                state[n]      <= SETTLE;
                wait_count[n] <= 3'd0;
            end
        end
    end

    // Keep epochs through a core reset
    always @(posedge clk) begin : epochs
        integer n;

        for (n = 0; n < 4; n = n + 1)
            if (epoch_step[n])
                epoch[6*n +: 6] <= epoch[6*n +: 6] + 6'd1;

        if (power_on_reset)
            epoch <= 24'd0;
    end

    // mark queues with no live core
    reg [63:0] served;

    always @* begin : serving
        integer c;

        served = 64'd0;
        for (c = 0; c < 16; c = c + 1)
            served = served | ({64{core_live[c]}} & queue_mask[64*c +: 64]);
    end

    always @(posedge clk)
        orphan <= reset ? {64{1'b1}} : ~served;

`ifndef SYNTHESIS
    // check the link units' side of the handshake
    always @(posedge clk) begin : checks
        integer n;

        if (!reset)
            for (n = 0; n < 4; n = n + 1) begin
                if (session_down[n] && state[n] == READY && !session_up[n]) begin
                    $display("ERROR: link_sessions: link %0d session ended before it started", n);
                    $stop;
                end
                if (session_up[n] && state[n] != READY) begin
                    $display("ERROR: link_sessions: link %0d session started without grant", n);
                    $stop;
                end
            end
    end
`endif

endmodule

`default_nettype wire

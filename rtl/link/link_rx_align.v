// Receive bit alignment
`default_nettype none

module link_rx_align (
    input  wire        clk,
    input  wire        reset,
    input  wire [11:0] nibbles,
    input  wire        frame_good,
    input  wire        frame_bad,
    output reg  [11:0] word,
    output reg         word_valid,
    output reg         aligned,
    output reg  [1:0]  offset
);

    localparam [11:0] IDLE_WORD = 12'hCCC;

    // Register two successive nibbles per lane
    reg [11:0] current;
    reg [11:0] previous;

    always @(posedge clk) begin
        current  <= nibbles;
        previous <= current;
    end

    // Cut a word at each bit offset
    reg [11:0] window [0:3];
    reg [3:0]  idle_match;
    reg [7:0]  pair;
    integer    k, lane;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            for (lane = 0; lane < 3; lane = lane + 1) begin
                pair = {previous[4*lane +: 4], current[4*lane +: 4]};
                window[k][4*lane +: 4] = pair[7-k -: 4];
            end
            idle_match[k] = window[k] == IDLE_WORD;
        end
    end

    // Count idle words at each offset. Primed marks 63 in a row, so the
    // lock is decided in the cycle that shows the 64th and the word after it
    // is the first one handed on.
    reg [5:0] idle_run [0:3];
    reg [3:0] primed;
    reg [3:0] lock_now;
    integer   m, n;

    always @(*)
        for (m = 0; m < 4; m = m + 1)
            lock_now[m] = idle_match[m] && primed[m];

    always @(posedge clk or posedge reset)
        if (reset) begin
            for (n = 0; n < 4; n = n + 1)
                idle_run[n] <= 6'd0;
            primed <= 4'd0;
        end else begin
            for (n = 0; n < 4; n = n + 1) begin
                if (aligned || !idle_match[n])
                    idle_run[n] <= 6'd0;
                else if (idle_run[n] != 6'd63)
                    idle_run[n] <= idle_run[n] + 1'b1;
                primed[n] <= !aligned && idle_match[n] && idle_run[n][5:1] == 5'b11111;
            end
        end

    // Lock on 64 idle words, unlock after 16 bad frames in a row
    reg [3:0] bad_run;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            aligned <= 1'b0;
            offset  <= 2'd0;
            bad_run <= 4'd0;
        end else if (!aligned) begin
            bad_run <= 4'd0;
            if (lock_now != 4'd0) begin
                aligned <= 1'b1;
                offset  <= lock_now[0] ? 2'd0 : lock_now[1] ? 2'd1 : lock_now[2] ? 2'd2 : 2'd3;
            end
        end else if (frame_good) begin
            bad_run <= 4'd0;
        end else if (frame_bad) begin
            bad_run <= bad_run + 1'b1;
            if (bad_run == 4'd15)
                aligned <= 1'b0;
        end
    end

    // Hand on the word at the chosen offset
    always @(posedge clk)
        word <= window[offset];

    always @(posedge clk or posedge reset)
        if (reset)
            word_valid <= 1'b0;
        else
            word_valid <= aligned;

endmodule

`default_nettype wire

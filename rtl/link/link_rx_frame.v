// Receive frame delimiting and check
`default_nettype none

module link_rx_frame (
    input  wire         clk,
    input  wire         reset,
    input  wire [11:0]  word,
    input  wire         word_valid,
    output reg          frame_good,
    output reg          frame_bad,
    output reg          entry_valid,
    output reg  [134:0] entry_data
);

    localparam [11:0] IDLE_WORD = 12'hCCC;

    reg         in_frame;
    reg  [3:0]  words_left;
    reg  [1:0]  frame_type;
    reg  [7:0]  crc;
    reg  [127:0] history;

    wire [1:0]  word_type  = word[11:10];
    wire        start      = word_valid && !in_frame;
    wire        last_word  = word_valid && in_frame && words_left == 4'd1;
    wire        stray_word = start && word_type == 2'b11 && word != IDLE_WORD;

    // Run the check code over whole words, code byte included, so a good
    // frame leaves a zero remainder
    wire [7:0] crc_next;
    crc8 #(.WIDTH(12)) word_crc (
        .crc (in_frame ? crc : 8'hFF),
        .data(word),
        .next(crc_next)
    );

    // Delimit frames by type and length
    always @(posedge clk) begin
        if (reset || !word_valid) begin
            in_frame <= 1'b0;
        end else if (start) begin
            in_frame   <= word_type != 2'b11;
            words_left <= word_type == 2'b01 ? 4'd11 : 4'd2;
            frame_type <= word_type;
        end else begin
            words_left <= words_left - 1'b1;
            if (words_left == 4'd1)
                in_frame <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (word_valid)
            crc <= crc_next;
        if (word_valid)
            history <= {history[115:0], word};
    end

    // Report each frame a cycle after its last word, when the remainder is
    // in the register. A stray word goes on as a bad frame.
    wire [131:0] long_fields  = {history[127:0], word[11:8]};
    wire [25:0]  short_fields = {history[21:0], word[11:8]};

    reg         ended;
    reg         stray;
    reg [133:0] fields;

    always @(posedge clk) begin
        ended <= !reset && last_word;
        stray <= !reset && stray_word;
        if (frame_type == 2'b01)
            fields <= {frame_type, long_fields};
        else
            fields <= {frame_type, 106'd0, short_fields};
    end

    always @(posedge clk) begin
        frame_good  <= !reset && ended && crc == 8'd0;
        frame_bad   <= !reset && (stray || (ended && crc != 8'd0));
        entry_valid <= !reset && (stray || ended);
        entry_data  <= {ended && crc == 8'd0, fields};
    end

endmodule

`default_nettype wire

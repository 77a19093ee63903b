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
    output reg  [135:0] entry_data
);

    localparam [11:0] IDLE_WORD = 12'hCCC;

    // A hunt ends after twelve idle words in a row. Inside a frame at most
    // eleven words can look idle, because the first word of every frame has
    // a type other than the idle word's 110, so the hunt can never lock
    // inside a frame.
    localparam [3:0] HUNT_IDLES = 4'd12;

    // Type codes have even weight, so a single bit error always gives a
    // code that neither a frame nor the idle word has
    localparam [2:0] TYPE_EVENT      = 3'b011;
    localparam [2:0] TYPE_COMPLETION = 3'b101;
    localparam [2:0] TYPE_CONTROL    = 3'b000;

    reg         in_frame;
    reg  [3:0]  words_left;
    reg  [1:0]  frame_type;
    reg         head_toggle;
    reg  [7:0]  crc;
    reg         crc_bad;
    reg  [127:0] history;
    reg         ended;
    reg         malformed;
    reg         hunting;
    reg  [3:0]  idle_run;

    // Decode the type into the receiver's classes: 01 event, 10 completion,
    // 00 control, and 11 for a word that starts no frame
    wire        word_event      = word[11:9] == TYPE_EVENT;
    wire        word_completion = word[11:9] == TYPE_COMPLETION;
    wire        word_frame      = word_event || word_completion || word[11:9] == TYPE_CONTROL;
    wire [1:0]  word_type       = word_frame ? {word_completion, word_event} : 2'b11;

    // A word in the cycle that reports a bad check code already belongs to
    // the hunt, so no frame can start on it
    wire        word_idle  = word == IDLE_WORD;
    wire        ended_bad  = ended && (crc_bad || malformed);
    wire        hunt_word  = word_valid && (hunting || ended_bad);
    wire        start      = word_valid && !in_frame && !hunt_word;
    wire        last_word  = word_valid && in_frame && words_left == 4'd1;
    wire        stray_word = start && !word_frame && !word_idle;

    // Run the check code over whole words, code byte included, so a good
    // frame leaves a zero remainder
    wire [7:0] crc_next;
    crc8 #(.WIDTH(12)) word_crc (
        .crc (in_frame ? crc : 8'hFF),
        .data(word),
        .next(crc_next)
    );

    // Delimit frames by type and length
    always @(posedge clk or posedge reset) begin
        if (reset)
            in_frame <= 1'b0;
        else if (!word_valid)
            in_frame <= 1'b0;
        else if (start)
            in_frame <= word_frame;
        else if (last_word)
            in_frame <= 1'b0;
    end

    always @(posedge clk) begin
        if (start) begin
            words_left <= word_event ? 4'd11 : 4'd2;
            frame_type <= word_type;
            head_toggle <= word[8];
        end else if (word_valid) begin
            words_left <= words_left - 1'b1;
        end
    end

    // Keep the remainder's zero test in a register of its own, because the
    // frame start waits on it and the compare made the receive clock's
    // longest path.
    always @(posedge clk) begin
        if (word_valid) begin
            crc     <= crc_next;
            crc_bad <= crc_next != 8'd0;
        end
        if (word_valid)
            history <= {history[115:0], word};
    end

    // Hunt after a bad frame until twelve successive idle words have passed
    wire [3:0] idle_count = word_idle ? (hunting ? idle_run : 4'd0) + 4'd1 : 4'd0;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            hunting  <= 1'b0;
            idle_run <= 4'd0;
        end else if (!word_valid) begin
            hunting  <= 1'b0;
        end else if (stray_word) begin
            hunting  <= 1'b1;
            idle_run <= 4'd0;
        end else if (hunt_word) begin
            hunting  <= idle_count != HUNT_IDLES;
            idle_run <= idle_count;
        end
    end

    // Count every 128 hunted words as a bad frame. A receiver that has
    // slipped a bit never sees an idle word, and would otherwise hunt for
    // good without losing alignment.
    reg [6:0] hunt_words;
    reg       hunt_overrun;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            hunt_words   <= 7'd0;
            hunt_overrun <= 1'b0;
        end else begin
            hunt_words   <= hunt_word ? hunt_words + 1'b1 : 7'd0;
            hunt_overrun <= hunt_word && hunt_words == 7'd127;
        end
    end

    // Report each frame a cycle after its last word, when the remainder is
    // in the register. A stray word goes on as a bad frame. The fields of a
    // 36-bit frame below its type are moved up one place, so the receiver
    // finds them where a two-bit type would leave them.
    wire [131:0] long_fields  = {history[127:0], word[11:8]};
    wire [25:0]  short_fields = {history[20:0], word[11:8], 1'b0};

    reg         stray;
    reg         reject_toggle;
    reg [133:0] fields;

    // Fail a frame with a reserved bit set or an unknown control kind like
    // one with a bad check code. A misframed control frame passes the check
    // code one time in 256, and would otherwise be acted on.
    wire event_reserved      = long_fields[15:14] != 2'd0;
    wire completion_reserved = short_fields[5:1] != 5'd0;
    wire control_reserved    = short_fields[18:1] != 18'd0 || short_fields[25:23] > 3'b010;

    always @(posedge clk)
        case (frame_type)
            2'b01:   malformed <= event_reserved;
            2'b10:   malformed <= completion_reserved;
            default: malformed <= control_reserved;
        endcase

    // Pass on the reject toggle, bit 140 of an event and 13 of a completion
    always @(posedge clk)
        reject_toggle <= frame_type == 2'b01 ? head_toggle : short_fields[6];

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            ended <= 1'b0;
            stray <= 1'b0;
        end else begin
            ended <= last_word;
            stray <= stray_word;
        end
    end

    always @(posedge clk) begin
        if (frame_type == 2'b01)
            fields <= {frame_type, long_fields};
        else
            fields <= {frame_type, 106'd0, short_fields};
    end

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            frame_good  <= 1'b0;
            frame_bad   <= 1'b0;
            entry_valid <= 1'b0;
        end else begin
            frame_good  <= ended && !ended_bad;
            frame_bad   <= stray || ended_bad || hunt_overrun;
            entry_valid <= stray || ended;
        end
    end

    // Mark a stray word with type 11, which no frame has, so its error can
    // be told from a bad check code
    always @(posedge clk)
        entry_data <= {ended && !ended_bad, reject_toggle, stray ? 2'b11 : fields[133:132], fields[131:0]};

endmodule

`default_nettype wire

// Link receiver, sequence check and acknowledges
`default_nettype none

module link_receiver (
    input  wire         clk,
    input  wire         reset,
    input  wire         power_on_reset,

    // Checked frames from the receive domain
    input  wire         entry_valid,
    input  wire [135:0] entry_data,
    output wire         entry_pop,

    input  wire [63:0]  orphan,
    input  wire         receive_open,

    // Ingress buffer and completion FIFO
    input  wire         ingress_ready,
    output reg          ingress_write,
    output reg  [127:0] ingress_data,
    input  wire         completion_ready,
    output reg          completion_write,
    output reg  [14:0]  completion_data,
    input  wire         freed_changed,

    // Inbound control for the transmitter and the session
    output reg          ack_received,
    output reg          retry_received,
    output reg  [3:0]   received_number,
    output reg          link_init_request,

    // Control frames owed
    output reg  [3:0]   expected,
    output wire         ack_request,
    input  wire         ack_sent,
    output reg          nak_owed,
    output reg          nak_reject,
    output reg          nak_toggle,
    input  wire         nak_sent,
    output reg          reject_toggle,

    // Counter strobes
    output reg          count_accepted,
    output reg          count_check_error,
    output reg          count_type_error,
    output reg          count_sequence_discard
);

    localparam [1:0] TYPE_CONTROL    = 2'b00;
    localparam [1:0] TYPE_EVENT      = 2'b01;
    localparam [1:0] TYPE_COMPLETION = 2'b10;

    localparam [2:0] KIND_ACK       = 3'b000;
    localparam [2:0] KIND_RETRY     = 3'b001;
    localparam [2:0] KIND_LINK_INIT = 3'b010;

    // 4 us and 1.8 us at 150 MHz. The periodic acknowledge is owed after
    // 1.8 us, so it reaches the wire within 2 us behind a frame in progress
    // and a staged one. The hold-off of 0.24 us keeps acknowledges at least
    // 0.2 us apart at the pins, and no longer, because an acknowledge owed
    // just after the last one must still leave within 0.5 us of its frame.
    localparam [9:0] RETRY_HOLD   = 10'd600;
    localparam [9:0] ACK_PERIOD   = 10'd270;
    localparam [5:0] ACK_HOLDOFF  = 6'd36;

    // Take one entry every other cycle at most
    reg         take_valid;
    reg [135:0] take;

    assign entry_pop = entry_valid && !take_valid;

    always @(posedge clk) begin
        take_valid <= !reset && entry_pop;
        if (entry_pop)
            take <= entry_data;
    end

    // Look up the queue in the orphan vector over two cycles, and compare
    // the sequence number and reject toggle one cycle ahead. Both are
    // current by then, because entries are at least two cycles apart.
    reg          check_valid;
    reg  [135:0] check;
    reg  [7:0]   orphan_group;
    reg          decide_valid;
    reg  [130:0] decide;
    reg          decide_toggle;
    reg          orphaned;
    reg          number_match;
    reg          toggle_match;

    wire [3:0]   check_number = check[133:132] == TYPE_EVENT ? check[131:128] : check[23:20];

    always @(posedge clk) begin
        check_valid    <= !reset && take_valid;
        check          <= take;
        orphan_group   <= orphan[8*take[21:19] +: 8];
        decide_valid   <= !reset && check_valid;
        decide         <= {check[135], check[133:132], check[127:0]};
        decide_toggle  <= check[134];
        orphaned       <= orphan_group[check[18:16]];
        number_match   <= check_number == expected;
        toggle_match   <= check[134] == reject_toggle;
    end

    // Fields of the entry being decided
    wire         good              = decide[130];
    wire [1:0]   frame_type        = decide[129:128];
    wire [127:0] descriptor        = decide[127:0];
    wire [14:0]  completion_fields = {decide[25:24], decide[19:7]};
    wire [2:0]   control_kind      = decide[25:23];
    wire [3:0]   control_number    = decide[22:19];

    wire is_event      = good && frame_type == TYPE_EVENT;
    wire is_completion = good && frame_type == TYPE_COMPLETION;
    wire is_control    = good && frame_type == TYPE_CONTROL;
    wire sequenced     = is_event || is_completion;
    wire in_sequence   = receive_open && sequenced && number_match && toggle_match;
    wire old_toggle    = receive_open && sequenced && number_match && !toggle_match;

    // Decide. An acceptance in the first cycle of a reset still completes
    // with its buffer write, so the expected number and the buffer agree.
    wire reject  = decide_valid && is_event && in_sequence && orphaned;
    wire accept  = decide_valid && in_sequence && !(is_event && orphaned) &&
                   (is_event ? ingress_ready : completion_ready);
    wire discard = decide_valid && receive_open && (!good || (sequenced && !accept && !reject));

    // Accept into the ingress buffer or the completion FIFO
    always @(posedge clk) begin
        ingress_write    <= accept && is_event;
        completion_write <= accept && is_completion;
        ingress_data     <= descriptor;
        completion_data  <= completion_fields;
    end

    always @(posedge clk)
        if (power_on_reset)
            expected <= 4'd0;
        else if (accept)
            expected <= expected + 1'b1;

    // Flip the toggle on each reject, so the frames the host sent before it
    // took the reject are discarded. It is clear whenever the receiver is
    // closed, and so at link init.
    always @(posedge clk)
        if (reset || !receive_open)
            reject_toggle <= 1'b0;
        else if (reject)
            reject_toggle <= ~reject_toggle;

    // Pass inbound control on
    always @(posedge clk) begin
        ack_received      <= decide_valid && is_control && control_kind == KIND_ACK;
        retry_received    <= decide_valid && is_control && control_kind == KIND_RETRY;
        link_init_request <= decide_valid && is_control && control_kind == KIND_LINK_INIT;
        received_number   <= control_number;
    end

    // Request a retry after the first discard. A reject takes its place, and
    // so does a repeat of the reject for a frame with the expected number and
    // the old toggle, which recovers a lost reject without a second flip.
    // Repeats skip the retry hold, because the host sends that frame at most
    // once per go-back and a held repeat could be lost behind a retry.
    reg       accepted;
    reg       rejected;
    reg       discarded;
    reg       repeated;
    reg       decided_toggle;
    reg       retry_held;
    reg [9:0] retry_timer;

    always @(posedge clk) begin
        accepted       <= accept;
        rejected       <= reject;
        discarded      <= discard;
        repeated       <= decide_valid && old_toggle;
        decided_toggle <= decide_toggle;
    end

    wire nak_clear = reset || !receive_open || accepted;

    always @(posedge clk) begin
        if (nak_clear) begin
            retry_held <= 1'b0;
            nak_owed   <= 1'b0;
            nak_reject <= 1'b0;
            nak_toggle <= 1'b0;
        end else if (rejected || repeated || (discarded && !retry_held)) begin
            retry_held  <= 1'b1;
            retry_timer <= 10'd0;
            nak_owed    <= 1'b1;
            nak_reject  <= rejected || repeated;
            nak_toggle  <= decided_toggle;
        end else begin
            if (nak_sent)
                nak_owed <= 1'b0;
            if (retry_held) begin
                retry_timer <= retry_timer + 1'b1;
                if (retry_timer == RETRY_HOLD - 1'b1)
                    retry_held <= 1'b0;
            end
        end
    end

    // Owe acknowledges
    reg       ack_owed;
    reg [9:0] ack_timer;
    reg [5:0] ack_holdoff;
    reg       ack_due;

    always @(posedge clk) begin
        if (reset || !receive_open) begin
            ack_owed    <= 1'b0;
            ack_timer   <= 10'd0;
            ack_holdoff <= 6'd0;
            ack_due     <= 1'b0;
        end else if (ack_sent) begin
            ack_owed    <= accepted || freed_changed;
            ack_timer   <= 10'd0;
            ack_holdoff <= ACK_HOLDOFF;
            ack_due     <= 1'b0;
        end else begin
            if (accepted || freed_changed)
                ack_owed <= 1'b1;
            ack_timer <= ack_timer + 1'b1;
            if (ack_timer == ACK_PERIOD - 1'b1)
                ack_owed <= 1'b1;
            if (ack_holdoff != 6'd0)
                ack_holdoff <= ack_holdoff - 1'b1;
            ack_due <= ack_owed && (ack_holdoff == 6'd0 || ack_timer >= ACK_PERIOD - 1'b1);
        end
    end

    assign ack_request = ack_due;

    // Count every frame decided. A stray word reaches here with type 11.
    always @(posedge clk) begin
        count_accepted         <= accept;
        count_check_error      <= decide_valid && !good && frame_type != 2'b11;
        count_type_error       <= decide_valid && !good && frame_type == 2'b11;
        count_sequence_discard <= decide_valid && sequenced && !accept && !reject;
    end

`ifndef SYNTHESIS
    // The frame check fails reserved bits and unknown kinds
    always @(posedge clk)
        if (decide_valid && ((is_control && (control_kind > KIND_LINK_INIT || decide[18:0] != 19'd0)) ||
                             (is_completion && decide[5:0] != 6'd0))) begin
            $display("ERROR: %m frame with reserved bits set passed the frame check");
            $stop;
        end
`endif

endmodule

`default_nettype wire

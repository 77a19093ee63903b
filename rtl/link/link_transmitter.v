// Link transmitter
`default_nettype none

module link_transmitter (
    input  wire         clk,
    input  wire         reset,
    input  wire         power_on_reset,

    // Frame FIFO, kind in [130], core in [129:128], payload below
    input  wire         fifo_valid,
    input  wire [130:0] fifo_data,
    output wire         fifo_pop,

    // Session and link init fields
    input  wire         in_session,
    input  wire         link_init_owed,
    output wire         link_init_sent,
    input  wire [5:0]   epoch,
    input  wire [3:0]   expected,
    input  wire [8:0]   free_slots,
    input  wire [8:0]   freed,

    // Control frames
    input  wire         ack_request,
    output wire         ack_sent,
    input  wire         nak_owed,
    input  wire         nak_reject,
    input  wire         nak_toggle,
    output wire         nak_sent,
    input  wire         ack_received,
    input  wire         retry_received,
    input  wire [3:0]   received_number,

    output reg  [15:0]  tx_word,
    output reg  [7:0]   frames_taken,
    output reg  [4:0]   count_strobe
);

    localparam [15:0] IDLE_WORD = 16'hCCCC;

    // 4 us at 150 MHz
    localparam [9:0] ACK_TIMEOUT = 10'd600;

    // Send a new event frame only while fewer than 11 frames are
    // unacknowledged, so four places of the window of 15 stay for burst
    // headers. Each other core can take at most one of them, because its
    // next frame is an event frame, so a new header never waits for the
    // window however late the host acknowledges.
    localparam [3:0] EVENT_WINDOW = 4'd11;

    integer i, j, n;

    // Move frames from the FIFO into two slots per core. The slot path and
    // the taken counts survive a link reset, so they stay in step with the
    // assembler; the slots are flushed afterwards because no session is up.
    reg  [1:0]   slot_count [0:3];
    reg  [3:0]   slot_write_index;
    reg  [3:0]   slot_read_index;
    reg  [127:0] slot_memory [0:7];
    reg  [7:0]   slot_event;

    // Hold the FIFO head in a register
    reg          holding_valid;
    reg  [130:0] holding;

    // Move one frame a cycle. A held frame is written without a room
    // check, because the assembler's frame credit keeps at most two frames
    // of a core between it and the take. A check on counts that can be one
    // write behind would put the count update two levels deeper.
    // The check at the end of this module stops the simulation on a third
    // frame.
    wire [1:0]   holding_core = holding[129:128];
    wire         slot_write   = holding_valid;

    assign fifo_pop = fifo_valid;

    // Register the slot that the held frame goes to with the frame, from
    // the write index as the write in progress leaves it, so the slot
    // writes decode a register
    reg  [2:0]   holding_address;
    wire [1:0]   fifo_core = fifo_data[129:128];

    always @(posedge clk)
        if (fifo_pop) begin
            holding         <= fifo_data;
            holding_address <= {fifo_core, slot_write_index[fifo_core] ^ (slot_write && holding_core == fifo_core)};
        end

    always @(posedge clk)
        if (slot_write) begin
            slot_memory[holding_address] <= holding[127:0];
            slot_event[holding_address]  <= holding[130];
        end

    // Pick the next core round robin, one cycle ahead. The pick itself is
    // formed after the frame choice below.
    reg        pick_valid;
    reg  [1:0] pick_core;
    reg        pick_header;
    reg  [1:0] last_core;
    wire       took;
    reg        found;
    reg  [1:0] candidate;
    reg  [1:0] chosen;
    reg  [3:0] waiting;
    reg  [3:0] header_next;
    reg        header_found, any_found;
    reg  [1:0] header_core, any_core;
    integer    h;

    reg  [3:0] slot_waiting;
    reg  [3:0] head_event;

    always @(*)
        for (h = 0; h < 4; h = h + 1) begin
            waiting[h]     = slot_waiting[h];
            header_next[h] = slot_waiting[h] && !head_event[h];
        end

    always @(posedge clk) begin
        pick_valid <= found;
        pick_core  <= chosen;
        pick_header <= header_found;
    end

    // Take the kind of the picked frame from the registered search, which
    // is settled whenever a take is allowed, rather than from the slot
    wire [2:0] pick_address = {pick_core, slot_read_index[pick_core]};
    wire       pick_event   = !pick_header;

    // Sequence window. The flags are registered, and a frame is chosen only
    // when the window did not change at the last edge, so they are current.
    reg  [3:0] sent_end;
    reg  [3:0] base;
    reg  [3:0] send_position;
    reg        kind_table [0:15];
    reg        window_open;
    reg        event_window_open;
    reg        replay_pending;
    reg        replay_event;
    reg        gap_owed;
    reg        changed;
    // Flush a picked frame while no session is up
    wire flush            = !in_session && pick_valid && !took;

    reg        timeout;
    reg        apply_ack;

    wire [3:0] outstanding = sent_end - base;

    always @(posedge clk) begin
        window_open    <= outstanding != 4'd15;
        replay_pending <= send_position != sent_end;
        replay_event   <= kind_table[send_position];
        event_window_open <= outstanding < EVENT_WINDOW;
    end

    // Choose link init, control, resent or new frame
    reg        staging_valid;
    reg        load_pending;
    reg        s0_near;
    wire       s0_take;

    wire choose           = in_session && !staging_valid && s0_near && !load_pending && !changed &&
                            !ack_received && !retry_received && !apply_ack && !timeout;
    wire choose_link_init = choose && link_init_owed;
    wire choose_control   = choose && !link_init_owed && (nak_owed || ack_request);
    wire choose_sequenced = choose && !link_init_owed && !nak_owed && !ack_request;
    wire choose_replay    = choose_sequenced && replay_pending;
    wire room             = pick_header ? window_open : event_window_open;
    wire choose_new       = choose_sequenced && !replay_pending && room && pick_valid && !took;
    wire take             = choose_new || flush;

    // A core whose next frame is a burst header goes ahead of the event
    // frames of the other cores, so that a new burst waits for two-word
    // headers and not for a 144-bit frame of every busy core. Both round
    // robins are formed side by side to keep the path short.
    always @(*) begin
        header_found = 1'b0;
        header_core  = last_core;
        any_found    = 1'b0;
        any_core     = last_core;
        for (i = 4; i >= 1; i = i - 1) begin
            candidate = last_core + i[1:0];
            if (header_next[candidate]) begin
                header_found = 1'b1;
                header_core  = candidate;
            end
            if (waiting[candidate]) begin
                any_found = 1'b1;
                any_core  = candidate;
            end
        end

        found  = any_found;
        chosen = header_found ? header_core : any_core;
    end

    // Apply a take to the slot state in the next cycle, and take again only
    // once the pick has seen it
    reg        take_pending;
    reg  [1:0] take_core;
    reg        take_event;
    reg        take_settling;

    assign took = take_pending || take_settling;

    // Keep each core's waiting flag and the kind of its head frame in
    // registers, loaded from the next values of the counts, indices and
    // kinds, so that the round robin starts from flip-flops
    reg  [1:0] count_next [0:3];
    reg  [3:0] read_next;
    integer    c, f;

    always @(*)
        for (c = 0; c < 4; c = c + 1) begin
            count_next[c] = slot_count[c] + (slot_write && holding_core == c[1:0] ? 2'd1 : 2'd0)
                                          - (take_pending && take_core == c[1:0] ? 2'd1 : 2'd0);
            read_next[c]  = slot_read_index[c] ^ (take_pending && take_core == c[1:0]);
        end

    always @(posedge clk)
        for (f = 0; f < 4; f = f + 1) begin
            slot_waiting[f] <= !power_on_reset && count_next[f] != 2'd0;
            head_event[f]   <= slot_write && holding_address == {f[1:0], read_next[f]} ?
                               holding[130] : slot_event[{f[1:0], read_next[f]}];
        end

    reg        load_link_init;
    reg        load_control;
    reg        load_nak;
    reg        load_replay;
    reg        load_gap;
    reg        load_new;
    reg        load_event;
    reg  [3:0] load_number;
    reg  [1:0] load_core;
    reg  [2:0] load_address;

    always @(posedge clk) begin
        load_pending   <= !reset && (choose_link_init || choose_control || choose_replay || choose_new);
        load_link_init <= choose_link_init;
        load_control   <= choose_control;
        load_nak       <= nak_owed;
        load_replay    <= choose_replay;
        load_gap       <= choose_sequenced && gap_owed;
        load_new       <= choose_new;
        load_event     <= choose_replay ? replay_event : pick_event;
        load_number    <= choose_replay ? send_position : sent_end;
        load_core      <= pick_core;
        load_address   <= pick_address;
    end

    // Load the staging register. Control fields are read here, in the same
    // cycle as the strobes that tell their owners.
    reg  [143:0] staging_frame;
    reg  [3:0]   staging_last;
    reg          staging_replay;
    reg          staging_gap;
    reg          staging_store;
    reg  [3:0]   staging_number;

    wire [127:0] slot_frame = slot_memory[load_address];
    wire         load       = load_pending && in_session;

    assign link_init_sent = load && load_link_init;
    // Keep the kind of a control frame that was chosen. A retry request
    // whose discard an acceptance cleared meanwhile still goes out, since
    // as an acknowledge it would pass the receiver's hold-off.
    assign nak_sent       = load && load_control && load_nak;
    assign ack_sent       = load && load_control && !load_nak;

    always @(posedge clk) begin
        if (reset || !in_session)
            staging_valid <= 1'b0;
        else if (load)
            staging_valid <= 1'b1;
        else if (s0_take)
            staging_valid <= 1'b0;
    end

    always @(posedge clk)
        if (load_pending) begin
            staging_replay <= load_replay;
            staging_gap    <= load_gap;
            staging_store  <= load_new;
            staging_number <= load_number;
            staging_last   <= load_link_init ? 4'd3 : (load_replay || load_new) && load_event ? 4'd8 : 4'd1;
            // Begin each frame with a code two bit errors away from the codes
            // of the other lengths and from the idle word. An event frame
            // leaves out descriptor bits 15 and 14 to make room for its code.
            if (load_link_init)
                staging_frame <= {7'b1100011, expected, load_number, free_slots, epoch, 26'd0, 88'd0};
            else if (load_control)
                staging_frame <= {7'b1100000, load_nak ? {nak_reject, 1'b1} : 2'b00, expected,
                                  load_nak ? 9'd0 : freed, load_nak && nak_reject && nak_toggle, 1'b0, 120'd0};
            else if (load_event)
                staging_frame <= {4'b1111, load_core, load_number, slot_frame[127:16], slot_frame[13:0], 8'd0};
            else
                staging_frame <= {2'b00, load_core, load_number, slot_frame[15:0], 120'd0};
        end

    // Take frames from the slots, counting flushed ones as taken
    reg [1:0] gray_next [0:3];

    always @(*)
        for (j = 0; j < 4; j = j + 1)
            case (frames_taken[2*j +: 2])
                2'b00:   gray_next[j] = 2'b01;
                2'b01:   gray_next[j] = 2'b11;
                2'b11:   gray_next[j] = 2'b10;
                default: gray_next[j] = 2'b00;
            endcase

    always @(posedge clk) begin
        if (power_on_reset) begin
            holding_valid    <= 1'b0;
            for (n = 0; n < 4; n = n + 1)
                slot_count[n] <= 2'd0;
            slot_write_index <= 4'd0;
            slot_read_index  <= 4'd0;
            frames_taken     <= 8'd0;
            last_core        <= 2'd0;
            take_pending     <= 1'b0;
            take_settling    <= 1'b0;
        end else begin
            take_pending  <= take;
            take_core     <= pick_core;
            take_event    <= pick_event;
            take_settling <= take_pending;
            holding_valid <= fifo_pop || (holding_valid && !slot_write);
            for (n = 0; n < 4; n = n + 1)
                slot_count[n] <= slot_count[n]
                                 + (slot_write && holding_core == n[1:0] ? 2'd1 : 2'd0)
                                 - (take_pending && take_core == n[1:0] ? 2'd1 : 2'd0);
            if (slot_write)
                slot_write_index[holding_core] <= ~slot_write_index[holding_core];
            // Move the round robin on event frames only, so a header taken
            // ahead of its turn does not let the cores after it go again.
            if (take_pending) begin
                slot_read_index[take_core]     <= ~slot_read_index[take_core];
                frames_taken[2*take_core +: 2] <= gray_next[take_core];
                if (take_event)
                    last_core <= take_core;
            end
        end
    end

    always @(posedge clk)
        if (choose_new)
            kind_table[sent_end] <= pick_event;

    // Check an acknowledge against the window as it arrives and apply it in
    // the next cycle. Nothing else moves the window in between, because
    // inbound frames are two cycles apart and no frame is chosen meanwhile.
    wire [3:0] advance = received_number - base;

    reg        apply_retry;
    reg        apply_behind;
    reg        apply_progress;
    reg  [3:0] apply_number;
    reg  [9:0] ack_timer;
    reg        window_empty;

    // Hold a timeout off while an acknowledge is on its way through, so
    // the position is never set behind the new base
    wire       timeout_now = timeout && !ack_received && !retry_received && !apply_ack;

    always @(posedge clk) begin
        apply_ack      <= (ack_received || retry_received) && advance <= outstanding;
        apply_retry    <= retry_received && advance <= outstanding;
        apply_behind   <= send_position - base < advance;
        apply_progress <= advance != 4'd0 || retry_received;
        apply_number   <= received_number;
        window_empty   <= outstanding == 4'd0;
    end

    always @(posedge clk) begin
        if (power_on_reset)
            sent_end <= 4'd0;
        else if (choose_new)
            sent_end <= sent_end + 1'b1;
    end

    always @(posedge clk) begin
        if (reset || !in_session) begin
            base          <= sent_end;
            send_position <= sent_end;
        end else begin
            if (apply_ack)
                base <= apply_number;
            if (apply_retry || (apply_ack && apply_behind))
                send_position <= apply_number;
            else if (timeout_now)
                send_position <= base;
            else if (choose_replay || choose_new)
                send_position <= send_position + 1'b1;
        end
        changed <= apply_ack || timeout_now || choose_replay || choose_new;
    end

    // Owe an idle gap in front of the first frame chosen after a go-back,
    // so the far receiver's hunt ends at that frame. It is a new frame when
    // the retry request named the next new one and nothing is resent.
    // Clear it as that frame is loaded, a cycle after its choice, to keep
    // the choice's fan-out down. No frame is chosen in that cycle.
    always @(posedge clk) begin
        if (reset || !in_session)
            gap_owed <= 1'b0;
        else if (apply_retry || timeout_now)
            gap_owed <= 1'b1;
        else if (load_pending && (load_replay || load_new))
            gap_owed <= 1'b0;
    end

    always @(posedge clk) begin
        if (reset || !in_session || window_empty || timeout_now || (apply_ack && apply_progress)) begin
            ack_timer <= 10'd0;
            timeout   <= 1'b0;
        end else begin
            if (!timeout)
                ack_timer <= ack_timer + 1'b1;
            timeout <= timeout || ack_timer == ACK_TIMEOUT - 1'b1;
        end
    end

    // Serialize: S0 shifts the frame out and runs the check code, S1 writes
    // new frames to the retry buffer and reads resent ones, S2 waits for the
    // second read register, S3 drives the PHY
    reg          s0_active;
    reg          s0_at_last;
    reg  [143:0] s0_shift;
    reg  [3:0]   s0_index;
    reg  [3:0]   s0_last;
    reg          s0_replay;
    reg          s0_store;
    reg  [3:0]   s0_number;
    reg  [7:0]   s0_crc;
    wire [7:0]   crc_word;
    wire [7:0]   crc_final;

    // Count idle words on the wire. A frame that owes the gap waits until
    // twelve have passed. The count starts at 6 so that its top bit marks
    // the gap, and the wait is registered from next-cycle values, so the
    // take stays one LUT deep.
    reg  [4:0] quiet;
    reg        gap_wait;
    wire       staging_gap_next = load_pending ? load_gap : staging_gap;
    wire       gap_met_next     = !s0_active && quiet[4] && !s0_take;

    always @(posedge clk) begin
        if (reset || s0_active)
            quiet <= 5'd6;
        else if (!quiet[4])
            quiet <= quiet + 1'b1;
        gap_wait <= staging_gap_next && !gap_met_next;
    end

    wire s0_end = !s0_active || s0_at_last;
    assign s0_take = s0_end && staging_valid && !gap_wait;

    crc8 #(.WIDTH(16)) word_crc (
        .crc (s0_crc),
        .data(s0_shift[143:128]),
        .next(crc_word)
    );

    crc8 #(.WIDTH(8)) final_crc (
        .crc (s0_crc),
        .data(s0_shift[143:136]),
        .next(crc_final)
    );

    // Mark the last two cycles of the frame in progress. A frame is chosen
    // only then, so a burst header that reaches its slot while an event
    // frame is on the wire still goes ahead of the other cores' event frames.
    always @(posedge clk)
        if (reset)
            s0_near <= 1'b1;
        else if (s0_take)
            s0_near <= staging_last <= 4'd2;
        else if (s0_end)
            s0_near <= 1'b1;
        else
            s0_near <= s0_index + 4'd3 >= s0_last;

    // Finish the frame in progress through a link fabric reset. Cut short by
    // idle words, a frame keeps its sequence number and passes its 8-bit
    // check code once in 256, and the host would take it as an event.
    always @(posedge clk) begin
        if (power_on_reset || (reset && s0_end)) begin
            s0_active  <= 1'b0;
            s0_at_last <= 1'b0;
        end else if (s0_take) begin
            s0_active  <= 1'b1;
            s0_at_last <= 1'b0;
            s0_index   <= 4'd0;
        end else if (s0_end) begin
            s0_active  <= 1'b0;
            s0_at_last <= 1'b0;
        end else begin
            s0_at_last <= s0_index + 1'b1 == s0_last;
            s0_index   <= s0_index + 1'b1;
        end
    end

    always @(posedge clk) begin
        if (s0_take) begin
            s0_shift  <= staging_frame;
            s0_last   <= staging_last;
            s0_replay <= staging_replay;
            s0_store  <= staging_store;
            s0_number <= staging_number;
            s0_crc    <= 8'hFF;
        end else begin
            s0_shift  <= {s0_shift[127:0], 16'd0};
            s0_crc    <= crc_word;
        end
    end

    wire [15:0] s0_word = !s0_active ? IDLE_WORD :
                          s0_at_last ? {s0_shift[143:136], crc_final} :
                                       s0_shift[143:128];

    reg         s1_replay;
    reg         s1_store;
    reg  [15:0] s1_word;
    reg  [7:0]  s1_address;
    wire [15:0] replay_word;

    always @(posedge clk) begin
        s1_replay  <= !power_on_reset && s0_active && s0_replay;
        s1_store   <= !power_on_reset && s0_active && s0_store;
        s1_word    <= s0_word;
        s1_address <= {s0_number, s0_index};
    end

    link_retry_buffer retry_buffer (
        .clk          (clk),
        .write_enable (s1_store),
        .write_address(s1_address),
        .write_data   (s1_word),
        .read_address ({s0_number, s0_index}),
        .read_data    (replay_word)
    );

    reg        s2_replay;
    reg [15:0] s2_word;

    always @(posedge clk) begin
        s2_replay <= !power_on_reset && s1_replay;
        s2_word   <= s1_word;
    end

    always @(posedge clk) begin
        if (power_on_reset)
            tx_word <= IDLE_WORD;
        else
            tx_word <= s2_replay ? replay_word : s2_word;
    end

    // Count retry requests and rejects as they are staged, new and resent
    // frames as they are chosen, and go-backs as they move the send position
    always @(posedge clk) begin
        count_strobe[0] <= !reset && nak_sent && !nak_reject;
        count_strobe[1] <= !reset && nak_sent && nak_reject;
        count_strobe[2] <= choose_new;
        count_strobe[3] <= choose_replay;
        count_strobe[4] <= !reset && in_session && (apply_retry || timeout_now);
    end

`ifndef SYNTHESIS
    // The registered slot address must be the one the write index names
    always @(posedge clk)
        if (!power_on_reset && slot_write && holding_address != {holding_core, slot_write_index[holding_core]}) begin
            $display("ERROR: %m held frame of core %0d addressed to the wrong slot", holding_core);
            $stop;
        end

    // The registered flags must follow the slots
    always @(posedge clk)
        for (n = 0; n < 4; n = n + 1)
            if (!power_on_reset && (slot_waiting[n] != (slot_count[n] != 2'd0) ||
                                    (slot_waiting[n] && head_event[n] != slot_event[{n[1:0], slot_read_index[n]}]))) begin
                $display("ERROR: %m slot flags of core %0d disagree with the slots", n);
                $stop;
            end

    // The registered pick kind must be the kind of the frame that is taken
    always @(posedge clk)
        if (!power_on_reset && take && pick_event != slot_event[pick_address]) begin
            $display("ERROR: %m pick kind disagrees with the slot of core %0d", pick_core);
            $stop;
        end

    // The assembler keeps at most two frames of a core between it and here
    always @(posedge clk)
        if (!power_on_reset && holding_valid && slot_count[holding_core] == 2'd2) begin
            $display("ERROR: %m third frame for core %0d", holding_core);
            $stop;
        end
`endif

endmodule

`default_nettype wire

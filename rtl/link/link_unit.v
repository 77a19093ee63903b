// Link unit
`default_nettype none

module link_unit #(
    parameter LINK = 0
) (
    // Receive PHY
    input  wire          rx_clk,
    input  wire          rx_reset,
    input  wire [11:0]   rx_nibbles,

    // Link fabric
    input  wire          clk_link,
    input  wire          link_reset,
    input  wire          link_power_on_reset,
    output wire [15:0]   tx_word,
    output wire          link_up,
    output wire          counter_request,
    output wire [36:0]   counter_item,

    // Scheduler core
    input  wire          clk_core,
    input  wire          core_reset,
    input  wire          core_power_on_reset,
    output wire          ingress_valid,
    output wire [127:0]  ingress_data,
    input  wire          ingress_pop,
    output wire          completion_valid,
    output wire [1:0]    completion_core,
    output wire [12:0]   completion_tag,
    input  wire          completion_pop,
    input  wire          frame_valid,
    output wire          frame_ready,
    input  wire          frame_kind,
    input  wire [1:0]    frame_core,
    input  wire [127:0]  frame_payload,
    output wire [7:0]    frames_taken,
    output wire          frame_fifo_empty,
    output reg           session_up,
    output reg           session_down,
    input  wire          grant,
    input  wire [5:0]    epoch,
    input  wire [63:0]   orphan,
    input  wire          counter_acknowledge
);

    // Register the resets here. They come from one place for all the links
    // of a side, and their fan-out across the die limited clk_link. Each
    // link's copies start from their own value, only so that synthesis does
    // not merge the copies of two links into one register; the power-on
    // reset holds them asserted long before it matters.
    reg link_restart;
    reg link_power_on;

    initial begin
        link_restart  = LINK[0];
        link_power_on = LINK[0];
    end

    always @(posedge clk_link) begin
        link_restart  <= link_reset || link_power_on_reset;
        link_power_on <= link_power_on_reset;
    end

    // Assert the receive reset at once and release it on rx_clk. The
    // receive clock can be absent, so the receive domain resets
    // asynchronously.
    reg [1:0] rx_reset_stages;

    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset)
            rx_reset_stages <= 2'b11;
        else
            rx_reset_stages <= {rx_reset_stages[0], 1'b0};

    wire rx_domain_reset = rx_reset_stages[1];

    // Receive domain: align, delimit and check
    wire [11:0]  rx_word;
    wire         rx_word_valid;
    wire         rx_aligned;
    wire [1:0]   rx_offset;
    wire         rx_frame_good;
    wire         rx_frame_bad;
    wire         rx_entry_valid;
    wire [135:0] rx_entry_data;

    link_rx_align align (
        .clk       (rx_clk),
        .reset     (rx_domain_reset),
        .nibbles   (rx_nibbles),
        .frame_good(rx_frame_good),
        .frame_bad (rx_frame_bad),
        .word      (rx_word),
        .word_valid(rx_word_valid),
        .aligned   (rx_aligned),
        .offset    (rx_offset)
    );

    link_rx_frame frame (
        .clk        (rx_clk),
        .reset      (rx_domain_reset),
        .word       (rx_word),
        .word_valid (rx_word_valid),
        .frame_good (rx_frame_good),
        .frame_bad  (rx_frame_bad),
        .entry_valid(rx_entry_valid),
        .entry_data (rx_entry_data)
    );

    // Toggle every four receive cycles to show the clock runs
    reg [2:0] rx_ticks;
    always @(posedge rx_clk or posedge rx_domain_reset)
        if (rx_domain_reset)
            rx_ticks <= 3'd0;
        else
            rx_ticks <= rx_ticks + 1'b1;

    // Leave the FIFO counts this unit has no use for
    /* verilator lint_off UNUSEDSIGNAL */
    wire         rx_write_ready;
    wire [4:0]   rx_write_count;
    wire [4:0]   rx_read_count;
    wire [8:0]   ingress_read_count;
    wire [5:0]   completion_write_count;
    wire [5:0]   completion_read_count;
    wire [4:0]   frame_read_count;
    /* verilator lint_on UNUSEDSIGNAL */

    // Cross checked frames into the link fabric
    wire         rx_fifo_reset;
    wire         rx_fifo_open;
    wire         entries_reset;
    wire         entry_valid;
    wire [135:0] entry_data;
    wire         entry_pop;

    link_rx_flush rx_flush (
        .rx_clk       (rx_clk),
        .rx_reset     (rx_domain_reset),
        .rx_fifo_reset(rx_fifo_reset),
        .rx_fifo_open (rx_fifo_open),
        .clk          (clk_link),
        .reset        (link_restart),
        .fifo_reset   (entries_reset)
    );

    async_fifo #(.WIDTH(136), .DEPTH_LOG2(4)) rx_frames (
        .write_clk  (rx_clk),
        .write_reset(rx_fifo_reset),
        .write_valid(rx_entry_valid && rx_fifo_open),
        .write_data (rx_entry_data),
        .write_ready(rx_write_ready),
        .write_count(rx_write_count),
        .read_clk   (clk_link),
        .read_reset (entries_reset),
        .read_valid (entry_valid),
        .read_data  (entry_data),
        .read_pop   (entry_pop),
        .read_count (rx_read_count)
    );

    // Bring levels into the link fabric
    wire       clock_toggle;
    wire       aligned;
    wire [1:0] offset_sync;
    wire       grant_sync;
    wire [5:0] epoch_sync;
    wire       core_in_reset;
    wire [63:0] orphan_sync;

    sync_bits #(.WIDTH(4)) rx_levels (
        .clk(clk_link),
        .d  ({rx_ticks[2], rx_aligned, rx_offset}),
        .q  ({clock_toggle, aligned, offset_sync})
    );

    sync_bits #(.WIDTH(8)) core_levels (
        .clk(clk_link),
        .d  ({grant, epoch, core_reset}),
        .q  ({grant_sync, epoch_sync, core_in_reset})
    );

    vector_sync #(.WIDTH(64)) orphan_copy (
        .source_clk       (clk_core),
        .source_reset     (core_reset),
        .source_data      (orphan),
        .destination_clk  (clk_link),
        .destination_reset(link_restart),
        .destination_data (orphan_sync)
    );

    // Monitor the receive clock and alignment
    wire clock_seen;
    wire link_down;

    link_monitor monitor (
        .clk         (clk_link),
        .reset       (link_restart),
        .clock_toggle(clock_toggle),
        .aligned     (aligned),
        .clock_seen  (clock_seen),
        .link_down   (link_down)
    );

    // Ingress buffer and completion FIFO, kept across a link reset. A write
    // is not gated by the reset, because it completes an acceptance that
    // has already advanced the expected sequence number.
    wire         ingress_write;
    wire [127:0] ingress_write_data;
    wire         ingress_ready;
    wire [8:0]   ingress_count;
    wire         ingress_read_valid;
    wire         completion_write;
    wire [14:0]  completion_write_data;
    wire         completion_ready;
    wire         completion_read_valid;
    wire [14:0]  completion_read_data;

    async_fifo #(.WIDTH(128), .DEPTH_LOG2(8)) ingress_buffer (
        .write_clk  (clk_link),
        .write_reset(link_power_on),
        .write_valid(ingress_write),
        .write_data (ingress_write_data),
        .write_ready(ingress_ready),
        .write_count(ingress_count),
        .read_clk   (clk_core),
        .read_reset (core_power_on_reset),
        .read_valid (ingress_read_valid),
        .read_data  (ingress_data),
        .read_pop   (ingress_pop),
        .read_count (ingress_read_count)
    );

    // The ingress buffer and completion FIFO are read through logic that
    // keeps their entries across a core reset, so they are not gated here.
    assign ingress_valid = ingress_read_valid;

    async_fifo #(.WIDTH(15), .DEPTH_LOG2(5)) completion_fifo (
        .write_clk  (clk_link),
        .write_reset(link_power_on),
        .write_valid(completion_write),
        .write_data (completion_write_data),
        .write_ready(completion_ready),
        .write_count(completion_write_count),
        .read_clk   (clk_core),
        .read_reset (core_power_on_reset),
        .read_valid (completion_read_valid),
        .read_data  (completion_read_data),
        .read_pop   (completion_pop),
        .read_count (completion_read_count)
    );

    assign completion_valid = completion_read_valid;
    assign completion_core  = completion_read_data[14:13];
    assign completion_tag   = completion_read_data[12:0];

    // Count freed slots. The written total and the write count are sampled
    // together, so the freed count and the free count always agree.
    reg  [8:0] ingress_written;
    reg  [8:0] written_snapshot;
    reg  [8:0] occupancy_snapshot;
    reg  [8:0] freed_total;
    reg  [8:0] freed_last;
    reg  [8:0] free_slots;
    reg  [8:0] freed_base;
    reg        freed_changed;
    wire       link_init_sent;

    always @(posedge clk_link) begin
        if (link_power_on)
            ingress_written <= 9'd0;
        else if (ingress_write && ingress_ready)
            ingress_written <= ingress_written + 1'b1;
        written_snapshot   <= ingress_written;
        occupancy_snapshot <= ingress_count;
        freed_total        <= written_snapshot - occupancy_snapshot;
        free_slots         <= 9'd256 - occupancy_snapshot;
        freed_last         <= freed_total;
        freed_changed      <= freed_total != freed_last;
    end

    // Keep the base of the freed count through a link reset
    always @(posedge clk_link)
        if (link_power_on)
            freed_base <= 9'd0;
        else if (link_init_sent)
            freed_base <= freed_total;

    wire [8:0] freed_since_init = freed_total - freed_base;

    // Receiver, session and transmitter
    wire        ack_received;
    wire        retry_received;
    wire [3:0]  received_number;
    wire        link_init_request;
    wire [3:0]  expected;
    wire        ack_request;
    wire        ack_sent;
    wire        nak_owed;
    wire        nak_reject;
    wire        nak_toggle;
    wire        nak_sent;
    wire        receive_open;
    wire        in_session;
    wire        link_init_owed;
    wire [5:0]  session_epoch;
    wire        up_toggle;
    wire        down_toggle;
    wire        reject_toggle;
    wire [15:0] count_event;

    link_receiver receiver (
        .clk                   (clk_link),
        .reset                 (link_restart),
        .power_on_reset        (link_power_on),
        .entry_valid           (entry_valid),
        .entry_data            (entry_data),
        .entry_pop             (entry_pop),
        .orphan                (orphan_sync),
        .receive_open          (receive_open),
        .ingress_ready         (ingress_ready),
        .ingress_write         (ingress_write),
        .ingress_data          (ingress_write_data),
        .completion_ready      (completion_ready),
        .completion_write      (completion_write),
        .completion_data       (completion_write_data),
        .freed_changed         (freed_changed),
        .ack_received          (ack_received),
        .retry_received        (retry_received),
        .received_number       (received_number),
        .link_init_request     (link_init_request),
        .expected              (expected),
        .ack_request           (ack_request),
        .ack_sent              (ack_sent),
        .nak_owed              (nak_owed),
        .nak_reject            (nak_reject),
        .nak_toggle            (nak_toggle),
        .nak_sent              (nak_sent),
        .reject_toggle         (reject_toggle),
        .count_accepted        (count_event[0]),
        .count_check_error     (count_event[1]),
        .count_type_error      (count_event[2]),
        .count_sequence_discard(count_event[3])
    );

    link_session session (
        .clk                    (clk_link),
        .reset                  (link_restart),
        .power_on_reset         (link_power_on),
        .link_init_request      (link_init_request),
        .aligned                (aligned && clock_seen),
        .link_down              (link_down),
        .core_in_reset          (core_in_reset),
        .grant                  (grant_sync),
        .grant_epoch            (epoch_sync),
        .up_toggle              (up_toggle),
        .down_toggle            (down_toggle),
        .in_session             (in_session),
        .receive_open           (receive_open),
        .link_init_owed         (link_init_owed),
        .link_init_sent         (link_init_sent),
        .epoch                  (session_epoch),
        .count_link_init_request(count_event[10]),
        .count_down             (count_event[12])
    );

    assign link_up = in_session;

    // Frame FIFO from the assemblers, kept across a link reset so the
    // transmitter can flush it
    wire         frames_valid;
    wire [130:0] frames_data;
    wire         frames_pop;
    wire         frame_write_ready;
    wire [4:0]   frame_write_count;

    async_fifo #(.WIDTH(131), .DEPTH_LOG2(4)) frame_fifo (
        .write_clk  (clk_core),
        .write_reset(core_power_on_reset),
        .write_valid(frame_valid && !core_reset),
        .write_data ({frame_kind, frame_core, frame_payload}),
        .write_ready(frame_write_ready),
        .write_count(frame_write_count),
        .read_clk   (clk_link),
        .read_reset (link_power_on),
        .read_valid (frames_valid),
        .read_data  (frames_data),
        .read_pop   (frames_pop),
        .read_count (frame_read_count)
    );

    assign frame_ready      = frame_write_ready && !core_reset;
    assign frame_fifo_empty = frame_write_count == 5'd0;

    wire [7:0] taken_gray;

    link_transmitter transmitter (
        .clk                (clk_link),
        .reset              (link_restart),
        .power_on_reset     (link_power_on),
        .fifo_valid         (frames_valid && !link_restart),
        .fifo_data          (frames_data),
        .fifo_pop           (frames_pop),
        .in_session         (in_session),
        .link_init_owed     (link_init_owed),
        .link_init_sent     (link_init_sent),
        .epoch              (session_epoch),
        .expected           (expected),
        .free_slots         (free_slots),
        .freed              (freed_since_init),
        .ack_request        (ack_request),
        .ack_sent           (ack_sent),
        .nak_owed           (nak_owed),
        .nak_reject         (nak_reject),
        .nak_toggle         (nak_toggle),
        .nak_sent           (nak_sent),
        .ack_received       (ack_received),
        .retry_received     (retry_received),
        .received_number    (received_number),
        .tx_word            (tx_word),
        .frames_taken       (taken_gray),
        .count_strobe       ({count_event[9], count_event[7:4]})
    );

    // Find the edges of the link levels. The offset is taken once aligned
    // has been high for two cycles, when its synchronized copy has settled.
    reg       aligned_last;
    reg       clock_seen_last;
    reg       link_down_last;
    reg [1:0] alignment_offset;

    always @(posedge clk_link) begin
        aligned_last    <= aligned;
        clock_seen_last <= clock_seen;
        link_down_last  <= link_down;
        if (link_power_on)
            alignment_offset <= 2'd0;
        else if (aligned && aligned_last)
            alignment_offset <= offset_sync;
    end

    assign count_event[8]  = retry_received;
    assign count_event[11] = link_init_sent;
    assign count_event[13] = link_down && !link_down_last;
    assign count_event[14] = aligned_last && !aligned;
    assign count_event[15] = clock_seen_last && !clock_seen;

    // Count link events and carry them to the core registers
    wire [31:0] link_status = {12'd0, expected, 2'd0, session_epoch, alignment_offset,
                               reject_toggle, link_down, receive_open, in_session, clock_seen,
                               aligned};
    wire [31:0] link_credits = {7'd0, freed_since_init, 7'd0, free_slots};

    link_counters #(.COUNTERS(16)) counters (
        .clk           (clk_link),
        .power_on_reset(link_power_on),
        .events        (count_event),
        .status        (link_status),
        .credits       (link_credits),
        .request       (counter_request),
        .item          (counter_item),
        .acknowledge   (counter_acknowledge)
    );

    // Cross the session toggles and taken counts into the core
    wire up_sync;
    wire down_sync;
    reg  up_seen;
    reg  down_seen;

    sync_bits #(.WIDTH(10)) link_levels (
        .clk(clk_core),
        .d  ({up_toggle, down_toggle, taken_gray}),
        .q  ({up_sync, down_sync, frames_taken})
    );

    // Follow the toggles silently while the core is in reset
    always @(posedge clk_core) begin
        up_seen      <= up_sync;
        down_seen    <= down_sync;
        session_up   <= !core_reset && up_sync != up_seen;
        session_down <= !core_reset && down_sync != down_seen;
    end

endmodule

`default_nettype wire

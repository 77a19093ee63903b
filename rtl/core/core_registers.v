// Core configuration registers
`default_nettype none

module core_registers (
    input  wire          clk,
    input  wire          reset,
    input  wire          power_on_reset,

    input  wire          reg_valid,
    output reg           reg_ready,
    input  wire          reg_write,
    input  wire [11:0]   reg_address,
    input  wire [31:0]   reg_write_data,
    output reg  [31:0]   reg_read_data,

    output reg  [127:0]  queue_priority,
    output reg  [1023:0] queue_mask,
    output reg  [63:0]   inflight_limit,
    output reg  [13:0]   spill_threshold,
    output reg  [13:0]   refill_threshold,
    output wire          profile_write,
    output wire [2:0]    profile_number,
    output wire [24:0]   profile_data,
    output wire          queue_profile_write,
    output wire [2:0]    queue_profile_word,
    output reg  [23:0]   queue_profile_data,
    output reg  [13:0]   slot_limit,
    output reg           interrupt_request,

    input  wire [13:0]   shaped_events,
    input  wire          above_limit,
    input  wire          shaper_hold,

    input  wire [13:0]   free_slots,
    input  wire [63:0]   orphan,
    input  wire [3:0]    link_down,
    input  wire [17:0]   held_events,

    input  wire          mask_write_hold,
    input  wire [1:0]    spill_mode,
    input  wire [17:0]   spill_events,
    input  wire [14:0]   parking_used,
    input  wire          sram_calibrated,
    input  wire          sram_calibration_failed,
    input  wire [3:0]    sram_read_latency,

    input  wire [3:0]    count_enqueued,
    input  wire          count_refilled,
    input  wire          count_spilled,
    input  wire          count_corrected,
    input  wire          count_uncorrectable,
    input  wire          count_mismatch,
    input  wire          count_stale,
    input  wire [3:0]    count_returned,
    input  wire          count_parked,
    input  wire          count_unparked,
    input  wire          count_restart
);

    // Register addresses
    localparam [11:0] SPILL_THRESHOLD  = 12'h040;
    localparam [11:0] REFILL_THRESHOLD = 12'h041;
    localparam [11:0] INTERRUPT_STATUS = 12'h050;
    localparam [11:0] INTERRUPT_ENABLE = 12'h051;
    localparam [11:0] FREE_SLOTS       = 12'h060;
    localparam [11:0] ORPHAN_LOW       = 12'h061;
    localparam [11:0] ORPHAN_HIGH      = 12'h062;
    localparam [11:0] SPILL_STATUS     = 12'h063;
    localparam [11:0] SPILL_EVENTS     = 12'h064;
    localparam [11:0] SHAPER_STATUS    = 12'h065;
    localparam [11:0] SLOT_LIMIT       = 12'h032;
    localparam [11:0] COUNTERS         = 12'h080;
    localparam        COUNTER_COUNT    = 15;
    localparam        DISCARDED        = 11;
    localparam        RETURNED         = 10;
    localparam        OTHER_COUNT      = 10 + COUNTER_COUNT;

    // Select one of the other registers, status words first and then counters
    function [OTHER_COUNT-1:0] other_select;
        input [11:0] address;
        integer i;
        begin
            other_select = {OTHER_COUNT{1'b0}};
            other_select[0] = address == SPILL_THRESHOLD;
            other_select[1] = address == REFILL_THRESHOLD;
            other_select[2] = address == INTERRUPT_STATUS;
            other_select[3] = address == INTERRUPT_ENABLE;
            other_select[4] = address == FREE_SLOTS;
            other_select[5] = address == ORPHAN_LOW;
            other_select[6] = address == ORPHAN_HIGH;
            other_select[7] = address == SPILL_STATUS;
            other_select[8] = address == SPILL_EVENTS;
            other_select[9] = address == SHAPER_STATUS;
            for (i = 0; i < COUNTER_COUNT; i = i + 1)
                other_select[10 + i] = address == COUNTERS + i[11:0];
        end
    endfunction

    // Accept a request, act on it in the next cycle and answer in the one after
    reg        access;
    reg        answer;
    reg        access_write;
    reg [11:0] access_address;
    reg [31:0] access_data;
    reg        access_priority;
    reg        access_mask;
    reg        access_limit;
    reg        access_image;
    reg        access_shaper_queue;
    reg        access_shaper_profile;
    reg        access_slot_limit;
    reg [OTHER_COUNT-1:0] access_other;

    // Clear the shaper's copies of its registers after power-on, one word a
    // cycle, and take no request until that is done
    reg [3:0] shaper_clear;

    always @(posedge clk)
        if (power_on_reset)
            shaper_clear <= 4'd8;
        else if (shaper_clear != 4'd0)
            shaper_clear <= shaper_clear - 4'd1;

    wire clearing = shaper_clear != 4'd0;
    wire in_reset = reset || power_on_reset || clearing;

    always @(posedge clk) begin
        if (in_reset) begin
            access    <= 1'b0;
            answer    <= 1'b0;
            reg_ready <= 1'b0;
        end else begin
            access    <= reg_valid && !access && !answer && !reg_ready;
            answer    <= access;
            reg_ready <= answer;
        end
        if (reg_valid && !access && !answer && !reg_ready) begin
            access_write    <= reg_write;
            access_address  <= reg_address;
            access_data     <= reg_write_data;
            access_priority <= reg_address[11:2] == 10'h000;
            access_mask     <= reg_address >= 12'h010 && reg_address <= 12'h02F;
            access_limit    <= reg_address[11:1] == 11'h018;
            access_image    <= reg_address[11:2] == 10'h002;
            access_shaper_queue   <= reg_address[11:4] == 8'h00 && reg_address[2];
            access_shaper_profile <= reg_address[11:3] == 9'h007 && reg_address[2:0] != 3'd0;
            access_slot_limit     <= reg_address == SLOT_LIMIT;
            access_other    <= other_select(reg_address);
        end
        if (power_on_reset)
            access_data <= 32'd0;
    end

    wire write_strobe = access && access_write;

    // Decode the configuration words. The decode is registered with the
    // address, because it sets the byte enables of the read-back RAM and was
    // the worst clk_core path of a routed run.
    wire [5:0] word          = access_address[5:0];
    wire       priority_word = access_priority;
    wire       mask_word     = access_mask;
    wire [4:0] mask_index    = word[4:0] - 5'h10;
    wire       limit_word    = access_limit;
    wire       config_word   = priority_word || mask_word || limit_word || access_shaper_queue ||
                               access_shaper_profile || access_slot_limit;

    // Pass shaper writes to the shaper's own copies
    integer f;

    assign profile_write       = (write_strobe && access_shaper_profile) || clearing;
    assign profile_number      = clearing ? shaper_clear[2:0] : access_address[2:0];
    assign profile_data        = {access_data[28:24], access_data[19:0]};
    assign queue_profile_write = (write_strobe && access_shaper_queue) || clearing;
    assign queue_profile_word  = clearing ? shaper_clear[2:0] : {access_address[3], access_address[1:0]};

    always @* begin
        for (f = 0; f < 8; f = f + 1)
            queue_profile_data[3 * f +: 3] = access_data[4 * f +: 3];
    end

    // Clamp an in-flight limit to 1 to 8
    function [3:0] clamp_limit;
        input [3:0] value;
        begin
            if (value == 4'd0)
                clamp_limit = 4'd1;
            else if (value > 4'd8)
                clamp_limit = 4'd8;
            else
                clamp_limit = value;
        end
    endfunction

    reg [31:0] clamped_limits;
    integer n;

    always @* begin
        for (n = 0; n < 8; n = n + 1)
            clamped_limits[4*n +: 4] = clamp_limit(access_data[4*n +: 4]);
    end

    // Configuration, cleared by power-on only
    reg [1023:0] mask_written;
    reg [31:0]   interrupt_enable;
    integer w;

    always @(posedge clk) begin
        if (power_on_reset) begin
            queue_priority   <= 128'd0;
            mask_written     <= {1024{1'b1}};
            inflight_limit   <= {16{4'd4}};
            spill_threshold  <= 14'd256;
            refill_threshold <= 14'd4096;
            slot_limit       <= 14'd4096;
            interrupt_enable <= 32'h0000_007F;
        end else if (write_strobe) begin
            for (w = 0; w < 4; w = w + 1)
                if (priority_word && word[1:0] == w[1:0])
                    queue_priority[32*w +: 32] <= access_data;
            for (w = 0; w < 32; w = w + 1)
                if (mask_word && mask_index == w[4:0])
                    mask_written[32*w +: 32] <= access_data;
            for (w = 0; w < 2; w = w + 1)
                if (limit_word && word[0] == w[0])
                    inflight_limit[32*w +: 32] <= clamped_limits;
            if (access_address == SPILL_THRESHOLD)
                spill_threshold <= access_data[13:0];
            if (access_address == REFILL_THRESHOLD)
                refill_threshold <= access_data[13:0];
            if (access_slot_limit)
                slot_limit <= access_data[13:0];
            if (access_address == INTERRUPT_ENABLE)
                interrupt_enable <= access_data & 32'h0000_007F;
        end
    end

    // Pass the queue masks on while no parking pass runs
    // A pass lasts far longer than the bridge waits for an answer, so a mask
    // write is answered at once and the scheduler sees it after the pass.
    always @(posedge clk) begin
        if (power_on_reset)
            queue_mask <= {1024{1'b1}};
        else if (!mask_write_hold)
            queue_mask <= mask_written;
    end

    // Keep a RAM copy of the wide configuration for reading back. A word reads its
    // reset value until it is first written, so the copy needs no clearing.
    reg [31:0] readback [0:63];
    reg [63:0] written;

    always @(posedge clk) begin
        if (write_strobe && config_word)
            readback[word] <= limit_word ? clamped_limits : access_data;
        if (power_on_reset)
            written <= 64'd0;
        else if (write_strobe && config_word)
            written[word] <= 1'b1;
    end

    // Collect interrupt events. Orphan and link-down inputs count when they rise, so a
    // level input can be cleared while it stays high. A new event wins over a clear in
    // the same cycle.
    reg [63:0] orphan_seen;
    reg [3:0]  link_down_seen;
    reg [31:0] interrupt_status;

    wire [31:0] interrupt_events = {25'd0, count_stale, count_uncorrectable, |(orphan & ~orphan_seen),
                                    link_down & ~link_down_seen};

    always @(posedge clk) begin
        if (power_on_reset) begin
            orphan_seen      <= 64'd0;
            link_down_seen   <= 4'd0;
            interrupt_status <= 32'd0;
        end else begin
            orphan_seen    <= orphan;
            link_down_seen <= link_down;
            if (write_strobe && access_address == INTERRUPT_STATUS)
                interrupt_status <= (interrupt_status & ~access_data) | interrupt_events;
            else
                interrupt_status <= interrupt_status | interrupt_events;
        end
    end

    // Register the request, because it crosses to clk_mgmt as a level and an
    // unregistered OR can glitch when two bits change in one cycle
    always @(posedge clk)
        interrupt_request <= |(interrupt_status & interrupt_enable);

    // Count events. A write clears a counter to the count of its own cycle, so no event
    // is lost. The discarded count survives a core reset and adds the held events at its
    // first cycle.
    wire [COUNTER_COUNT-1:0] counter_events = {count_restart, count_unparked, count_parked, 1'b0, 1'b0,
                                               count_stale, count_mismatch, count_uncorrectable,
                                               count_corrected, count_spilled, count_refilled,
                                               count_enqueued};
    reg  [31:0] counter [0:COUNTER_COUNT-1];
    reg  [31:0] discarded_count;
    reg         reset_seen;
    integer c;
    integer k;

    always @(posedge clk) begin
        for (k = 0; k < COUNTER_COUNT; k = k + 1) begin
            if (k != DISCARDED) begin
                if (reset)
                    counter[k] <= 32'd0;
                else if (k == RETURNED && write_strobe && access_address == COUNTERS + k[11:0])
                    counter[k] <= {28'd0, count_returned};
                else if (k == RETURNED)
                    counter[k] <= counter[k] + {28'd0, count_returned};
                else if (write_strobe && access_address == COUNTERS + k[11:0])
                    counter[k] <= {31'd0, counter_events[k]};
                else
                    counter[k] <= counter[k] + {31'd0, counter_events[k]};
            end
        end
    end

    always @(posedge clk) begin
        if (power_on_reset) begin
            discarded_count <= 32'd0;
            reset_seen      <= 1'b0;
        end else begin
            reset_seen <= reset;
            if (reset && !reset_seen)
                discarded_count <= discarded_count + {14'd0, held_events};
            else if (write_strobe && access_address == COUNTERS + DISCARDED)
                discarded_count <= 32'd0;
        end
    end

    // Give the reset value of a configuration word
    function [31:0] default_word;
        input [5:0] index;
        begin
            if (index[5:4] == 2'b01 || index[5:4] == 2'b10)
                default_word = 32'hFFFF_FFFF;
            else if (index == 6'h30 || index == 6'h31)
                default_word = 32'h4444_4444;
            else if (index == 6'h32)
                default_word = 32'd4096;
            else
                default_word = 32'd0;
        end
    endfunction

    // Look up whether the word was written, and its reset value, with the
    // address. The copy's state cannot change between the request and the
    // access, because a write changes it only in its own access cycle.
    reg        access_written;
    reg [31:0] access_default;

    always @(posedge clk) begin
        if (reg_valid && !access && !answer && !reg_ready) begin
            access_written <= written[reg_address[5:0]];
            access_default <= default_word(reg_address[5:0]);
        end
    end

    // Read in two steps, the configuration copy and the other registers apart.
    // The other registers are selected by bits decoded with the address,
    // because the decode and the multiplexer over inputs from the whole core
    // did not fit one cycle on every seed.
    reg [31:0] config_read;
    reg [31:0] other_read;
    reg [31:0] other_word;
    reg [31:0] other_value [0:OTHER_COUNT-1];

    always @* begin
        other_value[0] = {18'd0, spill_threshold};
        other_value[1] = {18'd0, refill_threshold};
        other_value[2] = interrupt_status;
        other_value[3] = interrupt_enable;
        other_value[4] = {18'd0, free_slots};
        other_value[5] = orphan[31:0];
        other_value[6] = orphan[63:32];
        other_value[7] = {1'b0, parking_used, 4'd0, sram_read_latency,
                          2'd0, sram_calibration_failed, sram_calibrated,
                          1'b0, mask_write_hold, spill_mode};
        other_value[8] = {14'd0, spill_events};
        other_value[9] = {14'd0, shaper_hold, above_limit, 2'd0, shaped_events};
        for (c = 0; c < COUNTER_COUNT; c = c + 1)
            if (c != DISCARDED)
                other_value[10 + c] = counter[c];
        other_value[10 + DISCARDED] = discarded_count;

        other_word = 32'd0;
        for (c = 0; c < OTHER_COUNT; c = c + 1)
            if (access_other[c])
                other_word = other_word | other_value[c];
    end

    // Image identifier, in a block RAM that the flash flow rewrites
    wire [31:0] image_word;
    reg         image_read;

    image_rom image (
        .clk     (clk),
        .enable  (access),
        .address (access_address[8:0]),
        .data    (image_word)
    );

    always @(posedge clk) begin
        if (access) begin
            config_read <= !config_word ? 32'd0 : access_written ? readback[word] : access_default;
            other_read  <= other_word;
            image_read  <= access_image;
        end
        if (answer)
            reg_read_data <= config_read | other_read | (image_read ? image_word : 32'd0);
    end

endmodule

`default_nettype wire

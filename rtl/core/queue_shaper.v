// Queue rate shaper
`default_nettype none

module queue_shaper (
    input  wire         clk,
    input  wire         reset,

    input  wire [5:0]   judge_queue,
    output reg          judged_allow,
    input  wire         served,
    input  wire [1:0]   served_port,
    input  wire [5:0]   served_queue,

    input  wire [3:0]   resp_valid,
    input  wire [3:0]   resp_count,
    input  wire [5:0]   resp_queue,

    input  wire         profile_write,
    input  wire [2:0]   profile_number,
    input  wire [24:0]  profile_data,
    input  wire         queue_profile_write,
    input  wire [2:0]   queue_profile_word,
    input  wire [23:0]  queue_profile_data,
    input  wire [13:0]  slot_limit,
    input  wire [1:0]   spill_mode,

    input  wire         held_add,
    input  wire [3:0]   held_sub,
    input  wire [5:0]   enq_queue,
    output wire         enq_shaped,

    input  wire [63:0]  orphan,
    output wire [63:0]  link_orphan,
    output reg  [63:0]  mark,
    output wire         debit_marked,
    output reg  [7:0]   landed_word,
    output reg  [7:0]   landed_lane,
    output reg  [13:0]  held_events,
    output reg          above_limit,
    output reg          hold
);

    integer i;

    // Round counter. Even cycles visit queue R/2, odd cycles apply debits.
    reg [6:0] round_cycle;
    reg       clearing;
    reg       bank;

    always @(posedge clk) begin
        if (reset) begin
            round_cycle <= 7'd0;
            clearing    <= 1'b1;
            bank        <= 1'b0;
        end else begin
            round_cycle <= round_cycle + 7'd1;
            if (round_cycle == 7'd127)
                clearing <= 1'b0;
            if (round_cycle == 7'd126)
                bank <= ~bank;
        end
    end

    wire       visit_cycle = !round_cycle[0];
    wire [5:0] visit_queue = round_cycle[6:1];

    // Configuration copies. They are cleared by writes from the register
    // file after power-on, and start at zero after configuration.
    reg [23:0] configured_memory [0:7];
    reg [8:0]  profile_memory    [0:7];
    reg [15:0] fraction_memory   [0:7];
    reg [15:0] accumulator_memory [0:7];
    reg        carry_memory      [0:15];

    initial begin : clear_configuration
        integer k;

        for (k = 0; k < 8; k = k + 1) begin
            configured_memory[k]  = 24'd0;
            profile_memory[k]     = 9'd0;
            fraction_memory[k]    = 16'd0;
            accumulator_memory[k] = 16'd0;
        end
        for (k = 0; k < 16; k = k + 1)
            carry_memory[k] = 1'b0;
    end

    always @(posedge clk) begin
        if (queue_profile_write)
            configured_memory[queue_profile_word] <= queue_profile_data;
        if (profile_write) begin
            profile_memory[profile_number]  <= {profile_data[24:20], profile_data[19:16]};
            fraction_memory[profile_number] <= profile_data[15:0];
        end
    end

    // Advance profile p's accumulator in cycle p of the round, into the
    // carry bank of the next round
    wire [2:0]  advance_profile = round_cycle[2:0];
    wire        advance         = round_cycle[6:3] == 4'd0;
    wire [16:0] advance_sum     = {1'b0, accumulator_memory[advance_profile]} +
                                  {1'b0, fraction_memory[advance_profile]};

    always @(posedge clk) begin
        if (advance) begin
            accumulator_memory[advance_profile] <= advance_sum[15:0];
            carry_memory[{~bank, advance_profile}] <= advance_sum[16];
        end
    end

    // Read the next queue's index in the visit before it
    reg [2:0] visit_index;
    wire [5:0]  next_queue = visit_queue + 6'd1;
    wire [23:0] next_word  = configured_memory[next_queue[5:3]];

    always @(posedge clk)
        if (visit_cycle)
            visit_index <= next_word[3 * next_queue[2:0] +: 3];

    // Read its profile in the cycle before its visit
    reg [4:0] visit_cap;
    reg [4:0] visit_depth;
    reg       visit_empty;

    wire [8:0] next_profile = profile_memory[visit_index];
    wire       next_carry   = carry_memory[{bank, visit_index}];
    wire [4:0] next_yield   = {1'b0, next_profile[3:0]} + {4'd0, next_carry};
    wire [4:0] next_depth   = next_profile[8:4];

    wire       next_deep = next_depth > next_yield;
    wire [4:0] next_cap  = next_deep ? next_depth : next_yield + 5'd1;
    wire [4:0] next_room = next_deep ? next_depth - next_yield : 5'd1;

    always @(posedge clk) begin
        if (!visit_cycle) begin
            visit_depth <= next_depth;
            visit_empty <= next_depth == 5'd0;
            visit_cap   <= next_cap;
        end
    end

    // Debit FIFO, four entries of queue and count
    reg [9:0] debit_memory [0:3];
    reg [2:0] debit_write;
    reg [2:0] debit_read;
    reg [3:0] debit_due;

    wire       debit_push  = |(resp_valid & debit_due);
    wire [9:0] debit_head  = debit_memory[debit_read[1:0]];

    always @(posedge clk)
        if (debit_push)
            debit_memory[debit_write[1:0]] <= {resp_queue, resp_count};

    // Choose the next cycle's update a cycle ahead and read its state then.
    // The update of this cycle lands at its end, so a next update of the
    // same queue takes this one's result instead of the memory's.
    wire [6:0] round_next    = reset ? 7'd0 : round_cycle + 7'd1;
    wire       clearing_next = reset || (clearing && round_cycle != 7'd127);
    wire       waiting_next  = debit_write != debit_read || debit_push;
    wire [9:0] head_next     = debit_write != debit_read ? debit_head : {resp_queue, resp_count};
    wire       visit_next    = !round_next[0];
    wire       debit_next    = round_next[0] && waiting_next && !clearing_next;
    wire [5:0] queue_next    = visit_next ? round_next[6:1] : head_next[9:4];

    (* no_rw_check *)
    reg [10:0] state_memory [0:63];

    initial begin : clear_state
        integer k;

        for (k = 0; k < 64; k = k + 1)
            state_memory[k] = 11'd0;
    end

    reg        op_write;
    reg        op_visit;
    reg [5:0]  op_queue;
    reg [5:0]  op_addend;
    reg [6:0]  op_addend_less;
    reg [4:0]  op_room;
    reg [10:0] op_read;
    reg        op_bypass;
    reg [10:0] last_state;

    wire [10:0] new_state;

    always @(posedge clk) begin
        op_write   <= visit_next || debit_next;
        op_visit   <= visit_next;
        op_queue   <= queue_next;
        op_addend  <= visit_next ? {1'b0, next_yield} : -{2'b00, head_next[3:0]};
        op_addend_less <= visit_next ? {3'd0, next_profile[3:0]} - {6'd0, !next_carry}
                                     : {3'b111, ~head_next[3:0]};
        op_room    <= next_room;
        op_read    <= state_memory[queue_next];
        op_bypass  <= op_write && queue_next == op_queue;
        last_state <= new_state;
    end

    wire debit_apply = op_write && !op_visit;

    // Name the queue of each applied debit, a cycle later, for its pending
    // mark in the queue lists
    always @(posedge clk) begin
        landed_word <= (debit_apply && !reset) ? 8'd1 << op_queue[5:3] : 8'd0;
        landed_lane <= 8'd1 << op_queue[2:0];
    end

    always @(posedge clk) begin
        if (reset) begin
            debit_write <= 3'd0;
            debit_read  <= 3'd0;
        end else begin
            if (debit_push)
                debit_write <= debit_write + 3'd1;
            if (debit_apply)
                debit_read <= debit_read + 3'd1;
        end
    end

    // Update the state. Bit 9 flips with every debit, against the pop
    // toggles below.
    wire [10:0] op_state    = op_bypass ? last_state : op_read;
    wire       held_before  = op_state[10];
    wire       debit_toggle = op_state[9];
    wire [2:0] applied      = op_state[8:6];
    wire [5:0] count        = op_state[5:0];

    // A refill passes the cap when the count is above the cap less the yield
    wire        join_profile = visit_index != applied;
    wire [5:0]  sum          = count + op_addend;
    wire        over_cap     = !count[5] && count[4:0] > op_room;
    wire [5:0]  refilled     = over_cap ? {1'b0, visit_cap} : sum;

    // Test the sum for a token on a second carry chain, count + addend - 1
    // not negative, so that the marks need not wait for the sum's own bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire [6:0]  trial        = {count[5], count} + op_addend_less;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        sum_token    = !trial[6];

    reg  [5:0] new_count;
    reg  [2:0] new_applied;

    always @* begin
        if (clearing) begin
            new_count   = 6'd0;
            new_applied = 3'd0;
        end else if (!op_visit) begin
            new_count   = sum;
            new_applied = applied;
        end else if (join_profile) begin
            new_count   = {1'b0, visit_depth};
            new_applied = visit_index;
        end else begin
            new_count   = refilled;
            new_applied = applied;
        end
    end

    wire new_toggle = !clearing && (debit_toggle ^ debit_apply);
    wire new_shaped = new_applied != 3'd0;
    wire join_mark  = visit_index == 3'd0 || !visit_empty;

    reg new_token;
    reg new_mark;

    always @* begin
        if (clearing) begin
            new_token = 1'b0;
            new_mark  = 1'b1;
        end else if (op_visit && join_profile) begin
            new_token = !visit_empty;
            new_mark  = join_mark;
        end else if (op_visit) begin
            new_token = over_cap || sum_token;
            new_mark  = applied == 3'd0 || over_cap || sum_token;
        end else begin
            new_token = sum_token;
            new_mark  = applied == 3'd0 || sum_token;
        end
    end

    // Hold at a visit on the count before the refill, and let a debit only
    // set the bit, so that a backlogged queue stays held for whole rounds
    wire applied_shaped = applied != 3'd0;
    wire count_empty    = count[5] || count == 6'd0;
    wire sum_empty      = !sum_token;
    wire visit_held     = join_profile ? visit_index != 3'd0 && visit_empty
                                       : applied_shaped && count_empty;
    wire debit_held     = held_before || (hold && applied_shaped && sum_empty);

    reg new_held;

    always @* begin
        if (clearing)
            new_held = 1'b0;
        else if (op_visit)
            new_held = hold && visit_held;
        else
            new_held = debit_held;
    end

    assign new_state = {new_held, new_toggle, new_applied, new_count};

    always @(posedge clk)
        if (op_write)
            state_memory[op_queue] <= new_state;

    // Keep copies of the shaped and token bits and the debit toggle for the
    // pop judgement, and of the shaped bit for the enqueue
    reg [2:0] judge_memory   [0:63];
    reg       enqueue_memory [0:63];

    initial begin : clear_copies
        integer k;

        for (k = 0; k < 64; k = k + 1) begin
            judge_memory[k]   = 3'd0;
            enqueue_memory[k] = 1'b0;
        end
    end

    always @(posedge clk)
        if (op_write) begin
            judge_memory[op_queue]   <= {new_toggle, new_shaped, new_token};
            enqueue_memory[op_queue] <= new_shaped;
        end

    assign enq_shaped = enqueue_memory[enq_queue];

    // Keep each queue's mark and held bit in the lane of its low three
    // bits, so that a refresh reads the eight queues of a word at once
    reg         refresh;
    reg  [2:0]  refresh_word;
    wire [15:0] refresh_lanes;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            reg [1:0] bits [0:7];

            initial begin : clear_lane
                integer k;

                for (k = 0; k < 8; k = k + 1)
                    bits[k] = 2'b10;
            end

            always @(posedge clk)
                if (op_write && op_queue[2:0] == lane)
                    bits[op_queue[5:3]] <= {new_mark, new_held};

            assign refresh_lanes[2 * lane +: 2] = bits[refresh_word];
        end
    endgenerate

    // Refresh the marks and held bits of the word written a cycle before
    reg [63:0] held;

    initial begin
        mark = {64{1'b1}};
        held = 64'd0;
    end

    always @(posedge clk) begin
        refresh      <= op_write && !reset;
        refresh_word <= op_queue[5:3];
    end

    always @(posedge clk) begin : refresh_bits
        integer word, bit_index;

        for (word = 0; word < 8; word = word + 1)
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                if (refresh && refresh_word == word[2:0]) begin
                    mark[8 * word + bit_index] <= refresh_lanes[2 * bit_index + 1];
                    held[8 * word + bit_index] <= refresh_lanes[2 * bit_index];
                end
    end

    assign link_orphan = orphan | held;

    // Judge a pop on the state at the start of the cycle after its grant.
    // A pending debit shows as a pop toggle that differs from the queue's
    // debit toggle, so that each memory has one writer.
    reg pop_toggle [0:63];
    reg judged_shaped;
    reg judged_toggle;

    initial begin : clear_toggles
        integer k;

        for (k = 0; k < 64; k = k + 1)
            pop_toggle[k] = 1'b0;
    end

    wire [2:0] judge_state   = judge_memory[judge_queue];
    wire       judge_pending = pop_toggle[judge_queue] ^ judge_state[2];

    always @(posedge clk) begin
        judged_allow  <= !judge_state[1] || (judge_state[0] && !judge_pending);
        judged_shaped <= judge_state[1];
        judged_toggle <= pop_toggle[judge_queue];
    end

    wire       mark_pending = served && judged_shaped;

    assign debit_marked = mark_pending;
    wire       toggle_write = mark_pending || clearing;
    wire [5:0] toggle_queue = clearing ? op_queue : served_queue;
    wire       toggle_value = !clearing && !judged_toggle;

    always @(posedge clk)
        if (toggle_write)
            pop_toggle[toggle_queue] <= toggle_value;

    // Mark each port whose served pop is to be debited at its response
    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1)
            if (reset || resp_valid[i])
                debit_due[i] <= 1'b0;
            else if (mark_pending && served_port == i[1:0])
                debit_due[i] <= 1'b1;
    end

    // Count the events held by shaped queues
    wire [4:0] held_change = {4'd0, held_add} - {1'b0, held_sub};

    // Register the spill's mode and the limit compare before they join, to
    // keep the spill unit's paths short
    reg spill_busy;

    always @(posedge clk) begin
        if (reset) begin
            held_events <= 14'd0;
            above_limit <= 1'b0;
            spill_busy  <= 1'b0;
            hold        <= 1'b0;
        end else begin
            held_events <= held_events + {{9{held_change[4]}}, held_change};
            above_limit <= held_events > slot_limit;
            spill_busy  <= spill_mode != 2'd0;
            hold        <= above_limit || spill_busy;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!reset) begin
            if (debit_push && debit_write - debit_read == 3'd4) begin
                $display("ERROR: queue_shaper: debit FIFO overflow");
                $stop;
            end
            if (debit_apply && !clearing && $signed(new_count) < -6'sd8) begin
                $display("ERROR: queue_shaper: count of queue %0d below -8", op_queue);
                $stop;
            end
            if ({1'b0, held_events} + {14'd0, held_add} < {11'd0, held_sub}) begin
                $display("ERROR: queue_shaper: held count below zero");
                $stop;
            end
        end
    end
`endif

endmodule

`default_nettype wire

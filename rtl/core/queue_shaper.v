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

    input  wire         held_add,
    input  wire [3:0]   held_sub,
    input  wire [5:0]   enq_queue,
    output wire         enq_shaped,

    input  wire [63:0]  orphan,
    output wire [63:0]  link_orphan,
    output reg  [63:0]  mark,
    output reg  [13:0]  held_events,
    output reg          above_limit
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
    reg [4:0] visit_yield;
    reg [4:0] visit_cap;
    reg [4:0] visit_depth;

    wire [8:0] next_profile = profile_memory[visit_index];
    wire [4:0] next_yield   = {1'b0, next_profile[3:0]} + {4'd0, carry_memory[{bank, visit_index}]};
    wire [4:0] next_depth   = next_profile[8:4];

    always @(posedge clk) begin
        if (!visit_cycle) begin
            visit_yield <= next_yield;
            visit_depth <= next_depth;
            visit_cap   <= next_depth > next_yield ? next_depth : next_yield + 5'd1;
        end
    end

    // Debit FIFO, four entries of queue and count
    reg [9:0] debit_memory [0:3];
    reg [2:0] debit_write;
    reg [2:0] debit_read;
    reg [3:0] debit_due;

    wire       debit_ready = debit_write != debit_read;
    wire       debit_push  = |(resp_valid & debit_due);
    wire       debit_apply = !visit_cycle && debit_ready && !clearing;
    wire [9:0] debit_head  = debit_memory[debit_read[1:0]];

    always @(posedge clk) begin
        if (debit_push)
            debit_memory[debit_write[1:0]] <= {resp_queue, resp_count};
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

    // Update one queue's state in each cycle, in place
    (* no_rw_check *)
    reg [8:0] state_memory [0:63];

    initial begin : clear_state
        integer k;

        for (k = 0; k < 64; k = k + 1)
            state_memory[k] = 9'd0;
    end

    wire [5:0] op_queue = visit_cycle ? visit_queue : debit_head[9:4];
    wire       op_write = visit_cycle || debit_apply;
    wire [8:0] op_state = state_memory[op_queue];
    wire [2:0] applied  = op_state[8:6];
    wire [5:0] count    = op_state[5:0];

    wire        join_profile = visit_index != applied;
    wire [6:0]  addend       = visit_cycle ? {2'b00, visit_yield} : -{3'b000, debit_head[3:0]};
    wire [6:0]  sum          = {count[5], count} + addend;
    wire        over_cap     = !sum[6] && sum[5:0] > {1'b0, visit_cap};
    wire [5:0]  refilled     = over_cap ? {1'b0, visit_cap} : sum[5:0];

    reg  [5:0] new_count;
    reg  [2:0] new_applied;

    always @* begin
        if (clearing) begin
            new_count   = 6'd0;
            new_applied = 3'd0;
        end else if (!visit_cycle) begin
            new_count   = sum[5:0];
            new_applied = applied;
        end else if (join_profile) begin
            new_count   = {1'b0, visit_depth};
            new_applied = visit_index;
        end else begin
            new_count   = refilled;
            new_applied = applied;
        end
    end

    wire new_shaped = new_applied != 3'd0;
    wire new_token  = !new_count[5] && new_count != 6'd0;
    wire new_mark   = !new_shaped || new_token;
    wire new_held   = above_limit && new_shaped && !new_token;

    always @(posedge clk)
        if (op_write)
            state_memory[op_queue] <= {new_applied, new_count};

    // Keep copies of the shaped and token bits for the pop judgement and the
    // enqueue, and of the marks for the eligibility vector, eight queues a
    // word
    reg [1:0] judge_memory   [0:63];
    reg       enqueue_memory [0:63];

    initial begin : clear_copies
        integer k;

        for (k = 0; k < 64; k = k + 1) begin
            judge_memory[k]   = 2'd0;
            enqueue_memory[k] = 1'b0;
        end
    end

    always @(posedge clk)
        if (op_write) begin
            judge_memory[op_queue]   <= {new_shaped, new_token};
            enqueue_memory[op_queue] <= new_shaped;
        end

    assign enq_shaped = enqueue_memory[enq_queue];

    // Each word holds the mark in bit 2j+1 and the held bit in bit 2j of
    // queue 8w+j, and is written one queue at a time
    reg [15:0] lane_memory [0:7];
    reg        refresh;
    reg [2:0]  refresh_word;

    initial begin : clear_lanes
        integer k;

        for (k = 0; k < 8; k = k + 1)
            lane_memory[k] = 16'hAAAA;
    end

    always @(posedge clk)
        if (op_write)
            lane_memory[op_queue[5:3]][2 * op_queue[2:0] +: 2] <= {new_mark, new_held};

    // Refresh the marks and held bits of the word written a cycle before
    reg [63:0] held;

    always @(posedge clk) begin
        refresh      <= op_write && !reset;
        refresh_word <= op_queue[5:3];
    end

    wire [15:0] refresh_lanes = lane_memory[refresh_word];

    always @(posedge clk) begin : refresh_bits
        integer word, bit_index;

        for (word = 0; word < 8; word = word + 1)
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                if (refresh && refresh_word == word[2:0]) begin
                    mark[8 * word + bit_index] <= refresh_lanes[2 * bit_index + 1];
                    held[8 * word + bit_index] <= refresh_lanes[2 * bit_index];
                end

        if (reset) begin
            mark <= {64{1'b1}};
            held <= 64'd0;
        end
    end

    assign link_orphan = orphan | held;

    // Judge a pop on the state at the start of the cycle after its grant.
    // Pending debits are kept as two toggles a queue, one flipped by served
    // pops and one by debits, so that each memory has one writer.
    reg pop_toggle   [0:63];
    reg debit_toggle [0:63];
    reg debit_copy   [0:63];
    reg judged_shaped;
    reg judged_toggle;

    initial begin : clear_toggles
        integer k;

        for (k = 0; k < 64; k = k + 1) begin
            pop_toggle[k]   = 1'b0;
            debit_toggle[k] = 1'b0;
            debit_copy[k]   = 1'b0;
        end
    end

    wire [1:0] judge_state   = judge_memory[judge_queue];
    wire       judge_pending = pop_toggle[judge_queue] ^ debit_copy[judge_queue];

    always @(posedge clk) begin
        judged_allow  <= !judge_state[1] || (judge_state[0] && !judge_pending);
        judged_shaped <= judge_state[1];
        judged_toggle <= pop_toggle[judge_queue];
    end

    wire       mark_pending  = served && judged_shaped;
    wire       toggle_write  = mark_pending || clearing;
    wire [5:0] toggle_queue  = clearing ? visit_queue : served_queue;
    wire       toggle_value  = !clearing && !judged_toggle;
    wire       debit_flip    = debit_apply || (clearing && visit_cycle);
    wire       debit_value   = !clearing && !debit_toggle[op_queue];

    always @(posedge clk) begin
        if (toggle_write)
            pop_toggle[toggle_queue] <= toggle_value;
        if (debit_flip) begin
            debit_toggle[op_queue] <= debit_value;
            debit_copy[op_queue]   <= debit_value;
        end
    end

    // Mark each port whose served pop is to be debited at its response
    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1)
            if (reset || resp_valid[i])
                debit_due[i] <= 1'b0;
            else if (mark_pending && served_port == i[1:0])
                debit_due[i] <= 1'b1;
    end

    // Count the events held by shaped queues
    always @(posedge clk) begin
        if (reset) begin
            held_events <= 14'd0;
            above_limit <= 1'b0;
        end else begin
            held_events <= held_events + {13'd0, held_add} - {10'd0, held_sub};
            above_limit <= held_events > slot_limit;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!reset) begin
            if (debit_push && debit_write - debit_read == 3'd4) begin
                $display("ERROR: queue_shaper: debit FIFO overflow");
                $stop;
            end
            if (op_write && !clearing && !visit_cycle && $signed(new_count) < -6'sd8) begin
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

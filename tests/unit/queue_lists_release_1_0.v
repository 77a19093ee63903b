// Queue lists of release 1.0, reference for the rate shaper testbench
`default_nettype none

// Copied unchanged from rtl/core/queue_lists.v at the release 1.0 commit 2b1bad1, with
// the module and its error messages renamed. With every profile index at 0 the shaped
// queue lists must match it cycle for cycle.
module queue_lists_release_1_0 (
    input  wire         clk,
    input  wire         reset,

    input  wire [1:0]   append_valid,
    input  wire [25:0]  append_flow,
    input  wire [11:0]  append_queue,
    output reg          append_space,

    input  wire [3:0]   pop_valid,
    output wire [3:0]   pop_ready,
    input  wire [23:0]  pop_queue,
    output reg  [3:0]   pop_done,
    output reg  [12:0]  pop_flow,
    output reg  [3:0]   pop_empty,

    input  wire [63:0]  shaper_allow,
    output wire [63:0]  queue_eligible
);

    // Append buffer of 16 entries in two halves, so that two appends can be written in a cycle
    reg [18:0] even_half [0:7];
    reg [18:0] odd_half  [0:7];
    reg [3:0]  buffer_write;
    reg [3:0]  buffer_read;
    reg [4:0]  buffer_fill;

    wire [18:0] first_entry  = append_valid[0] ? {append_queue[5:0], append_flow[12:0]}
                                               : {append_queue[11:6], append_flow[25:13]};
    wire [18:0] second_entry = {append_queue[11:6], append_flow[25:13]};
    wire        both         = &append_valid;
    wire [1:0]  arriving     = {1'b0, append_valid[0]} + {1'b0, append_valid[1]};
    wire [2:0]  next_index   = buffer_write[3:1] + 3'd1;

    always @(posedge clk) begin
        if (!buffer_write[0]) begin
            if (|append_valid)
                even_half[buffer_write[3:1]] <= first_entry;
            if (both)
                odd_half[buffer_write[3:1]] <= second_entry;
        end else begin
            if (|append_valid)
                odd_half[buffer_write[3:1]] <= first_entry;
            if (both)
                even_half[next_index] <= second_entry;
        end
    end

    wire        draining    = buffer_fill != 5'd0;
    wire [18:0] drain_entry = buffer_read[0] ? odd_half[buffer_read[3:1]] : even_half[buffer_read[3:1]];
    wire [4:0]  fill_next   = buffer_fill + {3'd0, arriving} - {4'd0, draining};

    always @(posedge clk) begin
        if (reset) begin
            buffer_write <= 4'd0;
            buffer_read  <= 4'd0;
            buffer_fill  <= 5'd0;
            append_space <= 1'b0;
        end else begin
            buffer_write <= buffer_write + {2'd0, arriving};
            buffer_read  <= buffer_read + {3'd0, draining};
            buffer_fill  <= fill_next;
            append_space <= fill_next <= 5'd8;
        end
    end

    // Queue state. Heads and tails are in LUT RAM. A head has two writers, the pop that
    // loads the next flow and the append to an empty queue, so it is kept in two copies
    // with a bit per queue naming the copy written last.
    reg  [12:0] loaded_head   [0:63];
    reg  [12:0] appended_head [0:63];
    reg  [12:0] pop_tail_copy    [0:63];
    reg  [12:0] append_tail_copy [0:63];
    reg  [63:0] head_loaded;
    reg  [63:0] nonempty;
    reg  [63:0] single;

    // Register the drained entry
    reg         drain_valid;
    reg  [12:0] drain_flow;
    reg  [5:0]  drain_queue;

    always @(posedge clk) begin
        drain_valid <= draining && !reset;
        drain_flow  <= drain_entry[12:0];
        drain_queue <= drain_entry[18:13];
    end

    // Append stage registers
    reg         append_active;
    reg  [12:0] append_stage_flow;
    reg  [5:0]  append_stage_queue;
    reg  [63:0] append_select;
    reg         append_nonempty;

    // Round robin among the pop ports. A pop is held off while its queue is in the decode
    // or state stage, because a pop writes the new head two cycles after its state stage.
    reg         pop_active;
    reg  [1:0]  pop_stage_port;
    reg  [5:0]  pop_stage_queue;
    reg  [63:0] pop_select;
    reg         grant_valid;
    reg  [1:0]  granted_port;
    reg  [5:0]  granted_queue;
    reg  [3:0]  last_grant;

    wire [3:0] eligible;
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : port
            assign eligible[i] = pop_valid[i] && !(grant_valid && pop_queue[6*i +: 6] == granted_queue)
                                                && !(pop_active && pop_queue[6*i +: 6] == pop_stage_queue);
        end
    endgenerate

    reg [3:0] choice;
    reg       found;
    integer   last;
    integer   offset;

    always @* begin
        choice = 4'd0;
        for (last = 0; last < 4; last = last + 1) begin
            found = 1'b0;
            for (offset = 1; offset <= 4; offset = offset + 1)
                if (!found && eligible[(last + offset) % 4]) begin
                    found = 1'b1;
                    if (last_grant[last])
                        choice[(last + offset) % 4] = 1'b1;
                end
        end
    end

    wire [3:0] grant = reset ? 4'd0 : choice;

    assign pop_ready = grant;

    reg [1:0] grant_port;
    reg [5:0] grant_queue;

    always @* begin
        grant_port  = 2'd0;
        grant_queue = pop_queue[5:0];
        if (grant[1]) begin grant_port = 2'd1; grant_queue = pop_queue[11:6];  end
        if (grant[2]) begin grant_port = 2'd2; grant_queue = pop_queue[17:12]; end
        if (grant[3]) begin grant_port = 2'd3; grant_queue = pop_queue[23:18]; end
    end

    always @(posedge clk) begin
        if (reset) begin
            last_grant  <= 4'b1000;
            grant_valid <= 1'b0;
        end else begin
            if (|grant)
                last_grant <= grant;
            grant_valid <= |grant;
        end
        granted_port  <= grant_port;
        granted_queue <= grant_queue;
    end

    // Decode the granted queue
    always @(posedge clk) begin
        pop_active  <= grant_valid && !reset;
        pop_stage_port  <= granted_port;
        pop_stage_queue <= granted_queue;
        pop_select  <= (grant_valid && !reset) ? (64'd1 << granted_queue) : 64'd0;
    end

    // Read the state of both queues
    reg         pop_nonempty;
    reg         pop_single;
    reg         pop_loaded;

    wire [12:0] pop_head    = pop_loaded ? loaded_head[pop_stage_queue] : appended_head[pop_stage_queue];
    wire [12:0] pop_tail    = pop_tail_copy[pop_stage_queue];
    wire [12:0] append_tail = append_tail_copy[append_stage_queue];

    wire same_queue      = append_active && pop_active && append_stage_queue == pop_stage_queue;

    // Decide the operations. When an append meets a pop on a queue of one entry, the
    // appended flow becomes the whole list and no pointer is written or read.
    wire pop_taken   = pop_active && pop_nonempty;
    wire pop_empties = pop_taken && pop_single;
    wire collision   = same_queue && pop_empties;
    wire write_head  = append_active && (!append_nonempty || collision);
    wire link_append = append_active && append_nonempty && !collision;
    wire load_head   = pop_taken && !pop_single;

    // Keep the next flow of each listed flow. A pop reads the entry of a head that is
    // not the tail, and an append writes the entry of a tail, so the two never meet.
    (* no_rw_check *)
    reg [12:0] ready_next [0:8191];
    reg [12:0] next_flow;

    always @(posedge clk) begin
        if (link_append)
            ready_next[append_tail] <= append_stage_flow;
        next_flow <= ready_next[pop_head];
    end

    // Pop results
    reg [63:0] load_select;
    reg        load_active;
    reg [5:0]  load_queue;
    reg [12:0] load_tail;
    reg        load_appended;

    always @(posedge clk) begin
        if (reset) begin
            pop_done  <= 4'd0;
            pop_empty <= 4'd0;
        end else begin
            pop_done  <= {3'd0, pop_active} << pop_stage_port;
            pop_empty <= {3'd0, pop_active && !pop_nonempty} << pop_stage_port;
        end
        pop_flow      <= pop_head;
        load_select   <= load_head ? pop_select : 64'd0;
        load_active   <= load_head && !reset;
        load_queue    <= pop_stage_queue;
        load_tail     <= pop_tail;
        load_appended <= same_queue;
    end

    // Register the next flow, which leaves the block RAM late. An append to the queue
    // since its pop means that the new head is not the tail.
    reg [63:0] update_select;
    reg        update_active;
    reg [5:0]  update_queue;
    reg [12:0] update_head;
    reg [12:0] update_tail;
    reg        update_appended;

    always @(posedge clk) begin
        update_select   <= reset ? 64'd0 : load_select;
        update_active   <= load_active && !reset;
        update_queue    <= load_queue;
        update_head     <= next_flow;
        update_tail     <= load_tail;
        update_appended <= load_appended || (append_active && append_stage_queue == load_queue);
    end

    wire update_single = update_head == update_tail && !update_appended;

    // Decode the drained entry and read its queue's flag a cycle ahead, in the same way
    always @(posedge clk) begin
        append_active  <= drain_valid && !reset;
        append_stage_flow  <= drain_flow;
        append_stage_queue <= drain_queue;
        append_select  <= (drain_valid && !reset) ? (64'd1 << drain_queue) : 64'd0;

        if (append_active && append_stage_queue == drain_queue)
            append_nonempty <= 1'b1;
        else if (pop_empties && pop_stage_queue == drain_queue)
            append_nonempty <= 1'b0;
        else
            append_nonempty <= nonempty[drain_queue];
    end

    // Read the flags of the granted queue a cycle ahead, taking in the updates that land
    // at the end of that cycle. A pop of the same queue cannot land then.
    wire forward_append = append_active && append_stage_queue == granted_queue;
    wire forward_update = update_active && update_queue == granted_queue;

    always @(posedge clk) begin
        pop_nonempty <= nonempty[granted_queue] || forward_append;

        if (forward_append)
            pop_single <= write_head;
        else if (forward_update)
            pop_single <= update_single;
        else
            pop_single <= single[granted_queue];

        if (forward_update)
            pop_loaded <= 1'b1;
        else if (forward_append && write_head)
            pop_loaded <= 1'b0;
        else
            pop_loaded <= head_loaded[granted_queue];
    end

    // Write heads and tails
    always @(posedge clk) begin
        if (append_active) begin
            pop_tail_copy[append_stage_queue]    <= append_stage_flow;
            append_tail_copy[append_stage_queue] <= append_stage_flow;
        end
        if (update_active)
            loaded_head[update_queue] <= update_head;
        if (write_head)
            appended_head[append_stage_queue] <= append_stage_flow;
    end

    // Update the flags of each queue
    generate
        for (i = 0; i < 64; i = i + 1) begin : queue
            always @(posedge clk) begin
                if (update_select[i])
                    head_loaded[i] <= 1'b1;
                else if (append_select[i] && write_head)
                    head_loaded[i] <= 1'b0;

                if (reset) begin
                    nonempty[i] <= 1'b0;
                    single[i]   <= 1'b0;
                end else if (append_select[i]) begin
                    nonempty[i] <= 1'b1;
                    single[i]   <= write_head;
                end else if (pop_select[i] && pop_empties) begin
                    nonempty[i] <= 1'b0;
                    single[i]   <= 1'b0;
                end else if (update_select[i]) begin
                    single[i]   <= update_single;
                end
            end
        end
    endgenerate

    assign queue_eligible = nonempty & shaper_allow;

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!reset) begin
            if (fill_next > 5'd16) begin
                $display("ERROR: queue_lists_release_1_0: append buffer overflow");
                $stop;
            end
            if (link_append && load_head && append_tail == pop_head) begin
                $display("ERROR: queue_lists_release_1_0: pop read and append write of flow %0d", pop_head);
                $stop;
            end
        end
    end
`endif

endmodule

`default_nettype wire

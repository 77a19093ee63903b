// Link memory and free list
`default_nettype none

module link_memory (
    input  wire        clk,
    input  wire        reset,

    output reg         alloc_valid,
    output wire [12:0] alloc_slot,
    input  wire        alloc_take,

    input  wire        free_valid,
    output wire        free_ready,
    input  wire [12:0] free_first,
    input  wire [12:0] free_last,
    input  wire [3:0]  free_count,

    input  wire        link_write,
    input  wire [12:0] link_write_slot,
    input  wire [12:0] link_write_next,

    input  wire        walk_read,
    input  wire [12:0] walk_slot,
    output reg  [12:0] walk_next,

    output reg  [13:0] free_slots
);

    // The free list is kept as two linked lists, popped in turn, because one list could
    // give only one slot every two cycles: each step waits for the block RAM read of the
    // next pointer. Splices go to the shorter list.

    // List state
    reg [12:0] head [0:1];
    reg [12:0] tail [0:1];
    reg [13:0] count [0:1];
    reg [1:0]  blocked;
    reg        target;
    reg        prefer;

    reg        read_active;
    reg        read_list;
    wire [12:0] pop_data;

    wire [1:0] pending = {read_active && read_list, read_active && !read_list};

    // Splice holding register
    reg        hold_valid;
    reg [12:0] hold_first;
    reg [12:0] hold_last;
    reg [3:0]  hold_count;

    assign free_ready = !hold_valid && !reset;

    always @(posedge clk) begin
        if (free_valid && free_ready) begin
            hold_first <= free_first;
            hold_last  <= free_last;
            hold_count <= free_count;
        end
    end

    // Never-used slots
    reg [12:0] fresh_slot;
    reg        fresh_left;

    // Allocation buffer
    reg [12:0] buffer [0:3];
    reg [1:0]  buffer_write;
    reg [1:0]  buffer_read;
    reg [2:0]  buffer_count;

    wire buffer_room = buffer_count < 3'd3;

    // Choose the source of the next free slot
    wire [1:0] list_ready;
    assign list_ready[0] = count[0] != 14'd0 && !pending[0] && !blocked[0];
    assign list_ready[1] = count[1] != 14'd0 && !pending[1] && !blocked[1];

    wire take_fresh = buffer_room && fresh_left;
    wire take_list  = buffer_room && !fresh_left && |list_ready;
    wire pop_list   = list_ready[prefer] ? prefer : !prefer;
    wire pop_read   = take_list && count[pop_list] != 14'd1;
    wire push       = take_fresh || take_list;
    wire [12:0] push_slot = fresh_left ? fresh_slot : head[pop_list];

    // Decide the splice. The chain becomes the whole list when the list is empty or its
    // only slot is being popped, and otherwise it needs the write port.
    wire target_popped = take_list && pop_list == target;
    wire target_whole  = count[target] == 14'd0 || (count[target] == 14'd1 && target_popped);
    wire splice        = hold_valid && (target_whole || !link_write);
    wire splice_write  = splice && !target_whole;

    // Update the allocation buffer
    always @(posedge clk) begin
        if (push)
            buffer[buffer_write] <= push_slot;

        if (reset) begin
            buffer_write <= 2'd0;
            buffer_read  <= 2'd0;
            buffer_count <= 3'd0;
            alloc_valid  <= 1'b0;
        end else begin
            buffer_write <= buffer_write + {1'b0, push};
            buffer_read  <= buffer_read + {1'b0, alloc_take};
            buffer_count <= buffer_count + {2'd0, push} - {2'd0, alloc_take};
            alloc_valid  <= buffer_count + {2'd0, push} - {2'd0, alloc_take} != 3'd0;
        end
    end

    assign alloc_slot = buffer[buffer_read];

    // Count out the never-used slots
    always @(posedge clk) begin
        if (reset) begin
            fresh_slot <= 13'd0;
            fresh_left <= 1'b1;
        end else if (take_fresh) begin
            fresh_slot <= fresh_slot + 13'd1;
            if (fresh_slot == 13'd8191)
                fresh_left <= 1'b0;
        end
    end

    // Update the lists
    integer j;

    always @(posedge clk) begin
        for (j = 0; j < 2; j = j + 1) begin
            if (read_active && read_list == j[0])
                head[j] <= pop_data;

            if (splice && target == j[0]) begin
                if (target_whole)
                    head[j] <= hold_first;
                tail[j] <= hold_last;
            end
        end

        if (reset) begin
            count[0]    <= 14'd0;
            count[1]    <= 14'd0;
            blocked     <= 2'b00;
            target      <= 1'b0;
            prefer      <= 1'b0;
            read_active <= 1'b0;
            read_list   <= 1'b0;
            hold_valid  <= 1'b0;
        end else begin
            for (j = 0; j < 2; j = j + 1) begin
                if (splice && target == j[0])
                    count[j] <= count[j] + {10'd0, hold_count} - {13'd0, target_popped};
                else if (take_list && pop_list == j[0])
                    count[j] <= count[j] - 14'd1;
            end

            // Hold off a pop of a list of one slot whose next pointer is being written
            blocked[0] <= splice_write && !target && count[0] == 14'd1;
            blocked[1] <= splice_write && target && count[1] == 14'd1;

            target      <= count[1] < count[0];
            read_active <= pop_read;
            read_list   <= pop_list;

            if (take_list)
                prefer <= !pop_list;

            if (free_valid && free_ready)
                hold_valid <= 1'b1;
            else if (splice)
                hold_valid <= 1'b0;
        end
    end

    // Count free slots
    always @(posedge clk) begin
        if (reset)
            free_slots <= 14'd8192;
        else
            free_slots <= free_slots - {13'd0, alloc_take}
                          + ((free_valid && free_ready) ? {10'd0, free_count} : 14'd0);
    end

    // Register the shared write port, the flow engine first
    reg        write_enable;
    reg [12:0] write_slot;
    reg [12:0] write_next;

    always @(posedge clk) begin
        write_enable <= (link_write || splice_write) && !reset;
        write_slot   <= link_write ? link_write_slot : tail[target];
        write_next   <= link_write ? link_write_next : hold_first;
    end

    // Keep two copies of the next pointers, one for free-list pops and one for walks.
    // The free list never reads a slot whose write is landing, and walks are asserted
    // below not to, so no collision logic is needed.
    (* no_rw_check *)
    reg [12:0] pop_memory [0:8191];
    (* no_rw_check *)
    reg [12:0] walk_memory [0:8191];

    reg [12:0] pop_word;
    reg [12:0] walk_word;

    always @(posedge clk) begin
        if (write_enable)
            pop_memory[write_slot] <= write_next;
        if (pop_read)
            pop_word <= pop_memory[head[pop_list]];
    end

    always @(posedge clk) begin
        if (write_enable)
            walk_memory[write_slot] <= write_next;
        if (walk_read)
            walk_word <= walk_memory[walk_slot];
    end

    assign pop_data = pop_word;

    always @(posedge clk)
        walk_next <= walk_word;

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!reset) begin
            if (alloc_take && !alloc_valid) begin
                $display("ERROR: link_memory: alloc_take with no free slot");
                $stop;
            end
            if (free_valid && free_ready && (free_count == 4'd0 || free_count > 4'd8)) begin
                $display("ERROR: link_memory: splice of %0d slots", free_count);
                $stop;
            end
            if (free_slots > 14'd8192) begin
                $display("ERROR: link_memory: %0d free slots", free_slots);
                $stop;
            end
            if (walk_read && write_enable && walk_slot == write_slot) begin
                $display("ERROR: link_memory: walk read of slot %0d while its write lands", walk_slot);
                $stop;
            end
            if (walk_read && link_write && walk_slot == link_write_slot) begin
                $display("ERROR: link_memory: walk read of slot %0d in the cycle it is written", walk_slot);
                $stop;
            end
            if (pop_read && write_enable && head[pop_list] == write_slot) begin
                $display("ERROR: link_memory: free-list read of slot %0d while its write lands", write_slot);
                $stop;
            end
        end
    end
`endif

endmodule

`default_nettype wire

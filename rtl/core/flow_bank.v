// Flow table bank
`default_nettype none

module flow_bank #(
    parameter BANK = 0
) (
    input  wire        clk,
    input  wire        reset,

    // table clear
    input  wire        sweep,
    input  wire [11:0] sweep_address,

    // S0 operation
    input  wire        op_valid,
    input  wire [4:0]  op_kind,
    input  wire [11:0] op_address,
    input  wire [1:0]  op_port,
    input  wire [12:0] op_slot,
    input  wire [12:0] op_last,
    input  wire [5:0]  op_small,
    input  wire        op_counted,

    // S2 results, registered by the caller as S3
    output wire        result_dispatch,
    output wire        result_link_op,
    output wire [12:0] result_flow,
    output wire [1:0]  result_port,
    output wire [12:0] result_head,
    output wire [3:0]  result_count,
    output wire        result_more,
    output wire        result_link_write,
    output wire [12:0] result_link_slot,
    output wire [12:0] result_link_next,
    output wire        result_append,
    output wire [5:0]  result_queue,
    output wire        result_mismatch,
    output wire        result_complete,
    output wire        result_return,
    output wire        result_held_add,
    output wire [3:0]  result_held_sub
);

    localparam ENQUEUE    = 0;
    localparam DISPATCH   = 1;
    localparam WRITE_BACK = 2;
    localparam COMPLETE   = 3;
    localparam RETURN     = 4;

    localparam [1:0] IDLE  = 2'b00;
    localparam [1:0] READY = 2'b01;
    localparam [1:0] BOUND = 2'b10;

    // Flow table. Each word holds the 52-bit entry, in bit 52 a listed flag
    // (pending not zero) kept beside it so that no zero test of the pending
    // count follows the table read, and in bit 53 the shaper's counted mark.
    wire        table_write;
    wire [11:0] table_write_address;
    wire [53:0] table_write_data;
    wire [53:0] table_read_data;

    // Split the table into two halves of 2,048 words and store the upper
    // half with its bits rotated by four. Otherwise each block RAM of one half
    // shares every net with its twin in the other, and the static placer
    // stacks the twins and never legalises them.
    (* no_rw_check *)
    reg  [53:0] lower_memory [0:2047];
    (* no_rw_check *)
    reg  [53:0] upper_memory [0:2047];
    reg  [53:0] lower_read;
    reg  [53:0] upper_read;
    reg         upper_selected;

    wire [53:0] upper_write = {table_write_data[49:0], table_write_data[53:50]};

    // A read that meets a write on one address is always replaced by the
    // two-ahead bypass, so the collision result is never used.
    always @(posedge clk) begin
        if (table_write && !table_write_address[11])
            lower_memory[table_write_address[10:0]] <= table_write_data;
        if (table_write && table_write_address[11])
            upper_memory[table_write_address[10:0]] <= upper_write;
    end

    always @(posedge clk) begin
        lower_read     <= lower_memory[op_address[10:0]];
        upper_read     <= upper_memory[op_address[10:0]];
        upper_selected <= op_address[11];
    end

    assign table_read_data = upper_selected ? {upper_read[3:0], upper_read[53:4]} : lower_read;

    // S1 registers
    reg        s1_valid;
    reg [4:0]  s1_kind;
    reg [11:0] s1_address;
    reg [1:0]  s1_port;
    reg [12:0] s1_slot;
    reg [12:0] s1_last;
    reg [5:0]  s1_small;
    reg        s1_counted;

    always @(posedge clk) begin
        if (reset)
            s1_valid <= 1'b0;
        else
            s1_valid <= op_valid;
        s1_counted <= op_counted;
        s1_kind    <= op_kind;
        s1_address <= op_address;
        s1_port    <= op_port;
        s1_slot    <= op_slot;
        s1_last    <= op_last;
        s1_small   <= op_small;
    end

    // S2 registers
    reg        s2_valid;
    reg        s2_write;
    reg [4:0]  s2_kind;
    reg [11:0] s2_address;
    reg [1:0]  s2_port;
    reg [12:0] s2_slot;
    reg [12:0] s2_last;
    reg [5:0]  s2_small;
    reg        s2_counted;
    reg [13:0] s2_addend;
    reg        s2_forward;
    reg [52:0] s2_table;
    reg        s2_table_empty;

    // S3 bypass registers
    reg        s3_valid;
    reg [11:0] s3_address;
    reg [52:0] s3_entry;
    reg        s3_empty;

    wire two_ahead = s3_valid && s1_address == s3_address;

    // Take the two-ahead result while it sits in S3, a cycle before S2 needs
    // it. The one-ahead result is chosen in S2 and overrides it.
    always @(posedge clk) begin
        if (reset) begin
            s2_valid <= 1'b0;
            s2_write <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s2_write <= s1_valid || sweep;
        end
        s2_address <= sweep ? sweep_address : s1_address;
        s2_port    <= s1_port;
        s2_slot    <= s1_slot;
        s2_last    <= s1_last;
        s2_small   <= s1_small;
        s2_counted <= s1_counted;

        // Clear the operation and entry while sweeping, so S2 writes zero.
        if (sweep) begin
            s2_kind        <= 5'd0;
            s2_forward     <= 1'b0;
            s2_table       <= 53'd0;
            s2_table_empty <= 1'b1;
            s2_addend      <= 14'd0;
        end else begin
            s2_kind        <= s1_kind;
            s2_forward     <= s2_valid && s1_address == s2_address;
            s2_table       <= two_ahead ? s3_entry : {table_read_data[53], table_read_data[51:0]};
            s2_table_empty <= two_ahead ? s3_empty : !table_read_data[52];
            case (1'b1)
                s1_kind[ENQUEUE]:  s2_addend <= 14'd1;
                s1_kind[DISPATCH]: s2_addend <= -14'd8;
                s1_kind[RETURN]:   s2_addend <= {10'd0, s1_small[3:0]};
                default:           s2_addend <= 14'd0;
            endcase
        end
    end

    // select current entry
    wire [52:0] entry   = s2_forward ? s3_entry : s2_table;
    wire        counted = entry[52];
    wire [1:0]  state   = entry[51:50];
    wire [3:0]  owner   = entry[49:46];
    wire [5:0]  queue   = entry[45:40];
    wire [12:0] head    = entry[39:27];
    wire [12:0] tail    = entry[26:14];
    wire [13:0] pending = entry[13:0];

    wire enqueue    = s2_kind[ENQUEUE];
    wire dispatch   = s2_kind[DISPATCH];
    wire write_back = s2_kind[WRITE_BACK];
    wire complete   = s2_kind[COMPLETE];
    wire return_op  = s2_kind[RETURN];

    // classify pending count
    wire pending_zero  = s2_forward ? s3_empty : s2_table_empty;
    wire pending_below = pending[13:3] == 11'd0;
    wire pending_over  = |pending[13:4] || (pending[3] && |pending[2:0]);
    wire idle          = state == IDLE;

    // update pending
    wire [13:0] pending_sum  = pending + s2_addend;
    wire [13:0] next_pending = (dispatch && pending_below) ? 14'd0 : pending_sum;

    // update fields
    reg [1:0] next_state;
    always @* begin
        case (1'b1)
            enqueue:   next_state = idle ? READY : state;
            dispatch:  next_state = BOUND;
            complete:  next_state = pending_zero ? IDLE : READY;
            return_op: next_state = READY;
            default:   next_state = state;
        endcase
    end

    wire [3:0]  next_owner = dispatch ? s2_small[3:0] : owner;
    wire [5:0]  next_queue = (enqueue && idle) ? s2_small : queue;
    wire        load_head  = (enqueue && pending_zero) || write_back || return_op;
    wire [12:0] next_head  = load_head ? s2_slot : head;
    wire [12:0] next_tail  = enqueue ? s2_slot :
                             (return_op && pending_zero) ? s2_last : tail;

    wire        next_counted = (enqueue && idle) ? s2_counted : counted;
    wire [52:0] next_entry   = {next_counted, next_state, next_owner, next_queue, next_head, next_tail, next_pending};

    // track an empty list
    wire next_empty = dispatch ? !pending_over : (!enqueue && !return_op && pending_zero);

    // write table
    assign table_write         = s2_write;
    assign table_write_address = s2_address;
    assign table_write_data    = {next_entry[52], !next_empty, next_entry[51:0]};

    always @(posedge clk) begin
        if (reset)
            s3_valid <= 1'b0;
        else
            s3_valid <= s2_valid;
        s3_address <= s2_address;
        s3_entry   <= next_entry;
        s3_empty   <= next_empty;
    end

    // results
    assign result_dispatch   = s2_valid && dispatch;
    assign result_link_op    = s2_valid && (enqueue || return_op);
    assign result_flow       = {s2_address, BANK[0]};
    assign result_port       = s2_port;
    assign result_head       = head;
    assign result_count      = pending_over ? 4'd8 : pending[3:0];
    assign result_more       = pending_over;
    assign result_link_write = s2_valid && (enqueue || return_op) && !pending_zero;
    assign result_link_slot  = enqueue ? tail : s2_last;
    assign result_link_next  = enqueue ? s2_slot : head;
    assign result_append     = s2_valid && ((enqueue && idle) || (complete && !pending_zero) || return_op);
    assign result_queue      = next_queue;
    assign result_mismatch   = s2_valid && enqueue && !idle && queue != s2_small;
    assign result_complete   = s2_valid && complete;
    assign result_return     = s2_valid && return_op;
    assign result_held_add   = s2_valid && enqueue && next_counted;
    assign result_held_sub   = (s2_valid && complete && counted) ? s2_small[3:0] : 4'd0;

`ifndef SYNTHESIS
    // check callers
    always @(posedge clk) begin
        if (!reset && s2_valid) begin
            if (pending_zero != (pending == 14'd0)) begin
                $display("ERROR: flow_engine: empty flag %0d disagrees with pending %0d on flow %0d",
                         pending_zero, pending, result_flow);
                $stop;
            end
            if (dispatch && state != READY) begin
                $display("ERROR: flow_engine: dispatch on flow %0d in state %0d", result_flow, state);
                $stop;
            end
            if (write_back && state != BOUND) begin
                $display("ERROR: flow_engine: write-back on flow %0d that is not bound (state %0d)", result_flow, state);
                $stop;
            end
            if (complete && state != BOUND) begin
                $display("ERROR: flow_engine: complete on flow %0d that is not bound (state %0d)", result_flow, state);
                $stop;
            end
            if (return_op && state != BOUND) begin
                $display("ERROR: flow_engine: return on flow %0d that is not bound (state %0d)", result_flow, state);
                $stop;
            end
            if (write_back && pending_zero) begin
                $display("ERROR: flow_engine: write-back on flow %0d with an empty list", result_flow);
                $stop;
            end
            if (enqueue && pending == 14'd8192) begin
                $display("ERROR: flow_engine: enqueue to flow %0d with 8192 events pending", result_flow);
                $stop;
            end
            if (return_op && (s2_small[3:0] == 4'd0 || s2_small[3:0] > 4'd8)) begin
                $display("ERROR: flow_engine: return of %0d events on flow %0d", s2_small[3:0], result_flow);
                $stop;
            end
            if (return_op && pending_sum > 14'd8192) begin
                $display("ERROR: flow_engine: pending overflow on flow %0d, %0d + %0d", result_flow, pending, s2_small[3:0]);
                $stop;
            end
        end
    end
`endif

endmodule

`default_nettype wire

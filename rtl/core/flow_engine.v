// Flow engine
`default_nettype none

module flow_engine (
    input  wire        clk,
    input  wire        reset,

    // enqueue port
    input  wire        enq_valid,
    output wire        enq_ready,
    input  wire [12:0] enq_flow,
    input  wire [5:0]  enq_queue,
    input  wire [12:0] enq_slot,
    input  wire        enq_shaped,

    // assembler ports
    input  wire [3:0]  asm_valid,
    output wire [3:0]  asm_ready,
    input  wire [3:0]  asm_op,
    input  wire [51:0] asm_flow,
    input  wire [15:0] asm_core,
    input  wire [51:0] asm_head,
    output reg  [3:0]  resp_valid,
    output reg  [12:0] resp_head,
    output reg  [3:0]  resp_count,
    output reg         resp_more,
    output reg  [5:0]  resp_queue,

    // completion port
    input  wire        cpl_valid,
    output wire        cpl_ready,
    input  wire        cpl_op,
    input  wire [12:0] cpl_flow,
    input  wire [12:0] cpl_first,
    input  wire [12:0] cpl_last,
    input  wire [3:0]  cpl_count,

    // link memory
    output reg         link_write,
    output reg  [12:0] link_write_slot,
    output reg  [12:0] link_write_next,

    // ready lists
    output reg  [1:0]  append_valid,
    output reg  [25:0] append_flow,
    output reg  [11:0] append_queue,
    input  wire        append_space,

    output reg         busy,

    // events of counted flows
    output reg         held_add,
    output reg  [3:0]  held_sub,

    // counter pulses
    output reg         count_queue_mismatch,
    output reg         count_dispatch,
    output reg         count_complete,
    output reg         count_return
);

    localparam ENQUEUE    = 0;
    localparam DISPATCH   = 1;
    localparam WRITE_BACK = 2;
    localparam COMPLETE   = 3;
    localparam RETURN     = 4;

    // Clear the table after reset. The banks write each address a cycle
    // after it is counted, so busy holds one cycle past the last address.
    reg [12:0] sweep_count;

    always @(posedge clk) begin
        if (reset) begin
            busy        <= 1'b1;
            sweep_count <= 13'd0;
        end else if (busy) begin
            sweep_count <= sweep_count + 13'd1;
            if (sweep_count[12])
                busy <= 1'b0;
        end
    end

    // Sources are numbered 0 enqueue, 1 to 4 assemblers, 5 completion.
    wire [4:0] source_bank = {asm_flow[39], asm_flow[26], asm_flow[13], asm_flow[0], enq_flow[0]};

    // age the completion port
    reg  [1:0] completion_wait;
    reg        completion_urgent;
    wire       cpl_accept;

    always @(posedge clk) begin
        if (reset || !cpl_valid || cpl_accept) begin
            completion_wait   <= 2'd0;
            completion_urgent <= 1'b0;
        end else if (append_space && !busy && !completion_urgent) begin
            completion_wait   <= completion_wait + 2'd1;
            completion_urgent <= completion_wait == 2'd2;
        end
    end

    // Let one of enqueue and return in, so only one link-memory write leaves
    // S3 a cycle. An urgent return stops the enqueue in both banks, otherwise
    // the return waits for the enqueue.
    wire urgent_return = completion_urgent && cpl_valid && append_space && cpl_op;
    wire return_yields = cpl_op && enq_valid && !completion_urgent;

    // Let dispatches into one bank a cycle, because the response port is
    // shared. The turn passes when the other bank has a dispatch waiting.
    reg  dispatch_turn;
    wire dispatch_waiting = |(asm_valid & ~asm_op & (dispatch_turn ? ~source_bank[4:1] : source_bank[4:1]));

    always @(posedge clk) begin
        if (reset)
            dispatch_turn <= 1'b0;
        else if (dispatch_waiting)
            dispatch_turn <= !dispatch_turn;
    end

    // Arbitrate each bank with a precedence matrix over enqueue and the
    // assemblers, completion last unless urgent. Busy gates only the grants,
    // to keep it off the table address path.
    wire [5:0] grant [0:1];
    wire [5:0] accept [0:1];
    genvar b, x, y;

    generate
        for (b = 0; b < 2; b = b + 1) begin : arbiter
            wire [4:0] request;
            wire       urgent_here;
            wire       completion_request;
            wire [4:0] winner;

            // form requests
            assign request[0] = enq_valid && append_space && source_bank[0] == b;
            for (x = 1; x < 5; x = x + 1) begin : assembler
                assign request[x] = asm_valid[x - 1] && source_bank[x] == b &&
                                    (asm_op[x - 1] || dispatch_turn == b);
            end
            assign urgent_here        = completion_urgent && cpl_valid && append_space && cpl_flow[0] == b;
            assign completion_request = cpl_valid && append_space && cpl_flow[0] == b && !return_yields;

            // ahead[5 * x + y] set means x goes before y
            reg [24:0] ahead;

            for (x = 0; x < 5; x = x + 1) begin : source
                wire [4:0] beaten;
                for (y = 0; y < 5; y = y + 1) begin : rival
                    assign beaten[y] = request[y] && ahead[5 * y + x];
                end
                assign winner[x] = request[x] && beaten == 5'd0 && !urgent_here &&
                                   !(x == 0 && urgent_return);
            end

            assign grant[b][4:0] = winner;
            assign grant[b][5]   = completion_request && (urgent_here || request == 5'd0);
            assign accept[b]     = grant[b] & {6{!busy}};

            // move the winner behind every other source
            integer i, j;
            always @(posedge clk) begin
                for (i = 0; i < 5; i = i + 1)
                    for (j = 0; j < 5; j = j + 1)
                        if (i == j)
                            ahead[5 * i + j] <= 1'b0;
                        else if (reset)
                            ahead[5 * i + j] <= i < j;
                        else if (accept[b][i])
                            ahead[5 * i + j] <= 1'b0;
                        else if (accept[b][j])
                            ahead[5 * i + j] <= 1'b1;
            end
        end
    endgenerate

    assign enq_ready  = accept[0][0] || accept[1][0];
    assign asm_ready  = accept[0][4:1] | accept[1][4:1];
    assign cpl_ready  = accept[0][5] || accept[1][5];
    assign cpl_accept = cpl_valid && cpl_ready;

    // bank results
    wire        result_dispatch   [0:1];
    wire        result_link_op    [0:1];
    wire [12:0] result_flow       [0:1];
    wire [1:0]  result_port       [0:1];
    wire [12:0] result_head       [0:1];
    wire [3:0]  result_count      [0:1];
    wire        result_more       [0:1];
    wire        result_link_write [0:1];
    wire [12:0] result_link_slot  [0:1];
    wire [12:0] result_link_next  [0:1];
    wire        result_append     [0:1];
    wire [5:0]  result_queue      [0:1];
    wire        result_mismatch   [0:1];
    wire        result_complete   [0:1];
    wire        result_return     [0:1];
    wire        result_held_add   [0:1];
    wire [3:0]  result_held_sub   [0:1];

    generate
        for (b = 0; b < 2; b = b + 1) begin : bank
            reg [4:0]  op_kind;
            reg [11:0] op_address;
            reg [1:0]  op_port;
            reg [12:0] op_slot;
            reg [5:0]  op_small;
            reg        op_counted;
            integer k;

            // select operation fields
            always @* begin
                op_kind    = 5'd0;
                op_address = 12'd0;
                op_port    = {grant[b][3] || grant[b][4], grant[b][2] || grant[b][4]};
                op_slot    = 13'd0;
                op_small   = 6'd0;
                op_counted = grant[b][0] && enq_shaped;

                if (grant[b][0]) begin
                    op_kind[ENQUEUE] = 1'b1;
                    op_address = op_address | enq_flow[12:1];
                    op_slot    = op_slot | enq_slot;
                    op_small   = op_small | enq_queue;
                end

                for (k = 0; k < 4; k = k + 1) begin
                    if (grant[b][k + 1]) begin
                        op_kind[DISPATCH]   = !asm_op[k];
                        op_kind[WRITE_BACK] = asm_op[k];
                        op_address = op_address | asm_flow[13 * k + 1 +: 12];
                        op_slot    = op_slot | asm_head[13 * k +: 13];
                        op_small   = op_small | {2'b00, asm_core[4 * k +: 4]};
                    end
                end

                if (grant[b][5]) begin
                    op_kind[COMPLETE] = !cpl_op;
                    op_kind[RETURN]   = cpl_op;
                    op_address = op_address | cpl_flow[12:1];
                    op_slot    = op_slot | cpl_first;
                    op_small   = op_small | {2'b00, cpl_count};
                end
            end

            flow_bank #(
                .BANK(b)
            ) table_bank (
                .clk               (clk),
                .reset             (reset),
                .sweep             (busy && !sweep_count[12]),
                .sweep_address     (sweep_count[11:0]),
                .op_valid          (|accept[b]),
                .op_kind           (op_kind),
                .op_address        (op_address),
                .op_port           (op_port),
                .op_slot           (op_slot),
                .op_last           (cpl_last),
                .op_small          (op_small),
                .op_counted        (op_counted),
                .result_dispatch   (result_dispatch[b]),
                .result_link_op    (result_link_op[b]),
                .result_flow       (result_flow[b]),
                .result_port       (result_port[b]),
                .result_head       (result_head[b]),
                .result_count      (result_count[b]),
                .result_more       (result_more[b]),
                .result_link_write (result_link_write[b]),
                .result_link_slot  (result_link_slot[b]),
                .result_link_next  (result_link_next[b]),
                .result_append     (result_append[b]),
                .result_queue      (result_queue[b]),
                .result_mismatch   (result_mismatch[b]),
                .result_complete   (result_complete[b]),
                .result_return     (result_return[b]),
                .result_held_add   (result_held_add[b]),
                .result_held_sub   (result_held_sub[b])
            );
        end
    endgenerate

    // register S3 outputs
    wire response_bank = result_dispatch[1];
    wire link_bank     = result_link_op[1];

    always @(posedge clk) begin
        if (reset) begin
            resp_valid           <= 4'd0;
            link_write           <= 1'b0;
            append_valid         <= 2'd0;
            count_queue_mismatch <= 1'b0;
            count_dispatch       <= 1'b0;
            count_complete       <= 1'b0;
            count_return         <= 1'b0;
            held_add             <= 1'b0;
            held_sub             <= 4'd0;
        end else begin
            resp_valid           <= {4{result_dispatch[0] || result_dispatch[1]}} &
                                    (4'd1 << result_port[response_bank]);
            link_write           <= result_link_write[0] || result_link_write[1];
            append_valid         <= {result_append[1], result_append[0]};
            count_queue_mismatch <= result_mismatch[0] || result_mismatch[1];
            count_dispatch       <= result_dispatch[0] || result_dispatch[1];
            count_complete       <= result_complete[0] || result_complete[1];
            count_return         <= result_return[0] || result_return[1];
            held_add             <= result_held_add[0] || result_held_add[1];
            held_sub             <= result_held_sub[0] | result_held_sub[1];
        end

        resp_head       <= result_head[response_bank];
        resp_count      <= result_count[response_bank];
        resp_more       <= result_more[response_bank];
        resp_queue      <= result_queue[response_bank];
        link_write_slot <= result_link_slot[link_bank];
        link_write_next <= result_link_next[link_bank];
        append_flow     <= {result_flow[1], result_flow[0]};
        append_queue    <= {result_queue[1], result_queue[0]};
    end

`ifndef SYNTHESIS
    // check the per-cycle limits of arbitration
    always @(posedge clk) begin
        if (!reset) begin
            if ((enq_ready && cpl_ready && cpl_op) ||
                (result_link_op[0] && result_link_op[1])) begin
                $display("ERROR: flow_engine: two link-memory writers in one cycle");
                $stop;
            end
            if (result_dispatch[0] && result_dispatch[1]) begin
                $display("ERROR: flow_engine: two dispatches in one cycle");
                $stop;
            end
            if ((enq_ready || cpl_ready) && !append_space) begin
                $display("ERROR: flow_engine: appending operation accepted without append space");
                $stop;
            end
        end
    end
`endif

endmodule

`default_nettype wire

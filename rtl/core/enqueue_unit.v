// Enqueue unit
`default_nettype none

module enqueue_unit (
    input  wire         clk,
    input  wire         reset,

    input  wire [3:0]   ingress_valid,
    input  wire [511:0] ingress_data,
    output wire [3:0]   ingress_pop,

    input  wire         refill_valid,
    // Bits above the link number are formed here, with the spilled flag set.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [143:0] refill_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         refill_pop,

    input  wire         alloc_valid,
    input  wire [12:0]  alloc_slot,
    output wire         alloc_take,

    output reg          store_write,
    output reg  [12:0]  store_write_slot,
    output reg  [143:0] store_write_data,

    output wire         enq_valid,
    input  wire         enq_ready,
    output wire [12:0]  enq_flow,
    output wire [5:0]   enq_queue,
    output wire [12:0]  enq_slot,

    output reg  [3:0]   count_enqueued,
    output reg          count_refilled
);

    // Request buffer of two entries, so that taking an event never waits on enq_ready
    reg [31:0] request;
    reg        request_valid;
    reg [31:0] spare;
    reg        spare_valid;

    wire request_room = !spare_valid;

    // Round robin among the ingress buffers and the refill source
    wire [4:0] source_valid = {refill_valid, ingress_valid};
    reg  [4:0] last_grant;
    wire       take = |source_valid && alloc_valid && request_room && !reset;

    // Choose the first valid source after the last grant
    reg [4:0] choice;
    reg       found;
    integer   last;
    integer   offset;

    always @* begin
        choice = 5'd0;
        for (last = 0; last < 5; last = last + 1) begin
            found = 1'b0;
            for (offset = 1; offset <= 5; offset = offset + 1)
                if (!found && source_valid[(last + offset) % 5]) begin
                    found = 1'b1;
                    if (last_grant[last])
                        choice[(last + offset) % 5] = 1'b1;
                end
        end
    end

    wire [4:0] grant = choice & {5{take}};

    always @(posedge clk) begin
        if (reset)
            last_grant <= 5'b10000;
        else if (take)
            last_grant <= grant;
    end

    assign ingress_pop = grant[3:0];
    assign refill_pop  = grant[4];
    assign alloc_take  = take;

    // Form the stored event of the chosen source
    reg [143:0] event_word;
    integer n;

    always @* begin
        event_word = choice[4] ? {13'd0, 1'b1, refill_data[129:0]} : 144'd0;
        for (n = 0; n < 4; n = n + 1)
            if (choice[n])
                event_word = event_word | {13'd0, 1'b0, n[1:0], ingress_data[128*n +: 128]};
    end

    // Write the event to the store
    always @(posedge clk) begin
        store_write      <= take;
        store_write_slot <= alloc_slot;
        store_write_data <= event_word;
    end

    // Queue the flow-engine request
    wire [31:0] new_request = {event_word[12:0], event_word[21:16], alloc_slot};
    wire        send        = request_valid && enq_ready;

    always @(posedge clk) begin
        if (send || !request_valid)
            request <= spare_valid ? spare : new_request;
        if (take)
            spare <= new_request;

        if (reset) begin
            request_valid <= 1'b0;
            spare_valid   <= 1'b0;
        end else begin
            if (send || !request_valid)
                request_valid <= spare_valid || take;
            spare_valid <= !send && (spare_valid || (take && request_valid));
        end
    end

    assign enq_valid = request_valid;
    assign enq_flow  = request[31:19];
    assign enq_queue = request[18:13];
    assign enq_slot  = request[12:0];

    // Count events per source
    always @(posedge clk) begin
        if (reset) begin
            count_enqueued <= 4'd0;
            count_refilled <= 1'b0;
        end else begin
            count_enqueued <= grant[3:0];
            count_refilled <= grant[4];
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!reset && take && (grant == 5'd0 || (grant & (grant - 5'd1)) != 5'd0)) begin
            $display("ERROR: enqueue_unit: grant %b", grant);
            $stop;
        end
    end
`endif

endmodule

`default_nettype wire

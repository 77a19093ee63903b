// Store reader
`default_nettype none

module store_reader (
    input  wire         clk,
    input  wire         reset,

    input  wire [3:0]   read_valid,
    output wire [3:0]   read_ready,
    input  wire [51:0]  read_slot,
    input  wire [23:0]  read_tag,

    output wire         data_valid,
    output reg  [1:0]   data_port,
    output reg  [5:0]   data_tag,
    output wire [143:0] data_event,
    output reg  [12:0]  data_next,
    output wire         data_corrected,
    output wire         data_uncorrectable,

    output reg          store_read,
    output reg  [12:0]  store_read_slot,
    input  wire         store_read_valid,
    input  wire [152:0] store_read_word,

    output wire         walk_read,
    output wire [12:0]  walk_slot,
    input  wire [12:0]  walk_next
);

    // A request accepted in cycle t returns in cycle t + 8: one cycle here, five in the
    // store, two in the decoder. The next pointer arrives in cycle t + 3 and is delayed
    // to match.
    localparam STORE_LATENCY = 5;

    // Round robin per read among the four ports
    reg  [3:0] last_grant;

    reg [3:0] choice;
    reg       found;
    integer   last;
    integer   offset;

    always @* begin
        choice = 4'd0;
        for (last = 0; last < 4; last = last + 1) begin
            found = 1'b0;
            for (offset = 1; offset <= 4; offset = offset + 1)
                if (!found && read_valid[(last + offset) % 4]) begin
                    found = 1'b1;
                    if (last_grant[last])
                        choice[(last + offset) % 4] = 1'b1;
                end
        end
    end

    wire [3:0] grant = reset ? 4'd0 : choice;

    assign read_ready = grant;

    reg [1:0]  grant_port;
    reg [12:0] grant_slot;
    reg [5:0]  grant_tag;

    always @* begin
        grant_port = 2'd0;
        grant_slot = read_slot[12:0];
        grant_tag  = read_tag[5:0];
        if (grant[1]) begin grant_port = 2'd1; grant_slot = read_slot[25:13]; grant_tag = read_tag[11:6];  end
        if (grant[2]) begin grant_port = 2'd2; grant_slot = read_slot[38:26]; grant_tag = read_tag[17:12]; end
        if (grant[3]) begin grant_port = 2'd3; grant_slot = read_slot[51:39]; grant_tag = read_tag[23:18]; end
    end

    // Register the granted request
    reg [1:0] request_port;
    reg [5:0] request_tag;

    always @(posedge clk) begin
        if (reset) begin
            last_grant <= 4'b1000;
            store_read <= 1'b0;
        end else begin
            if (|grant)
                last_grant <= grant;
            store_read <= |grant;
        end
        store_read_slot <= grant_slot;
        request_port    <= grant_port;
        request_tag     <= grant_tag;
    end

    assign walk_read = store_read;
    assign walk_slot = store_read_slot;

    // Carry port and tag alongside the store read
    reg [1:0]  port_delay [1:STORE_LATENCY];
    reg [5:0]  tag_delay  [1:STORE_LATENCY];
    reg [12:0] next_delay [3:STORE_LATENCY];
    integer s;

    always @(posedge clk) begin
        port_delay[1] <= request_port;
        tag_delay[1]  <= request_tag;
        for (s = 2; s <= STORE_LATENCY; s = s + 1) begin
            port_delay[s] <= port_delay[s - 1];
            tag_delay[s]  <= tag_delay[s - 1];
        end
        next_delay[3] <= walk_next;
        for (s = 4; s <= STORE_LATENCY; s = s + 1)
            next_delay[s] <= next_delay[s - 1];
    end

    // Decode and carry the side fields through the decoder's two stages
    secded_decode decode (
        .clk               (clk),
        .reset             (reset),
        .in_valid          (store_read_valid),
        .in_word           (store_read_word),
        .out_valid         (data_valid),
        .out_data          (data_event),
        .out_corrected     (data_corrected),
        .out_uncorrectable (data_uncorrectable)
    );

    reg [1:0]  decode_port;
    reg [5:0]  decode_tag;
    reg [12:0] decode_next;

    always @(posedge clk) begin
        decode_port <= port_delay[STORE_LATENCY];
        decode_tag  <= tag_delay[STORE_LATENCY];
        decode_next <= next_delay[STORE_LATENCY];
        data_port   <= decode_port;
        data_tag    <= decode_tag;
        data_next   <= decode_next;
    end

endmodule

`default_nettype wire

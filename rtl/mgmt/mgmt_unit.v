// Management unit
`default_nettype none

module mgmt_unit (
    input  wire        clk,
    input  wire        reset,
    input  wire        power_on_reset,

    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    input  wire [3:0]  qspi_io_in,
    output wire [3:0]  qspi_io_out,
    output wire        qspi_io_oe,

    output reg         bridge_request,
    input  wire        bridge_acknowledge,
    output reg         bridge_write,
    output reg  [11:0] bridge_address,
    output reg  [31:0] bridge_write_data,
    input  wire [31:0] bridge_read_data,
    input  wire        core_in_reset,

    input  wire        core_interrupt,
    output reg         irq_n,

    output reg  [3:0]  soft_reset_rx,
    output reg         soft_reset_link,
    output reg         soft_reset_core,
    output reg         soft_reset_sram,
    output reg         soft_reset_mgmt
);

    localparam [11:0] ADDRESS_DOMAIN_RESET = 12'hFF0;
    localparam [11:0] ADDRESS_BRIDGE_STATUS = 12'hFF1;
    localparam [7:0]  RESET_CYCLES = 8'd200;
    localparam [7:0]  ACCESS_TIMEOUT = 8'd250;

    wire        access_valid;
    wire        access_write;
    wire [11:0] access_address;
    wire [31:0] access_write_data;
    reg         access_done;
    reg  [31:0] access_read_data;

    qspi_target target (
        .clk(clk), .reset(reset),
        .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n), .qspi_io_in(qspi_io_in),
        .qspi_io_out(qspi_io_out), .qspi_io_oe(qspi_io_oe),
        .access_valid(access_valid), .access_write(access_write),
        .access_address(access_address), .access_write_data(access_write_data),
        .access_done(access_done), .access_read_data(access_read_data)
    );

    wire acknowledge_seen;
    wire core_reset_seen;
    wire interrupt_seen;
    sync_bits #(.WIDTH(3)) input_sync (
        .clk(clk),
        .d({bridge_acknowledge, core_in_reset, core_interrupt}),
        .q({acknowledge_seen, core_reset_seen, interrupt_seen})
    );

    reg       busy;
    reg [7:0] timer;
    reg [7:0] reset_timer;
    reg [7:0] reset_select;
    reg       refused;
    reg       timed_out;

    always @(posedge clk) begin
        irq_n <= !interrupt_seen;
    end

    // Time the domain reset pulses on the power-on reset alone, because a
    // management reset must not cut its own pulse short.
    reg reset_start;

    always @(posedge clk) begin
        if (power_on_reset) begin
            reset_timer <= 8'd0;
            reset_select <= 8'd0;
            {soft_reset_mgmt, soft_reset_sram, soft_reset_core, soft_reset_link, soft_reset_rx} <= 8'd0;
        end else begin
            if (reset_start) begin
                reset_select <= access_write_data[7:0];
                reset_timer <= RESET_CYCLES;
            end else if (reset_timer != 8'd0) begin
                reset_timer <= reset_timer - 8'd1;
            end
            if (reset_timer != 8'd0)
                {soft_reset_mgmt, soft_reset_sram, soft_reset_core, soft_reset_link, soft_reset_rx} <= reset_select;
            else
                {soft_reset_mgmt, soft_reset_sram, soft_reset_core, soft_reset_link, soft_reset_rx} <= 8'd0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            bridge_request <= 1'b0;
            busy <= 1'b0;
            access_done <= 1'b0;
            refused <= 1'b0;
            timed_out <= 1'b0;
            reset_start <= 1'b0;
        end else begin
            access_done <= 1'b0;
            reset_start <= 1'b0;


            if (busy) begin
                // wait for the core, or give up when its domain goes into reset
                timer <= timer + 8'd1;
                if (bridge_request && acknowledge_seen) begin
                    bridge_request <= 1'b0;
                    access_read_data <= bridge_read_data;
                end else if (!bridge_request && !acknowledge_seen) begin
                    busy <= 1'b0;
                    access_done <= 1'b1;
                end else if (core_reset_seen || timer == ACCESS_TIMEOUT) begin
                    bridge_request <= 1'b0;
                    timed_out <= 1'b1;
                    access_read_data <= 32'hFFFF_FFFF;
                    if (!acknowledge_seen) begin
                        busy <= 1'b0;
                        access_done <= 1'b1;
                    end
                end
            end else if (access_valid && !access_done) begin
                if (access_address == ADDRESS_DOMAIN_RESET) begin
                    // local registers answer at once
                    if (access_write)
                        reset_start <= 1'b1;
                    access_read_data <= {24'd0, reset_select};
                    access_done <= 1'b1;
                end else if (access_address == ADDRESS_BRIDGE_STATUS) begin
                    if (access_write) begin
                        refused <= refused & ~access_write_data[0];
                        timed_out <= timed_out & ~access_write_data[1];
                    end
                    access_read_data <= {30'd0, timed_out, refused};
                    access_done <= 1'b1;
                end else if (core_reset_seen || acknowledge_seen) begin
                    // no transfer while the core domain is in reset
                    refused <= 1'b1;
                    access_read_data <= 32'hFFFF_FFFF;
                    access_done <= 1'b1;
                end else begin
                    busy <= 1'b1;
                    timer <= 8'd0;
                    bridge_request <= 1'b1;
                    bridge_write <= access_write;
                    bridge_address <= access_address;
                    bridge_write_data <= access_write_data;
                end
            end
        end
    end

endmodule

`default_nettype wire

// QSPI target
`default_nettype none

module qspi_target (
    input  wire        clk,
    input  wire        reset,

    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    input  wire [3:0]  qspi_io_in,
    output reg  [3:0]  qspi_io_out,
    output reg         qspi_io_oe,

    output reg         access_valid,
    output reg         access_write,
    output reg  [11:0] access_address,
    output reg  [31:0] access_write_data,
    input  wire        access_done,
    input  wire [31:0] access_read_data
);

    localparam [7:0] COMMAND_WRITE = 8'h38;
    localparam [7:0] COMMAND_READ  = 8'hEB;

    localparam [2:0] PHASE_COMMAND = 3'd0;
    localparam [2:0] PHASE_ADDRESS = 3'd1;
    localparam [2:0] PHASE_DATA_IN = 3'd2;
    localparam [2:0] PHASE_DUMMY   = 3'd3;
    localparam [2:0] PHASE_DATA_OUT = 3'd4;
    localparam [2:0] PHASE_IGNORE  = 3'd5;

    // synchronize the pins
    reg [2:0] sck_sync;
    reg [1:0] cs_sync;
    reg [3:0] io_sync0;
    reg [3:0] io_sync1;
    always @(posedge clk) begin
        sck_sync <= {sck_sync[1:0], qspi_sck};
        cs_sync <= {cs_sync[0], qspi_cs_n};
        io_sync0 <= qspi_io_in;
        io_sync1 <= io_sync0;
    end

    wire selected = !cs_sync[1];
    wire sck_rise = sck_sync[1] && !sck_sync[2];
    wire sck_fall = !sck_sync[1] && sck_sync[2];

    reg [2:0]  phase;
    reg [4:0]  count;
    reg [7:0]  command;
    reg [11:0] address_shift;
    reg [31:0] data_shift;
    reg [31:0] read_data;
    reg        read_ready;

    always @(posedge clk) begin
        if (reset) begin
            phase <= PHASE_COMMAND;
            count <= 5'd0;
            qspi_io_oe <= 1'b0;
            qspi_io_out <= 4'd0;
            access_valid <= 1'b0;
            read_ready <= 1'b0;
        end else begin
            // hold the request until the bridge finishes it
            if (access_done) begin
                access_valid <= 1'b0;
                if (!access_write) begin
                    read_data <= access_read_data;
                    read_ready <= 1'b1;
                end
            end

            if (!selected) begin
                phase <= PHASE_COMMAND;
                count <= 5'd0;
                qspi_io_oe <= 1'b0;
            end else if (sck_rise) begin
                case (phase)
                    // command byte on io0
                    PHASE_COMMAND: begin
                        command <= {command[6:0], io_sync1[0]};
                        count <= count + 5'd1;
                        if (count == 5'd7) begin
                            count <= 5'd0;
                            if ({command[6:0], io_sync1[0]} == COMMAND_WRITE ||
                                {command[6:0], io_sync1[0]} == COMMAND_READ)
                                phase <= PHASE_ADDRESS;
                            else
                                phase <= PHASE_IGNORE;
                        end
                    end

                    // address on four lines
                    PHASE_ADDRESS: begin
                        address_shift <= {address_shift[7:0], io_sync1};
                        count <= count + 5'd1;
                        if (count == 5'd3) begin
                            count <= 5'd0;
                            if (address_shift[11:8] != 4'd0) begin
                                // only 12-bit register addresses exist
                                phase <= PHASE_IGNORE;
                            end else if (command == COMMAND_WRITE) begin
                                phase <= PHASE_DATA_IN;
                            end else begin
                                phase <= PHASE_DUMMY;
                                access_valid <= 1'b1;
                                access_write <= 1'b0;
                                access_address <= {address_shift[7:0], io_sync1};
                                read_ready <= 1'b0;
                            end
                        end
                    end

                    // write data on four lines
                    PHASE_DATA_IN: begin
                        data_shift <= {data_shift[27:0], io_sync1};
                        count <= count + 5'd1;
                        if (count == 5'd7) begin
                            count <= 5'd0;
                            phase <= PHASE_IGNORE;
                            access_valid <= 1'b1;
                            access_write <= 1'b1;
                            access_address <= address_shift[11:0];
                            access_write_data <= {data_shift[27:0], io_sync1};
                        end
                    end

                    // turnaround while the register is fetched
                    PHASE_DUMMY: begin
                        count <= count + 5'd1;
                        if (count == 5'd7) begin
                            count <= 5'd0;
                            phase <= PHASE_DATA_OUT;
                            data_shift <= read_ready ? read_data : 32'hFFFF_FFFF;
                        end
                    end

                    PHASE_DATA_OUT: begin
                        count <= count + 5'd1;
                        if (count == 5'd7)
                            phase <= PHASE_IGNORE;
                    end

                    default: ;
                endcase
            end else if (sck_fall) begin
                // drive read data after the falling edge
                if (phase == PHASE_DATA_OUT) begin
                    qspi_io_oe <= 1'b1;
                    qspi_io_out <= data_shift[31:28];
                    data_shift <= {data_shift[27:0], 4'd0};
                end else begin
                    qspi_io_oe <= 1'b0;
                end
            end
        end
    end

endmodule

`default_nettype wire

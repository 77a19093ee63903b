// Register bridge testbench
`timescale 1ns/1ps

module register_bridge_tb;

  reg clk = 0;
  reg reset = 1;

  // management side of the four-phase handshake
  reg         request = 0;
  wire        acknowledge;
  reg         request_write = 0;
  reg  [11:0] request_address = 0;
  reg  [31:0] request_write_data = 0;
  wire [31:0] request_read_data;

  // register bus
  wire        reg_valid;
  reg         reg_ready = 0;
  wire        reg_write;
  wire [11:0] reg_address;
  wire [31:0] reg_write_data;
  reg  [31:0] reg_read_data = 0;

  register_bridge_core dut (
    .clk(clk), .reset(reset),
    .request(request), .acknowledge(acknowledge), .request_write(request_write),
    .request_address(request_address), .request_write_data(request_write_data),
    .request_read_data(request_read_data),
    .reg_valid(reg_valid), .reg_ready(reg_ready), .reg_write(reg_write), .reg_address(reg_address),
    .reg_write_data(reg_write_data), .reg_read_data(reg_read_data)
  );

  always #5 clk = ~clk;

  string break_check = "";
  int cycle = 0;
  int errors = 0;
  int accesses_done = 0;
  int bus_transfers = 0;
  reg [31:0] registers [0:4095];
  reg [1:0] bus_wait = 0;

  task automatic fail(input string text);
    $display("ERROR: cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // register file behind the bus, answering after a few cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
    reg_ready <= 1'b0;
    if (reg_valid && !reg_ready) begin
      if (bus_wait == 2) begin
        reg_ready <= 1'b1;
        bus_wait <= 0;
        bus_transfers++;
        if (reg_write)
          registers[reg_address] <= reg_write_data;
        else
          reg_read_data <= registers[reg_address];
      end else begin
        bus_wait <= bus_wait + 1;
      end
    end
  end

  // check that nothing is offered while in reset
  always @(posedge clk)
    if (reset && (acknowledge || reg_valid) ^ (break_check == "reset"))
      fail($sformatf("handshake outputs in reset: acknowledge %0d, reg_valid %0d", acknowledge, reg_valid));

  // run one access through the four phases and check it
  task automatic access(input bit write, input [11:0] address, input [31:0] data);
    int start_transfers;
    int waited;
    start_transfers = bus_transfers;
    request_write = write;
    request_address = address;
    request_write_data = data;
    request = 1;
    waited = 0;
    while (!acknowledge && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (!acknowledge)
      fail($sformatf("no acknowledge for the access to %03x", address));
    if (!write && request_read_data !== (break_check == "data" ? ~registers[address] : registers[address]))
      fail($sformatf("read %03x gave %08x, expected %08x", address, request_read_data, registers[address]));
    request = 0;
    waited = 0;
    while (acknowledge && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (acknowledge)
      fail("acknowledge stayed high after the request fell");
    if (bus_transfers - start_transfers != (break_check == "once" ? 2 : 1))
      fail($sformatf("the access to %03x made %0d bus transfers", address, bus_transfers - start_transfers));
    accesses_done++;
  endtask

  initial begin
    int seed;
    int address;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("break=%s", break_check));
    void'($urandom(seed));
    $display("register_bridge: seed %0d%s", seed, break_check != "" ? {", deliberately broken check ", break_check} : "");
    for (int i = 0; i < 4096; i++)
      registers[i] = $urandom;

    // hold reset, then start an access in the first cycle after it ends
    repeat (8) @(posedge clk);
    reset = 0;
    access(1, 12'h010, 32'h1234_5678);
    access(0, 12'h010, 0);

    // random accesses
    for (int n = 0; n < 2000; n++) begin
      address = $urandom_range(0, 4095);
      access($urandom_range(0, 1), address, $urandom);
      repeat ($urandom_range(0, 3)) @(posedge clk);
    end

    // a second reset in an idle moment, then the first cycle after it
    reset = 1;
    repeat (5) @(posedge clk);
    reset = 0;
    access(0, 12'h010, 0);

    if (break_check != "" && errors == 0)
      $display("FAIL register_bridge: broken check %s was not caught", break_check);
    else if (errors == 0)
      $display("PASS register_bridge: %0d accesses, %0d bus transfers", accesses_done, bus_transfers);
    else
      $display("FAIL register_bridge: %0d errors", errors);
    $finish;
  end

endmodule

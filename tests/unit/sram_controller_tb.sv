// SRAM controller testbench
`timescale 1ps/1ps
`default_nettype none

module sram_controller_tb;

  localparam CORE_HALF_PS = 5556;
  localparam SRAM_HALF_PS = 3750;
  localparam CAPTURE_LAG_PS = 938;
  localparam RING = 16;
  localparam EVENTS = 131072;
  localparam SETUP_PS = 1500;
  localparam HOLD_PS = 500;
  localparam CALIBRATION_LIMIT = 20000;
  localparam PATH_RESET_RISE_LIMIT = 16;
  localparam PATH_RESET_FALL_LIMIT = 64;
  localparam KEPT_LIMIT = 64;
  localparam RESULT_LIMIT = 400;
  localparam REFILL_RATE = 11.7;

  // Clocks, the capture clock 45 degrees after clk_sram
  reg clk_core = 0;
  always begin
    #(CORE_HALF_PS) clk_core = 1;
    #(CORE_HALF_PS - 1) clk_core = 0;
  end
  reg clk_sram = 0;
  always #(SRAM_HALF_PS) clk_sram = ~clk_sram;
  reg clk_capture = 0;
  initial begin
    #(CAPTURE_LAG_PS);
    forever #(SRAM_HALF_PS) clk_capture = ~clk_capture;
  end

  reg core_reset = 1;
  bit core_reset_request = 1;
  reg sram_reset = 1;
  reg sram_power_on_reset = 1;

  reg          command_valid = 0;
  wire         command_ready;
  reg          command_write = 0;
  reg  [16:0]  command_event = 0;
  reg  [3:0]   command_index = 0;
  reg          buffer_write = 0;
  reg  [3:0]   buffer_index = 0;
  reg  [143:0] buffer_data = 0;
  wire         result_valid;
  wire [143:0] result_data;
  reg          result_pop = 0;
  wire         path_reset;
  wire         calibrated;
  wire         calibration_failed;
  wire [3:0]   read_latency;

  wire [18:0]  ram_addr;
  wire         ram_we_n;
  wire         ram_adv_ld;
  wire         ram_ce1_n;
  wire [3:0]   ram_bw_n;
  wire         ram_oe_n;
  wire         ram_cen_n;
  wire         ram_zz;
  wire [35:0]  ram_dq_out;
  wire         ram_dq_oe;
  wire [35:0]  ram_rd_data;

  sram_controller dut (
    .clk_core(clk_core), .core_reset(core_reset),
    .command_valid(command_valid), .command_ready(command_ready), .command_write(command_write),
    .command_event(command_event), .command_index(command_index),
    .buffer_write(buffer_write), .buffer_index(buffer_index), .buffer_data(buffer_data),
    .result_valid(result_valid), .result_data(result_data), .result_pop(result_pop),
    .path_reset(path_reset), .calibrated(calibrated), .calibration_failed(calibration_failed),
    .read_latency(read_latency),
    .clk_sram(clk_sram), .sram_reset(sram_reset), .sram_power_on_reset(sram_power_on_reset),
    .ram_addr(ram_addr), .ram_we_n(ram_we_n), .ram_adv_ld(ram_adv_ld), .ram_ce1_n(ram_ce1_n),
    .ram_bw_n(ram_bw_n), .ram_oe_n(ram_oe_n), .ram_cen_n(ram_cen_n), .ram_zz(ram_zz),
    .ram_dq_out(ram_dq_out), .ram_dq_oe(ram_dq_oe), .ram_rd_data(ram_rd_data)
  );

  // PHY and its pads
  wire        pad_clk;
  wire [18:0] pad_addr;
  wire        pad_we_n;
  wire        pad_adv_ld;
  wire        pad_ce1_n;
  wire [3:0]  pad_bw_n;
  wire        pad_oe_n;
  wire        pad_cen_n;
  wire        pad_zz;
  wire [35:0] pad_dq;

  sram_phy phy (
    .clk_sram(clk_sram), .clk_sram_capture(clk_capture), .sram_reset(sram_reset),
    .addr(ram_addr), .we_n(ram_we_n), .adv_ld(ram_adv_ld), .ce1_n(ram_ce1_n), .bw_n(ram_bw_n),
    .oe_n(ram_oe_n), .cen_n(ram_cen_n), .zz(ram_zz),
    .dq_out(ram_dq_out), .dq_oe(ram_dq_oe), .rd_data(ram_rd_data),
    .sram_clk_pad(pad_clk), .sram_addr_pad(pad_addr), .sram_we_n_pad(pad_we_n),
    .sram_adv_ld_pad(pad_adv_ld), .sram_ce1_n_pad(pad_ce1_n), .sram_bw_n_pad(pad_bw_n),
    .sram_oe_n_pad(pad_oe_n), .sram_cen_n_pad(pad_cen_n), .sram_zz_pad(pad_zz), .sram_dq_pad(pad_dq)
  );

  // Board: device clock to ball, flight each way, ball to capture register; the data bus split by direction
  // The SRAM clock line can be longer or shorter than every other line by
  // the board skew, which moves the SRAM's edges against the commands and
  // write data and its read data against the capture clock.
  longint clock_to_ball = 3750;
  longint flight = 500;
  longint board_skew = 0;
  longint ball_to_register = 1000;
  longint out_delay = 4250;
  longint clock_delay = 4250;
  longint in_delay = 1500;

  wire        ball_clk;
  wire [28:0] ball_command;
  wire [35:0] device_value_at_ram;
  wire        device_drive_at_ram;
  wire [35:0] ram_value_at_device;
  wire        ram_drive_at_device;
  wire        device_drive_at_ball;
  wire        ram_drive_at_ball;
  wire [35:0] ram_dq;
  wire        device_drive = ~phy.dq_pad_off[0];
  wire        ram_drive;

  sram_controller_tb_delay #(.WIDTH(1)) clock_line (.a(pad_clk), .delay(clock_delay), .z(ball_clk));
  sram_controller_tb_delay #(.WIDTH(29)) command_lines (
    .a({pad_addr, pad_we_n, pad_adv_ld, pad_ce1_n, pad_bw_n, pad_oe_n, pad_cen_n, pad_zz}),
    .delay(out_delay), .z(ball_command));
  sram_controller_tb_delay #(.WIDTH(37)) data_out_lines (
    .a({device_drive, phy.dq_pad_out}), .delay(out_delay), .z({device_drive_at_ram, device_value_at_ram}));
  sram_controller_tb_delay #(.WIDTH(37)) data_in_lines (
    .a({ram_drive, sram.driven}), .delay(in_delay), .z({ram_drive_at_device, ram_value_at_device}));
  sram_controller_tb_delay #(.WIDTH(1)) device_enable_ball (.a(device_drive), .delay(clock_to_ball),
                                                            .z(device_drive_at_ball));
  sram_controller_tb_delay #(.WIDTH(1)) ram_enable_ball (.a(ram_drive), .delay(flight), .z(ram_drive_at_ball));

  wire [18:0] ball_addr = ball_command[28:10];
  wire        ball_we_n = ball_command[9];
  wire        ball_adv_ld = ball_command[8];
  wire        ball_ce1_n = ball_command[7];
  wire [3:0]  ball_bw_n = ball_command[6:3];
  wire        ball_oe_n = ball_command[2];
  wire        ball_cen_n = ball_command[1];
  wire        ball_zz = ball_command[0];

  assign ram_dq = device_drive_at_ram ? device_value_at_ram : 36'bz;
  assign pad_dq = ram_drive_at_device ? ram_value_at_device : 36'bz;
  assign ram_drive = sram.driving && !ball_oe_n;

  wire        data_edge_next;
  wire [31:0] access_count;
  wire        access_write;
  wire [18:0] access_address;
  wire [35:0] access_data;
  wire [31:0] violations;

  zbt_sram sram (
    .clk(ball_clk), .cen_n(ball_cen_n), .ce1_n(ball_ce1_n), .adv_ld(ball_adv_ld), .we_n(ball_we_n),
    .oe_n(ball_oe_n), .zz(ball_zz), .bw_n(ball_bw_n), .address(ball_addr), .dq(ram_dq),
    .device_drive({36{device_drive_at_ram}}), .data_edge_next(data_edge_next),
    .access_count(access_count), .access_write(access_write), .access_address(access_address),
    .access_data(access_data), .violations(violations)
  );

  // Random numbers
  longint unsigned rng_state = 64'hA0761D6478BD642F;

  function automatic int rnd(input int n);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return (n <= 1) ? 0 : int'(rng_state[62:31] % n);
  endfunction

  function automatic bit chance(input int percent);
    return rnd(100) < percent;
  endfunction

  function automatic logic [143:0] rnd144();
    return {16'(rnd(65536)), 32'(rnd(1 << 30)) ^ 32'(rnd(4)) << 30, 32'(rnd(1 << 30)), 32'(rnd(1 << 30)),
            32'(rnd(1 << 30)) ^ 32'(rnd(4)) << 30};
  endfunction

  // Deliberately wrong expectations, one per checker
  string break_check = "";
  bit broken = 0;

  function automatic bit break_now(input string name);
    if (break_check == name && !broken) begin
      broken = 1;
      return 1;
    end
    return 0;
  endfunction

  int cycle = 0;
  bit failed = 0;
  string failed_text;

  function automatic void fail(input string text);
    if (!failed) begin
      failed = 1;
      failed_text = text;
    end
  endfunction

  always @(negedge clk_core)
    if (failed) begin
      $display("ERROR: core cycle %0d, %0.3f us: %s", cycle, $realtime / 1.0e6, failed_text);
      $display("FAIL sram_controller after %0d core cycles", cycle);
      $finish;
    end

  // Commands of the spill unit side
  typedef struct {
    bit write;
    int number;
    int index;
    logic [143:0] data;
    bit known;
  } command_t;

  command_t waiting [$];
  command_t current;
  bit presenting = 0;
  bit command_ready_seen = 0;
  int unsent [$];
  command_t outstanding [$];
  command_t resend [$];
  logic [143:0] expected [int];
  int next_index = 0;
  bit buffered = 0;
  int buffered_at = 0;
  bit core_in_reset = 1;
  bit path_was_reset = 0;
  int path_fell_at = -100;
  int reset_fell_at = -100;

  // Settings and statistics
  bit traffic_on = 0;
  int p_issue = 70;
  int p_pop = 70;
  int p_read = 50;
  int pool_base [$];
  int reads_checked = 0;
  int writes_done = 0;
  int words_checked = 0;
  int path_resets = 0;
  int sram_resets = 0;
  int core_resets = 0;
  int resent = 0;
  int first_cycle_accesses = 0;
  int turns = 0;
  int contention = 0;
  int timing_violations = 0;
  logic [3:0] latency_seen = 0;
  bit latency_known = 0;
  int word_order [0:3];
  bit word_order_known = 0;

  // Event numbers used: both FIFOs' ends and a random set
  function automatic int pick_event();
    return pool_base[rnd(pool_base.size())];
  endfunction

  function automatic string kind(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // Results taken, in command order
  always @(posedge clk_core) begin : core_monitor
    cycle++;
    if (core_reset) begin
      if (core_in_reset && (command_ready || result_valid) && cycle > 2)
        fail($sformatf("command_ready %0d, result_valid %0d while the core domain is in reset", command_ready,
                       result_valid));
      core_in_reset = 1;
    end else begin
      if (core_in_reset)
        reset_fell_at = cycle;
      core_in_reset = 0;
      if (path_reset && (command_ready || result_valid) && path_was_reset)
        fail($sformatf("command_ready %0d, result_valid %0d while the SRAM path is in reset", command_ready,
                       result_valid));
      if (result_pop && result_valid) begin
        command_t c;
        if (outstanding.size() == 0)
          fail($sformatf("result %h with no command outstanding", result_data));
        else begin
          c = outstanding.pop_front();
          if (c.write)
            writes_done++;
          else begin
            reads_checked++;
            if (c.known && (result_data != c.data || break_now("data")))
              fail($sformatf("read of event %0d returned %h, %h was written", c.number, result_data, c.data));
          end
        end
      end
      if (command_valid && command_ready) begin
        if (cycle == path_fell_at + 1 || cycle == reset_fell_at)
          first_cycle_accesses++;
        if (command_write && buffered_at >= cycle)
          fail("write command accepted in the cycle of its buffer write");
        outstanding.push_back(current);
        if (outstanding.size() > RING)
          fail("more than 16 commands outstanding");
      end
    end
    path_was_reset = path_reset;
  end

  // Drive the spill unit side, one step a core cycle
  always @(negedge clk_core) begin : agent
    core_reset = core_reset_request;
    buffer_write = 0;
    if (core_reset) begin
      if (presenting && current.write)
        unsent.push_back(current.number);
      command_valid = 0;
      result_pop = 0;
      presenting = 0;
      buffered = 0;
    end else begin
      // accepted at the last edge
      if (presenting && command_valid && command_ready_seen) begin
        presenting = 0;
        command_valid = 0;
      end

      // a path reset aborts every command whose result was not taken
      if (path_reset) begin
        if (outstanding.size() > 0 || presenting) begin
          command_t again [$];
          again = outstanding;
          if (presenting)
            again.push_back(current);
          foreach (resend[i])
            again.push_back(resend[i]);
          resend = again;
          outstanding.delete();
        end
        command_valid = 0;
        presenting = 0;
      end else if (!presenting) begin
        // resend the oldest unfinished command first, its data still in the buffer
        if (resend.size() > 0) begin
          current = resend.pop_front();
          present();
          resent++;
        end else if (waiting.size() > 0 && outstanding.size() < RING && chance(p_issue)
                     && !(waiting[0].write && read_pending(waiting[0].number))) begin
          if (!waiting[0].write || buffered) begin
            current = waiting.pop_front();
            current.index = next_index;
            next_index = (next_index + 1) % RING;
            if (current.write)
              expected[current.number] = current.data;
            else if (expected.exists(current.number)) begin
              current.data = expected[current.number];
              current.known = 1;
            end else
              current.known = 0;
            buffered = 0;
            present();
          end else begin
            buffer_write = 1;
            buffer_index = 4'(next_index);
            buffer_data = waiting[0].data;
            buffered = 1;
            buffered_at = cycle + 1;
          end
        end
      end
      result_pop = !path_reset && chance(p_pop);
    end

    // new traffic
    if (traffic_on && waiting.size() < 8) begin
      command_t c;
      c.write = !chance(p_read);
      c.number = pick_event();
      if (!c.write && !expected.exists(c.number))
        c.write = 1;
      c.data = rnd144();
      c.known = 1;
      c.index = 0;
      waiting.push_back(c);
    end
  end

  always @(posedge clk_core)
    command_ready_seen = command_ready && command_valid;

  // The spill never writes an event whose read it has not finished, because a resent read would see the write
  function automatic bit read_pending(input int number);
    foreach (outstanding[i])
      if (!outstanding[i].write && outstanding[i].number == number)
        return 1;
    foreach (resend[i])
      if (!resend[i].write && resend[i].number == number)
        return 1;
    return 0;
  endfunction

  task automatic present();
    command_valid = 1;
    command_write = current.write;
    command_event = 17'(current.number);
    command_index = 4'(current.index);
    presenting = 1;
  endtask

  // SRAM cycles at the balls: commands, their words and the write-to-read turn
  typedef struct {
    bit write;
    int address;
  } access_t;

  access_t group [$];
  int last_kind = 0;
  int last_access_kind = 0;
  bit calibrated_seen = 0;
  int reset_edge_at = -1000;
  int ball_cycles = 0;
  int calibration_accesses = 0;
  int command_accesses = 0;

  always @(posedge ball_clk) begin : ball_monitor
    int this_kind;
    ball_cycles++;
    this_kind = 0;
    if (!ball_cen_n && !ball_ce1_n && !ball_zz) begin
      if (ball_adv_ld)
        fail("SRAM burst continuation, the controller must give every word its address");
      this_kind = ball_we_n ? 1 : 2;
    end
    if (last_kind == 2 && this_kind == 1)
      fail($sformatf("SRAM read of word %0d in the cycle after a write, without a deselect cycle", ball_addr));
    if (last_access_kind == 2 && this_kind == 1) begin
      turns++;
      if (break_now("turn"))
        fail("read after a write (deliberately broken turn check)");
    end
    if (this_kind != 0) begin
      access_t a;
      last_access_kind = this_kind;
      a.write = this_kind == 2;
      a.address = int'(ball_addr);
      note_access(a);
    end
    last_kind = this_kind;
  end

  // Group the words of one command: four words of one event, all reads or all writes
  function automatic void note_access(input access_t a);
    if (group.size() > 0 && (group[0].write != a.write || group[0].address / 4 != a.address / 4)) begin
      if (!calibrated_seen) begin
        calibration_accesses += group.size();
        group.delete();
      end else if (group.size() != 4 && !reset_nearby())
        fail($sformatf("SRAM %s of event %0d took %0d words, then the %s of word %0d followed",
                       kind(group[0].write), group[0].address / 4, group.size(), kind(a.write), a.address));
      group.delete();
    end
    group.push_back(a);
    if (group.size() == 4) begin
      bit [3:0] seen;
      seen = 0;
      foreach (group[i])
        seen[group[i].address % 4] = 1;
      if (seen != 4'hF && !reset_nearby())
        fail($sformatf("SRAM %s of event %0d touched words %b of its four", kind(group[0].write),
                       group[0].address / 4, seen));
      if (calibrated_seen)
        command_accesses += 4;
      else
        calibration_accesses += 4;
      group.delete();
    end
  endfunction

  // A command cut short by a reset may leave fewer than four words
  function automatic bit reset_nearby();
    return ball_cycles - reset_edge_at < 40;
  endfunction

  always @(posedge clk_sram)
    if (sram_reset || core_reset)
      reset_edge_at = ball_cycles;

  // Bus contention at either end of the data lines
  always @(device_drive_at_ball or ram_drive_at_ball)
    if (device_drive_at_ball && ram_drive_at_ball) begin
      contention++;
      if (contention <= 5)
        $display("ERROR: %0.3f us: bus contention at the device balls", $realtime / 1.0e6);
    end
  always @(device_drive_at_ram or ram_drive)
    if (device_drive_at_ram && ram_drive) begin
      contention++;
      if (contention <= 5)
        $display("ERROR: %0.3f us: bus contention at the SRAM balls", $realtime / 1.0e6);
    end

  // Setup and hold of the SRAM inputs at its clock
  time command_changed_at = 0;
  time data_changed_at = 0;
  time ball_edge_at = 0;
  bit  data_edge_last = 0;
  bit  data_edge_soon = 0;

  // The model updates its pipeline at the edge, so sample it half a cycle ahead
  always @(negedge ball_clk)
    data_edge_soon = data_edge_next;

  // Keep the smallest slack of each check
  longint command_setup_slack = 64'd1 << 40;
  longint command_hold_slack = 64'd1 << 40;
  longint data_setup_slack = 64'd1 << 40;
  longint data_hold_slack = 64'd1 << 40;

  always @(ball_command) begin
    if ($time - ball_edge_at < HOLD_PS && $time > 0)
      timing_error("command hold");
    if ($time > 0 && ball_edge_at > 0)
      command_hold_slack = min_slack(command_hold_slack, $time - ball_edge_at - HOLD_PS);
    command_changed_at = $time;
  end
  always @(device_value_at_ram or device_drive_at_ram) begin
    if (data_edge_last && $time - ball_edge_at < HOLD_PS)
      timing_error("write data hold");
    if (data_edge_last)
      data_hold_slack = min_slack(data_hold_slack, $time - ball_edge_at - HOLD_PS);
    data_changed_at = $time;
  end
  always @(posedge ball_clk) begin
    if ($time - command_changed_at < SETUP_PS && $time > SETUP_PS)
      timing_error("command setup");
    if (data_edge_soon && $time - data_changed_at < SETUP_PS)
      timing_error("write data setup");
    if ($time > SETUP_PS)
      command_setup_slack = min_slack(command_setup_slack, $time - command_changed_at - SETUP_PS);
    if (data_edge_soon)
      data_setup_slack = min_slack(data_setup_slack, $time - data_changed_at - SETUP_PS);
    data_edge_last = data_edge_soon;
    ball_edge_at = $time;
  end

  function automatic longint min_slack(input longint held, input longint seen);
    return seen < held ? seen : held;
  endfunction

  task automatic timing_error(input string what);
    timing_violations++;
    if (timing_violations <= 5)
      $display("ERROR: %0.3f us: SRAM %s violated", $realtime / 1.0e6, what);
  endtask

  // Read latency as seen at the controller: the cycle at which each read's word reaches ram_rd_data
  typedef struct {
    int cycle;
    logic [35:0] data;
  } read_t;

  int sram_cycle = 0;
  int read_cycles [$];
  read_t read_words [$];
  logic [35:0] rd_history [int];
  bit [15:0] latency_fits = 16'hFFFF;
  int latency_reads = 0;
  int last_access_count = 0;
  int reset_cycle_last = -100;

  // The PHY turns the SRAM outputs off in reset, so a read near a reset proves nothing
  always @(posedge clk_sram) begin : latency_monitor
    sram_cycle++;
    if (sram_reset)
      reset_cycle_last = sram_cycle;
    rd_history[sram_cycle] = ram_rd_data;
    if (!sram_reset && !ram_cen_n && !ram_ce1_n && ram_we_n && !ram_adv_ld)
      read_cycles.push_back(sram_cycle);
    while (read_words.size() > 0 && read_words[0].cycle + 15 < sram_cycle) begin
      read_t r;
      r = read_words.pop_front();
      if (reset_cycle_last < r.cycle - 2) begin
        for (int l = 1; l < 16; l++)
          if (rd_history[r.cycle + l] !== r.data)
            latency_fits[l] = 0;
        latency_reads++;
      end
    end
    if (rd_history.exists(sram_cycle - 64))
      rd_history.delete(sram_cycle - 64);
  end

  // Each word the SRAM drives belongs to the oldest read it took
  always @(access_count) begin
    if (access_count != last_access_count && !access_write) begin
      if (read_cycles.size() == 0)
        fail("the SRAM drove read data with no read command sent");
      else begin
        read_t r;
        r.cycle = read_cycles.pop_front();
        r.data = access_data;
        read_words.push_back(r);
      end
    end
    last_access_count = access_count;
  end

  function automatic int true_latency();
    int found;
    found = -1;
    for (int l = 1; l < 16; l++)
      if (latency_fits[l])
        found = found < 0 ? l : -2;
    return found;
  endfunction

  // Calibration results in clk_core
  always @(posedge clk_core) begin : calibration_monitor
    if (!calibrated_seen && calibrated && !core_reset) begin
      calibrated_seen = 1;
      latency_seen = read_latency;
      latency_known = 1;
      $display("sram_controller: calibrated at core cycle %0d, read latency %0d, failed %0d", cycle, read_latency,
               calibration_failed);
      if (calibration_failed || break_now("calibration"))
        fail($sformatf("read latency calibration failed, latency %0d in use", read_latency));
    end
    if (latency_known && !core_reset && cycle - reset_fell_at > KEPT_LIMIT
        && (!calibrated || read_latency != latency_seen || calibration_failed))
      fail($sformatf("calibration result changed to calibrated %0d, failed %0d, latency %0d", calibrated,
                     calibration_failed, read_latency));
  end

  // Path reset follows every SRAM domain reset within bounds
  time sram_reset_rose = 0;
  time sram_reset_fell = 0;
  bit  waiting_rise = 0;
  bit  waiting_fall = 0;
  bit  path_reset_last = 0;
  localparam time CORE_PERIOD_PS = 2 * CORE_HALF_PS - 1;

  always @(posedge clk_core) begin : path_monitor
    if (path_reset && !path_reset_last) begin
      waiting_rise = 0;
      path_resets++;
    end
    if (!path_reset && path_reset_last) begin
      path_fell_at = cycle;
      if (sram_reset)
        fail("path_reset fell while the SRAM domain is still in reset");
      if (!sram_reset && sram_reset_fell >= sram_reset_rose)
        waiting_fall = 0;
    end
    if (waiting_rise && $time - sram_reset_rose > PATH_RESET_RISE_LIMIT * CORE_PERIOD_PS && !core_reset)
      fail($sformatf("no path_reset %0d core cycles after the SRAM domain reset", PATH_RESET_RISE_LIMIT));
    if (waiting_fall && !sram_reset && path_reset && $time - sram_reset_fell > PATH_RESET_FALL_LIMIT * CORE_PERIOD_PS
        && !core_reset && cycle - reset_fell_at > PATH_RESET_FALL_LIMIT)
      fail($sformatf("path_reset still high %0d core cycles after the SRAM domain reset ended", PATH_RESET_FALL_LIMIT));
    path_reset_last = path_reset;
  end

  task automatic core_step();
    @(negedge clk_core);
    #2;
  endtask

  // Wait until every command issued has its result
  task automatic quiesce(input string name);
    int waited;
    traffic_on = 0;
    waited = 0;
    while ((waiting.size() > 0 || outstanding.size() > 0 || resend.size() > 0 || presenting) && waited < 20000
           && !failed) begin
      core_step();
      waited++;
    end
    if (waiting.size() > 0 || outstanding.size() > 0 || resend.size() > 0 || presenting)
      fail($sformatf("%s: %0d commands without a result after %0d core cycles", name,
                     waiting.size() + outstanding.size() + resend.size(), waited));
  endtask

  task automatic phase(input string name, input int cycles);
    int reads;
    int writes;
    reads = reads_checked;
    writes = writes_done;
    traffic_on = 1;
    repeat (cycles) begin
      core_step();
      if (failed)
        return;
    end
    quiesce(name);
    $display("sram_controller: %s: %0d writes and %0d reads checked, %0d path resets so far", name,
             writes_done - writes, reads_checked - reads, path_resets);
  endtask

  // SRAM domain reset alone, of a given number of clk_sram cycles
  task automatic reset_sram(input int cycles);
    @(posedge clk_sram);
    #100;
    sram_reset = 1;
    sram_reset_rose = $time;
    waiting_rise = !path_reset;
    waiting_fall = 1;
    repeat (cycles) @(posedge clk_sram);
    #100;
    sram_reset = 0;
    sram_reset_fell = $time;
    sram_resets++;
  endtask

  // Core reset alone: the spill side forgets every command, and events in flight are written again
  task automatic reset_core(input int cycles);
    int rewrite [$];
    core_reset_request = 1;
    core_step();
    foreach (outstanding[i])
      if (outstanding[i].write)
        rewrite.push_back(outstanding[i].number);
    foreach (resend[i])
      if (resend[i].write)
        rewrite.push_back(resend[i].number);
    foreach (unsent[i])
      rewrite.push_back(unsent[i]);
    unsent.delete();
    outstanding.delete();
    resend.delete();
    waiting.delete();
    next_index = 0;
    foreach (rewrite[i])
      expected.delete(rewrite[i]);
    repeat (cycles) core_step();
    core_reset_request = 0;
    core_resets++;
    // write each of those events at once, then read it back
    foreach (rewrite[i]) begin
      command_t c;
      c.write = 1;
      c.number = rewrite[i];
      c.data = rnd144();
      c.known = 1;
      waiting.push_back(c);
      c.write = 0;
      waiting.push_back(c);
    end
  endtask

  // Words 4e to 4e+3 of the model hold the event as last written
  task automatic check_words(input string name);
    foreach (expected[e]) begin
      logic [35:0] words [0:3];
      logic [35:0] slices [0:3];
      for (int k = 0; k < 4; k++) begin
        words[k] = sram.memory[4 * e + k];
        slices[k] = expected[e][36*k +: 36];
      end
      if (!word_order_known) begin
        for (int k = 0; k < 4; k++) begin
          word_order[k] = -1;
          for (int j = 0; j < 4; j++)
            if (words[k] === slices[j])
              word_order[k] = j;
        end
        word_order_known = 1;
        $display("sram_controller: event bits [%0d+:36] [%0d+:36] [%0d+:36] [%0d+:36] sit in words 4e to 4e+3",
                 36 * word_order[0], 36 * word_order[1], 36 * word_order[2], 36 * word_order[3]);
      end
      for (int k = 0; k < 4; k++) begin
        words_checked++;
        if (word_order[k] < 0 || words[k] !== slices[word_order[k]] || break_now("words")) begin
          fail($sformatf("%s: SRAM word %0d holds %h, event %0d was written as %h", name, 4 * e + k, words[k], e,
                         expected[e]));
          return;
        end
      end
    end
  endtask

  // Stream commands at full rate and report the events per second
  task automatic stream(input string name, input bit write, input int count, output real rate);
    int start;
    int done;
    time started;
    p_issue = 100;
    p_pop = 100;
    for (int i = 0; i < count; i++) begin
      command_t c;
      c.write = write;
      c.number = i;
      c.data = rnd144();
      c.known = 1;
      waiting.push_back(c);
    end
    done = write ? writes_done : reads_checked;
    started = $time;
    while ((write ? writes_done : reads_checked) - done < count && !failed && $time - started < 2000000000)
      core_step();
    rate = 1.0e6 * count / ($time - started);
    $display("sram_controller: %s: %0d events in %0.2f us, %0.1f M events/s", name, count,
             ($time - started) / 1.0e6, rate);
    quiesce(name);
    p_issue = 70;
    p_pop = 70;
  endtask

  // Counts so far, and the checks that need a whole run
  task automatic summary(input string name);
    int latency;
    latency = true_latency();
    $display("sram_controller: %s: %0d reads and %0d writes checked, %0d SRAM words compared, %0d write-to-read turns",
             name, reads_checked, writes_done, words_checked, turns);
    $display("sram_controller: %s: %0d SRAM domain resets, %0d path resets, %0d commands resent, %0d core resets",
             name, sram_resets, path_resets, resent, core_resets);
    $display("sram_controller: %s: %0d SRAM words before the first command, %0d for commands, %0d commands taken in the first cycle after a reset",
             name, calibration_accesses, command_accesses, first_cycle_accesses);
    $display("sram_controller: %s: read data reaches ram_rd_data %0d clk_sram cycles after its command over %0d reads, the controller uses %0d",
             name, latency, latency_reads, latency_seen);
    $display("sram_controller: %s: smallest slack at the SRAM balls: command setup %0d ps, hold %0d ps, write data setup %0d ps, hold %0d ps",
             name, command_setup_slack, command_hold_slack, data_setup_slack, data_hold_slack);
    if (latency < 0 || latency_reads < 100)
      fail($sformatf("no single read latency fits the %0d reads seen", latency_reads));
    else if (latency != int'(latency_seen) || calibration_failed || break_now("latency"))
      fail($sformatf("read latency %0d measured by the controller (failed %0d), the reads arrive after %0d cycles",
                     latency_seen, calibration_failed, latency));
    if (contention != 0)
      fail($sformatf("%0d bus contentions", contention));
    if (timing_violations != 0)
      fail($sformatf("%0d setup or hold violations at the SRAM", timing_violations));
    if (violations != 0)
      fail($sformatf("%0d violations reported by the SRAM model", violations));
    if (path_resets < sram_resets)
      fail($sformatf("%0d path resets for %0d SRAM domain resets", path_resets, sram_resets));
  endtask

  initial begin
    int seed;
    string board;
    real write_rate;
    real read_rate;
    if ($value$plusargs("seed=%d", seed))
      rng_state = rng_state ^ longint'(seed) * 64'd2685821657736338717;
    else
      seed = 0;
    if (rng_state == 0)
      rng_state = 64'hA0761D6478BD642F;
    void'($value$plusargs("break=%s", break_check));
    board = "nominal";
    void'($value$plusargs("board=%s", board));
    if (board == "fast")
      clock_to_ball = 3000;
    else if (board == "slow")
      clock_to_ball = 4500;
    else if (board == "bare") begin
      clock_to_ball = 0;
      flight = 0;
      ball_to_register = 0;
    end
    void'($value$plusargs("flight_ps=%d", flight));
    void'($value$plusargs("skew_ps=%d", board_skew));
    out_delay = clock_to_ball + flight;
    clock_delay = out_delay + board_skew;
    in_delay = board == "open" ? 1000000000 : flight + ball_to_register;
    $display("sram_controller: seed %0d, board %s: %0d ps clock to ball, %0d ps flight, %0d ps clock line skew, %0d ps ball to register%s",
             seed, board, clock_to_ball, flight, board_skew, ball_to_register,
             break_check != "" ? {", deliberately broken check ", break_check} : "");

    pool_base.push_back(0);
    pool_base.push_back(1);
    pool_base.push_back(114687);
    pool_base.push_back(114688);
    pool_base.push_back(131071);
    while (pool_base.size() < 64)
      pool_base.push_back(rnd(EVENTS));

    // power-on order: core, then SRAM; traffic is offered from the first core cycle
    begin
      command_t c;
      c.write = 1;
      c.number = 0;
      c.data = rnd144();
      c.known = 1;
      waiting.push_back(c);
      c.write = 0;
      waiting.push_back(c);
    end
    repeat (4) core_step();
    core_reset_request = 0;
    traffic_on = 1;
    repeat (8) core_step();
    sram_reset = 0;
    sram_power_on_reset = 0;

    // an SRAM domain reset in the middle of the measurement starts it again
    repeat (12) @(posedge clk_sram);
    reset_sram(3);
    repeat (CALIBRATION_LIMIT) begin
      core_step();
      if (calibrated_seen || failed)
        break;
    end
    if (!calibrated_seen)
      fail($sformatf("not calibrated %0d core cycles after the SRAM power-on reset", CALIBRATION_LIMIT));
    phase("traffic offered from power-on", 3000);

    // random traffic with many turns
    p_read = 50;
    phase("random reads and writes", 20000);
    p_issue = 100;
    p_pop = 100;
    phase("back to back", 10000);
    p_issue = 70;
    p_pop = 20;
    phase("results taken slowly", 10000);
    p_pop = 70;
    check_words("after random traffic");

    // rates of a drain and of a spill
    stream("writes only", 1, 2000, write_rate);
    stream("reads only", 0, 2000, read_rate);
    if (write_rate < REFILL_RATE || read_rate < REFILL_RATE || break_now("rate"))
      fail($sformatf("%0.1f M writes/s and %0.1f M reads/s, the spill needs %0.1f M events/s each way", write_rate,
                     read_rate, REFILL_RATE));

    // SRAM domain resets in mid traffic
    for (int i = 0; i < 24 && !failed; i++) begin
      traffic_on = 1;
      repeat (50 + rnd(400)) core_step();
      reset_sram(i % 3 == 0 ? 1 : i % 3 == 1 ? 1 + rnd(8) : 20 + rnd(200));
    end
    phase("SRAM domain resets in mid traffic", 2000);
    check_words("after SRAM domain resets");

    summary("before the core resets");

    // core resets in mid traffic
    for (int i = 0; i < 12 && !failed; i++) begin
      traffic_on = 1;
      repeat (50 + rnd(400)) core_step();
      reset_core(1 + rnd(6));
      traffic_on = 1;
      repeat (200) core_step();
    end
    phase("core resets in mid traffic", 2000);
    check_words("after core resets");

    // both domains reset together and one after the other
    for (int i = 0; i < 6 && !failed; i++) begin
      traffic_on = 1;
      repeat (100 + rnd(300)) core_step();
      fork
        reset_sram(2 + rnd(40));
        begin
          repeat (rnd(10)) core_step();
          reset_core(1 + rnd(4));
        end
      join
    end
    phase("overlapping resets", 3000);
    check_words("at the end");

    summary("at the end");
    core_step();
    if (break_check != "")
      $display("FAIL sram_controller: broken check %s was not caught", break_check);
    else
      $display("PASS sram_controller%s: %0d commands checked in %0d core cycles",
               board == "nominal" ? "" : {"_", board}, reads_checked + writes_done, cycle);
    $finish;
  end

endmodule

// Transport delay of a bus, every change passed on after the delay
module sram_controller_tb_delay #(
  parameter WIDTH = 1
) (
  input  wire [WIDTH-1:0] a,
  input  longint          delay,
  output reg  [WIDTH-1:0] z
);
  longint           due [$];
  logic [WIDTH-1:0] level [$];
  integer           pending = 0;

  initial z = '0;

  always @(a) begin
    due.push_back($time + delay);
    level.push_back(a);
    pending = pending + 1;
  end

  always begin
    wait (pending > 0);
    if (due[0] > $time)
      #(due[0] - $time);
    z = level[0];
    void'(due.pop_front());
    void'(level.pop_front());
    pending = pending - 1;
  end
endmodule

`default_nettype wire

// Store reader testbench
`timescale 1ns/1ps
`default_nettype none

module store_reader_tb;

  localparam SLOTS = 8192;
  localparam LATENCY_LIMIT = 16;
  localparam WALK_LATENCY = 2;

  reg clk = 0;
  always #5 clk = ~clk;
  reg reset = 1;

  reg  [3:0]   read_valid = 0;
  wire [3:0]   read_ready;
  reg  [51:0]  read_slot = 0;
  reg  [23:0]  read_tag = 0;
  wire         data_valid;
  wire [1:0]   data_port;
  wire [5:0]   data_tag;
  wire [143:0] data_event;
  wire [12:0]  data_next;
  wire         data_corrected;
  wire         data_uncorrectable;
  wire         store_read;
  wire [12:0]  store_read_slot;
  wire         store_read_valid;
  wire [152:0] store_read_word;
  wire         walk_read;
  wire [12:0]  walk_slot;
  reg  [12:0]  walk_next = 0;

  reg          store_write = 0;
  reg  [12:0]  store_write_slot = 0;
  reg  [143:0] store_write_data = 0;
  reg  [152:0] flip_mask_out = 0;

  store_reader dut (
    .clk(clk), .reset(reset),
    .read_valid(read_valid), .read_ready(read_ready), .read_slot(read_slot), .read_tag(read_tag),
    .data_valid(data_valid), .data_port(data_port), .data_tag(data_tag), .data_event(data_event),
    .data_next(data_next), .data_corrected(data_corrected), .data_uncorrectable(data_uncorrectable),
    .store_read(store_read), .store_read_slot(store_read_slot),
    .store_read_valid(store_read_valid), .store_read_word(store_read_word ^ flip_mask_out),
    .walk_read(walk_read), .walk_slot(walk_slot), .walk_next(walk_next)
  );

  event_store store (
    .clk(clk), .reset(reset),
    .store_write(store_write), .store_write_slot(store_write_slot),
    .store_write_data(store_write_data),
    .store_read(store_read), .store_read_slot(store_read_slot),
    .store_read_valid(store_read_valid), .store_read_word(store_read_word)
  );

  // Random numbers
  longint unsigned rng_state = 64'hE7037ED1A0B428DB;

  function automatic int rnd(input int n);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return (n <= 1) ? 0 : int'(rng_state[62:31] % n);
  endfunction

  function automatic logic [143:0] random_event();
    logic [143:0] value;
    for (int i = 0; i < 5; i++)
      value[32*i +: 32] = 32'(rnd(1 << 30)) ^ (32'(rnd(4)) << 30);
    return value;
  endfunction

  string break_check = "";

  // Reference store, next pointers and reads in flight
  logic [143:0] model [0:SLOTS-1];
  int next_model [0:SLOTS-1];
  int accepted_port [$];
  int accepted_slot [$];
  int accepted_tag [$];
  int accepted_cycle [$];
  int mask_slot [$];
  logic [152:0] mask_bits [$];
  int mask_due [$];
  int walk_value [$];
  int walk_due [$];

  int cycle = 0;
  bit reset_last = 1;
  int latency = -1;
  int store_latency = -1;
  int store_sent [$];
  int store_slots [$];
  int layout_data_low = 1;
  int p_read = 50;
  int p_error = 50;
  bit errors_on = 0;
  bit agent_on = 0;
  bit [3:0] read_taken;
  int waited_grants [0:3];
  int waited_max = 0;
  int count_reads = 0;
  int count_port [0:3];
  int count_single = 0;
  int count_double = 0;
  int count_walks = 0;
  bit failed = 0;
  string failed_text;

  function automatic void fail(input string text);
    if (!failed) begin
      failed = 1;
      failed_text = text;
    end
  endfunction

  always @(negedge clk)
    if (failed) begin
      $display("ERROR: cycle %0d: %s", cycle, failed_text);
      $display("FAIL store_reader after %0d cycles", cycle);
      $finish;
    end

  // Monitor and checker
  always @(posedge clk) begin : monitor
    cycle++;
    read_taken = read_valid & read_ready & {4{!reset}};

    // link memory walk port: data two cycles after the read
    if (walk_due.size() > 0 && walk_due[0] == cycle + 1) begin
      int value;
      value = walk_value.pop_front();
      void'(walk_due.pop_front());
      walk_next <= value[12:0];
    end
    if (walk_read && !reset) begin
      walk_value.push_back(next_model[walk_slot]);
      walk_due.push_back(cycle + WALK_LATENCY);
      count_walks++;
    end
    if (reset) begin
      if (cycle > 2 && read_ready != 0)
        fail($sformatf("read_ready %b in reset", read_ready));
      if (cycle > 2 && reset_last && data_valid)
        fail("data_valid in the cycle after reset");
      accepted_port.delete();
      accepted_slot.delete();
      accepted_tag.delete();
      accepted_cycle.delete();
      mask_slot.delete();
      mask_bits.delete();
      mask_due.delete();
      store_sent.delete();
      store_slots.delete();
      for (int p = 0; p < 4; p++)
        waited_grants[p] = 0;
      walk_value.delete();
      walk_due.delete();
    end else begin
      // responses
      if (data_valid) begin
        int port;
        int slot;
        int tag;
        int issued;
        logic [152:0] mask;
        logic [143:0] expected;
        bit single;
        bit double;
        if (accepted_port.size() == 0)
          fail("data_valid with no read in flight");
        port = accepted_port.pop_front();
        slot = accepted_slot.pop_front();
        tag = accepted_tag.pop_front();
        issued = accepted_cycle.pop_front();
        mask = mask_bits.pop_front();
        if (mask_slot.pop_front() != slot)
          fail($sformatf("store read of another slot than the read of slot %0d", slot));
        if (latency < 0)
          latency = cycle - issued;
        else if (cycle - issued != latency + (break_check == "latency" ? 1 : 0))
          fail($sformatf("response %0d cycles after the read, expected %0d", cycle - issued,
                         latency + (break_check == "latency" ? 1 : 0)));
        single = $countones(mask) == 1;
        double = $countones(mask) == 2;
        expected = model[slot];
        if (double)
          expected = expected ^ (layout_data_low ? mask[143:0] : mask[152:9]);
        if (break_check == "data" && count_reads == 1000)
          expected[3] = ~expected[3];
        if (data_port != port[1:0] || data_tag != tag[5:0])
          fail($sformatf("response port %0d tag %0d, expected port %0d tag %0d", data_port, data_tag, port, tag));
        if (data_event != expected || data_corrected != single || data_uncorrectable != double)
          fail($sformatf("slot %0d with %0d flipped bits reads %h corrected %0d uncorrectable %0d, expected %h %0d %0d",
                         slot, $countones(mask), data_event, data_corrected, data_uncorrectable, expected, single, double));
        if (data_next != next_model[slot] + (break_check == "next" && count_reads == 1000 ? 1 : 0))
          fail($sformatf("slot %0d next %0d, expected %0d", slot, data_next,
                         next_model[slot] + (break_check == "next" && count_reads == 1000 ? 1 : 0)));
        if (single) count_single++;
        if (double) count_double++;
        count_reads++;
      end

      // round robin per read
      for (int p = 0; p < 4; p++) begin
        if (read_taken[p])
          waited_grants[p] = 0;
        else if (read_valid[p] && read_taken != 0)
          waited_grants[p]++;
        if (waited_grants[p] > waited_max)
          waited_max = waited_grants[p];
        if (waited_grants[p] > (break_check == "fair" ? 2 : 3))
          fail($sformatf("port %0d passed over for %0d reads", p, waited_grants[p]));
      end
      if ($countones(read_taken) > 1)
        fail("two reads taken in one cycle");
      for (int p = 0; p < 4; p++)
        if (read_taken[p]) begin
          accepted_port.push_back(p);
          accepted_slot.push_back(read_slot[13*p +: 13]);
          accepted_tag.push_back(read_tag[6*p +: 6]);
          accepted_cycle.push_back(cycle);
          count_port[p]++;
        end

      // store reads and the errors put on their words
      if (store_read) begin
        logic [152:0] mask;
        int a;
        mask = '0;
        if (errors_on && rnd(100) < p_error) begin
          a = rnd(153);
          mask[a] = 1;
          if (rnd(2) == 0)
            mask[(a + 1 + rnd(152)) % 153] = 1;
        end
        mask_slot.push_back(store_read_slot);
        mask_bits.push_back(mask);
        store_sent.push_back(cycle);
        store_slots.push_back(store_read_slot);
      end
      if (store_read_valid) begin
        if (store_sent.size() == 0)
          fail("store word with no store read");
        else begin
          if (store_latency < 0) begin
            store_latency = cycle - store_sent[0];
            layout_data_low = store_read_word[143:0] == model[store_slots[0]];
            if (!layout_data_low && store_read_word[152:9] != model[store_slots[0]])
              fail("first store word does not hold the data written");
          end
          void'(store_sent.pop_front());
          void'(store_slots.pop_front());
        end
      end
      if (accepted_cycle.size() > 0 && cycle - accepted_cycle[0] > LATENCY_LIMIT)
        fail($sformatf("no response %0d cycles after a read", LATENCY_LIMIT));
    end

    reset_last = reset;

    // put the errors on the store word that comes out next
    flip_mask_out <= '0;
    if (!reset && store_latency > 0 && store_sent.size() > 0 && store_sent[0] + store_latency == cycle + 1)
      flip_mask_out <= mask_bits[mask_bits.size() - store_sent.size()];
  end

  // Drive the ports, one step a cycle
  task automatic agent_step();
    for (int p = 0; p < 4; p++)
      if (read_taken[p])
        read_valid[p] = 0;
    if (!agent_on || reset)
      return;
    for (int p = 0; p < 4; p++)
      if (!read_valid[p] && rnd(100) < p_read) begin
        int slot;
        slot = rnd(SLOTS);
        read_valid[p] = 1;
        read_slot[13*p +: 13] = slot[12:0];
        read_tag[6*p +: 6] = 6'(rnd(64));
      end
  endtask

  always @(negedge clk)
    agent_step();

  task automatic step();
    @(negedge clk);
    #1;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      rng_state = rng_state ^ longint'(seed) * 64'd6364136223846793005;
    else
      seed = 0;
    void'($value$plusargs("break=%s", break_check));
    $display("store_reader: seed %0d%s", seed, break_check != "" ? {", deliberately broken check ", break_check} : "");
    for (int p = 0; p < 4; p++) begin
      waited_grants[p] = 0;
      count_port[p] = 0;
    end
    repeat (4) step();
    reset = 0;
    repeat (2) step();

    // fill the store and the next pointers
    for (int s = 0; s < SLOTS; s++) begin
      model[s] = s == 0 ? '0 : s == 1 ? '1 : random_event();
      next_model[s] = rnd(SLOTS);
      store_write = 1;
      store_write_slot = s[12:0];
      store_write_data = model[s];
      step();
    end
    store_write = 0;
    repeat (8) step();

    // clean reads first, to learn the store latency
    agent_on = 1;
    p_read = 30;
    repeat (2000) step();
    errors_on = 1;
    p_error = 60;
    repeat (20000) step();
    p_read = 100;
    repeat (30000) step();
    p_read = 10;
    repeat (10000) step();

    // reset in mid traffic, then more reads
    p_read = 100;
    repeat (300) step();
    reset = 1;
    read_valid = 0;
    repeat (3) step();
    reset = 0;
    repeat (4) step();
    repeat (10000) step();
    agent_on = 0;
    repeat (LATENCY_LIMIT + 4) step();
    if (accepted_port.size() != 0)
      fail("reads never answered");

    $display("store_reader: %0d reads (%0d, %0d, %0d, %0d per port), %0d with a single-bit error, %0d double",
             count_reads, count_port[0], count_port[1], count_port[2], count_port[3], count_single, count_double);
    $display("store_reader: response %0d cycles after the read, store word %0d cycles after the store read",
             latency, store_latency);
    $display("store_reader: a waiting port was passed over at most %0d times", waited_max);
    step();
    if (break_check != "")
      $display("FAIL store_reader: broken check %s was not caught", break_check);
    else
      $display("PASS store_reader: %0d reads in %0d cycles", count_reads, cycle);
    $finish;
  end

endmodule

`default_nettype wire

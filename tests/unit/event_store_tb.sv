// Event store testbench
`timescale 1ns/1ps
`default_nettype none

module event_store_tb;

  localparam SLOTS = 8192;
  localparam LATENCY_LIMIT = 8;
  localparam WRITE_TO_READ = 4;

  reg clk = 0;
  always #5 clk = ~clk;
  reg reset = 1;

  reg          store_write = 0;
  reg  [12:0]  store_write_slot = 0;
  reg  [143:0] store_write_data = 0;
  reg          store_read = 0;
  reg  [12:0]  store_read_slot = 0;
  wire         store_read_valid;
  wire [152:0] store_read_word;

  event_store dut (
    .clk(clk), .reset(reset),
    .store_write(store_write), .store_write_slot(store_write_slot),
    .store_write_data(store_write_data),
    .store_read(store_read), .store_read_slot(store_read_slot),
    .store_read_valid(store_read_valid), .store_read_word(store_read_word)
  );

  // Errors are flipped into the word on its way to the decoder
  reg  [152:0] flip_mask = 0;
  reg  [152:0] flip_mask_out = 0;
  wire         decode_valid;
  wire [143:0] decode_data;
  wire         decode_corrected;
  wire         decode_uncorrectable;

  secded_decode decoder (
    .clk(clk), .reset(reset), .in_valid(store_read_valid),
    .in_word(store_read_word ^ flip_mask_out),
    .out_valid(decode_valid), .out_data(decode_data),
    .out_corrected(decode_corrected), .out_uncorrectable(decode_uncorrectable)
  );

  wire [8:0]   encode_check;
  secded_encode encoder (.data(store_write_data), .check(encode_check));

  // Random numbers
  longint unsigned rng_state = 64'h8CB92BA72F3D8DD7;

  function automatic int rnd(input int n);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return (n <= 1) ? 0 : int'(rng_state[62:31] % n);
  endfunction

  function automatic logic [143:0] random_event();
    logic [143:0] value;
    for (int i = 0; i < 5; i++)
      value[32*i +: 32] = rng_state[47:16] ^ 32'(rnd(1 << 30)) ^ (32'(rnd(4)) << 30);
    return value;
  endfunction

  string break_check = "";

  // Reference store and reads in flight
  logic [143:0] model [0:SLOTS-1];
  logic [8:0]   model_check [0:SLOTS-1];
  bit           written [0:SLOTS-1];
  int           written_at [0:SLOTS-1];

  typedef struct packed {
    logic [8:0]   check;
    logic [143:0] data;
    logic [152:0] flip;
    logic [31:0]  slot;
    logic [31:0]  sent;
  } read_t;

  read_t reads [$];
  read_t decodes [$];

  int cycle = 0;
  int read_latency = -1;
  int decode_latency = -1;
  int layout = -1;
  int count_writes = 0;
  int count_reads = 0;
  int count_clean = 0;
  int count_single = 0;
  int count_double = 0;
  int p_write = 50;
  int p_read = 50;
  int p_error = 60;
  bit agent_on = 0;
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
      $display("FAIL event_store after %0d cycles", cycle);
      $finish;
    end

  // Monitor and checker
  always @(posedge clk) begin : monitor
    read_t r;
    cycle++;
    if (reset) begin
      if (cycle > 2 && store_read_valid)
        fail("store_read_valid in reset");
      reads.delete();
      decodes.delete();
    end else begin
      // store words
      if (store_read_valid) begin
        logic [152:0] high;
        logic [152:0] low;
        if (reads.size() == 0)
          fail("store_read_valid with no read in flight");
        r = reads.pop_front();
        if (read_latency < 0)
          read_latency = cycle - r.sent;
        else if (cycle - r.sent != read_latency)
          fail($sformatf("read latency %0d, earlier reads took %0d", cycle - r.sent, read_latency));
        high = {r.check, r.data};
        low = {r.data, r.check};
        if (layout < 0)
          layout = store_read_word == high ? 1 : store_read_word == low ? 0 : -1;
        if (break_check == "data" && count_reads == 2000)
          r.data[100] = ~r.data[100];
        if (store_read_word != (layout == 1 ? high : low) || (break_check == "data" && count_reads == 2000))
          fail($sformatf("slot %0d reads %h, expected data %h with its check bits", r.slot,
                         store_read_word, r.data));
        decodes.push_back(r);
        count_reads++;
      end

      // decoded words
      if (decode_valid) begin
        logic corrected;
        logic uncorrectable;
        logic [143:0] data;
        if (decodes.size() == 0)
          fail("decoder output with no word in flight");
        r = decodes.pop_front();
        if (decode_latency < 0)
          decode_latency = cycle - r.sent;
        corrected = $countones(r.flip) == 1;
        uncorrectable = $countones(r.flip) == 2;
        data = uncorrectable ? r.data ^ (layout == 1 ? r.flip[143:0] : r.flip[152:9]) : r.data;
        if (break_check == "decode" && count_single == 300 && corrected)
          data = data ^ 1;
        if (decode_data != data || decode_corrected != corrected || decode_uncorrectable != uncorrectable)
          fail($sformatf("slot %0d with %0d flipped bits decodes to %h corrected %0d uncorrectable %0d, expected %h %0d %0d",
                         r.slot, $countones(r.flip), decode_data, decode_corrected, decode_uncorrectable,
                         data, corrected, uncorrectable));
        if (uncorrectable) count_double++;
        else if (corrected) count_single++;
        else count_clean++;
      end

      if (store_write) begin
        model[store_write_slot] = store_write_data;
        model_check[store_write_slot] = encode_check;
        written[store_write_slot] = 1;
        written_at[store_write_slot] = cycle;
        count_writes++;
      end
      if (store_read)
        reads.push_back({model_check[store_read_slot], model[store_read_slot], flip_mask,
                         32'(store_read_slot), 32'(cycle)});

      // present the errors of the read that comes out next
      flip_mask_out <= '0;
      if (read_latency > 0 && reads.size() > 0 && reads[0].sent + read_latency == cycle + 1)
        flip_mask_out <= reads[0].flip;
    end
    if (reads.size() > 0 && cycle - reads[0].sent > LATENCY_LIMIT)
      fail($sformatf("no store word %0d cycles after a read", LATENCY_LIMIT));
  end

  // Drive the ports, one step a cycle
  task automatic agent_step();
    store_write = 0;
    store_read = 0;
    if (!agent_on || reset)
      return;
    if (rnd(100) < p_write) begin
      int slot;
      slot = rnd(SLOTS);
      store_write = 1;
      store_write_slot = slot[12:0];
      store_write_data = random_event();
    end
    if (rnd(100) < p_read) begin
      int slot;
      slot = rnd(SLOTS);
      if (written[slot] && written_at[slot] <= cycle + 1 - WRITE_TO_READ &&
          !(store_write && store_write_slot == slot)) begin
        int a;
        int b;
        store_read = 1;
        store_read_slot = slot[12:0];
        flip_mask = '0;
        if (read_latency > 0 && rnd(100) < p_error) begin
          a = rnd(153);
          flip_mask[a] = 1;
          if (rnd(2) == 0) begin
            b = (a + 1 + rnd(152)) % 153;
            flip_mask[b] = 1;
          end
        end
      end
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
    $display("event_store: seed %0d%s", seed, break_check != "" ? {", deliberately broken check ", break_check} : "");
    for (int s = 0; s < SLOTS; s++) begin
      written[s] = 0;
      written_at[s] = -100;
    end
    repeat (4) step();
    reset = 0;
    repeat (2) step();

    // fill every slot
    for (int s = 0; s < SLOTS; s++) begin
      store_write = 1;
      store_write_slot = s[12:0];
      store_write_data = s == 0 ? '0 : s == 1 ? '1 : random_event();
      step();
    end
    store_write = 0;
    repeat (WRITE_TO_READ) step();

    agent_on = 1;
    p_write = 50;
    p_read = 100;
    p_error = 60;
    repeat (60000) step();
    p_write = 100;
    p_read = 100;
    repeat (30000) step();
    agent_on = 0;
    repeat (LATENCY_LIMIT * 2) step();
    if (reads.size() != 0 || decodes.size() != 0)
      fail("reads never came out");
    $display("event_store: %0d writes, %0d reads, store read latency %0d, decoded after %0d",
             count_writes, count_reads, read_latency, decode_latency);
    $display("event_store: store word is %s", layout == 1 ? "{check, data}" : "{data, check}");
    $display("event_store: decoded %0d clean, %0d with a single-bit error, %0d with a double-bit error",
             count_clean, count_single, count_double);
    step();
    if (break_check != "")
      $display("FAIL event_store: broken check %s was not caught", break_check);
    else
      $display("PASS event_store: %0d reads in %0d cycles", count_reads, cycle);
    $finish;
  end

endmodule

`default_nettype wire

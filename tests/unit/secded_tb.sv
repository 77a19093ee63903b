// SECDED testbench
`timescale 1ns/1ps
`default_nettype none

module secded_tb;

  localparam LATENCY_LIMIT = 8;

  reg clk = 0;
  always #5 clk = ~clk;
  reg reset = 1;

  reg  [143:0] encode_data = 0;
  wire [8:0]   encode_check;
  reg          in_valid = 0;
  reg  [152:0] flip_mask = 0;
  bit          layout_check_high = 1;
  wire [152:0] in_word = (layout_check_high ? {encode_check, encode_data}
                                            : {encode_data, encode_check}) ^ flip_mask;
  wire         out_valid;
  wire [143:0] out_data;
  wire         out_corrected;
  wire         out_uncorrectable;

  secded_encode encoder (.data(encode_data), .check(encode_check));

  secded_decode decoder (
    .clk(clk), .reset(reset), .in_valid(in_valid), .in_word(in_word),
    .out_valid(out_valid), .out_data(out_data), .out_corrected(out_corrected),
    .out_uncorrectable(out_uncorrectable)
  );

  // Random numbers
  longint unsigned rng_state = 64'h2545F4914F6CDD1D;

  function automatic logic [31:0] rnd32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic logic [143:0] random_data();
    logic [143:0] value;
    for (int i = 0; i < 144; i += 32)
      value[i +: 32] = rnd32();
    return value;
  endfunction

  string break_check = "";

  // Words in flight through the decoder, with what each must give
  typedef struct packed {
    logic [143:0] data;
    logic         corrected;
    logic         uncorrectable;
    logic [31:0]  sent;
  } expect_t;

  expect_t pending [$];
  int cycle = 0;
  int latency = -1;
  int checked = 0;
  int count_clean = 0;
  int count_single = 0;
  int count_double = 0;
  bit failed = 0;
  bit monitor_on = 1;

  // Data bits of a store word in the chosen layout
  function automatic logic [143:0] data_bits(input logic [152:0] word);
    return layout_check_high ? word[143:0] : word[152:9];
  endfunction

  task automatic fail(input string text);
    if (!failed) begin
      $display("ERROR: cycle %0d: %s", cycle, text);
      $display("FAIL secded after %0d words", checked);
      failed = 1;
      $finish;
    end
  endtask

  // Check decoder output
  always @(posedge clk) begin : monitor
    expect_t e;
    cycle++;
    if (!monitor_on) begin
    end else if (reset) begin
      if (cycle > 2 && out_valid)
        fail("out_valid in reset");
    end else if (out_valid) begin
      if (pending.size() == 0)
        fail("out_valid with no word in flight");
      e = pending.pop_front();
      if (latency < 0)
        latency = cycle - e.sent;
      else if (cycle - e.sent != latency + (break_check == "latency" ? 1 : 0))
        fail($sformatf("latency %0d, expected %0d", cycle - e.sent, latency + (break_check == "latency" ? 1 : 0)));
      if (out_data !== e.data || out_corrected !== e.corrected || out_uncorrectable !== e.uncorrectable)
        fail($sformatf("decoded data %h corrected %0d uncorrectable %0d, expected %h %0d %0d",
                       out_data, out_corrected, out_uncorrectable, e.data, e.corrected, e.uncorrectable));
      checked++;
    end
    if (pending.size() > 0 && cycle - pending[0].sent > LATENCY_LIMIT)
      fail($sformatf("no output %0d cycles after a word went in", LATENCY_LIMIT));
  end

  // Send one word, with error bits flipped
  task automatic send(input logic [143:0] data, input int flip_a, input int flip_b);
    expect_t e;
    logic [152:0] mask;
    mask = '0;
    if (flip_a >= 0)
      mask[flip_a] = 1;
    if (flip_b >= 0)
      mask[flip_b] = 1;
    e.corrected = flip_a >= 0 && flip_b < 0;
    e.uncorrectable = flip_b >= 0;
    e.data = e.uncorrectable ? data ^ data_bits(mask) : data;
    e.sent = cycle + 1;
    if (break_check == "clean" && flip_a < 0 && count_clean == 100)
      e.data[7] = ~e.data[7];
    if (break_check == "single" && e.corrected && count_single == 100)
      e.corrected = 0;
    if (break_check == "double" && e.uncorrectable && count_double == 100)
      e.data = data;
    pending.push_back(e);
    encode_data = data;
    flip_mask = mask;
    in_valid = 1;
    @(negedge clk);
    in_valid = 0;
    if (flip_a < 0) count_clean++;
    else if (flip_b < 0) count_single++;
    else count_double++;
  endtask

  // Find the layout in which clean words decode without flags
  task automatic find_layout();
    bit clean [2];
    monitor_on = 0;
    for (int layout = 0; layout < 2; layout++) begin
      layout_check_high = layout == 0;
      clean[layout] = 1;
      for (int i = 0; i < 16; i++) begin
        logic [143:0] data = random_data();
        encode_data = data;
        flip_mask = '0;
        in_valid = 1;
        @(negedge clk);
        in_valid = 0;
        repeat (LATENCY_LIMIT) begin
          @(negedge clk);
          if (out_valid && (out_corrected || out_uncorrectable || out_data != data))
            clean[layout] = 0;
        end
      end
    end
    monitor_on = 1;
    if (clean[0] == clean[1])
      fail($sformatf("no single layout decodes clean words (check bits high %0d, low %0d)", clean[0], clean[1]));
    layout_check_high = clean[0];
    if (break_check == "layout")
      layout_check_high = !layout_check_high;
    $display("secded: store word is %s", layout_check_high ? "{check[8:0], data[143:0]}" : "{data[143:0], check[8:0]}");
  endtask

  initial begin
    int seed;
    logic [143:0] data;
    if ($value$plusargs("seed=%d", seed))
      rng_state = rng_state ^ longint'(seed) * 64'd6364136223846793005;
    else
      seed = 0;
    void'($value$plusargs("break=%s", break_check));
    $display("secded: seed %0d%s", seed, break_check != "" ? {", deliberately broken check ", break_check} : "");
    repeat (4) @(negedge clk);
    reset = 0;
    @(negedge clk);

    find_layout();
    repeat (LATENCY_LIMIT) @(negedge clk);

    // clean words, including corner patterns
    send('0, -1, -1);
    send('1, -1, -1);
    for (int i = 0; i < 144; i++)
      send(144'd1 << i, -1, -1);
    for (int i = 0; i < 2000; i++)
      send(random_data(), -1, -1);
    $display("secded: %0d clean words", count_clean);

    // every single-bit error, on corner and random words
    for (int w = 0; w < 102; w++) begin
      data = w == 0 ? '0 : w == 1 ? '1 : random_data();
      for (int bit_a = 0; bit_a < 153; bit_a++)
        send(data, bit_a, -1);
    end
    $display("secded: %0d single-bit errors, every bit position", count_single);

    // every double-bit error on a few words, then random pairs
    for (int w = 0; w < 4; w++) begin
      data = w == 0 ? '0 : w == 1 ? '1 : random_data();
      for (int bit_a = 0; bit_a < 153; bit_a++)
        for (int bit_b = bit_a + 1; bit_b < 153; bit_b++)
          send(data, bit_a, bit_b);
    end
    for (int i = 0; i < 10000; i++) begin
      int bit_a;
      int bit_b;
      bit_a = rnd32() % 153;
      bit_b = (bit_a + 1 + rnd32() % 152) % 153;
      send(random_data(), bit_a, bit_b);
    end
    $display("secded: %0d double-bit errors, every pair on 4 words", count_double);

    repeat (LATENCY_LIMIT + 2) @(negedge clk);
    if (pending.size() != 0)
      fail($sformatf("%0d words never came out", pending.size()));
    $display("secded: decoder latency %0d cycles", latency);
    if (break_check != "")
      $display("FAIL secded: broken check %s was not caught", break_check);
    else
      $display("PASS secded: %0d words checked", checked);
    $finish;
  end

endmodule

`default_nettype wire

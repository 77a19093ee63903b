// Enqueue unit testbench
`timescale 1ns/1ps
`default_nettype none

module enqueue_unit_tb;

  localparam SLOTS = 8192;
  localparam WAIT_LIMIT = 4;
  localparam LATENCY_LIMIT = 32;

  reg clk = 0;
  always #5 clk = ~clk;
  reg reset = 1;

  reg  [3:0]   ingress_valid = 0;
  reg  [511:0] ingress_data = 0;
  wire [3:0]   ingress_pop;
  reg          refill_valid = 0;
  reg  [143:0] refill_data = 0;
  wire         refill_pop;
  reg          alloc_valid = 0;
  reg  [12:0]  alloc_slot = 0;
  wire         alloc_take;
  wire         store_write;
  wire [12:0]  store_write_slot;
  wire [143:0] store_write_data;
  wire         enq_valid;
  reg          enq_ready = 1;
  wire [12:0]  enq_flow;
  wire [5:0]   enq_queue;
  wire [12:0]  enq_slot;
  wire [3:0]   count_enqueued;
  wire         count_refilled;

  enqueue_unit dut (
    .clk(clk), .reset(reset),
    .ingress_valid(ingress_valid), .ingress_data(ingress_data), .ingress_pop(ingress_pop),
    .refill_valid(refill_valid), .refill_data(refill_data), .refill_pop(refill_pop),
    .alloc_valid(alloc_valid), .alloc_slot(alloc_slot), .alloc_take(alloc_take),
    .store_write(store_write), .store_write_slot(store_write_slot), .store_write_data(store_write_data),
    .enq_valid(enq_valid), .enq_ready(enq_ready), .enq_flow(enq_flow), .enq_queue(enq_queue),
    .enq_slot(enq_slot), .count_enqueued(count_enqueued), .count_refilled(count_refilled)
  );

  // Random numbers
  longint unsigned rng_state = 64'h2127599BF4325C37;

  function automatic int rnd(input int n);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return (n <= 1) ? 0 : int'(rng_state[62:31] % n);
  endfunction

  function automatic bit chance(input int percent);
    return rnd(100) < percent;
  endfunction

  string break_check = "";

  // Sources: four ingress buffers and the refill path, index 4
  logic [143:0] source_events [0:7][$];
  logic [143:0] taken_events [0:7][$];
  int source_waited [0:4];
  int free_slots [$];
  bit slot_taken [0:SLOTS-1];
  bit slot_written [0:SLOTS-1];
  logic [143:0] slot_data [0:SLOTS-1];
  int slot_taken_at [0:SLOTS-1];

  // Settings and statistics
  bit agent_on = 0;
  int p_event = 20;
  int p_refill = 0;
  int p_ready = 80;
  int p_alloc = 95;
  int cycle = 0;
  bit reset_last = 1;
  bit alloc_taken = 0;
  int count_events = 0;
  int count_refills = 0;
  int counted_enqueued = 0;
  int counted_refilled = 0;
  int waited_max = 0;
  int latency_max = 0;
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
      $display("FAIL enqueue_unit after %0d cycles", cycle);
      $finish;
    end

  // Stored event E from a descriptor and its source
  function automatic logic [143:0] stored_event(input int source, input logic [143:0] raw);
    if (source == 4)
      return {13'b0, 1'b1, raw[129:0]};
    return {13'b0, 1'b0, 2'(source), raw[127:0]};
  endfunction

  function automatic void clear_model();
    for (int s = 0; s < 8; s++)
      taken_events[s].delete();
    for (int s = 0; s < SLOTS; s++) begin
      slot_taken[s] = 0;
      slot_written[s] = 0;
    end
    free_slots.delete();
    for (int s = 0; s < SLOTS; s++)
      free_slots.push_back(s);
    for (int s = 0; s < 5; s++)
      source_waited[s] = 0;
  endfunction

  // Monitor and checker
  always @(posedge clk) begin : monitor
    cycle++;
    alloc_taken = 0;
    if (reset) begin
      if (cycle > 2 && reset_last && (ingress_pop != 0 || refill_pop || alloc_take || store_write || enq_valid))
        fail("transfer in reset");
      clear_model();
    end else begin
      int pops;
      pops = $countones(ingress_pop & ingress_valid) + (refill_pop && refill_valid ? 1 : 0);
      if (pops > 1)
        fail($sformatf("%0d events taken in one cycle", pops));
      if ((ingress_pop & ~ingress_valid) != 0 || (refill_pop && !refill_valid))
        fail("pop of an empty source");
      if (alloc_take && !alloc_valid)
        fail("slot taken with alloc_valid low");

      // events taken from the sources, and the waits of the others
      for (int s = 0; s < 5; s++) begin
        bit popped;
        popped = s == 4 ? refill_pop && refill_valid : ingress_pop[s] && ingress_valid[s];
        if (popped) begin
          taken_events[s].push_back(stored_event(s, source_events[s].pop_front()));
          source_waited[s] = 0;
        end else if ((s == 4 ? refill_valid : ingress_valid[s]) && pops > 0) begin
          source_waited[s]++;
          if (source_waited[s] > waited_max)
            waited_max = source_waited[s];
          if (source_waited[s] > (break_check == "fair" ? 1 : WAIT_LIMIT))
            fail($sformatf("source %0d waited behind %0d events of other sources", s, source_waited[s]));
        end
      end

      // slots
      alloc_taken = alloc_take && alloc_valid;
      if (alloc_taken) begin
        if (slot_taken[alloc_slot])
          fail($sformatf("slot %0d taken twice", alloc_slot));
        slot_taken[alloc_slot] = 1;
        slot_written[alloc_slot] = 0;
        slot_taken_at[alloc_slot] = cycle;
      end

      // store writes carry the stored event into a taken slot
      if (store_write) begin
        if (!slot_taken[store_write_slot] || slot_written[store_write_slot])
          fail($sformatf("store write of slot %0d, which was not taken for it", store_write_slot));
        slot_written[store_write_slot] = 1;
        slot_data[store_write_slot] = store_write_data;
      end

      // the enqueue request names the slot of the oldest event of some source
      if (enq_valid && enq_ready) begin
        int source;
        logic [143:0] expected;
        source = -1;
        if (!slot_written[enq_slot])
          fail($sformatf("enqueue of slot %0d before its store write", enq_slot));
        for (int s = 0; s < 5; s++)
          if (source < 0 && taken_events[s].size() > 0 && taken_events[s][0] == slot_data[enq_slot])
            source = s;
        if (break_check == "data" && count_events + count_refills == 500)
          source = -1;
        if (source < 0)
          fail($sformatf("slot %0d holds %h, which is not the oldest event taken from any source", enq_slot,
                         slot_data[enq_slot]));
        else begin
          expected = taken_events[source].pop_front();
          if (break_check == "queue")
            expected[21:16] = expected[21:16] + 6'd1;
          if (enq_flow != expected[12:0] || enq_queue != expected[21:16])
            fail($sformatf("enqueue of flow %0d queue %0d, the event names flow %0d queue %0d",
                           enq_flow, enq_queue, expected[12:0], expected[21:16]));
          if (cycle - slot_taken_at[enq_slot] > latency_max)
            latency_max = cycle - slot_taken_at[enq_slot];
          if (source == 4)
            count_refills++;
          else
            count_events++;
        end
        slot_taken[enq_slot] = 0;
        free_slots.push_back(enq_slot);
      end

      for (int s = 0; s < 5; s++)
        if (taken_events[s].size() > 4)
          fail($sformatf("%0d events of source %0d taken and not enqueued", taken_events[s].size(), s));
      counted_enqueued += $countones(count_enqueued);
      if (count_refilled)
        counted_refilled++;
    end
    reset_last = reset;
  end

  // Drive the sources and the slot supply, one step a cycle
  task automatic agent_step();
    if (!reset && agent_on) begin
      for (int s = 0; s < 5; s++)
        if (source_events[s].size() < 8 && chance(s == 4 ? p_refill : p_event)) begin
          logic [143:0] raw;
          raw = {16'(rnd(65536)), 32'(rnd(1 << 30)), 32'(rnd(1 << 30)), 32'(rnd(1 << 30)), 32'(rnd(1 << 30))};
          raw[12:0] = 13'(rnd(16));
          raw[143:130] = 14'(rnd(1 << 14));
          source_events[s].push_back(raw);
        end
    end
    for (int s = 0; s < 4; s++) begin
      ingress_valid[s] = source_events[s].size() > 0;
      if (ingress_valid[s])
        ingress_data[128*s +: 128] = source_events[s][0][127:0];
    end
    refill_valid = source_events[4].size() > 0;
    if (refill_valid)
      refill_data = source_events[4][0];
    enq_ready = chance(p_ready);
    if (alloc_taken)
      alloc_valid = 0;
    if (!alloc_valid && free_slots.size() > 0 && chance(p_alloc)) begin
      int index;
      index = rnd(free_slots.size());
      alloc_slot = free_slots[index][12:0];
      free_slots.delete(index);
      alloc_valid = 1;
    end
  endtask

  always @(negedge clk)
    agent_step();

  task automatic step();
    @(negedge clk);
    #1;
  endtask

  function automatic bit busy();
    for (int s = 0; s < 5; s++)
      if (source_events[s].size() > 0 || taken_events[s].size() > 0)
        return 1;
    return 0;
  endfunction

  task automatic run(input string name, input int cycles);
    int events;
    events = count_events + count_refills;
    agent_on = 1;
    repeat (cycles) step();
    agent_on = 0;
    for (int i = 0; i < 2000 && busy(); i++)
      step();
    repeat (LATENCY_LIMIT) step();
    for (int s = 0; s < 5; s++)
      if (source_events[s].size() > 0 || taken_events[s].size() > 0)
        fail($sformatf("%s: events of source %0d left behind", name, s));
    $display("enqueue_unit: %s: %0d events enqueued", name, count_events + count_refills - events);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      rng_state = rng_state ^ longint'(seed) * 64'd6364136223846793005;
    else
      seed = 0;
    void'($value$plusargs("break=%s", break_check));
    $display("enqueue_unit: seed %0d%s", seed, break_check != "" ? {", deliberately broken check ", break_check} : "");
    clear_model();
    repeat (4) step();
    reset = 0;
    repeat (4) step();

    run("light ingress", 20000);
    p_event = 100;
    run("every buffer full", 20000);
    p_refill = 100;
    run("every buffer and the refill path full", 20000);
    p_ready = 20;
    p_alloc = 30;
    run("slow flow engine and few slots", 20000);
    p_ready = 80;
    p_alloc = 95;
    p_event = 30;
    p_refill = 30;
    run("mixed", 20000);

    // reset in mid traffic: the ingress buffers keep their events, taken ones are lost
    agent_on = 1;
    repeat (3000) step();
    reset = 1;
    repeat (3) step();
    alloc_valid = 0;
    reset = 0;
    counted_enqueued = count_events;
    counted_refilled = count_refills;
    run("after mid-traffic reset", 10000);

    if (break_check == "count")
      count_events++;
    if (counted_enqueued != count_events || counted_refilled != count_refills)
      fail($sformatf("counted %0d enqueued and %0d refilled, expected %0d and %0d",
                     counted_enqueued, counted_refilled, count_events, count_refills));
    $display("enqueue_unit: %0d ingress events and %0d refilled events, a source waited behind at most %0d others",
             count_events, count_refills, waited_max);
    $display("enqueue_unit: longest from slot taken to enqueue %0d cycles", latency_max);
    step();
    if (break_check != "")
      $display("FAIL enqueue_unit: broken check %s was not caught", break_check);
    else
      $display("PASS enqueue_unit: %0d events in %0d cycles", count_events + count_refills, cycle);
    $finish;
  end

endmodule

`default_nettype wire

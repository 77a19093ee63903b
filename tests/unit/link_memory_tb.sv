// Link memory testbench
`timescale 1ns/1ps
`default_nettype none

module link_memory_tb;

  localparam SLOTS = 8192;
  // Keep CHAINS a power of two. Verilator 5.046 loses the contents of a queue
  // in an array element whose index needs a bounds check.
  localparam CHAINS = 32;
  localparam WALK_LATENCY = 2;
  localparam GAP_LIMIT = 64;
  localparam WRITE_TO_WALK = 2;
  localparam WRITE_TO_FREE = 4;

  reg clk = 0;
  always #5 clk = ~clk;
  reg reset = 1;

  wire        alloc_valid;
  wire [12:0] alloc_slot;
  reg         alloc_take = 0;
  reg         free_valid = 0;
  wire        free_ready;
  reg  [12:0] free_first = 0;
  reg  [12:0] free_last = 0;
  reg  [3:0]  free_count = 0;
  reg         link_write = 0;
  reg  [12:0] link_write_slot = 0;
  reg  [12:0] link_write_next = 0;
  reg         walk_read = 0;
  reg  [12:0] walk_slot = 0;
  wire [12:0] walk_next;
  wire [13:0] free_slots;

  link_memory dut (
    .clk(clk), .reset(reset),
    .alloc_valid(alloc_valid), .alloc_slot(alloc_slot), .alloc_take(alloc_take),
    .free_valid(free_valid), .free_ready(free_ready), .free_first(free_first),
    .free_last(free_last), .free_count(free_count),
    .link_write(link_write), .link_write_slot(link_write_slot),
    .link_write_next(link_write_next),
    .walk_read(walk_read), .walk_slot(walk_slot), .walk_next(walk_next),
    .free_slots(free_slots)
  );

  // Random numbers
  longint unsigned rng_state = 64'hD1B54A32D192ED03;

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

  // Reference state
  bit allocated [0:SLOTS-1];
  int allocated_count = 0;
  int next_model [0:SLOTS-1];
  int written_at [0:SLOTS-1];
  int chain [0:CHAINS-1][$];
  int chain_writes [0:CHAINS-1];
  int write_slot [$];
  int write_next [$];
  int write_chain [$];
  int walk_expect [$];
  int walk_due [$];

  // Settings
  int p_take = 50;
  int p_free = 20;
  int p_walk = 50;
  int p_noise = 10;
  int p_write_burst = 0;
  bit agent_on = 0;
  int write_burst_left = 0;

  // Statistics
  int cycle = 0;
  int count_alloc = 0;
  int count_free = 0;
  int count_freed_slots = 0;
  int count_writes = 0;
  int count_walks = 0;
  int count_tail_pops = 0;
  int count_splice_on_empty = 0;
  int count_same_cycle = 0;
  int count_counts = 0;
  int alloc_gap = 0;
  int alloc_gap_max = 0;
  int quiet_cycles = 0;
  bit alloc_taken;
  bit free_taken;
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
      $display("FAIL link_memory after %0d cycles", cycle);
      $finish;
    end

  function automatic void clear_model();
    for (int s = 0; s < SLOTS; s++)
      allocated[s] = 0;
    allocated_count = 0;
    for (int c = 0; c < CHAINS; c++) begin
      chain[c].delete();
      chain_writes[c] = 0;
    end
    write_slot.delete();
    write_next.delete();
    write_chain.delete();
    walk_expect.delete();
    walk_due.delete();
  endfunction

  // Monitor and checker
  always @(posedge clk) begin : monitor
    int slot;
    cycle++;
    alloc_taken = alloc_valid && alloc_take && !reset;
    free_taken = free_valid && free_ready && !reset;

    if (reset) begin
      if (cycle > 2 && (alloc_taken || free_taken))
        fail("transfer taken in reset");
      clear_model();
    end else begin
      // walk results two cycles after the read
      if (walk_due.size() > 0 && walk_due[0] == cycle) begin
        int expected_next;
        expected_next = walk_expect.pop_front();
        void'(walk_due.pop_front());
        if (break_check == "walk" && count_walks == 1000)
          expected_next = expected_next ^ 1;
        if (walk_next != expected_next[12:0])
          fail($sformatf("walk_next %0d, expected %0d", walk_next, expected_next));
        count_walks++;
      end
      if (walk_read) begin
        walk_expect.push_back(next_model[walk_slot]);
        walk_due.push_back(cycle + WALK_LATENCY);
      end

      // link writes from the flow engine port
      if (link_write) begin
        next_model[link_write_slot] = link_write_next;
        written_at[link_write_slot] = cycle;
        count_writes++;
      end

      // allocation
      if (alloc_taken) begin
        slot = alloc_slot;
        if (break_check == "duplicate" && count_alloc == 5000)
          allocated[slot] = 1;
        if (allocated[slot])
          fail($sformatf("slot %0d handed out while allocated", slot));
        if (allocated_count == SLOTS - 1 && count_alloc > SLOTS)
          count_tail_pops++;
        if (free_taken)
          count_same_cycle++;
        allocated[slot] = 1;
        allocated_count++;
        count_alloc++;
        note_allocation(slot);
      end

      // splice
      if (free_taken) begin
        int k;
        int s;
        k = free_count;
        if (k < 1 || k > 8)
          fail("testbench freed a chain of bad length");
        s = free_first;
        for (int i = 0; i < k; i++) begin
          if (!allocated[s])
            fail($sformatf("testbench freed slot %0d twice", s));
          allocated[s] = 0;
          allocated_count--;
          if (i + 1 < k)
            s = next_model[s];
        end
        if (s != free_last)
          fail($sformatf("testbench chain from %0d of %0d ends at %0d, not at %0d", free_first, k, s, free_last));
        if (allocated_count + k == SLOTS)
          count_splice_on_empty++;
        count_free++;
        count_freed_slots += k;
      end

      // free count when the ports have been quiet
      if (alloc_taken || free_taken)
        quiet_cycles = 0;
      else
        quiet_cycles++;
      if (quiet_cycles == 6) begin
        if (free_slots != SLOTS - allocated_count + (break_check == "count" ? 1 : 0))
          fail($sformatf("free_slots %0d, expected %0d", free_slots,
                         SLOTS - allocated_count + (break_check == "count" ? 1 : 0)));
        count_counts++;
      end

      // allocation stalls while free slots exist
      if (!alloc_valid && allocated_count < SLOTS) begin
        alloc_gap++;
        if (alloc_gap > alloc_gap_max)
          alloc_gap_max = alloc_gap;
        if (alloc_gap > (break_check == "alloc_gap" ? 0 : GAP_LIMIT))
          fail($sformatf("alloc_valid low for %0d cycles with %0d slots free",
                         alloc_gap, SLOTS - allocated_count));
      end else
        alloc_gap = 0;
    end
  end

  // Link a new slot behind a chain, as an enqueue does
  function automatic void note_allocation(input int slot);
    int c = rnd(CHAINS);
    if (chain[c].size() > 0) begin
      write_slot.push_back(chain[c][chain[c].size() - 1]);
      write_next.push_back(slot);
      write_chain.push_back(c);
      chain_writes[c]++;
    end
    chain[c].push_back(slot);
  endfunction

  // Drive the ports, one step a cycle
  task automatic agent_step();
    if (alloc_taken)
      alloc_take = 0;
    if (free_taken)
      free_valid = 0;
    walk_read = 0;
    link_write = 0;
    if (reset || !agent_on) begin
      alloc_take = 0;
      return;
    end

    // one link write a cycle: chain links first, then noise on chain tails
    if (write_burst_left > 0)
      write_burst_left--;
    else if (chance(p_write_burst))
      write_burst_left = 20 + rnd(200);
    if (write_slot.size() > 0) begin
      int slot = write_slot.pop_front();
      int next = write_next.pop_front();
      int c = write_chain.pop_front();
      link_write = 1;
      link_write_slot = slot[12:0];
      link_write_next = next[12:0];
      chain_writes[c]--;
    end else if (write_burst_left > 0 || chance(p_noise)) begin
      int c = rnd(CHAINS);
      if (chain[c].size() > 0 && chain_writes[c] == 0) begin
        link_write = 1;
        link_write_slot = chain[c][chain[c].size() - 1][12:0];
        link_write_next = 13'(rnd(SLOTS));
      end
    end

    // take the offered slot
    alloc_take = alloc_valid && chance(p_take);

    // free a prefix of a chain whose links are all written
    if (!free_valid && chance(p_free)) begin
      int c;
      int k;
      int head;
      int tail;
      c = rnd(CHAINS);
      if (chain[c].size() > 0 && chain_writes[c] == 0 && !(link_write && chain_contains_tail(c))) begin
        k = 1 + rnd(chain[c].size() < 8 ? chain[c].size() : 8);
        for (int i = 0; i < k; i++)
          if (written_at[chain[c][i]] > cycle + 1 - WRITE_TO_FREE)
            k = 0;
      end else
        k = 0;
      if (k > 0) begin
        head = chain[c][0];
        tail = chain[c][k - 1];
        for (int i = 0; i < k; i++)
          chain[c].delete(0);
        free_first = head[12:0];
        free_last = tail[12:0];
        free_count = k[3:0];
        free_valid = 1;
      end
    end

    // walk a linked slot that no write is about to change
    if (chance(p_walk)) begin
      int c = rnd(CHAINS);
      if (chain[c].size() > 1 && chain_writes[c] == 0) begin
        int i = rnd(chain[c].size() - 1);
        if (!(link_write && link_write_slot == chain[c][i]) &&
            written_at[chain[c][i]] <= cycle + 1 - WRITE_TO_WALK) begin
          walk_read = 1;
          walk_slot = chain[c][i][12:0];
        end
      end
    end
  endtask

  function automatic bit chain_contains_tail(input int c);
    return chain[c].size() > 0 && link_write_slot == chain[c][chain[c].size() - 1];
  endfunction

  always @(negedge clk)
    agent_step();

  task automatic step();
    @(negedge clk);
    #1;
  endtask

  task automatic run(input string name, input int cycles, input int take, input int free_rate,
                     input int write_burst);
    int allocs = count_alloc;
    int frees = count_free;
    p_take = take;
    p_free = free_rate;
    p_write_burst = write_burst;
    agent_on = 1;
    repeat (cycles) step();
    $display("link_memory: %s: %0d cycles, %0d allocations, %0d splices, %0d slots allocated at the end",
             name, cycles, count_alloc - allocs, count_free - frees, allocated_count);
  endtask

  // Free every chain and wait for the free count to settle
  task automatic free_everything();
    int limit = 0;
    p_take = 0;
    p_free = 100;
    p_walk = 30;
    while (allocated_count > 0 || free_valid) begin
      step();
      if (++limit > 100000)
        fail($sformatf("chains do not drain: %0d slots allocated, free_valid %0d free_ready %0d, %0d writes queued",
                       allocated_count, free_valid, free_ready, write_slot.size()));
    end
    repeat (10) step();
  endtask

  // Take every slot and check each comes exactly once
  task automatic allocate_all(input string name);
    int limit = 0;
    int first_alloc = count_alloc;
    p_take = 100;
    p_free = 0;
    while (allocated_count < SLOTS) begin
      step();
      if (++limit > 4 * SLOTS)
        fail($sformatf("%s: only %0d of %0d slots handed out", name, allocated_count, SLOTS));
    end
    repeat (20) begin
      step();
      if (alloc_valid)
        fail($sformatf("%s: alloc_valid with every slot allocated", name));
    end
    if (free_slots != (break_check == "lost" ? 1 : 0))
      fail($sformatf("%s: free_slots %0d with every slot allocated", name, free_slots));
    $display("link_memory: %s: all %0d slots handed out once in %0d cycles", name, SLOTS, limit);
  endtask

  task automatic do_reset(input int cycles);
    agent_on = 0;
    reset = 1;
    free_valid = 0;
    repeat (cycles) step();
    reset = 0;
    repeat (4) step();
    if (free_slots != SLOTS)
      fail($sformatf("free_slots %0d after reset", free_slots));
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      rng_state = rng_state ^ longint'(seed) * 64'd6364136223846793005;
    else
      seed = 0;
    void'($value$plusargs("break=%s", break_check));
    $display("link_memory: seed %0d%s", seed, break_check != "" ? {", deliberately broken check ", break_check} : "");
    for (int s = 0; s < SLOTS; s++) begin
      next_model[s] = 0;
      written_at[s] = -100;
    end
    clear_model();
    do_reset(4);

    // never-used slots from the counter, with link writes
    agent_on = 1;
    p_walk = 50;
    p_noise = 20;
    allocate_all("first pass from the counter");
    free_everything();

    // free list kept near empty, so pops meet the tail
    run("near-empty free list", 100000, 95, 12, 1);
    run("near-empty free list with write bursts", 50000, 95, 12, 5);
    run("slow allocation", 30000, 40, 5, 1);
    run("balanced", 30000, 60, 60, 2);
    free_everything();
    allocate_all("after random run");
    free_everything();

    // reset in mid run, then the counter again
    run("before mid-run reset", 5000 + rnd(2000), 80, 30, 2);
    do_reset(1 + rnd(3));
    agent_on = 1;
    allocate_all("after mid-run reset");
    free_everything();
    run("after mid-run reset", 20000, 90, 30, 2);
    free_everything();

    $display("link_memory: %0d allocations, %0d splices of %0d slots, %0d link writes, %0d walks, %0d free counts",
             count_alloc, count_free, count_freed_slots, count_writes, count_walks, count_counts);
    $display("link_memory: %0d pops of the last free slot, %0d splices onto an empty list, %0d cycles with both",
             count_tail_pops, count_splice_on_empty, count_same_cycle);
    $display("link_memory: longest run of alloc_valid low with slots free %0d cycles", alloc_gap_max);
    step();
    if (break_check != "")
      $display("FAIL link_memory: broken check %s was not caught", break_check);
    else
      $display("PASS link_memory: %0d allocations and %0d splices in %0d cycles", count_alloc, count_free, cycle);
    $finish;
  end

endmodule

`default_nettype wire

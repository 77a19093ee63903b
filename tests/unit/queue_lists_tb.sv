// Queue lists testbench
`timescale 1ns/1ps
`default_nettype none

module queue_lists_tb;

  localparam QUEUES = 64;
  localparam FLOWS = 8192;
  localparam APPLY_LIMIT = 32;
  localparam RESULT_LIMIT = 16;
  localparam SPACE_DELAY = 3;

  reg clk = 0;
  always #5 clk = ~clk;
  reg reset = 1;

  reg  [1:0]  append_valid = 0;
  reg  [25:0] append_flow = 0;
  reg  [11:0] append_queue = 0;
  wire        append_space;
  reg  [3:0]  pop_valid = 0;
  wire [3:0]  pop_ready;
  reg  [23:0] pop_queue = 0;
  wire [3:0]  pop_done;
  wire [12:0] pop_flow;
  wire [3:0]  pop_empty;
  wire [63:0] queue_eligible;

  queue_lists dut (
    .clk(clk), .reset(reset),
    .append_valid(append_valid), .append_flow(append_flow), .append_queue(append_queue),
    .append_space(append_space),
    .pop_valid(pop_valid), .pop_ready(pop_ready), .pop_queue(pop_queue),
    .pop_done(pop_done), .pop_flow(pop_flow), .pop_empty(pop_empty),
    .queue_eligible(queue_eligible),
    // every queue unshaped, as in release 1.0
    .resp_valid(4'd0), .resp_count(4'd0), .resp_queue(6'd0),
    .profile_write(1'b0), .profile_number(3'd0), .profile_data(25'd0),
    .queue_profile_write(1'b0), .queue_profile_word(3'd0), .queue_profile_data(24'd0),
    .slot_limit(14'd4096), .spill_mode(2'd0), .held_add(1'b0), .held_sub(4'd0),
    .enq_queue(6'd0), .enq_shaped(), .orphan(64'd0), .link_orphan(),
    .held_events(), .above_limit(), .hold()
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

  string break_check = "";

  // Reference lists: flows and the cycle of their append, per queue
  int list_flow [0:QUEUES-1][$];
  int list_cycle [0:QUEUES-1][$];
  bit in_list [0:FLOWS-1];

  // Last append or pop result per queue, and pops in flight per queue
  int last_change [0:QUEUES-1];
  int pops_in_flight [0:QUEUES-1];

  // Pops in flight, per port
  int outstanding_queue [0:3][$];
  int outstanding_cycle [0:3][$];

  // History of append_space, for the flow engine's rule
  bit space_seen [0:7];

  // Traffic
  int flows [$];
  int idle_flows [$];
  int queues_used [$];
  int p_append = 50;
  int p_pop = 50;
  int p_pop_random = 10;
  bit agent_on = 0;
  int cycle = 0;
  bit [3:0] pop_taken;

  // Statistics
  int count_appends = 0;
  int count_pops = 0;
  int count_flows = 0;
  int count_empty = 0;
  int count_legal_lag_empty = 0;
  int count_same_cycle = 0;
  int count_eligible_checks = 0;
  int count_space_checks = 0;
  int empty_age_max = -1;
  int result_latency = -1;
  int quiet = 0;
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
      $display("FAIL queue_lists after %0d cycles", cycle);
      $finish;
    end

  function automatic void clear_model();
    for (int q = 0; q < QUEUES; q++) begin
      list_flow[q].delete();
      list_cycle[q].delete();
    end
    for (int f = 0; f < FLOWS; f++)
      in_list[f] = 0;
    for (int q = 0; q < QUEUES; q++) begin
      last_change[q] = cycle;
      pops_in_flight[q] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      outstanding_queue[p].delete();
      outstanding_cycle[p].delete();
    end
  endfunction

  // Check one pop result against the lists
  function automatic void check_result(input int port, input bit empty, input int flow);
    int q;
    int issued;
    q = outstanding_queue[port].pop_front();
    issued = outstanding_cycle[port].pop_front();
    pops_in_flight[q]--;
    last_change[q] = cycle;
    if (result_latency < 0)
      result_latency = cycle - issued;
    if (empty) begin
      count_empty++;
      if (list_flow[q].size() > 0) begin
        int age;
        age = issued - list_cycle[q][0];
        if (age > (break_check == "empty" ? 0 : APPLY_LIMIT))
          fail($sformatf("port %0d pop of queue %0d empty, but flow %0d was appended %0d cycles before the pop",
                         port, q, list_flow[q][0], age));
        if (age > empty_age_max)
          empty_age_max = age;
        count_legal_lag_empty++;
      end
    end else begin
      int index;
      index = -1;
      // two appends to one queue in one cycle may land in either order
      for (int i = 0; i < list_flow[q].size() && i < 2; i++)
        if (list_flow[q][i] == flow && (i == 0 || list_cycle[q][1] == list_cycle[q][0]))
          index = i;
      if (break_check == "order" && count_flows == 3000)
        index = -1;
      if (index < 0)
        fail($sformatf("port %0d pop of queue %0d gave flow %0d, expected %s", port, q, flow,
                       list_flow[q].size() == 0 ? "empty" :
                       $sformatf("flow %0d", list_flow[q][0] + (break_check == "order" ? 1 : 0))));
      else begin
        list_flow[q].delete(index);
        list_cycle[q].delete(index);
        in_list[flow] = 0;
        idle_flows.push_back(flow);
      end
      count_flows++;
    end
  endfunction

  // Monitor and checker
  always @(posedge clk) begin : monitor
    int results;
    cycle++;
    for (int i = 7; i > 0; i--)
      space_seen[i] = space_seen[i - 1];
    space_seen[0] = append_space && !reset;
    pop_taken = pop_valid & pop_ready & {4{!reset}};

    if (reset) begin
      if (cycle > 2 && pop_ready != 0)
        fail("pop_ready in reset");
      clear_model();
    end else begin
      // results, at most one carries a flow
      results = 0;
      for (int p = 0; p < 4; p++)
        if (pop_done[p]) begin
          if (outstanding_queue[p].size() == 0)
            fail($sformatf("pop_done on port %0d with no pop in flight", p));
          else begin
            if (!pop_empty[p])
              results++;
            check_result(p, pop_empty[p], pop_flow);
          end
        end
      if (results > 1)
        fail("two pops gave flows in one cycle on one pop_flow");
      for (int p = 0; p < 4; p++)
        if (outstanding_cycle[p].size() > 0 &&
            cycle - outstanding_cycle[p][0] > (break_check == "latency" ? 1 : RESULT_LIMIT))
          fail($sformatf("no result on port %0d %0d cycles after its pop", p, RESULT_LIMIT));

      // appends, held to the flow engine's rule
      for (int b = 0; b < 2; b++)
        if (append_valid[b]) begin
          int flow;
          int q;
          flow = append_flow[13*b +: 13];
          q = append_queue[6*b +: 6];
          if (!space_seen[SPACE_DELAY])
            fail("testbench appended against append_space");
          if (in_list[flow])
            fail($sformatf("testbench appended flow %0d twice", flow));
          if (b == 1 && append_valid[0] && append_queue[5:0] == q)
            count_same_cycle++;
          list_flow[q].push_back(flow);
          list_cycle[q].push_back(cycle);
          last_change[q] = cycle;
          in_list[flow] = 1;
          count_appends++;
        end

      // pops
      for (int p = 0; p < 4; p++)
        if (pop_taken[p]) begin
          outstanding_queue[p].push_back(pop_queue[6*p +: 6]);
          pops_in_flight[pop_queue[6*p +: 6]]++;
          outstanding_cycle[p].push_back(cycle);
          count_pops++;
        end

      // eligibility of every queue left alone for a while
      for (int q = 0; q < QUEUES; q++)
        if (pops_in_flight[q] == 0 && cycle - last_change[q] > APPLY_LIMIT) begin
          if (queue_eligible[q] != (list_flow[q].size() > 0) ^ (break_check == "eligible" && q == 5))
            fail($sformatf("queue_eligible[%0d] is %0d with %0d flows listed, %0d cycles after its last change",
                           q, queue_eligible[q], list_flow[q].size(), cycle - last_change[q]));
          count_eligible_checks++;
        end

      // space once everything has settled
      if (append_valid != 0 || pop_taken != 0 || pop_valid != 0)
        quiet = 0;
      else
        quiet++;
      if (quiet == APPLY_LIMIT) begin
        if (!append_space || (break_check == "space"))
          fail("append_space low with nothing buffered");
        count_space_checks++;
      end
    end
  end

  // Drive the ports, one step a cycle
  task automatic agent_step();
    for (int p = 0; p < 4; p++)
      if (pop_taken[p])
        pop_valid[p] = 0;
    append_valid = 0;
    if (!agent_on || reset)
      return;

    // appends, one per bank, only while the flow engine could have issued them
    if (space_seen[SPACE_DELAY - 1])
      for (int b = 0; b < 2; b++)
        if (chance(p_append)) begin
          int index;
          index = -1;
          for (int tries = 0; tries < 4 && index < 0; tries++) begin
            int i;
            i = rnd(idle_flows.size());
            if (idle_flows.size() > 0 && idle_flows[i][0] == b[0])
              index = i;
          end
          if (index >= 0) begin
            int flow;
            int q;
            flow = idle_flows[index];
            idle_flows.delete(index);
            q = queues_used[rnd(queues_used.size())];
            append_valid[b] = 1;
            append_flow[13*b +: 13] = flow[12:0];
            append_queue[6*b +: 6] = q[5:0];
          end
        end

    // pops, mostly of listed queues
    for (int p = 0; p < 4; p++)
      if (!pop_valid[p] && chance(p_pop)) begin
        int q;
        q = chance(p_pop_random) ? rnd(QUEUES) : queues_used[rnd(queues_used.size())];
        pop_valid[p] = 1;
        pop_queue[6*p +: 6] = q[5:0];
      end
  endtask

  always @(negedge clk)
    agent_step();

  task automatic step();
    @(negedge clk);
    #1;
  endtask

  // Pop every queue until all are empty
  task automatic drain(input string name);
    int limit;
    bit listed;
    agent_on = 0;
    limit = 0;
    do begin
      listed = 0;
      for (int q = 0; q < QUEUES; q++)
        if (list_flow[q].size() > 0)
          listed = 1;
      for (int p = 0; p < 4; p++)
        if (!pop_valid[p]) begin
          int q;
          q = queues_used[rnd(queues_used.size())];
          pop_valid[p] = 1;
          pop_queue[6*p +: 6] = q[5:0];
        end
      step();
      if (++limit > 100000)
        fail($sformatf("%s: lists do not drain", name));
    end while (listed);
    pop_valid = 0;
    repeat (APPLY_LIMIT + 4) step();
  endtask

  task automatic run(input string name, input int cycles, input int n_queues, input int append,
                     input int pop);
    int appends;
    int pops;
    appends = count_appends;
    pops = count_pops;
    queues_used.delete();
    while (queues_used.size() < n_queues) begin
      int q;
      bit fresh;
      q = rnd(QUEUES);
      fresh = 1;
      foreach (queues_used[i])
        if (queues_used[i] == q) fresh = 0;
      if (fresh)
        queues_used.push_back(q);
    end
    p_append = append;
    p_pop = pop;
    agent_on = 1;
    for (int i = 0; i < cycles; i += 1000) begin
      repeat (1000) step();
      agent_on = 0;
      repeat (APPLY_LIMIT + 8) step();
      agent_on = 1;
    end
    drain(name);
    $display("queue_lists: %s: %0d queues, %0d appends, %0d pops", name, n_queues,
             count_appends - appends, count_pops - pops);
  endtask

  // Present appends and pops at exact cycles
  task automatic one_append(input int bank, input int flow, input int q);
    append_valid[bank] = 1;
    append_flow[13*bank +: 13] = flow[12:0];
    append_queue[6*bank +: 6] = q[5:0];
    idle_flows.delete(idle_flows.size() - 1);
  endtask

  task automatic one_pop(input int port, input int q);
    pop_valid[port] = 1;
    pop_queue[6*port +: 6] = q[5:0];
  endtask

  task automatic settle();
    pop_valid = 0;
    repeat (APPLY_LIMIT + 4) step();
  endtask

  int directed_cases = 0;

  task automatic directed();
    int q = 17;
    queues_used = '{17};
    agent_on = 0;
    idle_flows = '{200, 201, 202, 203, 204, 205, 206, 207};

    // one entry, then an append and a pop in one cycle: the pop takes the old entry
    one_append(0, 200, q);
    step();
    settle();
    one_append(1, 201, q);
    one_pop(0, q);
    step();
    settle();
    one_pop(1, q);
    step();
    settle();
    one_pop(2, q);
    step();
    settle();
    if (list_flow[q].size() != 0)
      fail("one-entry case left flows listed");
    directed_cases++;

    // one entry, two ports pop it in one cycle: one gets it, the other finds it empty
    one_append(0, 202, q);
    step();
    settle();
    one_pop(0, q);
    one_pop(3, q);
    repeat (RESULT_LIMIT) step();
    settle();
    directed_cases++;

    // one entry, popped in two successive cycles
    one_append(1, 203, q);
    step();
    settle();
    one_pop(1, q);
    step();
    pop_valid = 0;
    one_pop(2, q);
    repeat (RESULT_LIMIT) step();
    settle();
    directed_cases++;

    // empty queue, append and pop in one cycle, then pops until empty
    one_append(0, 204, q);
    one_pop(0, q);
    step();
    pop_valid = 0;
    repeat (RESULT_LIMIT) step();
    one_pop(1, q);
    step();
    settle();
    if (list_flow[q].size() != 0)
      fail("append-and-pop on an empty queue left a flow listed");
    directed_cases++;

    // two appends to one queue in one cycle
    one_append(0, 206, q);
    one_append(1, 205, q);
    step();
    settle();
    one_pop(0, q);
    step();
    pop_valid = 0;
    one_pop(0, q);
    step();
    pop_valid = 0;
    one_pop(0, q);
    step();
    settle();
    directed_cases++;
    idle_flows.delete();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      rng_state = rng_state ^ longint'(seed) * 64'd6364136223846793005;
    else
      seed = 0;
    void'($value$plusargs("break=%s", break_check));
    $display("queue_lists: seed %0d%s", seed, break_check != "" ? {", deliberately broken check ", break_check} : "");
    clear_model();
    repeat (4) step();
    reset = 0;
    repeat (8) step();
    if (!append_space)
      fail("append_space low after reset");

    directed();
    $display("queue_lists: %0d directed one-entry cases", directed_cases);

    for (int f = 0; f < 400; f++)
      idle_flows.push_back(f < 200 ? f : 1000 + 17 * f);
    run("few queues, heavy pops", 30000, 3, 40, 60);
    run("few queues, heavy appends", 30000, 4, 95, 15);
    run("many queues", 30000, 40, 60, 60);
    run("every queue, full rate", 20000, 64, 100, 100);

    // reset in mid traffic
    run("before mid-run reset", 2000, 6, 70, 50);
    agent_on = 1;
    queues_used = '{1, 2, 3};
    repeat (500) step();
    reset = 1;
    pop_valid = 0;
    repeat (3) step();
    reset = 0;
    idle_flows.delete();
    for (int f = 0; f < 400; f++)
      idle_flows.push_back(f);
    repeat (8) step();
    run("after mid-run reset", 20000, 5, 60, 60);

    $display("queue_lists: %0d appends, %0d pops (%0d flows, %0d empty)",
             count_appends, count_pops, count_flows, count_empty);
    $display("queue_lists: %0d queue-cycles of settled eligibility checked, %0d settled append_space checks",
             count_eligible_checks, count_space_checks);
    $display("queue_lists: %0d same-queue appends in one cycle, pop result after %0d cycles",
             count_same_cycle, result_latency);
    $display("queue_lists: %0d empty pops of a queue with a buffered append, oldest %0d cycles",
             count_legal_lag_empty, empty_age_max);
    step();
    if (break_check != "")
      $display("FAIL queue_lists: broken check %s was not caught", break_check);
    else
      $display("PASS queue_lists: %0d appends and %0d pops in %0d cycles", count_appends, count_pops, cycle);
    $finish;
  end

endmodule

`default_nettype wire

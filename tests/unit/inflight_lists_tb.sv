// In-flight lists testbench
`timescale 1ns/1ps
`default_nettype none

module inflight_lists_tb;

  localparam SLOTS = 8192;
  localparam CORES = 16;
  localparam RECORDS = 8;
  localparam SETTLE = 3;
  localparam OUTPUT_LIMIT = 2000;

  reg clk = 0;
  always #5 clk = ~clk;
  reg reset = 1;

  reg  [63:0]  inflight_limit = {16{4'd8}};
  wire [15:0]  core_room;
  wire [207:0] next_tag;
  reg  [3:0]   bind_valid = 0;
  reg  [7:0]   bind_core = 0;
  reg  [51:0]  bind_flow = 0;
  reg  [51:0]  bind_first = 0;
  reg  [15:0]  bind_count = 0;
  reg  [3:0]   walked_valid = 0;
  reg  [7:0]   walked_core = 0;
  reg  [51:0]  walked_last = 0;
  reg  [3:0]   completion_valid = 0;
  reg  [7:0]   completion_core = 0;
  reg  [51:0]  completion_tag = 0;
  wire [3:0]   completion_pop;
  wire         free_valid;
  reg          free_ready = 1;
  wire [12:0]  free_first;
  wire [12:0]  free_last;
  wire [3:0]   free_count;
  wire         cpl_valid;
  reg          cpl_ready = 1;
  wire         cpl_op;
  wire [12:0]  cpl_flow;
  wire [12:0]  cpl_first;
  wire [12:0]  cpl_last;
  wire [3:0]   cpl_count;
  reg  [23:0]  epoch = 0;
  reg  [3:0]   return_start = 0;
  wire [3:0]   return_done;
  wire [3:0]   count_returned;
  wire         count_stale;

  inflight_lists dut (
    .clk(clk), .reset(reset),
    .inflight_limit(inflight_limit), .core_room(core_room), .next_tag(next_tag),
    .bind_valid(bind_valid), .bind_core(bind_core), .bind_flow(bind_flow),
    .bind_first(bind_first), .bind_count(bind_count),
    .walked_valid(walked_valid), .walked_core(walked_core), .walked_last(walked_last),
    .completion_valid(completion_valid), .completion_core(completion_core),
    .completion_tag(completion_tag), .completion_pop(completion_pop),
    .free_valid(free_valid), .free_ready(free_ready), .free_first(free_first),
    .free_last(free_last), .free_count(free_count),
    .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl_op(cpl_op), .cpl_flow(cpl_flow),
    .cpl_first(cpl_first), .cpl_last(cpl_last), .cpl_count(cpl_count),
    .epoch(epoch), .return_start(return_start), .return_done(return_done),
    .count_returned(count_returned), .count_stale(count_stale)
  );

  // Random numbers
  longint unsigned rng_state = 64'hBF58476D1CE4E5B9;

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

  // Records as bound: per core and record number
  localparam R_FREE = 0;
  localparam R_BOUND = 1;
  localparam R_WALKED = 2;
  int record_state [0:CORES-1][0:RECORDS-1];
  int record_flow [0:CORES-1][0:RECORDS-1];
  int record_first [0:CORES-1][0:RECORDS-1];
  int record_last [0:CORES-1][0:RECORDS-1];
  int record_count [0:CORES-1][0:RECORDS-1];
  int record_tag [0:CORES-1][0:RECORDS-1];
  int record_generation [0:CORES-1][0:RECORDS-1];
  int records_used [0:CORES-1];
  int last_change [0:CORES-1];
  int next_flow = 0;
  int next_slot = 0;

  // Completion FIFOs of the links, core and tag
  int fifo_core [0:3][$];
  int fifo_tag [0:3][$];

  // Outputs the lists owe: free splices and flow-engine operations, as text keys
  string owed_free [$];
  int owed_free_core [$];
  string owed_cpl [$];
  int owed_cpl_core [$];
  int owed_since [$];
  int owed_of_core [0:CORES-1];
  int stale_sent = 0;
  int stale_seen = 0;
  int returned_events = 0;
  int returned_seen = 0;
  bit returning [0:3];

  // Settings and statistics
  bit agent_on = 0;
  int p_bind = 30;
  int p_complete = 20;
  int p_stale = 10;
  int p_ready = 80;
  int cycle = 0;
  bit reset_last = 1;
  int count_binds = 0;
  int count_completions = 0;
  int count_frees = 0;
  int count_cpl = 0;
  int count_returns = 0;
  int count_room_checks = 0;
  int count_tag_checks = 0;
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
      $display("FAIL inflight_lists after %0d cycles", cycle);
      $finish;
    end

  function automatic int limit_of(input int core);
    return inflight_limit[4*core +: 4];
  endfunction

  function automatic int epoch_of(input int link);
    return epoch[6*link +: 6];
  endfunction

  function automatic string free_key(input int first, input int last, input int count);
    return $sformatf("free first %0d last %0d count %0d", first, last, count);
  endfunction

  function automatic string cpl_key(input int op, input int flow, input int first, input int last, input int count);
    return op ? $sformatf("return flow %0d first %0d last %0d count %0d", flow, first, last, count)
              : $sformatf("complete flow %0d", flow);
  endfunction

  function automatic void remove_owed_free(input string key);
    int found;
    found = -1;
    for (int i = 0; i < owed_free.size() && found < 0; i++)
      if (owed_free[i] == key)
        found = i;
    if (found < 0)
      fail($sformatf("%s was not owed", key));
    else begin
      owed_of_core[owed_free_core[found]]--;
      last_change[owed_free_core[found]] = cycle;
      owed_free.delete(found);
      owed_free_core.delete(found);
    end
  endfunction

  function automatic void remove_owed_cpl(input string key);
    int found;
    found = -1;
    for (int i = 0; i < owed_cpl.size() && found < 0; i++)
      if (owed_cpl[i] == key)
        found = i;
    if (found < 0)
      fail($sformatf("%s was not owed", key));
    else begin
      owed_of_core[owed_cpl_core[found]]--;
      last_change[owed_cpl_core[found]] = cycle;
      owed_cpl.delete(found);
      owed_cpl_core.delete(found);
      owed_since.delete(found);
    end
  endfunction

  function automatic void clear_model();
    for (int c = 0; c < CORES; c++) begin
      for (int r = 0; r < RECORDS; r++) begin
        record_state[c][r] = R_FREE;
        record_generation[c][r] = -1;
      end
      records_used[c] = 0;
      last_change[c] = cycle;
      owed_of_core[c] = 0;
    end
    for (int l = 0; l < 4; l++) begin
      fifo_core[l].delete();
      fifo_tag[l].delete();
      returning[l] = 0;
    end
    owed_free.delete();
    owed_free_core.delete();
    owed_cpl.delete();
    owed_cpl_core.delete();
    owed_since.delete();
  endfunction

  // Monitor and checker
  always @(posedge clk) begin : monitor
    cycle++;
    if (reset) begin
      if (cycle > 2 && reset_last && (free_valid || cpl_valid || completion_pop != 0))
        fail("transfer in reset");
      clear_model();
    end else begin
      // binds: the tag shown for the core is of a free record, this epoch, next generation
      for (int a = 0; a < 4; a++)
        if (bind_valid[a]) begin
          int core;
          int tag;
          int r;
          core = 4 * a + bind_core[2*a +: 2];
          tag = next_tag[13*core +: 13];
          r = tag[6:4];
          if (break_check == "tag" && count_binds == 100)
            tag = tag ^ (1 << 7);
          if (tag[12:7] != epoch_of(a))
            fail($sformatf("next tag %h of core %0d has epoch %0d, link epoch %0d", tag, core, tag[12:7], epoch_of(a)));
          if (record_state[core][r] != R_FREE)
            fail($sformatf("next tag %h of core %0d names record %0d, which is in use", tag, core, r));
          if (record_generation[core][r] >= 0 && tag[3:0] != (record_generation[core][r] + 1) % 16)
            fail($sformatf("record %0d of core %0d used with generation %0d after %0d", r, core, tag[3:0],
                           record_generation[core][r]));
          if (records_used[core] >= limit_of(core))
            fail($sformatf("testbench bound core %0d beyond its limit", core));
          record_state[core][r] = R_BOUND;
          record_flow[core][r] = bind_flow[13*a +: 13];
          record_first[core][r] = bind_first[13*a +: 13];
          record_count[core][r] = bind_count[4*a +: 4];
          record_tag[core][r] = tag;
          record_generation[core][r] = tag[3:0];
          records_used[core]++;
          last_change[core] = cycle;
          count_binds++;
          count_tag_checks++;
        end

      // walks reach the last event
      for (int a = 0; a < 4; a++)
        if (walked_valid[a]) begin
          int core;
          int r;
          core = 4 * a + walked_core[2*a +: 2];
          r = -1;
          for (int i = 0; i < RECORDS; i++)
            if (record_state[core][i] == R_BOUND)
              r = i;
          if (r < 0)
            fail("testbench sent walked with no burst being walked");
          else begin
            record_state[core][r] = R_WALKED;
            record_last[core][r] = walked_last[13*a +: 13];
          end
        end

      // completions taken from the FIFOs
      for (int l = 0; l < 4; l++)
        if (completion_pop[l]) begin
          if (!completion_valid[l])
            fail($sformatf("completion popped from empty FIFO %0d", l));
          else begin
            int core;
            int tag;
            int r;
            core = 4 * l + fifo_core[l].pop_front();
            tag = fifo_tag[l].pop_front();
            r = tag[6:4];
            if (record_state[core][r] == R_BOUND && record_tag[core][r] == tag)
              fail($sformatf("testbench repeated completion %h met its record again after 16 uses", tag));
            if (record_state[core][r] == R_WALKED && record_tag[core][r] == tag) begin
              owed_free.push_back(free_key(record_first[core][r], record_last[core][r], record_count[core][r]));
              owed_free_core.push_back(core);
              owed_cpl.push_back(cpl_key(0, record_flow[core][r], 0, 0, 0));
              owed_cpl_core.push_back(core);
              owed_since.push_back(cycle);
              owed_of_core[core] += 2;
              record_state[core][r] = R_FREE;
              records_used[core]--;
              last_change[core] = cycle;
              count_completions++;
            end else
              stale_sent++;
          end
        end

      // outputs
      if (free_valid && free_ready) begin
        remove_owed_free(free_key(free_first, free_last, free_count));
        count_frees++;
      end
      if (cpl_valid && cpl_ready) begin
        string key;
        key = cpl_key(cpl_op, cpl_flow, cpl_first, cpl_last, cpl_count);
        if (break_check == "cpl" && count_cpl == 200)
          key = {key, " broken"};
        remove_owed_cpl(key);
        count_cpl++;
      end
      if (count_stale)
        stale_seen++;
      returned_seen += count_returned;
      if (owed_since.size() > 0 && cycle - owed_since[0] > OUTPUT_LIMIT)
        fail($sformatf("%s still owed after %0d cycles", owed_cpl[0], OUTPUT_LIMIT));

      // room follows the limit once a core has settled
      for (int c = 0; c < CORES; c++)
        if (cycle - last_change[c] > SETTLE && owed_of_core[c] == 0) begin
          if (core_room[c] != (records_used[c] < limit_of(c) + (break_check == "room" ? 1 : 0)))
            fail($sformatf("core_room[%0d] is %0d with %0d of %0d records in use", c, core_room[c],
                           records_used[c], limit_of(c)));
          count_room_checks++;
        end

      // drop returns: every record of the link's cores goes back by a return operation
      for (int l = 0; l < 4; l++)
        if (return_start[l] && !returning[l]) begin
          returning[l] = 1;
          for (int c = 4 * l; c < 4 * l + 4; c++)
            for (int r = 0; r < RECORDS; r++)
              if (record_state[c][r] != R_FREE) begin
                if (record_state[c][r] == R_BOUND)
                  fail("testbench started a return before a walk finished");
                owed_cpl.push_back(cpl_key(1, record_flow[c][r], record_first[c][r], record_last[c][r],
                                           record_count[c][r]));
                owed_cpl_core.push_back(c);
                owed_since.push_back(cycle);
                owed_of_core[c]++;
                returned_events += record_count[c][r];
                record_state[c][r] = R_FREE;
                records_used[c]--;
                last_change[c] = cycle;
                count_returns++;
              end
        end
    end
    reset_last = reset;
  end

  // Drive the ports, one step a cycle
  int bind_gap [0:CORES-1];
  int walk_due [0:CORES-1];

  task automatic agent_step();
    bind_valid = 0;
    walked_valid = 0;
    for (int l = 0; l < 4; l++) begin
      completion_valid[l] = fifo_core[l].size() > 0;
      if (completion_valid[l]) begin
        completion_core[2*l +: 2] = 2'(fifo_core[l][0]);
        completion_tag[13*l +: 13] = 13'(fifo_tag[l][0]);
      end
    end
    free_ready = chance(p_ready);
    cpl_ready = chance(p_ready);
    if (!agent_on || reset)
      return;

    for (int a = 0; a < 4; a++) begin
      // one bind per assembler, for a core with room and no burst being walked
      if (!returning[a] && chance(p_bind)) begin
        int local_core;
        int core;
        bit walking;
        local_core = rnd(4);
        core = 4 * a + local_core;
        walking = 0;
        for (int r = 0; r < RECORDS; r++)
          if (record_state[core][r] == R_BOUND)
            walking = 1;
        if (core_room[core] && !walking && bind_gap[core] == 0 &&
            records_used[core] + (owed_of_core[core] + 1) / 2 < limit_of(core)) begin
          int count;
          count = 1 + rnd(8);
          bind_valid[a] = 1;
          bind_core[2*a +: 2] = 2'(local_core);
          bind_flow[13*a +: 13] = 13'(next_flow);
          bind_first[13*a +: 13] = 13'(next_slot);
          bind_count[4*a +: 4] = 4'(count);
          next_flow = (next_flow + 1) % SLOTS;
          next_slot = (next_slot + count) % SLOTS;
          walk_due[core] = cycle + 3 + rnd(20);
          bind_gap[core] = 4;
        end
      end

      // the walk of a bound burst reaches its last event
      for (int i = 0; i < 4 && !walked_valid[a]; i++) begin
        int core;
        core = 4 * a + i;
        for (int r = 0; r < RECORDS; r++)
          if (record_state[core][r] == R_BOUND && cycle >= walk_due[core] && !walked_valid[a]) begin
            walked_valid[a] = 1;
            walked_core[2*a +: 2] = 2'(i);
            walked_last[13*a +: 13] = 13'((record_first[core][r] + record_count[core][r] - 1) % SLOTS);
          end
      end
    end

    for (int c = 0; c < CORES; c++)
      if (bind_gap[c] > 0)
        bind_gap[c]--;

    // the hosts complete sent bursts, now and then with a stale tag, 32 at most in a FIFO
    for (int l = 0; l < 4; l++)
      if (!returning[l] && fifo_core[l].size() < 32 && chance(p_complete)) begin
        int core;
        int r;
        core = 4 * l + rnd(4);
        r = rnd(RECORDS);
        if (record_state[core][r] == R_WALKED && !completion_queued(core, record_tag[core][r])) begin
          fifo_core[l].push_back(core % 4);
          fifo_tag[l].push_back(record_tag[core][r]);
        end else if (chance(p_stale)) begin
          int tag;
          int current;
          current = epoch_of(l);
          // an old epoch, or a repeat of the record's last completed burst
          if (rnd(2) == 0 || record_generation[core][r] < 0)
            tag = {6'(current - 1 - rnd(8)), 3'(r), 4'(rnd(16))};
          else
            tag = {current[5:0], 3'(r), 4'(record_state[core][r] == R_FREE ? record_generation[core][r]
                                                                           : record_generation[core][r] - 1)};
          // a good tag of a record still being walked cannot arrive, so none is made up
          if (!(record_state[core][r] != R_FREE && record_tag[core][r] == tag)) begin
            fifo_core[l].push_back(core % 4);
            fifo_tag[l].push_back(tag);
          end
        end
      end
  endtask

  function automatic bit completion_queued(input int core, input int tag);
    for (int i = 0; i < fifo_tag[core / 4].size(); i++)
      if (fifo_tag[core / 4][i] == tag && fifo_core[core / 4][i] == core % 4)
        return 1;
    return 0;
  endfunction

  always @(negedge clk)
    agent_step();

  task automatic step();
    @(negedge clk);
    #1;
  endtask

  // Return every record of a link, then move it to a new epoch
  task automatic drop_link(input int link);
    int limit;
    bit walking;
    // stop the link, and wait for its walks and completions to finish
    returning[link] = 1;
    do begin
      step();
      walking = fifo_core[link].size() > 0;
      for (int c = 4 * link; c < 4 * link + 4; c++)
        for (int r = 0; r < RECORDS; r++)
          if (record_state[c][r] == R_BOUND)
            walking = 1;
    end while (walking);
    returning[link] = 0;
    return_start[link] = 1;
    step();
    return_start[link] = 0;
    limit = 0;
    while (!return_done[link]) begin
      step();
      if (++limit > 10000)
        fail($sformatf("return of link %0d never done", link));
    end
    step();
    epoch[6*link +: 6] = epoch[6*link +: 6] + 6'd1;
    fifo_core[link].delete();
    fifo_tag[link].delete();
    repeat (4) step();
    returning[link] = 0;
  endtask

  task automatic settle(input string name);
    int limit;
    limit = 0;
    agent_on = 0;
    while (owed_cpl.size() > 0 || owed_free.size() > 0 ||
           fifo_core[0].size() + fifo_core[1].size() + fifo_core[2].size() + fifo_core[3].size() > 0) begin
      step();
      if (++limit > 20000)
        fail($sformatf("%s: %0d operations still owed", name, owed_cpl.size() + owed_free.size()));
    end
    repeat (10) step();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      rng_state = rng_state ^ longint'(seed) * 64'd6364136223846793005;
    else
      seed = 0;
    void'($value$plusargs("break=%s", break_check));
    $display("inflight_lists: seed %0d%s", seed, break_check != "" ? {", deliberately broken check ", break_check} : "");
    for (int c = 0; c < CORES; c++) begin
      bind_gap[c] = 0;
      walk_due[c] = 0;
    end
    for (int l = 0; l < 4; l++)
      epoch[6*l +: 6] = 6'(10 * l + 3);
    clear_model();
    repeat (4) step();
    reset = 0;
    repeat (8) step();

    // full limits, then random limits
    agent_on = 1;
    repeat (20000) step();
    settle("full limits");
    for (int c = 0; c < CORES; c++) begin
      inflight_limit[4*c +: 4] = 4'(1 + rnd(8));
      last_change[c] = cycle;
    end
    agent_on = 1;
    repeat (20000) step();
    settle("random limits");

    // link drops with records in use on every core
    for (int round = 0; round < 8; round++) begin
      agent_on = 1;
      p_complete = 5;
      repeat (2000) step();
      drop_link(round % 4);
      p_complete = 20;
    end
    settle("after drops");

    // slow output ports
    p_ready = 20;
    agent_on = 1;
    repeat (10000) step();
    settle("slow ports");
    p_ready = 80;

    // reset in mid traffic
    agent_on = 1;
    repeat (3000) step();
    reset = 1;
    agent_on = 0;
    repeat (3) step();
    reset = 0;
    repeat (8) step();
    // a stale completion taken just before the reset may lose its count to it
    stale_sent = stale_seen;
    agent_on = 1;
    repeat (10000) step();
    settle("after reset");

    if (break_check == "stale")
      stale_sent++;
    if (stale_seen != stale_sent)
      fail($sformatf("%0d stale completions counted, %0d sent", stale_seen, stale_sent));
    if (returned_seen != returned_events)
      fail($sformatf("%0d returned events counted, %0d returned", returned_seen, returned_events));
    $display("inflight_lists: %0d binds, %0d completions, %0d stale completions, %0d records returned (%0d events)",
             count_binds, count_completions, stale_sent, count_returns, returned_events);
    $display("inflight_lists: %0d splices and %0d flow-engine operations checked, %0d tag and %0d room checks",
             count_frees, count_cpl, count_tag_checks, count_room_checks);
    step();
    if (break_check != "")
      $display("FAIL inflight_lists: broken check %s was not caught", break_check);
    else
      $display("PASS inflight_lists: %0d binds in %0d cycles", count_binds, cycle);
    $finish;
  end

endmodule

`default_nettype wire

// Rate shaper testbench
`timescale 1ns/1ps
`default_nettype none

`ifndef SHAPER_STATE
`define SHAPER_STATE dut.shaper.state_memory
`endif

module queue_shaper_tb;

  localparam QUEUES = 64;
  localparam PROFILES = 8;
  localparam ROUND = 128;
  localparam SETTLE = 32;
  localparam SPACE_DELAY = 3;
  localparam real CORE_HZ = 90.0e6;

  // Loops over the queues run to a variable bound, so that Verilator does not unroll them
  int queue_count = QUEUES;

  // Queues checked in every cycle, all but in the long run
  int check_list [$];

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
  reg  [3:0]  resp_valid = 0;
  reg  [3:0]  resp_count = 0;
  reg  [5:0]  resp_queue = 0;
  reg         profile_write = 0;
  reg  [2:0]  profile_number = 0;
  reg  [24:0] profile_data = 0;
  reg         queue_profile_write = 0;
  reg  [2:0]  queue_profile_word = 0;
  reg  [23:0] queue_profile_data = 0;
  reg  [13:0] slot_limit = 14'd4096;
  reg  [1:0]  spill_mode = 0;
  reg         held_add = 0;
  reg  [3:0]  held_sub = 0;
  reg  [5:0]  enq_queue = 0;
  wire        enq_shaped;
  reg  [63:0] orphan = 0;
  wire [63:0] link_orphan;
  wire [13:0] held_events;
  wire        above_limit;
  wire        hold;

  queue_lists dut (
    .clk(clk), .reset(reset),
    .append_valid(append_valid), .append_flow(append_flow), .append_queue(append_queue),
    .append_space(append_space),
    .pop_valid(pop_valid), .pop_ready(pop_ready), .pop_queue(pop_queue),
    .pop_done(pop_done), .pop_flow(pop_flow), .pop_empty(pop_empty),
    .queue_eligible(queue_eligible),
    .resp_valid(resp_valid), .resp_count(resp_count), .resp_queue(resp_queue),
    .profile_write(profile_write), .profile_number(profile_number), .profile_data(profile_data),
    .queue_profile_write(queue_profile_write), .queue_profile_word(queue_profile_word),
    .queue_profile_data(queue_profile_data),
    .slot_limit(slot_limit), .spill_mode(spill_mode), .held_add(held_add), .held_sub(held_sub),
    .enq_queue(enq_queue), .enq_shaped(enq_shaped),
    .orphan(orphan), .link_orphan(link_orphan),
    .held_events(held_events), .above_limit(above_limit), .hold(hold)
  );

  // Release 1.0 queue lists on the same inputs
  wire [3:0]  reference_pop_ready;
  wire [3:0]  reference_pop_done;
  wire [12:0] reference_pop_flow;
  wire [3:0]  reference_pop_empty;
  wire [63:0] reference_eligible;
  wire        reference_append_space;

  queue_lists_release_1_0 reference (
    .clk(clk), .reset(reset),
    .append_valid(append_valid), .append_flow(append_flow), .append_queue(append_queue),
    .append_space(reference_append_space),
    .pop_valid(pop_valid), .pop_ready(reference_pop_ready), .pop_queue(pop_queue),
    .pop_done(reference_pop_done), .pop_flow(reference_pop_flow), .pop_empty(reference_pop_empty),
    .shaper_allow({64{1'b1}}), .queue_eligible(reference_eligible)
  );

  // Random numbers
  longint unsigned rng_state = 64'h9E3779B97F4A7C15;

  function automatic int rnd(input int n);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return (n <= 1) ? 0 : int'(rng_state[62:31] % n);
  endfunction

  function automatic bit chance(input int percent);
    return rnd(100) < percent;
  endfunction

  // Errors and checks
  int cycle = 0;
  int since_reset = 0;
  int reset_end = 0;
  string break_check = "";
  string test_case = "short";
  typedef enum int {
    C_ABOVE,
    C_BURST,
    C_CEILING,
    C_CLEARING,
    C_CONFORMANCE,
    C_COVERAGE,
    C_ELIGIBLE,
    C_ENQ,
    C_FIFO,
    C_FLOOR,
    C_FLOW,
    C_HELD,
    C_HOLD,
    C_JOIN,
    C_ORPHAN,
    C_PAUSED,
    C_POP,
    C_POP_DEBIT,
    C_RATE,
    C_RELEASE,
    C_SINGLE,
    C_STATE,
    C_TESTBENCH,
    C_WINDOW,
    C_WRITE,
    C_YIELD,
    CHECKS
  } check_t;
  string check_names [CHECKS] = '{"above", "burst", "ceiling", "clearing", "conformance", "coverage", "eligible", "enq", "fifo", "floor", "flow", "held", "hold", "join", "orphan", "paused", "pop", "pop_debit", "rate", "release", "single", "state", "testbench", "window", "write", "yield"};
  int errors [CHECKS];
  int checked [CHECKS];
  int error_total = 0;
  int broken_id = -1;

  function automatic bit broken(input check_t check);
    return broken_id == int'(check);
  endfunction

  // Errors are queued here and printed by the monitor, which keeps each call site small
  check_t error_check [$];
  string error_text [$];

  function automatic void error(input check_t check, input string text);
    error_check.push_back(check);
    error_text.push_back(text);
  endfunction

  function automatic void print_errors();
    while (error_check.size() > 0) begin
      check_t check;
      string text;
      check = error_check.pop_front();
      text = error_text.pop_front();
      errors[check]++;
      error_total++;
      if (errors[check] <= 5)
        $display("ERROR: cycle %0d, round cycle %0d: %s: %s", cycle, since_reset, check_names[check], text);
      if (errors[check] == 5)
        $display("queue_shaper: further %s errors are counted, not printed", check_names[check]);
    end
  endfunction

  function automatic void count_check(input check_t check);
    checked[check]++;
  endfunction

  // Shaper model: configuration as written, with the last four cycles kept
  int index_written [QUEUES];
  int rate_int [PROFILES];
  int rate_frac [PROFILES];
  int depth [PROFILES];
  int index_ring [4][QUEUES];
  int int_ring [4][PROFILES];
  int frac_ring [4][PROFILES];
  int ring_dirty = 0;
  int depth_ring [4][PROFILES];

  // Shaper model: buckets, accumulators and debits
  int count [QUEUES];
  int applied [QUEUES];
  bit known [QUEUES];
  bit pending [QUEUES];
  bit held_state [QUEUES];
  int pending_mark_from [QUEUES];
  int pending_mark_to [QUEUES];
  int previous_mark_from [QUEUES];
  int previous_mark_to [QUEUES];
  bit minus8_allowed [QUEUES];
  int accumulator [PROFILES];
  bit carry_next [PROFILES];
  bit carry_round [PROFILES];
  int fifo_queue [$];
  int fifo_k [$];
  int fifo_most = 0;

  // Shaper model: eligibility marks and held bits, staged one cycle
  bit mark [QUEUES];
  bit mark_last [QUEUES];
  bit mark_known [QUEUES];
  bit mark_known_last [QUEUES];
  bit held [QUEUES];
  bit held_unsure [QUEUES];
  bit stage_valid [QUEUES];
  bit stage_mark [QUEUES];
  bit stage_held [QUEUES];
  bit stage_unsure [QUEUES];
  int staged_queue = -1;
  int committed_queue = -1;
  int held_model = 0;
  bit above_model = 0;
  bit hold_model = 0;
  int spill_last = 0;
  int last_change [QUEUES];
  int eligible_fall_next = 0;
  int eligible_fall_late = 0;

  // Queue lists model
  int list_flow [QUEUES][$];
  int list_cycle [QUEUES][$];
  int last_append [QUEUES];
  int pops_in_flight [QUEUES];

  typedef struct {
    int  queue;
    int  grant;
    int  served;     // 0 refused or empty, 1 served, 2 either (unshaped queue not settled)
    bit  shaped;
    bit  flip;
  } pop_t;
  pop_t expected_pops [4][$];

  // Assemblers played by the testbench
  localparam IDLE = 0, REQUEST = 1, WAIT = 2;
  int port_state [4];
  bit port_auto [4];
  int port_free [4];
  int port_queue [4];
  int backoff [4][QUEUES];
  int candidates [4][$];
  int next_candidate [4];
  int first_shaped [4];
  int burst [QUEUES];
  int response_at [4];
  int response_k [4];
  int jitter = 0;
  bit agents_on = 0;
  bit release_mode = 0;
  bit reappend = 1;
  bit random_held = 0;
  bit random_orphan = 0;
  bit load_smart = 0;

  typedef struct {
    int port;
    int queue;
    int k;
    bit shaped;
  } response_t;
  response_t responses [int];
  int responses_sent = 0;
  int append_pending_flow [$];
  int flow_pool [$];
  int append_pending_queue [$];
  bit space_seen [0:7];
  bit compare_release = 0;

  // Results of served pops, per port, for directed cases
  int served_count = 0;
  int shaped_judged = 0;
  int last_served_k [4];
  int last_result [4];      // 1 served, 0 refused, -1 none yet
  int last_grant [4];
  int port_served [4];
  int port_refused [4];

  // Conformance history and stability of each queue's settings
  int visits_since_change [QUEUES];
  int history_judge [QUEUES][$];
  int history_k [QUEUES][$];

  // Rate windows
  int window_start = -1;
  int window_end = -1;
  longint window_events [QUEUES];

  // Token yields seen in the state memory
  int state_start [QUEUES];
  int observe_queue = -1;
  int observe_before;
  int observe_round;
  int observe_int;
  int observe_frac;
  int yield_round [QUEUES][$];
  int yield_value [QUEUES][$];
  int yield_int [QUEUES][$];
  int yield_frac [QUEUES][$];

  // Coverage of the meeting points
  int cover_response [string];
  int debit_landing [string];
  int watch_queue = -1;
  int watch_visit = -1;

  function automatic int wrap4(input int c);
    return ((c % 4) + 4) % 4;
  endfunction

  function automatic int round_position(input int c);
    return (c - reset_end) % ROUND;
  endfunction

  // First visit of queue q at or after cycle c
  function automatic int first_visit(input int q, input int c);
    int v;
    v = reset_end + 2 * q;
    if (v >= c)
      return v;
    return v + (c - v + ROUND - 1) / ROUND * ROUND;
  endfunction

  // Next visit of queue q at or after cycle c, from the third round after reset on
  function automatic int next_visit(input int q, input int c);
    return first_visit(q, c > reset_end + 2 * ROUND ? c : reset_end + 2 * ROUND);
  endfunction

  function automatic int visits_between(input int q, input int first, input int last);
    int v;
    v = first_visit(q, first);
    return v > last ? 0 : (last - v) / ROUND + 1;
  endfunction

  function automatic int cap_max(input int p);
    int i;
    i = rate_int[p] + (rate_frac[p] != 0 ? 2 : 1);
    return depth[p] > i ? depth[p] : i;
  endfunction

  function automatic real set_rate(input int p);
    return (rate_int[p] + rate_frac[p] / 65536.0) * CORE_HZ / ROUND;
  endfunction

  // Rate field of r events/s
  function automatic int rate_field(input real r);
    return $rtoi(r * ROUND * 65536.0 / CORE_HZ + 0.5);
  endfunction

  // Settled flags of the release 1.0 lists: 1 non-empty, 0 empty, 2 not settled
  function automatic int settled(input int q, input int t);
    int n;
    n = list_cycle[q].size();
    if (n > pops_in_flight[q] && list_cycle[q][pops_in_flight[q]] <= t - SETTLE)
      return 1;
    if (list_flow[q].size() == 0 && pops_in_flight[q] == 0 && t - last_append[q] > SETTLE)
      return 0;
    return 2;
  endfunction

  function automatic void clear_history(input int q);
    if (observe_queue == q)
      observe_queue = -1;
    last_change[q] = cycle;
    visits_since_change[q] = 0;
    history_judge[q].delete();
    history_k[q].delete();
  endfunction

  // Reset of the shaper state and of everything in flight
  function automatic void model_reset();
    for (int q = 0; q < queue_count; q++) begin
      known[q] = 0;
      pending[q] = 0;
      if (stage_valid[q]) begin
        mark_known[q] = 0;
        mark_known_last[q] = 0;
        held_unsure[q] = 1;
      end
      stage_valid[q] = 0;
      pending_mark_from[q] = -1;
      pending_mark_to[q] = -1;
      previous_mark_from[q] = -1;
      previous_mark_to[q] = -1;
      list_flow[q].delete();
      list_cycle[q].delete();
      last_append[q] = cycle;
      pops_in_flight[q] = 0;
      minus8_allowed[q] = 0;
      clear_history(q);
    end
    fifo_queue.delete();
    fifo_k.delete();
    held_model = 0;
    above_model = 0;
    hold_model = 0;
    spill_last = 0;
    for (int p = 0; p < 4; p++) begin
      expected_pops[p].delete();
      port_state[p] = IDLE;
      port_free[p] = 0;
      response_at[p] = -1;
      response_k[p] = 0;
    end
    responses.delete();
    append_pending_flow.delete();
    append_pending_queue.delete();
    observe_queue = -1;
    reset_end = cycle + 1;
    flow_pool.delete();
    for (int f = 0; f < 8192; f++)
      flow_pool.push_back(f);
  endfunction

  // Stage the mark and the held bit of a visit or debit
  function automatic void stage(input int q);
    staged_queue = q;
    stage_valid[q] = 1;
    stage_mark[q] = applied[q] == 0 || count[q] > 0;
    stage_held[q] = held_state[q];
    stage_unsure[q] = 0;
  endfunction

  function automatic void visit(input int q, input bit clearing);
    int x;
    int i;
    int d;
    int y;
    int c;
    if (clearing) begin
      count[q] = 0;
      applied[q] = 0;
      held_state[q] = 0;
      pending[q] = 0;
      known[q] = 1;
      staged_queue = q;
      stage_valid[q] = 1;
      stage_mark[q] = 1;
      stage_held[q] = 0;
      stage_unsure[q] = 0;
      clear_history(q);
      return;
    end
    x = index_ring[wrap4(cycle - 3)][q];
    if (x != applied[q]) begin
      minus8_allowed[q] = pending[q];
      applied[q] = x;
      count[q] = x == 0 ? 0 : depth_ring[wrap4(cycle - 2)][x];
      held_state[q] = hold_model && x != 0 && count[q] <= 0;
      clear_history(q);
    end else if (applied[q] == 0) begin
      held_state[q] = 0;
      if (count[q] > 1)
        count[q] = 1;
    end else begin
      i = int_ring[wrap4(cycle - 2)][x];
      d = depth_ring[wrap4(cycle - 2)][x];
      held_state[q] = hold_model && count[q] <= 0;
      y = i + carry_round[x];
      c = d > y + 1 ? d : y + 1;
      count[q] = count[q] + y < c ? count[q] + y : c;
    end
    visits_since_change[q]++;
    stage(q);
  endfunction

  function automatic void debit();
    int q;
    int k;
    if (fifo_queue.size() == 0)
      return;
    q = fifo_queue.pop_front();
    k = fifo_k.pop_front();
    count[q] -= k;
    pending[q] = 0;
    pending_mark_to[q] = cycle + 1;
    if (hold_model && applied[q] != 0 && count[q] <= 0)
      held_state[q] = 1;
    if (q == watch_queue && watch_visit >= 0)
      debit_landing[$sformatf("%0d", cycle - watch_visit)] = 1;
    stage(q);
  endfunction

  // Checks of one cycle's outputs against the model
  function automatic void check_cycle();
    // state memory, floor and yields
    foreach (check_list[i]) begin
      int q;
      logic [10:0] word;
      int dut_count;
      int dut_applied;
      int expected;
      int floor_limit;
      q = check_list[i];
      word = `SHAPER_STATE[q];
      dut_count = int'($signed(word[5:0]));
      dut_applied = int'(word[8:6]);
      state_start[q] = dut_count;
      if (!known[q])
        continue;
      expected = count[q] + ((broken(C_STATE) && q == 1 && since_reset == 3 * ROUND + 40) ? 1 : 0);
      count_check(C_STATE);
      if (dut_count != expected || dut_applied != applied[q] || word[10] != held_state[q]) begin
        error(C_STATE, $sformatf("queue %0d count %0d index %0d held %0d, expected count %0d index %0d held %0d",
                                 q, dut_count, dut_applied, word[10], expected, applied[q], held_state[q]));
        count[q] = dut_count;
        applied[q] = dut_applied;
        held_state[q] = word[10];
      end
      floor_limit = broken(C_FLOOR) ? -6 : -7;
      count_check(C_FLOOR);
      if (dut_count < floor_limit && !(dut_count == -8 && minus8_allowed[q]))
        error(C_FLOOR, $sformatf("queue %0d count %0d below the floor", q, dut_count));
    end

    // yield of the visit in the cycle before
    if (observe_queue >= 0) begin
      int q;
      q = observe_queue;
      if (known[q] && applied[q] != 0) begin
        yield_round[q].push_back(observe_round);
        yield_value[q].push_back(state_start[q] - observe_before);
        yield_int[q].push_back(observe_int);
        yield_frac[q].push_back(observe_frac);
      end
      observe_queue = -1;
    end

    // enqueue side
    if (known[enq_queue]) begin
      count_check(C_ENQ);
      if (enq_shaped != ((applied[enq_queue] != 0) ^ (broken(C_ENQ) && since_reset == 3 * ROUND + 7)))
        error(C_ENQ, $sformatf("enq_shaped %0d for queue %0d with applied index %0d",
                               enq_shaped, enq_queue, applied[enq_queue]));
    end

    // slot limit
    count_check(C_HELD);
    if (held_events != held_model + (broken(C_HELD) && since_reset == 300 ? 1 : 0))
      error(C_HELD, $sformatf("held_events %0d, expected %0d", held_events, held_model));
    count_check(C_ABOVE);
    if (above_limit != (above_model ^ (broken(C_ABOVE) && since_reset == 300)))
      error(C_ABOVE, $sformatf("above_limit %0d, expected %0d (HELD %0d, SLOT_LIMIT %0d)",
                               above_limit, above_model, held_model, slot_limit));
    count_check(C_HOLD);
    if (hold != (hold_model ^ (broken(C_HOLD) && since_reset == 300)))
      error(C_HOLD, $sformatf("hold %0d, expected %0d (above_limit %0d, spill_mode %0d)", hold, hold_model,
                              above_model, spill_mode));
    foreach (check_list[i])
      if (!held_unsure[check_list[i]]) begin
        int q;
        bit expected;
        q = check_list[i];
        expected = orphan[q] | held[q];
        if (broken(C_ORPHAN) && held[q])
          expected = 0;
        count_check(C_ORPHAN);
        if (link_orphan[q] != expected)
          error(C_ORPHAN, $sformatf("link_orphan[%0d] %0d, expected %0d (orphan %0d, held %0d)",
                                    q, link_orphan[q], expected, orphan[q], held[q]));
      end

    // eligibility, where the release 1.0 flag has settled
    foreach (check_list[i])
      if (mark_known_last[check_list[i]]) begin
        int q;
        int flag;
        bit expected;
        q = check_list[i];
        flag = settled(q, cycle);
        if (flag == 2)
          continue;
        expected = flag[0] & mark_last[q];
        // the mark rises with the served pop judged in cycle t and is seen from t + 2,
        // or from t + 3 if the pop counts as served in the pop stage, so t + 1 is recorded
        if (previous_mark_from[q] >= 0 && cycle - 1 >= previous_mark_from[q] && cycle - 1 <= previous_mark_to[q])
          expected = 0;
        else if (pending_mark_from[q] >= 0 && cycle - 1 >= pending_mark_from[q] && cycle - 1 <= pending_mark_to[q]) begin
          if (cycle - 1 == pending_mark_from[q]) begin
            if (expected) begin
              if (queue_eligible[q])
                eligible_fall_late++;
              else
                eligible_fall_next++;
            end
            continue;
          end
          expected = 0;
        end
        if (broken(C_ELIGIBLE) && q == 2 && since_reset == 3 * ROUND + 11)
          expected = !expected;
        count_check(C_ELIGIBLE);
        if (queue_eligible[q] != expected)
          error(C_ELIGIBLE, $sformatf("queue_eligible[%0d] %0d, expected %0d (flows %0d, mark %0d, count %0d)",
                                      q, queue_eligible[q], expected, flag, mark_last[q], count[q]));
      end

    // release 1.0 behaviour
    if (compare_release) begin
      bit [3:0] reference_ready;
      reference_ready = reference_pop_ready;
      if (broken(C_RELEASE) && since_reset == 2000 + 5)
        reference_ready = ~reference_ready;
      count_check(C_RELEASE);
      if (pop_ready != reference_ready || pop_done != reference_pop_done || pop_empty != reference_pop_empty ||
          ((pop_done & ~pop_empty) != 0 && pop_flow != reference_pop_flow) ||
          queue_eligible != reference_eligible || append_space != reference_append_space)
        error(C_RELEASE, $sformatf("ready %b/%b done %b/%b empty %b/%b flow %0d/%0d space %0d/%0d eligible %h/%h",
                                   pop_ready, reference_ready, pop_done, reference_pop_done,
                                   pop_empty, reference_pop_empty, pop_flow, reference_pop_flow,
                                   append_space, reference_append_space, queue_eligible, reference_eligible));
    end

    // pop results
    for (int p = 0; p < 4; p++)
      if (expected_pops[p].size() > 0 && expected_pops[p][0].grant == cycle - 3) begin
        pop_t e;
        bit served;
        e = expected_pops[p].pop_front();
        served = pop_done[p] && !pop_empty[p];
        count_check(C_POP);
        if (!pop_done[p])
          error(C_POP, $sformatf("no result on port %0d three cycles after its pop of queue %0d", p, e.queue));
        else if (e.served != 2 && served != (e.served[0] ^ e.flip))
          error(C_POP, $sformatf("port %0d pop of queue %0d %s, expected %s (count %0d, pending %0d, index %0d)",
                                 p, e.queue, served ? "served" : "refused", e.served ? "served" : "refused",
                                 count[e.queue], pending[e.queue], applied[e.queue]));
        pops_in_flight[e.queue]--;
        if (e.served == 1 && !served && e.shaped)
          pending[e.queue] = 0;
        if (e.served == 0 && served && applied[e.queue] != 0) begin
          pending[e.queue] = 1;
          pending_mark_from[e.queue] = e.grant + 1;
          pending_mark_to[e.queue] = 1 << 30;
          e.shaped = 1;
        end
        if (e.served == 1 && !served && e.shaped)
          pending_mark_from[e.queue] = -1;
        if (served) begin
          count_check(C_FLOW);
          if (list_flow[e.queue].size() == 0)
            error(C_FLOW, $sformatf("port %0d pop of queue %0d gave flow %0d from an empty list", p, e.queue, pop_flow));
          else begin
            if (pop_flow != list_flow[e.queue][0] + (broken(C_FLOW) && served_count == 500 ? 1 : 0))
              error(C_FLOW, $sformatf("port %0d pop of queue %0d gave flow %0d, expected %0d",
                                      p, e.queue, pop_flow, list_flow[e.queue][0]));
            void'(list_flow[e.queue].pop_front());
            void'(list_cycle[e.queue].pop_front());
          end
        end
        pop_result(p, e, served, pop_flow);
      end else if (pop_done[p])
        error(C_POP, $sformatf("pop_done on port %0d with no pop three cycles count_before", p));
  endfunction

  // Conformance bound over every interval that ends at a served pop
  function automatic void check_conformance(input int q, input int judge, input int k);
    int p;
    int events;
    int n;
    p = applied[q];
    if (p == 0 || judge <= last_change[q] + 2 * ROUND)
      return;
    history_judge[q].push_back(judge);
    history_k[q].push_back(k);
    if (history_judge[q].size() > 48) begin
      void'(history_judge[q].pop_front());
      void'(history_k[q].pop_front());
    end
    events = 0;
    n = history_judge[q].size();
    for (int i = n - 1; i >= 0; i--) begin
      int m;
      longint bound;
      events += history_k[q][i];
      m = visits_between(q, history_judge[q][i], judge);
      bound = cap_max(p) + 7 + m * rate_int[p] + (longint'(m) * rate_frac[p] + 65535) / 65536;
      if (broken(C_CONFORMANCE))
        bound -= 9;
      count_check(C_CONFORMANCE);
      if (events > bound) begin
        error(C_CONFORMANCE, $sformatf("queue %0d: %0d events in cycles %0d to %0d with %0d visits, bound %0d",
                                       q, events, history_judge[q][i], judge, m, bound));
        break;
      end
    end
  endfunction

  // A pop result on port p: schedule the response, put the flow back in its queue
  function automatic void pop_result(input int p, input pop_t e, input bit served, input int flow);
    last_result[p] = served;
    last_grant[p] = e.grant;
    if (served)
      port_served[p]++;
    else
      port_refused[p]++;
    if (served) begin
      int k;
      int at;
      served_count++;
      k = response_k[p] != 0 ? response_k[p] : (burst[e.queue] != 0 ? burst[e.queue] : 1 + rnd(8));
      at = response_at[p] >= 0 ? response_at[p] : e.grant + 8 + (jitter > 0 ? rnd(jitter + 1) : 0);
      if (at < e.grant + 8)
        error(C_TESTBENCH, $sformatf("response of port %0d asked %0d cycles after its pop", p, at - e.grant));
      while (responses.exists(at)) begin
        if (response_at[p] >= 0)
          error(C_TESTBENCH, $sformatf("response cycle %0d of port %0d already taken", at, p));
        at++;
      end
      responses[at] = '{port: p, queue: e.queue, k: k, shaped: e.shaped};
      response_at[p] = -1;
      response_k[p] = 0;
      last_served_k[p] = k;
      port_free[p] = at + 2;
      port_state[p] = IDLE;
      if (e.shaped)
        check_conformance(e.queue, e.grant + 1, k);
      if (window_start >= 0 && e.grant + 1 >= window_start && e.grant + 1 < window_end)
        window_events[e.queue] += k;
      if (reappend) begin
        append_pending_flow.push_back(flow);
        append_pending_queue.push_back(e.queue);
      end else
        flow_pool.push_back(flow);
    end else begin
      backoff[p][e.queue] = cycle + 5;
      port_free[p] = cycle + 1;
      port_state[p] = IDLE;
    end
  endfunction

  // Model of one cycle's updates
  function automatic void update_cycle();
    int position;
    bit clearing;
    bit above_next;
    bit hold_next;
    int held_next;
    position = since_reset % ROUND;
    clearing = since_reset < ROUND;

    // commit marks and held bits staged in the cycle before; one queue at most changes a cycle
    if (committed_queue >= 0) begin
      mark_last[committed_queue] = mark[committed_queue];
      mark_known_last[committed_queue] = mark_known[committed_queue];
      committed_queue = -1;
    end
    if (staged_queue >= 0 && stage_valid[staged_queue]) begin
      int q;
      q = staged_queue;
      mark_last[q] = mark[q];
      mark_known_last[q] = mark_known[q];
      mark[q] = stage_mark[q];
      held[q] = stage_held[q];
      held_unsure[q] = stage_unsure[q];
      mark_known[q] = 1;
      stage_valid[q] = 0;
      committed_queue = q;
    end
    staged_queue = -1;

    above_next = held_model > slot_limit;
    hold_next = above_model || spill_last != 0;
    held_next = held_model + held_add - held_sub;

    // visit or debit
    if (position % 2 == 0) begin
      int q;
      q = position / 2;
      if (!clearing && known[q] && index_ring[wrap4(cycle - 3)][q] == applied[q] && applied[q] != 0 &&
          cycle > last_change[q] + 2 * ROUND && state_start[q] <= 0) begin
        observe_queue = q;
        observe_before = state_start[q];
        observe_round = (cycle - reset_end) / ROUND;
        observe_int = int_ring[wrap4(cycle - 2)][applied[q]];
        observe_frac = frac_ring[wrap4(cycle - 2)][applied[q]];
      end
      visit(q, clearing);
    end else
      debit();

    // accumulators
    if (position >= 1 && position < PROFILES) begin
      int sum;
      sum = accumulator[position] + frac_ring[wrap4(cycle - 1)][position];
      carry_next[position] = sum >= 65536;
      accumulator[position] = sum % 65536;
    end
    if (position == ROUND - 1)
      carry_round = carry_next;

    // responses
    if (resp_valid != 0) begin
      if (!responses.exists(cycle))
        error(C_TESTBENCH, "response with no record");
      else begin
        response_t r;
        r = responses[cycle];
        responses.delete(cycle);
        responses_sent++;
        if (r.queue == watch_queue && watch_visit >= 0 && r.shaped)
          cover_response[$sformatf("%0d", cycle - watch_visit)] = 1;
        if (r.shaped) begin
          fifo_queue.push_back(r.queue);
          fifo_k.push_back(r.k);
          if (fifo_queue.size() > fifo_most)
            fifo_most = fifo_queue.size();
          count_check(C_FIFO);
          if (fifo_queue.size() > (broken(C_FIFO) ? 2 : 3))
            error(C_FIFO, $sformatf("%0d debits wait, more than the three the specification allows", fifo_queue.size()));
        end
      end
    end

    // register writes
    if (profile_write && profile_number != 0) begin
      int p;
      p = profile_number;
      rate_frac[p] = profile_data[15:0];
      rate_int[p] = profile_data[19:16];
      depth[p] = profile_data[24:20];
      for (int q = 0; q < queue_count; q++)
        if (index_written[q] == p || applied[q] == p)
          clear_history(q);
    end
    if (queue_profile_write)
      for (int i = 0; i < 8; i++) begin
        int q;
        q = 8 * queue_profile_word + i;
        if (index_written[q] != queue_profile_data[3*i +: 3])
          clear_history(q);
        index_written[q] = queue_profile_data[3*i +: 3];
      end
    // copy the configuration only while the four cycles kept can differ
    if (profile_write || queue_profile_write)
      ring_dirty = 4;
    if (ring_dirty > 0) begin
      index_ring[wrap4(cycle)] = index_written;
      int_ring[wrap4(cycle)] = rate_int;
      frac_ring[wrap4(cycle)] = rate_frac;
      depth_ring[wrap4(cycle)] = depth;
      ring_dirty--;
    end

    // judge the pops granted in this cycle
    for (int p = 0; p < 4; p++)
      if (pop_valid[p] && pop_ready[p]) begin
        int q;
        bit shaped;
        bit allowed;
        int flag;
        pop_t e;
        q = pop_queue[6*p +: 6];
        if (!known[q])
          error(C_TESTBENCH, $sformatf("pop of queue %0d before its clearing visit", q));
        shaped = applied[q] != 0;
        allowed = !shaped || (count[q] > 0 && !pending[q]);
        flag = settled(q, cycle + 1);
        if (shaped && flag == 2)
          error(C_TESTBENCH, $sformatf("pop of shaped queue %0d with no settled flow", q));
        e.queue = q;
        e.grant = cycle;
        e.served = !allowed ? 0 : flag;
        e.shaped = shaped && e.served == 1;
        if (shaped)
          shaped_judged++;
        e.flip = broken(C_POP) && shaped && shaped_judged == 700;
        if (e.shaped) begin
          pending[q] = 1;
          previous_mark_from[q] = pending_mark_from[q];
          previous_mark_to[q] = pending_mark_to[q];
          pending_mark_from[q] = cycle + 1;
          pending_mark_to[q] = 1 << 30;
        end
        expected_pops[p].push_back(e);
        pops_in_flight[q]++;
        port_state[p] = WAIT;
        last_result[p] = -1;
      end

    // appends
    for (int b = 0; b < 2; b++)
      if (append_valid[b]) begin
        int q;
        q = append_queue[6*b +: 6];
        list_flow[q].push_back(append_flow[13*b +: 13]);
        list_cycle[q].push_back(cycle);
        last_append[q] = cycle;
      end

    held_model = held_next;
    above_model = above_next;
    hold_model = hold_next;
    spill_last = spill_mode;
  endfunction

  always @(posedge clk) begin : monitor
    for (int i = 7; i > 0; i--)
      space_seen[i] = space_seen[i - 1];
    space_seen[0] = append_space && !reset;
    if (reset) begin
      if (cycle > 2 && pop_ready != 0)
        error(C_POP, "pop_ready in reset");
      model_reset();
      since_reset = 0;
    end else begin
      check_cycle();
      update_cycle();
      since_reset++;
    end
    print_errors();
    cycle++;
    if (error_total > 2000) begin
      $display("FAIL queue_shaper: more than 2000 errors, stopped at cycle %0d", cycle);
      $finish;
    end
  end

  // Inputs of one cycle
  function automatic bit stocked(input int q, input int requesting);
    int i;
    i = pops_in_flight[q] + requesting;
    return list_cycle[q].size() > i && list_cycle[q][i] <= cycle + 1 - SETTLE;
  endfunction

  task automatic drive();
    profile_write = 0;
    queue_profile_write = 0;
    held_add = 0;
    held_sub = 0;
    resp_valid = 0;
    append_valid = 0;
    for (int p = 0; p < 4; p++)
      if (port_state[p] == WAIT)
        pop_valid[p] = 0;
    if (reset)
      return;

    // responses
    if (responses.exists(cycle)) begin
      resp_valid = 4'd1 << responses[cycle].port;
      resp_count = responses[cycle].k[3:0];
      resp_queue = responses[cycle].queue[5:0];
    end

    // appends, two a cycle at most, never two to one queue
    if (space_seen[SPACE_DELAY - 1]) begin
      int taken;
      int first_queue;
      taken = 0;
      first_queue = -1;
      for (int i = 0; i < append_pending_flow.size() && taken < 2; i++) begin
        int b;
        b = append_pending_flow[i] & 1;
        if (!append_valid[b] && append_pending_queue[i] != first_queue) begin
          append_valid[b] = 1;
          append_flow[13*b +: 13] = append_pending_flow[i][12:0];
          append_queue[6*b +: 6] = append_pending_queue[i][5:0];
          first_queue = append_pending_queue[i];
          append_pending_flow.delete(i);
          append_pending_queue.delete(i);
          i--;
          taken++;
        end
      end
    end

    // enqueue side and slot limit traffic
    enq_queue = rnd(QUEUES);
    if (random_held) begin
      if (held_model < 16000 && chance(30))
        held_add = 1;
      if (chance(10)) begin
        int k;
        k = 1 + rnd(8);
        if (k <= held_model)
          held_sub = k[3:0];
      end
    end
    if (random_orphan && chance(2)) begin
      int q;
      q = rnd(QUEUES);
      orphan[q] = !orphan[q];
    end

    // assemblers
    if (!agents_on)
      return;
    for (int p = 0; p < 4; p++) begin
      int n;
      if (!port_auto[p] || port_state[p] != IDLE || cycle < port_free[p])
        continue;
      n = candidates[p].size();
      if (release_mode) begin
        if (n > 0 && chance(60)) begin
          int q;
          q = chance(10) ? rnd(QUEUES) : candidates[p][rnd(n)];
          pop_valid[p] = 1;
          pop_queue[6*p +: 6] = q[5:0];
          port_queue[p] = q;
          port_state[p] = REQUEST;
        end
        continue;
      end
      for (int i = 0; i < n; i++) begin
        int q;
        int requesting;
        int j;
        // shaped queues first, in order, then the rest in turn
        j = i < first_shaped[p] ? i : first_shaped[p] + (next_candidate[p] + i - first_shaped[p]) % (n - first_shaped[p]);
        q = candidates[p][j];
        if (backoff[p][q] >= cycle || !queue_eligible[q])
          continue;
        requesting = 0;
        for (int o = 0; o < 4; o++)
          if (o != p && port_state[o] != IDLE && port_queue[o] == q)
            requesting++;
        if (!stocked(q, requesting))
          continue;
        // load queues keep the dispatch port busy, so they are popped only when they will be served
        if (j >= first_shaped[p] && load_smart && applied[q] != 0 && (pending[q] || count[q] <= 0))
          continue;
        pop_valid[p] = 1;
        pop_queue[6*p +: 6] = q[5:0];
        port_queue[p] = q;
        port_state[p] = REQUEST;
        if (j >= first_shaped[p])
          next_candidate[p] = (j - first_shaped[p] + 1) % (n - first_shaped[p]);
        break;
      end
    end
  endtask

  always @(negedge clk)
    drive();

  task automatic step();
    @(negedge clk);
    #1;
  endtask

  task automatic wait_until(input int c);
    if (cycle > c)
      error(C_TESTBENCH, $sformatf("asked to wait for cycle %0d, already at %0d", c, cycle));
    while (cycle < c)
      step();
  endtask

  // Register writes, presented in the current cycle
  task automatic write_profile(input int p, input int field, input int d);
    profile_write = 1;
    profile_number = p[2:0];
    profile_data = {d[4:0], field[19:0]};
  endtask

  task automatic write_index(input int q, input int x);
    int word;
    word = q / 8;
    queue_profile_write = 1;
    queue_profile_word = word[2:0];
    for (int i = 0; i < 8; i++) begin
      int v;
      v = (8 * word + i == q) ? x : index_written[8 * word + i];
      queue_profile_data[3*i +: 3] = v[2:0];
    end
  endtask

  // Set indices of several queues, one word a cycle
  task automatic write_indices(input int values [QUEUES]);
    for (int w = 0; w < 8; w++) begin
      queue_profile_write = 1;
      queue_profile_word = w[2:0];
      for (int i = 0; i < 8; i++)
        queue_profile_data[3*i +: 3] = values[8 * w + i][2:0];
      step();
    end
  endtask

  task automatic core_reset(input int cycles);
    agents_on = 0;
    spill_mode = 0;
    repeat (2) step();
    reset = 1;
    pop_valid = 0;
    repeat (cycles) step();
    reset = 0;
  endtask

  // Put n flows into queue q
  task automatic stock(input int q, input int n);
    for (int i = 0; i < n; i++) begin
      if (flow_pool.size() == 0) begin
        error(C_TESTBENCH, "no idle flow left");
        return;
      end
      append_pending_flow.push_back(flow_pool.pop_front());
      append_pending_queue.push_back(q);
    end
  endtask

  task automatic settle_appends();
    while (append_pending_flow.size() > 0)
      step();
    repeat (SETTLE + 4) step();
  endtask

  task automatic agents_stop();
    agents_on = 0;
    for (int p = 0; p < 4; p++)
      if (port_state[p] == REQUEST && port_auto[p]) begin
        pop_valid[p] = 0;
        port_state[p] = IDLE;
      end
    while (pop_valid != 0 || expected_pops[0].size() + expected_pops[1].size() + expected_pops[2].size() + expected_pops[3].size() > 0
           || responses.size() > 0 || fifo_queue.size() > 0)
      step();
    repeat (4) step();
  endtask

  // A directed pop on port p in this cycle, waiting for its result
  task automatic pop_now(input int p, input int q);
    pop_valid[p] = 1;
    pop_queue[6*p +: 6] = q[5:0];
    port_queue[p] = q;
    port_state[p] = REQUEST;
  endtask

  task automatic wait_results();
    while (pop_valid != 0 || expected_pops[0].size() + expected_pops[1].size() + expected_pops[2].size() + expected_pops[3].size() > 0)
      step();
  endtask

  task automatic wait_quiet();
    wait_results();
    while (responses.size() > 0 || fifo_queue.size() > 0)
      step();
    repeat (3) step();
  endtask

  // Explicit expectation of a directed case
  task automatic expect_value(input check_t check, input string what, input int actual, input int wanted);
    count_check(check);
    if (actual != wanted)
      error(check, $sformatf("%s is %0d, expected %0d", what, actual, wanted));
  endtask

  function automatic int dut_count_of(input int q);
    logic [8:0] word;
    word = `SHAPER_STATE[q];
    return int'($signed(word[5:0]));
  endfunction

  function automatic int dut_index_of(input int q);
    logic [8:0] word;
    word = `SHAPER_STATE[q];
    return int'(word[8:6]);
  endfunction

  // Clearing round and second-round join after a core reset
  task automatic check_reset_rounds(input string name);
    wait_until(reset_end + ROUND);
    for (int q = 0; q < queue_count; q++) begin
      expect_value(C_CLEARING, $sformatf("%s: count of queue %0d after the clearing round", name, q),
                   dut_count_of(q), broken(C_CLEARING) && q == 9 ? 1 : 0);
      expect_value(C_CLEARING, $sformatf("%s: index of queue %0d after the clearing round", name, q),
                   dut_index_of(q), 0);
    end
    wait_until(reset_end + 2 * ROUND);
    for (int q = 0; q < queue_count; q++) begin
      int x;
      x = index_written[q];
      expect_value(C_JOIN, $sformatf("%s: index of queue %0d after the second round", name, q), dut_index_of(q), x);
      expect_value(C_JOIN, $sformatf("%s: count of queue %0d after the second round", name, q), dut_count_of(q),
                   (x == 0 ? 0 : depth[x]) + (broken(C_JOIN) && q == 5 ? 1 : 0));
    end
    $display("queue_shaper: %s: clearing round and second-round join checked on all %0d queues", name, QUEUES);
  endtask

  // Phases
  int plan [QUEUES];

  task automatic set_candidates(input int shaped [$], input int load [$], input int shaped_ports = 4);
    for (int p = 0; p < 4; p++) begin
      candidates[p].delete();
      foreach (shaped[i])
        candidates[p].push_back(shaped[(i + p) % shaped.size()]);
      first_shaped[p] = p < shaped_ports ? shaped.size() : 0;
      for (int i = 0; i < load.size(); i++)
        candidates[p].push_back(load[(i + 7 * p) % load.size()]);
      next_candidate[p] = 0;
      port_auto[p] = 1;
    end
  endtask

  // Every profile index at 0: cycle-for-cycle equal to release 1.0
  task automatic phase_release();
    int load [$];
    int none [$];
    $display("queue_shaper: release: every profile index at 0, compared with release 1.0");
    for (int p = 1; p < PROFILES; p++) begin
      write_profile(p, rnd(1 << 20), rnd(32));
      step();
    end
    for (int q = 0; q < 40; q++)
      load.push_back(q);
    set_candidates(none, load);
    for (int q = 0; q < 40; q++)
      stock(q, 1 + rnd(4));
    release_mode = 1;
    random_held = 1;
    random_orphan = 1;
    slot_limit = 40;
    jitter = 6;
    compare_release = 1;
    agents_on = 1;
    repeat (12000) step();

    // core reset in mid traffic, the reference alongside
    agents_on = 0;
    core_reset(3);
    write_profile(3, 12345, 7);
    step();
    repeat (2 * ROUND) step();
    for (int q = 0; q < 40; q++)
      stock(q, 1 + rnd(4));
    agents_on = 1;
    repeat (12000) step();
    agents_stop();
    compare_release = 0;
    release_mode = 0;
    random_held = 0;
    random_orphan = 0;
    orphan = 0;
    $display("queue_shaper: release: %0d pops served, %0d responses, no refusal and no debit", served_count,
             responses_sent);
  endtask

  // Rates at the top of the range with depths 0, 1, 4 and 8, a paused profile held, the
  // 1,000 events/s profile and unshaped load at the dispatch ceiling
  int top_field;
  int low_field;
  real window_seconds;

  task automatic phase_rates(input int window_cycles);
    int shaped [$];
    int load [$];
    int responses_before;
    real dispatch_rate;
    $display("queue_shaper: rates: window of %0d cycles", window_cycles);
    top_field = rate_field(10.0e6);
    low_field = rate_field(1000.0);

    // core reset, then profiles and indices from the first cycle after it
    core_reset(3);
    write_profile(1, top_field, 0);
    step();
    write_profile(2, top_field, 1);
    step();
    write_profile(3, top_field, 4);
    step();
    write_profile(4, top_field, 8);
    step();
    write_profile(5, top_field, 31);
    step();
    write_profile(6, 0, 2);
    step();
    write_profile(7, low_field, 2);
    step();
    for (int q = 0; q < queue_count; q++)
      plan[q] = 0;
    plan[1] = 1; plan[2] = 2; plan[3] = 3; plan[4] = 4; plan[5] = 5; plan[6] = 6; plan[7] = 6; plan[63] = 7;
    for (int q = 8; q < 44; q++)
      plan[q] = 5;
    write_indices(plan);
    check_reset_rounds("rates");

    for (int q = 1; q <= 4; q++)
      burst[q] = 4;
    burst[5] = 0;
    burst[6] = 1;
    burst[7] = 1;
    burst[63] = 1;
    for (int q = 8; q < 44; q++)
      burst[q] = 0;
    for (int q = 1; q <= 7; q++) begin
      shaped.push_back(q);
      stock(q, 14);
    end
    shaped.push_back(63);
    stock(63, 14);
    for (int q = 8; q < 44; q++) begin
      load.push_back(q);
      stock(q, 14);
    end
    settle_appends();
    set_candidates(shaped, load, 2);

    // hold the paused profile: HELD above SLOT_LIMIT
    slot_limit = 150;
    jitter = 0;
    load_smart = 1;
    agents_on = 1;
    for (int i = 0; i < 200; i++) begin
      held_add = 1;
      step();
    end
    repeat (4 * ROUND) step();

    // measure
    for (int q = 0; q < queue_count; q++)
      window_events[q] = 0;
    window_start = cycle;
    window_end = cycle + window_cycles;
    responses_before = responses_sent;
    for (int p = 0; p < 4; p++) begin
      port_served[p] = 0;
      port_refused[p] = 0;
    end
    while (cycle < window_end) begin
      step();
      for (int q = 6; q <= 7; q++) begin
        count_check(C_PAUSED);
        if (!link_orphan[q] || (broken(C_PAUSED) && cycle == window_start + 100))
          error(C_PAUSED, $sformatf("paused queue %0d not held while HELD %0d is above SLOT_LIMIT %0d", q,
                                    held_model, slot_limit));
      end
    end
    repeat (20) step();
    dispatch_rate = real'(responses_sent - responses_before) * CORE_HZ / window_cycles;
    window_seconds = window_cycles / CORE_HZ;
    $display("queue_shaper: rates: %0.2f M dispatch responses/s over the window", dispatch_rate / 1.0e6);
    for (int p = 0; p < 4; p++)
      $display("queue_shaper: rates: port %0d: %0d pops served, %0d refused or empty", p, port_served[p], port_refused[p]);
    // ports 2 and 3 serve the load alone and must run at one response in ten cycles
    for (int p = 2; p < 4; p++) begin
      count_check(C_CEILING);
      if (port_served[p] < 0.99 * window_cycles / 10 || (broken(C_CEILING) && p == 3))
        error(C_CEILING, $sformatf("port %0d served %0d pops in %0d cycles, below one in ten", p, port_served[p],
                                   window_cycles));
    end
    for (int q = 1; q <= 5; q++)
      check_rate(q, 10.0e6);
    for (int q = 6; q <= 7; q++) begin
      expect_value(C_PAUSED, $sformatf("events of paused queue %0d in the window", q), int'(window_events[q]),
                   broken(C_PAUSED) ? 1 : 0);
    end
    $display("queue_shaper: rates: 1,000 events/s queue 63 gave %0d events in the window (%0.1f expected)",
             window_events[63], set_rate(7) * window_seconds);
    window_start = -1;
    agents_stop();
    load_smart = 0;
    for (int i = 0; i < 200; i++) begin
      held_sub = 1;
      step();
    end
    for (int q = 0; q < queue_count; q++)
      plan[q] = q == 63 ? 7 : 0;
    write_indices(plan);
    repeat (2 * ROUND) step();
  endtask

  // Set rate within 1 % of the asked rate, and the measured rate within 1 % of the set rate
  // over a window as long as the conformance bound needs
  task automatic check_rate(input int q, input real asked);
    int p;
    real rate;
    real measured;
    real needed;
    p = applied[q];
    rate = set_rate(p);
    measured = window_events[q] / window_seconds;
    needed = (cap_max(p) + 9) / (0.01 * rate);
    if (broken(C_WINDOW))
      needed = 2 * window_seconds;
    $display("queue_shaper: rates: queue %0d profile %0d depth %0d: asked %0.1f, set %0.1f, measured %0.1f events/s (%0.3f %%), window %0.3f ms of %0.3f ms needed",
             q, p, depth[p], asked, rate, measured, 100.0 * (measured - rate) / rate, window_seconds * 1.0e3,
             needed * 1.0e3);
    count_check(C_WINDOW);
    if (window_seconds < needed)
      error(C_WINDOW, $sformatf("queue %0d: window of %0.3f ms, the 1 %% measurement needs %0.3f ms", q,
                                window_seconds * 1.0e3, needed * 1.0e3));
    count_check(C_RATE);
    if ((rate - asked) / asked > 0.01 || (asked - rate) / asked > 0.01)
      error(C_RATE, $sformatf("queue %0d: set rate %0.1f more than 1 %% from %0.1f", q, rate, asked));
    if (broken(C_RATE))
      rate = rate * 1.02;
    if ((measured - rate) / rate > 0.01 || (rate - measured) / rate > 0.01)
      error(C_RATE, $sformatf("queue %0d: measured %0.1f events/s, more than 1 %% from the set %0.1f", q, measured,
                              rate));
  endtask

  // Bursts of one at the top of the range: the pop follows the debit at once
  task automatic phase_single_events(input int cycles);
    int q;
    int pops;
    real measured;
    real ideal;
    q = 5;
    $display("queue_shaper: single events: queue %0d at 10 M events/s with bursts of one", q);
    write_index(q, 5);
    repeat (3 * ROUND) step();
    for (int p = 0; p < 4; p++)
      port_auto[p] = 0;
    burst[q] = 1;
    stock(q, 16);
    settle_appends();
    window_events[q] = 0;
    window_start = cycle + 20;
    window_end = window_start + cycles;
    pops = 0;
    while (cycle < window_end + 20) begin
      // pop as soon as the model has no debit of the queue pending
      if (!pending[q] && port_state[0] == IDLE && pop_valid[0] == 0 && stocked(q, 0))
        pop_now(0, q);
      step();
    end
    wait_quiet();
    measured = window_events[q] * CORE_HZ / cycles;
    ideal = CORE_HZ / 10;
    $display("queue_shaper: single events: %0.3f M events/s delivered, the specification's limit is 9 M (10 M at most)",
             measured / 1.0e6);
    count_check(C_SINGLE);
    if (measured > CORE_HZ / 9 || measured < 0.99 * ideal || measured > 1.01 * ideal || broken(C_SINGLE))
      error(C_SINGLE, $sformatf("%0.3f M events/s with bursts of one, expected 9 M within 1 %%", measured / 1.0e6));
    window_start = -1;
    for (int p = 0; p < 4; p++)
      port_auto[p] = 1;
  endtask

  // Four assemblers on one shaped queue with one token
  task automatic case_four_assemblers();
    int q;
    q = 20;
    $display("queue_shaper: four assemblers: one token on queue %0d", q);
    write_profile(4, 0, 1);
    step();
    write_profile(5, 0, 1);
    step();
    stock(q, 40);
    settle_appends();
    for (int trial = 0; trial < 16; trial++) begin
      int served;
      int v;
      // join a profile of depth 1, alternately 4 and 5, so the count is loaded with 1
      v = next_visit(q, cycle + 8);
      wait_until(v - 5);
      write_index(q, 4 + trial % 2);
      wait_until(v + 3);
      expect_value(C_BURST, $sformatf("trial %0d: count of queue %0d before the pops", trial, q), dut_count_of(q), 1);
      served = served_count;
      for (int p = 0; p < 4; p++) begin
        response_k[p] = trial < 8 ? trial + 1 : 8;
      end
      // all four at once, or one a cycle
      for (int p = 0; p < 4; p++) begin
        pop_now(p, q);
        if (trial >= 8)
          step();
      end
      wait_quiet();
      expect_value(C_BURST, $sformatf("trial %0d: bursts served from one token", trial),
                   served_count - served, broken(C_BURST) ? 2 : 1);
      expect_value(C_BURST, $sformatf("trial %0d: count after the debit", trial), dut_count_of(q),
                   1 - (trial < 8 ? trial + 1 : 8));
    end
    for (int p = 0; p < 4; p++)
      response_k[p] = 0;
  endtask

  // The count reaches -8 when the queue changes profile between a pop and its debit
  task automatic case_minus_eight();
    int q;
    q = 21;
    $display("queue_shaper: count floor: profile change between a pop and its debit on queue %0d", q);
    write_profile(4, 0, 1);
    step();
    write_profile(6, 0, 0);
    step();
    stock(q, 12);
    settle_appends();
    for (int target = 6; target >= 0; target -= 6) begin
      int v;
      v = next_visit(q, cycle + 8);
      wait_until(v - 5);
      write_index(q, 4);
      // pop with one token, change profile before the debit lands
      v = next_visit(q, cycle + 30);
      wait_until(v - 12);
      response_k[0] = 8;
      response_at[0] = v + 2;
      pop_now(0, q);
      wait_until(v - 5);
      write_index(q, target);
      wait_quiet();
      expect_value(C_FLOOR, $sformatf("count of queue %0d moved to profile %0d before its debit", q, target),
                   dut_count_of(q), -8);
      expect_value(C_FLOOR, $sformatf("index of queue %0d", q), dut_index_of(q), target);
      repeat (ROUND) step();
      expect_value(C_FLOOR, $sformatf("count of queue %0d a round later", q), dut_count_of(q), -8);
    end
    // an unshaped queue at -8 pops without debit
    pop_now(1, q);
    wait_quiet();
    expect_value(C_FLOOR, "count of the unshaped queue after a pop", dut_count_of(q), -8);
  endtask

  // A pop served with index 0, the queue joins a profile, a shaped pop, then both responses
  task automatic case_join_between();
    int q;
    int v;
    q = 22;
    $display("queue_shaper: join between an unshaped pop and its response on queue %0d", q);
    write_profile(5, 0, 5);
    step();
    write_index(q, 0);
    step();
    stock(q, 12);
    settle_appends();
    repeat (2 * ROUND) step();
    v = next_visit(q, cycle + 20);
    wait_until(v - 6);
    response_k[0] = 3;
    response_at[0] = v + 4;
    pop_now(0, q);
    wait_until(v - 4);
    write_index(q, 5);
    wait_until(v + 1);
    response_k[1] = 2;
    response_at[1] = v + 10;
    pop_now(1, q);
    wait_quiet();
    expect_value(C_JOIN, "count after the unshaped and the shaped response", dut_count_of(q), 5 - 2);
    write_index(q, 0);
    step();
  endtask

  // A debit meeting the sweep on one queue, the response at every offset from its visit,
  // with up to three debits of other queues ahead of it
  task automatic case_debit_sweep();
    int q;
    q = 12;
    $display("queue_shaper: debit and sweep: queue %0d, every response offset from -8 to +8", q);
    write_profile(1, 3 << 16, 31);
    step();
    write_profile(2, 15 << 16, 31);
    step();
    write_index(q, 1);
    step();
    for (int i = 13; i <= 15; i++) begin
      write_index(i, 2);
      step();
    end
    stock(q, 40);
    for (int i = 13; i <= 15; i++)
      stock(i, 40);
    settle_appends();
    repeat (3 * ROUND) step();
    watch_queue = q;
    for (int ahead = 0; ahead <= 3; ahead++)
      for (int offset = -8; offset <= 8; offset++) begin
        int v;
        int r;
        v = next_visit(q, cycle + 24);
        r = v + offset;
        watch_visit = v;
        // keep the count between the floor and the cap so that neither hides an update
        response_k[0] = count[q] > 12 ? 8 : (count[q] > 6 ? 3 : 1);
        response_at[0] = r;
        wait_until(r - 16);
        if (pending[q] || count[q] <= 0) begin
          error(C_TESTBENCH, "debit case found the queue without a token");
          continue;
        end
        pop_now(0, q);
        for (int a = 1; a <= ahead; a++) begin
          response_at[a] = r - a;
          response_k[a] = 1 + rnd(8);
          pop_now(a, 12 + a);
        end
        wait_quiet();
        while (cycle < v + 12)
          step();
      end
    watch_queue = -1;
    watch_visit = -1;
    for (int offset = -8; offset <= 8; offset++) begin
      count_check(C_COVERAGE);
      if (!cover_response.exists($sformatf("%0d", offset)))
        error(C_COVERAGE, $sformatf("no debit response at offset %0d from the visit", offset));
    end
    for (int offset = -7; offset <= 11; offset += 2) begin
      count_check(C_COVERAGE);
      if (!debit_landing.exists($sformatf("%0d", offset + (broken(C_COVERAGE) ? 100 : 0))))
        error(C_COVERAGE, $sformatf("no debit landed at offset %0d from the visit", offset));
    end
    $display("queue_shaper: debit and sweep: %0d response offsets and %0d landing offsets seen",
             cover_response.size(), debit_landing.size());
  endtask

  // A pop judged just count_before, at and after the debit of the queue's previous pop
  task automatic case_pop_debit();
    int q;
    q = 16;
    $display("queue_shaper: pop and debit: queue %0d, the second pop from 3 cycles before to 2 after the debit", q);
    write_profile(3, 8 << 16, 31);
    step();
    write_index(q, 3);
    step();
    stock(q, 40);
    settle_appends();
    repeat (3 * ROUND) step();
    for (int last = 0; last < 2; last++)
      for (int offset = -3; offset <= 2; offset++) begin
        int v;
        int r;
        int d;
        int k;
        if (last && offset == -3) begin
          write_profile(3, 4 << 16, 4);
          repeat (2 * ROUND) step();
        end
        // respond away from the visits, so the count moves only by the debit
        v = next_visit(q, cycle + 10);
        r = v + 20;
        d = r + 1 + ((r + 1 - reset_end) % 2 == 0 ? 1 : 0);
        wait_until(r - 12);
        k = last ? count[q] : 2;
        if (k > 8 || k < 1) begin
          error(C_TESTBENCH, $sformatf("pop and debit case with count %0d", count[q]));
          k = 1;
        end
        response_k[0] = k;
        response_at[0] = r;
        pop_now(0, q);
        wait_until(d + offset);
        pop_now(1, q);
        wait_quiet();
        expect_value(C_POP_DEBIT, $sformatf("pop %0d cycles from the debit, count left %0d, served", offset,
                                             last ? 0 : -1), last_result[1], (offset >= 0 && !last) ^ (broken(C_POP_DEBIT) && offset == 0));
        repeat (ROUND) step();
      end
  endtask

  // Register writes meeting the sweep
  int write_cover [string];

  task automatic case_register_writes();
    int q;
    int count_before;
    $display("queue_shaper: register writes against the visit, every offset");

    // profile index: seen by the visit when written three cycles before it or earlier
    write_profile(1, 3 << 16, 10);
    step();
    write_profile(2, 1 << 16, 20);
    step();
    q = 23;
    write_index(q, 1);
    step();
    repeat (3 * ROUND) step();
    for (int offset = -1; offset <= 5; offset++) begin
      int v;
      v = next_visit(q, cycle + 8);
      wait_until(v - offset);
      count_before = dut_count_of(q);
      write_index(q, 2);
      wait_until(v + 1);
      expect_value(C_WRITE, $sformatf("count after an index write %0d cycles before the visit", offset),
                   dut_count_of(q), (offset >= 3 ? 20 : (count_before + 3 < 10 ? count_before + 3 : 10)) +
                   (broken(C_WRITE) && offset == 3 ? 1 : 0));
      write_cover[$sformatf("index %0d", offset)] = 1;
      repeat (ROUND + 20) step();
      write_index(q, 1);
      repeat (2 * ROUND) step();
    end

    // depth: seen when written two cycles before the visit or earlier
    write_profile(3, 5 << 16, 2);
    step();
    q = 24;
    write_index(q, 3);
    step();
    repeat (3 * ROUND) step();
    for (int offset = -1; offset <= 4; offset++) begin
      int v;
      v = next_visit(q, cycle + 8);
      wait_until(v - offset);
      write_profile(3, 5 << 16, 31);
      wait_until(v + 1);
      expect_value(C_WRITE, $sformatf("count after a depth write %0d cycles before the visit", offset),
                   dut_count_of(q), offset >= 2 ? 11 : 6);
      write_cover[$sformatf("depth %0d", offset)] = 1;
      wait_until(v + 60);
      write_profile(3, 5 << 16, 2);
      repeat (ROUND) step();
    end

    // integer part of the rate
    write_profile(4, 0, 0);
    step();
    q = 25;
    write_index(q, 4);
    step();
    repeat (3 * ROUND) step();
    for (int offset = -1; offset <= 4; offset++) begin
      int v;
      v = next_visit(q, cycle + 8);
      wait_until(v - offset);
      count_before = dut_count_of(q);
      write_profile(4, 5 << 16, 0);
      wait_until(v + 1);
      expect_value(C_WRITE, $sformatf("count after a rate write %0d cycles before the visit", offset),
                   dut_count_of(q), offset >= 2 ? count_before + 5 : (count_before < 1 ? count_before : 1));
      write_cover[$sformatf("rate %0d", offset)] = 1;
      wait_until(v + 60);
      write_profile(4, 0, 0);
      repeat (ROUND) step();
    end

    // fraction: used by the advance when written in the cycle before it or earlier
    q = 26;
    write_profile(5, 0, 0);
    step();
    write_index(q, 5);
    step();
    repeat (3 * ROUND) step();
    for (int offset = -1; offset <= 3; offset++) begin
      int advance;
      int fraction;
      advance = next_visit(0, cycle + 8) + 5;
      fraction = accumulator[5] == 0 ? 65535 : 65536 - accumulator[5];
      wait_until(advance - offset);
      write_profile(5, fraction, 0);
      step();
      write_profile(5, 0, 0);
      repeat (3 * ROUND) step();
      write_cover[$sformatf("fraction %0d", offset)] = 1;
    end

    // slot limit: above_limit two cycles after the port changes, the held bit at the next visit
    q = 27;
    write_profile(6, 0, 0);
    step();
    write_index(q, 6);
    step();
    slot_limit = 100;
    for (int i = 0; i < 50; i++) begin
      held_add = 1;
      step();
    end
    repeat (3 * ROUND) step();
    for (int offset = -2; offset <= 4; offset++) begin
      int v;
      v = next_visit(q, cycle + 8);
      wait_until(v - offset);
      slot_limit = 10;
      wait_until(v + 2);
      expect_value(C_WRITE, $sformatf("held bit after a limit change %0d cycles before the visit", offset),
                   link_orphan[q], offset >= 2);
      write_cover[$sformatf("limit %0d", offset)] = 1;
      wait_until(v + ROUND + 2);
      expect_value(C_WRITE, "held bit a round later", link_orphan[q], 1);
      slot_limit = 100;
      repeat (ROUND + 2) step();
      expect_value(C_WRITE, "held bit after the limit is raised", link_orphan[q], 0);
    end

    // the spill holds queues as HELD does, two cycles after spill_mode changes
    for (int offset = -1; offset <= 3; offset++) begin
      int v;
      v = next_visit(q, cycle + 8);
      wait_until(v - offset);
      spill_mode = 2'd1 + offset[1:0] % 3;
      wait_until(v + 2);
      expect_value(C_WRITE, $sformatf("held bit after the spill started %0d cycles before the visit", offset),
                   link_orphan[q], offset >= 2);
      write_cover[$sformatf("spill %0d", offset)] = 1;
      wait_until(v + ROUND + 2);
      expect_value(C_WRITE, "held bit a round later", link_orphan[q], 1);
      spill_mode = 0;
      repeat (ROUND + 2) step();
      expect_value(C_WRITE, "held bit after the spill is empty", link_orphan[q], 0);
    end

    // HELD at the limit and one above it
    slot_limit = 51;
    step();
    held_add = 1;
    step();
    repeat (3) step();
    slot_limit = 4096;
    for (int i = 0; i < 51; i++) begin
      held_sub = 1;
      step();
    end
    $display("queue_shaper: register writes: %0d write offsets covered", write_cover.size());
    count_check(C_COVERAGE);
    if (write_cover.size() != 7 + 6 + 6 + 5 + 7 + 5 || broken(C_COVERAGE))
      error(C_COVERAGE, $sformatf("%0d write offsets covered, expected 36", write_cover.size()));
  endtask

  // Random shaped traffic with writes in mid traffic
  task automatic phase_random(input int cycles);
    int shaped [$];
    int load [$];
    $display("queue_shaper: random: %0d cycles of shaped and unshaped queues with writes in mid traffic", cycles);
    for (int p = 1; p < PROFILES; p++) begin
      write_profile(p, rnd(16) << 16 | rnd(65536), rnd(32));
      step();
    end
    for (int q = 0; q < 62; q++)
      plan[q] = chance(30) ? 0 : 1 + rnd(7);
    plan[62] = index_written[62];
    plan[63] = index_written[63];
    write_indices(plan);
    for (int q = 0; q < 62; q++) begin
      load.push_back(q);
      burst[q] = 0;
      stock(q, 10);
    end
    settle_appends();
    set_candidates(shaped, load);
    jitter = 6;
    random_held = 1;
    random_orphan = 1;
    agents_on = 1;
    for (int i = 0; i < cycles; i++) begin
      if (chance(1) && chance(20)) begin
        if (chance(50))
          write_profile(1 + rnd(7), rnd(16) << 16 | rnd(65536), rnd(32));
        else
          write_index(rnd(62), chance(30) ? 0 : 1 + rnd(7));
      end
      if (chance(1) && chance(10))
        slot_limit = held_model + rnd(20) - 10;
      if (chance(1) && chance(20))
        spill_mode = chance(60) ? 2'd0 : 2'd1 + rnd(3);
      step();
    end
  endtask

  // Token yields against the fixed-point arithmetic, over every run of successive rounds
  int yield_rounds_checked = 0;

  task automatic check_yields(input int q, input bit report);
    int n;
    int first;
    longint prefix [$];
    n = yield_round[q].size();
    first = 0;
    prefix.push_back(0);
    for (int j = 0; j < n; j++)
      prefix.push_back(prefix[j] + yield_value[q][j]);
    for (int j = 0; j < n; j++) begin
      if (j > 0 && (yield_round[q][j] != yield_round[q][j - 1] + 1 || yield_int[q][j] != yield_int[q][j - 1] ||
                    yield_frac[q][j] != yield_frac[q][j - 1]))
        first = j;
      // every window of up to 64 rounds ending here, then 128, 256, 512 rounds and so on, and the longest
      for (longint m = 1; m <= j - first + 1; m = m < 64 ? m + 1 : (2 * m > j - first + 1 && m != j - first + 1 ? j - first + 1 : 2 * m)) begin
        longint sum;
        longint low;
        longint high;
        sum = prefix[j + 1] - prefix[j + 1 - m];
        low = m * yield_int[q][j] + (m * yield_frac[q][j]) / 65536;
        high = m * yield_int[q][j] + (m * yield_frac[q][j] + 65535) / 65536;
        if (broken(C_YIELD) && q == 63)
          high = low - 1;
        count_check(C_YIELD);
        if (sum < low || sum > high) begin
          error(C_YIELD, $sformatf("queue %0d: %0d tokens in rounds %0d to %0d, expected %0d to %0d", q, sum,
                                   yield_round[q][j + 1 - m], yield_round[q][j], low, high));
          break;
        end
      end
      yield_rounds_checked++;
    end
    if (report && n > 0) begin
      int best_first;
      int best_length;
      longint total;
      // report the longest run of successive rounds at one rate
      best_first = 0;
      best_length = 0;
      first = 0;
      for (int j = 0; j <= n; j++)
        if (j == n || (j > 0 && (yield_round[q][j] != yield_round[q][j - 1] + 1 ||
                                 yield_int[q][j] != yield_int[q][j - 1] || yield_frac[q][j] != yield_frac[q][j - 1]))) begin
          if (j - first > best_length) begin
            best_first = first;
            best_length = j - first;
          end
          first = j;
        end
      total = 0;
      for (int i = best_first; i < best_first + best_length; i++)
        total += yield_value[q][i];
      $display("queue_shaper: yields: queue %0d, %0d successive rounds at %0.5f events a round gave %0d tokens (%0.5f a round), %0d rounds seen in all",
               q, best_length, yield_int[q][best_first] + yield_frac[q][best_first] / 65536.0, total,
               real'(total) / best_length, n);
    end
  endtask

  // Long run: the 1,000 events/s profile measured over the window the conformance bound needs
  task automatic phase_long();
    int load [$];
    int shaped [$];
    real needed;
    int window_cycles;
    low_field = rate_field(1000.0);
    core_reset(3);
    write_profile(7, low_field, 2);
    step();
    write_profile(1, rate_field(10.0e6), 8);
    step();
    for (int q = 0; q < queue_count; q++)
      plan[q] = 0;
    plan[63] = 7;
    plan[1] = 1;
    write_indices(plan);
    check_reset_rounds("long");
    check_list = '{1, 63};
    burst[63] = 1;
    burst[1] = 4;
    shaped.push_back(63);
    shaped.push_back(1);
    stock(63, 14);
    stock(1, 14);
    settle_appends();
    set_candidates(shaped, load);
    agents_on = 1;
    repeat (4 * ROUND) step();
    needed = (cap_max(7) + 9) / (0.01 * set_rate(7));
    window_cycles = int'(needed * CORE_HZ) + ROUND;
    $display("queue_shaper: long: window of %0d cycles (%0.3f s)", window_cycles, window_cycles / CORE_HZ);
    for (int q = 0; q < queue_count; q++)
      window_events[q] = 0;
    window_start = cycle;
    window_end = cycle + window_cycles;
    while (cycle < window_end) begin
      repeat (1000000) step();
      $display("queue_shaper: long: %0d of %0d cycles, queue 63 %0d events", cycle - window_start, window_cycles,
               window_events[63]);
    end
    repeat (20) step();
    window_seconds = window_cycles / CORE_HZ;
    check_rate(63, 1000.0);
    check_rate(1, 10.0e6);
    window_start = -1;
    agents_stop();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      rng_state = rng_state ^ longint'(seed) * 64'd6364136223846793005;
    else
      seed = 0;
    void'($value$plusargs("break=%s", break_check));
    for (int i = 0; i < CHECKS; i++)
      if (check_names[i] == break_check)
        broken_id = i;
    if (break_check != "" && broken_id < 0) begin
      $display("ERROR: no check named %s", break_check);
      $finish;
    end
    void'($value$plusargs("case=%s", test_case));
    $display("queue_shaper: seed %0d, case %s%s", seed, test_case,
             break_check != "" ? {", deliberately broken check ", break_check} : "");
    for (int q = 0; q < queue_count; q++) begin
      index_written[q] = 0;
      burst[q] = 0;
      for (int p = 0; p < 4; p++)
        backoff[p][q] = 0;
    end
    for (int p = 0; p < PROFILES; p++) begin
      rate_int[p] = 0;
      rate_frac[p] = 0;
      depth[p] = 0;
      accumulator[p] = 0;
      carry_next[p] = 0;
      carry_round[p] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      index_ring[i] = index_written;
      int_ring[i] = rate_int;
      frac_ring[i] = rate_frac;
      depth_ring[i] = depth;
    end
    for (int p = 0; p < 4; p++) begin
      port_auto[p] = 1;
      response_at[p] = -1;
      last_result[p] = -1;
    end
    for (int q = 0; q < queue_count; q++)
      check_list.push_back(q);

    // power-on: the register file writes zeros into the shaper's copies
    repeat (8) step();
    reset = 0;
    for (int i = 0; i < 8; i++) begin
      if (i >= 1)
        write_profile(i, 0, 0);
      queue_profile_write = 1;
      queue_profile_word = i[2:0];
      queue_profile_data = 0;
      step();
    end
    check_reset_rounds("power-on");

    if (test_case == "long") begin
      phase_long();
    end else begin
      phase_release();
      phase_rates(40000);
      phase_single_events(20000);
      agents_stop();
      case_four_assemblers();
      case_minus_eight();
      case_join_between();
      case_debit_sweep();
      case_pop_debit();
      case_register_writes();
      phase_random(30000);
      // core reset in mid traffic, with a shaper write in the first cycle after it
      core_reset(3);
      write_index(40, 3);
      write_profile(3, 7 << 16, 9);
      agents_on = 0;
      check_reset_rounds("mid-traffic reset");
      for (int q = 0; q < 62; q++)
        stock(q, 10);
      settle_appends();
      agents_on = 1;
      repeat (5000) step();
      agents_stop();
    end

    for (int q = 0; q < queue_count; q++)
      check_yields(q, q <= 5 || q == 63);
    print_errors();
    $display("queue_shaper: %0d served pops, %0d responses, debit queue at most %0d deep", served_count,
             responses_sent, fifo_most);
    $display("queue_shaper: eligibility in the second cycle after a served shaped pop's judgement: %0d fell, %0d still high",
             eligible_fall_next, eligible_fall_late);
    for (int i = 0; i < CHECKS; i++)
      $display("queue_shaper: check %s: %0d times, %0d errors", check_names[i], checked[i], errors[i]);
    step();
    if (error_total > 0) begin
      string names;
      names = "";
      for (int i = 0; i < CHECKS; i++)
        if (errors[i] > 0)
          names = {names, " ", check_names[i]};
      $display("FAIL queue_shaper: %0d errors in checks%s", error_total, names);
    end else if (break_check != "")
      $display("FAIL queue_shaper: broken check %s was not caught", break_check);
    else
      $display("PASS queue_shaper: %0d served pops in %0d cycles, every check passed", served_count, cycle);
    $finish;
  end

endmodule

`default_nettype wire

// Flow engine testbench
`timescale 1ns/1ps
`default_nettype none

module flow_engine_tb;

  localparam LATENCY = 3;
  localparam SLOTS = 8192;
  localparam IDLE = 0;
  localparam READY = 1;
  localparam BOUND = 2;
  localparam BUSY_LIMIT = 20000;
  localparam CLEAR_CYCLES = 4097;
  localparam WAIT_LIMIT = 2000;

  // phases of a flow as the testbench's assemblers and in-flight lists see it
  localparam A_NONE = 0;
  localparam A_POOL = 1;
  localparam A_DISPATCH = 2;
  localparam A_WB_OWED = 3;
  localparam A_WB = 4;
  localparam A_HELD = 5;
  localparam A_CPL = 6;

  reg clk = 0;
  always #5 clk = ~clk;
  reg reset = 1;

  reg         enq_valid = 0;
  wire        enq_ready;
  reg  [12:0] enq_flow = 0;
  reg  [5:0]  enq_queue = 0;
  reg  [12:0] enq_slot = 0;
  reg  [3:0]  asm_valid = 0;
  wire [3:0]  asm_ready;
  reg  [3:0]  asm_op = 0;
  reg  [51:0] asm_flow = 0;
  reg  [15:0] asm_core = 0;
  reg  [51:0] asm_head = 0;
  wire [3:0]  resp_valid;
  wire [12:0] resp_head;
  wire [3:0]  resp_count;
  wire        resp_more;
  reg         cpl_valid = 0;
  wire        cpl_ready;
  reg         cpl_op = 0;
  reg  [12:0] cpl_flow = 0;
  reg  [12:0] cpl_first = 0;
  reg  [12:0] cpl_last = 0;
  reg  [3:0]  cpl_count = 0;
  wire        link_write;
  wire [12:0] link_write_slot;
  wire [12:0] link_write_next;
  wire [1:0]  append_valid;
  wire [25:0] append_flow;
  wire [11:0] append_queue;
  reg         append_space = 1;
  wire        busy;
  wire        count_queue_mismatch;

  flow_engine dut (
    .clk(clk), .reset(reset),
    .enq_valid(enq_valid), .enq_ready(enq_ready), .enq_flow(enq_flow),
    .enq_queue(enq_queue), .enq_slot(enq_slot), .enq_shaped(1'b0),
    .asm_valid(asm_valid), .asm_ready(asm_ready), .asm_op(asm_op),
    .asm_flow(asm_flow), .asm_core(asm_core), .asm_head(asm_head),
    .resp_valid(resp_valid), .resp_head(resp_head), .resp_count(resp_count),
    .resp_more(resp_more),
    .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl_op(cpl_op),
    .cpl_flow(cpl_flow), .cpl_first(cpl_first), .cpl_last(cpl_last),
    .cpl_count(cpl_count),
    .link_write(link_write), .link_write_slot(link_write_slot),
    .link_write_next(link_write_next),
    .append_valid(append_valid), .append_flow(append_flow),
    .append_queue(append_queue), .append_space(append_space),
    .busy(busy),
    .count_queue_mismatch(count_queue_mismatch),
    .count_dispatch(), .count_complete(), .count_return()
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

  // Deliberately wrong expectations, one per checker
  string break_check = "";
  bit broken = 0;

  function automatic bit break_now(input string name, input bit ready);
    if (break_check == name && ready && !broken) begin
      broken = 1;
      return 1;
    end
    return 0;
  endfunction

  // Expected outputs by edge
  typedef struct packed {
    bit [3:0]       resp_valid;
    bit [12:0]      resp_head;
    bit [3:0]       resp_count;
    bit             resp_more;
    bit             link_write;
    bit [12:0]      link_slot;
    bit [12:0]      link_next;
    bit [1:0]       append_valid;
    bit [1:0][12:0] append_flow;
    bit [1:0][5:0]  append_queue;
  } expect_t;

  expect_t expected [0:7];

  // Reference flow table
  int m_state   [0:SLOTS-1];
  int m_queue   [0:SLOTS-1];
  int m_head    [0:SLOTS-1];
  int m_tail    [0:SLOTS-1];
  int m_pending [0:SLOTS-1];
  bit m_stale   [0:SLOTS-1];
  int mismatches = 0;

  // Events of each flow in order, and link memory as written by the engine
  int shadow [0:SLOTS-1][$];
  int observed_next [0:SLOTS-1];

  // Bursts, one a flow
  int burst_count [0:SLOTS-1];
  bit burst_more  [0:SLOTS-1];
  int burst_new_head [0:SLOTS-1];
  int burst_slots [0:SLOTS-1][$];

  // Testbench agents
  int phase [0:SLOTS-1];
  int pool [$];
  int wb_owed [0:3][$];
  int held [$];
  int free_slots [$];
  int dispatched [0:3][$];
  int flows [$];
  int home_queue [0:SLOTS-1];

  // Acceptances at the last edge
  bit enq_taken;
  bit [3:0] asm_taken;
  bit cpl_taken;
  int enq_taken_cycle = -1;
  int asm_taken_cycle [0:3];
  int cpl_taken_cycle = -1;

  // Stimulus settings
  bit agent_on = 0;
  bit agent_enqueue = 1;
  int p_enqueue = 50;
  int p_dispatch = 50;
  int p_writeback = 50;
  int p_complete = 50;
  int p_return = 15;
  int p_space_drop = 0;
  int space_low_left = 0;
  int wait_enq = 0;
  int wait_asm [0:3];
  int wait_cpl = 0;

  // Statistics
  int cycle = 0;
  int count_enqueue = 0;
  int count_dispatch_ops = 0;
  int count_writeback = 0;
  int count_complete_ops = 0;
  int count_return_ops = 0;
  int count_link_writes = 0;
  int count_appends = 0;
  int count_responses = 0;
  int count_walk_steps = 0;
  int observed_mismatch_pulses = 0;
  int cpl_wait = 0;
  int cpl_wait_max = 0;
  int cpl_grants_under_load = 0;
  int cycles_under_load = 0;
  int busy_cycles = 0;
  int busy_cycles_max = 0;
  bit reset_last = 1;
  bit saw_busy = 0;

  // Same-flow pairs in one bank, one and two cycles apart, by kind
  // kinds: 0 enqueue, 1 dispatch, 2 write-back, 3 complete, 4 return
  int bank_flow [0:1][0:2];
  int bank_kind [0:1][0:2];
  int pair_count [1:2][0:4][0:4];
  string kind_name [0:4] = '{"enqueue", "dispatch", "write-back", "complete", "return"};

  function automatic void cover_pair(input int bank, input int flow, input int kind);
    for (int d = 1; d <= 2; d++)
      if (bank_flow[bank][d] == flow)
        pair_count[d][bank_kind[bank][d]][kind]++;
    bank_flow[bank][0] = flow;
    bank_kind[bank][0] = kind;
  endfunction

  // History for failure reports
  string history_text [$];
  int history_flow [$];

  function automatic void note(input int flow, input string text);
      history_text.push_back($sformatf("cycle %0d: %s", cycle, text));
    history_flow.push_back(flow);
    if (history_text.size() > 400) begin
      void'(history_text.pop_front());
      void'(history_flow.pop_front());
    end
  endfunction

  // Record the first failure, reported at the end of the cycle
  bit failed = 0;
  int failed_flow;
  string failed_text;

  function automatic void fail(input int flow, input string text);
    if (!failed) begin
      failed = 1;
      failed_flow = flow;
      failed_text = text;
    end
  endfunction

  task automatic report_failure();
    int shown = 0;
    $display("ERROR: cycle %0d: %s", cycle, failed_text);
    if (failed_flow >= 0) begin
      $display("  last operations on flow %0d:", failed_flow);
      for (int i = history_text.size() - 1; i >= 0 && shown < 30; i--)
        if (history_flow[i] == failed_flow) begin
          $display("    %s", history_text[i]);
          shown++;
        end
    end
    $display("  last operations overall:");
    for (int i = (history_text.size() > 12 ? history_text.size() - 12 : 0); i < history_text.size(); i++)
      $display("    %s", history_text[i]);
    $display("FAIL flow_engine after %0d cycles", cycle);
    $finish;
  endtask

  always @(negedge clk)
    if (failed)
      report_failure();

  // Model operations, in acceptance order
  function automatic void expect_append(input int at, input int flow, input int queue);
      int bank = flow & 1;
    if (expected[at].append_valid[bank])
      $display("ERROR: testbench expects two appends on bank %0d in one cycle", bank);
    expected[at].append_valid[bank] = 1;
    expected[at].append_flow[bank] = flow[12:0];
    expected[at].append_queue[bank] = queue[5:0];
  endfunction

  function automatic void expect_link(input int at, input int slot, input int next);
      if (expected[at].link_write)
      $display("ERROR: testbench expects two link writes in one cycle");
    expected[at].link_write = 1;
    expected[at].link_slot = slot[12:0];
    expected[at].link_next = next[12:0];
  endfunction

  task automatic check_model(input int flow);
      if (m_pending[flow] != shadow[flow].size())
      fail(flow, $sformatf("model pending %0d but %0d events held for flow %0d",
                           m_pending[flow], shadow[flow].size(), flow));
    if (m_pending[flow] != 0 && !m_stale[flow] && m_head[flow] != shadow[flow][0])
      fail(flow, $sformatf("model head %0d is not the oldest event %0d of flow %0d",
                           m_head[flow], shadow[flow][0], flow));
    if (m_pending[flow] != 0 && m_tail[flow] != shadow[flow][shadow[flow].size() - 1])
      fail(flow, $sformatf("model tail of flow %0d is wrong", flow));
  endtask

  task automatic model_enqueue(input int at, input int flow, input int queue, input int slot);
      note(flow, $sformatf("enqueue f=%0d q=%0d slot=%0d (state %0d pending %0d)",
                         flow, queue, slot, m_state[flow], m_pending[flow]));
    if (m_pending[flow] == 0) begin
      m_head[flow] = slot;
      m_stale[flow] = 0;
    end else
      expect_link(at, m_tail[flow], slot);
    m_tail[flow] = slot;
    m_pending[flow]++;
    shadow[flow].push_back(slot);
    if (m_state[flow] == IDLE) begin
      m_state[flow] = READY;
      m_queue[flow] = queue;
      expect_append(at, flow, queue);
    end else if (m_queue[flow] != queue)
      mismatches++;
    count_enqueue++;
    check_model(flow);
  endtask

  task automatic model_dispatch(input int at, input int port, input int flow, input int core);
      int k;
    note(flow, $sformatf("dispatch f=%0d port=%0d core=%0d (state %0d pending %0d)",
                         flow, port, core, m_state[flow], m_pending[flow]));
    if (m_state[flow] != READY || m_pending[flow] == 0 || phase[flow] != A_DISPATCH)
      fail(flow, $sformatf("testbench dispatched flow %0d that is not ready", flow));
    k = m_pending[flow] > 8 ? 8 : m_pending[flow];
    expected[at].resp_valid[port] = 1;
    expected[at].resp_head = m_head[flow][12:0];
    expected[at].resp_count = k[3:0];
    expected[at].resp_more = k < m_pending[flow];
    if (break_now("response", count_dispatch_ops >= 50))
      expected[at].resp_count = expected[at].resp_count ^ 4'd1;
    burst_count[flow] = k;
    burst_more[flow] = k < m_pending[flow];
    burst_slots[flow].delete();
    for (int i = 0; i < k; i++)
      burst_slots[flow].push_back(shadow[flow].pop_front());
    burst_new_head[flow] = burst_more[flow] ? shadow[flow][0] : -1;
    m_state[flow] = BOUND;
    m_pending[flow] -= k;
    m_stale[flow] = m_pending[flow] != 0;
    dispatched[port].push_back(flow);
    count_dispatch_ops++;
    check_model(flow);
  endtask

  task automatic model_writeback(input int flow, input int head);
      note(flow, $sformatf("write-back f=%0d head=%0d", flow, head));
    if (m_state[flow] != BOUND || !m_stale[flow] || phase[flow] != A_WB)
      fail(flow, $sformatf("testbench wrote back flow %0d out of turn", flow));
    m_head[flow] = head;
    m_stale[flow] = 0;
    phase[flow] = A_HELD;
    held.push_back(flow);
    count_writeback++;
    check_model(flow);
  endtask

  task automatic model_complete(input int at, input int flow);
      note(flow, $sformatf("complete f=%0d (pending %0d)", flow, m_pending[flow]));
    if (m_state[flow] != BOUND || m_stale[flow] || phase[flow] != A_CPL)
      fail(flow, $sformatf("testbench completed flow %0d out of turn", flow));
    foreach (burst_slots[flow][i])
      free_slots.push_back(burst_slots[flow][i]);
    burst_slots[flow].delete();
    if (m_pending[flow] != 0) begin
      m_state[flow] = READY;
      expect_append(at, flow, m_queue[flow]);
    end else
      m_state[flow] = IDLE;
    phase[flow] = A_NONE;
    count_complete_ops++;
    check_model(flow);
  endtask

  task automatic model_return(input int at, input int flow);
      int k = burst_count[flow];
    int first = burst_slots[flow][0];
    int last = burst_slots[flow][k - 1];
    note(flow, $sformatf("return f=%0d first=%0d last=%0d k=%0d (pending %0d)",
                         flow, first, last, k, m_pending[flow]));
    if (m_state[flow] != BOUND || m_stale[flow] || phase[flow] != A_CPL)
      fail(flow, $sformatf("testbench returned flow %0d out of turn", flow));
    if (m_pending[flow] != 0)
      expect_link(at, last, m_head[flow]);
    else
      m_tail[flow] = last;
    m_head[flow] = first;
    m_pending[flow] += k;
    for (int i = k - 1; i >= 0; i--)
      shadow[flow].push_front(burst_slots[flow][i]);
    burst_slots[flow].delete();
    m_state[flow] = READY;
    expect_append(at, flow, m_queue[flow]);
    phase[flow] = A_NONE;
    count_return_ops++;
    check_model(flow);
  endtask

  // Walk the link memory as written and compare with the events of the burst
  task automatic walk_burst(input int flow, input int first);
      int slot = first;
    for (int i = 0; i < burst_count[flow]; i++) begin
      if (slot != burst_slots[flow][i])
        fail(flow, $sformatf("walk of flow %0d reached slot %0d as event %0d, expected %0d",
                             flow, slot, i, burst_slots[flow][i]));
      count_walk_steps++;
      if (i + 1 < burst_count[flow])
        slot = observed_next[slot];
    end
    if (break_now("walk", burst_more[flow]))
      burst_new_head[flow] = burst_new_head[flow] ^ 1;
    if (burst_more[flow] && observed_next[slot] != burst_new_head[flow])
      fail(flow, $sformatf("next of last event %0d of flow %0d is %0d, expected %0d",
                           slot, flow, observed_next[slot], burst_new_head[flow]));
  endtask

  task automatic clear_model();
      for (int f = 0; f < SLOTS; f++) begin
      m_state[f] = IDLE;
      m_pending[f] = 0;
      m_stale[f] = 0;
      m_queue[f] = 0;
      m_head[f] = 0;
      m_tail[f] = 0;
      shadow[f].delete();
      burst_slots[f].delete();
      phase[f] = A_NONE;
    end
    pool.delete();
    held.delete();
    for (int p = 0; p < 4; p++) begin
      wb_owed[p].delete();
      dispatched[p].delete();
    end
    free_slots.delete();
    for (int s = 0; s < SLOTS; s++)
      free_slots.push_back(s);
    for (int i = 0; i < 8; i++)
      expected[i] = '0;
  endtask

  // Monitor and checker
  always @(posedge clk) begin : monitor
    int at;
    int now;
    int n_enq_return;
    int bank_ops [0:1];
    expect_t e;
    bit load;

    cycle++;
    now = cycle % 8;
    at = (cycle + LATENCY) % 8;
    e = expected[now];
    expected[now] = '0;

    // Check outputs
    if (reset_last) begin
      if (cycle > 1 && (resp_valid != 0 || link_write || append_valid != 0))
        fail(-1, "output valid in the cycle after reset");
    end else begin
      if (resp_valid != e.resp_valid)
        fail(-1, $sformatf("resp_valid %b, expected %b", resp_valid, e.resp_valid));
      if (resp_valid != 0) begin
        int port;
        int flow;
        port = $clog2(resp_valid);
        flow = dispatched[port].pop_front();
        if (resp_head != e.resp_head || resp_count != e.resp_count || resp_more != e.resp_more)
          fail(flow, $sformatf("dispatch response of flow %0d is head %0d count %0d more %0d, expected %0d %0d %0d",
                               flow, resp_head, resp_count, resp_more,
                               e.resp_head, e.resp_count, e.resp_more));
        count_responses++;
        note(flow, $sformatf("response f=%0d head=%0d k=%0d more=%0d", flow, resp_head, resp_count, resp_more));
        walk_burst(flow, resp_head);
        if (burst_more[flow]) begin
          phase[flow] = A_WB_OWED;
          wb_owed[port].push_back(flow);
        end else begin
          phase[flow] = A_HELD;
          held.push_back(flow);
        end
      end
      if (link_write != e.link_write ||
          (link_write && (link_write_slot != e.link_slot || link_write_next != e.link_next)))
        fail(-1, $sformatf("link write %0d next[%0d]=%0d, expected %0d next[%0d]=%0d",
                           link_write, link_write_slot, link_write_next,
                           e.link_write, e.link_slot, e.link_next));
      if (link_write) begin
        observed_next[link_write_slot] = link_write_next;
        count_link_writes++;
      end
      for (int b = 0; b < 2; b++) begin
        int flow;
        flow = append_flow[13*b +: 13];
        if (append_valid[b] != e.append_valid[b] ||
            (append_valid[b] && (flow != e.append_flow[b] ||
                                 append_queue[6*b +: 6] != e.append_queue[b])))
          fail(append_valid[b] ? flow : (e.append_valid[b] ? int'(e.append_flow[b]) : -1),
               $sformatf("append on bank %0d: %0d flow %0d queue %0d, expected %0d flow %0d queue %0d",
                         b, append_valid[b], flow, append_queue[6*b +: 6],
                         e.append_valid[b], e.append_flow[b], e.append_queue[b]));
        if (append_valid[b]) begin
          if (flow[0] != b[0])
            fail(flow, $sformatf("flow %0d appended on bank %0d", flow, b));
          note(flow, $sformatf("append f=%0d q=%0d", flow, append_queue[6*b +: 6]));
          phase[flow] = A_POOL;
          pool.push_back(flow);
          count_appends++;
        end
      end
      if (count_queue_mismatch)
        observed_mismatch_pulses++;
    end

    // Check that nothing is taken in reset or while the table clears
    if (reset || busy) begin
      if (enq_ready || asm_ready != 0 || cpl_ready)
        fail(-1, $sformatf("ready while %s: enq %0d asm %b cpl %0d",
                           reset ? "in reset" : "busy", enq_ready, asm_ready, cpl_ready));
    end
    if (!reset && busy) begin
      busy_cycles++;
      saw_busy = 1;
      if (busy_cycles > (break_check == "busy" ? 100 : BUSY_LIMIT))
        fail(-1, "busy does not end after reset");
    end else if (!reset) begin
      if (busy_cycles > busy_cycles_max)
        busy_cycles_max = busy_cycles;
      if (busy_cycles != 0 && busy_cycles != CLEAR_CYCLES)
        fail(-1, $sformatf("table clear took %0d cycles, not %0d", busy_cycles, CLEAR_CYCLES));
      busy_cycles = 0;
    end

    enq_taken = enq_valid && enq_ready && !reset;
    asm_taken = asm_valid & asm_ready & {4{!reset}};
    cpl_taken = cpl_valid && cpl_ready && !reset;

    // Check arbitration rules
    bank_ops[0] = 0;
    bank_ops[1] = 0;
    if (enq_taken)
      bank_ops[enq_flow[0]]++;
    for (int p = 0; p < 4; p++)
      if (asm_taken[p])
        bank_ops[asm_flow[13*p]]++;
    if (cpl_taken)
      bank_ops[cpl_flow[0]]++;
    if (break_check == "bank") begin
      bank_ops[0] = 0;
      bank_ops[1] = 0;
      if (enq_taken)
        bank_ops[enq_flow[1]]++;
      for (int p = 0; p < 4; p++)
        if (asm_taken[p])
          bank_ops[asm_flow[13*p + 1]]++;
      if (cpl_taken)
        bank_ops[cpl_flow[1]]++;
    end
    if (bank_ops[0] > 1 || bank_ops[1] > 1)
      fail(-1, $sformatf("bank 0 took %0d and bank 1 took %0d operations in one cycle",
                         bank_ops[0], bank_ops[1]));
    n_enq_return = (enq_taken ? 1 : 0) + ((cpl_taken && cpl_op) ? 1 : 0);
    if (break_check == "linkport")
      n_enq_return = n_enq_return + $countones(asm_taken & asm_op);
    if (n_enq_return > 1)
      fail(cpl_flow, "two link-memory writers entered the pipelines in one cycle");
    if (!append_space && (enq_taken || cpl_taken ||
                          (break_check == "space" && (asm_taken & ~asm_op) != 0)))
      fail(enq_taken ? int'(enq_flow) : int'(cpl_flow),
           "append-capable operation taken while append_space was low");
    if ($countones(asm_taken & ~asm_op & {4{1'b1}}) > 1)
      fail(-1, $sformatf("%0d dispatches taken in one cycle share one response bus",
                         $countones(asm_taken & ~asm_op)));

    // Check the completion share while everything waits
    load = cpl_valid && append_space && !reset && !busy;
    if (load && enq_valid && asm_valid != 0) begin
      cycles_under_load++;
      if (cpl_taken)
        cpl_grants_under_load++;
    end
    if (load && !cpl_taken) begin
      cpl_wait++;
      if (cpl_wait > cpl_wait_max)
        cpl_wait_max = cpl_wait;
      if (cpl_wait >= (break_check == "fairness" ? 3 : 4))
        fail(cpl_flow, $sformatf("completion port waited %0d cycles", cpl_wait));
    end else
      cpl_wait = 0;

    // Count same-flow pairs
    for (int b = 0; b < 2; b++) begin
      bank_flow[b][2] = bank_flow[b][1];
      bank_kind[b][2] = bank_kind[b][1];
      bank_flow[b][1] = bank_flow[b][0];
      bank_kind[b][1] = bank_kind[b][0];
      bank_flow[b][0] = -1;
    end
    if (!reset) begin
      if (enq_taken)
        cover_pair(enq_flow[0], enq_flow, 0);
      for (int p = 0; p < 4; p++)
        if (asm_taken[p])
          cover_pair(asm_flow[13*p], asm_flow[13*p +: 13], asm_op[p] ? 2 : 1);
      if (cpl_taken)
        cover_pair(cpl_flow[0], cpl_flow, cpl_op ? 4 : 3);
    end

    // Apply the accepted operations to the model
    if (reset) begin
      clear_model();
    end else begin
      if (enq_taken) begin
        enq_taken_cycle = cycle;
        model_enqueue(at, enq_flow, enq_queue, enq_slot);
      end
      for (int p = 0; p < 4; p++)
        if (asm_taken[p]) begin
          asm_taken_cycle[p] = cycle;
          if (asm_op[p])
            model_writeback(asm_flow[13*p +: 13], asm_head[13*p +: 13]);
          else
            model_dispatch(at, p, asm_flow[13*p +: 13], asm_core[4*p +: 4]);
        end
      if (cpl_taken) begin
        cpl_taken_cycle = cycle;
        if (cpl_op)
          model_return(at, cpl_flow);
        else
          model_complete(at, cpl_flow);
      end
    end

    if (break_now("link", count_enqueue >= 300 && enq_taken && expected[at].link_write))
      expected[at].link_next = expected[at].link_next + 13'd1;
    if (break_now("append", count_enqueue >= 300 && enq_taken && expected[at].append_valid != 0))
      expected[at].append_queue = ~expected[at].append_queue;

    reset_last = reset;
  end

  // Request tasks, driven at the falling edge
  task automatic present_enqueue(input int flow, input int queue);
      int index = rnd(free_slots.size());
    enq_flow = flow[12:0];
    enq_queue = queue[5:0];
    enq_slot = free_slots[index][12:0];
    free_slots.delete(index);
    enq_valid = 1;
    wait_enq = 0;
  endtask

  task automatic present_dispatch(input int port, input int flow);
      phase[flow] = A_DISPATCH;
    asm_op[port] = 0;
    asm_flow[13*port +: 13] = flow[12:0];
    asm_core[4*port +: 4] = 4'(4 * port + rnd(4));
    asm_head[13*port +: 13] = 13'(rnd(SLOTS));
    asm_valid[port] = 1;
    wait_asm[port] = 0;
  endtask

  task automatic present_writeback(input int port, input int flow);
      phase[flow] = A_WB;
    asm_op[port] = 1;
    asm_flow[13*port +: 13] = flow[12:0];
    asm_core[4*port +: 4] = 4'(rnd(16));
    asm_head[13*port +: 13] = burst_new_head[flow][12:0];
    asm_valid[port] = 1;
    wait_asm[port] = 0;
  endtask

  task automatic present_completion(input int flow, input bit return_op);
      int k = burst_count[flow];
    phase[flow] = A_CPL;
    cpl_op = return_op;
    cpl_flow = flow[12:0];
    cpl_first = burst_slots[flow][0][12:0];
    cpl_last = burst_slots[flow][k - 1][12:0];
    cpl_count = k[3:0];
    cpl_valid = 1;
    wait_cpl = 0;
  endtask

  function automatic int take_pool();
      int index = rnd(pool.size());
    int value = pool[index];
    pool.delete(index);
    return value;
  endfunction

  function automatic int take_held_any();
      int index = rnd(held.size());
    int value = held[index];
    held.delete(index);
    return value;
  endfunction

  function automatic int take_wb_owed(input int port);
      int index = rnd(wb_owed[port].size());
    int value = wb_owed[port][index];
    wb_owed[port].delete(index);
    return value;
  endfunction

  function automatic void remove_from_pool(input int value);
      for (int i = pool.size() - 1; i >= 0; i--)
      if (pool[i] == value)
        pool.delete(i);
  endfunction

  function automatic void remove_from_held(input int value);
      for (int i = held.size() - 1; i >= 0; i--)
      if (held[i] == value)
        held.delete(i);
  endfunction

  function automatic void remove_from_wb_owed(input int port, input int value);
      for (int i = wb_owed[port].size() - 1; i >= 0; i--)
      if (wb_owed[port][i] == value)
        wb_owed[port].delete(i);
  endfunction

  // Random traffic, one step a cycle
  task automatic agent_step();
      if (enq_taken)
      enq_valid = 0;
    for (int p = 0; p < 4; p++)
      if (asm_taken[p])
        asm_valid[p] = 0;
    if (cpl_taken)
      cpl_valid = 0;

    if (!reset && !busy) begin
      if (enq_valid) wait_enq++;
      if (cpl_valid) wait_cpl++;
      for (int p = 0; p < 4; p++)
        if (asm_valid[p]) wait_asm[p]++;
    end
    if (wait_enq > WAIT_LIMIT || wait_cpl > WAIT_LIMIT)
      fail(enq_valid ? int'(enq_flow) : int'(cpl_flow), "request not taken for too long");
    for (int p = 0; p < 4; p++)
      if (wait_asm[p] > WAIT_LIMIT)
        fail(asm_flow[13*p +: 13], $sformatf("assembler port %0d not served for too long", p));

    if (!agent_on)
      return;

    if (space_low_left > 0) begin
      space_low_left--;
      append_space = space_low_left == 0;
    end else if (chance(p_space_drop)) begin
      space_low_left = 1 + rnd(rnd(4) == 0 ? 60 : 6);
      append_space = 0;
    end

    if (!enq_valid && agent_enqueue && free_slots.size() > 0 && chance(p_enqueue)) begin
      int flow = flows[rnd(flows.size())];
      present_enqueue(flow, chance(92) ? home_queue[flow] : rnd(64));
    end

    for (int p = 0; p < 4; p++)
      if (!asm_valid[p]) begin
        if (wb_owed[p].size() > 0 && chance(p_writeback))
          present_writeback(p, take_wb_owed(p));
        else if (pool.size() > 0 && chance(p_dispatch))
          present_dispatch(p, take_pool());
      end

    if (!cpl_valid && held.size() > 0 && chance(p_complete))
      present_completion(take_held_any(), chance(p_return));
  endtask

  // Quiet when nothing is held, pending or in flight
  function automatic bit quiet();
      if (enq_valid || asm_valid != 0 || cpl_valid || pool.size() != 0 || held.size() != 0)
      return 0;
    for (int p = 0; p < 4; p++)
      if (wb_owed[p].size() != 0 || dispatched[p].size() != 0)
        return 0;
    for (int i = 0; i < 8; i++)
      if (expected[i] != '0)
        return 0;
    foreach (flows[i])
      if (m_state[flows[i]] != IDLE)
        return 0;
    return 1;
  endfunction

  always @(negedge clk)
    agent_step();

  // Wait until the agent has run after the next falling edge
  task automatic step();
    @(negedge clk);
    #1;
  endtask

  task automatic run_cycles(input int n);
      repeat (n)
      step();
  endtask

  // Serve every flow until all are idle and every slot is free
  task automatic drain(input string name);
      int limit = 0;
    bit agent_was_on = agent_on;
    agent_on = 1;
    agent_enqueue = 0;
    p_dispatch = 80;
    p_writeback = 80;
    p_complete = 80;
    p_return = 5;
    p_space_drop = 0;
    while (!quiet()) begin
      step();
      limit++;
      if (limit > 200000)
        fail(-1, $sformatf("%s: traffic does not drain", name));
    end
    run_cycles(8);
    if (free_slots.size() != SLOTS + (break_check == "lost" ? 1 : 0))
      fail(-1, $sformatf("%s: %0d slots free after drain, expected %0d", name, free_slots.size(),
                         SLOTS + (break_check == "lost" ? 1 : 0)));
    agent_enqueue = 1;
    agent_on = agent_was_on;
  endtask

  task automatic choose_flows(input int n);
      flows.delete();
    while (flows.size() < n) begin
      int flow = (rnd(3) == 0) ? rnd(16) : rnd(SLOTS);
      bit fresh = 1;
      // half the flows in each bank
      flow = {flow[12:1], 1'(flows.size() & 1)};
      foreach (flows[i])
        if (flows[i] == flow) fresh = 0;
      if (fresh) begin
        flows.push_back(flow);
        home_queue[flow] = rnd(64);
      end
    end
  endtask

  task automatic random_phase(input string name, input int n_flows, input int cycles,
                              input int enqueue, input int dispatch, input int complete,
                              input int space_drop);
      int ops = count_enqueue + count_dispatch_ops + count_writeback + count_complete_ops + count_return_ops;
    choose_flows(n_flows);
    p_enqueue = enqueue;
    p_dispatch = dispatch;
    p_writeback = dispatch;
    p_complete = complete;
    p_return = 15;
    p_space_drop = space_drop;
    agent_on = 1;
    run_cycles(cycles);
    drain(name);
    $display("flow_engine: %s: %0d flows, %0d cycles, %0d operations checked", name, n_flows, cycles,
             count_enqueue + count_dispatch_ops + count_writeback + count_complete_ops + count_return_ops - ops);
  endtask

  // Wait for an operation to be taken, return its cycle
  task automatic wait_enqueue_taken(output int at);
      do begin
      step();
    end while (!enq_taken);
    at = enq_taken_cycle;
  endtask

  task automatic wait_asm_taken(input int port, output int at);
      do begin
      step();
    end while (!asm_taken[port]);
    at = asm_taken_cycle[port];
  endtask

  task automatic wait_cpl_taken(output int at);
      do begin
      step();
    end while (!cpl_taken);
    at = cpl_taken_cycle;
  endtask

  task automatic wait_phase(input int flow, input int wanted);
      int limit = 0;
    while (phase[flow] != wanted) begin
      step();
      if (++limit > 100)
        fail(flow, $sformatf("flow %0d did not reach phase %0d", flow, wanted));
    end
  endtask

  task automatic directed_fill(input int flow, input int events);
      int at;
    for (int i = 0; i < events; i++) begin
      present_enqueue(flow, home_queue[flow]);
      wait_enqueue_taken(at);
    end
  endtask

  // Dispatch a ready flow and wait for the burst to be held
  task automatic directed_dispatch(input int port, input int flow, output int at);
      wait_phase(flow, A_POOL);
    remove_from_pool(flow);
    present_dispatch(port, flow);
    wait_asm_taken(port, at);
  endtask

  task automatic directed_writeback(input int port, input int flow, output int at);
      wait_phase(flow, A_WB_OWED);
    remove_from_wb_owed(port, flow);
    present_writeback(port, flow);
    wait_asm_taken(port, at);
  endtask

  task automatic take_held(input int flow);
      wait_phase(flow, A_HELD);
    remove_from_held(flow);
  endtask

  // R3: enqueue in each cycle after a dispatch that takes every pending event
  int r3_covered = 0;

  task automatic directed_r3(input int offset, input int events);
      int flow = 2 * (100 + offset * 7) + (offset & 1);
    int port = offset % 4;
    int d;
    int e;
    int c;
    home_queue[flow] = offset;
    directed_fill(flow, events);
    directed_dispatch(port, flow, d);
    while (cycle < d + offset - 1) begin
      step();
    end
    present_enqueue(flow, home_queue[flow]);
    wait_enqueue_taken(e);
    if (e - d != offset)
      fail(flow, $sformatf("R3 case: enqueue taken %0d cycles after the dispatch, wanted %0d", e - d, offset));
    if (events > 8) begin
      directed_writeback(port, flow, c);
    end
    take_held(flow);
    present_completion(flow, 0);
    wait_cpl_taken(c);

    // serve the flow to the end
    while (m_state[flow] != IDLE) begin
      directed_dispatch(port, flow, d);
      if (burst_more[flow])
        directed_writeback(port, flow, c);
      take_held(flow);
      present_completion(flow, 0);
      wait_cpl_taken(c);
    end
    run_cycles(6);
    r3_covered++;
  endtask

  // Back to back on one bank: three operations in consecutive cycles
  int chains_covered = 0;

  task automatic present_op(input int kind, input int flow, input int port);
      case (kind)
      0: present_enqueue(flow, home_queue[flow]);
      1: begin take_held(flow); present_completion(flow, 0); end
      2: begin take_held(flow); present_completion(flow, 1); end
      3: begin
           remove_from_wb_owed(port, flow);
           present_writeback(port, flow);
         end
      default: ;
    endcase
  endtask

  function automatic bit op_taken(input int kind, input int port);
      case (kind)
      0: return enq_taken;
      1, 2: return cpl_taken;
      default: return asm_taken[port];
    endcase
  endfunction

  // kinds: 0 enqueue, 1 complete, 2 return, 3 write-back
  task automatic directed_chain(input string name, input int kind0, input int flow0,
                                input int kind1, input int flow1, input int kind2, input int flow2);
      int kinds [3];
    int chain_flows [3];
    int taken [3];
    kinds = '{kind0, kind1, kind2};
    chain_flows = '{flow0, flow1, flow2};
    for (int i = 0; i < 3; i++) begin
      step();
      if (i > 0 && !op_taken(kinds[i - 1], 0))
        fail(chain_flows[i - 1], $sformatf("%s: step %0d not taken at once", name, i - 1));
      present_op(kinds[i], chain_flows[i], 0);
    end
    step();
    if (!op_taken(kinds[2], 0))
      fail(chain_flows[2], $sformatf("%s: step 2 not taken at once", name));
    run_cycles(6);
    chains_covered++;
  endtask

  // Bring a flow to a held burst with pending events behind it
  task automatic hold_flow(input int flow, input int ahead, input int behind);
      int at;
    directed_fill(flow, ahead);
    directed_dispatch(0, flow, at);
    directed_fill(flow, behind);
    if (ahead > 8)
      directed_writeback(0, flow, at);
    wait_phase(flow, A_HELD);
  endtask

  task automatic directed_chains();
      int f = 2 * 3001;
    int g = 2 * 3002;
    int h = 2 * 3003 + 1;
    home_queue[f] = 5;
    home_queue[g] = 6;
    home_queue[h] = 7;

    hold_flow(f, 3, 2);
    hold_flow(g, 4, 0);
    directed_chain("complete, enqueue, return", 1, f, 0, f, 2, g);
    drain("chain 1");

    hold_flow(f, 2, 0);
    hold_flow(g, 5, 1);
    directed_chain("return, enqueue, complete", 2, f, 0, f, 1, g);
    drain("chain 2");

    hold_flow(f, 3, 1);
    directed_chain("enqueue, complete, enqueue", 0, f, 1, f, 0, f);
    drain("chain 3");

    hold_flow(f, 3, 0);
    directed_chain("enqueue, return, enqueue", 0, f, 2, f, 0, f);
    drain("chain 4");

    // write-back followed at once by completion and enqueue
    begin
      int at;
      directed_fill(f, 12);
      directed_dispatch(0, f, at);
      wait_phase(f, A_WB_OWED);
    end
    step();
    present_op(3, f, 0);
    step();
    if (!asm_taken[0])
      fail(f, "write-back not taken at once");
    remove_from_held(f);
    present_completion(f, 0);
    step();
    if (!cpl_taken)
      fail(f, "completion after write-back not taken at once");
    present_enqueue(f, home_queue[f]);
    step();
    if (!enq_taken)
      fail(f, "enqueue after completion not taken at once");
    chains_covered++;
    drain("chain 5");

    // a flow in the other bank interleaved, so both banks are busy
    hold_flow(f, 9, 3);
    hold_flow(h, 2, 2);
    directed_chain("complete, enqueue, return across banks", 1, f, 0, f, 2, h);
    drain("chain 6");
  endtask

  // Every slot of the store in one flow, so pending reaches 8,192
  task automatic directed_full_store(input int flow);
    int at;
    home_queue[flow] = 63;
    directed_fill(flow, SLOTS);
    if (m_pending[flow] != SLOTS)
      fail(flow, "full store case did not fill the store");
    directed_dispatch(1, flow, at);
    directed_writeback(1, flow, at);
    take_held(flow);
    present_completion(flow, 1);
    wait_cpl_taken(at);
    while (m_state[flow] != IDLE) begin
      directed_dispatch(1, flow, at);
      if (burst_more[flow])
        directed_writeback(1, flow, at);
      take_held(flow);
      present_completion(flow, 0);
      wait_cpl_taken(at);
    end
    run_cycles(6);
    $display("flow_engine: one flow holding all %0d slots served to the end", SLOTS);
  endtask

  // Reset, and check that nothing is taken while the table clears
  task automatic do_reset(input int cycles);
      agent_on = 0;
    reset = 1;
    append_space = 1;
    space_low_left = 0;
    asm_valid = 0;
    cpl_valid = 0;
    enq_valid = 0;
    repeat (cycles) begin
      step();
    end
    clear_model();
    mismatches = observed_mismatch_pulses;
    // hold an enqueue through the clear, it must be taken first after it
    enq_flow = 13'd77;
    enq_queue = 6'd9;
    enq_slot = 13'd4000;
    free_slots.delete(4000);
    home_queue[77] = 9;
    enq_valid = 1;
    reset = 0;
    saw_busy = 0;
    begin
      int at;
      wait_enqueue_taken(at);
    end
    if (!saw_busy)
      fail(-1, "busy never rose after reset");
    $display("flow_engine: reset for %0d cycles, busy for %0d cycles, first enqueue taken", cycles, busy_cycles_max);
    run_cycles(8);
    flows = '{77};
    drain("after reset");
  endtask

  `include "flow_engine_replay.svh"

  initial begin
    int seed;
    int total;
    for (int p = 0; p < 4; p++) begin
      wait_asm[p] = 0;
      asm_taken_cycle[p] = -1;
    end
    if ($value$plusargs("seed=%d", seed))
      rng_state = rng_state ^ longint'(seed) * 64'd6364136223846793005;
    else
      seed = 0;
    void'($value$plusargs("break=%s", break_check));
    $display("flow_engine: seed %0d%s", seed, break_check != "" ? {", deliberately broken check ", break_check} : "");
    clear_model();

    do_reset(4);

    // replay of a Murphi trace instead of the random and directed phases
    if ($value$plusargs("replay=%s", replay_path)) begin
      void'($value$plusargs("replay_pad=%d", replay_pad));
      void'($value$plusargs("replay_skips=%d", replay_skips_expected));
      run_replay();
      step();
      if (break_check != "")
        $display("FAIL %s: broken check %s was not caught", replay_name(), break_check);
      else if (!failed)
        $display("PASS %s: %0d trace lines, %0d of them not driven as specified, in %0d cycles",
                 replay_name(), replay_driven, replay_skipped, cycle);
      $finish;
    end

    random_phase("medium load, 4 flows", 4, 30000, 50, 50, 50, 3);
    random_phase("heavy enqueue, 8 flows", 8, 30000, 90, 30, 40, 2);
    random_phase("light load, 2 flows", 2, 10000, 20, 60, 60, 5);
    random_phase("backlog, 4 flows", 4, 30000, 95, 12, 15, 3);
    random_phase("append space toggling, 6 flows", 6, 15000, 60, 60, 60, 25);

    // full load: every port valid whenever it has legal work
    begin
      int loaded;
      int granted;
      loaded = cycles_under_load;
      granted = cpl_grants_under_load;
      random_phase("full load, 12 flows", 12, 40000, 100, 100, 100, 0);
      $display("flow_engine: full load: completion taken in %0d of %0d loaded cycles, longest wait %0d",
               cpl_grants_under_load - granted, cycles_under_load - loaded, cpl_wait_max);
      if (cycles_under_load - loaded < 1000)
        fail(-1, "full load phase did not load the completion port");
    end

    agent_on = 0;
    for (int offset = 1; offset <= 6; offset++) begin
      directed_r3(offset, 3);
      directed_r3(offset, 8);
      directed_r3(offset, 11);
    end
    $display("flow_engine: R3: %0d cases, enqueue 1 to 6 cycles after a dispatch", r3_covered);
    directed_chains();
    $display("flow_engine: back-to-back chains: %0d cases", chains_covered);
    directed_full_store(8191);

    // reset in mid traffic
    choose_flows(6);
    agent_on = 1;
    p_enqueue = 80;
    p_dispatch = 70;
    p_complete = 70;
    p_space_drop = 2;
    run_cycles(3000 + rnd(1000));
    do_reset(1 + rnd(3));
    random_phase("after mid-traffic reset, 6 flows", 6, 20000, 70, 60, 60, 3);

    if (break_check == "mismatch")
      mismatches++;
    if (observed_mismatch_pulses != mismatches)
      fail(-1, $sformatf("%0d queue mismatch pulses, expected %0d", observed_mismatch_pulses, mismatches));
    step();

    total = count_enqueue + count_dispatch_ops + count_writeback + count_complete_ops + count_return_ops;
    $display("flow_engine: %0d operations (%0d enqueue, %0d dispatch, %0d write-back, %0d complete, %0d return)",
             total, count_enqueue, count_dispatch_ops, count_writeback, count_complete_ops, count_return_ops);
    $display("flow_engine: checked %0d responses, %0d link writes, %0d appends, %0d walk steps, %0d queue mismatches",
             count_responses, count_link_writes, count_appends, count_walk_steps, mismatches);
    $display("flow_engine: longest completion wait %0d cycles, table clear %0d cycles", cpl_wait_max, busy_cycles_max);
    $display("flow_engine: same-flow pairs one cycle apart and two cycles apart (first, then second operation):");
    for (int a = 0; a < 5; a++)
      for (int b = 0; b < 5; b++)
        if (pair_count[1][a][b] + pair_count[2][a][b] > 0)
          $display("flow_engine:   %-10s %-10s %6d %6d", kind_name[a], kind_name[b],
                   pair_count[1][a][b], pair_count[2][a][b]);
    if (break_check != "")
      $display("FAIL flow_engine: broken check %s was not caught", break_check);
    else
      $display("PASS flow_engine: %0d operations in %0d cycles", total, cycle);
    $finish;
  end

endmodule

`default_nettype wire

// Burst assembler testbench
`timescale 1ns/1ps
`default_nettype none

module burst_assembler_tb;

  localparam LINK = 0;
  localparam SLOTS = 8192;
  localparam FLOWS = 64;
  localparam POP_LATENCY = 3;
  localparam RESPONSE_LATENCY = 3;
  localparam READ_LATENCY = 8;
  localparam TAKEN_DELAY = 3;
  localparam FIFO_DEPTH = 16;
  localparam DROP_LIMIT = 8;
  localparam CONFIG_SETTLE = 200;
  localparam CHOICE_SETTLE = 64;

  reg clk = 0;
  always #5 clk = ~clk;
  reg reset = 1;
  reg power_on_reset = 1;

  reg  [3:0]   core_live = 4'hF;
  reg  [3:0]   core_room = 4'hF;
  reg  [255:0] queue_mask = 0;
  reg  [127:0] queue_priority = 0;
  reg  [63:0]  queue_eligible = 0;
  wire         pop_valid;
  reg          pop_ready = 1;
  wire [5:0]   pop_queue;
  reg          pop_done = 0;
  reg  [12:0]  pop_flow = 0;
  reg          pop_empty = 0;
  wire         asm_valid;
  reg          asm_ready = 1;
  wire         asm_op;
  wire [12:0]  asm_flow;
  wire [3:0]   asm_core;
  wire [12:0]  asm_head;
  reg          resp_valid = 0;
  reg  [12:0]  resp_head = 0;
  reg  [3:0]   resp_count = 0;
  reg          resp_more = 0;
  wire         bind_valid;
  wire [1:0]   bind_core;
  wire [12:0]  bind_flow;
  wire [12:0]  bind_first;
  wire [3:0]   bind_count;
  reg  [51:0]  bind_tag = 0;
  wire         walked_valid;
  wire [1:0]   walked_core;
  wire [12:0]  walked_last;
  wire         read_valid;
  reg          read_ready = 1;
  wire [12:0]  read_slot;
  wire [5:0]   read_tag;
  reg          data_valid = 0;
  reg  [1:0]   data_port = 0;
  reg  [5:0]   data_tag = 0;
  reg  [143:0] data_event = 0;
  reg  [12:0]  data_next = 0;
  wire         frame_valid;
  reg          frame_ready = 1;
  wire         frame_kind;
  wire [1:0]   frame_core;
  wire [127:0] frame_payload;
  reg  [7:0]   frames_taken = 0;
  wire         idle;

  burst_assembler #(.LINK(LINK)) dut (
    .clk(clk), .reset(reset), .power_on_reset(power_on_reset),
    .core_live(core_live), .core_room(core_room), .queue_mask(queue_mask),
    .queue_priority(queue_priority), .queue_eligible(queue_eligible),
    .pop_valid(pop_valid), .pop_ready(pop_ready), .pop_queue(pop_queue),
    .pop_done(pop_done), .pop_flow(pop_flow), .pop_empty(pop_empty),
    .asm_valid(asm_valid), .asm_ready(asm_ready), .asm_op(asm_op), .asm_flow(asm_flow),
    .asm_core(asm_core), .asm_head(asm_head),
    .resp_valid(resp_valid), .resp_head(resp_head), .resp_count(resp_count), .resp_more(resp_more),
    .bind_valid(bind_valid), .bind_core(bind_core), .bind_flow(bind_flow),
    .bind_first(bind_first), .bind_count(bind_count), .bind_tag(bind_tag),
    .walked_valid(walked_valid), .walked_core(walked_core), .walked_last(walked_last),
    .read_valid(read_valid), .read_ready(read_ready), .read_slot(read_slot), .read_tag(read_tag),
    .data_valid(data_valid), .data_port(data_port), .data_tag(data_tag),
    .data_event(data_event), .data_next(data_next),
    .frame_valid(frame_valid), .frame_ready(frame_ready), .frame_kind(frame_kind),
    .frame_core(frame_core), .frame_payload(frame_payload), .frames_taken(frames_taken),
    .idle(idle)
  );

  // Random numbers
  longint unsigned rng_state = 64'h94D049BB133111EB;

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
  string test_case = "";

  // Store and flows
  logic [143:0] store_data [0:SLOTS-1];
  int store_next [0:SLOTS-1];
  int free_slots [$];
  int flow_number [0:FLOWS-1];
  int flow_queue [0:FLOWS-1];
  int flow_state [0:FLOWS-1];
  int flow_events [0:FLOWS-1][$];
  localparam F_IDLE = 0;
  localparam F_LISTED = 1;
  localparam F_POPPED = 2;
  localparam F_BOUND = 3;
  localparam F_AWAY = 4;

  // Queue lists
  int queue_flows [0:63][$];
  int pop_due [$];
  int pop_result [$];

  // Flow engine
  int response_due [$];
  int response_burst [$];

  // Bursts by number, a ring of records
  localparam BURSTS = 64;
  int burst_flow [0:BURSTS-1];
  int burst_core [0:BURSTS-1];
  int burst_slots [0:BURSTS-1][$];
  int burst_count [0:BURSTS-1];
  bit burst_more [0:BURSTS-1];
  int burst_tag [0:BURSTS-1];
  int burst_frames [0:BURSTS-1];
  int burst_reads [0:BURSTS-1];
  int burst_data_back [0:BURSTS-1];
  bit burst_walked [0:BURSTS-1];
  bit burst_walked_seen [0:BURSTS-1];
  bit burst_written_back [0:BURSTS-1];
  bit burst_bound [0:BURSTS-1];
  int burst_ready_since [0:BURSTS-1];
  int reads_of_others [0:BURSTS-1];
  bit burst_for_idle_core [0:BURSTS-1];
  int next_burst = 0;

  // Per core: the burst in preparation, and the bursts that owe frames in order
  int core_prepared [0:3];
  int core_owed [0:3][$];

  // In-flight records and tags
  int records_used [0:3];
  int records_limit [0:3];
  int generation [0:3];

  // Store reader
  int read_due [$];
  int read_slot_q [$];
  int read_tag_q [$];

  // Frame FIFO, slots and serializer
  int fifo_core [$];
  int fifo_kind [$];
  int slot_frames [0:3];
  int serializer_busy = 0;
  int serializer_next = 0;
  int taken_count [0:3];
  int taken_seen [0:3];
  int taken_due [$];
  int taken_core [$];
  int sent_frames [0:3];
  int host_due [$];
  int host_flow [$];
  int host_core [$];

  // Settings
  bit agent_on = 0;
  bit enqueue_on = 1;
  int p_enqueue = 30;
  int p_steal = 2;
  int p_ready = 80;
  int p_frame_ready = 90;
  int p_noise = 30;
  int cycle = 0;
  int config_changed = 0;

  // Statistics
  int count_pops = 0;
  int count_empty_pops = 0;
  int count_dispatches = 0;
  int count_writebacks = 0;
  int count_frames = 0;
  int count_events = 0;
  int count_reads = 0;
  int count_priority_checks = 0;
  int count_bursts_done = 0;
  int reads_waited_max = 0;
  int frames_outstanding_max = 0;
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
      $display("FAIL burst_assembler after %0d cycles", cycle);
      $finish;
    end

  function automatic int priority_of(input int q);
    return queue_priority[2*q +: 2];
  endfunction

  function automatic bit in_mask(input int core, input int q);
    return queue_mask[64*core + q];
  endfunction

  function automatic logic [12:0] tag_of(input int core);
    return {6'(5 + LINK), 3'(core * 2 + records_used[core] % 2), 4'(generation[core])};
  endfunction

  // A burst is in preparation until its walk is done and any write-back accepted
  function automatic bit preparing(input int core);
    int b;
    b = core_prepared[core];
    if (b < 0)
      return 0;
    return !burst_walked_seen[b] || (burst_more[b] && !burst_written_back[b]);
  endfunction

  function automatic bit owes_frames(input int core);
    return core_owed[core].size() > 0;
  endfunction

  // Make a flow ready and list it in its queue
  function automatic void list_flow(input int index);
    flow_state[index] = F_LISTED;
    queue_flows[flow_queue[index]].push_back(index);
  endfunction

  function automatic void enqueue_event(input int index);
    int slot;
    int size;
    if (free_slots.size() == 0)
      return;
    slot = free_slots.pop_front();
    store_data[slot] = {16'(rnd(65536)), 32'(rnd(1 << 30)), 32'(rnd(1 << 30)), 32'(rnd(1 << 30)), 32'(rnd(1 << 30))};
    store_data[slot][12:0] = flow_number[index][12:0];
    size = flow_events[index].size();
    if (size > 0)
      store_next[flow_events[index][size - 1]] = slot;
    store_next[slot] = rnd(SLOTS);
    flow_events[index].push_back(slot);
    if (flow_state[index] == F_IDLE)
      list_flow(index);
  endfunction

  // Monitor and checker
  always @(posedge clk) begin : monitor
    cycle++;
    if (reset) begin
      if (cycle > 2 && reset_last && (pop_valid || asm_valid || read_valid || frame_valid || bind_valid || walked_valid))
        fail("request in reset");
    end else begin
      check_pop();
      check_flow_engine();
      check_bind();
      check_reads();
      check_walked();
      check_frames();
      check_idle();
    end
    reset_last = reset;
  end

  // Pops: only eligible queues, at the top eligible priority of some ready core
  bit [63:0] eligible_at_choice;
  bit pop_valid_last = 0;
  bit [63:0] eligible_since_pop = 0;
  int choice_cycle = 0;
  bit [3:0] choice_cores;

  task automatic check_pop();
    // eligibility in the few cycles before the pop request
    eligible_since_pop = eligible_since_pop | queue_eligible;
    if (pop_valid && !pop_valid_last) begin
      choice_cycle = cycle;
      choice_cores = 0;
      for (int c = 0; c < 4; c++)
        choice_cores[c] = core_live[c] && core_room[c] && !preparing(c) && in_mask(c, pop_queue);
      eligible_at_choice = eligible_since_pop;
    end
    pop_valid_last = pop_valid && !pop_ready;

    if (pop_valid && pop_ready) begin
      int q;
      bit allowed;
      q = pop_queue;
      if (!eligible_at_choice[q] || (break_check == "pop" && count_pops == 100))
        fail($sformatf("pop of queue %0d, which was not eligible since the previous pop", q));
      eligible_since_pop = 0;
      allowed = choice_cores != 0;
      if (!allowed && choice_cycle - config_changed > 8)
        fail($sformatf("pop of queue %0d, in the mask of no core that could take a burst", q));
      pop_due.push_back(cycle + POP_LATENCY);
      if (queue_flows[q].size() > 0) begin
        int index;
        index = queue_flows[q].pop_front();
        flow_state[index] = F_POPPED;
        popped_eligible[index] = queue_eligible;
        popped_cycle[index] = cycle;
        popped_choice[index] = choice_cycle;
        popped_stable[index] = choice_cycle - eligible_changed > CHOICE_SETTLE && choice_cycle - config_changed > CONFIG_SETTLE;
        pop_result.push_back(index);
      end else
        pop_result.push_back(-1 - q);
      count_pops++;
    end
  endtask

  // Flow engine port
  task automatic check_flow_engine();
    if (asm_valid && asm_ready) begin
      int index;
      int core;
      index = -1;
      for (int i = 0; i < FLOWS; i++)
        if (flow_number[i] == asm_flow)
          index = i;
      if (index < 0)
        fail($sformatf("request for flow %0d that does not exist", asm_flow));
      else if (!asm_op) begin
        // dispatch of the flow just popped, to a live core with room and no burst
        core = asm_core;
        if (core / 4 != LINK)
          fail($sformatf("dispatch to core %0d, not on link %0d", core, LINK));
        core = core % 4;
        if (flow_state[index] != F_POPPED)
          fail($sformatf("dispatch of flow %0d that this assembler did not pop", asm_flow));
        if (preparing(core) || (break_check == "prepare" && count_dispatches == 50))
          fail($sformatf("dispatch to core %0d while its burst is in preparation", core));
        if ((!core_live[core] || !core_room[core]) && popped_choice[index] - config_changed > 8)
          fail($sformatf("dispatch to core %0d that is not live or has no room", core));
        if (!in_mask(core, flow_queue[index]) && popped_choice[index] - config_changed > 8)
          fail($sformatf("dispatch of queue %0d to core %0d, which does not serve it", flow_queue[index], core));
        check_priority(core, index);
        start_burst(core, index);
        count_dispatches++;
      end else begin
        // write-back only when more, with the next pointer of the k-th event
        int b;
        b = -1;
        for (int c = 0; c < 4; c++)
          if (core_prepared[c] >= 0 && burst_flow[core_prepared[c]] == index)
            b = core_prepared[c];
        if (b < 0 || !burst_more[b] || burst_written_back[b])
          fail($sformatf("write-back of flow %0d with no burst that owes one", asm_flow));
        else begin
          int expected_head;
          expected_head = flow_events[index][0] + (break_check == "writeback" && count_writebacks == 20 ? 1 : 0);
          if (!burst_walked[b])
            fail($sformatf("write-back of flow %0d before its walk reached event %0d", asm_flow, burst_count[b]));
          if (asm_head != expected_head)
            fail($sformatf("write-back of flow %0d sets head %0d, expected %0d", asm_flow, asm_head, expected_head));
          burst_written_back[b] = 1;
          count_writebacks++;
        end
      end
    end
  endtask

  // The queue must be at the top eligible level of the core, when nothing changed lately
  task automatic check_priority(input int core, input int index);
    int top;
    int q;
    q = flow_queue[index];
    top = -1;
    if (!popped_stable[index] || config_changed >= popped_choice[index])
      return;
    for (int i = 0; i < 64; i++)
      if (in_mask(core, i) && popped_eligible[index][i] && priority_of(i) > top)
        top = priority_of(i);
    if (priority_of(q) != top) begin
      string eligible;
      eligible = "";
      for (int i = 0; i < 64; i++)
        if (in_mask(core, i) && popped_eligible[index][i])
          eligible = {eligible, $sformatf(" %0d:%0d", i, priority_of(i))};
      for (int c = 0; c < 4; c++) begin
        int level;
        level = -1;
        for (int i = 0; i < 64; i++)
          if (in_mask(c, i) && popped_eligible[index][i] && priority_of(i) > level)
            level = priority_of(i);
        eligible = {eligible, $sformatf("; core %0d top level %0d", c, level)};
      end
      fail($sformatf("core %0d served queue %0d at priority %0d, chosen at cycle %0d and popped at %0d, while these queues:priorities of its mask were eligible:%s",
                     core, q, priority_of(q), popped_choice[index], popped_cycle[index], eligible));
    end
    count_priority_checks++;
  endtask

  bit [63:0] popped_eligible [0:FLOWS-1];
  bit popped_stable [0:FLOWS-1];
  int popped_cycle [0:FLOWS-1];
  int popped_choice [0:FLOWS-1];
  int eligible_changed = 0;

  function automatic void start_burst(input int core, input int index);
    int k;
    int b;
    b = next_burst;
    next_burst = (next_burst + 1) % BURSTS;
    k = flow_events[index].size() > 8 ? 8 : flow_events[index].size();
    burst_flow[b] = index;
    burst_core[b] = core;
    burst_count[b] = k;
    burst_more[b] = flow_events[index].size() > 8;
    burst_slots[b].delete();
    for (int i = 0; i < k; i++)
      burst_slots[b].push_back(flow_events[index].pop_front());
    burst_frames[b] = 0;
    burst_reads[b] = 0;
    burst_walked[b] = 0;
    burst_walked_seen[b] = 0;
    burst_written_back[b] = 0;
    burst_data_back[b] = 0;
    burst_bound[b] = 0;
    burst_ready_since[b] = -1;
    reads_of_others[b] = 0;
    burst_for_idle_core[b] = core_owed[core].size() == 0;
    core_prepared[core] = b;
    core_owed[core].push_back(b);
    flow_state[index] = F_BOUND;
    response_due.push_back(cycle + RESPONSE_LATENCY);
    response_burst.push_back(b);
  endfunction

  // In-flight record written in the cycle of the response
  task automatic check_bind();
    int b;
    int core;
    b = resp_valid ? response_burst_now : -1;
    if (bind_valid != resp_valid)
      fail($sformatf("bind_valid %0d in a cycle with dispatch response %0d", bind_valid, resp_valid));
    else if (bind_valid) begin
      core = burst_core[b];
      if (bind_core != core[1:0] || bind_flow != flow_number[burst_flow[b]][12:0] ||
          bind_first != burst_slots[b][0][12:0] || bind_count != burst_count[b][3:0])
        fail($sformatf("bind core %0d flow %0d first %0d count %0d, expected %0d %0d %0d %0d",
                       bind_core, bind_flow, bind_first, bind_count, core,
                       flow_number[burst_flow[b]], burst_slots[b][0], burst_count[b]));
      burst_tag[b] = bind_tag[13*core +: 13];
      burst_bound[b] = 1;
      burst_ready_since[b] = cycle;
      records_used[core]++;
      generation[core] = (generation[core] + 1) % 16;
    end
  endtask

  int response_burst_now = -1;

  // Store reads follow the walk, and a new burst's first read waits behind few others
  int read_request_start = 0;
  bit read_open = 0;

  task automatic check_reads();
    // a request that was already presented when a core became ready goes first
    if (read_valid && !read_open)
      read_request_start = cycle;
    read_open = read_valid && !read_ready;
    if (read_valid && read_ready) begin
      int b;
      b = -1;
      for (int c = 0; c < 4; c++) begin
        int i;
        i = core_prepared[c];
        if (i >= 0 && burst_bound[i] && burst_reads[i] < burst_count[i] &&
            burst_slots[i][burst_reads[i]] == read_slot && burst_ready_since[i] >= 0)
          b = i;
      end
      if (b < 0)
        fail($sformatf("read of slot %0d that no burst walk has reached", read_slot));
      else begin
        for (int c = 0; c < 4; c++) begin
          int i;
          i = core_prepared[c];
          if (i >= 0 && i != b && burst_ready_since[i] >= 0 && burst_reads[i] == 0 && burst_for_idle_core[i] &&
              read_request_start > burst_ready_since[i]) begin
            reads_of_others[i]++;
            if (reads_of_others[i] > reads_waited_max)
              reads_waited_max = reads_of_others[i];
            if (reads_of_others[i] > (break_check == "alternate" ? 0 : 3))
              fail($sformatf("first read for idle core %0d waited behind %0d reads of other cores", c, reads_of_others[i]));
          end
        end
        burst_reads[b]++;
        burst_ready_since[b] = -1;
      end
      read_due.push_back(cycle + READ_LATENCY);
      read_slot_q.push_back(read_slot);
      read_tag_q.push_back(read_tag);
      count_reads++;
    end
  endtask

  // A read returned: the next event of that burst may be read
  function automatic void read_returned(input int slot);
    for (int c = 0; c < 4; c++) begin
      int b;
      b = core_prepared[c];
      if (b >= 0 && burst_data_back[b] < burst_reads[b] && burst_slots[b][burst_data_back[b]] == slot) begin
        burst_data_back[b]++;
        if (burst_reads[b] < burst_count[b])
          burst_ready_since[b] = cycle + 1;
        if (burst_data_back[b] == burst_count[b])
          burst_walked[b] = 1;
      end
    end
  endfunction

  task automatic check_walked();
    if (walked_valid) begin
      int core;
      int b;
      core = walked_core;
      b = core_prepared[core];
      if (b < 0 || !burst_walked[b] || burst_walked_seen[b])
        fail($sformatf("walked for core %0d with no walk that just reached its last event", core));
      else if (walked_last != burst_slots[b][burst_count[b] - 1] + (break_check == "walked" ? 1 : 0))
        fail($sformatf("walked_last %0d for core %0d, expected %0d", walked_last, core,
                       burst_slots[b][burst_count[b] - 1] + (break_check == "walked" ? 1 : 0)));
      else
        burst_walked_seen[b] = 1;
    end
  endtask

  // Frames: header, then the k events in order, at most two per core ahead of the serializer
  task automatic check_frames();
    if (frame_valid && frame_ready) begin
      int core;
      int b;
      core = frame_core;
      b = core_owed[core].size() > 0 ? core_owed[core][0] : -1;
      if (fifo_core.size() >= FIFO_DEPTH)
        fail("frame taken with the frame FIFO full");
      if (!core_live[core] && cycle - down_since > (break_check == "down" ? 0 : DROP_LIMIT))
        fail($sformatf("frame for core %0d %0d cycles after it went down", core, cycle - down_since));
      if (b < 0 || !burst_bound[b])
        fail($sformatf("frame for core %0d with no burst", core));
      else begin
        if (burst_frames[b] == 0) begin
          logic [15:0] expected;
          expected = {3'(burst_count[b] - 1), 13'(burst_tag[b])};
          if (break_check == "header" && count_frames >= 30)
            expected = ~expected;
          if (frame_kind != 0)
            fail($sformatf("core %0d burst starts with an event frame, not a header", core));
          else if (break_check == "count" && count_frames >= 30)
            expected[15:13] = expected[15:13] + 3'd1;
          if (frame_kind == 0 && frame_payload[15:0] != expected)
            fail($sformatf("header for core %0d has count-1 %0d tag %h, expected %0d %h", core,
                           frame_payload[15:13], frame_payload[12:0], expected[15:13], expected[12:0]));
        end else begin
          int slot;
          slot = burst_slots[b][burst_frames[b] - 1];
          if (frame_kind != 1)
            fail($sformatf("core %0d sends a header in the middle of a burst", core));
          else if (frame_payload != store_data[slot][127:0])
            fail($sformatf("event frame %0d of core %0d is not slot %0d", burst_frames[b], core, slot));
          if (burst_frames[b] > burst_data_back[b])
            fail($sformatf("event frame of core %0d before its store read returned", core));
          if (burst_frames[b] == burst_count[b]) begin
            if (!burst_walked_seen[b] || break_check == "last")
              fail($sformatf("last event frame of core %0d before walked", core));
            if (burst_more[b] && !burst_written_back[b])
              fail($sformatf("last event frame of core %0d before its write-back was accepted", core));
          end
          count_events++;
        end
        burst_frames[b]++;
        if (burst_frames[b] == burst_count[b] + 1) begin
          host_due.push_back(cycle + 20 + rnd(200));
          host_flow.push_back(burst_flow[b]);
          host_core.push_back(core);
          void'(core_owed[core].pop_front());
          if (core_prepared[core] == b)
            core_prepared[core] = -1;
          for (int i = 0; i < burst_count[b]; i++)
            free_slots.push_back(burst_slots[b][i]);
          count_bursts_done++;
        end
      end
      sent_frames[core]++;
      fifo_core.push_back(core);
      fifo_kind.push_back(frame_kind);
      if (sent_frames[core] - taken_count[core] > frames_outstanding_max)
        frames_outstanding_max = sent_frames[core] - taken_count[core];
      if (sent_frames[core] - taken_count[core] > (break_check == "outstanding" ? 1 : 2))
        fail($sformatf("core %0d has %0d frames ahead of the serializer", core,
                       sent_frames[core] - taken_count[core]));
      count_frames++;
    end
  endtask

  // Idle once nothing is prepared or owed
  int idle_low_quiet = 0;

  task automatic check_idle();
    bit busy;
    busy = 0;
    for (int c = 0; c < 4; c++)
      if (preparing(c) || (owes_frames(c) && core_live[c]))
        busy = 1;
    if (busy && idle)
      fail("idle while a burst is in preparation or owes frames");
    for (int i = 0; i < FLOWS; i++)
      if (flow_state[i] == F_POPPED)
        busy = 1;
    if (!busy && pop_due.size() == 0 && !idle && !pop_valid && !asm_valid)
      idle_low_quiet++;
    else
      idle_low_quiet = 0;
    if (idle_low_quiet > 64)
      fail("idle low with nothing prepared or owed");
  endtask

  // Models of the units around the assembler, one step a cycle
  task automatic model_step();
    // pop results
    pop_done = 0;
    pop_empty = 0;
    if (pop_due.size() > 0 && pop_due[0] == cycle + 1) begin
      int result;
      void'(pop_due.pop_front());
      result = pop_result.pop_front();
      pop_done = 1;
      if (result < 0) begin
        pop_empty = 1;
        pop_flow = 13'(rnd(SLOTS));
        count_empty_pops++;
      end else begin
        pop_flow = flow_number[result][12:0];
      end
    end

    // dispatch responses
    resp_valid = 0;
    response_burst_now = -1;
    if (response_due.size() > 0 && response_due[0] == cycle + 1) begin
      int b;
      void'(response_due.pop_front());
      b = response_burst.pop_front();
      resp_valid = 1;
      resp_head = burst_slots[b][0][12:0];
      resp_count = burst_count[b][3:0];
      resp_more = burst_more[b];
      response_burst_now = b;
    end

    // store reader, with responses for the other assemblers in between
    data_valid = 0;
    if (read_due.size() > 0 && read_due[0] == cycle + 1) begin
      int slot;
      void'(read_due.pop_front());
      slot = read_slot_q.pop_front();
      data_valid = 1;
      data_port = 2'(LINK);
      data_tag = 6'(read_tag_q.pop_front());
      data_event = store_data[slot];
      data_next = 13'(store_next[slot]);
      read_returned(slot);
    end else if (chance(p_noise)) begin
      data_valid = 1;
      data_port = 2'(LINK + 1 + rnd(3));
      data_tag = 6'(rnd(64));
      data_event = {5{32'(rnd(1 << 30))}};
      data_next = 13'(rnd(SLOTS));
    end

    // serializer takes frames from the core slots, round robin
    if (fifo_core.size() > 0) begin
      slot_frames[fifo_core.pop_front()]++;
      void'(fifo_kind.pop_front());
    end
    if (serializer_busy > 0)
      serializer_busy--;
    else
      for (int i = 0; i < 4; i++) begin
        int c;
        c = (serializer_next + i) % 4;
        if (serializer_busy == 0 && slot_frames[c] > 0) begin
          slot_frames[c]--;
          taken_count[c]++;
          taken_due.push_back(cycle + TAKEN_DELAY);
          taken_core.push_back(c);
          serializer_busy = rnd(6);
          serializer_next = (c + 1) % 4;
        end
      end
    while (taken_due.size() > 0 && taken_due[0] <= cycle) begin
      int c;
      void'(taken_due.pop_front());
      c = taken_core.pop_front();
      taken_seen[c] = (taken_seen[c] + 1) % 4;
    end
    for (int c = 0; c < 4; c++)
      frames_taken[2*c +: 2] = 2'(taken_seen[c] ^ (taken_seen[c] >> 1));

    // host completes bursts
    while (host_due.size() > 0 && host_due[0] <= cycle) begin
      int index;
      int c;
      void'(host_due.pop_front());
      index = host_flow.pop_front();
      c = host_core.pop_front();
      records_used[c]--;
      if (flow_events[index].size() > 0)
        list_flow(index);
      else
        flow_state[index] = F_IDLE;
    end

    // in-flight records and tags
    for (int c = 0; c < 4; c++) begin
      core_room[c] = records_used[c] < records_limit[c];
      bind_tag[13*c +: 13] = tag_of(c);
    end

    if (!agent_on)
      return;

    // new events, and pops by the other assemblers
    if (enqueue_on && chance(p_enqueue))
      enqueue_event(rnd(FLOWS));
    if (chance(p_steal)) begin
      int q;
      q = rnd(12);
      if (queue_flows[q].size() > 0) begin
        int index;
        index = queue_flows[q].pop_front();
        flow_state[index] = F_AWAY;
        away_flows.push_back(index);
      end
    end
    if (away_flows.size() > 0 && chance(p_steal)) begin
      int index;
      index = away_flows.pop_front();
      if (flow_events[index].size() > 0)
        list_flow(index);
      else
        flow_state[index] = F_IDLE;
    end

    // eligibility, handshakes
    begin
      bit [63:0] eligible;
      for (int q = 0; q < 64; q++)
        eligible[q] = queue_flows[q].size() > 0;
      if (eligible != queue_eligible)
        eligible_changed = cycle;
      queue_eligible = eligible;
    end
    pop_ready = chance(p_ready);
    asm_ready = chance(p_ready);
    read_ready = chance(p_ready);
    frame_ready = fifo_core.size() < FIFO_DEPTH && chance(p_frame_ready);
  endtask

  int away_flows [$];

  always @(negedge clk)
    if (!reset)
      model_step();

  task automatic step();
    @(negedge clk);
    #1;
  endtask

  // Queue masks and priorities
  task automatic configure(input int variant);
    for (int q = 0; q < 64; q++)
      queue_priority[2*q +: 2] = 2'(rnd(4));
    for (int c = 0; c < 4; c++)
      for (int q = 0; q < 64; q++)
        queue_mask[64*c + q] = variant == 0 ? 1'b1 : 1'(chance(40));
    for (int c = 0; c < 4; c++) begin
      records_limit[c] = 1 + rnd(8);
      // every queue in use is served by some core
    end
    for (int i = 0; i < FLOWS; i++)
      if (!queue_mask[64*(i % 4) + flow_queue[i]])
        queue_mask[64*(i % 4) + flow_queue[i]] = 1;
    config_changed = cycle;
  endtask

  task automatic run(input string name, input int cycles, input int variant);
    int bursts;
    int frames;
    bursts = count_bursts_done;
    frames = count_frames;
    configure(variant);
    agent_on = 1;
    repeat (cycles) step();
    $display("burst_assembler: %s: %0d bursts, %0d frames", name, count_bursts_done - bursts, count_frames - frames);
    if (count_bursts_done - bursts < cycles / 100)
      fail($sformatf("%s: only %0d bursts in %0d cycles", name, count_bursts_done - bursts, cycles));
  endtask

  // Stop new events and let every burst finish
  task automatic drain(input string name);
    int limit;
    bit busy;
    enqueue_on = 0;
    limit = 0;
    do begin
      step();
      busy = 0;
      for (int c = 0; c < 4; c++)
        if (core_prepared[c] >= 0 || owes_frames(c) || records_used[c] > 0)
          busy = 1;
      for (int i = 0; i < FLOWS; i++)
        if (flow_events[i].size() > 0 || flow_state[i] == F_AWAY)
          busy = 1;
      if (++limit > 200000)
        fail($sformatf("%s: bursts do not drain", name));
    end while (busy);
    repeat (40) step();
    if (!idle)
      fail($sformatf("%s: idle low after every burst finished", name));
    enqueue_on = 1;
  endtask

  int down_since = 0;
  bit reset_last = 1;
  int count_drops = 0;
  int count_returned_bursts = 0;

  // Take every core of the link down in mid traffic, then return what was not sent
  task automatic drop_link();
    int limit;
    bit busy;
    core_live = 0;
    down_since = cycle;
    config_changed = cycle;
    limit = 0;
    do begin
      step();
      busy = !idle;
      for (int c = 0; c < 4; c++)
        if (preparing(c))
          busy = 1;
      if (++limit > 5000)
        fail("assembler not idle 5000 cycles after its cores went down");
    end while (busy);
    repeat (DROP_LIMIT + 4) step();

    // return every burst that still owes frames to the head of its flow
    for (int c = 0; c < 4; c++) begin
      while (core_owed[c].size() > 0) begin
        int b;
        int index;
        b = core_owed[c].pop_back();
        index = burst_flow[b];
        if (flow_events[index].size() > 0)
          store_next[burst_slots[b][burst_count[b] - 1]] = flow_events[index][0];
        for (int i = burst_count[b] - 1; i >= 0; i--)
          flow_events[index].push_front(burst_slots[b][i]);
        if (flow_state[index] == F_BOUND)
          list_flow(index);
        records_used[c]--;
        count_returned_bursts++;
      end
      core_prepared[c] = -1;
    end
    repeat (20) step();
    core_live = 4'hF;
    config_changed = cycle;
    count_drops++;
  endtask

  // Reset in mid traffic: every burst, list and record is forgotten
  // Reset when the link holds frames, or when it holds none
  task automatic reset_all(input bit with_frames);
    int limit;
    bit held;
    limit = 0;
    do begin
      step();
      held = fifo_core.size() > 0;
      for (int c = 0; c < 4; c++)
        if (slot_frames[c] > 0 || taken_seen[c] != taken_count[c] % 4)
          held = 1;
      limit++;
    end while (held != with_frames && limit < 10000);
    if (held != with_frames)
      fail($sformatf("the link never %s frames to reset against", with_frames ? "held" : "emptied its"));
    agent_on = 0;
    reset = 1;
    pop_done = 0;
    resp_valid = 0;
    data_valid = 0;
    // the link ends its sessions and discards the frames it holds, counting them as taken
    while (fifo_core.size() > 0) begin
      slot_frames[fifo_core.pop_front()]++;
      void'(fifo_kind.pop_front());
    end
    for (int c = 0; c < 4; c++) begin
      while (slot_frames[c] > 0) begin
        slot_frames[c]--;
        taken_count[c]++;
        taken_due.push_back(cycle + TAKEN_DELAY);
        taken_core.push_back(c);
      end
      core_prepared[c] = -1;
      core_owed[c].delete();
      records_used[c] = 0;
    end
    repeat (3) step();
    for (int q = 0; q < 64; q++)
      queue_flows[q].delete();
    free_slots.delete();
    for (int s = 0; s < SLOTS; s++)
      free_slots.push_back(s);
    for (int i = 0; i < FLOWS; i++) begin
      flow_events[i].delete();
      flow_state[i] = F_IDLE;
    end
    away_flows.delete();
    pop_due.delete();
    pop_result.delete();
    response_due.delete();
    response_burst.delete();
    read_due.delete();
    read_slot_q.delete();
    read_tag_q.delete();
    host_due.delete();
    host_flow.delete();
    host_core.delete();
    reset = 0;
    config_changed = cycle;
    repeat (4) step();
    agent_on = 1;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      rng_state = rng_state ^ longint'(seed) * 64'd6364136223846793005;
    else
      seed = 0;
    void'($value$plusargs("break=%s", break_check));
    void'($value$plusargs("case=%s", test_case));
    $display("burst_assembler: seed %0d%s", seed, break_check != "" ? {", deliberately broken check ", break_check} : "");
    for (int s = 0; s < SLOTS; s++) begin
      free_slots.push_back(s);
      store_next[s] = 0;
    end
    for (int i = 0; i < FLOWS; i++) begin
      flow_number[i] = i < 8 ? i : 100 + 37 * i;
      flow_queue[i] = (i * 7) % 12;
      flow_state[i] = F_IDLE;
    end
    for (int c = 0; c < 4; c++) begin
      records_used[c] = 0;
      records_limit[c] = 8;
      generation[c] = c;
      core_prepared[c] = -1;
      taken_count[c] = 0;
      taken_seen[c] = 0;
      sent_frames[c] = 0;
      slot_frames[c] = 0;
    end
    repeat (4) step();
    reset = 0;
    power_on_reset = 0;
    repeat (4) step();

    // core reset while the link holds frames of the assembler
    if (test_case == "reset") begin
      run("before core reset", 5000, 0);
      reset_all(1);
      run("after core reset with frames held", 10000, 1);
      drain("drain after core reset");
      step();
      $display("PASS burst_assembler_reset: %0d bursts in %0d cycles", count_bursts_done, cycle);
      $finish;
    end

    run("every core serves every queue", 20000, 0);
    drain("first drain");
    run("random masks and priorities", 20000, 1);
    p_enqueue = 80;
    run("deep flows, write-backs", 20000, 1);
    p_enqueue = 30;
    p_ready = 40;
    p_frame_ready = 30;
    run("slow ports", 20000, 1);
    p_ready = 80;
    p_frame_ready = 90;

    // pops that find the queue emptied by another assembler
    p_steal = 15;
    run("other assemblers popping", 10000, 1);
    p_steal = 2;

    // link drops with bursts at every stage
    for (int i = 0; i < 6; i++) begin
      repeat (1000 + rnd(2000)) step();
      drop_link();
    end
    $display("burst_assembler: %0d link drops, %0d unsent bursts returned", count_drops, count_returned_bursts);

    // reset in mid traffic, once the link holds no frame
    repeat (1000) step();
    reset_all(0);
    run("after mid-traffic reset", 10000, 1);
    drain("final drain");

    $display("burst_assembler: %0d pops (%0d empty), %0d dispatches, %0d write-backs, %0d reads",
             count_pops, count_empty_pops, count_dispatches, count_writebacks, count_reads);
    $display("burst_assembler: %0d frames (%0d events) in %0d bursts, %0d priority checks",
             count_frames, count_events, count_bursts_done, count_priority_checks);
    $display("burst_assembler: a first read for an idle core waited behind at most %0d reads, at most %0d frames ahead of the serializer",
             reads_waited_max, frames_outstanding_max);
    step();
    if (break_check != "")
      $display("FAIL burst_assembler: broken check %s was not caught", break_check);
    else
      $display("PASS burst_assembler: %0d bursts in %0d cycles", count_bursts_done, cycle);
    $finish;
  end

endmodule

`default_nettype wire

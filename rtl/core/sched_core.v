// Scheduler core
`default_nettype none

module sched_core (
    input  wire          clk,
    input  wire          reset_next,
    input  wire          power_on_reset,

    input  wire [3:0]    ingress_valid,
    input  wire [511:0]  ingress_data,
    output wire [3:0]    ingress_pop,

    input  wire [3:0]    completion_valid,
    input  wire [7:0]    completion_core,
    input  wire [51:0]   completion_tag,
    output wire [3:0]    completion_pop,

    output wire [3:0]    frame_valid,
    input  wire [3:0]    frame_ready,
    output wire [3:0]    frame_kind,
    output wire [7:0]    frame_core,
    output wire [511:0]  frame_payload,
    input  wire [31:0]   frames_taken,
    input  wire [3:0]    frame_fifo_empty,

    input  wire [3:0]    session_up,
    input  wire [3:0]    session_down,
    output reg  [3:0]    grant,
    output wire [23:0]   epoch,
    output wire [63:0]   orphan,

    input  wire          bridge_request,
    output wire          bridge_acknowledge,
    input  wire          bridge_write,
    input  wire [11:0]   bridge_address,
    input  wire [31:0]   bridge_write_data,
    output wire [31:0]   bridge_read_data,

    output wire          sram_command_valid,
    input  wire          sram_command_ready,
    output wire          sram_command_write,
    output wire [16:0]   sram_command_event,
    output wire [3:0]    sram_command_index,
    output wire          sram_buffer_write,
    output wire [3:0]    sram_buffer_index,
    output wire [143:0]  sram_buffer_data,
    input  wire          sram_result_valid,
    input  wire [143:0]  sram_result_data,
    output wire          sram_result_pop,
    input  wire          sram_path_reset,
    input  wire          sram_calibrated,
    input  wire          sram_calibration_failed,
    input  wire [3:0]    sram_read_latency,

    input  wire [3:0]    link_counter_request,
    input  wire [147:0]  link_counter_item,
    output wire [3:0]    link_counter_acknowledge,

    output wire          interrupt
);

    // Configuration
    wire         reg_valid;
    wire         reg_ready;
    wire         reg_write;
    wire [11:0]  reg_address;
    wire [31:0]  reg_write_data;
    wire [31:0]  registers_read_data;
    wire [31:0]  link_read_data;
    wire [127:0] queue_priority;
    wire [1023:0] queue_mask;
    wire [63:0]  inflight_limit;
    wire [13:0]  spill_threshold;
    wire [13:0]  refill_threshold;
    wire         profile_write;
    wire [2:0]   profile_number;
    wire [24:0]  profile_data;
    wire         queue_profile_write;
    wire [2:0]   queue_profile_word;
    wire [23:0]  queue_profile_data;
    wire [13:0]  slot_limit;
    wire [13:0]  shaped_events;
    wire         above_limit;
    wire         shaper_hold;
    wire [63:0]  orphan_served;

    // Copy the core reset beside each unit. Every copy loads the input of
    // the core reset register in the I/O ring, so it equals that register in
    // every cycle, and the long route from that register ends at a register
    // here instead of running through a unit's handshake logic.
    localparam integer RESET_COPIES = 19;

    reg [RESET_COPIES-1:0] unit_reset;

    genvar copy;
    generate
        for (copy = 0; copy < RESET_COPIES; copy = copy + 1) begin : reset_copy
            (* keep *)
            always @(posedge clk or posedge power_on_reset)
                if (power_on_reset)
                    unit_reset[copy] <= 1'b1;
                else
                    unit_reset[copy] <= reset_next;
        end
    endgenerate

    wire reset_bridge     = unit_reset[0];
    wire reset_links      = unit_reset[1];
    wire reset_store      = unit_reset[2];
    wire reset_reader     = unit_reset[3];
    wire reset_ingress    = unit_reset[4];
    wire reset_spill      = unit_reset[5];
    wire reset_enqueue    = unit_reset[6];
    wire reset_lists      = unit_reset[7];
    wire reset_flows      = unit_reset[8];
    wire reset_grant      = unit_reset[9];
    wire reset_sessions   = unit_reset[10];
    wire reset_inflight   = unit_reset[11];
    wire reset_completion = unit_reset[12];
    wire reset_registers  = unit_reset[13];
    wire [3:0] reset_assembler = unit_reset[17:14];
    wire reset_completion_input = unit_reset[18];

    register_bridge_core bridge (
        .clk                (clk),
        .reset              (reset_bridge),
        .request            (bridge_request),
        .acknowledge        (bridge_acknowledge),
        .request_write      (bridge_write),
        .request_address    (bridge_address),
        .request_write_data (bridge_write_data),
        .request_read_data  (bridge_read_data),
        .reg_valid          (reg_valid),
        .reg_ready          (reg_ready),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_read_data      (registers_read_data | link_read_data)
    );

    // Slots, store and next pointers
    wire         alloc_valid;
    wire [12:0]  alloc_slot;
    wire         alloc_take;
    wire         free_valid;
    wire         free_ready;
    wire [12:0]  free_first;
    wire [12:0]  free_last;
    wire [3:0]   free_count;
    wire         link_write;
    wire [12:0]  link_write_slot;
    wire [12:0]  link_write_next;
    wire         walk_read;
    wire [12:0]  walk_slot;
    wire [12:0]  walk_next;
    wire [13:0]  free_slots;

    link_memory links (
        .clk             (clk),
        .reset           (reset_links),
        .alloc_valid     (alloc_valid),
        .alloc_slot      (alloc_slot),
        .alloc_take      (alloc_take),
        .free_valid      (free_valid),
        .free_ready      (free_ready),
        .free_first      (free_first),
        .free_last       (free_last),
        .free_count      (free_count),
        .link_write      (link_write),
        .link_write_slot (link_write_slot),
        .link_write_next (link_write_next),
        .walk_read       (walk_read),
        .walk_slot       (walk_slot),
        .walk_next       (walk_next),
        .free_slots      (free_slots)
    );

    wire         store_write;
    wire [12:0]  store_write_slot;
    wire [143:0] store_write_data;
    wire         store_read;
    wire [12:0]  store_read_slot;
    wire         store_read_valid;
    wire [152:0] store_read_word;

    event_store store (
        .clk              (clk),
        .reset            (reset_store),
        .store_write      (store_write),
        .store_write_slot (store_write_slot),
        .store_write_data (store_write_data),
        .store_read       (store_read),
        .store_read_slot  (store_read_slot),
        .store_read_valid (store_read_valid),
        .store_read_word  (store_read_word)
    );

    wire [3:0]   read_valid;
    wire [3:0]   read_ready;
    wire [51:0]  read_slot;
    wire [23:0]  read_tag;
    wire         data_valid;
    wire [1:0]   data_port;
    wire [5:0]   data_tag;
    wire [143:0] data_event;
    wire [12:0]  data_next;
    wire         data_corrected;
    wire         data_uncorrectable;

    store_reader reader (
        .clk                (clk),
        .reset              (reset_reader),
        .read_valid         (read_valid),
        .read_ready         (read_ready),
        .read_slot          (read_slot),
        .read_tag           (read_tag),
        .data_valid         (data_valid),
        .data_port          (data_port),
        .data_tag           (data_tag),
        .data_event         (data_event),
        .data_next          (data_next),
        .data_corrected     (data_corrected),
        .data_uncorrectable (data_uncorrectable),
        .store_read         (store_read),
        .store_read_slot    (store_read_slot),
        .store_read_valid   (store_read_valid),
        .store_read_word    (store_read_word),
        .walk_read          (walk_read),
        .walk_slot          (walk_slot),
        .walk_next          (walk_next)
    );

    // Ingress register slices. They cut the path from the ingress buffers'
    // block RAM through the enqueue choice back to the buffers' read
    // address, and keep their events across a core reset like the buffers
    // themselves. No event is taken during the reset or while the flow
    // table is being cleared.
    wire         flow_busy;
    wire         ingress_open = !flow_busy && !reset_ingress;
    wire [3:0]   slice_valid;
    wire [511:0] slice_data;
    wire [3:0]   slice_pop;
    wire [3:0]   slice_ready;

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : ingress
            register_slice #(
                .WIDTH (128)
            ) slice (
                .clk       (clk),
                .reset     (power_on_reset),
                .in_valid  (ingress_valid[link] && ingress_open),
                .in_ready  (slice_ready[link]),
                .in_data   (ingress_data[128*link+127:128*link]),
                .out_valid (slice_valid[link]),
                .out_ready (slice_pop[link]),
                .out_data  (slice_data[128*link+127:128*link])
            );

            assign ingress_pop[link] = ingress_valid[link] && ingress_open && slice_ready[link];
        end
    endgenerate

    // Spill between the ingress slices and the enqueue unit
    wire [3:0]   direct_valid;
    wire [511:0] direct_data;
    wire [3:0]   direct_pop;
    wire         refill_valid;
    wire [143:0] refill_data;
    wire         refill_pop;
    wire         mask_write_hold;
    wire [1:0]   spill_mode;
    wire [17:0]  spill_events;
    wire [14:0]  parking_used;
    wire         count_spilled;
    wire         count_refilled;
    wire         count_parked;
    wire         count_unparked;
    wire         count_restart;

    spill_unit spill (
        .clk              (clk),
        .reset            (reset_spill),
        .ingress_valid    (slice_valid),
        .ingress_data     (slice_data),
        .ingress_pop      (slice_pop),
        .direct_valid     (direct_valid),
        .direct_data      (direct_data),
        .direct_pop       (direct_pop),
        .refill_valid     (refill_valid),
        .refill_data      (refill_data),
        .refill_pop       (refill_pop),
        .free_slots       (free_slots),
        .spill_threshold  (spill_threshold),
        .refill_threshold (refill_threshold),
        .orphan           (orphan_served),
        .mask_write_hold  (mask_write_hold),
        .command_valid    (sram_command_valid),
        .command_ready    (sram_command_ready),
        .command_write    (sram_command_write),
        .command_event    (sram_command_event),
        .command_index    (sram_command_index),
        .buffer_write     (sram_buffer_write),
        .buffer_index     (sram_buffer_index),
        .buffer_data      (sram_buffer_data),
        .result_valid     (sram_result_valid),
        .result_data      (sram_result_data),
        .result_pop       (sram_result_pop),
        .path_reset       (sram_path_reset),
        .mode             (spill_mode),
        .events_held      (spill_events),
        .parking_used     (parking_used),
        .count_spilled    (count_spilled),
        .count_refilled   (count_refilled),
        .count_parked     (count_parked),
        .count_unparked   (count_unparked),
        .count_restart    (count_restart)
    );

    // Enqueue
    wire         enq_valid;
    wire         enq_ready;
    wire [12:0]  enq_flow;
    wire [5:0]   enq_queue;
    wire [12:0]  enq_slot;
    wire [3:0]   count_enqueued;

    enqueue_unit enqueue (
        .clk              (clk),
        .reset            (reset_enqueue),
        .ingress_valid    (direct_valid),
        .ingress_data     (direct_data),
        .ingress_pop      (direct_pop),
        .refill_valid     (refill_valid),
        .refill_data      (refill_data),
        .refill_pop       (refill_pop),
        .alloc_valid      (alloc_valid),
        .alloc_slot       (alloc_slot),
        .alloc_take       (alloc_take),
        .store_write      (store_write),
        .store_write_slot (store_write_slot),
        .store_write_data (store_write_data),
        .enq_valid        (enq_valid),
        .enq_ready        (enq_ready),
        .enq_flow         (enq_flow),
        .enq_queue        (enq_queue),
        .enq_slot         (enq_slot),
        .count_enqueued   (count_enqueued),
        .count_refilled   ()
    );

    // Ready lists
    wire [1:0]   append_valid;
    wire [25:0]  append_flow;
    wire [11:0]  append_queue;
    wire         append_space;
    wire [3:0]   pop_valid;
    wire [3:0]   pop_ready;
    wire [23:0]  pop_queue;
    wire [3:0]   pop_done;
    wire [12:0]  pop_flow;
    wire [3:0]   pop_empty;
    wire [63:0]  queue_eligible;
    wire         enq_shaped;
    wire [3:0]   resp_valid;
    wire [3:0]   resp_count;
    wire [5:0]   resp_queue;
    wire         held_add;
    wire [3:0]   held_sub;

    queue_lists lists (
        .clk            (clk),
        .reset          (reset_lists),
        .append_valid   (append_valid),
        .append_flow    (append_flow),
        .append_queue   (append_queue),
        .append_space   (append_space),
        .pop_valid      (pop_valid),
        .pop_ready      (pop_ready),
        .pop_queue      (pop_queue),
        .pop_done       (pop_done),
        .pop_flow       (pop_flow),
        .pop_empty           (pop_empty),
        .queue_eligible      (queue_eligible),
        .resp_valid          (resp_valid),
        .resp_count          (resp_count),
        .resp_queue          (resp_queue),
        .profile_write       (profile_write),
        .profile_number      (profile_number),
        .profile_data        (profile_data),
        .queue_profile_write (queue_profile_write),
        .queue_profile_word  (queue_profile_word),
        .queue_profile_data  (queue_profile_data),
        .slot_limit          (slot_limit),
        .spill_mode          (spill_mode),
        .held_add            (held_add),
        .held_sub            (held_sub),
        .enq_queue           (enq_queue),
        .enq_shaped          (enq_shaped),
        .orphan              (orphan_served),
        .link_orphan         (orphan),
        .held_events         (shaped_events),
        .above_limit         (above_limit),
        .hold                (shaper_hold)
    );

    // Flow engine
    wire [3:0]   asm_valid;
    wire [3:0]   asm_ready;
    wire [3:0]   asm_op;
    wire [51:0]  asm_flow;
    wire [15:0]  asm_core;
    wire [51:0]  asm_head;
    wire [12:0]  resp_head;
    wire         resp_more;
    wire         cpl_valid;
    wire         cpl_ready;
    wire         cpl_op;
    wire [12:0]  cpl_flow;
    wire [12:0]  cpl_first;
    wire [12:0]  cpl_last;
    wire [3:0]   cpl_count;
    wire         count_queue_mismatch;

    flow_engine flows (
        .clk                  (clk),
        .reset                (reset_flows),
        .enq_valid            (enq_valid),
        .enq_ready            (enq_ready),
        .enq_flow             (enq_flow),
        .enq_queue            (enq_queue),
        .enq_slot             (enq_slot),
        .enq_shaped           (enq_shaped),
        .asm_valid            (asm_valid),
        .asm_ready            (asm_ready),
        .asm_op               (asm_op),
        .asm_flow             (asm_flow),
        .asm_core             (asm_core),
        .asm_head             (asm_head),
        .resp_valid           (resp_valid),
        .resp_head            (resp_head),
        .resp_count           (resp_count),
        .resp_more            (resp_more),
        .resp_queue           (resp_queue),
        .cpl_valid            (cpl_valid),
        .cpl_ready            (cpl_ready),
        .cpl_op               (cpl_op),
        .cpl_flow             (cpl_flow),
        .cpl_first            (cpl_first),
        .cpl_last             (cpl_last),
        .cpl_count            (cpl_count),
        .link_write           (link_write),
        .link_write_slot      (link_write_slot),
        .link_write_next      (link_write_next),
        .append_valid         (append_valid),
        .append_flow          (append_flow),
        .append_queue         (append_queue),
        .append_space         (append_space),
        .busy                 (flow_busy),
        .held_add             (held_add),
        .held_sub             (held_sub),
        .count_queue_mismatch (count_queue_mismatch),
        .count_dispatch       (),
        .count_complete       (),
        .count_return         ()
    );

    // Sessions and drop recovery
    wire [15:0]  core_live;
    wire [3:0]   session_grant;

    // Grant no session while the flow table is still being cleared. The
    // grant is registered, because it crosses into the link clocks and a
    // gate in front of the synchronizers could glitch.
    always @(posedge clk)
        if (reset_grant)
            grant <= 4'd0;
        else
            grant <= flow_busy ? 4'd0 : session_grant;

    wire [3:0]   return_start;
    wire [3:0]   return_done;
    wire [3:0]   assembler_idle;

    link_sessions sessions (
        .clk              (clk),
        .reset            (reset_sessions),
        .power_on_reset   (power_on_reset),
        .session_up       (session_up),
        .session_down     (session_down),
        .frame_fifo_empty (frame_fifo_empty),
        .grant            (session_grant),
        .epoch            (epoch),
        .assembler_idle   (assembler_idle),
        .core_live        (core_live),
        .return_start     (return_start),
        .return_done      (return_done),
        .queue_mask       (queue_mask),
        .orphan           (orphan_served)
    );

    // Completion register slices. They cut the loop from the completion
    // FIFOs' read side at the link edges through the in-flight arbitration
    // and back. They keep their completions across a core reset like the
    // FIFOs themselves, and take none during the reset.
    wire [3:0]   completion_slice_valid;
    wire [3:0]   completion_slice_ready;
    wire [7:0]   completion_slice_core;
    wire [51:0]  completion_slice_tag;
    wire [3:0]   completion_slice_pop;

    generate
        for (link = 0; link < 4; link = link + 1) begin : completion_input
            register_slice #(
                .WIDTH (15)
            ) slice (
                .clk       (clk),
                .reset     (power_on_reset),
                .in_valid  (completion_valid[link] && !reset_completion_input),
                .in_ready  (completion_slice_ready[link]),
                .in_data   ({completion_core[2*link+1:2*link], completion_tag[13*link+12:13*link]}),
                .out_valid (completion_slice_valid[link]),
                .out_ready (completion_slice_pop[link]),
                .out_data  ({completion_slice_core[2*link+1:2*link], completion_slice_tag[13*link+12:13*link]})
            );

            assign completion_pop[link] = completion_valid[link] && completion_slice_ready[link] && !reset_completion_input;
        end
    endgenerate

    // In-flight lists
    wire         inflight_cpl_valid;
    wire         inflight_cpl_ready;
    wire         inflight_cpl_op;
    wire [12:0]  inflight_cpl_flow;
    wire [12:0]  inflight_cpl_first;
    wire [12:0]  inflight_cpl_last;
    wire [3:0]   inflight_cpl_count;
    wire [15:0]  core_room;
    wire [207:0] next_tag;
    wire [3:0]   bind_valid;
    wire [7:0]   bind_core;
    wire [51:0]  bind_flow;
    wire [51:0]  bind_first;
    wire [15:0]  bind_count;
    wire [3:0]   walked_valid;
    wire [7:0]   walked_core;
    wire [51:0]  walked_last;
    wire         count_stale;

    inflight_lists inflight (
        .clk              (clk),
        .reset            (reset_inflight),
        .inflight_limit   (inflight_limit),
        .core_room        (core_room),
        .next_tag         (next_tag),
        .bind_valid       (bind_valid),
        .bind_core        (bind_core),
        .bind_flow        (bind_flow),
        .bind_first       (bind_first),
        .bind_count       (bind_count),
        .walked_valid     (walked_valid),
        .walked_core      (walked_core),
        .walked_last      (walked_last),
        .completion_valid (completion_slice_valid),
        .completion_core  (completion_slice_core),
        .completion_tag   (completion_slice_tag),
        .completion_pop   (completion_slice_pop),
        .free_valid       (free_valid),
        .free_ready       (free_ready),
        .free_first       (free_first),
        .free_last        (free_last),
        .free_count       (free_count),
        .cpl_valid        (inflight_cpl_valid),
        .cpl_ready        (inflight_cpl_ready),
        .cpl_op           (inflight_cpl_op),
        .cpl_flow         (inflight_cpl_flow),
        .cpl_first        (inflight_cpl_first),
        .cpl_last         (inflight_cpl_last),
        .cpl_count        (inflight_cpl_count),
        .epoch            (epoch),
        .return_start     (return_start),
        .return_done      (return_done),
        .count_returned   (),
        .count_stale      (count_stale)
    );

    // Register the completion port, whose valid reached the table address
    // through the flow engine's arbitration in one cycle
    register_slice #(
        .WIDTH (44)
    ) completion_slice (
        .clk       (clk),
        .reset     (reset_completion),
        .in_valid  (inflight_cpl_valid),
        .in_ready  (inflight_cpl_ready),
        .in_data   ({inflight_cpl_op, inflight_cpl_flow, inflight_cpl_first, inflight_cpl_last, inflight_cpl_count}),
        .out_valid (cpl_valid),
        .out_ready (cpl_ready),
        .out_data  ({cpl_op, cpl_flow, cpl_first, cpl_last, cpl_count})
    );

    // Burst assemblers, one per link
    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : assembler
            burst_assembler #(
                .LINK (n)
            ) unit (
                .clk            (clk),
                .reset          (reset_assembler[n]),
                .power_on_reset (power_on_reset),
                .core_live      (core_live[4*n+3:4*n]),
                .core_room      (core_room[4*n+3:4*n]),
                .queue_mask     (queue_mask[256*n+255:256*n]),
                .queue_priority (queue_priority),
                .queue_eligible (queue_eligible),
                .pop_valid      (pop_valid[n]),
                .pop_ready      (pop_ready[n]),
                .pop_queue      (pop_queue[6*n+5:6*n]),
                .pop_done       (pop_done[n]),
                .pop_flow       (pop_flow),
                .pop_empty      (pop_empty[n]),
                .asm_valid      (asm_valid[n]),
                .asm_ready      (asm_ready[n]),
                .asm_op         (asm_op[n]),
                .asm_flow       (asm_flow[13*n+12:13*n]),
                .asm_core       (asm_core[4*n+3:4*n]),
                .asm_head       (asm_head[13*n+12:13*n]),
                .resp_valid     (resp_valid[n]),
                .resp_head      (resp_head),
                .resp_count     (resp_count),
                .resp_more      (resp_more),
                .bind_valid     (bind_valid[n]),
                .bind_core      (bind_core[2*n+1:2*n]),
                .bind_flow      (bind_flow[13*n+12:13*n]),
                .bind_first     (bind_first[13*n+12:13*n]),
                .bind_count     (bind_count[4*n+3:4*n]),
                .bind_tag       (next_tag[52*n+51:52*n]),
                .walked_valid   (walked_valid[n]),
                .walked_core    (walked_core[2*n+1:2*n]),
                .walked_last    (walked_last[13*n+12:13*n]),
                .read_valid     (read_valid[n]),
                .read_ready     (read_ready[n]),
                .read_slot      (read_slot[13*n+12:13*n]),
                .read_tag       (read_tag[6*n+5:6*n]),
                .data_valid     (data_valid),
                .data_port      (data_port),
                .data_tag       (data_tag),
                .data_event     (data_event),
                .data_next      (data_next),
                .frame_valid    (frame_valid[n]),
                .frame_ready    (frame_ready[n]),
                .frame_kind     (frame_kind[n]),
                .frame_core     (frame_core[2*n+1:2*n]),
                .frame_payload  (frame_payload[128*n+127:128*n]),
                .frames_taken   (frames_taken[8*n+7:8*n]),
                .idle           (assembler_idle[n])
            );
        end
    endgenerate

    // Registers and counters
    wire [3:0]  link_down;
    wire [17:0] held_events;

    assign link_down = {~|core_live[15:12], ~|core_live[11:8], ~|core_live[7:4], ~|core_live[3:0]};

    // Register the returned count, whose strobe comes out of the flow
    // engine's arbitration, before it reaches the counter's adder
    reg [3:0] returned_count;

    always @(posedge clk)
        returned_count <= (!reset_registers && cpl_valid && cpl_ready && cpl_op) ? cpl_count : 4'd0;
    assign held_events = 18'd8192 - {4'd0, free_slots} + spill_events;

    core_registers registers (
        .clk                     (clk),
        .reset                   (reset_registers),
        .power_on_reset          (power_on_reset),
        .reg_valid               (reg_valid),
        .reg_ready               (reg_ready),
        .reg_write               (reg_write),
        .reg_address             (reg_address),
        .reg_write_data          (reg_write_data),
        .reg_read_data           (registers_read_data),
        .queue_priority          (queue_priority),
        .queue_mask              (queue_mask),
        .inflight_limit          (inflight_limit),
        .spill_threshold         (spill_threshold),
        .refill_threshold        (refill_threshold),
        .profile_write           (profile_write),
        .profile_number          (profile_number),
        .profile_data            (profile_data),
        .queue_profile_write     (queue_profile_write),
        .queue_profile_word      (queue_profile_word),
        .queue_profile_data      (queue_profile_data),
        .slot_limit              (slot_limit),
        .shaped_events           (shaped_events),
        .above_limit             (above_limit),
        .shaper_hold             (shaper_hold),
        .interrupt_request       (interrupt),
        .free_slots              (free_slots),
        .orphan                  (orphan_served),
        .link_down               (link_down),
        .held_events             (held_events),
        .mask_write_hold         (mask_write_hold),
        .spill_mode              (spill_mode),
        .spill_events            (spill_events),
        .parking_used            (parking_used),
        .sram_calibrated         (sram_calibrated),
        .sram_calibration_failed (sram_calibration_failed),
        .sram_read_latency       (sram_read_latency),
        .count_enqueued          (count_enqueued),
        .count_refilled          (count_refilled),
        .count_spilled           (count_spilled),
        .count_corrected         (data_valid && data_corrected),
        .count_uncorrectable     (data_valid && data_uncorrectable),
        .count_mismatch          (count_queue_mismatch),
        .count_stale             (count_stale),
        .count_returned          (returned_count),
        .count_parked            (count_parked),
        .count_unparked          (count_unparked),
        .count_restart           (count_restart)
    );

    // Link counters and status, beside the core registers on the same bus
    link_counter_registers #(.COUNTERS(16)) link_registers (
        .clk             (clk),
        .power_on_reset  (power_on_reset),
        .reg_valid       (reg_valid),
        .reg_ready       (reg_ready),
        .reg_write       (reg_write),
        .reg_address     (reg_address),
        .read_data       (link_read_data),
        .link_request    (link_counter_request),
        .link_item       (link_counter_item),
        .link_acknowledge(link_counter_acknowledge)
    );

endmodule

`default_nettype wire

// Board-level testbench top
`timescale 1ps/1ps

module tb_top (
    input  wire        board_reset_n,
    input  wire [3:0]  link_rx_clk,
    input  wire [11:0] link_rx_data,
    output wire [3:0]  link_tx_clk,
    output wire [15:0] link_tx_data,
    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    input  wire [3:0]  qspi_out,
    input  wire [3:0]  qspi_drive,
    output wire [3:0]  qspi_in,
    output wire        irq_n,
    output wire [3:0]  status,
    output wire        sram_clk,
    output wire [18:0] sram_addr,
    output wire [35:0] sram_dq_seen,
    output wire [3:0]  sram_bw_n,
    output wire        sram_we_n,
    output wire        sram_ce1_n,
    output wire        sram_adv_ld,
    output wire        sram_oe_n,
    output wire        sram_cen_n,
    output wire        sram_zz,
    output wire        sram_data_edge,
    output wire [31:0] sram_access_count,
    output wire        sram_access_write,
    output wire [18:0] sram_access_address,
    output wire [35:0] sram_access_data,
    output wire [31:0] sram_violations,

    // Probes into the device, tied off when the build has none
    output wire [8:0]  probe_reset,
    output wire        probe_qspi_drive,
    output wire [63:0] probe_orphan,
    output wire [8:0]  probe_first_cycle,
    output wire [31:0] probe_reject_windows,
    output wire [31:0] probe_early_pops,
    output wire [3:0]  probe_grant
);
    // Drive the 25 MHz board oscillator
    reg osc_25m = 1'b0;
    always #20000 osc_25m = ~osc_25m;

    wire [35:0] sram_dq;
    wire [3:0]  qspi_io;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : qspi_pins
            assign qspi_io[i] = qspi_drive[i] ? qspi_out[i] : 1'bz;
        end
    endgenerate
    assign qspi_in = qspi_io;
    assign sram_dq_seen = sram_dq;

    mudgee_top dut (
        .osc_25m       (osc_25m),
        .board_reset_n (board_reset_n),
        .link_rx_clk   (link_rx_clk),
        .link_rx_data  (link_rx_data),
        .link_tx_clk   (link_tx_clk),
        .link_tx_data  (link_tx_data),
        .sram_clk      (sram_clk),
        .sram_addr     (sram_addr),
        .sram_dq       (sram_dq),
        .sram_bw_n     (sram_bw_n),
        .sram_we_n     (sram_we_n),
        .sram_ce1_n    (sram_ce1_n),
        .sram_adv_ld   (sram_adv_ld),
        .sram_oe_n     (sram_oe_n),
        .sram_cen_n    (sram_cen_n),
        .sram_zz       (sram_zz),
        .qspi_sck      (qspi_sck),
        .qspi_cs_n     (qspi_cs_n),
        .qspi_io       (qspi_io),
        .irq_n         (irq_n),
        .status        (status)
    );

    // Device output enables on sram_dq, known only through the probes
    wire [35:0] sram_device_drive;

    zbt_sram sram (
        .clk            (sram_clk),
        .cen_n          (sram_cen_n),
        .ce1_n          (sram_ce1_n),
        .adv_ld         (sram_adv_ld),
        .we_n           (sram_we_n),
        .oe_n           (sram_oe_n),
        .zz             (sram_zz),
        .bw_n           (sram_bw_n),
        .address        (sram_addr),
        .dq             (sram_dq),
        .device_drive   (sram_device_drive),
        .data_edge_next (sram_data_edge),
        .access_count   (sram_access_count),
        .access_write   (sram_access_write),
        .access_address (sram_access_address),
        .access_data    (sram_access_data),
        .violations     (sram_violations)
    );

`ifdef TB_PROBES
    // Domain resets in probe order: rx 0 to 3, link left, link right, core, SRAM, management
    wire [8:0] domain_clock = {dut.ring.clk_mgmt, dut.ring.clk_sram, dut.ring.clk_core, dut.ring.clk_link_right,
                               dut.ring.clk_link_left, dut.ring.clk_rx};
    assign probe_reset = {dut.ring.mgmt_reset, dut.ring.sram_reset, dut.ring.core_reset, dut.ring.link_right_reset,
                          dut.ring.link_left_reset, dut.ring.rx_reset};
    assign probe_qspi_drive = dut.qspi_io_oe;
    assign probe_orphan = dut.link[0].unit.orphan_sync;
    assign probe_grant = dut.grant;
    assign sram_device_drive = ~dut.ring.sram.dq_pad_off;

    // Name what each domain is offered in a cycle
    wire [8:0] offered;
    generate
        for (i = 0; i < 4; i = i + 1) begin : rx_offer
            assign offered[i] = dut.ring.rx_nibbles[12*i +: 12] != 12'hCCC;
        end
    endgenerate
    assign offered[4] = dut.link[0].unit.entry_valid || dut.link[1].unit.entry_valid || offered[0] || offered[1];
    assign offered[5] = dut.link[2].unit.entry_valid || dut.link[3].unit.entry_valid || offered[2] || offered[3];
    assign offered[6] = dut.core.reg_valid || dut.bridge_request || (|dut.ingress_valid) || (|dut.completion_valid);
    assign offered[7] = dut.core.sram_command_valid;
    assign offered[8] = !qspi_cs_n;

    domain_monitor #(.DOMAINS(9)) monitor (
        .clock       (domain_clock),
        .reset       (probe_reset),
        .offered     (offered),
        .core_clock  (dut.ring.clk_core),
        .core_reset  (dut.ring.core_reset),
        .register_request (dut.core.reg_valid),
        .ingress_pop (|dut.ingress_pop),
        .first_cycle (probe_first_cycle),
        .early_pops  (probe_early_pops)
    );

    // Count rejects whose queue stopped being orphaned before the next event of it was checked
    wire [31:0] windows [0:3];
    generate
        for (i = 0; i < 4; i = i + 1) begin : reject_watch
            reject_monitor #(.LINK(i)) watch (
                .clock     (i < 2 ? dut.ring.clk_link_left : dut.ring.clk_link_right),
                .decide    (dut.link[i].unit.receiver.decide_valid && dut.link[i].unit.receiver.is_event),
                .queue     (dut.link[i].unit.receiver.descriptor[21:16]),
                .orphaned  (dut.link[i].unit.receiver.orphaned),
                .reject    (dut.link[i].unit.receiver.reject),
                .accept    (dut.link[i].unit.receiver.accept),
                .windows   (windows[i])
            );
        end
    endgenerate
    assign probe_reject_windows = windows[0] + windows[1] + windows[2] + windows[3];

    // Tell the shared scoreboard each append into a flow's list and each dispatch. The flow
    // engine serializes a flow's events where it accepts their enqueue operations, and takes
    // k = min(pending, 8) for the dispatch operations accepted after them.
    import "DPI-C" function void tb_append_probe();
    import "DPI-C" function void tb_event_appended(input int id);
    import "DPI-C" function void tb_dispatch_accepted(input int assembler);
    import "DPI-C" function void tb_dispatch_bound(input int assembler, input int core, input int tag);

    initial tb_append_probe();

    // Keep the event id of every store slot. The store write can share its cycle with the
    // enqueue operation of its slot, so the table is written before it is read.
    reg [31:0] slot_event [0:8191];

    always @(posedge dut.ring.clk_core) begin
        if (dut.core.store_write)
            slot_event[dut.core.store_write_slot] = dut.core.store_write_data[63:32];
        if (dut.core.enq_valid && dut.core.enq_ready && !dut.ring.core_reset)
            tb_event_appended(slot_event[dut.core.enq_slot]);
    end

    generate
        for (i = 0; i < 4; i = i + 1) begin : dispatch_watch
            always @(posedge dut.ring.clk_core) begin
                if (dut.core.asm_valid[i] && dut.core.asm_ready[i] && !dut.core.asm_op[i] && !dut.ring.core_reset)
                    tb_dispatch_accepted(i);
                if (dut.core.assembler[i].unit.response && !dut.ring.core_reset)
                    tb_dispatch_bound(i, 4 * i + dut.core.assembler[i].unit.chain_core,
                                      dut.core.assembler[i].unit.bind_tag[13 * dut.core.assembler[i].unit.chain_core +: 13]);
            end
        end
    endgenerate

    // Tell the shared scoreboard the rate shaper's copies of its registers, its visits and every
    // served pop with its k, for the conformance check. A pop is judged in the cycle after its
    // grant, and its result comes three cycles after the grant.
    import "DPI-C" function void tb_shaper_profile(input int profile, input int data, input longint time_ps);
    import "DPI-C" function void tb_shaper_queue_word(input int word, input int indices, input longint time_ps);
    import "DPI-C" function void tb_shaper_visit(input int queue_number, input longint time_ps);
    import "DPI-C" function void tb_shaper_pop(input int queue_number, input int count, input longint judged_ps);
    import "DPI-C" function void tb_shaper_reset(input longint time_ps);

    reg        shaper_in_reset = 1'b1;
    reg [6:0]  shaper_round = 7'd0;
    integer    shaper_schedule_errors = 0;
    reg [3:0]  grant_valid [1:3];
    reg [5:0]  grant_queue [1:3][0:3];
    longint    grant_judged [2:3][0:3];
    reg [3:0]  served_valid = 4'd0;
    reg [5:0]  served_queue [0:3];
    longint    served_judged [0:3];

    initial for (int s = 1; s <= 3; s++) grant_valid[s] = 4'd0;

    always @(posedge dut.ring.clk_core) begin
        if (dut.core.lists.profile_write)
            tb_shaper_profile(dut.core.lists.profile_number, dut.core.lists.profile_data, $time);
        if (dut.core.lists.queue_profile_write)
            tb_shaper_queue_word(dut.core.lists.queue_profile_word, dut.core.lists.queue_profile_data, $time);

        if (dut.core.lists.reset) begin
            shaper_in_reset = 1'b1;
            shaper_round = 7'd0;
            served_valid = 4'd0;
            for (int s = 1; s <= 3; s++) grant_valid[s] = 4'd0;
        end else begin
            if (shaper_in_reset)
                tb_shaper_reset($time);
            shaper_in_reset = 1'b0;

            // Check the sweep against the round that the specification counts from the reset
            if (dut.core.lists.shaper.visit_cycle != !shaper_round[0]
                || (!shaper_round[0] && dut.core.lists.shaper.visit_queue != shaper_round[6:1])) begin
                if (shaper_schedule_errors < 10)
                    $display("ERROR: %0.3f us: shaper visit out of schedule, round cycle %0d, visit %b of queue %0d",
                             $time / 1.0e6, shaper_round, dut.core.lists.shaper.visit_cycle,
                             dut.core.lists.shaper.visit_queue);
                shaper_schedule_errors = shaper_schedule_errors + 1;
            end
            if (dut.core.lists.shaper.visit_cycle)
                tb_shaper_visit(dut.core.lists.shaper.visit_queue, $time);
            shaper_round = shaper_round + 7'd1;

            for (int n = 0; n < 4; n++) begin
                // Hold a served pop until its dispatch response names k
                if (dut.core.pop_done[n] && !grant_valid[3][n])
                    $display("ERROR: %0.3f us: pop result on port %0d with no grant three cycles before", $time / 1.0e6, n);
                if (dut.core.pop_done[n] && grant_valid[3][n] && !dut.core.pop_empty[n]) begin
                    if (served_valid[n])
                        $display("ERROR: %0.3f us: pop served on port %0d before the dispatch response of the one before",
                                 $time / 1.0e6, n);
                    served_valid[n] = 1'b1;
                    served_queue[n] = grant_queue[3][n];
                    served_judged[n] = grant_judged[3][n];
                end
                if (dut.core.resp_valid[n]) begin
                    if (!served_valid[n] || dut.core.resp_queue != served_queue[n])
                        $display("ERROR: %0.3f us: dispatch response on port %0d for queue %0d matches no served pop",
                                 $time / 1.0e6, n, dut.core.resp_queue);
                    else
                        tb_shaper_pop(served_queue[n], dut.core.resp_count, served_judged[n]);
                    served_valid[n] = 1'b0;
                end

                // Move each grant on, timing its judgement at the edge after the grant
                grant_valid[3][n] = grant_valid[2][n];
                grant_queue[3][n] = grant_queue[2][n];
                grant_judged[3][n] = grant_judged[2][n];
                grant_valid[2][n] = grant_valid[1][n];
                grant_queue[2][n] = grant_queue[1][n];
                grant_judged[2][n] = $time;
                grant_valid[1][n] = dut.core.pop_valid[n] && dut.core.pop_ready[n];
                grant_queue[1][n] = dut.core.pop_queue[6 * n +: 6];
            end
        end
    end

    // Write each event's way through the device to a file, when +trace_events=FILE is given
    integer trace_file = 0;
    string  trace_name;
    initial if ($value$plusargs("trace_events=%s", trace_name)) trace_file = $fopen(trace_name, "w");

    generate
        for (i = 0; i < 4; i = i + 1) begin : trace_link
            always @(posedge (i < 2 ? dut.ring.clk_link_left : dut.ring.clk_link_right))
                if (trace_file != 0 && dut.link[i].unit.ingress_write)
                    $fwrite(trace_file, "ingress %0d %0d %0t\n", i, dut.link[i].unit.ingress_write_data[63:32], $time);

            // event frame checked in the receive domain
            always @(posedge dut.clk_rx[i])
                if (trace_file != 0 && dut.link[i].unit.rx_entry_valid && dut.link[i].unit.rx_entry_data[133:132] == 2'b01)
                    $fwrite(trace_file, "rx_frame %0d %0d %0d %0t\n", i, dut.link[i].unit.rx_entry_data[63:32],
                            dut.link[i].unit.rx_entry_data[12:0], $time);

            // new frame taken by the transmitter
            always @(posedge (i < 2 ? dut.ring.clk_link_left : dut.ring.clk_link_right))
                if (trace_file != 0 && dut.link[i].unit.transmitter.load_pending && dut.link[i].unit.transmitter.load_new)
                    $fwrite(trace_file, "tx_take %0d %0d %0d %0t\n", i, dut.link[i].unit.transmitter.load_core,
                            dut.link[i].unit.transmitter.load_event, $time);

            // frame held back by a closed window
            always @(posedge (i < 2 ? dut.ring.clk_link_left : dut.ring.clk_link_right))
                if (trace_file != 0 && dut.link[i].unit.transmitter.pick_valid && !dut.link[i].unit.transmitter.window_open
                    && !dut.link[i].unit.transmitter.staging_valid && dut.link[i].unit.transmitter.in_session)
                    $fwrite(trace_file, "window_closed %0d %0t\n", i, $time);
        end
    endgenerate

    reg [3:0] pop_requested = 4'd0;

    always @(posedge dut.ring.clk_core) begin
        pop_requested <= dut.core.pop_valid & ~dut.core.pop_ready;
        if (trace_file != 0) begin
            for (int n = 0; n < 4; n++) begin
                if (dut.ingress_pop[n])
                    $fwrite(trace_file, "pop %0d %0d %0t\n", n, dut.ingress_data[128*n+32 +: 32], $time);
                if (dut.core.pop_done[n] && !dut.core.pop_empty[n])
                    $fwrite(trace_file, "ready_pop %0d %0d %0t\n", n, dut.core.pop_flow, $time);
                if (dut.core.pop_valid[n] && !pop_requested[n])
                    $fwrite(trace_file, "pop_request %0d %0d %0t\n", n, dut.core.pop_queue[6*n +: 6], $time);
                if (dut.core.pop_empty[n])
                    $fwrite(trace_file, "empty_pop %0d %0d %0t\n", n, dut.core.pop_queue[6*n +: 6], $time);
                if (dut.frame_valid[n] && dut.frame_ready[n])
                    $fwrite(trace_file, "%0s %0d %0d %0d %0t\n", dut.frame_kind[n] ? "frame" : "header", n,
                            dut.frame_core[2*n +: 2], dut.frame_kind[n] ? dut.frame_payload[128*n+32 +: 32]
                            : {19'd0, dut.frame_payload[128*n +: 13]}, $time);
            end
            if (dut.core.enq_valid && dut.core.enq_ready)
                $fwrite(trace_file, "enqueue %0d %0t\n", dut.core.enq_flow, $time);
            for (int b = 0; b < 2; b++)
                if (dut.core.append_valid[b])
                    $fwrite(trace_file, "append %0d %0t\n", dut.core.append_flow[13*b +: 13], $time);
            if (dut.core.data_valid)
                $fwrite(trace_file, "read %0d %0d %0t\n", dut.core.data_port, dut.core.data_event[63:32], $time);
        end
    end

    // Report a transfer on a core port of a crossing while the core is in reset
    integer reset_transfers = 0;
    always @(posedge dut.ring.clk_core)
        if (dut.core_reset && (|dut.ingress_pop || |dut.completion_pop || |(dut.frame_valid & dut.frame_ready)
                               || (dut.sram_command_valid && dut.sram_command_ready))) begin
            if (reset_transfers < 10)
                $display("ERROR: %0.3f us: core port transfer during the core reset: ingress pop %b, completion pop %b, frame %b, SRAM command %b",
                         $time / 1.0e6, dut.ingress_pop, dut.completion_pop, dut.frame_valid & dut.frame_ready,
                         dut.sram_command_valid && dut.sram_command_ready);
            reset_transfers = reset_transfers + 1;
        end
`else
    assign probe_reject_windows = 32'd0;
    assign probe_early_pops = 32'd0;
    assign probe_reset = 9'd0;
    assign probe_qspi_drive = 1'b0;
    assign probe_orphan = 64'd0;
    assign probe_first_cycle = 9'd0;
    assign probe_grant = 4'd0;
    assign sram_device_drive = 36'd0;
`endif
endmodule

`ifdef TB_PROBES
// Reset edge monitor
module domain_monitor #(
    parameter DOMAINS = 9
) (
    input  wire [DOMAINS-1:0] clock,
    input  wire [DOMAINS-1:0] reset,
    input  wire [DOMAINS-1:0] offered,
    input  wire               core_clock,
    input  wire               core_reset,
    input  wire               register_request,
    input  wire               ingress_pop,
    output reg  [DOMAINS-1:0] first_cycle,
    output reg  [31:0]        early_pops
);
    localparam integer FLOW_TABLE_CLEAR = 4096;

    initial first_cycle = {DOMAINS{1'b0}};
    initial early_pops = 32'd0;

    // Note what each domain was offered in the first cycle after its reset
    genvar d;
    generate
        for (d = 0; d < DOMAINS; d = d + 1) begin : domain
            reg     in_reset = 1'b1;
            reg     started = 1'b0;
            time    asserted_at = 0;
            integer releases = 0;

            always @(posedge clock[d]) begin
                if (reset[d] && !in_reset) asserted_at = $time;
                if (in_reset && !reset[d]) begin
                    releases = releases + 1;
                    if (started) begin
                        $display("monitor: domain %0d reset of %0.3f us ended at %0.3f us, first cycle %0s",
                                 d, ($time - asserted_at) / 1.0e6, $time / 1.0e6,
                                 offered[d] ? "offered a transfer" : "idle");
                        if (offered[d]) first_cycle[d] <= 1'b1;
                    end
                    started = 1'b1;
                end
                in_reset = reset[d];
            end
        end
    endgenerate

    // Time the first register request and the first ingress pop after a core reset
    integer cycles_since = -1;
    reg     request_seen = 1'b0;
    reg     pop_seen = 1'b0;
    reg     core_in_reset = 1'b1;
    integer core_releases = 0;
    always @(posedge core_clock) begin
        if (core_in_reset && !core_reset) begin
            core_releases = core_releases + 1;
            cycles_since = 0;
            request_seen = 1'b0;
            pop_seen = 1'b0;
        end
        core_in_reset = core_reset;
        if (!core_reset && cycles_since >= 0) begin
            cycles_since = cycles_since + 1;
            if (register_request && !request_seen) begin
                request_seen = 1'b1;
                if (core_releases > 1)
                    $display("monitor: core register request in cycle %0d after the core reset", cycles_since);
            end
            if (ingress_pop && cycles_since <= FLOW_TABLE_CLEAR) early_pops <= early_pops + 32'd1;
            if (ingress_pop && !pop_seen) begin
                pop_seen = 1'b1;
                if (core_releases > 1)
                    $display("monitor: first ingress pop in cycle %0d after the core reset", cycles_since);
                if (cycles_since <= FLOW_TABLE_CLEAR)
                    $display("monitor: ingress pop in cycle %0d after the core reset, before the flow table is cleared",
                             cycles_since);
            end
        end
    end
endmodule

// Reject window monitor
module reject_monitor #(
    parameter LINK = 0
) (
    input  wire        clock,
    input  wire        decide,
    input  wire [5:0]  queue,
    input  wire        orphaned,
    input  wire        reject,
    input  wire        accept,
    output reg  [31:0] windows
);
    // An event checked within 200 ns of a reject of its queue was sent back to back with the rejected one
    localparam integer FOLLOWER_PS = 200000;

    initial windows = 32'd0;
    reg     pending = 1'b0;
    reg [5:0] rejected_queue = 6'd0;
    time    rejected_at = 0;

    always @(posedge clock) begin
        if (decide && pending && queue == rejected_queue && $time - rejected_at <= FOLLOWER_PS) begin
            if (!orphaned) begin
                windows <= windows + 32'd1;
                $display("monitor: link %0d queue %0d stopped being orphaned between a rejected event and the next, %0d ns apart, next event %0s",
                         LINK, queue, ($time - rejected_at) / 1000, accept ? "accepted" : reject ? "rejected" : "discarded");
            end
            if (accept)
                $display("ERROR: link %0d accepted an event of queue %0d %0d ns after rejecting the one before it",
                         LINK, queue, ($time - rejected_at) / 1000);
        end
        if (reject) begin
            pending <= 1'b1;
            rejected_queue <= queue;
            rejected_at <= $time;
        end
    end
endmodule
`endif

// ============================================================================
// ring_skew_tb.sv : ring node resets with skewed clears
// ============================================================================
`timescale 1ns / 1ps
`include "ring_node_ports.vh"

module ring_skew_tb;

    localparam real CORE_PERIOD = 11.428;
    localparam real RING_PERIOD = 40.0;
    localparam real CORE_PHASE  = 2.0;
    localparam real RING_PHASE  = 7.3;
    localparam real RESET_NS    = 120.0;
    localparam real RELEASE_NS  = 120.0;
    localparam real DRIVE_NS    = 5.0;
    localparam      CYCLES      = 128;
    localparam      PACKETS     = 64;
    localparam      RESPONSES   = 32;
    localparam      REPORTED    = 12;
    localparam real NEVER       = 1.0e9;

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------
    string  case_name;
    string  direction;
    string  order;
    string  tag;
    real    skew;
    real    window;
    real    step;
    integer first_trial;
    integer trial_count;
    integer trace;

    // Reset that the case asserts alone, and the sweep around its edge
    localparam RING_DRAINED  = 1;
    localparam RING_RESPONSE = 2;
    localparam CORE_RESPONSE = 3;
    localparam CORE_REQUESTS = 4;
    localparam RING_REQUESTS = 5;
    integer case_code;
    integer late_group;
    integer reverse;
    integer ring_case;
    real    sweep_lead;
    real    sweep_span;
    real    reference_ns;
    integer end_cycle;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    reg  core_clk    = 1'b0;
    reg  ring_clk    = 1'b0;
    reg  clocks_run  = 1'b0;
    reg  core_parked = 1'b1;
    reg  ring_parked = 1'b1;

    always begin
        core_parked = 1'b1;
        wait (clocks_run);
        core_parked = 1'b0;
        #(CORE_PHASE);
        while (clocks_run) begin
            core_clk = 1'b1;
            #(CORE_PERIOD / 2.0);
            core_clk = 1'b0;
            #(CORE_PERIOD / 2.0);
        end
    end

    always begin
        ring_parked = 1'b1;
        wait (clocks_run);
        ring_parked = 1'b0;
        #(RING_PHASE);
        while (clocks_run) begin
            ring_clk = 1'b1;
            #(RING_PERIOD / 2.0);
            ring_clk = 1'b0;
            #(RING_PERIOD / 2.0);
        end
    end

    // ------------------------------------------------------------------------
    // Ring node and its resets
    // ------------------------------------------------------------------------
    reg         core_rst_n;
    reg         ring_rst_n;
    wire        core_rst_sync_n;
    wire        ring_rst_sync_n;
    reg         ring_in_valid = 1'b0;
    reg  [15:0] ring_in_data  = 16'd0;
    wire        ring_out_valid;
    wire [15:0] ring_out_data;
    wire        req_valid;
    wire        req_write;
    wire [7:0]  req_call;
    wire [14:0] req_high;
    wire [15:0] req_low;
    wire [11:0] req_data;
    wire        rsp_busy;
    wire        rsp_valid;
    wire [7:0]  rsp_call;
    wire [12:0] rsp_data;

    reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_sync_n)
    );

    reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (1'b0),
        .rst_n_out (ring_rst_sync_n)
    );

    ring_node dut (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .ring_rst_sync_n (ring_rst_sync_n),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
`ifdef RING_NODE_CORE_RST_SYNC
        .core_rst_sync_n (core_rst_sync_n),
`endif
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .req_valid       (req_valid),
        .req_write       (req_write),
        .req_call        (req_call),
        .req_high        (req_high),
        .req_low         (req_low),
        .req_data        (req_data),
        .rsp_busy        (rsp_busy),
        .rsp_valid       (rsp_valid),
        .rsp_call        (rsp_call),
        .rsp_data        (rsp_data)
    );

    // ------------------------------------------------------------------------
    // Request port as the table samples it
    // ------------------------------------------------------------------------
    // Every bit reaches its table flop with its own delay, up to one window,
    // so that a clear landing near an edge is seen as a setup window would.
    // The table takes req_valid and req_write in its write gates, its read
    // stage and its event register, so each of these has its own pair.
    localparam      PORT_BITS = 57;
    localparam real GOLDEN    = 0.6180339887;
    wire [PORT_BITS-1:0] request_port = {req_valid, req_write, req_valid, req_write,
                                         req_valid, req_write, req_call, req_high, req_low, req_data};
    reg  [PORT_BITS-1:0] request_seen;
    real                 port_lags [0:PORT_BITS-1];

    genvar port_bit;
    generate
        for (port_bit = 0; port_bit < PORT_BITS; port_bit = port_bit + 1) begin : g_port
            always @(request_port[port_bit])
                request_seen[port_bit] <= #(port_lags[port_bit]) request_port[port_bit];
        end
    endgenerate

    wire        event_valid = request_seen[56];
    wire        event_write = request_seen[55];
    wire        read_valid  = request_seen[54];
    wire        read_write  = request_seen[53];
    wire        table_valid = request_seen[52];
    wire        table_write = request_seen[51];
    wire [7:0]  table_call  = request_seen[50:43];
    wire [14:0] table_high  = request_seen[42:28];
    wire [15:0] table_low   = request_seen[27:12];
    wire [11:0] table_data  = request_seen[11:0];

    // ------------------------------------------------------------------------
    // Configuration table model
    // ------------------------------------------------------------------------
    // Same read pipeline as the table: the read word is taken at the edge
    // of the request, and the response is valid two edges later.
    reg [11:0]  table_word [0:255];
    reg [255:0] table_written;
    reg        read_valid_q;
    reg        table_rsp_valid_q;
    reg [7:0]  call_q;
    reg [7:0]  table_rsp_call_q;
    reg [11:0] read_word_q;
    reg [12:0] table_rsp_data_q;
    always @(posedge core_clk or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
            read_valid_q      <= 1'b0;
            table_rsp_valid_q <= 1'b0;
            call_q            <= 8'd0;
            table_rsp_call_q  <= 8'd0;
            read_word_q       <= 12'd0;
            table_rsp_data_q  <= 13'd0;
            table_written     <= 256'd0;
        end else begin
            read_valid_q      <= read_valid & ~read_write;
            table_rsp_valid_q <= read_valid_q;
            call_q            <= table_call;
            table_rsp_call_q  <= call_q;
            read_word_q       <= table_call < 8'd240 && table_written[table_call] ? table_word[table_call] : 12'd0;
            table_rsp_data_q  <= {1'b0, read_word_q};
            if (table_valid && table_write && table_call < 8'd240) begin
                table_word[table_call]    <= table_data;
                table_written[table_call] <= 1'b1;
            end
        end
    end

    assign rsp_busy  = read_valid_q;
    assign rsp_valid = table_rsp_valid_q;
    assign rsp_call  = table_rsp_call_q;
    assign rsp_data  = table_rsp_data_q;

    // ------------------------------------------------------------------------
    // Skew settings
    // ------------------------------------------------------------------------
    // Group A holds the pointer and stage registers that a FIFO reset
    // clears and the register that samples request_pop, group B the
    // pointer synchronizers on the same net.
    task automatic set_skew;
        real    late_a;
        real    late_b;
        real    base;
        real    half;
        integer position;
        begin
            late_a = late_group == 0 ? skew : 0.0;
            late_b = late_group == 1 ? skew : 0.0;

            // Net fifo_core_rst_n, asserted by ring_rst_n
            if (ring_case) begin
                dut.request_reset_lag                     = late_a;
                dut.u_request_fifo.rd_gray_q_reset_lag    = late_a;
                dut.u_response_fifo.wr_gray_q_reset_lag   = late_a;
                dut.u_request_fifo.g_pointer_sync[0].u_write_sync.sync_first_q_reset_lag = late_b;
                dut.u_request_fifo.g_pointer_sync[1].u_write_sync.sync_first_q_reset_lag = late_b;
                dut.u_request_fifo.g_pointer_sync[2].u_write_sync.sync_first_q_reset_lag = late_b;
                dut.u_response_fifo.g_pointer_sync[0].u_read_sync.sync_first_q_reset_lag = late_b;
                dut.u_response_fifo.g_pointer_sync[1].u_read_sync.sync_first_q_reset_lag = late_b;
                dut.u_response_fifo.g_pointer_sync[2].u_read_sync.sync_first_q_reset_lag = late_b;
            end

            // Net fifo_ring_rst_n, asserted by core_rst_n
            if (!ring_case) begin
                dut.stage_valid_q_reset_lag               = late_a;
                dut.u_response_fifo.rd_gray_q_reset_lag   = late_a;
                dut.u_request_fifo.wr_gray_q_reset_lag    = late_a;
                dut.u_response_fifo.g_pointer_sync[0].u_write_sync.sync_first_q_reset_lag = late_b;
                dut.u_response_fifo.g_pointer_sync[1].u_write_sync.sync_first_q_reset_lag = late_b;
                dut.u_response_fifo.g_pointer_sync[2].u_write_sync.sync_first_q_reset_lag = late_b;
                dut.u_request_fifo.g_pointer_sync[0].u_read_sync.sync_first_q_reset_lag  = late_b;
                dut.u_request_fifo.g_pointer_sync[1].u_read_sync.sync_first_q_reset_lag  = late_b;
                dut.u_request_fifo.g_pointer_sync[2].u_read_sync.sync_first_q_reset_lag  = late_b;
            end

            // Sampling offsets, at most one window for every flop
            for (position = 0; position < PORT_BITS; position = position + 1) begin
                base = (position + 1) * GOLDEN;
                base = base - $floor(base);
                port_lags[position] = window * (reverse ? 1.0 - base : base);
            end
            dut.sample_window                  = window;
            dut.sample_reverse                 = reverse;
            dut.u_request_fifo.sample_window   = window;
            dut.u_request_fifo.sample_reverse  = reverse;
            dut.u_response_fifo.sample_window  = window;
            dut.u_response_fifo.sample_reverse = reverse;

            // The three bits of a pointer reach their synchronizers half a
            // window apart at most, first bit 0 then bit 2, or the reverse.
            half = window / 2.0;
            dut.u_request_fifo.g_pointer_sync[0].u_write_sync.sample_window  = half;
            dut.u_request_fifo.g_pointer_sync[1].u_write_sync.sample_window  = half;
            dut.u_request_fifo.g_pointer_sync[2].u_write_sync.sample_window  = half;
            dut.u_request_fifo.g_pointer_sync[0].u_read_sync.sample_window   = half;
            dut.u_request_fifo.g_pointer_sync[1].u_read_sync.sample_window   = half;
            dut.u_request_fifo.g_pointer_sync[2].u_read_sync.sample_window   = half;
            dut.u_response_fifo.g_pointer_sync[0].u_write_sync.sample_window = half;
            dut.u_response_fifo.g_pointer_sync[1].u_write_sync.sample_window = half;
            dut.u_response_fifo.g_pointer_sync[2].u_write_sync.sample_window = half;
            dut.u_response_fifo.g_pointer_sync[0].u_read_sync.sample_window  = half;
            dut.u_response_fifo.g_pointer_sync[1].u_read_sync.sample_window  = half;
            dut.u_response_fifo.g_pointer_sync[2].u_read_sync.sample_window  = half;

            dut.u_request_fifo.g_pointer_sync[0].u_write_sync.sample_shift  = reverse ? half : 0.0;
            dut.u_request_fifo.g_pointer_sync[1].u_write_sync.sample_shift  = half / 2.0;
            dut.u_request_fifo.g_pointer_sync[2].u_write_sync.sample_shift  = reverse ? 0.0 : half;
            dut.u_request_fifo.g_pointer_sync[0].u_read_sync.sample_shift   = reverse ? half : 0.0;
            dut.u_request_fifo.g_pointer_sync[1].u_read_sync.sample_shift   = half / 2.0;
            dut.u_request_fifo.g_pointer_sync[2].u_read_sync.sample_shift   = reverse ? 0.0 : half;
            dut.u_response_fifo.g_pointer_sync[0].u_write_sync.sample_shift = reverse ? half : 0.0;
            dut.u_response_fifo.g_pointer_sync[1].u_write_sync.sample_shift = half / 2.0;
            dut.u_response_fifo.g_pointer_sync[2].u_write_sync.sample_shift = reverse ? 0.0 : half;
            dut.u_response_fifo.g_pointer_sync[0].u_read_sync.sample_shift  = reverse ? half : 0.0;
            dut.u_response_fifo.g_pointer_sync[1].u_read_sync.sample_shift  = half / 2.0;
            dut.u_response_fifo.g_pointer_sync[2].u_read_sync.sample_shift  = reverse ? 0.0 : half;
        end
    endtask

    // ------------------------------------------------------------------------
    // Trial state
    // ------------------------------------------------------------------------
    reg         trial_active = 1'b0;
    real        trial_start;
    integer     trial_errors;
    integer     printed;
    real        inject_ns;

    // Ring program, one word per ring cycle
    reg         program_valid  [0:CYCLES-1];
    reg  [15:0] program_data   [0:CYCLES-1];
    integer     program_kind   [0:CYCLES-1];
    integer     program_packet [0:CYCLES-1];
    localparam  KIND_IDLE    = 0;
    localparam  KIND_FOREIGN = 1;
    localparam  KIND_HEADER  = 2;
    localparam  KIND_DATA    = 3;

    // Packets for the block
    integer     packet_count;
    integer     packet_next;
    reg         packet_write   [0:PACKETS-1];
    reg  [7:0]  packet_call    [0:PACKETS-1];
    reg  [11:0] packet_word    [0:PACKETS-1];
    integer     packet_state   [0:PACKETS-1];
    real        packet_header  [0:PACKETS-1];
    real        packet_data    [0:PACKETS-1];
    integer     packet_rule    [0:PACKETS-1];
    localparam  WAITING = 0;
    localparam  APPLIED = 1;
    localparam  SKIPPED = 2;
    localparam  RULE_APPLY     = 0;
    localparam  RULE_UNDECIDED = 1;
    localparam  RULE_DROP      = 2;

    // Responses written by the table
    integer     response_count;
    integer     response_next;
    reg  [7:0]  response_call  [0:RESPONSES-1];
    reg  [12:0] response_data  [0:RESPONSES-1];
    real        response_push  [0:RESPONSES-1];
    integer     response_state [0:RESPONSES-1];
    localparam  PENDING  = 0;
    localparam  STARTED  = 1;
    localparam  COMPLETE = 2;
    localparam  DROPPED  = 3;

    // Reset pin history of the trial
    real        ring_fall;
    real        ring_rise;
    real        core_fall;
    real        core_rise;
    integer     ring_idle_seen;

    // Ring cycles
    integer     ring_edge;
    real        ring_edge_time [0:CYCLES-1];
    integer     forward_state  [0:CYCLES+3];
    reg  [15:0] forward_data   [0:CYCLES+3];
    integer     parse_response;
    localparam  FORWARD_NONE      = 0;
    localparam  FORWARD_MANDATORY = 1;
    localparam  FORWARD_OPTIONAL  = 2;

    // Landmarks
    real        first_header_ns;
    real        start_edge_ns;
    integer     start_call = -1;
    integer     landmark   = -1;
    integer     fresh      = -1;
    real        landmark_ns;
    integer     precondition;

    task automatic report(input string text);
        begin
            trial_errors = trial_errors + 1;
            if (printed < REPORTED && inject_ns == NEVER)
                $display("SKEW FAIL %s offset=none t=%0.3f %s", tag, $realtime - trial_start, text);
            else if (printed < REPORTED)
                $display("SKEW FAIL %s offset=%0.3f t=%0.3f %s", tag, inject_ns - reference_ns,
                         $realtime - trial_start, text);
            printed = printed + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Program building
    // ------------------------------------------------------------------------
    task automatic put_word(input integer cycle, input [15:0] word, input integer kind, input integer packet);
        begin
            program_valid[cycle]  = 1'b1;
            program_data[cycle]   = word;
            program_kind[cycle]   = kind;
            program_packet[cycle] = packet;
        end
    endtask

    // A write has opcode 0 and a read opcode 1
    task automatic put_block(input integer cycle, input reg write, input [7:0] call, input [11:0] word);
        begin
            packet_write[packet_count]  = write;
            packet_call[packet_count]   = call;
            packet_word[packet_count]   = word;
            packet_state[packet_count]  = WAITING;
            packet_header[packet_count] = NEVER;
            packet_data[packet_count]   = NEVER;
            packet_rule[packet_count]   = RULE_APPLY;
            put_word(cycle, {4'd5, 1'b0, ~write, 2'b00, call}, KIND_HEADER, packet_count);
            put_word(cycle + 1, {4'd0, word}, KIND_DATA, packet_count);
            packet_count = packet_count + 1;
        end
    endtask

    task automatic put_foreign(input integer cycle, input integer index);
        reg [3:0] address;
        begin
            address = index % 3 == 0 ? 4'd3 : index % 3 == 1 ? 4'd9 : 4'd12;
            put_word(cycle, {address, 4'b0000, 8'd100 + index[7:0]}, KIND_FOREIGN, -1);
            put_word(cycle + 1, 16'ha500 ^ (index * 16'h0137), KIND_FOREIGN, -1);
        end
    endtask

    task automatic build_program;
        integer cycle;
        integer index;
        begin
            for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
                program_valid[cycle]  = 1'b0;
                program_data[cycle]   = 16'd0;
                program_kind[cycle]   = KIND_IDLE;
                program_packet[cycle] = -1;
            end
            packet_count = 0;

            // Every entry of both FIFOs is written once, so that no trial
            // depends on what the one before left in them.
            for (index = 0; index < 4; index = index + 1)
                put_block(6 + 2 * index, 1'b1, index, 12'h2a0 + index);
            for (index = 0; index < 4; index = index + 1)
                put_block(14 + 2 * index, 1'b0, index, 12'h000);

            case (case_code)
                RING_DRAINED: begin
                    for (index = 0; index < 5; index = index + 1)
                        put_block(30 + 2 * index, 1'b1, 10 + index, ((10 + index) << 4) | 1);
                    fresh = packet_count;
                    put_block(54, 1'b1, 20, 12'h141);
                    put_block(56, 1'b0, 20, 12'h000);
                    put_block(58, 1'b0, 11, 12'h000);
                end
                RING_RESPONSE: begin
                    for (index = 0; index < 3; index = index + 1)
                        put_block(30 + 2 * index, 1'b0, index, 12'h000);
                    for (index = 0; index < 11; index = index + 1)
                        put_foreign(36 + 2 * index, index);
                    put_block(62, 1'b0, 2, 12'h000);
                    put_block(64, 1'b1, 21, 12'h151);
                    put_block(66, 1'b0, 21, 12'h000);
                end
                CORE_RESPONSE: begin
                    for (index = 0; index < 3; index = index + 1)
                        put_block(30 + 2 * index, 1'b1, 30 + index, 12'h3c5 + 12'h111 * index);
                    for (index = 0; index < 3; index = index + 1)
                        put_block(36 + 2 * index, 1'b0, 30 + index, 12'h000);
                    put_block(56, 1'b0, 30, 12'h000);
                    put_block(58, 1'b1, 31, 12'h135);
                    put_block(60, 1'b0, 31, 12'h000);
                end
                RING_REQUESTS: begin
                    landmark = packet_count + 4;
                    for (index = 0; index < 10; index = index + 1)
                        put_block(30 + 3 * index, 1'b1, 50 + index, 12'h600 + 12'h011 * index);
                    put_block(62, 1'b0, 59, 12'h000);
                end
                CORE_REQUESTS: begin
                    for (index = 0; index < 10; index = index + 1) begin
                        put_block(30 + 4 * index, 1'b1, 40 + index % 8, 12'h300 + index);
                        put_foreign(32 + 4 * index, index);
                    end
                    put_block(72, 1'b0, 41, 12'h000);
                end
            endcase
        end
    endtask

    // ------------------------------------------------------------------------
    // Ring side
    // ------------------------------------------------------------------------
    function automatic real edge_after(input real time_ns, input real period, input real phase);
        real count;
        begin
            count = $ceil((time_ns - trial_start - phase) / period + 1.0e-6);
            edge_after = trial_start + phase + count * period;
        end
    endfunction

    // A packet for the block is dropped whole when either of its words is
    // taken while a reset pin is low, when the ring has not seen an idle
    // word since its release, and when its data word is taken on the first
    // ring edge after a core release.
    task automatic capture_word(input integer cycle);
        integer packet;
        real    now;
        real    since_core;
        begin
            now    = $realtime;
            packet = program_packet[cycle];
            if (!ring_rst_n || !core_rst_n) begin
                if (packet >= 0)
                    packet_rule[packet] = RULE_DROP;
            end
            if (!program_valid[cycle] && ring_rst_n && now > ring_rise + RING_PERIOD * 2.0)
                ring_idle_seen = 1;
            if (program_kind[cycle] == KIND_HEADER) begin
                packet_header[packet] = now;
                if (!ring_idle_seen)
                    packet_rule[packet] = RULE_DROP;
            end
            if (program_kind[cycle] == KIND_DATA) begin
                packet_data[packet] = now;
                since_core = now - core_rise;
                if (core_rise < NEVER && since_core > 0.0 && since_core <= RING_PERIOD)
                    packet_rule[packet] = RULE_DROP;
                else if (core_rise < NEVER && since_core > 0.0 && since_core <= 2.0 * RING_PERIOD
                         && packet_rule[packet] == RULE_APPLY)
                    packet_rule[packet] = RULE_UNDECIDED;
            end

            // Forwarding, which a ring reset may cut
            if (program_kind[cycle] == KIND_FOREIGN) begin
                forward_data[cycle + 3]  = program_data[cycle];
                forward_state[cycle + 3] = ring_idle_seen ? FORWARD_MANDATORY : FORWARD_OPTIONAL;
            end
        end
    endtask

    // A ring reset within reach of a word makes its forwarding and the end
    // of its packet optional
    function automatic integer ring_cut(input real from_ns);
        begin
            ring_cut = ring_fall < NEVER && ring_fall <= $realtime
                    && (!ring_rst_n || ring_rise < ring_fall || ring_rise + 3.0 * RING_PERIOD >= from_ns);
        end
    endfunction

    // A response still waiting at a reset, or written during one, is dropped
    function automatic integer response_droppable(input integer index);
        real pushed;
        real ring_end;
        begin
            pushed   = response_push[index];
            ring_end = ring_rise > ring_fall ? ring_rise : NEVER;
            response_droppable = (ring_fall < NEVER && pushed <= ring_end + 4.0 * RING_PERIOD)
                              || (core_fall < NEVER && pushed <= core_rise + 4.0 * RING_PERIOD);
        end
    endfunction

    // Latest edge at which a response queued before a reset can still start
    function automatic real start_limit(input integer index);
        real limit;
        begin
            limit = NEVER;
            if (ring_fall < NEVER && response_push[index] < ring_fall)
                limit = edge_after(ring_fall + skew + window, RING_PERIOD, RING_PHASE);
            if (core_fall < NEVER && response_push[index] < core_fall && edge_after(core_fall + skew + window, RING_PERIOD, RING_PHASE) < limit)
                limit = edge_after(core_fall + skew + window, RING_PERIOD, RING_PHASE);
            start_limit = limit;
        end
    endfunction

    task automatic observe_word(input integer cycle);
        reg         valid;
        reg  [15:0] word;
        integer     index;
        real        start_edge;
        begin
            valid = ring_out_valid;
            word  = ring_out_data;
            if (valid === 1'bx)
                report("ring_out_valid is X");
            if (ring_fall < NEVER && !ring_rst_n && $realtime > ring_fall + skew + window + RING_PERIOD && valid === 1'b1)
                report($sformatf("ring_out_valid high during the ring reset, word %04h", word));

            if (parse_response >= 0) begin
                index          = parse_response;
                parse_response = -1;
                if (forward_state[cycle] == FORWARD_MANDATORY)
                    report($sformatf("data word of the response for call %0d lands on forwarded word %04h",
                                     response_call[index], forward_data[cycle]));
                if (valid === 1'b1) begin
                    response_state[index] = COMPLETE;
                    if (word !== {3'd0, response_data[index]})
                        report($sformatf("response for call %0d: data word %04h, expected %04h",
                                         response_call[index], word, {3'd0, response_data[index]}));
                end else if (ring_cut(ring_edge_time[cycle - 1] - RING_PERIOD)) begin
                    response_state[index] = DROPPED;
                end else begin
                    report($sformatf("response header for call %0d without its data word", response_call[index]));
                end
            end else if (forward_state[cycle] == FORWARD_MANDATORY && !ring_cut(ring_edge_time[cycle - 3] - RING_PERIOD)) begin
                if (valid !== 1'b1 || word !== forward_data[cycle])
                    report($sformatf("forwarded word %04h seen as valid %b word %04h", forward_data[cycle], valid, word));
            end else if (forward_state[cycle] != FORWARD_NONE && valid === 1'b1 && word === forward_data[cycle]) begin
            end else if (valid === 1'b1) begin
                // A word in a free slot opens a read response
                if (word[15:12] !== 4'd0 || word[11:10] !== 2'd2 || word[9:8] !== 2'd0) begin
                    report($sformatf("malformed word %04h on ring_out in a free slot", word));
                end else begin
                    // A response that a reset has dropped cannot start later,
                    // so a later read of the same call is matched first.
                    start_edge = ring_edge_time[cycle - 1];
                    index = response_next;
                    while (index < response_count && (response_state[index] != PENDING || response_call[index] != word[7:0]
                                                      || start_edge > start_limit(index) + 0.001))
                        index = index + 1;
                    if (index == response_count) begin
                        index = response_next;
                        while (index < response_count && (response_state[index] != PENDING || response_call[index] != word[7:0]))
                            index = index + 1;
                        if (index < response_count)
                            report($sformatf("response for call %0d started at %0.3f, after the reset took effect",
                                             response_call[index], start_edge - trial_start));
                    end
                    if (index == response_count) begin
                        report($sformatf("response header %04h for call %0d matches no pending read", word, word[7:0]));
                    end else begin
                        while (response_next < index) begin
                            if (response_state[response_next] == PENDING) begin
                                if (!response_droppable(response_next))
                                    report($sformatf("response for call %0d skipped", response_call[response_next]));
                                response_state[response_next] = DROPPED;
                            end
                            response_next = response_next + 1;
                        end
                        response_next         = index + 1;
                        response_state[index] = STARTED;
                        parse_response        = index;
                        if (first_header_ns == NEVER)
                            first_header_ns = $realtime - trial_start;
                        if (start_edge_ns == NEVER && response_call[index] == start_call)
                            start_edge_ns = start_edge - trial_start;
                    end
                end
            end
        end
    endtask

    always @(posedge ring_clk) begin
        if (trial_active) begin
            ring_edge = ring_edge + 1;
            if (ring_edge < CYCLES) begin
                ring_edge_time[ring_edge] = $realtime;
                capture_word(ring_edge);
                observe_word(ring_edge);
                if (trace)
                    $display("SKEW TRACE ring %0d t=%0.3f in %b %04h out %b %04h", ring_edge, $realtime - trial_start,
                             program_valid[ring_edge], program_data[ring_edge], ring_out_valid, ring_out_data);
                #(DRIVE_NS);
                if (ring_edge + 1 < CYCLES) begin
                    ring_in_valid = program_valid[ring_edge + 1];
                    ring_in_data  = program_data[ring_edge + 1];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------
    function automatic integer packet_matches(input integer packet);
        begin
            packet_matches = packet_write[packet] == table_write && packet_call[packet] == table_call
                          && (!table_write || packet_word[packet] == table_data);
        end
    endfunction

    function automatic integer packet_droppable(input integer packet);
        begin
            packet_droppable = packet_rule[packet] != RULE_APPLY
                            || (ring_fall < NEVER && ring_fall >= packet_header[packet] - RING_PERIOD)
                            || (core_fall < NEVER && core_fall >= packet_header[packet] - RING_PERIOD);
        end
    endfunction

    task automatic apply_request;
        integer packet;
        real    taken;
        real    effect;
        begin
            taken = $realtime - CORE_PERIOD;
            if (table_high !== 15'd1 << table_call[7:4] || table_low !== 16'd1 << table_call[3:0])
                report($sformatf("request for call %0d selects high %04h low %04h", table_call, table_high, table_low));

            packet = packet_next;
            while (packet < packet_count && !(packet_state[packet] == WAITING && packet_matches(packet)))
                packet = packet + 1;
            if (packet == packet_count || packet_header[packet] == NEVER) begin
                if (table_write)
                    report($sformatf("request applied that no waiting packet sent: write call %0d word %03h",
                                     table_call, table_data));
                else
                    report($sformatf("request applied that no waiting packet sent: read call %0d", table_call));
            end else begin
                while (packet_next < packet) begin
                    if (packet_state[packet_next] == WAITING) begin
                        if (!packet_droppable(packet_next))
                            report($sformatf("packet %0d (call %0d) lost", packet_next, packet_call[packet_next]));
                        packet_state[packet_next] = SKIPPED;
                    end
                    packet_next = packet_next + 1;
                end
                packet_state[packet] = APPLIED;
                packet_next          = packet + 1;
                if (packet == landmark && landmark_ns == NEVER)
                    landmark_ns = $realtime - trial_start;
                if (packet_rule[packet] == RULE_DROP)
                    report($sformatf("packet %0d (call %0d) applied though either word came during a reset",
                                     packet, packet_call[packet]));
                effect = ring_fall < NEVER && packet_data[packet] < ring_fall ? ring_fall : NEVER;
                if (core_fall < NEVER && packet_data[packet] < core_fall && core_fall < effect)
                    effect = core_fall;
                if (effect < NEVER && taken > effect + skew + window + 0.001)
                    report($sformatf("packet %0d (call %0d) taken at %0.3f, after the reset took effect",
                                     packet, packet_call[packet], taken - trial_start));
            end
        end
    endtask

    always @(posedge core_clk) begin
        if (trial_active) begin
            if (req_valid === 1'bx)
                report("req_valid is X");
            if (table_valid === 1'bx)
                report("req_valid is X where the table samples it");
            // A request is none, a read or a write, and every flop must see the same
            if (core_rst_sync_n === 1'b1 && ({read_valid, read_valid & read_write} !== {table_valid, table_valid & table_write}
                                             || {event_valid, event_valid & event_write} !== {table_valid, table_valid & table_write}))
                report($sformatf("table flops disagree on req_valid, req_write: write gate %b%b, read stage %b%b, event register %b%b",
                                 table_valid, table_write, read_valid, read_write, event_valid, event_write));
            if (core_rst_sync_n === 1'b1 && table_valid === 1'b1) begin
                if (trace)
                    $display("SKEW TRACE core t=%0.3f request write %b call %0d word %03h", $realtime - trial_start,
                             table_write, table_call, table_data);
                if (case_code == RING_DRAINED && ring_fall < NEVER && $realtime - CORE_PERIOD > ring_fall - 0.001
                    && $realtime - CORE_PERIOD < packet_data[fresh])
                    report($sformatf("request applied after ring_rst_n fell at %0.3f with the FIFO empty: %s call %0d word %03h",
                                     ring_fall - trial_start, table_write ? "write" : "read", table_call, table_data));
                apply_request;
            end
            if (core_rst_sync_n === 1'b1 && rsp_valid === 1'b1) begin
                if (response_count < RESPONSES) begin
                    response_call[response_count]  = rsp_call;
                    response_data[response_count]  = rsp_data;
                    response_push[response_count]  = $realtime;
                    response_state[response_count] = PENDING;
                    response_count = response_count + 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Trial
    // ------------------------------------------------------------------------
    task automatic run_trial(input integer inject);
        integer index;
        integer cycle;
        begin
            // Clocks parked low, both resets asserted
            clocks_run = 1'b0;
            wait (core_parked && ring_parked);
            ring_rst_n    = 1'b0;
            core_rst_n    = 1'b0;
            ring_in_valid = 1'b0;
            ring_in_data  = 16'd0;
            #(1.0);

            build_program;
            for (cycle = 0; cycle < CYCLES + 4; cycle = cycle + 1)
                forward_state[cycle] = FORWARD_NONE;
            trial_errors    = 0;
            packet_next     = 0;
            response_count  = 0;
            response_next   = 0;
            ring_fall       = NEVER;
            ring_rise       = 0.0;
            core_fall       = NEVER;
            core_rise       = NEVER;
            ring_idle_seen  = 0;
            ring_edge       = -1;
            parse_response  = -1;
            first_header_ns = NEVER;
            start_edge_ns   = NEVER;
            landmark_ns     = NEVER;
            precondition    = 0;

            trial_start  = $realtime;
            trial_active = 1'b1;
            clocks_run   = 1'b1;

            fork
                begin
                    #(RELEASE_NS);
                    ring_rst_n = 1'b1;
                    core_rst_n = 1'b1;
                    ring_rise  = $realtime;
                end
                begin
                    if (inject) begin
                        #(trial_start + inject_ns - $realtime);
                        if (ring_case) begin
                            ring_rst_n     = 1'b0;
                            ring_fall      = $realtime;
                            ring_idle_seen = 0;
                            #(RESET_NS);
                            ring_rst_n = 1'b1;
                            ring_rise  = $realtime;
                        end else begin
                            core_rst_n = 1'b0;
                            core_fall  = $realtime;
                            #(RESET_NS);
                            core_rst_n = 1'b1;
                            core_rise  = $realtime;
                        end
                    end
                end
                begin
                    #(trial_start + reference_ns - $realtime);
                    if (case_code == RING_DRAINED)
                        precondition = packet_state[fresh - 1] == APPLIED && dut.u_request_fifo.rd_gray_q != 3'd0;
                    if (case_code == RING_RESPONSE)
                        precondition = dut.stage_valid_q === 1'b1;
                    if (case_code == CORE_REQUESTS)
                        precondition = program_kind[$rtoi((reference_ns - RING_PHASE) / RING_PERIOD + 0.5) - 1] == KIND_DATA;
                    if (case_code == CORE_RESPONSE || case_code == RING_REQUESTS)
                        precondition = 1;
                end
            join

            wait (ring_edge >= end_cycle);
            trial_active = 1'b0;

            // Every packet and response that no rule lets drop
            for (index = packet_next; index < packet_count; index = index + 1) begin
                if (packet_state[index] == WAITING && !packet_droppable(index))
                    report($sformatf("packet %0d (call %0d) never applied", index, packet_call[index]));
            end
            for (index = response_next; index < response_count; index = index + 1) begin
                if (response_state[index] == PENDING && !response_droppable(index))
                    report($sformatf("response for call %0d never sent", response_call[index]));
            end
            if (parse_response >= 0)
                report("trial ended inside a response");
        end
    endtask

    // ------------------------------------------------------------------------
    // Sweep
    // ------------------------------------------------------------------------
    integer trial;
    integer trials;
    integer failed;
    real    probe_header;
    real    first_fail;
    real    last_fail;

    initial begin
        if (!$value$plusargs("case=%s", case_name))           case_name   = "ring_drained";
        if (!$value$plusargs("direction=%s", direction))      direction   = "a";
        if (!$value$plusargs("order=%s", order))              order       = "forward";
        if (!$value$plusargs("skew=%f", skew))                skew        = 0.3;
        if (!$value$plusargs("window=%f", window))            window      = 0.2;
        if (!$value$plusargs("step=%f", step))                step        = 0.02;
        if (!$value$plusargs("first=%d", first_trial))        first_trial = 0;
        if (!$value$plusargs("count=%d", trial_count))        trial_count = -1;
        trace = $test$plusargs("trace");
        tag = $sformatf("case=%s direction=%s order=%s skew=%0.3f window=%0.3f", case_name, direction, order, skew, window);

        // Reference edge of each case, in ns from the trial start
        case_code = case_name == "ring_drained"  ? RING_DRAINED
                  : case_name == "ring_response" ? RING_RESPONSE
                  : case_name == "core_response" ? CORE_RESPONSE
                  : case_name == "core_requests" ? CORE_REQUESTS
                  : case_name == "ring_requests" ? RING_REQUESTS : 0;
        late_group = direction == "a" ? 0 : direction == "b" ? 1 : -1;
        reverse    = order == "reverse" ? 1 : order == "forward" ? 0 : -1;
        case (case_code)
            RING_DRAINED, RING_RESPONSE: begin
                ring_case    = 1;
                reference_ns = CORE_PHASE + $ceil((1770.0 - CORE_PHASE) / CORE_PERIOD) * CORE_PERIOD;
                sweep_lead   = 0.0;
                sweep_span   = CORE_PERIOD;
                end_cycle    = case_code == RING_DRAINED ? 72 : 80;
            end
            RING_REQUESTS: begin
                ring_case    = 1;
                reference_ns = 0.0;
                sweep_lead   = 0.0;
                sweep_span   = CORE_PERIOD;
                end_cycle    = 72;
            end
            CORE_RESPONSE: begin
                ring_case    = 0;
                reference_ns = 0.0;
                sweep_lead   = RING_PERIOD / 2.0;
                sweep_span   = 2.0 * RING_PERIOD;
                end_cycle    = 74;
                start_call   = 30;
            end
            CORE_REQUESTS: begin
                ring_case    = 0;
                reference_ns = RING_PHASE + 48.0 * RING_PERIOD;
                sweep_lead   = 0.0;
                sweep_span   = RING_PERIOD;
                end_cycle    = 84;
            end
            default: begin
                $display("SKEW FAIL unknown case %s", case_name);
                $finish(0);
            end
        endcase
        if (late_group < 0 || reverse < 0 || step <= 0.0) begin
            $display("SKEW FAIL %s bad settings step=%0.3f", tag, step);
            $finish(0);
        end

        // Settings change after time 0, when every block of the units waits
        #(1.0);
        set_skew;
        printed = 0;

        // A run without a reset gives the landmarks that every trial repeats
        inject_ns = NEVER;
        run_trial(0);
        probe_header = first_header_ns;
        if (case_code == CORE_RESPONSE)
            reference_ns = start_edge_ns;
        if (case_code == RING_REQUESTS)
            reference_ns = landmark_ns;
        $display("SKEW PROBE %s errors=%0d first_header=%0.3f reference=%0.3f precondition=%0d",
                 tag, trial_errors, probe_header, reference_ns, precondition);
        if (trial_errors != 0 || !precondition || reference_ns == NEVER) begin
            $display("SKEW FAIL %s the run without a reset does not set up the case", tag);
            $display("SKEW VERDICT FAIL %s", tag);
            $finish(0);
        end

        trials = $rtoi($ceil(sweep_span / step - 0.001));
        if (trial_count < 0 || first_trial + trial_count > trials)
            trial_count = trials - first_trial;
        failed     = 0;
        first_fail = NEVER;
        last_fail  = -NEVER;
        for (trial = first_trial; trial < first_trial + trial_count; trial = trial + 1) begin
            inject_ns = reference_ns + sweep_lead - trial * step;
            run_trial(1);
            if ((first_header_ns > probe_header + 0.0005 || first_header_ns < probe_header - 0.0005)
                && first_header_ns < inject_ns) begin
                report($sformatf("first response header at %0.3f, run without a reset %0.3f", first_header_ns, probe_header));
            end
            if (trial_errors != 0) begin
                failed = failed + 1;
                if (inject_ns - reference_ns < first_fail)
                    first_fail = inject_ns - reference_ns;
                if (inject_ns - reference_ns > last_fail)
                    last_fail = inject_ns - reference_ns;
            end
        end

        $display("SKEW SUMMARY %s step=%0.3f from=%0.3f to=%0.3f trials=%0d failed=%0d fail_from=%0.3f fail_to=%0.3f",
                 tag, step, sweep_lead - (first_trial + trial_count - 1) * step, sweep_lead - first_trial * step,
                 trial_count, failed, failed ? first_fail : 0.0, failed ? last_fail : 0.0);
        if (failed == 0 && trial_count > 0)
            $display("SKEW VERDICT PASS %s", tag);
        else
            $display("SKEW VERDICT FAIL %s", tag);
        $finish(0);
    end

endmodule

// ============================================================================
// sample_in.v : sample port, skid buffer and staging write requests
// ============================================================================

module sample_in #(
    parameter LANES      = 2,
    parameter SLOT_WIDTH = 7
) (
    input                         clk,
    input                         rst_n,
    input                         scan_en,

    input                         sample_valid,
    output                        sample_ready,
    input  [7:0]                  sample_call,
    input  [11:0]                 sample_i,
    input  [11:0]                 sample_q,

    input                         event_valid,
    input  [7:0]                  event_call,
    input                         init_done,
    input  [7:0]                  init_done_call,
    output                        dec_valid,
    output [14:0]                 dec_high,
    output [15:0]                 dec_low,
    input                         dec_take,
    input                         dec_block,
    input  [1:0]                  dec_phase,
    input                         dec_half,

    output [LANES-1:0]            stg_valid,
    output [LANES-1:0]            stg_full,
    output [LANES-1:0]            stg_final,
    output [LANES*SLOT_WIDTH-1:0] stg_slot,
    output [LANES*2-1:0]          stg_phase,
    output [LANES-1:0]            stg_half,
    output [LANES*24-1:0]         stg_data,
    input  [LANES-1:0]            stg_done
);

    // ========================================================================
    // Port registers
    // ========================================================================

    reg        port_valid_q;
    reg [7:0]  port_call_q;
    reg [11:0] port_i_q;
    reg [11:0] port_q_q;
    reg        ready_q;
    reg        ready_seen_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid_q <= 1'b0;
            port_call_q  <= 8'd0;
            port_i_q     <= 12'd0;
            port_q_q     <= 12'd0;
        end else begin
            port_valid_q <= sample_valid;
            port_call_q  <= sample_call;
            port_i_q     <= sample_i;
            port_q_q     <= sample_q;
        end
    end

    // ready as seen by the source at the edge that loaded the port registers
    wire        transfer  = port_valid_q & ready_seen_q;
    wire [31:0] port_word = {port_call_q, port_q_q, port_i_q};

    // ========================================================================
    // Skid buffer
    // ========================================================================

    reg [1:0]  count_q;
    reg        skid_read_q;
    reg        skid_write_q;
    reg [31:0] skid0_q;
    reg [31:0] skid1_q;

    // ========================================================================
    // Stale marks
    // ========================================================================

    // A sample is judged by its call's state when it transfers, but the
    // decision reads the call's state when the sample reaches the decision
    // register. The state can change in between only by an enable event or
    // by the state write of an initialization pass, so a held sample whose
    // call sees either while it waits is marked and dropped.
    wire [7:0] skid0_call = skid0_q[31:24];
    wire [7:0] skid1_call = skid1_q[31:24];

    wire port_hit  = (event_valid & (event_call == port_call_q)) | (init_done & (init_done_call == port_call_q));
    wire skid0_hit = (event_valid & (event_call == skid0_call)) | (init_done & (init_done_call == skid0_call));
    wire skid1_hit = (event_valid & (event_call == skid1_call)) | (init_done & (init_done_call == skid1_call));

    reg skid0_mark_q;
    reg skid1_mark_q;
    reg dec_mark_q;

    // ========================================================================
    // Decision register
    // ========================================================================

    // The sample under decision waits in a register with its call index
    // decoded. The scheduler selects the call from the decoded index and
    // returns the call's terms reduced over the calls, so that the rules
    // below see only a few bits and the scheduler takes the same decision
    // for its own call.
    reg        dec_valid_q;
    reg [31:0] dec_word_q;
    reg [14:0] dec_high_q;
    reg [15:0] dec_low_q;

    wire [7:0] call = dec_word_q[31:24];

    // ------------------------------------------------------------------------
    // Drop and stall rules
    // ------------------------------------------------------------------------

    // A call of 240 or above selects nothing, so its take term is low and
    // the sample is dropped.
    wire changing = event_valid & (event_call == call);
    wire drop     = ~dec_take | changing | dec_mark_q;

    // ------------------------------------------------------------------------
    // Lane and slot, lane = call mod LANES and slot = call div LANES
    // ------------------------------------------------------------------------

    wire [LANES-1:0]      lane;
    wire [SLOT_WIDTH-1:0] slot;

    generate
        if (LANES == 1) begin : g_map_one
            assign lane = 1'b1;
            assign slot = call;
        end else if (LANES == 2) begin : g_map_two
            assign lane = {call[0], ~call[0]};
            assign slot = call[7:1];
        end else begin : g_map_three
            // With base-4 digits a, b, c, d the call is 64a + 16b + 4c + d
            // = 3 (21a + 5b + c) + (a + b + c + d), so only the digit sum
            // (0 to 12) needs a division by three.
            wire [1:0] digit3 = call[7:6];
            wire [1:0] digit2 = call[5:4];
            wire [1:0] digit1 = call[3:2];
            wire [1:0] digit0 = call[1:0];
            wire [3:0] digits = {2'b00, digit3} + {2'b00, digit2} + {2'b00, digit1} + {2'b00, digit0};
            wire [2:0] carry  = {2'b00, digits >= 4'd3} + {2'b00, digits >= 4'd6} + {2'b00, digits >= 4'd9} + {2'b00, digits >= 4'd12};
            wire       rest0  = (digits == 4'd0) | (digits == 4'd3) | (digits == 4'd6) | (digits == 4'd9) | (digits == 4'd12);
            wire       rest1  = (digits == 4'd1) | (digits == 4'd4) | (digits == 4'd7) | (digits == 4'd10);

            assign lane = {~rest0 & ~rest1, rest1, rest0};
            assign slot = {digit3, 4'd0} + {3'd0, digit3, 2'd0} + {5'd0, digit3} + {3'd0, digit2, 2'd0} + {5'd0, digit2} + {5'd0, digit1} + {4'd0, carry};
        end
    endgenerate

    // A new symbol stalls while both staging halves of its call wait for
    // their passes (dec_block). Any sample stalls while both request
    // entries of its lane are taken at the start of the cycle, so that the
    // scheduler can take the same decision from register outputs alone.
    wire [LANES-1:0] lane_full;
    wire             lane_busy = |(lane & lane_full);
    wire             stall     = ~changing & ~dec_mark_q & (dec_block | (dec_take & lane_busy));
    wire             go        = dec_valid_q & ~stall;
    wire             accept    = go & ~drop;

    // ------------------------------------------------------------------------
    // Buffer update
    // ------------------------------------------------------------------------

    wire       dec_free   = ~dec_valid_q | go;
    wire       skid_any   = count_q != 2'd0;
    wire       dec_load   = dec_free & (skid_any | transfer);
    wire       pop        = dec_free & skid_any;
    wire       push       = transfer & (skid_any | ~dec_free);
    wire [1:0] count_next = count_q + {1'b0, push} - {1'b0, pop};
    wire       dec_next   = dec_load | (dec_valid_q & ~go);
    wire [2:0] held_next  = {1'b0, count_next} + {2'b00, dec_next};

    // The skid buffer is a two-entry ring. Every transfer is written into
    // the free entry, and only push moves the write side, so that the
    // entry clocks do not wait for the decision. A word that goes straight
    // to the decision register leaves a copy in a free entry.
    wire skid0_clk;
    wire skid1_clk;

    clock_gate u_gate_skid0 (
        .clk         (clk),
        .enable      (transfer & ~skid_write_q),
        .test_enable (scan_en),
        .gated_clk   (skid0_clk)
    );

    clock_gate u_gate_skid1 (
        .clk         (clk),
        .enable      (transfer & skid_write_q),
        .test_enable (scan_en),
        .gated_clk   (skid1_clk)
    );

    always @(posedge skid0_clk or negedge rst_n) begin
        if (!rst_n)
            skid0_q <= 32'd0;
        else
            skid0_q <= port_word;
    end

    always @(posedge skid1_clk or negedge rst_n) begin
        if (!rst_n)
            skid1_q <= 32'd0;
        else
            skid1_q <= port_word;
    end

    wire [31:0] skid_head     = skid_read_q ? skid1_q : skid0_q;
    wire [31:0] dec_word_next = skid_any ? skid_head : port_word;

    wire head_mark     = skid_read_q ? (skid1_mark_q | skid1_hit) : (skid0_mark_q | skid0_hit);
    wire dec_mark_next = skid_any ? head_mark : port_hit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid0_mark_q <= 1'b0;
            skid1_mark_q <= 1'b0;
            dec_mark_q   <= 1'b0;
        end else begin
            skid0_mark_q <= (transfer & ~skid_write_q) ? port_hit : skid0_mark_q | skid0_hit;
            skid1_mark_q <= (transfer & skid_write_q) ? port_hit : skid1_mark_q | skid1_hit;
            if (dec_load)
                dec_mark_q <= dec_mark_next;
        end
    end

    // The decision register loads by enable, not through a clock gate,
    // because its enable comes late in the cycle from the decision and a
    // gate's enable is checked against the gate's early clock.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_word_q <= 32'd0;
            dec_high_q <= 15'd0;
            dec_low_q  <= 16'd0;
        end else if (dec_load) begin
            dec_word_q <= dec_word_next;
            dec_high_q <= 15'd1 << dec_word_next[31:28];
            dec_low_q  <= 16'd1 << dec_word_next[27:24];
        end
    end

    // The skid buffer and the decision register hold three samples. ready
    // stays high only while they can take every sample that the source may
    // still send before it sees ready low.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q      <= 2'd0;
            skid_read_q  <= 1'b0;
            skid_write_q <= 1'b0;
            dec_valid_q  <= 1'b0;
            ready_q      <= 1'b0;
            ready_seen_q <= 1'b0;
        end else begin
            count_q      <= count_next;
            skid_read_q  <= skid_read_q ^ pop;
            skid_write_q <= skid_write_q ^ push;
            dec_valid_q  <= dec_next;
            ready_q      <= (held_next < 3'd2) | ((held_next == 3'd2) & ~ready_q);
            ready_seen_q <= ready_q;
        end
    end

    assign sample_ready = ready_q;
    assign stg_full     = lane_full;
    assign dec_valid    = dec_valid_q & ~dec_mark_q;
    assign dec_high     = dec_high_q;
    assign dec_low      = dec_low_q;

    // ========================================================================
    // Staging write requests, two held per lane
    // ========================================================================

    // A lane takes a new request while it holds at most one at the start of
    // the cycle, so that the stall is known from registers alone and a
    // request that drains in the same cycle never costs a sample a cycle.
    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_request
            wire load = accept & lane[l];
            wire done = stg_done[l];

            reg [1:0] held_q;
            reg       read_q;
            reg       write_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    held_q  <= 2'd0;
                    read_q  <= 1'b0;
                    write_q <= 1'b0;
                end else begin
                    held_q  <= held_q + {1'b0, load} - {1'b0, done};
                    read_q  <= read_q ^ done;
                    write_q <= write_q ^ load;
                end
            end

            wire [2*SLOT_WIDTH-1:0] slot_all;
            wire [3:0]              phase_all;
            wire [1:0]              half_all;
            wire [47:0]             data_all;

            // The free entry takes every sample of the lane under decision,
            // and only an accepted one moves the write side, so that the
            // entry clocks do not wait for the decision.
            wire offer = dec_valid_q & lane[l] & ~held_q[1];

            genvar e;
            for (e = 0; e < 2; e = e + 1) begin : g_entry
                wire request_clk;

                clock_gate u_gate_request (
                    .clk         (clk),
                    .enable      (offer & (write_q == e)),
                    .test_enable (scan_en),
                    .gated_clk   (request_clk)
                );

                reg [SLOT_WIDTH-1:0] slot_q;
                reg [1:0]            phase_q;
                reg                  half_q;
                reg [23:0]           data_q;

                always @(posedge request_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        slot_q  <= {SLOT_WIDTH{1'b0}};
                        phase_q <= 2'd0;
                        half_q  <= 1'b0;
                        data_q  <= 24'd0;
                    end else begin
                        slot_q  <= slot;
                        phase_q <= dec_phase;
                        half_q  <= dec_half;
                        data_q  <= dec_word_q[23:0];
                    end
                end

                assign slot_all[e*SLOT_WIDTH +: SLOT_WIDTH] = slot_q;
                assign phase_all[e*2 +: 2]                  = phase_q;
                assign half_all[e]                          = half_q;
                assign data_all[e*24 +: 24]                 = data_q;
            end

            wire [1:0] head_phase = phase_all[read_q*2 +: 2];
            wire       tail       = ~read_q;
            wire [1:0] tail_phase = phase_all[tail*2 +: 2];

            assign lane_full[l]                         = held_q[1];
            assign stg_valid[l]                         = held_q != 2'd0;
            assign stg_slot[l*SLOT_WIDTH +: SLOT_WIDTH] = slot_all[read_q*SLOT_WIDTH +: SLOT_WIDTH];
            assign stg_phase[l*2 +: 2]                  = head_phase;
            assign stg_half[l]                          = half_all[read_q];
            assign stg_data[l*24 +: 24]                 = data_all[read_q*24 +: 24];
            assign stg_final[l]                         = held_q[1] & (tail_phase == 2'd2);
        end
    endgenerate

endmodule

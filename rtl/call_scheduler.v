// ============================================================================
// call_scheduler.v : per-call state, ready search and pass launch
// ============================================================================

module call_scheduler #(
    parameter LANES      = 2,
    parameter SLOT_WIDTH = 7
) (
    input                         clk,
    input                         rst_n,
    input                         scan_en,

    input                         dec_valid,
    input  [14:0]                 dec_high,
    input  [15:0]                 dec_low,
    output                        dec_take,
    output                        dec_block,
    output [1:0]                  dec_phase,
    output                        dec_half,
    output [239:0]                init_pending,

    input  [LANES-1:0]            stg_valid,
    input  [LANES-1:0]            stg_full,
    input  [LANES-1:0]            stg_final,
    input  [LANES*2-1:0]          stg_phase,
    input  [LANES-1:0]            stg_done,

    input                         event_valid,
    input  [7:0]                  event_call,
    input                         event_enable,
    input                         disable_write,

    input                         st_wr_done_valid,
    input  [7:0]                  st_wr_done_call,
    output                        init_done,
    input                         sym_pop,
    output                        st_rd_valid,
    output [7:0]                  st_rd_call,

    input  [LANES-1:0]            lane_idle,
    output [LANES-1:0]            launch_valid,
    output                        launch_init,
    output                        launch_half,
    output [SLOT_WIDTH-1:0]       launch_slot,
    output [7:0]                  launch_call,
    output [239:0]                launch_select
);

    localparam CALLS       = 240;
    localparam SLOTS       = CALLS / LANES;
    localparam GROUPS      = SLOTS / 8;
    localparam GROUP_WIDTH = SLOT_WIDTH - 3;

    // ========================================================================
    // Priority encoders, lowest index first, with a found bit on top
    // ========================================================================

    function [3:0] first8;
        input [7:0] value;
        begin
            if (value[0])
                first8 = 4'b1_000;
            else if (value[1])
                first8 = 4'b1_001;
            else if (value[2])
                first8 = 4'b1_010;
            else if (value[3])
                first8 = 4'b1_011;
            else if (value[4])
                first8 = 4'b1_100;
            else if (value[5])
                first8 = 4'b1_101;
            else if (value[6])
                first8 = 4'b1_110;
            else
                first8 = {value[7], 3'b111};
        end
    endfunction

    // ========================================================================
    // Launch registers
    // ========================================================================

    reg [LANES-1:0]      launch_valid_q;
    reg                  launch_init_q;
    reg                  launch_half_q;
    reg [SLOT_WIDTH-1:0] launch_slot_q;
    reg [7:0]            launch_call_q;
    reg [GROUPS-1:0]     launch_group_q;
    reg [7:0]            launch_index_q;
    reg [3:0]            credit_q;

    wire launch_any = |launch_valid_q;
    wire credit_ok  = credit_q != 4'd0;

    // ========================================================================
    // Per-call state
    // ========================================================================

    // predecoded call indices of the two binary update sources
    wire [14:0] done_high;
    wire [14:0] event_high;
    wire [15:0] done_low  = 16'd1 << st_wr_done_call[3:0];
    wire [15:0] event_low = 16'd1 << event_call[3:0];

    genvar h;
    generate
        for (h = 0; h < 15; h = h + 1) begin : g_decode
            localparam [3:0] HIGH = h;

            assign done_high[h]  = st_wr_done_call[7:4] == HIGH;
            assign event_high[h] = event_call[7:4] == HIGH;
        end
    endgenerate

    wire [CALLS-1:0] call_ready;
    wire [CALLS-1:0] call_init;
    wire [CALLS-1:0] read_half;
    wire [CALLS-1:0] call_select;
    wire [CALLS-1:0] call_take;
    wire [CALLS-1:0] call_block;
    wire [CALLS-1:0] phase_low;
    wire [CALLS-1:0] phase_high;
    wire [CALLS-1:0] call_half;
    wire [CALLS-1:0] call_init_done;

    genvar c;
    generate
        for (c = 0; c < CALLS; c = c + 1) begin : g_call
            localparam LANE = c % LANES;
            localparam SLOT = c / LANES;

            wire launch = launch_valid_q[LANE] & launch_group_q[SLOT/8] & launch_index_q[SLOT%8];

            // With one lane the launch fields select a call in every cycle,
            // so the configuration read leaves out the launch valid and its
            // fanout to every call.
            wire pick = launch_group_q[SLOT/8] & launch_index_q[SLOT%8] & ((LANES == 1) | launch_valid_q[LANE]);
            wire done   = st_wr_done_valid & done_high[c/16] & done_low[c%16];
            wire change = event_valid & event_high[c/16] & event_low[c%16];

            reg       enable_q;
            reg [1:0] phase_q;
            reg       half_q;
            reg [1:0] waiting_q;
            reg       lock_q;
            reg       init_request_q;
            reg       init_wait_q;

            // Each call forms its own drop and stall terms, so that the
            // sample port decides from two reductions over the calls.
            // enable_q copies the table's enable bit to keep the table off
            // this path. It lags the table in the cycle of the call's enable
            // event, in which every sample of the call is dropped.
            wire select = dec_high[c/16] & dec_low[c%16];
            wire held   = init_request_q | init_wait_q;
            wire take   = enable_q & ~held;
            wire block  = take & (phase_q == 2'd0) & (waiting_q == 2'd2);
            wire accept = dec_valid & select & take & ~block & ~change & ~stg_full[LANE];

            wire call_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (accept | launch | done | change),
                .test_enable (scan_en),
                .gated_clk   (call_clk)
            );

            wire symbol_complete = accept & (phase_q == 2'd2);
            wire symbol_launch   = launch & ~launch_init_q;
            wire init_launch     = launch & launch_init_q;

            // An enable change clears the sample state and wins over a
            // sample or a launch in the same cycle; a launched pass keeps
            // its interlock until its state write.
            always @(posedge call_clk or negedge rst_n) begin
                if (!rst_n) begin
                    enable_q       <= 1'b0;
                    phase_q        <= 2'd0;
                    half_q         <= 1'b0;
                    waiting_q      <= 2'd0;
                    lock_q         <= 1'b0;
                    init_request_q <= 1'b0;
                    init_wait_q    <= 1'b0;
                end else begin
                    if (change) begin
                        enable_q       <= event_enable;
                        phase_q        <= 2'd0;
                        half_q         <= 1'b0;
                        waiting_q      <= 2'd0;
                        init_request_q <= event_enable;
                    end else begin
                        if (accept)
                            phase_q <= (phase_q == 2'd2) ? 2'd0 : phase_q + 2'd1;
                        half_q         <= half_q ^ symbol_complete;
                        waiting_q      <= waiting_q + {1'b0, symbol_complete} - {1'b0, symbol_launch};
                        init_request_q <= init_request_q & ~init_launch;
                    end
                    lock_q      <= launch | (lock_q & ~done);
                    init_wait_q <= init_launch | (init_wait_q & ~done);
                end
            end

            wire symbol_ready = ~init_request_q & (waiting_q != 2'd0) & ~lock_q;
            wire init_ready   = init_request_q & ~lock_q;

            assign call_ready[c]    = init_ready | (symbol_ready & credit_ok);
            assign call_init[c]     = init_request_q;
            assign read_half[c]     = half_q ^ (waiting_q == 2'd1);
            assign call_select[c]   = select;
            assign call_take[c]     = take;
            assign call_block[c]    = block;
            assign phase_low[c]     = phase_q[0];
            assign phase_high[c]    = phase_q[1];
            assign call_half[c]     = half_q;
            assign init_pending[c]  = held;
            assign call_init_done[c] = done & init_wait_q;
            assign launch_select[c] = pick;
        end
    endgenerate

    // ========================================================================
    // Terms of the sample under decision
    // ========================================================================

    assign dec_take  = |(call_select & call_take);
    assign dec_block = |(call_select & call_block);
    assign dec_phase = {|(call_select & phase_high), |(call_select & phase_low)};
    assign dec_half  = |(call_select & call_half);

    // state write of an initialization pass, for the sample port's marks
    assign init_done = |call_init_done;

    // ========================================================================
    // Ready search
    // ========================================================================

    // Stage 1 finds the first ready slot of every group of eight, both after
    // the slot served last and from slot 0, stage 2 picks the first group of
    // the set that the rotating priority uses, and stage 3 launches.
    wire [LANES*SLOT_WIDTH-1:0] lane_slot;
    wire [LANES*GROUPS-1:0]     lane_group;
    wire [LANES*3-1:0]          lane_index;
    wire [LANES-1:0]            lane_found;
    wire [LANES-1:0]            lane_init;
    wire [LANES-1:0]            lane_half;
    wire [LANES-1:0]            winner;
    reg  [SLOT_WIDTH-1:0]       winner_slot;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_search
            wire [SLOTS-1:0]      ready;
            wire [SLOTS-1:0]      kind;
            wire [SLOTS-1:0]      half;
            reg  [SLOT_WIDTH-1:0] last_q;

            // slot served last
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    last_q <= {SLOT_WIDTH{1'b0}};
                else if (winner[l])
                    last_q <= winner_slot;
            end

            genvar s;
            for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
                assign ready[s] = call_ready[s*LANES + l];
                assign kind[s]  = call_init[s*LANES + l];
                assign half[s]  = read_half[s*LANES + l];
            end

            // Slots after the slot served last, split into the group and the
            // index in the group. The masks follow last_q one cycle late,
            // which is safe because the lane is busy for a whole pass after
            // every launch.
            wire [GROUPS-1:0] group_same_next = {{(GROUPS-1){1'b0}}, 1'b1} << last_q[SLOT_WIDTH-1:3];

            reg [7:1]        index_after_q;
            reg [GROUPS-1:1] group_later_q;
            reg [GROUPS-1:1] group_same_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    index_after_q <= 7'h7f;
                    group_later_q <= {(GROUPS-1){1'b1}};
                    group_same_q  <= {(GROUPS-1){1'b0}};
                end else begin
                    index_after_q <= 7'h7f << last_q[2:0];
                    group_later_q <= {(GROUPS-1){1'b1}} << last_q[SLOT_WIDTH-1:3];
                    group_same_q  <= group_same_next[GROUPS-1:1];
                end
            end

            // Slot 0 is never after and group 0 never later, and group 0 is
            // the same group exactly when group 1 is later, so these bits have
            // no register. Synthesis would remove or merge such registers,
            // which leaves the netlist without a match for them.
            wire [7:0]        index_after = {index_after_q, 1'b0};
            wire [GROUPS-1:0] group_later = {group_later_q, 1'b0};
            wire [GROUPS-1:0] group_same  = {group_same_q, group_later_q[1]};

            wire [GROUPS-1:0]   found_after;
            wire [GROUPS-1:0]   found_any;
            wire [GROUPS*3-1:0] index_after_group;
            wire [GROUPS*3-1:0] index_any_group;
            wire [GROUPS-1:0]   kind_after;
            wire [GROUPS-1:0]   kind_any;
            wire [GROUPS-1:0]   half_after;
            wire [GROUPS-1:0]   half_any;

            genvar g;
            for (g = 0; g < GROUPS; g = g + 1) begin : g_group
                wire [7:0] group_ready = ready[g*8 +: 8];
                wire [7:0] group_kind  = kind[g*8 +: 8];
                wire [7:0] group_half  = half[g*8 +: 8];
                wire [7:0] after       = {8{group_later[g]}} | ({8{group_same[g]}} & index_after);
                wire [3:0] first_after = first8(group_ready & after);
                wire [3:0] first_any   = first8(group_ready);

                assign found_after[g]              = first_after[3];
                assign found_any[g]                = first_any[3];
                assign index_after_group[g*3 +: 3] = first_after[2:0];
                assign index_any_group[g*3 +: 3]   = first_any[2:0];
                assign kind_after[g]               = group_kind[first_after[2:0]];
                assign kind_any[g]                 = group_kind[first_any[2:0]];
                assign half_after[g]               = group_half[first_after[2:0]];
                assign half_any[g]                 = group_half[first_any[2:0]];
            end

            // stage 1 registers
            reg  [GROUPS-1:0]   after_found_q;
            reg  [GROUPS-1:0]   any_found_q;
            reg  [GROUPS*3-1:0] after_index_q;
            reg  [GROUPS*3-1:0] any_index_q;
            reg  [GROUPS-1:0]   after_kind_q;
            reg  [GROUPS-1:0]   any_kind_q;
            reg  [GROUPS-1:0]   after_half_q;
            reg  [GROUPS-1:0]   any_half_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    after_found_q <= {GROUPS{1'b0}};
                    any_found_q   <= {GROUPS{1'b0}};
                    after_index_q <= {GROUPS*3{1'b0}};
                    any_index_q   <= {GROUPS*3{1'b0}};
                    after_kind_q  <= {GROUPS{1'b0}};
                    any_kind_q    <= {GROUPS{1'b0}};
                    after_half_q  <= {GROUPS{1'b0}};
                    any_half_q    <= {GROUPS{1'b0}};
                end else begin
                    after_found_q <= found_after;
                    any_found_q   <= found_any;
                    after_index_q <= index_after_group;
                    any_index_q   <= index_any_group;
                    after_kind_q  <= kind_after;
                    any_kind_q    <= kind_any;
                    after_half_q  <= half_after;
                    any_half_q    <= half_any;
                end
            end

            // First group of each set as a one-hot vector. Each bit checks
            // the groups below it directly, so that no encoder and decoder
            // lie between the stage 1 registers and the launch.
            wire [GROUPS-1:0] first_after_group;
            wire [GROUPS-1:0] first_any_group;

            assign first_after_group[0] = after_found_q[0];
            assign first_any_group[0]   = any_found_q[0];

            for (g = 1; g < GROUPS; g = g + 1) begin : g_first
                assign first_after_group[g] = after_found_q[g] & ~(|after_found_q[g-1:0]);
                assign first_any_group[g]   = any_found_q[g] & ~(|any_found_q[g-1:0]);
            end

            // entry of the first group, AND-OR over the one-hot lines
            reg [GROUP_WIDTH-1:0] after_code;
            reg [GROUP_WIDTH-1:0] any_code;
            reg [2:0]             after_index;
            reg [2:0]             any_index;
            reg                   after_kind;
            reg                   any_kind;
            reg                   after_half;
            reg                   any_half;
            integer               group;

            always @(*) begin
                after_code  = {GROUP_WIDTH{1'b0}};
                any_code    = {GROUP_WIDTH{1'b0}};
                after_index = 3'd0;
                any_index   = 3'd0;
                after_kind  = 1'b0;
                any_kind    = 1'b0;
                after_half  = 1'b0;
                any_half    = 1'b0;
                for (group = 0; group < GROUPS; group = group + 1) begin
                    after_code  = after_code | (group[GROUP_WIDTH-1:0] & {GROUP_WIDTH{first_after_group[group]}});
                    any_code    = any_code | (group[GROUP_WIDTH-1:0] & {GROUP_WIDTH{first_any_group[group]}});
                    after_index = after_index | (after_index_q[group*3 +: 3] & {3{first_after_group[group]}});
                    any_index   = any_index | (any_index_q[group*3 +: 3] & {3{first_any_group[group]}});
                    after_kind  = after_kind | (after_kind_q[group] & first_after_group[group]);
                    any_kind    = any_kind | (any_kind_q[group] & first_any_group[group]);
                    after_half  = after_half | (after_half_q[group] & first_after_group[group]);
                    any_half    = any_half | (any_half_q[group] & first_any_group[group]);
                end
            end

            // stage 2 registers hold the rotating priority's choice
            wire use_after = |after_found_q;

            reg                   found_q;
            reg [GROUPS-1:0]      group_q;
            reg [GROUP_WIDTH-1:0] code_q;
            reg [2:0]             index_q;
            reg                   kind_q;
            reg                   half_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    found_q <= 1'b0;
                    group_q <= {GROUPS{1'b0}};
                    code_q  <= {GROUP_WIDTH{1'b0}};
                    index_q <= 3'd0;
                    kind_q  <= 1'b0;
                    half_q  <= 1'b0;
                end else begin
                    found_q <= |any_found_q;
                    group_q <= use_after ? first_after_group : first_any_group;
                    code_q  <= use_after ? after_code : any_code;
                    index_q <= use_after ? after_index : any_index;
                    kind_q  <= use_after ? after_kind : any_kind;
                    half_q  <= use_after ? after_half : any_half;
                end
            end

            // stage 3
            assign lane_slot[l*SLOT_WIDTH +: SLOT_WIDTH] = {code_q, index_q};
            assign lane_group[l*GROUPS +: GROUPS]        = group_q;
            assign lane_index[l*3 +: 3]                  = index_q;
            assign lane_found[l]                         = found_q;
            assign lane_init[l]                          = kind_q;
            assign lane_half[l]                          = half_q;
        end
    endgenerate

    // ========================================================================
    // Launch
    // ========================================================================

    // The search still shows a call as ready in the three cycles after its
    // disable event, so no pass is launched in those cycles. A pass chosen
    // in the cycle of the table write itself would read the new word at its
    // launch, so any write with enable 0 also holds launches in that cycle.
    reg [1:0] disable_seen_q;

    wire disable_now = event_valid & ~event_enable;
    wire blocked     = disable_write | disable_now | (|disable_seen_q);

    // A lane launches nothing while its request entries hold a phase-2
    // staging write that has not gone out, so that a symbol's pass never
    // reads a staging word before the word is written.
    wire [LANES-1:0] staging_held;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_staging_held
            assign staging_held[l] = (stg_valid[l] & ~stg_done[l] & (stg_phase[l*2 +: 2] == 2'd2)) | stg_final[l];
        end
    endgenerate

    wire [LANES-1:0] candidate = lane_found & lane_idle & ~staging_held & (lane_init | {LANES{credit_ok}}) & {LANES{~blocked}};

    // lane call numbers, call = slot * LANES + lane
    wire [LANES*8-1:0] lane_call;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane_call
            localparam [7:0] LANE_INDEX = l;

            wire [SLOT_WIDTH-1:0] slot = lane_slot[l*SLOT_WIDTH +: SLOT_WIDTH];

            if (LANES == 1) begin : g_one
                assign lane_call[l*8 +: 8] = slot;
            end else if (LANES == 2) begin : g_two
                assign lane_call[l*8 +: 8] = {slot, LANE_INDEX[0]};
            end else begin : g_three
                assign lane_call[l*8 +: 8] = {slot, 1'b0} + {1'b0, slot} + LANE_INDEX;
            end
        end
    endgenerate

    // Lanes take turns by their last launch: the one that launched less
    // recently wins when two are ready.
    generate
        if (LANES == 1) begin : g_order_one
            assign winner = candidate;
        end else if (LANES == 2) begin : g_order_two
            reg second_first_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    second_first_q <= 1'b0;
                else if (|winner)
                    second_first_q <= winner[0];
            end

            assign winner[0] = candidate[0] & (~candidate[1] | ~second_first_q);
            assign winner[1] = candidate[1] & (~candidate[0] | second_first_q);
        end else begin : g_order_three
            // after_q[0]: lane 1 ahead of lane 0, [1]: lane 2 ahead of 0,
            // [2]: lane 2 ahead of lane 1
            reg [2:0] after_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    after_q <= 3'd0;
                end else if (|winner) begin
                    after_q[0] <= winner[0] | (after_q[0] & ~winner[1]);
                    after_q[1] <= winner[0] | (after_q[1] & ~winner[2]);
                    after_q[2] <= winner[1] | (after_q[2] & ~winner[2]);
                end
            end

            assign winner[0] = candidate[0] & (~candidate[1] | ~after_q[0]) & (~candidate[2] | ~after_q[1]);
            assign winner[1] = candidate[1] & (~candidate[0] | after_q[0]) & (~candidate[2] | ~after_q[2]);
            assign winner[2] = candidate[2] & (~candidate[0] | after_q[1]) & (~candidate[1] | after_q[2]);
        end
    endgenerate

    // With one lane the launch fields need no winner, so they load every
    // cycle; the lane and the per-call state look at them only with a
    // launch.
    reg [7:0]             winner_call;
    reg [GROUPS-1:0]      winner_group;
    reg [2:0]             winner_index;
    reg                   winner_init;
    reg                   winner_half;
    integer               lane;

    always @(*) begin
        if (LANES == 1) begin
            winner_slot  = lane_slot[SLOT_WIDTH-1:0];
            winner_call  = lane_call[7:0];
            winner_group = lane_group[GROUPS-1:0];
            winner_index = lane_index[2:0];
            winner_init  = lane_init[0];
            winner_half  = lane_half[0];
        end else begin
            winner_slot  = {SLOT_WIDTH{1'b0}};
            winner_call  = 8'd0;
            winner_group = {GROUPS{1'b0}};
            winner_index = 3'd0;
            winner_init  = 1'b0;
            winner_half  = 1'b0;
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                winner_slot  = winner_slot | (lane_slot[lane*SLOT_WIDTH +: SLOT_WIDTH] & {SLOT_WIDTH{winner[lane]}});
                winner_call  = winner_call | (lane_call[lane*8 +: 8] & {8{winner[lane]}});
                winner_group = winner_group | (lane_group[lane*GROUPS +: GROUPS] & {GROUPS{winner[lane]}});
                winner_index = winner_index | (lane_index[lane*3 +: 3] & {3{winner[lane]}});
                winner_init  = winner_init | (lane_init[lane] & winner[lane]);
                winner_half  = winner_half | (lane_half[lane] & winner[lane]);
            end
        end
    end

    wire launch_now    = |winner;
    wire symbol_credit = launch_now & ~winner_init;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            launch_valid_q <= {LANES{1'b0}};
            launch_init_q  <= 1'b0;
            launch_half_q  <= 1'b0;
            launch_slot_q  <= {SLOT_WIDTH{1'b0}};
            launch_call_q  <= 8'd0;
            launch_group_q <= {GROUPS{1'b0}};
            launch_index_q <= 8'd0;
            credit_q       <= 4'd8;
            disable_seen_q <= 2'b00;
        end else begin
            launch_valid_q <= winner;
            launch_init_q  <= winner_init;
            launch_half_q  <= winner_half;
            launch_slot_q  <= winner_slot;
            launch_call_q  <= winner_call;
            launch_group_q <= winner_group;
            launch_index_q <= 8'd1 << winner_index;
            credit_q       <= credit_q - {3'd0, symbol_credit} + {3'd0, sym_pop};
            disable_seen_q <= {disable_seen_q[0], disable_now};
        end
    end

    // ========================================================================
    // Outputs
    // ========================================================================

    assign launch_valid = launch_valid_q;
    assign launch_init  = launch_init_q;
    assign launch_half  = launch_half_q;
    assign launch_slot  = launch_slot_q;
    assign launch_call  = launch_call_q;
    assign st_rd_valid  = launch_any;
    assign st_rd_call   = launch_call_q;

endmodule

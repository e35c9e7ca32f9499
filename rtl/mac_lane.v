// ============================================================================
// mac_lane.v : tap stream, filter and LMS update of one lane
// ============================================================================

module mac_lane #(
    parameter LANES      = 2,
    parameter SLOT_WIDTH = 7
) (
    input                   clk,
    input                   rst_n,
    input                   scan_en,

    input                   launch_valid,
    input                   launch_init,
    input                   launch_half,
    input  [SLOT_WIDTH-1:0] launch_slot,
    input  [7:0]            launch_call,
    input  [11:0]           launch_cfg,
    output                  lane_idle,

    input  [63:0]           st_rd_word0,
    input  [63:0]           st_rd_word1,

    input                   stg_valid,
    input  [SLOT_WIDTH-1:0] stg_slot,
    input  [1:0]            stg_phase,
    input                   stg_half,
    input  [23:0]           stg_data,
    output                  stg_done,

    output                  res_valid,
    output                  res_init,
    output [7:0]            res_call,
    output [11:0]           res_cfg,
    output [15:0]           res_y_i,
    output [15:0]           res_y_q,
    output [63:0]           res_state0,
    output [63:0]           res_state1
);

    localparam        BANKS             = 6 / LANES;
    localparam        WRITE_DELAY       = (LANES == 3) ? 5 : 4;
    localparam        PERIOD            = 1 + 48 + WRITE_DELAY;
    localparam        OFFSET_LAST       = 48 / BANKS - 1;
    localparam        OFFSET_CENTER     = 24 / BANKS;

    localparam [5:0]  CYCLE_FIRST_READ  = 6'd0;
    localparam [5:0]  CYCLE_FIRST_WRITE = WRITE_DELAY;
    localparam [5:0]  CYCLE_LAST        = PERIOD - 1;
    localparam [63:0] CENTER_WORD       = 64'h0000_0000_0004_0000;

    // ========================================================================
    // Address maps
    // ========================================================================

    // first word of a slot in bank 0 (bank_odd = 0) or bank 1 with three lanes
    function [10:0] base_three;
        input [SLOT_WIDTH-1:0] slot;
        input                  bank_odd;
        reg   [10:0]           wide;
        begin
            wide       = {{(11-SLOT_WIDTH){1'b0}}, slot};
            base_three = (wide << 4) + (wide << 3) + wide + ((wide + {10'd0, ~bank_odd}) >> 1);
        end
    endfunction

    // first tap word of a slot in bank 0 (bank 1 only differs with three lanes)
    function [10:0] tap_base;
        input [SLOT_WIDTH-1:0] slot;
        input                  bank_odd;
        reg   [10:0]           wide;
        begin
            wide = {{(11-SLOT_WIDTH){1'b0}}, slot};
            if (LANES == 1)
                tap_base = wide << 3;
            else if (LANES == 2)
                tap_base = (wide << 4) + wide;
            else
                tap_base = base_three(slot, bank_odd);
        end
    endfunction

    // staging word read from bank b at launch
    function [10:0] stage_read_address;
        input [SLOT_WIDTH-1:0] slot;
        input                  half;
        input                  bank_odd;
        reg   [10:0]           wide;
        begin
            wide = {{(11-SLOT_WIDTH){1'b0}}, slot};
            if (LANES == 1)
                stage_read_address = {4'b1111, wide[7:1]};
            else if (LANES == 2)
                stage_read_address = (wide << 4) + wide + 11'd16;
            else
                stage_read_address = base_three(slot, bank_odd) + ((bank_odd == slot[0] && half) ? 11'd25 : 11'd24);
        end
    endfunction

    // bank of staging word p as a one-hot vector
    function [BANKS-1:0] stage_bank;
        input       slot_odd;
        input [1:0] phase;
        reg   [2:0] index;
        begin
            if (LANES == 1)
                index = {1'b0, phase} + (slot_odd ? 3'd3 : 3'd0);
            else if (LANES == 2)
                index = {1'b0, phase};
            else
                index = {2'b00, (phase == 2'd1) ^ slot_odd};
            stage_bank = {{(BANKS-1){1'b0}}, 1'b1} << index;
        end
    endfunction

    function [10:0] stage_write_address;
        input [SLOT_WIDTH-1:0] slot;
        input [1:0]            phase;
        input                  half;
        reg   [10:0]           wide;
        begin
            wide = {{(11-SLOT_WIDTH){1'b0}}, slot};
            if (LANES == 1)
                stage_write_address = {4'b1111, wide[7:1]};
            else if (LANES == 2)
                stage_write_address = (wide << 4) + wide + 11'd16;
            else
                stage_write_address = base_three(slot, (phase == 2'd1) ^ slot[0]) + ((phase != 2'd1 && half) ? 11'd25 : 11'd24);
        end
    endfunction

    // staging sample goes to bits 47:24
    function stage_upper;
        input [1:0] phase;
        input       half;
        begin
            if (LANES == 3)
                stage_upper = (phase == 2'd1) ? half : phase[1];
            else
                stage_upper = half;
        end
    endfunction

    // ========================================================================
    // Arithmetic
    // ========================================================================

    // sat(acc + p, 36), or p alone on the first tap
    function [35:0] accumulate;
        input [35:0] acc;
        input [32:0] product;
        input        clear;
        reg   [35:0] base;
        reg   [36:0] sum;
        begin
            base = clear ? 36'd0 : acc;
            sum  = {base[35], base} + {{4{product[32]}}, product};
            if (sum[36] != sum[35])
                accumulate = sum[36] ? 36'h8_0000_0000 : 36'h7_ffff_ffff;
            else
                accumulate = sum[35:0];
        end
    endfunction

    // rs(acc, 16, 16); the half LSB rounds up unless the value is negative
    // and exactly on the tie
    function [15:0] narrow;
        input [35:0] acc;
        reg          round_up;
        reg   [20:0] rounded;
        begin
            round_up = acc[15] & (~acc[35] | (|acc[14:0]));
            rounded  = {acc[35], acc[35:16]} + {20'd0, round_up};
            if (rounded[20:15] == 6'b000000 || rounded[20:15] == 6'b111111)
                narrow = rounded[15:0];
            else
                narrow = rounded[20] ? 16'h8000 : 16'h7fff;
        end
    endfunction

    // sat(c + rnd(u, m + 5), 20) with the step m as a one-hot select. The
    // rounding is a carry into the add, taken from the bits that the shift
    // drops.
    function [19:0] lms_update;
        input [19:0] coef;
        input [24:0] product;
        input [7:0]  step;
        reg signed [24:0] product_s;
        reg signed [24:0] part;
        reg        [24:0] shifted;
        reg               half_bit;
        reg               below;
        reg               round_up;
        reg        [25:0] sum;
        integer           m;
        begin
            product_s = product;
            shifted   = 25'd0;
            half_bit  = 1'b0;
            below     = 1'b0;
            for (m = 0; m < 8; m = m + 1) begin
                part     = product_s >>> (m + 5);
                shifted  = shifted | (part & {25{step[m]}});
                half_bit = half_bit | (product[m + 4] & step[m]);
                below    = below | ((|(product[10:0] & ((11'd16 << m) - 11'd1))) & step[m]);
            end
            round_up = half_bit & (~product[24] | below);
            sum      = {{6{coef[19]}}, coef} + {shifted[24], shifted} + {25'd0, round_up};
            if (sum[25:19] == 7'b0000000 || sum[25:19] == 7'b1111111)
                lms_update = sum[19:0];
            else
                lms_update = sum[25] ? 20'h80000 : 20'h7ffff;
        end
    endfunction

    // ========================================================================
    // Pass sequence
    // ========================================================================

    reg       run_q;
    reg [5:0] cycle_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_q   <= 1'b0;
            cycle_q <= 6'd0;
        end else if (launch_valid) begin
            run_q   <= 1'b1;
            cycle_q <= 6'd0;
        end else if (run_q) begin
            run_q   <= cycle_q != CYCLE_LAST;
            cycle_q <= cycle_q + 6'd1;
        end
    end

    // The scheduler decides one cycle before its launch register shows the
    // launch, so the lane reports idle from the second to last pass cycle.
    assign lane_idle = (~run_q | (cycle_q == CYCLE_LAST - 6'd1) | (cycle_q == CYCLE_LAST)) & ~launch_valid;

    // ------------------------------------------------------------------------
    // Pass context, loaded at launch
    // ------------------------------------------------------------------------

    wire pass_clk;

    clock_gate u_gate_pass (
        .clk         (clk),
        .enable      (launch_valid),
        .test_enable (scan_en),
        .gated_clk   (pass_clk)
    );

    reg        pass_init_q;
    reg        pass_half_q;
    reg [7:0]  pass_call_q;
    reg [10:0] base0_q;
    reg [10:0] base1_q;

    always @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_init_q <= 1'b0;
            pass_half_q <= 1'b0;
            pass_call_q <= 8'd0;
            base0_q     <= 11'd0;
            base1_q     <= 11'd0;
        end else begin
            pass_init_q <= launch_init;
            pass_half_q <= launch_half;
            pass_call_q <= launch_call;
            base0_q     <= tap_base(launch_slot, 1'b0);
            base1_q     <= tap_base(launch_slot, 1'b1);
        end
    end

    // The configuration table registers the word it read at the launch, so
    // the word arrives in pass cycle 0. It is first used in cycle 1.
    wire cfg_load = run_q & (cycle_q == 6'd0);
    wire cfg_clk;

    clock_gate u_gate_cfg (
        .clk         (clk),
        .enable      (cfg_load),
        .test_enable (scan_en),
        .gated_clk   (cfg_clk)
    );

    reg [11:0] pass_cfg_q;

    always @(posedge cfg_clk or negedge rst_n) begin
        if (!rst_n)
            pass_cfg_q <= 12'd0;
        else
            pass_cfg_q <= launch_cfg;
    end

    // ------------------------------------------------------------------------
    // Result context, loaded in pass cycle 1 when the state words arrive
    // ------------------------------------------------------------------------

    // The previous pass of the lane presents its result up to cycle 1 of the
    // next pass, so the result context is loaded only after that cycle.
    wire context_load = run_q & (cycle_q == 6'd1);
    wire context_clk;

    clock_gate u_gate_context (
        .clk         (clk),
        .enable      (context_load),
        .test_enable (scan_en),
        .gated_clk   (context_clk)
    );

    reg        res_init_q;
    reg [7:0]  res_call_q;
    reg [11:0] res_cfg_q;
    reg [63:0] res_state0_q;
    reg [63:0] res_state1_q;
    reg [7:0]  step_q;

    always @(posedge context_clk or negedge rst_n) begin
        if (!rst_n) begin
            res_init_q   <= 1'b0;
            res_call_q   <= 8'd0;
            res_cfg_q    <= 12'd0;
            res_state0_q <= 64'd0;
            res_state1_q <= 64'd0;
            step_q       <= 8'd0;
        end else begin
            res_init_q   <= pass_init_q;
            res_call_q   <= pass_call_q;
            res_cfg_q    <= pass_cfg_q;
            res_state0_q <= st_rd_word0;
            res_state1_q <= st_rd_word1;
            step_q       <= 8'd1 << pass_cfg_q[5:3];
        end
    end

    // ========================================================================
    // Tap read and write sequence
    // ========================================================================

    reg             read_on_q;
    reg [BANKS-1:0] read_bank_q;
    reg [4:0]       read_offset_q;
    reg             write_on_q;
    reg [BANKS-1:0] write_bank_q;
    reg [4:0]       write_offset_q;

    wire read_last  = read_bank_q[BANKS-1] & (read_offset_q == OFFSET_LAST[4:0]);
    wire read_first = read_bank_q[0] & (read_offset_q == 5'd0);
    wire write_last = write_bank_q[BANKS-1] & (write_offset_q == OFFSET_LAST[4:0]);

    // next cycle's tap read and tap write
    wire read_start  = run_q & (cycle_q == CYCLE_FIRST_READ);
    wire write_start = run_q & (cycle_q == CYCLE_FIRST_WRITE);

    wire             read_on_next      = read_start | (read_on_q & ~read_last);
    wire [BANKS-1:0] read_bank_next    = read_start ? {{(BANKS-1){1'b0}}, 1'b1} : {read_bank_q[BANKS-2:0], read_bank_q[BANKS-1]};
    wire [4:0]       read_offset_next  = read_start ? 5'd0 : read_offset_q + {4'd0, read_bank_q[BANKS-1]};
    wire             write_on_next     = write_start | (write_on_q & ~write_last);
    wire [BANKS-1:0] write_bank_next   = write_start ? {{(BANKS-1){1'b0}}, 1'b1} : {write_bank_q[BANKS-2:0], write_bank_q[BANKS-1]};
    wire [4:0]       write_offset_next = write_start ? 5'd0 : write_offset_q + {4'd0, write_bank_q[BANKS-1]};
    wire             write_center_next = write_bank_next[0] & (write_offset_next == OFFSET_CENTER[4:0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_on_q      <= 1'b0;
            read_bank_q    <= {BANKS{1'b0}};
            read_offset_q  <= 5'd0;
            write_on_q     <= 1'b0;
            write_bank_q   <= {BANKS{1'b0}};
            write_offset_q <= 5'd0;
        end else begin
            read_on_q      <= read_on_next;
            read_bank_q    <= read_bank_next;
            read_offset_q  <= read_offset_next;
            write_on_q     <= write_on_next;
            write_bank_q   <= write_bank_next;
            write_offset_q <= write_offset_next;
        end
    end

    // Only bank 1 with three lanes has a base of its own
    wire [10:0] read_base  = (LANES == 3 && read_bank_next[BANKS-1]) ? base1_q : base0_q;
    wire [10:0] write_base = (LANES == 3 && write_bank_next[BANKS-1]) ? base1_q : base0_q;
    wire [10:0] read_address_next  = read_base + {6'd0, read_offset_next};
    wire [10:0] write_address_next = write_base + {6'd0, write_offset_next};

    // ------------------------------------------------------------------------
    // Staging reads, banks set by the staging map below
    // ------------------------------------------------------------------------

    wire             stage_first_next = launch_valid & ~launch_init;
    wire [BANKS-1:0] stage_read_next;

    // ------------------------------------------------------------------------
    // Staging writes
    // ------------------------------------------------------------------------

    wire [BANKS-1:0] stage_write_bank         = stage_bank(stg_slot[0], stg_phase);
    wire [10:0]      stage_write_address_next = stage_write_address(stg_slot, stg_phase, stg_half);
    wire             stage_write_upper        = stage_upper(stg_phase, stg_half);
    wire [BANKS-1:0] busy_next;

    assign stg_done = stg_valid & |(stage_write_bank & ~busy_next);

    wire stage_data_clk;

    clock_gate u_gate_stage (
        .clk         (clk),
        .enable      (stg_done),
        .test_enable (scan_en),
        .gated_clk   (stage_data_clk)
    );

    reg [23:0] stage_data_q;

    always @(posedge stage_data_clk or negedge rst_n) begin
        if (!rst_n)
            stage_data_q <= 24'd0;
        else
            stage_data_q <= stg_data;
    end

    // ========================================================================
    // Tap banks
    // ========================================================================

    reg  [63:0]         tap_wr_q;
    wire [BANKS*64-1:0] read_data;
    wire [BANKS-1:0]    read_issued;

    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_bank
            wire tap_read    = read_on_next & read_bank_next[b] & ~pass_init_q;
            wire tap_write   = write_on_next & write_bank_next[b];
            wire stage_read  = stage_read_next[b];
            wire stage_write = stg_done & stage_write_bank[b];
            wire access      = tap_read | tap_write | stage_read | stage_write;

            assign busy_next[b] = tap_read | tap_write | stage_read;

            wire [10:0] stage_address = stage_read_address(launch_slot, launch_half, b == 1);

            wire [10:0] address_next = tap_read   ? read_address_next
                                     : tap_write  ? write_address_next
                                     : stage_read ? stage_address
                                     : stage_write_address_next;

            // macro pins
            reg        enable_q;
            reg        write_q;
            reg [10:0] address_q;
            reg [2:0]  mask_q;
            reg        stage_select_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    enable_q <= 1'b0;
                    write_q  <= 1'b0;
                end else begin
                    enable_q <= access;
                    write_q  <= tap_write | stage_write;
                end
            end

            wire port_clk;

            clock_gate u_gate_port (
                .clk         (clk),
                .enable      (access),
                .test_enable (scan_en),
                .gated_clk   (port_clk)
            );

            always @(posedge port_clk or negedge rst_n) begin
                if (!rst_n) begin
                    address_q      <= 11'd0;
                    mask_q         <= 3'd0;
                    stage_select_q <= 1'b0;
                end else begin
                    address_q      <= address_next;
                    mask_q         <= {tap_write, tap_write | (stage_write & stage_write_upper), tap_write | (stage_write & ~stage_write_upper)};
                    stage_select_q <= stage_write;
                end
            end

            assign read_issued[b] = enable_q & ~write_q;

            // Staging samples go to the bank's own half through the mask. Bits
            // 63:48 are masked in a staging write and are driven to zero there,
            // so that tap_wr_q meets a gate at every bank rather than six macro
            // pins across the die, which repair would size up under the slice.
            wire [63:0] write_data = stage_select_q ? {16'd0, stage_data_q, stage_data_q} : tap_wr_q;
            wire [63:0] write_mask = {{16{mask_q[2]}}, {24{mask_q[1]}}, {24{mask_q[0]}}};

            tap_ram u_tap_ram (
                .clk        (clk),
                .enable     (enable_q),
                .write      (write_q),
                .address    (address_q),
                .write_data (write_data),
                .write_mask (write_mask),
                .read_data  (read_data[b*64 +: 64])
            );
        end
    endgenerate

    // ========================================================================
    // Read registers
    // ========================================================================

    // All banks load together in the cycle after any read, so that every
    // bank's register takes its macro pins with nothing in between.
    reg read_capture_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_capture_q <= 1'b0;
        else
            read_capture_q <= |read_issued;
    end

    wire read_clk;

    clock_gate u_gate_read (
        .clk         (clk),
        .enable      (read_capture_q),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    reg [BANKS*64-1:0] tap_rd_q;

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n)
            tap_rd_q <= {BANKS*64{1'b0}};
        else
            tap_rd_q <= read_data;
    end

    // ========================================================================
    // Tap tokens
    // ========================================================================

    // on: a symbol pass's tap word is in the stage; last: tap 47 of any pass
    reg             fetch_on_q;
    reg             fetch_first_q;
    reg             fetch_last_q;
    reg [BANKS-1:0] fetch_bank_q;
    reg             tap_on_q;
    reg             tap_first_q;
    reg             tap_last_q;
    reg [BANKS-1:0] tap_bank_q;
    reg             sum_on_q;
    reg             sum_first_q;
    reg             sum_last_q;
    reg             acc_on_q;
    reg             acc_first_q;
    reg             acc_last_q;
    reg             narrow_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_on_q    <= 1'b0;
            fetch_first_q <= 1'b0;
            fetch_last_q  <= 1'b0;
            fetch_bank_q  <= {BANKS{1'b0}};
            tap_on_q      <= 1'b0;
            tap_first_q   <= 1'b0;
            tap_last_q    <= 1'b0;
            tap_bank_q    <= {BANKS{1'b0}};
            sum_on_q      <= 1'b0;
            sum_first_q   <= 1'b0;
            sum_last_q    <= 1'b0;
            acc_on_q      <= 1'b0;
            acc_first_q   <= 1'b0;
            acc_last_q    <= 1'b0;
            narrow_q      <= 1'b0;
        end else begin
            fetch_on_q    <= read_on_q & ~pass_init_q;
            fetch_first_q <= read_on_q & read_first;
            fetch_last_q  <= read_on_q & read_last;
            fetch_bank_q  <= read_bank_q;
            tap_on_q      <= fetch_on_q;
            tap_first_q   <= fetch_first_q;
            tap_last_q    <= fetch_last_q;
            tap_bank_q    <= fetch_bank_q;
            sum_on_q      <= tap_on_q;
            sum_first_q   <= tap_first_q;
            sum_last_q    <= tap_last_q;
            acc_on_q      <= sum_on_q;
            acc_first_q   <= sum_first_q;
            acc_last_q    <= sum_last_q;
            narrow_q      <= acc_last_q;
        end
    end

    // ========================================================================
    // Tap word and delay line
    // ========================================================================

    reg [63:0] tap_word;
    integer    bank;

    always @(*) begin
        tap_word = 64'd0;
        for (bank = 0; bank < BANKS; bank = bank + 1)
            tap_word = tap_word | (tap_rd_q[bank*64 +: 64] & {64{tap_bank_q[bank]}});
    end

    // ------------------------------------------------------------------------
    // Staging map
    // ------------------------------------------------------------------------

    // The launch cycle reads every staging word of the pass, and the words
    // stand in the read registers in cycle 2. With three lanes, phases 0 and
    // 2 of one half share a word in the bank of the slot's parity (half 1 one
    // word above half 0), and phase 1 of both halves is in the other bank, so
    // that one read of the two banks gives the whole symbol.
    wire [23:0] stage_sample0;
    wire [23:0] stage_sample1;
    wire [23:0] stage_sample2;

    generate
        if (LANES == 2) begin : g_stage_two
            wire [47:0] stage_word0 = tap_rd_q[0*64 +: 48];
            wire [47:0] stage_word1 = tap_rd_q[1*64 +: 48];
            wire [47:0] stage_word2 = tap_rd_q[2*64 +: 48];

            assign stage_read_next = {3{stage_first_next}};
            assign stage_sample0   = pass_half_q ? stage_word0[47:24] : stage_word0[23:0];
            assign stage_sample1   = pass_half_q ? stage_word1[47:24] : stage_word1[23:0];
            assign stage_sample2   = pass_half_q ? stage_word2[47:24] : stage_word2[23:0];
        end else begin : g_stage_parity
            reg pass_odd_q;

            always @(posedge pass_clk or negedge rst_n) begin
                if (!rst_n)
                    pass_odd_q <= 1'b0;
                else
                    pass_odd_q <= launch_slot[0];
            end

            if (LANES == 1) begin : g_stage_one
                wire [47:0] stage_word0 = pass_odd_q ? tap_rd_q[3*64 +: 48] : tap_rd_q[0*64 +: 48];
                wire [47:0] stage_word1 = pass_odd_q ? tap_rd_q[4*64 +: 48] : tap_rd_q[1*64 +: 48];
                wire [47:0] stage_word2 = pass_odd_q ? tap_rd_q[5*64 +: 48] : tap_rd_q[2*64 +: 48];

                assign stage_read_next = {6{stage_first_next}} & (launch_slot[0] ? 6'b111000 : 6'b000111);
                assign stage_sample0   = pass_half_q ? stage_word0[47:24] : stage_word0[23:0];
                assign stage_sample1   = pass_half_q ? stage_word1[47:24] : stage_word1[23:0];
                assign stage_sample2   = pass_half_q ? stage_word2[47:24] : stage_word2[23:0];
            end else begin : g_stage_three
                wire [47:0] stage_word_pair   = pass_odd_q ? tap_rd_q[1*64 +: 48] : tap_rd_q[0*64 +: 48];
                wire [47:0] stage_word_single = pass_odd_q ? tap_rd_q[0*64 +: 48] : tap_rd_q[1*64 +: 48];

                assign stage_read_next = {2{stage_first_next}};
                assign stage_sample0   = stage_word_pair[23:0];
                assign stage_sample1   = pass_half_q ? stage_word_single[47:24] : stage_word_single[23:0];
                assign stage_sample2   = stage_word_pair[47:24];
            end
        end
    endgenerate

    // The delay line holds x_new(k) in line3_q while tap k is in the stage;
    // it starts from the staging samples s0, s1, s2 and then shifts x_old.
    wire stage_load_early = run_q & (cycle_q == 6'd2) & ~pass_init_q;
    wire line_early_clk;

    clock_gate u_gate_line_early (
        .clk         (clk),
        .enable      (stage_load_early | tap_on_q),
        .test_enable (scan_en),
        .gated_clk   (line_early_clk)
    );

    reg [23:0] line1_q;
    reg [23:0] line2_q;
    reg [23:0] line3_q;

    always @(posedge line_early_clk or negedge rst_n) begin
        if (!rst_n) begin
            line1_q <= 24'd0;
            line2_q <= 24'd0;
            line3_q <= 24'd0;
        end else begin
            line1_q <= stage_load_early ? stage_sample0 : tap_word[63:40];
            line2_q <= stage_load_early ? stage_sample1 : line1_q;
            line3_q <= stage_load_early ? stage_sample2 : line2_q;
        end
    end

    // ========================================================================
    // Filter and LMS products
    // ========================================================================

    wire signed [19:0] coef_re  = tap_word[19:0];
    wire signed [19:0] coef_im  = tap_word[39:20];
    wire signed [11:0] old_re   = tap_word[51:40];
    wire signed [11:0] old_im   = tap_word[63:52];
    wire signed [11:0] error_re = res_state1_q[11:0];
    wire signed [11:0] error_im = res_state1_q[23:12];

    // x_new is split into a signed high and an unsigned low half, so that
    // each stage holds half of the multiply
    wire signed [5:0]  new_re_high = line3_q[11:6];
    wire signed [5:0]  new_im_high = line3_q[23:18];
    wire signed [6:0]  new_re_low  = {1'b0, line3_q[5:0]};
    wire signed [6:0]  new_im_low  = {1'b0, line3_q[17:12]};

    wire signed [25:0] mult_rr_high = coef_re * new_re_high;
    wire signed [25:0] mult_ii_high = coef_im * new_im_high;
    wire signed [25:0] mult_ri_high = coef_re * new_im_high;
    wire signed [25:0] mult_ir_high = coef_im * new_re_high;
    wire signed [25:0] mult_rr_low  = coef_re * new_re_low;
    wire signed [25:0] mult_ii_low  = coef_im * new_im_low;
    wire signed [25:0] mult_ri_low  = coef_re * new_im_low;
    wire signed [25:0] mult_ir_low  = coef_im * new_re_low;

    // The four LMS products are registered apart and summed in the update
    // stage, which leaves the tap multiplexer and the multiplies alone in
    // the first stage.
    wire signed [23:0] lms_rr = old_re * error_re;
    wire signed [23:0] lms_ii = old_im * error_im;
    wire signed [23:0] lms_ir = old_re * error_im;
    wire signed [23:0] lms_ri = old_im * error_re;

    wire tap_clk;

    clock_gate u_gate_tap (
        .clk         (clk),
        .enable      (tap_on_q),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
    );

    reg signed [25:0] prod_rr_high_q;
    reg signed [25:0] prod_ii_high_q;
    reg signed [25:0] prod_ri_high_q;
    reg signed [25:0] prod_ir_high_q;
    reg signed [25:0] prod_rr_low_q;
    reg signed [25:0] prod_ii_low_q;
    reg signed [25:0] prod_ri_low_q;
    reg signed [25:0] prod_ir_low_q;
    reg signed [23:0] prod_lms_rr_q;
    reg signed [23:0] prod_lms_ii_q;
    reg signed [23:0] prod_lms_ir_q;
    reg signed [23:0] prod_lms_ri_q;
    reg        [39:0] coef_q;
    reg        [23:0] new_sample_q;

    always @(posedge tap_clk or negedge rst_n) begin
        if (!rst_n) begin
            prod_rr_high_q <= 26'sd0;
            prod_ii_high_q <= 26'sd0;
            prod_ri_high_q <= 26'sd0;
            prod_ir_high_q <= 26'sd0;
            prod_rr_low_q  <= 26'sd0;
            prod_ii_low_q  <= 26'sd0;
            prod_ri_low_q  <= 26'sd0;
            prod_ir_low_q  <= 26'sd0;
            prod_lms_rr_q  <= 24'sd0;
            prod_lms_ii_q  <= 24'sd0;
            prod_lms_ir_q  <= 24'sd0;
            prod_lms_ri_q  <= 24'sd0;
            coef_q        <= 40'd0;
            new_sample_q  <= 24'd0;
        end else begin
            prod_rr_high_q <= mult_rr_high;
            prod_ii_high_q <= mult_ii_high;
            prod_ri_high_q <= mult_ri_high;
            prod_ir_high_q <= mult_ir_high;
            prod_rr_low_q  <= mult_rr_low;
            prod_ii_low_q  <= mult_ii_low;
            prod_ri_low_q  <= mult_ri_low;
            prod_ir_low_q  <= mult_ir_low;
            prod_lms_rr_q  <= lms_rr;
            prod_lms_ii_q  <= lms_ii;
            prod_lms_ir_q  <= lms_ir;
            prod_lms_ri_q  <= lms_ri;
            coef_q        <= tap_word[39:0];
            new_sample_q  <= line3_q;
        end
    end

    // ========================================================================
    // Complex filter product, exact in 33 bits
    // ========================================================================

    wire sum_clk;

    clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (sum_on_q),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    wire [32:0] part_rr_high = {prod_rr_high_q[25], prod_rr_high_q, 6'd0};
    wire [32:0] part_ii_high = {prod_ii_high_q[25], prod_ii_high_q, 6'd0};
    wire [32:0] part_ri_high = {prod_ri_high_q[25], prod_ri_high_q, 6'd0};
    wire [32:0] part_ir_high = {prod_ir_high_q[25], prod_ir_high_q, 6'd0};
    wire [32:0] part_rr_low  = {{7{prod_rr_low_q[25]}}, prod_rr_low_q};
    wire [32:0] part_ii_low  = {{7{prod_ii_low_q[25]}}, prod_ii_low_q};
    wire [32:0] part_ri_low  = {{7{prod_ri_low_q[25]}}, prod_ri_low_q};
    wire [32:0] part_ir_low  = {{7{prod_ir_low_q[25]}}, prod_ir_low_q};

    reg [32:0] prod_re_q;
    reg [32:0] prod_im_q;

    always @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            prod_re_q <= 33'd0;
            prod_im_q <= 33'd0;
        end else begin
            prod_re_q <= part_rr_high + part_rr_low - part_ii_high - part_ii_low;
            prod_im_q <= part_ri_high + part_ri_low + part_ir_high + part_ir_low;
        end
    end

    // ========================================================================
    // Accumulators and filter output
    // ========================================================================

    wire acc_clk;

    clock_gate u_gate_acc (
        .clk         (clk),
        .enable      (acc_on_q),
        .test_enable (scan_en),
        .gated_clk   (acc_clk)
    );

    reg [35:0] acc_i_q;
    reg [35:0] acc_q_q;

    always @(posedge acc_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_i_q <= 36'd0;
            acc_q_q <= 36'd0;
        end else begin
            acc_i_q <= accumulate(acc_i_q, prod_re_q, acc_first_q);
            acc_q_q <= accumulate(acc_q_q, prod_im_q, acc_first_q);
        end
    end

    // The filter output is narrowed straight from the accumulators in the
    // cycle after the last accumulate; the loop unit registers it.
    wire [15:0] y_i = narrow(acc_i_q);
    wire [15:0] y_q = narrow(acc_q_q);

    // ========================================================================
    // Coefficient update and write-back
    // ========================================================================

    wire signed [24:0] lms_re = prod_lms_rr_q + prod_lms_ii_q;
    wire signed [24:0] lms_im = prod_lms_ir_q - prod_lms_ri_q;

    // Three lanes write back one cycle later (d = 5), so the LMS operands
    // wait one cycle before the update.
    wire [24:0] update_lms_re;
    wire [24:0] update_lms_im;
    wire [39:0] update_coef;
    wire [23:0] update_sample;

    generate
        if (WRITE_DELAY == 5) begin : g_update_delay
            reg [24:0] lms_re_d_q;
            reg [24:0] lms_im_d_q;
            reg [39:0] coef_d_q;
            reg [23:0] new_sample_d_q;

            always @(posedge sum_clk or negedge rst_n) begin
                if (!rst_n) begin
                    lms_re_d_q     <= 25'd0;
                    lms_im_d_q     <= 25'd0;
                    coef_d_q       <= 40'd0;
                    new_sample_d_q <= 24'd0;
                end else begin
                    lms_re_d_q     <= lms_re;
                    lms_im_d_q     <= lms_im;
                    coef_d_q       <= coef_q;
                    new_sample_d_q <= new_sample_q;
                end
            end

            assign update_lms_re = lms_re_d_q;
            assign update_lms_im = lms_im_d_q;
            assign update_coef   = coef_d_q;
            assign update_sample = new_sample_d_q;
        end else begin : g_update_direct
            assign update_lms_re = lms_re;
            assign update_lms_im = lms_im;
            assign update_coef   = coef_q;
            assign update_sample = new_sample_q;
        end
    endgenerate

    wire [19:0] new_coef_re = lms_update(update_coef[19:0], update_lms_re, step_q);
    wire [19:0] new_coef_im = lms_update(update_coef[39:20], update_lms_im, step_q);
    wire [63:0] init_word   = write_center_next ? CENTER_WORD : 64'd0;

    wire write_clk;

    clock_gate u_gate_write (
        .clk         (clk),
        .enable      (write_on_next),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n)
            tap_wr_q <= 64'd0;
        else
            tap_wr_q <= pass_init_q ? init_word : {update_sample, new_coef_im, new_coef_re};
    end

    // ========================================================================
    // Result
    // ========================================================================

    // Lane results are ORed into one stream, so every field is zero outside
    // its valid cycle.
    assign res_valid  = narrow_q;
    assign res_init   = res_init_q & narrow_q;
    assign res_call   = res_call_q & {8{narrow_q}};
    assign res_cfg    = res_cfg_q & {12{narrow_q}};
    assign res_y_i    = y_i & {16{narrow_q}};
    assign res_y_q    = y_q & {16{narrow_q}};
    assign res_state0 = res_state0_q & {64{narrow_q}};
    assign res_state1 = res_state1_q & {64{narrow_q}};

endmodule

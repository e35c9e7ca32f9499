// ============================================================================
// eq_bank.v : top of the 240-call equalizer bank
// ============================================================================

module eq_bank #(
    parameter       LANES        = 1,
    parameter [3:0] RING_ADDRESS = 4'd5
) (
    input         sample_valid,
    output        sample_ready,
    input  [7:0]  sample_call,
    input  [11:0] sample_i,
    input  [11:0] sample_q,

    output        timing_valid,
    output [7:0]  timing_call,
    output [15:0] timing_step,

    output        symbol_valid,
    input         symbol_ready,
    output [7:0]  symbol_call,
    output [15:0] symbol_i,
    output [15:0] symbol_q,

    input         ring_in_valid,
    input  [15:0] ring_in_data,

    input         core_clk,
    input         ring_clk,
    input         core_rst_n,
    input         ring_rst_n,
    input         scan_en,
    input         test_mode,
    input  [7:0]  scan_in,
    output [7:0]  scan_out,

    output        ring_out_valid,
    output [15:0] ring_out_data
);

    localparam SLOT_WIDTH = (LANES == 1) ? 8 : 7;

    // ========================================================================
    // Resets
    // ========================================================================

    wire core_rst_sync_n;
    wire ring_rst_sync_n;

    reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_sync_n)
    );

    reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_rst_sync_n)
    );

    // Scan chains are stitched in the flow
    assign scan_out = 8'd0;

    // ========================================================================
    // Ring and configuration
    // ========================================================================

    wire                  req_valid;
    wire                  req_write;
    wire [7:0]            req_call;
    wire [14:0]           req_high;
    wire [15:0]           req_low;
    wire [11:0]           req_data;
    wire                  rsp_busy;
    wire                  rsp_valid;
    wire [7:0]            rsp_call;
    wire [12:0]           rsp_data;
    wire [239:0]          init_pending;
    wire [7:0]            launch_call;
    wire [LANES-1:0]      launch_valid;
    wire [239:0]          launch_select;
    wire [11:0]           launch_cfg;
    wire                  event_valid;
    wire [7:0]            event_call;
    wire                  event_enable;
    wire                  disable_write;

    ring_node #(
        .RING_ADDRESS (RING_ADDRESS)
    ) u_ring_node (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .ring_rst_sync_n (ring_rst_sync_n),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .core_rst_sync_n (core_rst_sync_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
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

    config_table u_config_table (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .scan_en       (scan_en),
        .req_valid     (req_valid),
        .req_write     (req_write),
        .req_call      (req_call),
        .req_high      (req_high),
        .req_low       (req_low),
        .req_data      (req_data),
        .rsp_busy      (rsp_busy),
        .rsp_valid     (rsp_valid),
        .rsp_call      (rsp_call),
        .rsp_data      (rsp_data),
        .init_pending  (init_pending),
        .launch_load   (|launch_valid),
        .launch_select (launch_select),
        .launch_cfg    (launch_cfg),
        .event_valid   (event_valid),
        .event_call    (event_call),
        .event_enable  (event_enable),
        .disable_write (disable_write)
    );

    // ========================================================================
    // Sample port and scheduler
    // ========================================================================

    wire                        dec_valid;
    wire [14:0]                 dec_high;
    wire [15:0]                 dec_low;
    wire                        dec_take;
    wire                        dec_block;
    wire [1:0]                  dec_phase;
    wire                        dec_half;
    wire                        init_done;
    wire                        st_wr_done_valid;
    wire [7:0]                  st_wr_done_call;
    wire [LANES-1:0]            stg_valid;
    wire [LANES-1:0]            stg_full;
    wire [LANES-1:0]            stg_final;
    wire [LANES*SLOT_WIDTH-1:0] stg_slot;
    wire [LANES*2-1:0]          stg_phase;
    wire [LANES-1:0]            stg_half;
    wire [LANES*24-1:0]         stg_data;
    wire [LANES-1:0]            stg_done;

    sample_in #(
        .LANES      (LANES),
        .SLOT_WIDTH (SLOT_WIDTH)
    ) u_sample_in (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .sample_valid   (sample_valid),
        .sample_ready   (sample_ready),
        .sample_call    (sample_call),
        .sample_i       (sample_i),
        .sample_q       (sample_q),
        .event_valid    (event_valid),
        .event_call     (event_call),
        .init_done      (init_done),
        .init_done_call (st_wr_done_call),
        .dec_valid      (dec_valid),
        .dec_high       (dec_high),
        .dec_low        (dec_low),
        .dec_take       (dec_take),
        .dec_block      (dec_block),
        .dec_phase      (dec_phase),
        .dec_half       (dec_half),
        .stg_valid      (stg_valid),
        .stg_full       (stg_full),
        .stg_final      (stg_final),
        .stg_slot       (stg_slot),
        .stg_phase      (stg_phase),
        .stg_half       (stg_half),
        .stg_data       (stg_data),
        .stg_done       (stg_done)
    );

    wire                  sym_pop;
    wire                  st_rd_valid;
    wire [7:0]            st_rd_call;
    wire [LANES-1:0]      lane_idle;
    wire                  launch_init;
    wire                  launch_half;
    wire [SLOT_WIDTH-1:0] launch_slot;

    call_scheduler #(
        .LANES      (LANES),
        .SLOT_WIDTH (SLOT_WIDTH)
    ) u_call_scheduler (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .scan_en          (scan_en),
        .dec_valid        (dec_valid),
        .dec_high         (dec_high),
        .dec_low          (dec_low),
        .dec_take         (dec_take),
        .dec_block        (dec_block),
        .dec_phase        (dec_phase),
        .dec_half         (dec_half),
        .init_pending     (init_pending),
        .stg_valid        (stg_valid),
        .stg_full         (stg_full),
        .stg_final        (stg_final),
        .stg_phase        (stg_phase),
        .stg_done         (stg_done),
        .event_valid      (event_valid),
        .event_call       (event_call),
        .event_enable     (event_enable),
        .disable_write    (disable_write),
        .st_wr_done_valid (st_wr_done_valid),
        .st_wr_done_call  (st_wr_done_call),
        .init_done        (init_done),
        .sym_pop          (sym_pop),
        .st_rd_valid      (st_rd_valid),
        .st_rd_call       (st_rd_call),
        .lane_idle        (lane_idle),
        .launch_valid     (launch_valid),
        .launch_init      (launch_init),
        .launch_half      (launch_half),
        .launch_slot      (launch_slot),
        .launch_call      (launch_call),
        .launch_select    (launch_select)
    );

    // ========================================================================
    // MAC lanes
    // ========================================================================

    wire [63:0] st_rd_word0;
    wire [63:0] st_rd_word1;

    // Passes have a fixed length and launch one a cycle, so the results of
    // different lanes never coincide and are ORed into one stream.
    wire [LANES:0]        res_valid_chain;
    wire [LANES:0]        res_init_chain;
    wire [(LANES+1)*8-1:0]  res_call_chain;
    wire [(LANES+1)*12-1:0] res_cfg_chain;
    wire [(LANES+1)*16-1:0] res_y_i_chain;
    wire [(LANES+1)*16-1:0] res_y_q_chain;
    wire [(LANES+1)*64-1:0] res_state0_chain;
    wire [(LANES+1)*64-1:0] res_state1_chain;

    assign res_valid_chain[0]       = 1'b0;
    assign res_init_chain[0]        = 1'b0;
    assign res_call_chain[7:0]      = 8'd0;
    assign res_cfg_chain[11:0]      = 12'd0;
    assign res_y_i_chain[15:0]      = 16'd0;
    assign res_y_q_chain[15:0]      = 16'd0;
    assign res_state0_chain[63:0]   = 64'd0;
    assign res_state1_chain[63:0]   = 64'd0;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            wire        res_valid;
            wire        res_init;
            wire [7:0]  res_call;
            wire [11:0] res_cfg;
            wire [15:0] res_y_i;
            wire [15:0] res_y_q;
            wire [63:0] res_state0;
            wire [63:0] res_state1;

            mac_lane #(
                .LANES      (LANES),
                .SLOT_WIDTH (SLOT_WIDTH)
            ) u_mac_lane (
                .clk          (core_clk),
                .rst_n        (core_rst_sync_n),
                .scan_en      (scan_en),
                .launch_valid (launch_valid[l]),
                .launch_init  (launch_init),
                .launch_half  (launch_half),
                .launch_slot  (launch_slot),
                .launch_call  (launch_call),
                .launch_cfg   (launch_cfg),
                .lane_idle    (lane_idle[l]),
                .st_rd_word0  (st_rd_word0),
                .st_rd_word1  (st_rd_word1),
                .stg_valid    (stg_valid[l]),
                .stg_slot     (stg_slot[l*SLOT_WIDTH +: SLOT_WIDTH]),
                .stg_phase    (stg_phase[l*2 +: 2]),
                .stg_half     (stg_half[l]),
                .stg_data     (stg_data[l*24 +: 24]),
                .stg_done     (stg_done[l]),
                .res_valid    (res_valid),
                .res_init     (res_init),
                .res_call     (res_call),
                .res_cfg      (res_cfg),
                .res_y_i      (res_y_i),
                .res_y_q      (res_y_q),
                .res_state0   (res_state0),
                .res_state1   (res_state1)
            );

            assign res_valid_chain[l+1]           = res_valid_chain[l] | res_valid;
            assign res_init_chain[l+1]            = res_init_chain[l] | res_init;
            assign res_call_chain[(l+1)*8 +: 8]     = res_call_chain[l*8 +: 8] | res_call;
            assign res_cfg_chain[(l+1)*12 +: 12]    = res_cfg_chain[l*12 +: 12] | res_cfg;
            assign res_y_i_chain[(l+1)*16 +: 16]    = res_y_i_chain[l*16 +: 16] | res_y_i;
            assign res_y_q_chain[(l+1)*16 +: 16]    = res_y_q_chain[l*16 +: 16] | res_y_q;
            assign res_state0_chain[(l+1)*64 +: 64] = res_state0_chain[l*64 +: 64] | res_state0;
            assign res_state1_chain[(l+1)*64 +: 64] = res_state1_chain[l*64 +: 64] | res_state1;
        end
    endgenerate

    // ========================================================================
    // Loop unit and symbol port
    // ========================================================================

    wire        sym_push_valid;
    wire [7:0]  sym_push_call;
    wire [15:0] sym_push_i;
    wire [15:0] sym_push_q;

    loop_unit u_loop_unit (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .scan_en          (scan_en),
        .res_valid        (res_valid_chain[LANES]),
        .res_init         (res_init_chain[LANES]),
        .res_call         (res_call_chain[LANES*8 +: 8]),
        .res_cfg          (res_cfg_chain[LANES*12 +: 12]),
        .res_y_i          (res_y_i_chain[LANES*16 +: 16]),
        .res_y_q          (res_y_q_chain[LANES*16 +: 16]),
        .res_state0       (res_state0_chain[LANES*64 +: 64]),
        .res_state1       (res_state1_chain[LANES*64 +: 64]),
        .st_rd_valid      (st_rd_valid),
        .st_rd_call       (st_rd_call),
        .st_rd_word0      (st_rd_word0),
        .st_rd_word1      (st_rd_word1),
        .st_wr_done_valid (st_wr_done_valid),
        .st_wr_done_call  (st_wr_done_call),
        .sym_push_valid   (sym_push_valid),
        .sym_push_call    (sym_push_call),
        .sym_push_i       (sym_push_i),
        .sym_push_q       (sym_push_q),
        .timing_valid     (timing_valid),
        .timing_call      (timing_call),
        .timing_step      (timing_step)
    );

    symbol_out u_symbol_out (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .sym_push_valid (sym_push_valid),
        .sym_push_call  (sym_push_call),
        .sym_push_i     (sym_push_i),
        .sym_push_q     (sym_push_q),
        .symbol_valid   (symbol_valid),
        .symbol_ready   (symbol_ready),
        .symbol_call    (symbol_call),
        .symbol_i       (symbol_i),
        .symbol_q       (symbol_q),
        .sym_pop        (sym_pop)
    );

endmodule

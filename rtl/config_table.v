// ============================================================================
// config_table.v : configuration words of the 240 calls
// ============================================================================

module config_table (
    input          clk,
    input          rst_n,
    input          scan_en,

    input          req_valid,
    input          req_write,
    input  [7:0]   req_call,
    input  [14:0]  req_high,
    input  [15:0]  req_low,
    input  [11:0]  req_data,

    output         rsp_busy,
    output         rsp_valid,
    output [7:0]   rsp_call,
    output [12:0]  rsp_data,

    input  [239:0] init_pending,

    input          launch_load,
    input  [239:0] launch_select,
    output [11:0]  launch_cfg,

    output         event_valid,
    output [7:0]   event_call,
    output         event_enable,
    output         disable_write
);

    localparam CALLS  = 240;
    localparam GROUPS = 15;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    wire table_write = req_valid & req_write;

    assign disable_write = table_write & ~req_data[0];

    // Reads of the table are AND-OR trees on one-hot selects that come from
    // registers: the request index arrives decoded from the ring node and
    // the launch index from the scheduler.
    wire [CALLS*12-1:0] req_terms;
    wire [CALLS*12-1:0] launch_terms;
    wire [CALLS-1:0]    req_select;
    wire [CALLS-1:0]    cfg_enable;

    genvar call;
    generate
        for (call = 0; call < CALLS; call = call + 1) begin : g_entry
            wire        entry_clk;
            reg  [11:0] word_q;

            assign req_select[call] = req_high[call/16] & req_low[call%16];

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (table_write & req_select[call]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    word_q <= 12'd0;
                end else begin
                    word_q <= req_data;
                end
            end

            assign req_terms[call*12 +: 12]    = word_q & {12{req_select[call]}};
            assign launch_terms[call*12 +: 12] = word_q & {12{launch_select[call]}};
            assign cfg_enable[call]            = word_q[0];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read ports, first stage
    // ------------------------------------------------------------------------

    reg        read_valid_q;
    reg        read_enabling_q;
    reg        rsp_valid_q;
    reg [7:0]  call_q;
    reg [7:0]  rsp_call_q;
    reg [12:0] rsp_data_q;
    reg        event_valid_q;
    reg        event_enable_q;

    // Both reads are split into one register per group of 16 calls and an
    // OR of the groups in the next cycle, because a read over all 240
    // entries does not fit one cycle across the table. Each group register
    // samples the words at the edge where the unsplit read would have, so a
    // write right behind a read or a launch is not seen by it.
    wire read_load = req_valid & ~req_write;
    wire launch_clk;
    wire read_clk;

    clock_gate u_gate_launch (
        .clk         (clk),
        .enable      (launch_load),
        .test_enable (scan_en),
        .gated_clk   (launch_clk)
    );

    clock_gate u_gate_read (
        .clk         (clk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    wire [GROUPS*12-1:0] launch_groups;
    wire [GROUPS*12-1:0] read_groups;
    wire [GROUPS-1:0]    pending_groups;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            reg [11:0] group_launch;
            reg [11:0] group_read;
            integer    entry;

            always @(*) begin
                group_launch = 12'd0;
                group_read   = 12'd0;
                for (entry = group * 16; entry < group * 16 + 16; entry = entry + 1) begin
                    group_launch = group_launch | launch_terms[entry*12 +: 12];
                    group_read   = group_read | req_terms[entry*12 +: 12];
                end
            end

            reg [11:0] launch_word_q;
            reg [11:0] read_word_q;
            reg        pending_q;

            always @(posedge launch_clk or negedge rst_n) begin
                if (!rst_n)
                    launch_word_q <= 12'd0;
                else
                    launch_word_q <= group_launch;
            end

            always @(posedge read_clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_word_q <= 12'd0;
                    pending_q   <= 1'b0;
                end else begin
                    read_word_q <= group_read;
                    pending_q   <= |(req_select[group*16 +: 16] & init_pending[group*16 +: 16]);
                end
            end

            assign launch_groups[group*12 +: 12] = launch_word_q;
            assign read_groups[group*12 +: 12]   = read_word_q;
            assign pending_groups[group]         = pending_q;
        end
    endgenerate

    // The scheduler sets a call's pending initialization one cycle after the
    // enabling write, so a read of the same call right behind the write takes
    // the pending bit from the event register instead.
    wire req_enabling = event_valid_q & event_enable_q & (call_q == req_call);
    wire req_enable   = |(req_select & cfg_enable);
    wire req_in_range = ~&req_call[7:4];

    // ------------------------------------------------------------------------
    // Read ports, second stage
    // ------------------------------------------------------------------------

    // Calls 240 to 255 select nothing and read zero
    reg [11:0] launch_word;
    reg [11:0] read_word;
    integer    index;

    always @(*) begin
        launch_word = 12'd0;
        read_word   = 12'd0;
        for (index = 0; index < GROUPS; index = index + 1) begin
            launch_word = launch_word | launch_groups[index*12 +: 12];
            read_word   = read_word | read_groups[index*12 +: 12];
        end
    end

    // The lane takes the launch word one cycle after the launch
    assign launch_cfg = launch_word;

    // ------------------------------------------------------------------------
    // Read response and enable events
    // ------------------------------------------------------------------------

    // call_q holds the request of the cycle before, which is the call of a
    // read in the first stage.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_q    <= 1'b0;
            read_enabling_q <= 1'b0;
            rsp_valid_q     <= 1'b0;
            call_q          <= 8'd0;
            rsp_call_q      <= 8'd0;
            rsp_data_q      <= 13'd0;
            event_valid_q   <= 1'b0;
            event_enable_q  <= 1'b0;
        end else begin
            read_valid_q    <= read_load;
            read_enabling_q <= req_enabling;
            rsp_valid_q     <= read_valid_q;
            call_q          <= req_call;
            rsp_call_q      <= call_q;
            rsp_data_q      <= {(|pending_groups) | read_enabling_q, read_word};
            event_valid_q   <= table_write & req_in_range & (req_enable ^ req_data[0]);
            event_enable_q  <= req_data[0];
        end
    end

    assign rsp_busy     = read_valid_q;
    assign rsp_valid    = rsp_valid_q;
    assign rsp_call     = rsp_call_q;
    assign rsp_data     = rsp_data_q;
    assign event_valid  = event_valid_q;
    assign event_call   = call_q;
    assign event_enable = event_enable_q;

endmodule

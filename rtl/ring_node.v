// ============================================================================
// ring_node.v : ring packet node and crossings to the core
// ============================================================================

module ring_node #(
    parameter [3:0] RING_ADDRESS = 4'd5
) (
    input         ring_clk,
    input         ring_rst_n,
    input         ring_rst_sync_n,
    input         core_clk,
    input         core_rst_n,
    input         core_rst_sync_n,
    input         test_mode,
    input         scan_en,

    input         ring_in_valid,
    input  [15:0] ring_in_data,
    output        ring_out_valid,
    output [15:0] ring_out_data,

    output        req_valid,
    output        req_write,
    output [7:0]  req_call,
    output [14:0] req_high,
    output [15:0] req_low,
    output [11:0] req_data,

    input         rsp_busy,
    input         rsp_valid,
    input  [7:0]  rsp_call,
    input  [12:0] rsp_data
);

    localparam [3:0] MASTER_ADDRESS  = 4'd0;
    localparam [1:0] OPCODE_RESPONSE = 2'd2;

    // ------------------------------------------------------------------------
    // FIFO resets
    // ------------------------------------------------------------------------

    // Either pin clears both sides of both FIFOs, so that neither side can
    // replay an entry or see a stale pointer of the other. The clear from
    // the other domain's pin comes at any time and reaches the FIFO's
    // registers a little apart. A running domain therefore samples FIFO
    // state only in registers that the same FIFO reset clears, and only one
    // register, not cleared by it, samples each of those.
    wire fifo_rst_n_in = ring_rst_n & core_rst_n;
    wire fifo_ring_rst_n;
    wire fifo_core_rst_n;

    reset_sync u_fifo_reset_ring (
        .clk       (ring_clk),
        .rst_n_in  (fifo_rst_n_in),
        .test_mode (test_mode),
        .rst_n_out (fifo_ring_rst_n)
    );

    reset_sync u_fifo_reset_core (
        .clk       (core_clk),
        .rst_n_in  (fifo_rst_n_in),
        .test_mode (test_mode),
        .rst_n_out (fifo_core_rst_n)
    );

    // ------------------------------------------------------------------------
    // Ring input capture
    // ------------------------------------------------------------------------

    reg        in_valid_q;
    reg [15:0] in_data_q;

    always @(posedge ring_clk or negedge ring_rst_sync_n) begin
        if (!ring_rst_sync_n) begin
            in_valid_q <= 1'b0;
            in_data_q  <= 16'd0;
        end else begin
            in_valid_q <= ring_in_valid;
            in_data_q  <= ring_in_data;
        end
    end

    // ------------------------------------------------------------------------
    // Packet framing
    // ------------------------------------------------------------------------

    reg        capture_live_q;
    reg        armed_q;
    reg        hold_header_q;
    reg        hold_forward_q;
    reg [15:0] hold_data_q;

    wire word_header  = in_valid_q & armed_q & ~hold_header_q;
    wire word_data    = in_valid_q & hold_header_q;
    wire word_foreign = in_data_q[15:12] != RING_ADDRESS;
    wire packet_own   = hold_data_q[15:12] == RING_ADDRESS;
    wire forward_next = word_header ? word_foreign : word_data & ~packet_own;

    // The hold stage delays forwarding by one cycle, so that the response
    // insertion below knows both of the next two output slots. Framing
    // starts only after an idle word has been captured out of reset.
    always @(posedge ring_clk or negedge ring_rst_sync_n) begin
        if (!ring_rst_sync_n) begin
            capture_live_q <= 1'b0;
            armed_q        <= 1'b0;
            hold_header_q  <= 1'b0;
            hold_forward_q <= 1'b0;
            hold_data_q    <= 16'd0;
        end else begin
            capture_live_q <= 1'b1;
            armed_q        <= armed_q | (capture_live_q & ~in_valid_q);
            hold_header_q  <= word_header;
            hold_forward_q <= forward_next;
            hold_data_q    <= in_data_q;
        end
    end

    // ------------------------------------------------------------------------
    // Requests into the core
    // ------------------------------------------------------------------------

    // Writes and reads of the block enter whole when the data word arrives,
    // or are dropped whole when the FIFO is full
    wire [2:0]  request_count;
    wire        request_push  = word_data & packet_own & ~hold_data_q[11] & (request_count < 3'd4);
    wire [20:0] request_entry = {~hold_data_q[10], hold_data_q[7:0], in_data_q[11:0]};

    wire        request_ready;
    wire [20:0] request_head;
    wire        request_pop;

    async_fifo #(
        .WIDTH (21)
    ) u_request_fifo (
        .scan_en  (scan_en),
        .wr_clk   (ring_clk),
        .wr_rst_n (fifo_ring_rst_n),
        .wr_en    (request_push),
        .wr_data  (request_entry),
        .wr_count (request_count),
        .rd_clk   (core_clk),
        .rd_rst_n (fifo_core_rst_n),
        .rd_en    (request_pop),
        .rd_valid (request_ready),
        .rd_data  (request_head)
    );

    // ------------------------------------------------------------------------
    // Core-side pop
    // ------------------------------------------------------------------------

    reg        pop_valid_q;
    reg [20:0] pop_word_q;
    reg        req_valid_q;
    reg        req_write_q;
    reg [7:0]  req_call_q;
    reg [14:0] req_high_q;
    reg [15:0] req_low_q;
    reg [11:0] req_data_q;

    wire [2:0] response_count;

    // Reads in the pop and request registers and in the table's two read
    // stages have no response entry yet, so they count against the free
    // entries. The table's response therefore always finds a free entry.
    wire [3:0] reads_in_flight = {3'd0, pop_valid_q & ~pop_word_q[20]} + {3'd0, req_valid_q & ~req_write_q} +
                                 {3'd0, rsp_busy} + {3'd0, rsp_valid};
    wire [3:0] response_claim  = {1'b0, response_count} + reads_in_flight;

    assign request_pop = request_ready & (request_head[20] | (response_claim < 4'd4));

    // A ring reset clears the read side while the core runs, and
    // request_pop can rise for a moment as the clear spreads. pop_valid_q
    // samples it and is cleared by the same FIFO reset, so such a value is
    // gone long before the next edge. Only req_valid_q samples pop_valid_q,
    // and neither it nor the words are cleared by a ring reset, so the
    // table takes a request whole or not at all. The head word holds still
    // between edges, because its select has no reset.
    always @(posedge core_clk or negedge fifo_core_rst_n) begin
        if (!fifo_core_rst_n) begin
            pop_valid_q <= 1'b0;
        end else begin
            pop_valid_q <= request_pop;
        end
    end

    always @(posedge core_clk or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
            pop_word_q  <= 21'd0;
            req_valid_q <= 1'b0;
            req_write_q <= 1'b0;
            req_call_q  <= 8'd0;
            req_high_q  <= 15'd0;
            req_low_q   <= 16'd0;
            req_data_q  <= 12'd0;
        end else begin
            pop_word_q  <= request_head;
            req_valid_q <= pop_valid_q;
            req_write_q <= pop_word_q[20];
            req_call_q  <= pop_word_q[19:12];
            req_high_q  <= 15'd1 << pop_word_q[19:16];
            req_low_q   <= 16'd1 << pop_word_q[15:12];
            req_data_q  <= pop_word_q[11:0];
        end
    end

    assign req_valid = req_valid_q;
    assign req_write = req_write_q;
    assign req_call  = req_call_q;
    assign req_high  = req_high_q;
    assign req_low   = req_low_q;
    assign req_data  = req_data_q;

    // ------------------------------------------------------------------------
    // Responses to the ring
    // ------------------------------------------------------------------------

    wire        response_ready;
    wire [20:0] response_head;
    wire        response_load;

    async_fifo #(
        .WIDTH (21)
    ) u_response_fifo (
        .scan_en  (scan_en),
        .wr_clk   (core_clk),
        .wr_rst_n (fifo_core_rst_n),
        .wr_en    (rsp_valid),
        .wr_data  ({rsp_call, rsp_data}),
        .wr_count (response_count),
        .rd_clk   (ring_clk),
        .rd_rst_n (fifo_ring_rst_n),
        .rd_en    (response_load),
        .rd_valid (response_ready),
        .rd_data  (response_head)
    );

    // Response stage
    reg        stage_valid_q;
    reg [20:0] stage_data_q;
    reg [12:0] second_data_q;
    reg        out_valid_q;
    reg        out_forward_q;
    reg        out_second_q;
    reg [15:0] out_data_q;

    assign response_load = ~stage_valid_q & response_ready;

    // A response starts only when this slot and the next are both idle
    wire response_start = stage_valid_q & ~hold_forward_q & ~forward_next;

    // Either reset drops a response that has not started, like those still
    // in the FIFO. The stage data uses a data enable, not a clock gate,
    // because a core reset can drop response_ready at any moment.
    always @(posedge ring_clk or negedge fifo_ring_rst_n) begin
        if (!fifo_ring_rst_n) begin
            stage_valid_q <= 1'b0;
        end else if (response_load) begin
            stage_valid_q <= 1'b1;
        end else if (response_start) begin
            stage_valid_q <= 1'b0;
        end
    end

    always @(posedge ring_clk or negedge ring_rst_sync_n) begin
        if (!ring_rst_sync_n) begin
            stage_data_q <= 21'd0;
        end else if (response_load) begin
            stage_data_q <= response_head;
        end
    end

    // ------------------------------------------------------------------------
    // Ring output
    // ------------------------------------------------------------------------

    wire [15:0] response_header = {MASTER_ADDRESS, OPCODE_RESPONSE, 2'd0, stage_data_q[20:13]};

    // A core reset can clear stage_valid_q right at the edge that would start
    // a response, so only out_valid_q samples the start. The idle output
    // word is always the waiting header, and the data word comes from a copy
    // taken at that same edge, since the stage can load again while the
    // clear spreads. A header was therefore sent exactly when out_valid_q is
    // high with neither a forwarded word nor a data word, and the data word
    // follows it whole. None of these is cleared by a core reset, so a
    // started response always completes.
    wire response_second = out_valid_q & ~out_forward_q & ~out_second_q;

    always @(posedge ring_clk or negedge ring_rst_sync_n) begin
        if (!ring_rst_sync_n) begin
            out_valid_q   <= 1'b0;
            out_forward_q <= 1'b0;
            out_second_q  <= 1'b0;
            out_data_q    <= 16'd0;
            second_data_q <= 13'd0;
        end else begin
            out_valid_q   <= hold_forward_q | response_start | response_second;
            out_forward_q <= hold_forward_q;
            out_second_q  <= response_second;
            if (response_second) begin
                out_data_q <= {3'd0, second_data_q};
            end else if (hold_forward_q) begin
                out_data_q <= hold_data_q;
            end else begin
                out_data_q <= response_header;
            end
            if (!response_second) begin
                second_data_q <= stage_data_q[12:0];
            end
        end
    end

    assign ring_out_valid = out_valid_q;
    assign ring_out_data  = out_data_q;

endmodule

// ============================================================================
// eq_bank_tb.sv : self-checking top-level testbench of the equalizer bank
// ============================================================================

`timescale 1ns / 1ps

module eq_bank_tb #(
  parameter int LANES = 1
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  NCALL          = 240;
  localparam int  MAXSYM         = 400;
  localparam int  QUEUE_DEPTH    = 8;
  localparam int  RING_ADDRESS   = 5;
  localparam real RING_PERIOD    = 40.0;
  localparam real RESET_MIN      = 120.0;
  localparam int  INFLIGHT_EDGES = 8;
  localparam int  FORWARD_DELAY  = 3;
  localparam int  MAX_ERRORS     = 12;
  localparam int  JUNK           = -1;
  localparam int  POISON         = -2;
  localparam int  FOREVER        = 1 << 30;

  // packet outcome, ordered so that the weaker of two is the minimum
  localparam int  DROP  = 0;
  localparam int  MAYBE = 1;
  localparam int  APPLY = 2;

  // expected content of a ring output slot
  localparam int  SLOT_FREE  = 0;
  localparam int  SLOT_FWD   = 1;
  localparam int  SLOT_MAYBE = 2;
  localparam int  SLOT_LINK  = 3;

  // limits of the workload figures
  localparam int  LANE_CYCLES_MAX = 59;
  localparam int  BURST_MAX       = 7200;
  localparam int  LATENCY_MAX     = 64;
  localparam int  SHORT_STALL     = 8;
  localparam int  PASS_MIN        = 49;

  // An initialization pass writes its state words at least PASS_MIN cycles
  // after the enabling write is applied. Poison samples stop POISON_FEED
  // core cycles after the write's data word and must have gone in by
  // POISON_LIMIT, and a read whose data word follows within PENDING_EDGES
  // ring cycles must report the initialization pending.
  localparam int  POISON_FEED     = 24;
  localparam int  POISON_LIMIT    = 40;
  localparam int  PENDING_EDGES   = 4;
  localparam int  ENABLE_SPACING  = 12;
  localparam int  SOLO_SYMBOLS    = 3;
  localparam int  SOLO_GAP        = 16;

  // A disabling write takes effect within DROP_GRACE core cycles of its data
  // word, so a sample of the call transferred later must be dropped. Once it
  // has taken effect, a held sample of the call is dropped and sample_ready
  // must be high again within STALL_GRACE cycles of the data word.
  localparam int  DROP_GRACE      = 16;
  localparam int  STALL_GRACE     = 24;
  localparam int  FREE_STALL_MAX  = 3;
  localparam int  IDLE_EDGES      = 6;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        core_clk;
  logic        ring_clk;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  logic        sample_valid;
  wire         sample_ready;
  logic [7:0]  sample_call;
  logic [11:0] sample_i;
  logic [11:0] sample_q;

  wire         timing_valid;
  wire  [7:0]  timing_call;
  wire  [15:0] timing_step;

  wire         symbol_valid;
  logic        symbol_ready;
  wire  [7:0]  symbol_call;
  wire  [15:0] symbol_i;
  wire  [15:0] symbol_q;

  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;

  // Sign-off runs the bench on the design as built, with no parameter
  // override, so LANES reaches the instance only where BENCH_LANES is defined.
`ifdef BENCH_LANES
  eq_bank #(
    .LANES (LANES)
  ) dut (
`else
  eq_bank dut (
`endif
    .sample_valid   (sample_valid),
    .sample_ready   (sample_ready),
    .sample_call    (sample_call),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .timing_valid   (timing_valid),
    .timing_call    (timing_call),
    .timing_step    (timing_step),
    .symbol_valid   (symbol_valid),
    .symbol_ready   (symbol_ready),
    .symbol_call    (symbol_call),
    .symbol_i       (symbol_i),
    .symbol_q       (symbol_q),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Run control and error reporting
  // ==========================================================================

  string  test_name;
  string  case_dir;
  int     seed;
  int     errors;
  bit     checks_on;
  bit     finished;
  real    core_period;
  real    watchdog_end;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL t=%0.1f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("INFO  t=%0.1f ns: %s", $realtime, message);
  endfunction

  // clocks, each held low after its falling edge while its stop flag is set
  bit core_stop;
  bit ring_stop;

  initial begin
    core_period = 11.428;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      if (core_clk || !core_stop) core_clk = ~core_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(7.317);
    forever begin
      #(RING_PERIOD / 2.0);
      if (ring_clk || !ring_stop) ring_clk = ~ring_clk;
    end
  end

  // Watchdog. Each test of a run sets its own deadline when it starts. A
  // following test can bring the deadline forward, so the wait is at most
  // 1 us at a time.
  initial begin
    #1;
    while (!finished) begin
      if (watchdog_end > 0.0 && $realtime >= watchdog_end) begin
        $display("BENCH FAIL watchdog: run %s still busy after %0.1f ns", test_name, $realtime);
        $finish;
        break;
      end
      if (watchdog_end > $realtime && watchdog_end - $realtime < 1000.0) #(watchdog_end - $realtime);
      else #1000;
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  int          nsym;
  logic [24:0] in_mem  [0:NCALL*MAXSYM*3-1];
  logic [32:0] sym_mem [0:NCALL*MAXSYM-1];
  logic [16:0] tim_mem [0:NCALL*MAXSYM-1];
  logic [12:0] cfg_mem [0:NCALL-1];

  // A top bit above the file's width marks an entry that the file did not fill.
  task automatic load_case(input string name);
    int    handle;
    int    count;
    int    found;
    string line;
    string word;
    string prefix;

    handle = $fopen({case_dir, "/cases.txt"}, "r");
    if (handle == 0) begin
      fail({"cannot open ", case_dir, "/cases.txt"});
      $finish;
    end
    found = 0;
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0) break;
      if (line.len() < 3) continue;
      if (line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%s %d", word, count) == 2 && word == name) begin
        nsym = count;
        found = 1;
      end
    end
    $fclose(handle);
    if (found == 0 || nsym < 1 || nsym > MAXSYM) begin
      fail({"case ", name, " missing from cases.txt or of bad length"});
      $finish;
    end

    for (int k = 0; k < NCALL; k++) cfg_mem[k] = 13'h1000;
    for (int k = 0; k < NCALL * nsym; k++) begin
      sym_mem[k] = 33'h1_0000_0000;
      tim_mem[k] = 17'h1_0000;
      for (int p = 0; p < 3; p++) in_mem[k * 3 + p] = 25'h100_0000;
    end

    prefix = {case_dir, "/", name};
    $readmemh({prefix, "_cfg.hex"}, cfg_mem, 0, NCALL - 1);
    $readmemh({prefix, "_in.hex"}, in_mem, 0, NCALL * nsym * 3 - 1);
    $readmemh({prefix, "_sym.hex"}, sym_mem, 0, NCALL * nsym - 1);
    $readmemh({prefix, "_tim.hex"}, tim_mem, 0, NCALL * nsym - 1);

    if (cfg_mem[NCALL - 1][12] || in_mem[NCALL * nsym * 3 - 1][24] ||
        sym_mem[NCALL * nsym - 1][32] || tim_mem[NCALL * nsym - 1][16]) begin
      fail({"case files of ", name, " are incomplete"});
      $finish;
    end
    case_name = name;
    note($sformatf("case %s loaded, %0d symbols per call", name, nsym));
  endtask

  string case_name;
  int    lanes;

  function automatic logic [11:0] case_word(input int call);
    return cfg_mem[call][11:0];
  endfunction

  // ==========================================================================
  // Per-call expectation
  // ==========================================================================

  // A life runs from the start of sending after an initialization to a
  // disable or a core reset. Symbols of a disabled life may still arrive, as
  // a prefix of what was sent, until the life is closed.
  int     life_tag   [0:NCALL-1];
  bit     cur_open   [0:NCALL-1];
  int     cur_sent   [0:NCALL-1];
  int     cur_sym    [0:NCALL-1];
  int     cur_tim    [0:NCALL-1];
  int     next_send  [0:NCALL-1];
  bit     old_open   [0:NCALL-1];
  int     old_sent   [0:NCALL-1];
  int     old_sym    [0:NCALL-1];
  int     old_tim    [0:NCALL-1];
  longint third_time [0:NCALL*MAXSYM-1];
  longint sym_time   [0:NCALL*MAXSYM-1];
  longint last_latency [0:NCALL-1];
  longint max_latency;
  longint sym_total;
  longint tim_total;

  task automatic life_start(input int call);
    if (old_open[call]) fail($sformatf("bench: call %0d restarted before its old life closed", call));
    life_tag[call]++;
    cur_open[call]  = 1'b1;
    cur_sent[call]  = 0;
    cur_sym[call]   = 0;
    cur_tim[call]   = 0;
    cur_taken[call] = 0;
    next_send[call] = 0;
    held_update(call);
  endtask

  // A held sample of the call stays counted until its disabling write is taken.
  task automatic life_disable(input int call);
    old_open[call]      = cur_open[call];
    old_sent[call]      = cur_sent[call];
    old_sym[call]       = cur_sym[call];
    old_tim[call]       = cur_tim[call];
    old_tag[call]       = life_tag[call];
    disable_cycle[call] = FOREVER;
    cur_open[call]      = 1'b0;
    life_tag[call]++;
  endtask

  // ==========================================================================
  // Sample port: held samples
  // ==========================================================================

  // Symbol n of a call can be written only after the pass of symbol n - 2 has
  // read its staging half, which is certain once that symbol or its timing
  // step has appeared. A call may hold a sample that cannot be written while
  // it has more accepted samples than fill the halves of two symbols beyond
  // those delivered.
  int         cur_taken     [0:NCALL-1];
  int         old_tag       [0:NCALL-1];
  longint     disable_cycle [0:NCALL-1];
  real        disable_phase [0:NCALL-1];
  bit         may_hold      [0:NCALL-1];
  int         holding_calls;
  longint     stall_excuse_until;
  int         free_stall_run;
  bit         free_stall_failed;
  int         free_stall_longest;
  longint     free_stall_cycles;
  longint     last_transfer_cycle;
  longint     held_stall_cycles;
  longint     held_releases;
  bit         prev_ready;
  bit         prev_held_stall;
  bit         prev_taken;
  logic [7:0] prev_taken_call;
  int         same_call_run;
  int         same_call_longest;
  longint     same_call_pairs;
  longint     dropped_high;
  longint     dropped_disabled;
  longint     dropped_initializing;
  longint     dropped_in_flight;

  function automatic void held_update(input int call);
    int delivered;
    bit now;
    delivered = cur_sym[call] > cur_tim[call] ? cur_sym[call] : cur_tim[call];
    now = cur_open[call] && cur_taken[call] >= 3 * delivered + 7;
    if (now != may_hold[call]) begin
      may_hold[call] = now;
      if (now) holding_calls++;
      else holding_calls--;
    end
  endfunction

  // called for the ring edge that takes the data word of an applied write
  function automatic void held_disable(input int call);
    disable_cycle[call] = core_cycle;
    disable_phase[call] = ($realtime - core_edge_time) / core_period;
    if (may_hold[call]) begin
      may_hold[call] = 1'b0;
      holding_calls--;
      if (core_cycle + longint'(STALL_GRACE) > stall_excuse_until)
        stall_excuse_until = core_cycle + longint'(STALL_GRACE);
    end
  endfunction

  function automatic void held_clear();
    for (int c = 0; c < NCALL; c++) may_hold[c] = 1'b0;
    holding_calls = 0;
  endfunction

  // sample_ready as sampled on this edge, against the samples taken before it
  function automatic void ready_check();
    bit held_stall;
    held_stall = !sample_ready && (holding_calls > 0 || core_cycle <= stall_excuse_until);
    if (!sample_ready && !held_stall) begin
      free_stall_run++;
      free_stall_cycles++;
      if (free_stall_run > free_stall_longest) free_stall_longest = free_stall_run;
      if (!free_stall_failed && core_cycle - last_transfer_cycle > longint'(IDLE_EDGES)) begin
        fail($sformatf("sample_ready low %0d cycles after the last sample transfer, with no call able to hold a sample",
                       core_cycle - last_transfer_cycle));
        free_stall_failed = 1'b1;
      end
      if (!free_stall_failed && free_stall_run > FREE_STALL_MAX) begin
        fail($sformatf("sample_ready low for %0d cycles while no call can hold a sample that cannot be written",
                       free_stall_run));
        free_stall_failed = 1'b1;
      end
    end else begin
      free_stall_run    = 0;
      free_stall_failed = 1'b0;
    end
    if (held_stall) held_stall_cycles++;
    if (sample_ready && !prev_ready && prev_held_stall) held_releases++;
    prev_ready      = sample_ready;
    prev_held_stall = held_stall;
  endfunction

  // returns the number of symbols that the closed life delivered after its disable
  function automatic int life_close(input int call, input int delivered_before);
    int delivered;
    delivered = old_sym[call] - delivered_before;
    if (old_open[call] && old_sym[call] != old_tim[call])
      fail($sformatf("call %0d: disabled life delivered %0d symbols but %0d timing steps",
                     call, old_sym[call], old_tim[call]));
    old_open[call] = 1'b0;
    return delivered;
  endfunction

  function automatic void take_symbol(input int call, input logic [31:0] value, input longint present);
    int          n;
    logic [31:0] expected;
    longint      latency;

    sym_total++;
    if (call >= NCALL) begin
      fail($sformatf("symbol for call %0d", call));
      return;
    end
    if (old_open[call]) begin
      if (old_sym[call] >= old_sent[call]) begin
        fail($sformatf("call %0d: symbol %h after its disable with none outstanding", call, value));
        return;
      end
      n = old_sym[call];
      old_sym[call]++;
    end else if (cur_open[call] && cur_sym[call] < cur_sent[call]) begin
      n = cur_sym[call];
      cur_sym[call]++;
      held_update(call);
      sym_time[call * MAXSYM + n] = core_cycle;
      latency = present - third_time[call * MAXSYM + n];
      last_latency[call] = latency;
      if (latency > max_latency) max_latency = latency;
    end else begin
      fail($sformatf("call %0d: unexpected symbol %h (%0d received of %0d sent, life open %0d)",
                     call, value, cur_sym[call], cur_sent[call], cur_open[call]));
      return;
    end
    expected = sym_mem[call * nsym + n][31:0];
    if (value !== expected)
      fail($sformatf("call %0d symbol %0d: got q %h i %h, expected q %h i %h",
                     call, n, value[31:16], value[15:0], expected[31:16], expected[15:0]));
  endfunction

  function automatic void take_timing(input int call, input logic [15:0] step);
    int          n;
    logic [15:0] expected;

    tim_total++;
    if (tim_total - sym_total > longint'(QUEUE_DEPTH))
      fail($sformatf("%0d timing steps but only %0d symbols taken, more than the queue holds",
                     tim_total, sym_total));
    if (call >= NCALL) begin
      fail($sformatf("timing step for call %0d", call));
      return;
    end
    if (old_open[call]) begin
      if (old_tim[call] >= old_sent[call]) begin
        fail($sformatf("call %0d: timing step %h after its disable with none outstanding", call, step));
        return;
      end
      n = old_tim[call];
      old_tim[call]++;
    end else if (cur_open[call] && cur_tim[call] < cur_sent[call]) begin
      n = cur_tim[call];
      cur_tim[call]++;
      held_update(call);
    end else begin
      fail($sformatf("call %0d: unexpected timing step %h (%0d received of %0d sent)",
                     call, step, cur_tim[call], cur_sent[call]));
      return;
    end
    expected = tim_mem[call * nsym + n][15:0];
    if (step !== expected)
      fail($sformatf("call %0d timing step %0d: got %h, expected %h", call, n, step, expected));
  endfunction

  // ==========================================================================
  // Core side: sample source, symbol and timing sinks, reset checks
  // ==========================================================================

  typedef struct packed {
    logic [7:0]  call;
    logic [23:0] data;
    logic        third;
    logic [15:0] index;
    logic [31:0] tag;
  } sample_t;

  sample_t     sample_fifo [$];
  int          sample_gap_pct;
  int          ready_pct;
  longint      core_cycle;
  real         core_edge_time;
  int          core_since;
  bit          core_reset_prev;
  longint      sample_transfers;
  bit          burst_mark;
  longint      burst_start;
  bit          prev_symbol_valid;
  bit          prev_symbol_ready;
  logic [39:0] prev_symbol_word;
  longint      symbol_present;
  int          stall_run;
  int          stall_longest;

  task automatic on_core_reset();
    sample_t head;
    bit      keep;

    for (int c = 0; c < NCALL; c++) begin
      cur_open[c] = 1'b0;
      old_open[c] = 1'b0;
      life_tag[c]++;
    end
    held_clear();
    keep = sample_valid && sample_fifo.size() > 0;
    if (keep) begin
      head = sample_fifo[0];
      head.tag = JUNK;
      head.third = 1'b0;
    end
    sample_fifo.delete();
    if (keep) sample_fifo.push_back(head);
    sym_total = 0;
    tim_total = 0;
  endtask

  task automatic sample_taken();
    sample_t s;

    if (sample_fifo.size() == 0) begin
      fail("bench: sample transfer with an empty source");
      return;
    end
    s = sample_fifo.pop_front();
    sample_transfers++;
    if (s.tag == POISON && $realtime > poison_deadline)
      fail($sformatf("bench: poison sample of call %0d transferred after its window", s.call));
    if (burst_mark) begin
      burst_start = core_cycle;
      burst_mark = 1'b0;
    end
    if (s.tag == life_tag[s.call] && cur_open[s.call]) begin
      cur_taken[s.call]++;
      held_update(int'(s.call));
    end
    if (s.third && s.tag == life_tag[s.call] && cur_open[s.call]) begin
      if (int'(s.index) != cur_sent[s.call])
        fail($sformatf("bench: call %0d symbol %0d sent out of order", s.call, s.index));
      third_time[int'(s.call) * MAXSYM + int'(s.index)] = core_cycle;
      cur_sent[s.call]++;
    end

    // A symbol completed around its call's disabling write may still be
    // delivered, one completed later may not.
    if (s.tag != JUNK && s.tag != POISON && s.tag != life_tag[s.call]) begin
      if (old_open[s.call] && s.tag == old_tag[s.call] && core_cycle <= disable_cycle[s.call] + DROP_GRACE) begin
        if (s.third) begin
          if (int'(s.index) != old_sent[s.call])
            fail($sformatf("bench: call %0d symbol %0d sent out of order", s.call, s.index));
          old_sent[s.call]++;
        end
      end else begin
        dropped_in_flight++;
      end
    end
    if (s.call >= NCALL) dropped_high++;
    else if (s.tag == POISON) dropped_initializing++;
    else if (s.tag == JUNK && cfg_disabled(int'(s.call))) dropped_disabled++;
  endtask

  always @(posedge core_clk) begin
    bit taken;

    core_cycle = core_cycle + 1;
    core_edge_time = $realtime;
    if (!core_rst_n) core_since = 0;
    else if (core_since < FOREVER) core_since++;

    // reset of the core domain
    if (!core_rst_n && !core_reset_prev) on_core_reset();
    core_reset_prev = !core_rst_n;

    if (checks_on && !test_mode) begin
      if ((!core_rst_n || core_since <= 3) && sample_ready)
        fail($sformatf("sample_ready high %0d core edges after core_rst_n rose", core_since));
      if ((!core_rst_n || core_since <= 3) && (symbol_valid || timing_valid))
        fail("symbol or timing port active during core reset");
    end

    // sample_ready against the samples held, then the transfer
    if (checks_on && core_rst_n && core_since > 3) ready_check();
    else begin
      free_stall_run  = 0;
      prev_ready      = sample_ready;
      prev_held_stall = 1'b0;
    end
    if (sample_valid && !sample_ready) stall_run++;
    else stall_run = 0;
    if (stall_run > stall_longest) stall_longest = stall_run;
    taken = sample_valid && sample_ready;
    if (taken && prev_taken && sample_call == prev_taken_call) begin
      same_call_pairs++;
      same_call_run++;
    end else begin
      same_call_run = taken ? 1 : 0;
    end
    if (same_call_run > same_call_longest) same_call_longest = same_call_run;
    prev_taken      = taken;
    prev_taken_call = sample_call;
    if (taken) begin
      last_transfer_cycle = core_cycle;
      if (sample_fifo.size() > 0 &&
          (sample_call != sample_fifo[0].call || {sample_q, sample_i} != sample_fifo[0].data))
        fail("bench: presented sample differs from the source head");
      sample_taken();
    end
    if (!sample_valid || taken) begin
      if (sample_fifo.size() > 0 && int'($urandom_range(99, 0)) >= sample_gap_pct) begin
        sample_valid <= 1'b1;
        sample_call  <= sample_fifo[0].call;
        sample_i     <= sample_fifo[0].data[11:0];
        sample_q     <= sample_fifo[0].data[23:12];
      end else begin
        sample_valid <= 1'b0;
        sample_call  <= 8'($urandom);
        sample_i     <= 12'($urandom);
        sample_q     <= 12'($urandom);
      end
    end

    // symbol port
    if (symbol_valid && !(prev_symbol_valid && !prev_symbol_ready)) symbol_present = core_cycle;
    if (checks_on && core_rst_n && core_since > 1 && prev_symbol_valid && !prev_symbol_ready) begin
      if (!symbol_valid || {symbol_call, symbol_q, symbol_i} != prev_symbol_word)
        fail("symbol port changed while symbol_ready was low");
    end
    if (checks_on && symbol_valid && symbol_ready) take_symbol(int'(symbol_call), {symbol_q, symbol_i}, symbol_present);
    prev_symbol_valid = symbol_valid;
    prev_symbol_ready = symbol_ready;
    prev_symbol_word  = {symbol_call, symbol_q, symbol_i};

    // timing-step port
    if (checks_on && timing_valid) take_timing(int'(timing_call), timing_step);

    // decoder readiness for the next cycle
    if (ready_pct >= 100) symbol_ready <= 1'b1;
    else if (ready_pct <= 0) symbol_ready <= 1'b0;
    else symbol_ready <= (int'($urandom_range(99, 0)) < ready_pct);
  end

  // ==========================================================================
  // Sample source helpers
  // ==========================================================================

  function automatic sample_t make_sample(input int call, input int n, input int p);
    sample_t s;
    s.call  = 8'(call);
    s.data  = in_mem[(call * nsym + n) * 3 + p][23:0];
    s.third = (p == 2);
    s.index = 16'(n);
    s.tag   = life_tag[call];
    return s;
  endfunction

  function automatic sample_t junk_sample(input int call);
    sample_t s;
    s.call  = 8'(call);
    s.data  = 24'($urandom);
    s.third = 1'b0;
    s.index = 16'h0;
    s.tag   = JUNK;
    return s;
  endfunction

  task automatic send_symbol(input int call);
    int n;
    n = next_send[call];
    if (n >= nsym) begin
      fail($sformatf("bench: call %0d has no symbol %0d in case %s", call, n, case_name));
      return;
    end
    for (int p = 0; p < 3; p++) sample_fifo.push_back(make_sample(call, n, p));
    next_send[call]++;
  endtask

  task automatic send_frame(input int calls[$]);
    foreach (calls[k]) send_symbol(calls[k]);
  endtask

  // samples of several calls in random interleaving, each call in its own order
  task automatic send_mixed(input int calls[$], input int symbols, input int junk_pct);
    int remaining [$];
    int phase     [$];
    int active    [$];
    int pick;
    int call;

    foreach (calls[k]) begin
      remaining.push_back(symbols);
      phase.push_back(0);
      if (next_send[calls[k]] + symbols > nsym)
        fail($sformatf("bench: call %0d would pass the case's %0d symbols", calls[k], nsym));
    end
    foreach (calls[k]) active.push_back(k);
    while (active.size() > 0) begin
      pick = int'($urandom_range(active.size() - 1, 0));
      call = calls[active[pick]];
      if (junk_pct > 0 && int'($urandom_range(99, 0)) < junk_pct)
        sample_fifo.push_back(junk_sample(int'($urandom_range(255, NCALL))));
      sample_fifo.push_back(make_sample(call, next_send[call], phase[active[pick]]));
      phase[active[pick]]++;
      if (phase[active[pick]] == 3) begin
        phase[active[pick]] = 0;
        next_send[call]++;
        remaining[active[pick]]--;
        if (remaining[active[pick]] == 0) active.delete(pick);
      end
    end
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #0.5;
  endtask

  function automatic bit lives_done();
    for (int c = 0; c < NCALL; c++)
      if (cur_open[c] && (cur_sym[c] != cur_sent[c] || cur_tim[c] != cur_sent[c])) return 1'b0;
    return 1'b1;
  endfunction

  // waits until every sample is sent and every open life has delivered
  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while ((sample_fifo.size() != 0 || !lives_done()) && waited < limit) begin
      core_wait(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("not quiet after %0d cycles: %0d samples unsent", limit, sample_fifo.size()));
      for (int c = 0; c < NCALL; c++)
        if (cur_open[c] && (cur_sym[c] != cur_sent[c] || cur_tim[c] != cur_sent[c]))
          note($sformatf("  call %0d: sent %0d, symbols %0d, timing steps %0d",
                         c, cur_sent[c], cur_sym[c], cur_tim[c]));
    end
    core_wait(8);
  endtask

  task automatic wait_sent(input int call, input int count, input int limit);
    int waited;
    waited = 0;
    while (cur_sent[call] < count && waited < limit) begin
      core_wait(1);
      waited++;
    end
    if (waited >= limit) fail($sformatf("call %0d: symbol %0d not accepted", call, count - 1));
  endtask

  // ==========================================================================
  // Ring side: source, configuration model, output checker
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic [15:0] data;
  } ring_word_t;

  typedef struct packed {
    logic [7:0]  call;
    logic [47:0] values;
    logic [2:0]  count;
    logic        required;
    logic        pending;
    logic [31:0] write_count;
  } response_t;

  typedef struct packed {
    logic [31:0] edge_index;
    logic [7:0]  call;
    logic [47:0] values;
    logic [2:0]  count;
  } recent_t;

  ring_word_t  ring_fifo [$];
  longint      ring_pushed;
  longint      ring_sent;
  response_t   response_fifo [$];
  recent_t     recent_writes [$];
  response_t   response_now;
  bit          response_busy;

  // configuration model: every value a call may hold
  logic [11:0] cfg_value [0:NCALL-1][0:3];
  int          cfg_count [0:NCALL-1];
  int          write_sequence [0:NCALL-1];
  longint      enable_edge    [0:NCALL-1];
  real         enable_time    [0:NCALL-1];
  real         poison_deadline;
  bit          settled;
  logic [15:0] response_last  [0:255];
  int          response_count [0:255];

  longint      ring_edge;
  int          ring_since;
  int          core_since_ring;
  bit          ring_idle_seen;
  bit          ring_idle_second;
  bit          ring_reset_prev;
  bit          core_reset_ring_prev;

  bit          header_pending;
  logic [15:0] header_word;
  bit          header_block;
  int          header_status;
  bit          header_core_low;

  logic [15:0] slot_data   [0:7];
  int          slot_kind   [0:7];

  longint      block_applied;
  longint      block_dropped;
  longint      block_maybe;
  longint      foreign_forwarded;
  longint      responses_seen;
  longint      responses_reset;
  longint      maybe_headers;
  longint      pending_reads;

  function automatic bit cfg_holds(input int call, input logic [11:0] value);
    for (int k = 0; k < cfg_count[call]; k++)
      if (cfg_value[call][k] == value) return 1'b1;
    return 1'b0;
  endfunction

  // every value the call may hold has enable clear
  function automatic bit cfg_disabled(input int call);
    for (int k = 0; k < cfg_count[call]; k++)
      if (cfg_value[call][k][0]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void cfg_set(input int call, input logic [11:0] value);
    cfg_value[call][0] = value;
    cfg_count[call] = 1;
  endfunction

  function automatic void cfg_add(input int call, input logic [11:0] value);
    if (cfg_holds(call, value)) return;
    if (cfg_count[call] < 4) begin
      cfg_value[call][cfg_count[call]] = value;
      cfg_count[call]++;
    end else begin
      cfg_value[call][3] = value;
    end
  endfunction

  function automatic logic [47:0] cfg_pack(input int call);
    logic [47:0] packed_values;
    packed_values = '0;
    for (int k = 0; k < 4; k++) packed_values[k * 12 +: 12] = cfg_value[call][k];
    return packed_values;
  endfunction

  function automatic string cfg_text(input int call);
    string text;
    text = "";
    for (int k = 0; k < cfg_count[call]; k++) text = {text, $sformatf(" %h", cfg_value[call][k])};
    return text;
  endfunction

  function automatic int slot_index(input longint edge_number);
    return int'(edge_number & 7);
  endfunction

  function automatic int ring_side_status(input bit ring_low);
    if (ring_low) return DROP;
    if (ring_since <= 2) return DROP;
    if (ring_idle_seen) return APPLY;
    if (ring_idle_second) return MAYBE;
    return DROP;
  endfunction

  function automatic void on_ring_reset();
    recent_t r;
    while (recent_writes.size() > 0) begin
      r = recent_writes.pop_front();
      if (longint'(r.edge_index) + longint'(INFLIGHT_EDGES) >= ring_edge)
        for (int k = 0; k < int'(r.count); k++) cfg_add(int'(r.call), r.values[k * 12 +: 12]);
    end
    response_fifo.delete();
    response_busy = 1'b0;
  endfunction

  function automatic void on_core_reset_ring();
    for (int c = 0; c < NCALL; c++) begin
      cfg_set(c, 12'h000);
      write_sequence[c]++;
      enable_edge[c] = -FOREVER;
    end
    response_fifo.delete();
    recent_writes.delete();
  endfunction

  function automatic void block_packet(input logic [15:0] header, input logic [15:0] data,
                                       input int ring_status, input bit ring_low,
                                       input bit core_low_header, input bit core_low);
    int        status;
    int        core_status;
    int        opcode;
    int        call;
    recent_t   r;
    response_t e;

    status = ring_low ? DROP : ring_status;
    if (core_low_header || core_low) core_status = DROP;
    else if (core_since_ring <= 1) core_status = DROP;
    else if (core_since_ring == 2) core_status = MAYBE;
    else core_status = APPLY;
    if (core_status < status) status = core_status;

    if (status == APPLY) block_applied++;
    else if (status == MAYBE) block_maybe++;
    else block_dropped++;

    opcode = int'(header[11:10]);
    call   = int'(header[7:0]);
    if (status == DROP) return;
    if (opcode == 0 && call < NCALL) begin
      enable_edge[call] = -FOREVER;
      if (status == APPLY && data[0] && cfg_disabled(call)) begin
        enable_edge[call] = ring_edge;
        enable_time[call] = $realtime;
      end
      r.edge_index = 32'(ring_edge);
      r.call       = 8'(call);
      r.values     = cfg_pack(call);
      r.count      = 3'(cfg_count[call]);
      recent_writes.push_back(r);
      while (recent_writes.size() > 16) void'(recent_writes.pop_front());
      write_sequence[call]++;
      if (!data[0]) held_disable(call);
      if (status == APPLY) cfg_set(call, data[11:0]);
      else cfg_add(call, data[11:0]);
    end else if (opcode == 1) begin
      e.call     = 8'(call);
      e.values   = call < NCALL ? cfg_pack(call) : '0;
      e.count    = call < NCALL ? 3'(cfg_count[call]) : 3'd1;
      e.required = (status == APPLY);
      e.pending  = status == APPLY && call < NCALL && ring_edge - enable_edge[call] <= longint'(PENDING_EDGES);
      e.write_count = call < NCALL ? write_sequence[call] : 0;
      response_fifo.push_back(e);
    end
  endfunction

  function automatic void response_header(input logic [15:0] word);
    int call;
    if (word[15:12] != 4'd0 || word[11:10] != 2'd2 || word[9:8] != 2'd0) begin
      fail($sformatf("ring_out word %h in a free slot is no read response header", word));
      response_busy = 1'b0;
      return;
    end
    call = int'(word[7:0]);
    while (response_fifo.size() > 0 && int'(response_fifo[0].call) != call && !response_fifo[0].required)
      void'(response_fifo.pop_front());
    if (response_fifo.size() == 0 || int'(response_fifo[0].call) != call) begin
      fail($sformatf("read response for call %0d that was not asked for, or out of order", call));
      response_busy = 1'b0;
      return;
    end
    response_now  = response_fifo.pop_front();
    response_busy = 1'b1;
  endfunction

  function automatic void response_data(input logic [15:0] word);
    int call;
    bit found;

    call = int'(response_now.call);
    responses_seen++;
    if (!core_rst_n) responses_reset++;
    response_last[call] = word;
    response_count[call]++;
    if (call >= NCALL) begin
      if (word != 16'h0000) fail($sformatf("read of call %0d returned %h, expected zero", call, word));
      return;
    end
    if (response_now.pending) pending_reads++;
    found = 1'b0;
    for (int k = 0; k < int'(response_now.count); k++)
      if (response_now.values[k * 12 +: 12] == word[11:0]) found = 1'b1;
    if (word[15:13] != 3'd0 || !found)
      fail($sformatf("read of call %0d returned %h, expected configuration word%s",
                     call, word, cfg_text(call)));
    else if (settled && word[12])
      fail($sformatf("read of call %0d reports its initialization pending long after the last enable", call));
    else if (response_now.pending && !word[12])
      fail($sformatf("read of call %0d right after its enabling write reports no initialization pending", call));
    else if (cfg_count[call] > 1 && write_sequence[call] == int'(response_now.write_count))
      cfg_set(call, word[11:0]);
  endfunction

  function automatic void ring_check_output(input bit ring_low);
    int          slot;
    int          kind;
    bit          out_valid;
    logic [15:0] out_data;

    slot      = int'((ring_edge - longint'(FORWARD_DELAY)) & 7);
    kind      = slot_kind[slot];
    out_valid = ring_out_valid;
    out_data  = ring_out_data;

    if (ring_low) begin
      if (out_valid) fail("ring_out_valid high during ring reset");
      response_busy = 1'b0;
      return;
    end

    if (kind == SLOT_MAYBE) begin
      if (!response_busy && out_valid && out_data == slot_data[slot]) begin
        foreign_forwarded++;
        if (slot_kind[(slot + 1) & 7] == SLOT_LINK) slot_kind[(slot + 1) & 7] = SLOT_FWD;
        return;
      end
      if (slot_kind[(slot + 1) & 7] == SLOT_LINK) slot_kind[(slot + 1) & 7] = SLOT_FREE;
      kind = SLOT_FREE;
    end

    if (kind == SLOT_FWD) begin
      if (response_busy) begin
        fail("read response cut by a forwarded word");
        response_busy = 1'b0;
      end
      if (!out_valid || out_data != slot_data[slot])
        fail($sformatf("ring_out %0d/%h, expected forwarded word %h", out_valid, out_data, slot_data[slot]));
      else foreign_forwarded++;
      return;
    end

    if (out_valid) begin
      if (response_busy) begin
        response_data(out_data);
        response_busy = 1'b0;
      end else begin
        response_header(out_data);
      end
    end else if (response_busy) begin
      fail("read response header not followed by its data word");
      response_busy = 1'b0;
    end
  endfunction

  function automatic void ring_parse(input bit in_valid, input logic [15:0] in_data,
                                     input bit ring_low, input bit core_low);
    int index;
    index = int'(ring_edge & 7);
    slot_data[index]  = in_data;

    if (in_valid && header_pending) begin
      header_pending = 1'b0;
      if (header_block) begin
        slot_kind[index] = SLOT_FREE;
        block_packet(header_word, in_data, header_status, ring_low, header_core_low, core_low);
      end else if (ring_low) begin
        slot_kind[index] = SLOT_FREE;
      end else begin
        case (slot_kind[(index + 7) & 7])
          SLOT_FWD:   slot_kind[index] = SLOT_FWD;
          SLOT_MAYBE: slot_kind[index] = SLOT_LINK;
          default:    slot_kind[index] = SLOT_FREE;
        endcase
      end
    end else if (in_valid) begin
      header_pending  = 1'b1;
      header_word     = in_data;
      header_block    = (in_data[15:12] == 4'(RING_ADDRESS));
      header_status   = ring_side_status(ring_low);
      header_core_low = core_low;
      if (header_block) slot_kind[index] = SLOT_FREE;
      else if (header_status == APPLY) slot_kind[index] = SLOT_FWD;
      else if (header_status == MAYBE) begin
        slot_kind[index] = SLOT_MAYBE;
        maybe_headers++;
      end else slot_kind[index] = SLOT_FREE;
    end else begin
      slot_kind[index] = SLOT_FREE;
      header_pending = 1'b0;
      if (!ring_low && ring_since >= 3) ring_idle_seen = 1'b1;
      if (!ring_low && ring_since == 2) ring_idle_second = 1'b1;
    end
  endfunction

  always @(posedge ring_clk) begin
    bit          ring_low;
    bit          core_low;
    bit          in_valid;
    logic [15:0] in_data;
    ring_word_t  w;

    ring_edge = ring_edge + 1;
    ring_low  = !ring_rst_n;
    core_low  = !core_rst_n;
    in_valid  = ring_in_valid;
    in_data   = ring_in_data;

    // reset bookkeeping
    if (ring_low) begin
      if (!ring_reset_prev) on_ring_reset();
      ring_since       = 0;
      ring_idle_seen   = 1'b0;
      ring_idle_second = 1'b0;
    end else if (ring_since < FOREVER) ring_since++;
    if (core_low) core_since_ring = 0;
    else if (core_since_ring < FOREVER) core_since_ring++;

    if (ring_trace) $display("RING e=%0d t=%0.1f rr=%0d since=%0d cr=%0d in=%0d/%h out=%0d/%h slot=%0d busy=%0d",
      ring_edge, $realtime, ring_low, ring_since, core_low, in_valid, in_data, ring_out_valid, ring_out_data, slot_kind[slot_index(ring_edge - longint'(FORWARD_DELAY))], response_busy);
    // output first, so that a response loaded before a core reset still matches
    if (checks_on) ring_check_output(ring_low);
    if (core_low && !core_reset_ring_prev) on_core_reset_ring();

    ring_parse(in_valid, in_data, ring_low, core_low);
    ring_reset_prev      = ring_low;
    core_reset_ring_prev = core_low;

    // next input word
    if (ring_fifo.size() > 0) begin
      w = ring_fifo.pop_front();
      ring_sent++;
      ring_in_valid <= w.valid;
      ring_in_data  <= w.data;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= 16'($urandom);
    end
  end

  // ==========================================================================
  // Ring source helpers
  // ==========================================================================

  bit foreign_on;
  bit ring_trace;
  int foreign_pct;
  bit foreign_no_master;

  task automatic ring_push(input bit valid, input logic [15:0] data);
    ring_word_t w;
    w.valid = valid;
    w.data  = valid ? data : 16'($urandom);
    ring_fifo.push_back(w);
    ring_pushed++;
  endtask

  task automatic ring_idle(input int count);
    repeat (count) ring_push(1'b0, 16'h0);
  endtask

  task automatic ring_write(input int call, input logic [11:0] value);
    ring_push(1'b1, {4'(RING_ADDRESS), 2'd0, 2'd0, 8'(call)});
    ring_push(1'b1, {4'd0, value});
  endtask

  task automatic ring_read(input int call);
    ring_push(1'b1, {4'(RING_ADDRESS), 2'd1, 2'd0, 8'(call)});
    ring_push(1'b1, 16'($urandom));
  endtask

  function automatic logic [15:0] foreign_header();
    logic [3:0] address;
    do address = 4'($urandom);
    while (address == 4'(RING_ADDRESS) || (foreign_no_master && address == 4'd0));
    return {address, 12'($urandom)};
  endfunction

  task automatic ring_foreign(input bit broken);
    ring_push(1'b1, foreign_header());
    if (broken) ring_push(1'b0, 16'h0);
    else ring_push(1'b1, 16'($urandom));
  endtask

  task automatic ring_tick();
    @(posedge ring_clk);
    #1;
  endtask

  // waits until every word queued so far is on the ring
  task automatic ring_flush();
    longint target;
    int     waited;
    target = ring_pushed;
    waited = 0;
    while (ring_sent < target && waited < 20000) begin
      ring_tick();
      waited++;
    end
    if (waited >= 20000) fail("ring source stuck");
    repeat (3) ring_tick();
  endtask

  function automatic bit responses_due();
    if (response_busy) return 1'b1;
    foreach (response_fifo[k]) if (response_fifo[k].required) return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_responses();
    int waited;
    ring_flush();
    waited = 0;
    while (responses_due() && waited < 4000) begin
      ring_tick();
      waited++;
    end
    if (waited >= 4000) fail($sformatf("%0d read responses still missing", response_fifo.size()));
    repeat (4) ring_tick();
  endtask

  // background foreign traffic while foreign_on is set
  task automatic foreign_traffic();
    forever begin
      ring_tick();
      if (foreign_on && ring_fifo.size() < 2) begin
        if (int'($urandom_range(99, 0)) < foreign_pct) ring_foreign(int'($urandom_range(9, 0)) == 0);
        else ring_idle(int'($urandom_range(2, 1)));
      end
    end
  endtask

  task automatic foreign_pause();
    foreign_on = 1'b0;
    ring_flush();
  endtask

  task automatic configure(input int calls[$]);
    foreach (calls[k]) ring_write(calls[k], case_word(calls[k]));
  endtask

  task automatic read_calls(input int calls[$]);
    foreach (calls[k]) ring_read(calls[k]);
    wait_responses();
  endtask

  // final read-back of every call with the block idle
  task automatic read_settled();
    int all [$];
    range_list(all, 0, NCALL - 1);
    core_wait(300);
    settled = 1'b1;
    read_calls(all);
    settled = 1'b0;
  endtask

  // reads until every call reports its initialization done (bit 12 clear)
  task automatic poll_init(input int calls[$]);
    int pending [$];
    int still   [$];
    int rounds;

    pending = calls;
    rounds  = 0;
    while (pending.size() > 0 && rounds < 100) begin
      int errors_before;
      errors_before = errors;
      foreach (pending[k]) ring_read(pending[k]);
      wait_responses();
      if (errors != errors_before) break;
      still.delete();
      foreach (pending[k]) if (response_last[pending[k]][12]) still.push_back(pending[k]);
      pending = still;
      rounds++;
    end
    if (pending.size() > 0) fail($sformatf("%0d calls never finished initialization", pending.size()));
  endtask

  task automatic start_lives(input int calls[$]);
    foreach (calls[k]) life_start(calls[k]);
  endtask

  // ==========================================================================
  // Enables one call at a time
  // ==========================================================================

  int poison_call;

  // junk samples of poison_call while it is set, one waiting at a time
  task automatic poison_feeder();
    sample_t s;
    forever begin
      core_wait(1);
      if (poison_call >= 0 && sample_fifo.size() == 0) begin
        s = junk_sample(poison_call);
        s.tag = POISON;
        sample_fifo.push_back(s);
      end
    end
  endtask

  // Each call is enabled with the lane idle, poisoned until its
  // initialization cannot yet have written its state, and read back at once.
  task automatic enable_alone(input int calls[$]);
    int  call;
    real stop_time;

    foreach (calls[k]) begin
      call = calls[k];
      enable_time[call] = -1.0;
      poison_deadline = 1.0e12;
      poison_call = call;
      ring_write(call, case_word(call));
      ring_read(call);
      ring_idle(ENABLE_SPACING);
      while (enable_time[call] < 0.0) core_wait(1);
      stop_time = enable_time[call] + real'(POISON_FEED) * core_period;
      poison_deadline = enable_time[call] + real'(POISON_LIMIT) * core_period;
      while ($realtime < stop_time) core_wait(1);
      poison_call = -1;
      ring_flush();
    end
    wait_quiet(1000);
    poll_init(calls);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Stops the chosen clocks low, after their next falling edge
  task automatic clocks_stop(input bit core, input bit ring);
    if (core) core_stop = 1'b1;
    if (ring) ring_stop = 1'b1;
    #(RING_PERIOD + 1.0);
  endtask

  task automatic clocks_start();
    core_stop = 1'b0;
    ring_stop = 1'b0;
    #(RING_PERIOD + 1.0);
  endtask

  // Reset pins asserted while clocks may be stopped. The bookkeeping that the
  // clock processes do at their first edge in reset is done here for a
  // stopped clock.
  task automatic reset_assert(input bit core, input bit ring);
    if (core) core_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    if (core && core_stop && !core_reset_prev) begin
      on_core_reset();
      core_reset_prev = 1'b1;
      core_since = 0;
    end
    if (core && ring_stop && !core_reset_ring_prev) begin
      on_core_reset_ring();
      core_reset_ring_prev = 1'b1;
      core_since_ring = 0;
    end
    if (ring && ring_stop) begin
      if (!ring_reset_prev) on_ring_reset();
      ring_reset_prev  = 1'b1;
      ring_since       = 0;
      ring_idle_seen   = 1'b0;
      ring_idle_second = 1'b0;
    end
  endtask

  task automatic reset_pulse(input bit core, input bit ring, input real length);
    reset_assert(core, ring);
    #(length);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  task automatic reset_both(input real length);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) ring_tick();
  endtask

  // ==========================================================================
  // Lists and measurements
  // ==========================================================================

  function automatic void range_list(output int list[$], input int first, input int last);
    list.delete();
    for (int c = first; c <= last; c++) list.push_back(c);
  endfunction

  function automatic void enabled_list(output int list[$]);
    list.delete();
    for (int c = 0; c < NCALL; c++) if (cfg_mem[c][0]) list.push_back(c);
  endfunction

  // last transfer of symbol n over the calls, relative to start
  function automatic longint burst_end(input int calls[$], input int n, input longint start);
    longint last;
    last = start;
    foreach (calls[k]) if (sym_time[calls[k] * MAXSYM + n] > last) last = sym_time[calls[k] * MAXSYM + n];
    return last - start;
  endfunction

  // mean spacing of symbol n over one lane's calls, rounded up
  function automatic longint lane_spacing(input int calls[$], input int n, input int lane);
    longint first;
    longint last;
    longint count;
    first = -1;
    last  = 0;
    count = 0;
    foreach (calls[k]) begin
      if (calls[k] % lanes != lane) continue;
      if (first < 0 || sym_time[calls[k] * MAXSYM + n] < first) first = sym_time[calls[k] * MAXSYM + n];
      if (sym_time[calls[k] * MAXSYM + n] > last) last = sym_time[calls[k] * MAXSYM + n];
      count++;
    end
    if (count < 2) return 0;
    return (last - first + count - 2) / (count - 1);
  endfunction

  // The lane count is not visible at the ports. It is taken as the smallest
  // count for which the symbols of every lane group lie at least one pass
  // read apart, since a lane cannot finish two passes closer than that.
  function automatic int infer_lanes(input int calls[$], input int index[$]);
    longint times [$];
    bit     spaced;
    for (int count = 1; count <= 3; count++) begin
      spaced = 1'b1;
      for (int lane = 0; lane < count; lane++) begin
        times.delete();
        foreach (calls[k]) if (calls[k] % count == lane) times.push_back(sym_time[calls[k] * MAXSYM + index[k]]);
        times.sort();
        for (int k = 1; k < times.size(); k++) if (times[k] - times[k - 1] < longint'(PASS_MIN)) spaced = 1'b0;
      end
      if (spaced) return count;
    end
    return 0;
  endfunction

  // at one lane a burst spills into the next frame, bounded by the pass limit
  function automatic longint burst_limit();
    if (lanes >= 2) return longint'(BURST_MAX);
    return longint'(LATENCY_MAX + (NCALL - 1) * LANE_CYCLES_MAX);
  endfunction

  function automatic void final_checks();
    for (int c = 0; c < NCALL; c++) begin
      if (cur_open[c] && (cur_sym[c] != cur_sent[c] || cur_tim[c] != cur_sent[c]))
        fail($sformatf("call %0d: %0d symbols sent, %0d symbols and %0d timing steps received",
                       c, cur_sent[c], cur_sym[c], cur_tim[c]));
      if (old_open[c]) fail($sformatf("bench: call %0d left with an open disabled life", c));
    end
    if (responses_due()) fail("read responses still missing at the end");
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    int     all     [$];
    int     singles [$];
    int     rest    [$];
    longint burst;
    longint lane_cycles;
    longint latency;
    longint value;

    load_case("workload");
    range_list(all, 0, NCALL - 1);
    singles = '{0, 2, 118, 238, 1, 3, 119, 239};
    foreach (all[k]) if (!(all[k] inside {singles})) rest.push_back(all[k]);
    ready_pct = 100;

    // configuration, a packet every two ring cycles, then read back
    configure(all);
    foreach (all[k]) ring_read(all[k]);
    wait_responses();
    poll_init(all);
    start_lives(all);

    // two bursts, each alone, with staging free throughout
    burst = 0;
    lane_cycles = 0;
    for (int n = 0; n < 2; n++) begin
      burst_mark = 1'b1;
      stall_longest = 0;
      send_frame(all);
      wait_quiet(100000);
      note($sformatf("frame %0d: %0d samples in %0d cycles", n, 3 * NCALL, last_transfer_cycle - burst_start + 1));
      if (stall_longest > SHORT_STALL)
        fail($sformatf("sample_ready low for %0d cycles with every staging half free", stall_longest));
      begin
        int index [$];
        foreach (all[k]) index.push_back(n);
        lanes = infer_lanes(all, index);
      end
      if (lanes == 0) begin
        fail("symbols of the burst fit no lane count of 1 to 3");
        lanes = 1;
      end
      value = burst_end(all, n, burst_start);
      note($sformatf("frame %0d: burst %0d cycles over %0d lanes", n, value, lanes));
      if (value > burst) burst = value;
      for (int lane = 0; lane < lanes; lane++) begin
        note($sformatf("  lane %0d: %0d cycles per symbol", lane, lane_spacing(all, n, lane)));
        if (lane_spacing(all, n, lane) > lane_cycles) lane_cycles = lane_spacing(all, n, lane);
      end
    end

    // further frames back to back, the bus stalling on full staging halves
    for (int n = 2; n < nsym - 1 - SOLO_SYMBOLS; n++) send_frame(all);
    wait_quiet(200000);

    // Three symbols of one call at a time, so that each pass waits on the
    // call's own interlock. They come after the equalizer's delay, where the
    // loop state shows in every symbol. Calls sharing their low four bits
    // follow each other, so that one's state write falls within the next
    // one's pass.
    foreach (all[k]) begin
      int call;
      int base;
      call = k / 15 + 16 * (k % 15);
      base = cur_sent[call];
      for (int n = 0; n < SOLO_SYMBOLS; n++) send_symbol(call);
      while (cur_sym[call] < base + SOLO_SYMBOLS - 1) core_wait(1);
      core_wait(SOLO_GAP);
    end
    send_frame(rest);
    wait_quiet(200000);

    // single symbols with the block otherwise idle
    latency = 0;
    core_wait(200);
    foreach (singles[k]) begin
      send_symbol(singles[k]);
      wait_quiet(4000);
      core_wait(200);
      note($sformatf("call %0d lane %0d: latency %0d cycles", singles[k], singles[k] % lanes,
                     last_latency[singles[k]]));
      if (last_latency[singles[k]] > latency) latency = last_latency[singles[k]];
    end

    $display("FIGURE lane_cycles_per_symbol %0d", lane_cycles);
    $display("FIGURE burst_cycles %0d", burst);
    $display("FIGURE symbol_latency_cycles %0d", latency);
    if (lane_cycles > longint'(LANE_CYCLES_MAX) || lane_cycles == 0)
      fail($sformatf("lane_cycles_per_symbol %0d, limit %0d", lane_cycles, LANE_CYCLES_MAX));
    if (burst > burst_limit()) fail($sformatf("burst_cycles %0d, limit %0d", burst, burst_limit()));
    else if (burst > longint'(BURST_MAX))
      note($sformatf("burst of %0d cycles spills past the %0d-cycle frame budget at one lane", burst, BURST_MAX));
    if (latency > longint'(LATENCY_MAX) || latency <= 0)
      fail($sformatf("symbol_latency_cycles %0d, limit %0d", latency, LATENCY_MAX));
  endtask

  // ==========================================================================
  // Run: stalls
  // ==========================================================================

  bit phaser_on;

  task automatic stall_phaser();
    int ready_choices [5];
    int gap_choices   [4];
    ready_choices = '{100, 70, 40, 10, 0};
    gap_choices   = '{0, 20, 50, 85};
    forever begin
      core_wait(int'($urandom_range(600, 100)));
      if (phaser_on) begin
        ready_pct      = ready_choices[$urandom_range(4, 0)];
        sample_gap_pct = gap_choices[$urandom_range(3, 0)];
      end
    end
  endtask

  task automatic run_stalls();
    int calls [$];
    load_case("random");
    range_list(calls, 0, 47);
    ready_pct = 100;
    configure(calls);
    poll_init(calls);
    start_lives(calls);

    // disabled calls and calls above 239 get samples that must be dropped
    phaser_on = 1'b1;
    for (int n = 0; n < nsym; n += 2) begin
      send_mixed(calls, 2, 3);
      for (int k = 0; k < 30; k++) sample_fifo.push_back(junk_sample(int'($urandom_range(NCALL - 1, 48))));
    end
    core_wait(15000);
    phaser_on = 1'b0;
    ready_pct = 50;
    sample_gap_pct = 0;
    wait_quiet(200000);
  endtask

  // ==========================================================================
  // Run: queue_full
  // ==========================================================================

  task automatic run_queue_full();
    int     calls [$];
    longint transfers;
    longint steps;
    load_case("random");
    range_list(calls, 0, 31);
    ready_pct = 100;
    configure(calls);
    poll_init(calls);
    start_lives(calls);

    // decoder stops, samples keep coming
    ready_pct = 0;
    core_wait(4);
    for (int n = 0; n < 4; n++) send_frame(calls);
    core_wait(1500);
    transfers = sample_transfers;
    steps = tim_total;
    core_wait(3000);
    if (sample_fifo.size() == 0) fail("bench: every sample went in, the staging never filled");
    if (sample_ready) fail("sample_ready high with both staging halves of a call full");
    if (sample_transfers != transfers) fail("samples accepted while the block holds a stalled sample");
    if (tim_total != steps) fail("timing steps kept coming after launches stopped");
    if (tim_total != longint'(QUEUE_DEPTH))
      fail($sformatf("%0d timing steps with the decoder stopped, expected %0d", tim_total, QUEUE_DEPTH));
    if (sym_total != 0) fail("symbols taken while symbol_ready was low");
    note($sformatf("hold: %0d samples in, %0d timing steps, %0d samples waiting",
                   sample_transfers, tim_total, sample_fifo.size()));

    // release, then a second stretch with long holds
    ready_pct = 100;
    wait_quiet(100000);
    for (int n = 4; n < nsym; n++) send_frame(calls);
    for (int k = 0; k < 6; k++) begin
      ready_pct = 60;
      core_wait(int'($urandom_range(800, 200)));
      ready_pct = 0;
      core_wait(int'($urandom_range(2000, 600)));
    end
    ready_pct = 100;
    wait_quiet(100000);
  endtask

  // ==========================================================================
  // Run: double
  // ==========================================================================

  task automatic run_double();
    int     all [$];
    int     firsts;
    longint last;
    longint value;
    load_case("random");
    range_list(all, 0, NCALL - 1);
    ready_pct = 100;
    enable_alone(all);
    start_lives(all);

    // frame 0 doubles calls with bit 1 of the index clear, frame 1 the others
    for (int frame = 0; frame < 2; frame++) begin
      burst_mark = 1'b1;
      foreach (all[k]) begin
        send_symbol(all[k]);
        if (((all[k] >> 1) & 1) == frame) send_symbol(all[k]);
      end
      wait_quiet(100000);
      last = 0;
      begin
        int index [$];
        foreach (all[k]) begin
          firsts = frame == 0 ? 0 : (((all[k] >> 1) & 1) == 0 ? 2 : 1);
          index.push_back(firsts);
          if (sym_time[all[k] * MAXSYM + firsts] > last) last = sym_time[all[k] * MAXSYM + firsts];
        end
        lanes = infer_lanes(all, index);
      end
      value = last - burst_start;
      note($sformatf("frame %0d with 120 doubled calls over %0d lanes: first symbols done in %0d cycles",
                     frame, lanes, value));
      if (lanes == 0) begin
        fail("symbols of the burst fit no lane count of 1 to 3");
        lanes = 1;
      end
      if (value > burst_limit())
        fail($sformatf("first symbols of frame %0d took %0d cycles, limit %0d", frame, value, burst_limit()));
    end
  endtask

  // ==========================================================================
  // Run: reenable
  // ==========================================================================

  task automatic disable_enable(input int call, input int gap);
    life_disable(call);
    ring_write(call, case_word(call) & 12'hFFE);
    ring_idle(gap);
    ring_write(call, case_word(call));
  endtask

  task automatic run_reenable();
    int calls   [$];
    int victims [$];
    int others  [$];
    int single  [$];
    int prior;
    int delivered;
    int delays [6];

    load_case("random");
    range_list(calls, 0, 31);
    victims = '{4, 5, 10, 11, 22, 23};
    foreach (calls[k]) if (!(calls[k] inside {victims})) others.push_back(calls[k]);
    ready_pct = 100;
    configure(calls);
    poll_init(calls);
    start_lives(calls);

    // disable and enable in mid-traffic with the decoder stopped
    send_frame(calls);
    send_frame(calls);
    core_wait(300);
    ready_pct = 0;
    core_wait(400);
    foreach (victims[k]) begin
      life_disable(victims[k]);
      ring_write(victims[k], case_word(victims[k]) & 12'hFFE);
      if (k >= 4) ring_write(victims[k], case_word(victims[k]));
    end
    ring_flush();
    core_wait(40);
    for (int k = 0; k < 4; k++) repeat (3) sample_fifo.push_back(junk_sample(victims[k]));
    while (sample_fifo.size() != 0) core_wait(1);
    for (int k = 0; k < 4; k++) ring_write(victims[k], case_word(victims[k]));
    ring_flush();
    core_wait(600);
    ready_pct = 100;
    core_wait(600);
    foreach (victims[k]) begin
      delivered = life_close(victims[k], 0);
      note($sformatf("call %0d: %0d of %0d symbols delivered from its disabled life",
                     victims[k], delivered, old_sent[victims[k]]));
    end
    poll_init(victims);
    start_lives(victims);
    for (int n = 0; n < 4; n++) send_frame(victims);
    send_frame(others);
    send_frame(others);
    wait_quiet(100000);

    // enable arriving while the call's last pass is in flight
    delays = '{0, 8, 20, 35, 50, 65};
    for (int k = 0; k < 6; k++) begin
      int call;
      call = 12 + k;
      if (k == 5) ready_pct = 0;
      send_symbol(call);
      wait_sent(call, cur_sent[call] + 1, 2000);
      core_wait(delays[k]);
      prior = cur_sym[call];
      disable_enable(call, 0);
      ring_flush();
      core_wait(300);
      ready_pct = 100;
      core_wait(300);
      delivered = life_close(call, prior);
      note($sformatf("call %0d: enable %0d cycles after its third sample, old symbol delivered %0d",
                     call, delays[k], delivered));
      poll_init('{call});
      life_start(call);
      for (int n = 0; n < 3; n++) send_symbol(call);
      wait_quiet(4000);
    end

    // configuration changed during a pass and restored before the next
    for (int k = 0; k < 4; k++) begin
      int call;
      call = 24 + k;
      send_symbol(call);
      wait_sent(call, cur_sent[call] + 1, 2000);
      core_wait(12);
      ring_write(call, case_word(call) ^ 12'hFFE);
      ring_read(call);
      wait_quiet(4000);
      wait_responses();
      ring_write(call, case_word(call));
      ring_read(call);
      wait_responses();
      send_symbol(call);
      wait_quiet(4000);
    end

    held_then_disabled();
    disable_sweep();
    read_calls(calls);
  endtask

  // With every queue entry reserved, a call with a free staging half still
  // takes its samples, and the third symbol of another call waits inside the
  // block. Disabling that call drops the held sample and raises
  // sample_ready, and none of its waiting symbols is delivered.
  task automatic held_then_disabled();
    int fillers [$];
    int held;
    int free_call;
    int prior;
    int delivered;

    fillers   = '{0, 1, 2, 3, 6, 7, 8, 9};
    held      = 28;
    free_call = 29;
    ready_pct = 0;
    core_wait(4);
    send_frame(fillers);
    core_wait(800);
    if (tim_total - sym_total != longint'(QUEUE_DEPTH))
      fail($sformatf("%0d timing steps with the decoder stopped, expected a full queue of %0d",
                     tim_total - sym_total, QUEUE_DEPTH));

    send_symbol(free_call);
    send_symbol(free_call);
    core_wait(20);
    if (sample_fifo.size() != 0 || !sample_ready)
      fail($sformatf("call %0d with free staging halves stalled behind the full symbol queue", free_call));

    for (int n = 0; n < 3; n++) send_symbol(held);
    core_wait(100);
    if (sample_ready) fail($sformatf("sample_ready high with the third symbol of call %0d held", held));
    if (!may_hold[held]) fail($sformatf("bench: call %0d took too few samples to hold one", held));
    note($sformatf("call %0d held: sample_ready low, %0d samples waiting at the source",
                   held, sample_fifo.size()));

    prior = cur_sym[held];
    life_disable(held);
    ring_write(held, case_word(held) & 12'hFFE);
    ring_flush();
    core_wait(STALL_GRACE);
    if (!sample_ready || sample_fifo.size() != 0)
      fail($sformatf("sample_ready %0d and %0d samples waiting after call %0d was disabled",
                     sample_ready, sample_fifo.size(), held));

    ring_write(held, case_word(held));
    poll_init('{held});
    ready_pct = 100;
    core_wait(1000);
    delivered = life_close(held, prior);
    if (delivered != 0)
      fail($sformatf("call %0d delivered %0d symbols that were waiting in staging at its disable",
                     held, delivered));
    life_start(held);
    send_symbol(held);
    send_symbol(held);
    wait_quiet(4000);
  endtask

  // Two symbols of a call sent from 0 to 28 cycles after its disabling write
  // is queued, so that they meet the write at every point of its way in.
  // Those completed after the write has taken effect are dropped, and the
  // stream after the enable starts at symbol 0.
  task automatic disable_sweep();
    sample_t pending [$];
    int      call;
    int      prior;
    int      delivered;

    for (int k = 0; k < 8; k++) begin
      call = 30 + (k % 2);
      pending.delete();
      for (int n = 0; n < 2; n++) begin
        for (int p = 0; p < 3; p++) pending.push_back(make_sample(call, next_send[call], p));
        next_send[call]++;
      end
      prior = cur_sym[call];
      life_disable(call);
      ring_write(call, case_word(call) & 12'hFFE);
      core_wait(4 * k);
      foreach (pending[j]) sample_fifo.push_back(pending[j]);
      ring_flush();
      while (sample_fifo.size() != 0) core_wait(1);
      core_wait(200);
      delivered = life_close(call, prior);
      note($sformatf("call %0d: samples %0d cycles after its disabling write, %0d of %0d symbols delivered",
                     call, 4 * k, delivered, old_sent[call] - prior));
      ring_write(call, case_word(call));
      poll_init('{call});
      life_start(call);
      send_symbol(call);
      wait_quiet(4000);
    end
  endtask

  // ==========================================================================
  // Runs: extremes and converge
  // ==========================================================================

  task automatic run_case_through(input string name);
    int calls [$];
    load_case(name);
    enabled_list(calls);
    ready_pct = 100;
    configure(calls);
    poll_init(calls);
    start_lives(calls);
    for (int n = 0; n < nsym; n++) send_frame(calls);
    wait_quiet(FOREVER);
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================

  task automatic run_core_reset();
    int          traffic [$];
    int          scratch [$];
    int          all     [$];
    logic [11:0] dropped_value;
    logic [11:0] served_value;

    load_case("random");
    range_list(traffic, 0, 15);
    range_list(scratch, 100, 131);
    range_list(all, 0, NCALL - 1);
    ready_pct = 100;
    configure(traffic);
    foreach (scratch[k]) ring_write(scratch[k], 12'($urandom));
    read_calls(scratch);
    poll_init(traffic);
    start_lives(traffic);

    // traffic and foreign ring packets, then the reset in their midst
    ready_pct = 70;
    sample_gap_pct = 30;
    send_mixed(traffic, 4, 0);
    foreign_pct = 60;
    foreign_on = 1'b1;
    core_wait(1200 + int'($urandom_range(300, 0)));
    ring_read(scratch[0]);
    ring_read(scratch[1]);
    repeat (int'($urandom_range(6, 2))) ring_tick();
    #(3.1);
    core_rst_n = 1'b0;
    core_wait(2);
    for (int k = 0; k < 6; k++) sample_fifo.push_back(junk_sample(k));
    ring_write(scratch[2], 12'h5A5);
    ring_read(scratch[2]);
    #(300.0);

    // release between ring edges: the first data word lands on the first edge
    foreign_pause();
    dropped_value = 12'h3C3;
    served_value  = 12'hA5A;
    ring_write(scratch[3], dropped_value);
    ring_write(scratch[4], served_value);
    @(posedge ring_clk);
    @(posedge ring_clk);
    #(4.3);
    core_rst_n = 1'b1;
    foreign_on = 1'b1;
    repeat (30) ring_tick();
    read_calls(all);
    if (response_last[scratch[3]][11:0] != 12'h000) fail("packet whose data word came on the first ring edge was applied");
    if (response_last[scratch[4]][11:0] != served_value) fail("packet after the FIFO left reset was not applied");

    // reconfigure and run again from symbol 0
    ready_pct = 100;
    sample_gap_pct = 0;
    configure(traffic);
    poll_init(traffic);
    start_lives(traffic);
    send_mixed(traffic, 4, 2);
    wait_quiet(100000);
    foreign_pause();
    read_calls(all);
  endtask

  // ==========================================================================
  // Run: ring_reset
  // ==========================================================================

  task automatic ring_reset_release(input int first_edge_packet, input int call, input logic [11:0] value,
                                    input int served_call, input logic [11:0] served_value);
    // packets are queued so that the first word is sampled on the first or
    // second ring edge after release
    foreign_pause();
    ring_rst_n = 1'b0;
    ring_write(call + 40, 12'h777);
    #(160.0);
    ring_tick();
    if (first_edge_packet == 2) ring_idle(1);
    ring_write(call, value);
    ring_idle(1);
    ring_write(served_call, served_value);
    @(posedge ring_clk);
    #(6.7);
    ring_rst_n = 1'b1;
    repeat (20) ring_tick();
  endtask

  task automatic run_ring_reset();
    int traffic [$];
    int scratch [$];
    int all     [$];

    load_case("random");
    range_list(traffic, 0, 15);
    range_list(scratch, 100, 199);
    range_list(all, 0, NCALL - 1);
    ready_pct = 100;
    configure(traffic);
    foreach (scratch[k]) ring_write(scratch[k], 12'($urandom));
    poll_init(traffic);
    start_lives(traffic);

    ready_pct = 60;
    sample_gap_pct = 30;
    send_mixed(traffic, 8, 1);
    foreign_pct = 60;
    foreign_on = 1'b1;

    // mid-traffic reset with packets on the way
    core_wait(900);
    ring_write(scratch[5], 12'h0F0);
    ring_read(scratch[6]);
    repeat (int'($urandom_range(5, 1))) ring_tick();
    #(11.3);
    ring_rst_n = 1'b0;
    ring_write(scratch[7], 12'h1E1);
    ring_read(scratch[7]);
    #(250.0);
    ring_rst_n = 1'b1;
    repeat (12) ring_tick();
    read_calls(all);

    // packets in the first two cycles after release are dropped whole
    core_wait(500);
    ring_reset_release(1, scratch[10], 12'h2D2, scratch[11], 12'h4B4);
    read_calls('{scratch[10], scratch[11], scratch[50]});
    if (response_last[scratch[11]][11:0] != 12'h4B4) fail("packet after the first idle cycle was not served");
    core_wait(700);
    ring_reset_release(2, scratch[12], 12'h6C6, scratch[13], 12'h8E8);
    read_calls('{scratch[12], scratch[13], scratch[52]});
    if (response_last[scratch[13]][11:0] != 12'h8E8) fail("packet after the first idle cycle was not served");
    foreign_on = 1'b1;

    ready_pct = 100;
    wait_quiet(100000);
    foreign_pause();
    read_calls(all);

    // A ring reset with the core clock stopped clears both sides of both
    // FIFOs at assertion, so no entry is replayed and a packet that comes
    // after the release is served once the core clock runs. The three reads
    // beforehand leave the pointers away from zero.
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < 3; j++) ring_read(scratch[20 + 3 * k + j]);
      wait_responses();
      clocks_stop(1'b1, 1'b0);
      reset_pulse(1'b0, 1'b1, RESET_MIN + 40.0 * k);
      repeat (4) ring_tick();
      ring_idle(2);
      ring_write(scratch[30 + k], 12'($urandom));
      ring_flush();
      repeat (8) ring_tick();
      clocks_start();
      core_wait(20);
      read_calls(scratch);
    end
  endtask

  // ==========================================================================
  // Run: reset_sweep
  // ==========================================================================

  task automatic sweep_restart(input int traffic[$]);
    configure(traffic);
    poll_init(traffic);
    start_lives(traffic);
  endtask

  task automatic run_reset_sweep();
    int          traffic [$];
    int          scratch [$];
    int          check   [$];
    int          all     [$];
    int          target;
    int          sub;
    logic [11:0] value;
    string       kinds [3];

    load_case("converge");
    range_list(traffic, 0, 3);
    range_list(scratch, 200, 215);
    range_list(all, 0, NCALL - 1);
    kinds = '{"core", "ring", "both"};
    ready_pct = 100;
    sweep_restart(traffic);
    foreign_pct = 40;

    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < 14; k++) begin

        // random start state
        foreach (scratch[j]) if ($urandom_range(3, 0) == 0) ring_write(scratch[j], 12'($urandom));
        foreach (traffic[j]) if (next_send[traffic[j]] + 4 <= nsym && $urandom_range(1, 0) == 1)
          send_mixed('{traffic[j]}, int'($urandom_range(4, 1)), 0);
        ready_pct = int'($urandom_range(100, 30));
        sample_gap_pct = int'($urandom_range(60, 0));
        foreign_on = 1'b1;
        core_wait(int'($urandom_range(400, 20)));
        foreign_pause();

        // a write and a read of one call, and the reset in ring cycle k of them
        target = scratch[$urandom_range(scratch.size() - 1, 0)];
        value  = 12'($urandom);
        ring_write(target, value);
        ring_read(target);
        foreign_on = 1'b1;
        repeat (k + 1) @(posedge ring_clk);
        sub = int'($urandom_range(38, 1));
        #(real'(sub) + 0.37);
        if (kind != 1) core_rst_n = 1'b0;
        if (kind != 0) ring_rst_n = 1'b0;
        #(RESET_MIN);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;

        // state after release
        repeat (6) ring_tick();
        foreign_pause();
        check = scratch;
        foreach (traffic[j]) check.push_back(traffic[j]);
        if (k == 13) check = all;
        read_calls(check);
        note($sformatf("%s reset in ring cycle %0d of the transfer: call %0d reads %h (written %h)",
                       kinds[kind], k, target, response_last[target][11:0], value));
        ring_write(target, value ^ 12'hFFF);
        read_calls('{target});
        if (kind != 1) sweep_restart(traffic);
      end
    end

    // test mode bypasses the reset synchronizers
    foreign_pause();
    ready_pct = 100;
    wait_quiet(100000);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_MIN);
    test_mode = 1'b1;
    #(RESET_MIN);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(400.0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_MIN);
    test_mode = 1'b0;
    #(RESET_MIN);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) ring_tick();
    read_calls(all);
    sweep_restart(traffic);
    send_mixed(traffic, 4, 0);
    wait_quiet(100000);
  endtask

  // ==========================================================================
  // Run: ring
  // ==========================================================================

  task automatic run_ring();
    int all   [$];
    int first_calls [$];
    load_case("workload");
    range_list(all, 0, NCALL - 1);
    range_list(first_calls, 0, 9);

    // writes and reads in ring order
    configure(first_calls);
    read_calls(first_calls);
    ring_write(20, 12'h123);
    ring_write(20, 12'h456);
    ring_read(20);
    ring_write(21, 12'h0AA);
    ring_read(21);
    ring_write(21, 12'h154);
    ring_read(21);
    wait_responses();

    // calls above 239, opcodes 2 and 3, broken packets
    for (int c = NCALL; c < 256; c++) ring_write(c, 12'($urandom));
    for (int c = NCALL; c < 256; c++) ring_read(c);
    ring_push(1'b1, {4'(RING_ADDRESS), 2'd2, 2'd0, 8'd30});
    ring_push(1'b1, 16'h0321);
    ring_push(1'b1, {4'(RING_ADDRESS), 2'd3, 2'd0, 8'd31});
    ring_push(1'b1, 16'h0765);
    ring_push(1'b1, {4'(RING_ADDRESS), 2'd0, 2'd0, 8'd32});
    ring_idle(1);
    ring_push(1'b1, {4'(RING_ADDRESS), 2'd1, 2'd0, 8'd33});
    ring_idle(2);
    ring_write(34, {4'(RING_ADDRESS), 8'd35});
    ring_write(35, 12'h0BE);
    wait_responses();
    read_calls(all);

    // foreign traffic of every kind, master packets included
    foreign_no_master = 1'b0;
    for (int k = 0; k < 300; k++) begin
      case ($urandom_range(5, 0))
        0: ring_foreign(1'b1);
        1: ring_idle(int'($urandom_range(3, 1)));
        2: ring_read(int'($urandom_range(255, 0)));
        3: ring_write(int'($urandom_range(60, 40)), 12'($urandom));
        default: ring_foreign(1'b0);
      endcase
    end
    wait_responses();

    // responses held back by a busy ring, then sent in the first free pair
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 4; k++) ring_read(int'($urandom_range(NCALL - 1, 0)));
      for (int k = 0; k < 20; k++) begin
        ring_foreign(1'b0);
        ring_idle(1);
      end
      for (int k = 0; k < 20; k++) ring_foreign(1'b0);
      for (int k = 0; k < 6; k++) begin
        ring_foreign(1'b0);
        if (k % 2 == 1) ring_idle(2);
        else ring_idle(1);
      end
      wait_responses();
    end
    read_calls(all);

    // Packets wait in the ring FIFO while the core clock is stopped, and are
    // applied in ring order once it runs again. Rounds of three move the
    // FIFO's entries through every position. In even rounds the write
    // enables its disabled call and the read of that call is taken in the
    // next core cycle, so it must report the initialization pending.
    for (int round = 0; round < 8; round++) begin
      int call;
      call = 40 + 2 * round;
      foreign_pause();
      ring_write(call, 12'h000);
      wait_responses();
      clocks_stop(1'b1, 1'b0);
      if (round % 2 == 0) begin
        ring_write(call, 12'($urandom) | 12'h001);
        ring_read(call);
      end else begin
        ring_write(call, 12'($urandom) & 12'hFFE);
        ring_read(call + 1);
      end
      ring_write(call + 1, 12'($urandom) & 12'hFFE);
      ring_flush();
      clocks_start();
      core_wait(20);
      read_calls('{call, call + 1});
    end
    foreign_on = 1'b1;
    read_calls(all);
  endtask

  // ==========================================================================
  // Run: test_mode
  // ==========================================================================

  // The run starts with both clocks stopped and test_mode high (top
  // sequence). Resets are pulsed and test_mode is changed only while both
  // clocks are stopped, as a tester does, and act at once on their domains.
  task automatic run_test_mode();
    int calls   [$];
    int scratch [$];
    int check   [$];
    int all     [$];

    load_case("random");
    range_list(calls, 40, 47);
    range_list(scratch, 120, 135);
    range_list(all, 0, NCALL - 1);
    check = scratch;
    foreach (calls[k]) check.push_back(calls[k]);
    ready_pct = 100;

    // power-up in test mode: packets applied, reads answered, streams exact
    foreach (scratch[k]) ring_write(scratch[k], 12'($urandom));
    configure(calls);
    poll_init(calls);
    start_lives(calls);
    send_mixed(calls, 4, 2);
    wait_quiet(100000);
    read_calls(check);

    // core reset alone: every call disabled, then reconfigured
    foreign_pause();
    wait_responses();
    send_mixed(calls, 2, 0);
    core_wait(int'($urandom_range(200, 50)));
    clocks_stop(1'b1, 1'b1);
    reset_pulse(1'b1, 1'b0, RESET_MIN);
    clocks_start();
    repeat (6) ring_tick();
    read_calls(check);
    foreach (scratch[k]) ring_write(scratch[k], 12'($urandom));
    configure(calls);
    poll_init(calls);
    start_lives(calls);
    send_mixed(calls, 4, 2);
    wait_quiet(100000);

    // ring reset alone: the configuration is kept and the streams go on
    foreign_pause();
    wait_responses();
    send_mixed(calls, 4, 0);
    core_wait(int'($urandom_range(200, 50)));
    clocks_stop(1'b1, 1'b1);
    reset_pulse(1'b0, 1'b1, RESET_MIN);
    clocks_start();
    repeat (6) ring_tick();
    read_calls(check);
    wait_quiet(100000);

    // back to mode func through a reset of both domains
    clocks_stop(1'b1, 1'b1);
    reset_assert(1'b1, 1'b1);
    #(RESET_MIN / 2.0);
    test_mode = 1'b0;
    #(RESET_MIN / 2.0);
    clocks_start();
    #(RESET_MIN);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) ring_tick();
    read_calls(all);
    configure(calls);
    poll_init(calls);
    start_lives(calls);
    send_mixed(calls, 4, 2);
    wait_quiet(100000);
  endtask

  // ==========================================================================
  // Run: held_samples
  // ==========================================================================

  localparam int  HOLD_SYMBOLS  = QUEUE_DEPTH + 2;
  localparam int  FRESH_SYMBOLS = 4;

  // With symbol_ready low, the symbol queue and both staging halves of the
  // call fill, so that the first sample of its next symbol cannot be
  // written. That symbol's samples are returned, none of them sent.
  task automatic hold_fill(input int call, output sample_t next [$]);
    int waited;

    ready_pct = 0;
    core_wait(4);
    for (int n = 0; n < HOLD_SYMBOLS; n++) send_symbol(call);
    waited = 0;
    while (sample_fifo.size() != 0 && waited < 4000) begin
      core_wait(1);
      waited++;
    end
    core_wait(200);
    if (sample_fifo.size() != 0 || tim_total - sym_total != longint'(QUEUE_DEPTH))
      fail($sformatf("call %0d: %0d samples unsent and %0d symbols queued, expected a full queue and both halves full",
                     call, sample_fifo.size(), tim_total - sym_total));

    next.delete();
    for (int p = 0; p < 3; p++) next.push_back(make_sample(call, next_send[call], p));
    next_send[call]++;
  endtask

  // The held call's sample goes in first and waits in the block, and the
  // other sample must transfer right behind it.
  task automatic hold_behind(input int call, input sample_t head, input sample_t behind);
    int waited;

    sample_fifo.push_back(head);
    sample_fifo.push_back(behind);
    waited = 0;
    while (sample_fifo.size() != 0 && waited < 40) begin
      core_wait(1);
      waited++;
    end
    if (sample_fifo.size() != 0)
      fail($sformatf("sample of call %0d not taken behind the held sample of call %0d", behind.call, call));
    core_wait(8);
    if (!may_hold[call]) fail($sformatf("bench: call %0d took too few samples to hold one", call));
  endtask

  // Nothing has left the queue, so both samples are still inside when
  // symbol_ready rises. Fresh symbols of the other call follow the rest of
  // the held call's symbol.
  task automatic hold_release(input int call, input sample_t next [$], input int fresh_call);
    if (!may_hold[call] || tim_total - sym_total != longint'(QUEUE_DEPTH))
      fail($sformatf("call %0d no longer holds its sample before symbol_ready rises", call));
    ready_pct = 100;
    sample_fifo.push_back(next[1]);
    sample_fifo.push_back(next[2]);
    for (int n = 0; n < FRESH_SYMBOLS; n++) send_symbol(fresh_call);
    wait_quiet(4000);
  endtask

  // A sample is judged by its call's state when it transfers. Three cases
  // put a sample of another call behind the held one: the call disabled
  // and enabled while it waits, the call disabled and enabled again with a
  // partial symbol, and the call's initialization pending at the transfer.
  task automatic run_held_samples();
    int          held [3];
    int          first;
    int          second;
    int          third;
    int          prior;
    int          delivered;
    sample_t     next    [$];
    sample_t     partial [$];
    sample_t     behind;
    real         send_time;

    load_case("random");
    lanes  = LANES;
    held   = '{8, 12, 16};
    first  = 9;
    second = 10;
    third  = 11;
    ready_pct = 100;
    configure('{held[0], held[1], held[2], second});
    poll_init('{held[0], held[1], held[2], second});
    start_lives('{held[0], held[1], held[2], second});

    // disabled call enabled while its sample waits
    note($sformatf("call %0d disabled, its sample behind the held sample of call %0d", first, held[0]));
    hold_fill(held[0], next);
    behind = junk_sample(first);
    behind.data = {12'(-1111), 12'(1111)};
    hold_behind(held[0], next[0], behind);
    ring_write(first, case_word(first));
    poll_init('{first});
    life_start(first);
    hold_release(held[0], next, first);

    // enabled call with a partial symbol, disabled and enabled again
    note($sformatf("call %0d disabled and enabled with a partial symbol behind the held sample of call %0d",
                   second, held[1]));
    send_symbol(second);
    wait_quiet(4000);
    for (int p = 0; p < 3; p++) partial.push_back(make_sample(second, next_send[second], p));
    next_send[second]++;
    sample_fifo.push_back(partial[0]);
    hold_fill(held[1], next);
    hold_behind(held[1], next[0], partial[1]);
    prior = cur_sym[second];
    life_disable(second);
    ring_write(second, case_word(second) & 12'hFFE);
    ring_flush();
    core_wait(STALL_GRACE);
    ring_write(second, case_word(second));
    poll_init('{second});
    delivered = life_close(second, prior);
    if (delivered != 0)
      fail($sformatf("call %0d delivered %0d symbols of a partial symbol", second, delivered));
    life_start(second);
    hold_release(held[1], next, second);

    // sample transferred while the initialization is pending
    note($sformatf("call %0d initializing, its sample behind the held sample of call %0d", third, held[2]));
    hold_fill(held[2], next);
    enable_time[third] = -1.0;
    ring_write(third, case_word(third));
    while (enable_time[third] < 0.0) core_wait(1);
    poison_deadline = enable_time[third] + real'(POISON_LIMIT) * core_period;
    send_time = enable_time[third] + real'(POISON_FEED - 2) * core_period;
    while ($realtime < send_time) core_wait(1);
    behind = junk_sample(third);
    behind.tag = POISON;
    hold_behind(held[2], next[0], behind);
    poll_init('{third});
    life_start(third);
    hold_release(held[2], next, third);
  endtask

  // ==========================================================================
  // Run: disable_race
  // ==========================================================================

  // A disabling write meets the launch of the call's pass. The third sample
  // of the symbol transfers RACE_FIRST core cycles after the ring edge that
  // takes the write's data word, one cycle later in each round, until the
  // symbol is no longer delivered. A delivered symbol and its timing step
  // must be those of the old word. The raced symbols are those at which the
  // old and the disabling word give different timing steps.
  localparam int  RACE_FIRST  = -3;
  localparam int  RACE_LAST   = 16;
  localparam real PHASE_GUARD = 0.02;

  // The ring period is 3.5 core periods to within 0.01 %, so over the few
  // ring cycles of a write the core edges that follow its data word depend
  // only on the half of the core period in which that word's edge falls
  // (the phase class). Rounds of one class see the write reach the table in
  // the same core cycle, so the last round that delivers and the first that
  // does not bracket the launch chosen in that cycle.
  function automatic real core_phase(input real edge_time);
    real cycles;
    cycles = (edge_time - core_edge_time) / core_period;
    return cycles - $floor(cycles);
  endfunction

  function automatic int phase_class(input real phase);
    if (phase > PHASE_GUARD && phase < 0.5 - PHASE_GUARD) return 0;
    if (phase > 0.5 + PHASE_GUARD && phase < 1.0 - PHASE_GUARD) return 1;
    return -1;
  endfunction

  task automatic race_once(input int call, input logic [11:0] off_word, input int symbols, input int offset,
                           input int want, output int delivered, output int measured);
    sample_t symbol [$];
    real     edge_time;
    longint  edge_cycle;
    int      prior;
    int      ticks;

    // a new life with a few symbols delivered
    symbol.delete();
    ring_write(call, case_word(call));
    poll_init('{call});
    life_start(call);
    for (int n = 0; n < symbols; n++) send_symbol(call);
    wait_quiet(4000);
    for (int p = 0; p < 3; p++) symbol.push_back(make_sample(call, next_send[call], p));
    next_send[call]++;
    sample_fifo.push_back(symbol[0]);
    sample_fifo.push_back(symbol[1]);
    while (sample_fifo.size() != 0) core_wait(1);

    // The header goes out on the next ring edge, so the data word is taken
    // three edges after this one. An edge of the wanted phase class is found.
    ring_flush();
    ticks = 0;
    do begin
      ring_tick();
      ticks++;
      edge_time = $realtime - 1.0 + 3.0 * RING_PERIOD;
    end while (phase_class(core_phase(edge_time)) != want && ticks < 400);
    if (ticks >= 400) fail("bench: no ring edge of the wanted phase");
    edge_cycle = core_cycle + longint'($floor((edge_time - core_edge_time) / core_period));

    prior = cur_sym[call];
    life_disable(call);
    ring_write(call, off_word);
    if (edge_cycle + longint'(offset) - 2 < core_cycle) fail("bench: race offset too early to schedule");
    while (core_cycle < edge_cycle + longint'(offset) - 2) core_wait(1);
    sample_fifo.push_back(symbol[2]);
    while (sample_fifo.size() != 0) core_wait(1);
    measured = int'(last_transfer_cycle - edge_cycle);

    ring_flush();
    core_wait(150);
    if (disable_cycle[call] != edge_cycle || phase_class(disable_phase[call]) != want)
      fail($sformatf("bench: data word for call %0d taken at core cycle %0d, phase %0.3f, expected %0d",
                     call, disable_cycle[call], disable_phase[call], edge_cycle));
    delivered = life_close(call, prior);
  endtask

  task automatic race_sweep(input int call, input logic [11:0] off_word, input int symbols);
    int delivered;
    int measured;
    bit found;

    for (int want = 0; want < 2; want++) begin
      found = 1'b0;
      for (int offset = RACE_FIRST; offset <= RACE_LAST && !found; offset++) begin
        race_once(call, off_word, symbols, offset, want, delivered, measured);
        if (measured != offset)
          fail($sformatf("bench: third sample of call %0d at offset %0d, expected %0d", call, measured, offset));
        if (delivered == 0 && offset == RACE_FIRST)
          fail($sformatf("call %0d: no symbol at offset %0d, so the sweep starts past the launch that meets the write",
                         call, offset));
        if (delivered == 0) begin
          found = 1'b1;
          note($sformatf("call %0d, word %h to %h, phase class %0d: last symbol at offset %0d, none at %0d",
                         call, case_word(call), off_word, want, offset - 1, offset));
        end
      end
      if (!found)
        fail($sformatf("call %0d: symbol delivered at every offset up to %0d, the sweep never met the disabling write",
                       call, RACE_LAST));
    end
  endtask

  task automatic run_disable_race();
    load_case("workload");
    lanes = LANES;
    ready_pct = 100;
    race_sweep(0, 12'hFFE, 3);
    race_sweep(209, 12'h000, 8);
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  localparam int  LATENCY_CALLS = 20;

  // Single symbols of twenty calls on every lane, spread over even and odd
  // slots, each with the block otherwise idle
  task automatic run_latency();
    int     calls [$];
    int     spacing;
    int     over  [3];
    longint worst [3];
    int     worst_call [3];
    int     lane;

    load_case("workload");
    lanes = LANES;
    spacing = NCALL / LANES / LATENCY_CALLS;
    for (int l = 0; l < LANES; l++)
      for (int k = 0; k < LATENCY_CALLS; k++) calls.push_back((k * spacing + k % 2) * LANES + l);
    ready_pct = 100;
    configure(calls);
    poll_init(calls);
    start_lives(calls);
    core_wait(200);

    for (int l = 0; l < 3; l++) begin
      over[l]       = 0;
      worst[l]      = 0;
      worst_call[l] = -1;
    end
    foreach (calls[k]) begin
      send_symbol(calls[k]);
      wait_quiet(4000);
      core_wait(100);
      lane = calls[k] % LANES;
      if (last_latency[calls[k]] > worst[lane]) begin
        worst[lane]      = last_latency[calls[k]];
        worst_call[lane] = calls[k];
      end
      if (last_latency[calls[k]] > longint'(LATENCY_MAX) || last_latency[calls[k]] <= 0) over[lane]++;
    end

    for (int l = 0; l < LANES; l++) begin
      note($sformatf("lane %0d of %0d: latency up to %0d cycles (call %0d)", l, LANES, worst[l], worst_call[l]));
      if (over[l] > 0)
        fail($sformatf("lane %0d of %0d: %0d of %0d symbols over the %0d-cycle latency, worst %0d (call %0d)",
                       l, LANES, over[l], LATENCY_CALLS, LATENCY_MAX, worst[l], worst_call[l]));
    end
  endtask

  // ==========================================================================
  // Run: own_pass
  // ==========================================================================

  localparam int  OWN_SYMBOLS = 5;

  // Symbols of one call back to back with the block otherwise idle. From the
  // fourth on, the first sample of symbol n waits until the pass of symbol
  // n - 2 launches, which follows the state write of the pass of symbol
  // n - 3, so samples of the call wait inside the block while its own pass
  // writes its state. They are samples of a live call and must all be kept.
  task automatic run_own_pass();
    int     calls [$];
    longint held_before;

    load_case("random");
    lanes = LANES;
    calls = '{0, 53, 104, 129, 186, 239};
    ready_pct = 100;
    configure(calls);
    poll_init(calls);
    start_lives(calls);

    foreach (calls[k]) begin
      held_before = held_stall_cycles;
      for (int n = 0; n < OWN_SYMBOLS; n++) send_symbol(calls[k]);
      wait_quiet(4000);
      note($sformatf("call %0d: %0d symbols back to back, sample bus held for %0d cycles",
                     calls[k], OWN_SYMBOLS, held_stall_cycles - held_before));
      if (held_stall_cycles == held_before)
        fail($sformatf("bench: no sample of call %0d waited for its own pass", calls[k]));
    end
  endtask

  // ==========================================================================
  // Run: init_flight
  // ==========================================================================

  // Another call of the lane is enabled while two live calls of the lane are
  // idle, the first of them having written its state last. Samples of both
  // follow while the initialization pass is in flight: three symbols of the
  // first and one of the second. The first's third symbol waits for its
  // halves, which no pass can read before the initialization ends, and the
  // rest waits behind it. Every sample is of a live call and must be kept,
  // and the enabled call's stream must then be exact from symbol 0.
  task automatic run_init_flight();
    int     starting [$];
    int     first;
    int     second;
    int     live [$];
    real    send_time;
    longint held_before;

    load_case("random");
    lanes = LANES;
    starting = '{2, 61, 104, 129, 170, 233};
    foreach (starting[k]) begin
      live.push_back(starting[k] + LANES);
      live.push_back(starting[k] + 2 * LANES);
    end
    ready_pct = 100;
    configure(live);
    poll_init(live);
    start_lives(live);

    foreach (starting[k]) begin
      first  = starting[k] + LANES;
      second = starting[k] + 2 * LANES;
      send_symbol(second);
      wait_quiet(4000);
      send_symbol(first);
      wait_quiet(4000);

      // Samples start where the poison window ends. The write has then
      // reached the core, whose lane is idle, and the state write is still
      // at least 25 cycles away.
      enable_time[starting[k]] = -1.0;
      ring_write(starting[k], case_word(starting[k]));
      while (enable_time[starting[k]] < 0.0) core_wait(1);
      send_time = enable_time[starting[k]] + real'(POISON_FEED) * core_period;
      while ($realtime < send_time) core_wait(1);
      held_before = held_stall_cycles;
      for (int n = 0; n < 3; n++) send_symbol(first);
      send_symbol(second);
      wait_quiet(4000);
      note($sformatf("call %0d initializing: samples of calls %0d and %0d held for %0d cycles",
                     starting[k], first, second, held_stall_cycles - held_before));
      if (held_stall_cycles == held_before)
        fail($sformatf("bench: no sample of call %0d waited during the initialization of call %0d",
                       first, starting[k]));

      poll_init('{starting[k]});
      life_start(starting[k]);
      send_symbol(starting[k]);
      wait_quiet(4000);
    end
  endtask

  // ==========================================================================
  // Top sequence
  // ==========================================================================

  // Bench state at the start of a test, with both resets asserted. Each
  // test that follows the main one starts from here again.
  task automatic bench_init();
    core_rst_n        = 1'b0;
    ring_rst_n        = 1'b0;
    scan_en           = 1'b0;
    test_mode         = 1'b0;
    scan_in           = 8'h00;
    sample_valid      = 1'b0;
    sample_call       = 8'h00;
    sample_i          = 12'h000;
    sample_q          = 12'h000;
    symbol_ready      = 1'b0;
    ring_in_valid     = 1'b0;
    ring_in_data      = 16'h0000;
    sample_gap_pct    = 0;
    ready_pct         = 0;
    core_cycle        = 0;
    core_edge_time    = 0.0;
    core_since        = 0;
    core_reset_prev   = 1'b0;
    sample_transfers  = 0;
    burst_mark        = 1'b0;
    burst_start       = 0;
    prev_symbol_valid = 1'b0;
    prev_symbol_ready = 1'b0;
    prev_symbol_word  = '0;
    symbol_present    = 0;
    stall_run         = 0;
    stall_longest     = 0;
    holding_calls     = 0;
    stall_excuse_until = 0;
    free_stall_run    = 0;
    free_stall_failed = 1'b0;
    free_stall_longest = 0;
    free_stall_cycles = 0;
    last_transfer_cycle = 0;
    held_stall_cycles = 0;
    held_releases     = 0;
    prev_ready        = 1'b0;
    prev_held_stall   = 1'b0;
    prev_taken        = 1'b0;
    prev_taken_call   = 8'h00;
    same_call_run     = 0;
    same_call_longest = 0;
    same_call_pairs   = 0;
    dropped_high      = 0;
    dropped_disabled  = 0;
    dropped_initializing = 0;
    dropped_in_flight = 0;
    settled           = 1'b0;
    poison_deadline   = 0.0;
    max_latency       = 0;
    sym_total         = 0;
    tim_total         = 0;
    ring_edge         = 0;
    ring_since        = FOREVER;
    core_since_ring   = FOREVER;
    ring_idle_seen    = 1'b1;
    ring_idle_second  = 1'b0;
    ring_reset_prev   = 1'b0;
    core_reset_ring_prev = 1'b0;
    header_pending    = 1'b0;
    header_word       = 16'h0;
    header_block      = 1'b0;
    header_status     = DROP;
    header_core_low   = 1'b0;
    response_busy     = 1'b0;
    response_now      = '0;
    block_applied     = 0;
    block_dropped     = 0;
    block_maybe       = 0;
    foreign_forwarded = 0;
    responses_seen    = 0;
    responses_reset   = 0;
    maybe_headers     = 0;
    pending_reads     = 0;
    foreign_on        = 1'b0;
    ring_pushed       = 0;
    ring_sent         = 0;
    foreign_pct       = 50;
    foreign_no_master = 1'b1;
    phaser_on         = 1'b0;
    nsym              = 1;
    lanes             = 1;
    for (int k = 0; k < 8; k++) begin
      slot_data[k]  = 16'h0;
      slot_kind[k]  = SLOT_FREE;
    end
    for (int c = 0; c < NCALL; c++) begin
      life_tag[c]       = 0;
      cur_open[c]       = 1'b0;
      cur_sent[c]       = 0;
      cur_sym[c]        = 0;
      cur_tim[c]        = 0;
      cur_taken[c]      = 0;
      old_tag[c]        = 0;
      disable_cycle[c]  = FOREVER;
      disable_phase[c]  = 0.0;
      may_hold[c]       = 1'b0;
      next_send[c]      = 0;
      old_open[c]       = 1'b0;
      old_sent[c]       = 0;
      old_sym[c]        = 0;
      old_tim[c]        = 0;
      last_latency[c]   = 0;
      write_sequence[c] = 0;
      enable_edge[c]    = -FOREVER;
      enable_time[c]    = 0.0;
      cfg_set(c, 12'h000);
    end
    for (int c = 0; c < 256; c++) begin
      response_last[c]  = 16'h0;
      response_count[c] = 0;
    end
    for (int k = 0; k < NCALL * MAXSYM; k++) begin
      third_time[k] = 0;
      sym_time[k]   = 0;
    end
    poison_call = -1;
    sample_fifo.delete();
    ring_fifo.delete();
    response_fifo.delete();
    recent_writes.delete();
  endtask

  function automatic real watchdog_budget(input string name);
    case (name)
      "test_mode":    return 1.0e6;
      "workload":     return 5.0e6;
      "stalls":       return 3.0e6;
      "queue_full":   return 2.0e6;
      "double":       return 3.0e6;
      "reenable":     return 2.0e6;
      "extremes":     return 2.0e6;
      "converge":     return 3.0e6;
      "core_reset":   return 2.0e6;
      "ring_reset":   return 2.0e6;
      "reset_sweep":  return 3.0e6;
      "ring":         return 2.0e6;
      "held_samples": return 1.0e6;
      "disable_race": return 2.0e6;
      "latency":      return 1.0e6;
      "own_pass":     return 1.0e6;
      "init_flight":  return 1.0e6;
      default:        return 0.0;
    endcase
  endfunction

  // one test, then drain and close
  task automatic run_test(input string name);
    case (name)
      "workload":     run_workload();
      "stalls":       run_stalls();
      "queue_full":   run_queue_full();
      "double":       run_double();
      "reenable":     run_reenable();
      "extremes":     run_case_through("extremes");
      "converge":     run_case_through("converge");
      "core_reset":   run_core_reset();
      "ring_reset":   run_ring_reset();
      "reset_sweep":  run_reset_sweep();
      "ring":         run_ring();
      "test_mode":    run_test_mode();
      "held_samples": run_held_samples();
      "disable_race": run_disable_race();
      "latency":      run_latency();
      "own_pass":     run_own_pass();
      "init_flight":  run_init_flight();
      default:        ;
    endcase

    foreign_on = 1'b0;
    ready_pct = 100;
    ring_flush();
    wait_responses();
    read_settled();
    final_checks();
    note($sformatf("%0d core cycles, %0d samples, max latency %0d", core_cycle, sample_transfers, max_latency));
    note($sformatf("ring: %0d block packets applied, %0d dropped, %0d undecided, %0d words forwarded, %0d undecided headers",
                   block_applied, block_dropped, block_maybe, foreign_forwarded, maybe_headers));
    note($sformatf("ring: %0d read responses, %0d finished during a core reset, %0d right after an enabling write",
                   responses_seen, responses_reset, pending_reads));
    note($sformatf("sample port: %0d back-to-back transfers of one call (longest run %0d), %0d cycles held, %0d releases, %0d cycles low otherwise (longest %0d)",
                   same_call_pairs, same_call_longest, held_stall_cycles, held_releases, free_stall_cycles, free_stall_longest));
    note($sformatf("sample port: dropped %0d above 239, %0d of disabled calls, %0d during initialization, %0d after a disable",
                   dropped_high, dropped_disabled, dropped_initializing, dropped_in_flight));
  endtask

  string follow_on [$];

  initial begin
    string then_list;
    int    from;

    errors       = 0;
    checks_on    = 1'b0;
    finished     = 1'b0;
    watchdog_end = 0.0;
    bench_init();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    ring_trace = $test$plusargs("ring_trace");
    void'($urandom(seed));

    // tests that follow the main one, named in +then=NAME,NAME
    if ($value$plusargs("then=%s", then_list)) begin
      from = 0;
      for (int k = 0; k <= then_list.len(); k++) begin
        if (k == then_list.len() || then_list[k] == ",") begin
          follow_on.push_back(then_list.substr(from, k - 1));
          from = k + 1;
        end
      end
    end
    if (watchdog_budget(test_name) == 0.0) begin
      $display("BENCH FAIL unknown run %s", test_name);
      $finish;
    end
    foreach (follow_on[k]) begin
      if (watchdog_budget(follow_on[k]) == 0.0 || follow_on[k] == "test_mode") begin
        $display("BENCH FAIL unknown run \"%s\" in +then, or one that cannot follow another", follow_on[k]);
        $finish;
      end
    end
    watchdog_end = watchdog_budget(test_name);
    note($sformatf("run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period));
`ifndef BENCH_LANES
    if (LANES != 1) begin
      $display("BENCH FAIL LANES %0d set, but the instance takes it only with BENCH_LANES defined", LANES);
      $finish;
    end
`endif

    fork
      foreign_traffic();
      stall_phaser();
      poison_feeder();
    join_none

    // Reset both domains, then the run. The test_mode run starts with the
    // clocks stopped, so its resets fall after time 0 to give the
    // asynchronous clears an edge.
    if (test_name == "test_mode") begin
      core_stop  = 1'b1;
      ring_stop  = 1'b1;
      test_mode  = 1'b1;
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      #(0.5);
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(0.5);
    end
    #(1.0);
    checks_on = 1'b1;
    #(200.0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    if (test_mode) clocks_start();
    repeat (6) ring_tick();
    run_test(test_name);

    // Each following test starts from a reset of both domains and the bench
    // state of time 0, with the random sequence seeded again.
    foreach (follow_on[k]) begin
      test_name = follow_on[k];
      bench_init();
      void'($urandom(seed));
      watchdog_end = $realtime + watchdog_budget(test_name);
      note($sformatf("run %s follows, seed %0d", test_name, seed));
      #(201.0);
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      repeat (6) ring_tick();
      run_test(test_name);
    end

    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

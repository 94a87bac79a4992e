// ======================================================================
// mummichog_eq_tb.sv  Self-checking top-level testbench of Mummichog-EQ
// ======================================================================

`timescale 1ns/1ps

module mummichog_eq_tb;

  // Expected files exist for BM_W 6, 7 and 8. This value must equal the
  // RTL's BM_W, because the bench may not read the parameter from dut.
  localparam int BM_W = 6;

  localparam int STIM_DEPTH     = 16384;
  localparam int EXPECT_DEPTH   = 16384;
  localparam int BURST_DEPTH    = 1024;
  localparam int LATENCY_MARGIN = 24;
  localparam int FLAG_WINDOW    = 16;
  localparam int PROGRESS_LIMIT = 5000;
  localparam int CYCLE_LIMIT    = 400000;
  localparam int SETTLE_CYCLES  = 64;
  localparam int MAX_MESSAGES   = 40;
  localparam int MBIST_WATCHDOG = 16384;

  localparam logic [3:0] OP_BEAT        = 4'd0;
  localparam logic [3:0] OP_IDLE        = 4'd1;
  localparam logic [3:0] OP_READY       = 4'd2;
  localparam logic [3:0] OP_WAIT        = 4'd3;
  localparam logic [3:0] OP_QUIET       = 4'd4;
  localparam logic [3:0] OP_ARM_RESET   = 4'd5;
  localparam logic [3:0] OP_SEGMENT     = 4'd6;
  localparam logic [3:0] OP_STALL_CHECK = 4'd7;
  localparam logic [3:0] OP_STALL_BOUND = 4'd8;
  localparam logic [3:0] OP_MBIST       = 4'd9;
  localparam logic [3:0] OP_MBIST_WAIT  = 4'd10;
  localparam logic [3:0] OP_FAULT       = 4'd11;
  localparam logic [3:0] OP_END         = 4'd15;

  // ====================================================================
  // Device under test
  // ====================================================================

  logic        clk;
  logic        rst_n;
  logic [15:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic        s_axis_tuser;
  logic [11:0] m_axis_tdata;
  logic [8:0]  m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        status_idle;
  logic        status_cfg_error;
  logic        status_len_error;
  logic        mbist_start;
  logic        mbist_done;
  logic        mbist_fail;

  mummichog_eq dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tuser     (s_axis_tuser),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tlast     (m_axis_tlast),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .status_idle      (status_idle),
    .status_cfg_error (status_cfg_error),
    .status_len_error (status_len_error),
    .mbist_start      (mbist_start),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  assign scan_in = 8'd0;

  // The SRAM models read reset and scan_en from the fault package
  always @(rst_n or scan_en) begin
    mbist_fault_pkg::reset_low  = !rst_n;
    mbist_fault_pkg::scan_shift = scan_en;
  end

  // ====================================================================
  // Case files
  // ====================================================================

  logic [63:0] stim        [STIM_DEPTH];
  logic [39:0] expect_beat [EXPECT_DEPTH];
  string       test_name;
  string       next_test;
  real         period_ns;
  bit          trace;

  // +then=NAME runs a second case after the first, with a reset between
  task automatic load_case();
    string stim_file;
    string expect_file;

    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = {OP_END, 60'd0};
    stim_file   = $sformatf("tests/cases/%s.stim.hex", test_name);
    expect_file = $sformatf("tests/cases/%s.bm%0d.hex", test_name, BM_W);
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expect_beat);
    if (stim[0][63:60] == OP_END && stim[0][31:0] == 0) begin
      $display("BENCH FAIL %s is missing or empty", stim_file);
      $finish;
    end
    $display("run %s: %s, %s, BM_W %0d, clock %.2f ns", test_name, stim_file, expect_file, BM_W, period_ns);
  endtask

  initial begin
    period_ns = 8.70;
    trace = $test$plusargs("trace");
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    next_test = "";
    void'($value$plusargs("then=%s", next_test));
    load_case();
  end

  // ====================================================================
  // Clock and reset
  // ====================================================================

  initial begin
    clk = 1'b0;
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Resets are asserted and released on the falling edge, so that the
  // assertion is asynchronous to the logic and the pulse is exact.
  // test_mode changes only together with the assertion of a reset.
  // A reset may follow a scan_en pulse of reset_scan cycles. scan_en falls
  // one cycle into the reset, because shift scrambles the netlist's state.
  logic reset_fire;
  int   reset_length;
  int   reset_scan;
  logic reset_test_mode;

  initial begin
    reset_fire = 1'b0;
    reset_scan = 0;
    reset_test_mode = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b1;
    #2 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    forever begin
      @(negedge clk);
      if (reset_fire) begin
        reset_fire = 1'b0;
        if (reset_scan > 0) begin
          scan_en = 1'b1;
          repeat (reset_scan) @(posedge clk);
          @(negedge clk);
        end
        rst_n = 1'b0;
        test_mode = reset_test_mode;
        if (scan_en) begin
          @(posedge clk);
          @(negedge clk);
          scan_en = 1'b0;
        end
        repeat (reset_length) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    end
  end

  // ====================================================================
  // Checker state
  // ====================================================================

  int cycle;
  int errors;
  int messages;
  int progress_cycle;
  int progress_limit;

  // stimulus
  int  sp;
  bit  presenting;
  bit  idle_active;
  int  idle_left;
  bit  quiet_active;
  int  quiet_left;
  bit  stim_done;
  int  final_left;

  // reset sequencing
  bit  in_reset;
  bit  power_up;
  bit  reset_jump;
  int  reset_count;
  int  since_release;
  bit  armed;
  int  arm_kind;
  int  arm_count;
  int  arm_base;

  // output ready
  int          ready_mode;
  int          ready_level;
  logic [31:0] ready_lfsr;
  int          pending_mode;
  int          pending_level;
  int          pending_delay;

  // streams
  int  in_count;
  int  out_ptr;
  int  out_end;
  int  burst_ptr;
  int  current_burst;
  int  last_out_burst;
  int  first_cycle  [BURST_DEPTH];
  int  end_cycle    [BURST_DEPTH];
  int  burst_length [BURST_DEPTH];
  int  burst_fill   [BURST_DEPTH];
  int  fill_hold    [BURST_DEPTH];
  int  last_ready_low;
  bit  early_wait;
  int  early_burst;
  int  fill_until;
  bit  held_valid;
  logic [21:0] held_beat;

  // figures
  bit  burst_started;
  int  stall_cycles;
  bit  stall_check;
  bit  bound_active;
  int  bound_limit;
  int  bound_count;
  int  bound_max;
  int  bound_bursts;
  int  latency_checked;
  int  tail_max;
  int  bursts_done;

  // status expectations
  bit  expect_cfg;
  bit  expect_len;
  int  cfg_since;
  int  len_since;
  int  busy_count;
  int  busy_since;
  int  input_quiet_since;

  // memory test
  localparam int TEST_IDLE     = 0;
  localparam int TEST_ARMED    = 1;
  localparam int TEST_REQUEST  = 2;
  localparam int TEST_HOLD     = 3;
  localparam int TEST_RELEASE  = 4;
  localparam int TEST_DROPPED  = 5;

  int  test_state;
  int  test_kind;
  int  test_count;
  int  test_base;
  bit  test_timed;
  bit  test_fail;
  int  test_hold;
  int  test_drop_after;
  bit  test_completes;
  int  test_sampled;
  real test_sampled_ns;
  real test_window_from_ns;
  real test_window_to_ns;
  int  test_released;
  int  test_left;
  bit  test_restarted;
  bit  test_packet_open;
  bit  test_fault;
  int  test_runs;
  int  test_cycles;
  bit  test_cycles_seen;

  function automatic void fail(string text);
    errors++;
    if (messages < MAX_MESSAGES) begin
      $display("ERROR %s cycle %0d: %s", test_name, cycle, text);
      messages++;
    end
  endfunction

  function automatic int segment_end(int from);
    int index;
    index = from;
    while (index < STIM_DEPTH && stim[index][63:60] != OP_SEGMENT && stim[index][63:60] != OP_END) index++;
    if (index >= STIM_DEPTH) return 0;
    return int'(stim[index][31:0]);
  endfunction

  function automatic void apply_ready(int mode, int level);
    ready_mode  = mode;
    ready_level = level;
  endfunction

  task automatic clear_state();
    cycle = 0;
    errors = 0;
    messages = 0;
    progress_cycle = 0;
    sp = 0;
    presenting = 0;
    idle_active = 0;
    idle_left = 0;
    quiet_active = 0;
    quiet_left = 0;
    stim_done = 0;
    final_left = SETTLE_CYCLES;
    in_reset = 0;
    power_up = 1;
    reset_jump = 0;
    reset_count = 0;
    since_release = 0;
    armed = 0;
    ready_mode = 1;
    ready_level = 255;
    ready_lfsr = 32'h1;
    pending_delay = 0;
    in_count = 0;
    out_ptr = 0;
    burst_ptr = 0;
    current_burst = -1;
    last_out_burst = -1;
    last_ready_low = -1;
    early_wait = 0;
    fill_until = 0;
    held_valid = 0;
    burst_started = 0;
    stall_cycles = 0;
    stall_check = 0;
    bound_active = 0;
    bound_max = 0;
    bound_bursts = 0;
    latency_checked = 0;
    tail_max = -1000000;
    bursts_done = 0;
    expect_cfg = 0;
    expect_len = 0;
    cfg_since = 0;
    len_since = 0;
    busy_count = 0;
    busy_since = 0;
    input_quiet_since = 0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 16'd0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    m_axis_tready = 1'b0;
    test_state = TEST_IDLE;
    test_restarted = 0;
    test_packet_open = 0;
    test_fault = 0;
    test_runs = 0;
    test_cycles = 0;
    test_cycles_seen = 0;
    test_sampled = -1;
    test_sampled_ns = 0.0;
    test_window_from_ns = 0.0;
    test_window_to_ns = 0.0;
    mbist_start = 1'b0;
    mbist_fault_pkg::fault_macro = -1;
  endtask

  initial clear_state();

  // ====================================================================
  // One clock edge
  // ====================================================================

  always @(posedge clk) begin
    logic [63:0] command;
    logic [39:0] expected;
    bit          in_handshake;
    bit          out_handshake;
    bit          decode;
    int          guard;
    int          latency;

    cycle++;
    if (cycle == 1) out_end = segment_end(0);

    // ------------------------------------------------------------------
    // reset: no transfer, then jump to the stimulus after the reset
    // ------------------------------------------------------------------
    if (!rst_n) begin
      reset_count++;
      if (reset_count > 1 || !power_up) begin
        if (s_axis_tready) fail("s_axis_tready high during reset");
        if (m_axis_tvalid) fail("m_axis_tvalid high during reset");
        if (mbist_done || mbist_fail) fail("mbist_done or mbist_fail high during reset");
      end
      if (!in_reset && reset_jump) begin
        reset_jump = 0;
        while (sp < STIM_DEPTH && stim[sp][63:60] != OP_SEGMENT && stim[sp][63:60] != OP_END) sp++;
        if (stim[sp][63:60] != OP_SEGMENT) begin
          fail("reset without a following segment in the case file");
        end else begin
          out_ptr   = int'(stim[sp][31:0]);
          burst_ptr = int'(stim[sp][47:32]);
          sp++;
          out_end = segment_end(sp);
        end
      end
      in_reset        = 1;
      presenting      = 0;
      idle_active     = 0;
      quiet_active    = 0;
      bound_active    = 0;
      held_valid      = 0;
      early_wait      = 0;
      fill_until      = 0;
      current_burst   = -1;
      last_out_burst  = -1;
      expect_cfg      = 0;
      expect_len      = 0;
      busy_count      = 0;
      s_axis_tvalid  <= 1'b0;
      progress_cycle  = cycle;

      // A reset ends a run. A request still standing starts a new one.
      test_packet_open = 0;
      test_sampled     = -1;
      if (test_state == TEST_REQUEST || test_state == TEST_HOLD) begin
        test_state     = TEST_REQUEST;
        test_restarted = 1;
      end else if (test_state == TEST_RELEASE || test_state == TEST_DROPPED) begin
        test_state = TEST_IDLE;
      end
    end else if (scan_en) begin
      // Shift scrambles a netlist's state, and a reset follows
      progress_cycle = cycle;
    end else begin
      if (in_reset) begin
        in_reset      = 0;
        power_up      = 0;
        reset_count   = 0;
        since_release = 0;
        cfg_since     = cycle;
        len_since     = cycle;
        busy_since    = cycle;
      end
      since_release++;

      in_handshake  = s_axis_tvalid && s_axis_tready;
      out_handshake = m_axis_tvalid && m_axis_tready;

      // No transfer on the edges that still hold the logic in reset: three
      // behind the synchronizer, one when test_mode bypasses it.
      if (since_release <= (test_mode ? 1 : 3)) begin
        if (s_axis_tready) fail("s_axis_tready high before reset is released");
        if (m_axis_tvalid) fail("m_axis_tvalid high before reset is released");
      end

      if (!m_axis_tready) last_ready_low = cycle;
      if (s_axis_tvalid) input_quiet_since = cycle;

      // After an early end the count starts at the first later edge with
      // s_axis_tready high, once the filler symbols have been made.
      if (early_wait && s_axis_tready) begin
        fill_hold[early_burst] = cycle - end_cycle[early_burst] - 1;
        end_cycle[early_burst] = cycle;
        early_wait = 0;
      end

      // F filler symbols are made at one per cycle after an early tlast,
      // so the input stays closed for at least the F edges that follow it.
      if (cycle <= fill_until && s_axis_tready)
        fail("s_axis_tready high while filler symbols are made");

      // ----------------------------------------------------------------
      // input stalls
      // ----------------------------------------------------------------
      if (s_axis_tvalid && !s_axis_tready) begin
        if (burst_started) begin
          stall_cycles++;
          if (stall_check) fail($sformatf("input stall at command %0d where none is allowed", sp));
        end
        if (bound_active) bound_count++;
      end

      // ----------------------------------------------------------------
      // input closed for a memory test at the packet boundary
      // ----------------------------------------------------------------
      if (mbist_start && test_sampled >= 0 && cycle >= test_sampled + 2 && !test_packet_open && s_axis_tready)
        fail("s_axis_tready high between a packet boundary and the end of a memory test request");
      if (in_handshake) test_packet_open = !s_axis_tlast;

      // ----------------------------------------------------------------
      // input handshake
      // ----------------------------------------------------------------
      if (in_handshake) begin
        command = stim[sp];
        in_count++;
        progress_cycle = cycle;
        if (command[18]) begin
          burst_started = 1;
          current_burst = burst_ptr;
          if (burst_ptr < BURST_DEPTH) first_cycle[burst_ptr] = cycle;
          if (trace) $display("trace %0d: burst %0d first symbol, %0d output beats taken", cycle, burst_ptr, out_ptr);
          burst_ptr++;
          if (busy_count == 0) busy_since = cycle;
          busy_count++;
        end
        if (command[19]) begin
          if (current_burst >= 0 && current_burst < BURST_DEPTH) begin
            end_cycle[current_burst]  = cycle;
            burst_fill[current_burst] = int'(command[30:22]);
            fill_hold[current_burst]  = 0;
            early_wait  = command[30:22] != 0;
            early_burst = current_burst;
          end
          if (command[30:22] != 0) fill_until = cycle + int'(command[30:22]);
          if (trace) $display("trace %0d: burst %0d last input beat, %0d output beats taken", cycle, current_burst, out_ptr);
          if (bound_active) begin
            if (bound_count > bound_limit)
              fail($sformatf("burst %0d held for %0d cycles, bound %0d", current_burst, bound_count, bound_limit));
            if (trace) $display("trace %0d: burst %0d held for %0d cycles", cycle, current_burst, bound_count);
            if (bound_count > bound_max) bound_max = bound_count;
            bound_bursts++;
            bound_active = 0;
          end
        end
        if (command[20] != expect_cfg) begin
          expect_cfg = command[20];
          cfg_since  = cycle;
        end
        if (command[21] != expect_len) begin
          expect_len = command[21];
          len_since  = cycle + int'(command[30:22]);
        end
        presenting = 0;
        sp++;
      end

      // ----------------------------------------------------------------
      // output protocol and data
      // ----------------------------------------------------------------
      if (held_valid) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid dropped before its beat was accepted");
        else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} != held_beat)
          fail("output beat changed before it was accepted");
      end
      held_valid = m_axis_tvalid && !m_axis_tready;
      held_beat  = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

      if (out_handshake) begin
        progress_cycle = cycle;
        if (out_ptr >= out_end) begin
          fail($sformatf("unexpected output beat tuser %0d tdata %03h tlast %0d",
                         m_axis_tuser, m_axis_tdata, m_axis_tlast));
        end else begin
          int burst;
          expected = expect_beat[out_ptr];
          burst = int'(expected[39:24]);
          if (burst != last_out_burst) begin
            if (burst < BURST_DEPTH) burst_length[burst] = int'(expected[20:12]) + 1;
          end
          if (m_axis_tdata != expected[11:0] || m_axis_tuser != expected[20:12] || m_axis_tlast != expected[21])
            fail($sformatf("output beat %0d (burst %0d, symbol %0d): expected llr_i %0d llr_q %0d tuser %0d tlast %0d, got llr_i %0d llr_q %0d tuser %0d tlast %0d",
                           out_ptr, burst, expected[20:12],
                           $signed(expected[5:0]), $signed(expected[11:6]), expected[20:12], expected[21],
                           $signed(m_axis_tdata[5:0]), $signed(m_axis_tdata[11:6]), m_axis_tuser, m_axis_tlast));
          last_out_burst = burst;
          out_ptr++;

          // latency of a burst that saw the output ready throughout
          if (expected[21] && burst < BURST_DEPTH) begin
            bursts_done++;
            if (trace) $display("trace %0d: burst %0d last LLR", cycle, burst);
            busy_count--;
            if (busy_count == 0) busy_since = cycle;
            last_out_burst = -1;
            if (early_wait && early_burst == burst) begin
              early_wait = 0;
            end else if (last_ready_low < first_cycle[burst]) begin
              latency = cycle - end_cycle[burst];
              latency_checked++;
              if (trace) $display("trace %0d: burst %0d of %0d symbols, last LLR %0d cycles after its input ended",
                                  cycle, burst, burst_length[burst], latency);
              if (latency - burst_length[burst] > tail_max) tail_max = latency - burst_length[burst];
              if (latency > burst_length[burst] + LATENCY_MARGIN)
                fail($sformatf("burst %0d of %0d symbols (%0d filler, s_axis_tready low for %0d cycles after tlast): last LLR %0d cycles after its input ended, bound %0d",
                               burst, burst_length[burst], burst_fill[burst], fill_hold[burst], latency,
                               burst_length[burst] + LATENCY_MARGIN));
            end
          end
        end
      end else if (!m_axis_tvalid && last_out_burst >= 0 && last_out_burst < BURST_DEPTH) begin
        if (last_ready_low < first_cycle[last_out_burst])
          fail($sformatf("gap in the output of burst %0d with the output always ready", last_out_burst));
      end

      // ----------------------------------------------------------------
      // status outputs
      // ----------------------------------------------------------------
      if (since_release > FLAG_WINDOW) begin
        if (cycle - cfg_since >= FLAG_WINDOW && status_cfg_error != expect_cfg)
          fail($sformatf("status_cfg_error %0d, expected %0d", status_cfg_error, expect_cfg));
        if (cycle - len_since >= FLAG_WINDOW && status_len_error != expect_len)
          fail($sformatf("status_len_error %0d, expected %0d", status_len_error, expect_len));
        if (busy_count > 0 && cycle - busy_since >= FLAG_WINDOW && status_idle)
          fail("status_idle high with a burst in the block");
        if (busy_count == 0 && cycle - busy_since >= FLAG_WINDOW && cycle - input_quiet_since >= FLAG_WINDOW
            && !status_idle)
          fail("status_idle low with no burst in the block");
      end

      // ----------------------------------------------------------------
      // memory test
      // ----------------------------------------------------------------
      // The request is first sampled at edge P, and mbist_done rises after
      // edge P + N in an idle, quiet block. After mbist_start is first
      // sampled low at edge W, mbist_done falls after edge W + 1. After a
      // reset the request counts from the first edge out of reset.
      if (mbist_fail && !mbist_done) fail("mbist_fail high without mbist_done");
      if (mbist_start && test_sampled < 0 && since_release > (test_mode ? 1 : 3)) begin
        test_sampled    = cycle;
        test_sampled_ns = $realtime;
      end

      if (test_state == TEST_ARMED) begin
        int reached;
        case (test_kind)
          0:       reached = cycle - test_base;
          1:       reached = in_count - test_base;
          default: reached = out_ptr - test_base;
        endcase
        if (reached >= test_count) request_test();
      end

      case (test_state)
        TEST_REQUEST, TEST_DROPPED: begin
          if (mbist_done) begin
            test_done();
            if (test_state == TEST_REQUEST) begin
              test_state = TEST_HOLD;
              test_left  = test_hold;
            end else begin
              test_state = TEST_RELEASE;
              test_released = cycle - 1;
            end
          end else if (test_state == TEST_REQUEST && test_drop_after > 0 && test_sampled >= 0
                       && cycle == test_sampled + test_drop_after - 1) begin
            mbist_start <= 1'b0;
            test_state = test_completes ? TEST_DROPPED : TEST_IDLE;
          end
        end
        TEST_HOLD: begin
          if (!mbist_done || mbist_fail != test_fail) fail("mbist_done or mbist_fail changed while mbist_start is high");
          test_left--;
          if (test_left <= 0) begin
            mbist_start  <= 1'b0;
            test_state    = TEST_RELEASE;
            test_released = cycle + 1;
          end
        end
        TEST_RELEASE: begin
          if (cycle <= test_released + 1) begin
            if (!mbist_done) fail("mbist_done fell before the edge after mbist_start was sampled low");
          end else begin
            if (mbist_done) fail("mbist_done high after the edge after mbist_start was sampled low");
            test_state = TEST_IDLE;
          end
        end
        default: begin
          if (mbist_done) fail("mbist_done high with no memory test run");
        end
      endcase

      // ----------------------------------------------------------------
      // armed reset
      // ----------------------------------------------------------------
      if (armed) begin
        int reached;
        case (arm_kind)
          0:       reached = cycle - arm_base;
          1:       reached = in_count - arm_base;
          default: reached = out_ptr - arm_base;
        endcase
        if (reached >= arm_count) begin
          if (trace) $display("trace %0d: reset for %0d cycles, %0d input beats and %0d output beats taken, %0d bursts in the block",
                              cycle, reset_length, in_count, out_ptr, busy_count);
          armed        = 0;
          reset_jump   = 1;
          reset_fire   = 1;
        end
      end

      // ----------------------------------------------------------------
      // next command
      // ----------------------------------------------------------------
      decode = !presenting && !reset_jump;
      guard  = 0;
      while (decode && guard < 64) begin
        guard++;
        command = stim[sp];
        case (command[63:60])
          OP_BEAT: begin
            presenting = 1;
            s_axis_tdata <= command[15:0];
            s_axis_tuser <= command[16];
            s_axis_tlast <= command[17];
            decode = 0;
          end
          OP_IDLE: begin
            if (!idle_active) begin
              idle_active = 1;
              idle_left   = int'(command[31:0]);
            end
            if (idle_left > 0) idle_left--;
            if (idle_left == 0) begin
              idle_active = 0;
              sp++;
            end
            progress_cycle = cycle;
            decode = 0;
          end
          OP_READY: begin
            if (command[31:16] == 0) begin
              apply_ready(int'(command[1:0]), int'(command[15:8]));
            end else begin
              pending_mode  = int'(command[1:0]);
              pending_level = int'(command[15:8]);
              pending_delay = int'(command[31:16]);
            end
            ready_lfsr = {4'd0, command[59:32]} | 32'h1;
            sp++;
          end
          OP_WAIT: begin
            if (out_ptr >= int'(command[31:0])) sp++;
            else decode = 0;
          end
          OP_QUIET: begin
            if (!quiet_active) begin
              if (out_ptr >= int'(command[31:0])) begin
                quiet_active = 1;
                quiet_left   = int'(command[47:32]);
              end
              decode = 0;
            end else if (quiet_left > 0) begin
              quiet_left--;
              progress_cycle = cycle;
              decode = 0;
            end else begin
              quiet_active = 0;
              if (!status_idle) fail("status_idle low at a quiet point");
              if (status_cfg_error != expect_cfg)
                fail($sformatf("status_cfg_error %0d at a quiet point, expected %0d", status_cfg_error, expect_cfg));
              if (status_len_error != expect_len)
                fail($sformatf("status_len_error %0d at a quiet point, expected %0d", status_len_error, expect_len));
              sp++;
            end
          end
          OP_ARM_RESET: begin
            armed        = 1;
            arm_kind     = int'(command[33:32]);
            arm_count    = int'(command[31:0]);
            reset_length = int'(command[39:36]);
            reset_test_mode = command[40];
            reset_scan   = int'(command[55:44]);
            case (arm_kind)
              0:       arm_base = cycle;
              1:       arm_base = in_count;
              default: arm_base = out_ptr;
            endcase
            sp++;
          end
          OP_SEGMENT: begin
            if (!armed) begin
              fail("segment reached with no reset armed");
              sp++;
            end
            decode = 0;
          end
          OP_STALL_CHECK: begin
            stall_check = command[0];
            sp++;
          end
          OP_STALL_BOUND: begin
            bound_active = 1;
            bound_limit  = int'(command[15:0]);
            bound_count  = 0;
            sp++;
          end
          OP_MBIST: begin
            if (test_state != TEST_IDLE || mbist_start) fail("memory test requested while one is under way");
            test_kind       = int'(command[33:32]);
            test_count      = int'(command[31:0]);
            test_timed      = command[34];
            test_fail       = command[35];
            test_hold       = int'(command[43:36]);
            test_drop_after = int'(command[57:44]);
            test_completes  = command[58];
            case (test_kind)
              0:       test_base = cycle;
              1:       test_base = in_count;
              default: test_base = out_ptr;
            endcase
            test_state = TEST_ARMED;
            if (test_kind == 0 && test_count == 0) request_test();
            sp++;
          end
          OP_MBIST_WAIT: begin
            if (test_state == TEST_IDLE) sp++;
            else decode = 0;
          end
          OP_FAULT: begin
            set_fault(command);
            sp++;
          end
          default: begin
            stim_done = 1;
            decode = 0;
          end
        endcase
      end
      s_axis_tvalid <= presenting;
    end

    // ------------------------------------------------------------------
    // output ready
    // ------------------------------------------------------------------
    if (pending_delay > 0) begin
      pending_delay--;
      if (pending_delay == 0) apply_ready(pending_mode, pending_level);
    end
    ready_lfsr = {ready_lfsr[30:0], ready_lfsr[31] ^ ready_lfsr[21] ^ ready_lfsr[1] ^ ready_lfsr[0]};
    case (ready_mode)
      0:       m_axis_tready <= 1'b0;
      1:       m_axis_tready <= 1'b1;
      default: m_axis_tready <= (int'(ready_lfsr[7:0]) < ready_level);
    endcase

    // ------------------------------------------------------------------
    // end of run and watchdogs
    // ------------------------------------------------------------------
    if (stim_done && rst_n && out_ptr >= out_end) begin
      if (final_left > 0) begin
        final_left--;
      end else begin
        if (!status_idle) fail("status_idle low at the end of the run");
        if (out_ptr != out_end) fail("output beats missing at the end of the run");
        if (status_cfg_error != expect_cfg) fail("status_cfg_error wrong at the end of the run");
        if (status_len_error != expect_len) fail("status_len_error wrong at the end of the run");
        if (test_state != TEST_IDLE || mbist_start || mbist_done)
          fail("memory test still under way at the end of the run");
        if (mbist_fault_pkg::violations > 0)
          fail($sformatf("%0d SRAM port rule violations", mbist_fault_pkg::violations));
        finish_run();
      end
    end

    // A memory test run counts as progress
    progress_limit = PROGRESS_LIMIT;
    if (test_state == TEST_REQUEST || test_state == TEST_DROPPED) progress_limit += MBIST_WATCHDOG;
    if (cycle - progress_cycle > progress_limit) begin
      fail($sformatf("no progress for %0d cycles at command %0d, %0d of %0d output beats",
                     progress_limit, sp, out_ptr, out_end));
      finish_run();
    end
    if (cycle > CYCLE_LIMIT + test_runs * MBIST_WATCHDOG) begin
      fail("cycle limit reached");
      finish_run();
    end
  end

  // ====================================================================
  // Memory test
  // ====================================================================

  task automatic request_test();
    mbist_start        <= 1'b1;
    test_state          = TEST_REQUEST;
    test_sampled        = -1;
    test_restarted      = 0;
    progress_cycle      = cycle;
    if (trace) $display("trace %0d: memory test requested, %0d input beats and %0d output beats taken",
                        cycle, in_count, out_ptr);
  endtask

  task automatic test_done();
    logic [63:0] command;
    int          measured;

    progress_cycle = cycle;
    test_runs++;
    measured = cycle - 1 - test_sampled;
    command  = stim[sp];
    if (trace) $display("trace %0d: mbist_done after %0d cycles, mbist_fail %0d", cycle, measured, mbist_fail);
    if (command[63:60] != OP_MBIST_WAIT) begin
      fail("mbist_done rose before the stimulus reached its wait");
    end else begin
      if (out_ptr != int'(command[31:0]))
        fail($sformatf("%0d output beats taken before the memory test ended, expected %0d", out_ptr, command[31:0]));
      if (test_timed && !test_restarted) begin
        if (measured != int'(command[59:32]))
          fail($sformatf("mbist_done rose %0d cycles after the request, expected %0d", measured, command[59:32]));
        // Power window of the first timed run: from the first to the last
        // access at the macros
        if (!test_cycles_seen) begin
          test_cycles         = measured;
          test_window_from_ns = test_sampled_ns + 6 * period_ns;
          test_window_to_ns   = test_sampled_ns + (measured - 4) * period_ns;
        end
        test_cycles_seen = 1;
      end
    end
    if (mbist_fail != test_fail)
      fail($sformatf("mbist_fail %0d at the end of memory test %0d, expected %0d", mbist_fail, test_runs, test_fail));
    if (test_fault && mbist_fault_pkg::fault_effects == 0)
      fail("the injected fault changed no access");
  endtask

  // Fault of the SRAM models, one at a time; macro 15 clears it
  task automatic set_fault(logic [63:0] command);
    int macro;

    macro      = int'(command[35:32]);
    test_fault = (macro != 15);
    mbist_fault_pkg::fault_macro   = test_fault ? macro : -1;
    mbist_fault_pkg::fault_kind    = int'(command[27:24]);
    mbist_fault_pkg::fault_address = int'(command[8:0]);
    mbist_fault_pkg::fault_other   = int'(command[17:9]);
    mbist_fault_pkg::fault_bit     = int'(command[23:18]);
    mbist_fault_pkg::fault_effects = 0;
    if (test_fault && ((mbist_fault_pkg::macros_present >> macro) & 1) == 0)
      fail($sformatf("no SRAM model stands for macro %0d", macro));
    if (trace) $display("trace %0d: fault class %0d kind %0d on macro %0d, word %0d, bit %0d, word %0d",
                        cycle, command[31:28], command[27:24], macro, command[8:0], command[23:18], command[17:9]);
  endtask

  // ====================================================================
  // Summary
  // ====================================================================

  task automatic finish_run();
    $display("run %s: %0d cycles, %0d bursts, %0d output beats, %0d latencies checked",
             test_name, cycle, bursts_done, out_ptr, latency_checked);
    $display("FIGURE input_stall_cycles %0d", stall_cycles);
    if (latency_checked > 0) $display("FIGURE tail_latency_cycles %0d", tail_max);
    if (bound_bursts > 0) $display("FIGURE late_select_stall_cycles %0d", bound_max);
    if (test_runs > 0) $display("run %s: %0d memory test runs", test_name, test_runs);
    if (test_cycles_seen) begin
      $display("FIGURE mbist_cycles %0d", test_cycles);
      $display("FIGURE mbist_from_ns %.1f", test_window_from_ns);
      $display("FIGURE mbist_to_ns %.1f", test_window_to_ns);
    end
    if (errors > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    end else if (next_test != "") begin
      $display("run %s passed", test_name);
      test_name = next_test;
      next_test = "";
      clear_state();
      load_case();
      reset_length    = 4;
      reset_scan      = 0;
      reset_test_mode = 1'b0;
      reset_fire      = 1'b1;
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

endmodule

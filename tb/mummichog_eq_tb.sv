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

  localparam logic [3:0] OP_BEAT        = 4'd0;
  localparam logic [3:0] OP_IDLE        = 4'd1;
  localparam logic [3:0] OP_READY       = 4'd2;
  localparam logic [3:0] OP_QUIET       = 4'd4;
  localparam logic [3:0] OP_ARM_RESET   = 4'd5;
  localparam logic [3:0] OP_SEGMENT     = 4'd6;
  localparam logic [3:0] OP_STALL_CHECK = 4'd7;
  localparam logic [3:0] OP_STALL_BOUND = 4'd8;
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
    .status_len_error (status_len_error)
  );

  assign scan_en = 1'b0;
  assign scan_in = 8'd0;

  // ====================================================================
  // Case files
  // ====================================================================

  logic [63:0] stim        [STIM_DEPTH];
  logic [39:0] expect_beat [EXPECT_DEPTH];
  string       test_name;
  real         period_ns;
  bit          trace;

  initial begin
    string stim_file;
    string expect_file;

    period_ns = 8.70;
    trace = $test$plusargs("trace");
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end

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
  logic reset_fire;
  int   reset_length;
  logic reset_test_mode;

  initial begin
    reset_fire = 1'b0;
    reset_test_mode = 1'b0;
    test_mode = 1'b0;
    rst_n = 1'b1;
    #2 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    forever begin
      @(negedge clk);
      if (reset_fire) begin
        reset_fire = 1'b0;
        rst_n = 1'b0;
        test_mode = reset_test_mode;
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

  initial begin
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
  end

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

      // No transfer on the edges that still hold the logic in reset: two
      // behind the synchronizer, one when test_mode bypasses it.
      if (since_release <= (test_mode ? 1 : 2)) begin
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
        finish_run();
      end
    end
    if (cycle - progress_cycle > PROGRESS_LIMIT) begin
      fail($sformatf("no progress for %0d cycles at command %0d, %0d of %0d output beats",
                     PROGRESS_LIMIT, sp, out_ptr, out_end));
      finish_run();
    end
    if (cycle > CYCLE_LIMIT) begin
      fail("cycle limit reached");
      finish_run();
    end
  end

  // ====================================================================
  // Summary
  // ====================================================================

  task automatic finish_run();
    $display("run %s: %0d cycles, %0d bursts, %0d output beats, %0d latencies checked",
             test_name, cycle, bursts_done, out_ptr, latency_checked);
    $display("FIGURE input_stall_cycles %0d", stall_cycles);
    if (latency_checked > 0) $display("FIGURE tail_latency_cycles %0d", tail_max);
    if (bound_bursts > 0) $display("FIGURE late_select_stall_cycles %0d", bound_max);
    if (errors > 0) $display("BENCH FAIL %s: %0d errors", test_name, errors);
    else $display("BENCH PASS");
    $finish;
  endtask

endmodule

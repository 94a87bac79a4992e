// ======================================================================
// mbist_netlist_tb.sv  Memory test run and fail flag unload on a netlist
// ======================================================================

`timescale 1ns/10ps

module mbist_netlist_tb;

  import mbist_fault_pkg::*;

  localparam int  CHAINS       = 8;
  localparam int  MAX_LENGTH   = 1024;
  localparam int  STIM_DEPTH   = 16384;
  localparam int  RESET_CYCLES = 8;
  localparam int  QUIET_CYCLES = 40;
  localparam real PERIOD_NS    = 8.70;

  localparam logic [3:0] OP_MBIST_WAIT = 4'd10;
  localparam logic [3:0] OP_FAULT      = 4'd11;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic        mbist_start;
  logic        mbist_done;
  logic        mbist_fail;
  logic [7:0]  scan_out;

  mummichog_eq dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_axis_tdata     (16'd0),
    .s_axis_tvalid    (1'b0),
    .s_axis_tready    (),
    .s_axis_tlast     (1'b0),
    .s_axis_tuser     (1'b0),
    .m_axis_tdata     (),
    .m_axis_tuser     (),
    .m_axis_tvalid    (),
    .m_axis_tready    (1'b1),
    .m_axis_tlast     (),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .status_idle      (),
    .status_cfg_error (),
    .status_len_error (),
    .mbist_start      (mbist_start),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  initial clk = 1'b0;
  always #(PERIOD_NS / 2) clk = ~clk;

  always @(rst_n or scan_en) begin
    reset_low  = !rst_n;
    scan_shift = scan_en;
  end

  // ====================================================================
  // Settings
  // ====================================================================

  // +fault=N injects the N-th fault of tests/cases/mbist_faults.stim.hex;
  // without it the run is clean. Fail flag k sits at +flagK_chain and
  // +flagK_position.
  logic [63:0] stim [STIM_DEPTH];
  int          length [CHAINS];
  int          flag_chain [MACROS];
  int          flag_position [MACROS];
  logic [CHAINS-1:0] unload [MAX_LENGTH];
  int          fault_number;
  int          faulty;
  int          expected_cycles;
  int          shift_cycles;
  int          errors;

  task automatic stop(string text);
    $display("MBIST FAIL: %s", text);
    $finish;
  endtask

  initial begin
    int found;
    int value;
    int chain;
    int position;

    errors = 0;
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '0;
    $readmemh("tests/cases/mbist_faults.stim.hex", stim);

    shift_cycles = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", index), value)) stop($sformatf("no length for chain %0d", index));
      if (value < 1 || value > MAX_LENGTH) stop($sformatf("chain %0d length %0d out of range", index, value));
      length[index] = value;
      if (value > shift_cycles) shift_cycles = value;
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (!$value$plusargs($sformatf("flag%0d_chain=%%d", macro), chain) ||
          !$value$plusargs($sformatf("flag%0d_position=%%d", macro), position))
        stop($sformatf("no scan position for fail flag %0d", macro));
      if (chain < 0 || chain >= CHAINS || position < 0 || position >= length[chain])
        stop($sformatf("fail flag %0d at chain %0d position %0d is outside the chains", macro, chain, position));
      flag_chain[macro]    = chain;
      flag_position[macro] = position;
    end

    // expected run length and the fault, from the bench case
    expected_cycles = 0;
    faulty          = -1;
    found           = 0;
    if (!$value$plusargs("fault=%d", fault_number)) fault_number = -1;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      if (stim[i][63:60] == OP_MBIST_WAIT && expected_cycles == 0) expected_cycles = int'(stim[i][59:32]);
      if (stim[i][63:60] == OP_FAULT && stim[i][35:32] != 4'd15) begin
        if (found == fault_number) begin
          fault_macro   = int'(stim[i][35:32]);
          fault_kind    = int'(stim[i][27:24]);
          fault_address = int'(stim[i][8:0]);
          fault_other   = int'(stim[i][17:9]);
          fault_bit     = int'(stim[i][23:18]);
          faulty        = fault_macro;
        end
        found++;
      end
    end
    if (expected_cycles == 0) stop("tests/cases/mbist_faults.stim.hex holds no memory test");
    if (fault_number >= 0 && faulty < 0) stop($sformatf("the case holds no fault %0d", fault_number));
    if (faulty >= 0) begin
      $display("fault %0d: kind %0d on macro %0d, word %0d, bit %0d, word %0d", fault_number, fault_kind,
               fault_macro, fault_address, fault_bit, fault_other);
    end else begin
      $display("clean run");
    end
  end

  // ====================================================================
  // Run, then unload
  // ====================================================================

  initial begin
    int request_edge;
    int edge_count;

    rst_n       = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    mbist_start = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (QUIET_CYCLES) @(negedge clk);
    if (macros_present != (1 << MACROS) - 1)
      stop($sformatf("the SRAM models found macros %b, expected all seven", macros_present[MACROS-1:0]));

    // Edge P samples the request; mbist_done rises after edge P + N
    mbist_start = 1'b1;
    edge_count  = 0;
    request_edge = -1;
    while (mbist_done !== 1'b1 && edge_count < expected_cycles + 100) begin
      @(posedge clk);
      edge_count++;
      if (request_edge < 0) request_edge = edge_count;
      if (mbist_done !== 1'b0 && mbist_done !== 1'b1) stop($sformatf("mbist_done unknown at edge %0d", edge_count));
    end
    if (mbist_done !== 1'b1) stop("mbist_done never rose");
    if (edge_count - 1 - request_edge != expected_cycles) begin
      $display("MBIST FAIL: mbist_done rose %0d cycles after the request, expected %0d",
               edge_count - 1 - request_edge, expected_cycles);
      errors++;
    end else begin
      $display("mbist_done rose %0d cycles after the request", expected_cycles);
    end
    if (mbist_fail !== (faulty >= 0)) begin
      $display("MBIST FAIL: mbist_fail %b, expected %0d", mbist_fail, faulty >= 0);
      errors++;
    end
    if (faulty >= 0 && fault_effects == 0) begin
      $display("MBIST FAIL: the fault changed no access");
      errors++;
    end

    // Unload with the reset bypassed: position p of a chain of length L
    // reaches scan_out after L - 1 - p shift clocks.
    @(negedge clk);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    for (int shift = 0; shift < shift_cycles; shift++) begin
      if (shift > 0) @(negedge clk);
      unload[shift] = scan_out;
    end

    for (int macro = 0; macro < MACROS; macro++) begin
      logic flag;
      flag = unload[length[flag_chain[macro]] - 1 - flag_position[macro]][flag_chain[macro]];
      $display("fail flag %0d (chain %0d position %0d): %b", macro, flag_chain[macro], flag_position[macro], flag);
      if (flag !== (macro == faulty)) begin
        $display("MBIST FAIL: fail flag %0d is %b, expected %0d", macro, flag, macro == faulty);
        errors++;
      end
    end
    if (violations > 0) begin
      $display("MBIST FAIL: %0d SRAM port rule violations", violations);
      errors++;
    end

    if (errors == 0) $display("MBIST PASS");
    else $display("MBIST FAIL: %0d errors", errors);
    $finish;
  end

endmodule

// ======================================================================
// scan_shift_tb.sv  Pattern shift through every scan chain
// ======================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS      = 8;
  localparam int MAX_LENGTH  = 1024;
  localparam real PERIOD_NS  = 40.0;

  int length [CHAINS];
  int shift_cycles;
  int value;
  int seed;
  int errors;
  int checked;

  logic        clk;
  logic        rst_n;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [CHAINS-1:0] pattern [0:2*MAX_LENGTH+16];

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
    .m_axis_tready    (1'b0),
    .m_axis_tlast     (),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .status_idle      (),
    .status_cfg_error (),
    .status_len_error (),
    .mbist_start      (1'b0),
    .mbist_done       (),
    .mbist_fail       ()
  );

  initial clk = 1'b0;
  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    // chain lengths
    shift_cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] > shift_cycles) shift_cycles = length[chain];
    end
    shift_cycles = 2 * shift_cycles + 16;

    // pattern, reproducible from the seed
    seed = 17;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      pattern[cycle] = CHAINS'($random(seed));
    end

    // Reset stays released: in test mode it reaches every flop
    // directly, and shift must work without it.
    rst_n   = 1'b1;
    scan_in = '0;
    errors  = 0;
    checked = 0;

    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge clk);
      scan_in = pattern[cycle];
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked++;
          if (scan_out[chain] !== pattern[cycle - length[chain]][chain]) begin
            if (errors < 20) begin
              $display("SCAN FAIL: chain %0d cycle %0d out %b, expected %b", chain, cycle,
                       scan_out[chain], pattern[cycle - length[chain]][chain]);
            end
            errors++;
          end
        end
      end
    end

    if (errors == 0 && checked > 0) begin
      $display("SCAN PASS: %0d chains, %0d bits compared", CHAINS, checked);
    end else begin
      $display("SCAN FAIL: %0d of %0d bits wrong", errors, checked);
    end
    $finish;
  end

endmodule

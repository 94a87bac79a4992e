// ======================================================================
// reset_xcheck_tb.sv  Control outputs known after reset, four-state
// ======================================================================

`timescale 1ns/10ps

module reset_xcheck_tb;

  localparam real PERIOD_NS    = 8.70;
  localparam int  RESET_CYCLES = 8;
  localparam int  CHECK_CYCLES = 200;

  logic        clk;
  logic        rst_n;
  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        status_idle;
  logic        status_cfg_error;
  logic        status_len_error;
  logic [7:0]  scan_out;
  logic        mbist_done;
  logic        mbist_fail;
  int          errors;
  logic [6:0]  controls;

  assign controls = {s_axis_tready, m_axis_tvalid, status_idle, status_cfg_error, status_len_error,
                     mbist_done, mbist_fail};

  // Data inputs stay unknown, so that only the reset can define the
  // controls. Valid and ready are held low.
  mummichog_eq dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_axis_tdata     (16'bx),
    .s_axis_tvalid    (1'b0),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tlast     (1'bx),
    .s_axis_tuser     (1'bx),
    .m_axis_tdata     (),
    .m_axis_tuser     (),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (1'b0),
    .m_axis_tlast     (m_axis_tlast),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .status_idle      (status_idle),
    .status_cfg_error (status_cfg_error),
    .status_len_error (status_len_error),
    .mbist_start      (1'b0),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  initial clk = 1'b0;
  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    errors = 0;
    rst_n  = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ((^controls) === 1'bx) begin
        if (errors < 20) begin
          $display("RESET FAIL: cycle %0d tready %b tvalid %b idle %b cfg_error %b len_error %b done %b fail %b",
                   cycle, s_axis_tready, m_axis_tvalid, status_idle, status_cfg_error, status_len_error,
                   mbist_done, mbist_fail);
        end
        errors++;
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tlast !== 1'b0 && m_axis_tlast !== 1'b1) begin
        $display("RESET FAIL: cycle %0d tlast unknown while tvalid", cycle);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("RESET PASS: control outputs known for %0d cycles after reset", CHECK_CYCLES);
    end else begin
      $display("RESET FAIL: %0d unknown control values", errors);
    end
    $finish;
  end

endmodule

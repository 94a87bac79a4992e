// ======================================================================
// eq_sram_64x64.sv  Centroid macro with its memory test collar
// ======================================================================

module eq_sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data,

  input  logic        test_run,
  input  logic        test_hold,
  input  logic        test_enable,
  input  logic        test_access,
  input  logic        test_write,
  input  logic [8:0]  test_address,
  input  logic        test_value,
  input  logic        test_checker,
  input  logic        test_masked,
  output logic        fail_q
);

  // ---------------------------------------------------------------- collar
  logic        bist_clk;
  logic        hold_q;
  logic        enable_q;
  logic        access_q;
  logic        write_q;
  logic [5:0]  address_q;
  logic        value_q;
  logic        checker_q;
  logic        masked_q;
  logic        read_q;
  logic        expect_value_q;
  logic        expect_checker_q;
  logic        expect_odd_q;
  logic [7:0]  compare_q;
  logic [63:0] bist_data;
  logic [63:0] bist_mask;
  logic [63:0] expected;

  eq_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (test_run),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q    <= 1'b0;
      enable_q  <= 1'b0;
      access_q  <= 1'b0;
      read_q    <= 1'b0;
      compare_q <= '0;
      fail_q    <= 1'b0;
    end else begin
      hold_q   <= test_hold;
      enable_q <= test_enable;

      // The sequence runs over 512 words; this macro takes words 0 to 63
      access_q <= test_access && (test_address[8:6] == 3'd0);
      read_q   <= access_q && !write_q;
      for (int group = 0; group < 8; group++) begin
        compare_q[group] <= read_q && (read_data[8*group +: 8] != expected[8*group +: 8]);
      end
      fail_q <= hold_q && (fail_q || (compare_q != '0));
    end
  end

  always_ff @(posedge bist_clk) begin
    write_q          <= test_write;
    address_q        <= test_address[5:0];
    value_q          <= test_value;
    checker_q        <= test_checker;
    masked_q         <= test_masked;
    expect_value_q   <= value_q;
    expect_checker_q <= checker_q;
    expect_odd_q     <= address_q[0];
  end

  // Bit i of word a holds value ^ (checker & (i[0] ^ a[0]))
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_bit
    localparam logic ODD = 1'(bit_index % 2);

    assign bist_data[bit_index] = value_q ^ (checker_q & (ODD ^ address_q[0]));
    assign bist_mask[bit_index] = !masked_q || (ODD ^ address_q[0]);
    assign expected[bit_index]  = expect_value_q ^ (expect_checker_q & (ODD ^ expect_odd_q));
  end

  // ---------------------------------------------------------------- macro
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable && !hold_q && !scan_en && rst_n),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (enable_q),
    .A_BIST_MEN  (access_q && !scan_en),
    .A_BIST_WEN  (write_q),
    .A_BIST_REN  (!write_q),
    .A_BIST_ADDR (address_q),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   (bist_mask)
  );

endmodule

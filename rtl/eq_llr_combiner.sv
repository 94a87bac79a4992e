// ======================================================================
// eq_llr_combiner.sv  Min-sum LLR combiner, five stages
// ======================================================================

module eq_llr_combiner #(
  parameter  int BM_W  = 7,
  parameter  int TAG_W = 10,
  localparam int SM_W  = BM_W + 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [TAG_W-1:0]     in_tag,
  input  logic [16*SM_W-1:0]   alpha,
  input  logic [64*BM_W-1:0]   bm,
  input  logic [16*SM_W-1:0]   beta,

  output logic                 out_valid,
  output logic [TAG_W-1:0]     out_tag,
  output logic [5:0]           llr_i,
  output logic [5:0]           llr_q
);

  localparam int LATENCY = 5;
  localparam int PATH_W  = BM_W + 4;
  localparam int SUM_W   = BM_W + 5;
  localparam int DIFF_W  = BM_W + 6;

  // Minimum of four exact signed sums, six compares and a one-hot select
  function automatic logic signed [SUM_W-1:0] minimum4(
    input logic signed [SUM_W-1:0] value0,
    input logic signed [SUM_W-1:0] value1,
    input logic signed [SUM_W-1:0] value2,
    input logic signed [SUM_W-1:0] value3
  );
    logic below_10;
    logic below_20;
    logic below_30;
    logic below_21;
    logic below_31;
    logic below_32;
    logic [3:0] win;

    below_10 = value1 < value0;
    below_20 = value2 < value0;
    below_30 = value3 < value0;
    below_21 = value2 < value1;
    below_31 = value3 < value1;
    below_32 = value3 < value2;

    win[0] = !below_10 && !below_20 && !below_30;
    win[1] =  below_10 && !below_21 && !below_31;
    win[2] =  below_20 &&  below_21 && !below_32;
    win[3] =  below_30 &&  below_31 &&  below_32;

    return (value0 & {SUM_W{win[0]}})
         | (value1 & {SUM_W{win[1]}})
         | (value2 & {SUM_W{win[2]}})
         | (value3 & {SUM_W{win[3]}});
  endfunction

  function automatic logic signed [SUM_W-1:0] minimum2(
    input logic signed [SUM_W-1:0] value0,
    input logic signed [SUM_W-1:0] value1
  );
    return (value1 < value0) ? value1 : value0;
  endfunction

  logic [LATENCY:1] valid_q;
  logic [LATENCY:1] stage_clk;
  logic [LATENCY:1] stage_enable;

  // ----------------------------------------------------------------------
  // Valid pipeline and stage clocks
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LATENCY-1:1], in_valid};
    end
  end

  assign stage_enable = {valid_q[LATENCY-1:1], in_valid};

  for (genvar stage = 1; stage <= LATENCY; stage++) begin : g_stage_gate
    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // ----------------------------------------------------------------------
  // Tag pipeline
  // ----------------------------------------------------------------------

  logic [TAG_W-1:0] stage_tag [LATENCY+1];

  assign stage_tag[0] = in_tag;

  for (genvar stage = 1; stage <= LATENCY; stage++) begin : g_tag
    logic [TAG_W-1:0] tag_q;

    always_ff @(posedge stage_clk[stage] or negedge rst_n) begin
      if (!rst_n) begin
        tag_q <= '0;
      end else begin
        tag_q <= stage_tag[stage-1];
      end
    end

    assign stage_tag[stage] = tag_q;
  end

  // ----------------------------------------------------------------------
  // Stage 1: relative metrics, forward part of each branch sum
  // ----------------------------------------------------------------------

  logic signed [SM_W-1:0]   alpha_relative  [16];
  logic signed [SM_W-1:0]   beta_relative   [16];
  logic signed [PATH_W-1:0] forward_sum     [64];
  logic signed [PATH_W-1:0] forward_sum_q   [64];
  logic signed [SM_W-1:0]   beta_relative_q [1:15];

  for (genvar state = 0; state < 16; state++) begin : g_relative
    assign alpha_relative[state] = alpha[SM_W*state +: SM_W] - alpha[0 +: SM_W];
    assign beta_relative[state]  = beta[SM_W*state +: SM_W] - beta[0 +: SM_W];
  end

  for (genvar branch = 0; branch < 64; branch++) begin : g_forward_sum
    assign forward_sum[branch] = PATH_W'(alpha_relative[branch / 4]) + PATH_W'({1'b0, bm[BM_W*branch +: BM_W]});

    always_ff @(posedge stage_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        forward_sum_q[branch] <= '0;
      end else begin
        forward_sum_q[branch] <= forward_sum[branch];
      end
    end
  end

  // State 0 is the reference, so its relative metric is zero and not stored
  for (genvar state = 1; state < 16; state++) begin : g_beta_relative
    always_ff @(posedge stage_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        beta_relative_q[state] <= '0;
      end else begin
        beta_relative_q[state] <= beta_relative[state];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stage 2: minimum over the oldest symbol a, then the backward part
  // ----------------------------------------------------------------------

  logic signed [SUM_W-1:0] transition_min_q [16];

  for (genvar transition = 0; transition < 16; transition++) begin : g_transition
    logic signed [SUM_W-1:0] forward_min;
    logic signed [SUM_W-1:0] backward;

    assign forward_min = minimum4(SUM_W'(forward_sum_q[transition]),
                                  SUM_W'(forward_sum_q[transition + 16]),
                                  SUM_W'(forward_sum_q[transition + 32]),
                                  SUM_W'(forward_sum_q[transition + 48]));

    if (transition == 0) begin : g_reference
      assign backward = '0;
    end else begin : g_other
      assign backward = SUM_W'(beta_relative_q[transition]);
    end

    always_ff @(posedge stage_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        transition_min_q[transition] <= '0;
      end else begin
        transition_min_q[transition] <= forward_min + backward;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stage 3: minimum over the previous symbol c, per current symbol d
  // ----------------------------------------------------------------------

  logic signed [SUM_W-1:0] symbol_min_q [4];

  for (genvar symbol = 0; symbol < 4; symbol++) begin : g_symbol
    always_ff @(posedge stage_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        symbol_min_q[symbol] <= '0;
      end else begin
        symbol_min_q[symbol] <= minimum4(transition_min_q[symbol],
                                         transition_min_q[symbol + 4],
                                         transition_min_q[symbol + 8],
                                         transition_min_q[symbol + 12]);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stage 4: minimum per bit value
  // ----------------------------------------------------------------------

  logic signed [SUM_W-1:0] zero_i_min_q;
  logic signed [SUM_W-1:0] one_i_min_q;
  logic signed [SUM_W-1:0] zero_q_min_q;
  logic signed [SUM_W-1:0] one_q_min_q;

  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      zero_i_min_q <= '0;
      one_i_min_q  <= '0;
      zero_q_min_q <= '0;
      one_q_min_q  <= '0;
    end else begin
      zero_i_min_q <= minimum2(symbol_min_q[0], symbol_min_q[2]);
      one_i_min_q  <= minimum2(symbol_min_q[1], symbol_min_q[3]);
      zero_q_min_q <= minimum2(symbol_min_q[0], symbol_min_q[1]);
      one_q_min_q  <= minimum2(symbol_min_q[2], symbol_min_q[3]);
    end
  end

  // ----------------------------------------------------------------------
  // Stage 5: difference and saturation
  // ----------------------------------------------------------------------

  localparam logic signed [DIFF_W-1:0] LLR_MAX = 31;
  localparam logic signed [DIFF_W-1:0] LLR_MIN = -31;

  function automatic logic [5:0] saturate31(input logic signed [DIFF_W-1:0] value);
    if (value > LLR_MAX) begin
      return 6'(LLR_MAX);
    end
    if (value < LLR_MIN) begin
      return 6'(LLR_MIN);
    end
    return 6'(value);
  endfunction

  logic signed [DIFF_W-1:0] difference_i;
  logic signed [DIFF_W-1:0] difference_q;
  logic [5:0]               llr_i_q;
  logic [5:0]               llr_q_q;

  assign difference_i = DIFF_W'(one_i_min_q) - DIFF_W'(zero_i_min_q);
  assign difference_q = DIFF_W'(one_q_min_q) - DIFF_W'(zero_q_min_q);

  always_ff @(posedge stage_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      llr_i_q <= '0;
      llr_q_q <= '0;
    end else begin
      llr_i_q <= saturate31(difference_i);
      llr_q_q <= saturate31(difference_q);
    end
  end

  assign out_valid = valid_q[LATENCY];
  assign out_tag   = stage_tag[LATENCY];
  assign llr_i     = llr_i_q;
  assign llr_q     = llr_q_q;

endmodule

// ======================================================================
// eq_acs_array.sv  Sixteen-state add-compare-select array
// ======================================================================

module eq_acs_array #(
  parameter  int BM_W     = 7,
  parameter  bit BACKWARD = 1'b0,
  localparam int SM_W     = BM_W + 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 step,
  input  logic [64*BM_W-1:0]   bm,
  input  logic                 clear,
  input  logic                 load,
  input  logic [3:0]           load_state,
  output logic [16*SM_W-1:0]   metric_q
);

  localparam logic [SM_W-1:0] LOAD_HIGH = SM_W'(2 * (2 ** BM_W - 1));

  logic                 metric_clk;
  logic [16*SM_W-1:0]   metric_next;

  // ----------------------------------------------------------------------
  // Metric register clock
  // ----------------------------------------------------------------------

  eq_clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (clear | load | step),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  // ----------------------------------------------------------------------
  // One ACS cell per state
  // ----------------------------------------------------------------------

  for (genvar state = 0; state < 16; state++) begin : g_state
    logic [SM_W-1:0] path_metric [4];
    logic [SM_W-1:0] path_branch [4];
    logic [SM_W-1:0] candidate   [4];
    logic [SM_W-1:0] difference  [6];
    logic            below_10;
    logic            below_20;
    logic            below_30;
    logic            below_21;
    logic            below_31;
    logic            below_32;
    logic [3:0]      win;
    logic [SM_W-1:0] survivor;
    logic [SM_W-1:0] load_value;

    // Trellis wiring
    for (genvar way = 0; way < 4; way++) begin : g_way
      localparam int SOURCE = BACKWARD ? 4 * (state % 4) + way : 4 * way + state / 4;
      localparam int BRANCH = BACKWARD ? 4 * state + way : 16 * way + state;

      assign path_metric[way] = metric_q[SM_W*SOURCE +: SM_W];
      assign path_branch[way] = SM_W'(bm[BM_W*BRANCH +: BM_W]);
      assign candidate[way]   = path_metric[way] + path_branch[way];
    end

    // Six modulo compares in parallel
    assign difference[0] = candidate[1] - candidate[0];
    assign difference[1] = candidate[2] - candidate[0];
    assign difference[2] = candidate[3] - candidate[0];
    assign difference[3] = candidate[2] - candidate[1];
    assign difference[4] = candidate[3] - candidate[1];
    assign difference[5] = candidate[3] - candidate[2];

    assign below_10 = difference[0][SM_W-1];
    assign below_20 = difference[1][SM_W-1];
    assign below_30 = difference[2][SM_W-1];
    assign below_21 = difference[3][SM_W-1];
    assign below_31 = difference[4][SM_W-1];
    assign below_32 = difference[5][SM_W-1];

    // Decision, ties to the lowest way
    // The metric spread stays below half the modulo range, so the six
    // compares always agree on an order and exactly one way wins.
    assign win[0] = !below_10 && !below_20 && !below_30;
    assign win[1] =  below_10 && !below_21 && !below_31;
    assign win[2] =  below_20 &&  below_21 && !below_32;
    assign win[3] =  below_30 &&  below_31 &&  below_32;

    // One-hot select
    always_comb begin
      survivor = '0;
      for (int way = 0; way < 4; way++) begin
        survivor = survivor | (candidate[way] & {SM_W{win[way]}});
      end
    end

    // Clear and load
    assign load_value = (load && !clear && load_state != 4'(state)) ? LOAD_HIGH : '0;

    assign metric_next[SM_W*state +: SM_W] = (clear || load) ? load_value : survivor;
  end

  // ----------------------------------------------------------------------
  // State metric registers
  // ----------------------------------------------------------------------

  always_ff @(posedge metric_clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_q <= '0;
    end else begin
      metric_q <= metric_next;
    end
  end

endmodule

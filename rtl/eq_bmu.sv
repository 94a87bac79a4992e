// ======================================================================
// eq_bmu.sv  Branch-metric unit with centroid registers
// ======================================================================

module eq_bmu #(
  parameter int BM_W          = 7,
  parameter int SAMPLE_COPIES = 1,
  parameter bit BACKWARD      = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       in_valid,
  input  logic [6*SAMPLE_COPIES-1:0] in_i,
  input  logic [6*SAMPLE_COPIES-1:0] in_q,
  input  logic                       in_known,
  input  logic [1:0]                 in_known_sym,
  output logic [64*BM_W-1:0]         bm_q,
  output logic                       bm_valid_q,

  input  logic                       load_en,
  input  logic [3:0]                 load_word,
  input  logic [63:0]                load_data,
  input  logic                       copy_en,
  input  logic [767:0]               copy_data,
  output logic [767:0]               centroids
);

  localparam int DIFF_W = BM_W - 2;
  localparam int DIFF_MAX = 2 ** (DIFF_W - 1) - 1;
  localparam logic [BM_W-1:0] BM_MAX = '1;

  // Smallest magnitude whose square alone reaches 2^BM_W
  function automatic int saturating_root();
    int root;
    root = 0;
    while (root * root < 2 ** BM_W) begin
      root++;
    end
    return root;
  endfunction

  localparam int ROOT = saturating_root();
  localparam int INDEX_W = $clog2(ROOT) + 1;

  // Squares indexed by the low bits of a signed difference
  function automatic logic [2**INDEX_W*BM_W-1:0] square_table();
    logic [2**INDEX_W*BM_W-1:0] squares;
    for (int index = 0; index < 2 ** INDEX_W; index++) begin
      int value;
      value = (index < 2 ** (INDEX_W - 1)) ? index : index - 2 ** INDEX_W;
      squares[BM_W*index +: BM_W] = BM_W'(value * value);
    end
    return squares;
  endfunction

  localparam logic [2**INDEX_W*BM_W-1:0] SQUARES = square_table();
  localparam logic [BM_W-1:0] CLAMP_SQUARE = BM_W'(DIFF_MAX * DIFF_MAX);

  // Sample copy of a branch. The copies follow the slice columns: state
  // 4c+d takes branches 16a+4c+d forward, and state 4a+c gives them
  // backward.
  function automatic int sample_copy(input int branch);
    int column;
    column = BACKWARD ? branch / 4 : branch % 16;
    return column * SAMPLE_COPIES / 16;
  endfunction

  // Each centroid word has its own gated clock, so this one vector is
  // written from twelve blocks
  /* verilator lint_off MULTIDRIVEN */
  logic [767:0]         centroid_q;
  /* verilator lint_on MULTIDRIVEN */
  logic                 bm_clk;
  logic [64*BM_W-1:0]   bm_next;

  // ----------------------------------------------------------------------
  // Centroid registers, one gated word per 64 bits
  // ----------------------------------------------------------------------

  for (genvar word = 0; word < 12; word++) begin : g_word
    logic word_clk;
    logic word_enable;

    assign word_enable = copy_en || (load_en && load_word == 4'(word));

    eq_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        centroid_q[64*word +: 64] <= '0;
      end else begin
        centroid_q[64*word +: 64] <= copy_en ? copy_data[64*word +: 64] : load_data;
      end
    end
  end

  assign centroids = centroid_q;

  // ----------------------------------------------------------------------
  // Branch metrics
  // ----------------------------------------------------------------------

  // Squared difference of one component, with a flag set when it alone
  // saturates the metric. The negative clamp of the difference is left out,
  // because a clamped value still saturates. The positive clamp matters
  // only when the clamp limit lies below the root (BM_W = 6). The square is
  // looked up from a narrow difference of the low bits, so that it does not
  // wait for the full subtraction, which only sets the clamp and the flag.
  function automatic logic [BM_W:0] component(
    input logic signed [5:0] sample,
    input logic signed [5:0] centroid
  );
    logic signed [6:0]  difference;
    logic [INDEX_W-1:0] index;
    logic [BM_W-1:0]    square;
    logic               saturated;
    difference = 7'(sample) - 7'(centroid);
    index      = sample[INDEX_W-1:0] - centroid[INDEX_W-1:0];
    square     = SQUARES[BM_W*index +: BM_W];
    if (DIFF_MAX < ROOT && difference > 7'(DIFF_MAX)) begin
      square = CLAMP_SQUARE;
    end
    saturated = (DIFF_MAX >= ROOT && difference >= 7'(ROOT)) || difference <= -7'(ROOT);
    return {saturated, square};
  endfunction

  for (genvar branch = 0; branch < 64; branch++) begin : g_branch
    localparam int COPY = sample_copy(branch);

    logic [BM_W:0] component_i;
    logic [BM_W:0] component_q;
    logic [BM_W:0] distance;
    logic          excluded;
    logic          saturated;

    assign component_i = component(in_i[6*COPY +: 6], centroid_q[12*branch +: 6]);
    assign component_q = component(in_q[6*COPY +: 6], centroid_q[12*branch + 6 +: 6]);
    assign distance    = {1'b0, component_i[BM_W-1:0]} + {1'b0, component_q[BM_W-1:0]};

    // Known symbol forcing on the current symbol d
    assign excluded = in_known && in_known_sym != 2'(branch % 4);

    assign saturated = excluded || component_i[BM_W] || component_q[BM_W] || distance[BM_W];

    assign bm_next[BM_W*branch +: BM_W] = saturated ? BM_MAX : distance[BM_W-1:0];
  end

  // ----------------------------------------------------------------------
  // Branch-metric registers
  // ----------------------------------------------------------------------

  eq_clock_gate u_bm_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (bm_clk)
  );

  always_ff @(posedge bm_clk or negedge rst_n) begin
    if (!rst_n) begin
      bm_q <= '0;
    end else begin
      bm_q <= bm_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bm_valid_q <= 1'b0;
    end else begin
      bm_valid_q <= in_valid;
    end
  end

endmodule

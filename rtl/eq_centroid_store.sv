// ======================================================================
// eq_centroid_store.sv  Centroid SRAM, set loader and write arbiter
// ======================================================================

module eq_centroid_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [1:0]  ctrl_set,

  input  logic        wr_valid,
  input  logic [5:0]  wr_address,
  input  logic [1:0]  wr_lane,
  input  logic [15:0] wr_data,

  input  logic        burst_start,
  input  logic        copy_now,
  input  logic        copy_next,

  output logic        load_en,
  output logic [3:0]  load_word,
  output logic [63:0] load_data,
  output logic        set_ready,
  output logic        quiet,

  input  logic        test_run,
  input  logic        test_hold,
  input  logic        test_enable,
  input  logic        test_access,
  input  logic        test_write,
  input  logic [8:0]  test_address,
  input  logic        test_value,
  input  logic        test_checker,
  input  logic        test_masked,
  output logic        test_fail
);

  localparam logic [3:0] LAST_WORD = 4'd11;

  // ---------------------------------------------------------------- pending copies
  // A burst owns the forward set from its first symbol until its copy, so
  // no load may start while one is pending. The load may start one edge
  // before the copy because its first word lands at the copy edge.
  logic [1:0] pending_q;
  logic       may_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 2'd0;
    end else begin
      pending_q <= pending_q + {1'b0, burst_start} - {1'b0, copy_now};
    end
  end

  assign may_start = (pending_q == 2'd0) ||
                     ((pending_q == 2'd1) && (copy_now || copy_next));

  // ---------------------------------------------------------------- set loader
  logic [1:0] held_set_q;
  logic       dirty_q;
  logic       loading_q;
  logic [3:0] word_q;

  logic set_changed;
  logic write_hit;
  logic restart;
  logic fresh;
  logic read_issue;
  logic [1:0] read_set;
  logic [3:0] read_word;

  assign set_changed = (ctrl_set != held_set_q);
  assign write_hit   = wr_valid && (wr_address[5:4] == held_set_q);

  assign restart = loading_q && (set_changed || write_hit);
  assign fresh   = restart ||
                   (!loading_q && may_start && (dirty_q || set_changed || write_hit));

  assign read_issue = (loading_q || fresh) && !wr_valid;
  assign read_set   = fresh ? ctrl_set : held_set_q;
  assign read_word  = fresh ? 4'd0 : word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_set_q <= 2'd0;
      dirty_q    <= 1'b1;
      loading_q  <= 1'b0;
      word_q     <= 4'd0;
    end else begin
      if (fresh) begin
        held_set_q <= ctrl_set;
      end

      if (fresh) begin
        dirty_q <= 1'b0;
      end else if (write_hit) begin
        dirty_q <= 1'b1;
      end

      if (read_issue) begin
        loading_q <= (read_word != LAST_WORD);
        word_q    <= read_word + 4'd1;
      end else if (fresh) begin
        loading_q <= 1'b1;
        word_q    <= 4'd0;
      end
    end
  end

  // ---------------------------------------------------------------- read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_en <= 1'b0;
    end else begin
      load_en <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      load_word <= read_word;
    end
  end

  // ---------------------------------------------------------------- readiness
  // Looks one edge ahead: a first symbol that moves at the next edge has
  // its branch metrics formed one edge later, so the last word may still
  // be issued in this cycle. Any write this cycle counts as not ready.
  assign set_ready = !wr_valid &&
                     ((!loading_q && !dirty_q && !set_changed) ||
                      (loading_q && !set_changed && (word_q == LAST_WORD)));

  // Nothing loading, due or written, for the memory test's start
  assign quiet = !loading_q && !dirty_q && !set_changed && !wr_valid;

  // ---------------------------------------------------------------- SRAM port
  logic        sram_enable;
  logic [5:0]  sram_address;
  logic [63:0] sram_mask;

  assign sram_enable  = wr_valid || read_issue;
  assign sram_address = wr_valid ? wr_address : {read_set, read_word};

  // The lane mask is decoded with constant selects. Yosys reads a write
  // through a variable part-select as a shift by a negative offset, which
  // simulates in Verilator as lane 0 for every lane.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_mask
    assign sram_mask[16*lane +: 16] = {16{wr_lane == 2'(lane)}};
  end

  eq_sram_64x64 u_sram (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (sram_enable),
    .write        (wr_valid),
    .address      (sram_address),
    .write_data   ({4{wr_data}}),
    .write_mask   (sram_mask),
    .read_data    (load_data),
    .test_run     (test_run),
    .test_hold    (test_hold),
    .test_enable  (test_enable),
    .test_access  (test_access),
    .test_write   (test_write),
    .test_address (test_address),
    .test_value   (test_value),
    .test_checker (test_checker),
    .test_masked  (test_masked),
    .fail_q       (test_fail)
  );

endmodule

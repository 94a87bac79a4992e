// ======================================================================
// eq_buffer_ctrl.sv  Burst banks, reverse read and read capture
// ======================================================================

module eq_buffer_ctrl #(
  parameter int BM_W          = 7,
  parameter int SAMPLE_COPIES = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       alloc,
  input  logic [8:0]                 alloc_len_m1,
  input  logic [7:0]                 alloc_known,
  output logic                       alloc_bank,
  output logic                       bank_free,
  output logic [10:0]                backlog,
  output logic [10:0]                pending,

  input  logic                       fwd_valid,
  input  logic                       fwd_bank,
  input  logic [8:0]                 fwd_index,
  input  logic                       fwd_last,
  input  logic [11:0]                fwd_sample,
  input  logic [16*(BM_W+3)-1:0]     fwd_alpha,

  input  logic                       almost_full,
  input  logic                       llr_valid,
  input  logic                       llr_taken,

  output logic                       copy_now,
  output logic                       copy_next,
  output logic                       bwd_valid,
  output logic [6*SAMPLE_COPIES-1:0] bwd_i,
  output logic [6*SAMPLE_COPIES-1:0] bwd_q,
  output logic                       bwd_known,
  output logic [1:0]                 bwd_known_sym,
  output logic                       bwd_load,
  output logic [3:0]                 bwd_load_state,
  output logic [16*(BM_W+3)-1:0]     alpha_q,
  output logic [9:0]                 tag_q,
  output logic                       idle,

  input  logic                       test_run,
  input  logic                       test_hold,
  input  logic                       test_enable,
  input  logic                       test_access,
  input  logic                       test_write,
  input  logic [8:0]                 test_address,
  input  logic                       test_value,
  input  logic                       test_checker,
  input  logic                       test_masked,
  output logic [5:0]                 test_fail
);

  localparam int SM_W    = BM_W + 3;
  localparam int ALPHA_W = 16 * SM_W;
  localparam int USED_W  = ALPHA_W + 12;
  localparam int WORD_W  = 192;

  // ---------------------------------------------------------------- bank state
  // A bank is busy from its first symbol's allocation and complete from the
  // write of word N-1. Both end with the read of word 0.
  logic [1:0] busy_q;
  logic [1:0] complete_q;
  logic       write_bank_q;
  logic [8:0] len_q [2];
  logic [7:0] known_q [2];

  logic       read_issue;
  logic       read_bank_q;
  logic       read_first;
  logic       read_last;
  logic [8:0] read_address;

  logic       w_last_q;
  logic       w_bank_q;
  logic       w_valid_q;

  assign alloc_bank = write_bank_q;
  assign bank_free  = !busy_q[write_bank_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank_q <= 1'b0;
    end else if (alloc) begin
      write_bank_q <= !write_bank_q;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      len_q[write_bank_q]   <= alloc_len_m1;
      known_q[write_bank_q] <= alloc_known;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_state
    logic allocated;
    logic released;
    logic filled;

    assign allocated = alloc && (write_bank_q == 1'(b));
    assign released  = read_issue && read_last && (read_bank_q == 1'(b));
    assign filled    = w_valid_q && w_last_q && (w_bank_q == 1'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_q[b]     <= 1'b0;
        complete_q[b] <= 1'b0;
      end else begin
        if (allocated) begin
          busy_q[b] <= 1'b1;
        end else if (released) begin
          busy_q[b] <= 1'b0;
        end

        if (filled) begin
          complete_q[b] <= 1'b1;
        end else if (released) begin
          complete_q[b] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- words still to read and LLRs still to hand over, hold-off rule 3
  logic [10:0] alloc_words;

  assign alloc_words = alloc ? {2'b00, alloc_len_m1} + 11'd1 : 11'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog <= '0;
      pending <= '0;
    end else begin
      backlog <= backlog + alloc_words - 11'(read_issue);
      pending <= pending + alloc_words - 11'(llr_taken);
    end
  end

  // ---------------------------------------------------------------- forward write, edge 2
  logic [1:0]  w_enable_q;
  logic [8:0]  w_index_q;
  logic [11:0] w_sample_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_enable_q <= '0;
      w_valid_q  <= 1'b0;
    end else begin
      w_enable_q <= {fwd_valid && fwd_bank, fwd_valid && !fwd_bank};
      w_valid_q  <= fwd_valid;
    end
  end

  always_ff @(posedge clk) begin
    w_index_q  <= fwd_index;
    w_sample_q <= fwd_sample;
    w_last_q   <= fwd_last;
    w_bank_q   <= fwd_bank;
  end

  logic [WORD_W-1:0] write_word;
  logic [WORD_W-1:0] write_mask;

  assign write_word = {{(WORD_W-USED_W){1'b0}}, w_sample_q, fwd_alpha};
  assign write_mask = {{(WORD_W-USED_W){1'b0}}, {USED_W{1'b1}}};

  // ---------------------------------------------------------------- reverse read, edge 0
  logic       started_q;
  logic [8:0] address_q;
  logic [1:0] position_q;

  logic       read_known;
  logic [1:0] read_known_sym;
  logic [7:0] read_desc_known;

  assign read_issue   = complete_q[read_bank_q] && !almost_full;
  assign read_first   = !started_q;
  assign read_address = started_q ? address_q : len_q[read_bank_q];
  assign read_last    = (read_address == 9'd0);

  assign copy_next = read_issue && read_first;

  assign read_desc_known = known_q[read_bank_q];
  assign read_known      = (position_q != 2'd2) || (read_address[8:1] == 8'd0);

  always_comb begin
    if (position_q == 2'd0) begin
      read_known_sym = read_desc_known[7:6];
    end else if (position_q == 2'd1) begin
      read_known_sym = read_desc_known[5:4];
    end else if (read_address[0]) begin
      read_known_sym = read_desc_known[3:2];
    end else begin
      read_known_sym = read_desc_known[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_q <= 1'b0;
      started_q   <= 1'b0;
      address_q   <= '0;
      position_q  <= '0;
    end else if (read_issue) begin
      if (read_last) begin
        read_bank_q <= !read_bank_q;
        started_q   <= 1'b0;
        position_q  <= 2'd0;
      end else begin
        started_q  <= 1'b1;
        address_q  <= read_address - 9'd1;
        position_q <= (position_q == 2'd2) ? 2'd2 : position_q + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------- SRAM banks
  logic [1:0] read_enable;
  logic [63:0] read_data [2][3];

  assign read_enable[0] = read_issue && !read_bank_q;
  assign read_enable[1] = read_issue && read_bank_q;

  eq_sram_512x64 u_bank_a0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (w_enable_q[0] || read_enable[0]),
    .write        (w_enable_q[0]),
    .address      (w_enable_q[0] ? w_index_q : read_address),
    .write_data   (write_word[63:0]),
    .write_mask   (write_mask[63:0]),
    .read_data    (read_data[0][0]),
    .test_run     (test_run),
    .test_hold    (test_hold),
    .test_enable  (test_enable),
    .test_access  (test_access),
    .test_write   (test_write),
    .test_address (test_address),
    .test_value   (test_value),
    .test_checker (test_checker),
    .test_masked  (test_masked),
    .fail_q       (test_fail[0])
  );

  eq_sram_512x64 u_bank_a1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (w_enable_q[0] || read_enable[0]),
    .write        (w_enable_q[0]),
    .address      (w_enable_q[0] ? w_index_q : read_address),
    .write_data   (write_word[127:64]),
    .write_mask   (write_mask[127:64]),
    .read_data    (read_data[0][1]),
    .test_run     (test_run),
    .test_hold    (test_hold),
    .test_enable  (test_enable),
    .test_access  (test_access),
    .test_write   (test_write),
    .test_address (test_address),
    .test_value   (test_value),
    .test_checker (test_checker),
    .test_masked  (test_masked),
    .fail_q       (test_fail[1])
  );

  eq_sram_512x64 u_bank_a2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (w_enable_q[0] || read_enable[0]),
    .write        (w_enable_q[0]),
    .address      (w_enable_q[0] ? w_index_q : read_address),
    .write_data   (write_word[191:128]),
    .write_mask   (write_mask[191:128]),
    .read_data    (read_data[0][2]),
    .test_run     (test_run),
    .test_hold    (test_hold),
    .test_enable  (test_enable),
    .test_access  (test_access),
    .test_write   (test_write),
    .test_address (test_address),
    .test_value   (test_value),
    .test_checker (test_checker),
    .test_masked  (test_masked),
    .fail_q       (test_fail[2])
  );

  eq_sram_512x64 u_bank_b0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (w_enable_q[1] || read_enable[1]),
    .write        (w_enable_q[1]),
    .address      (w_enable_q[1] ? w_index_q : read_address),
    .write_data   (write_word[63:0]),
    .write_mask   (write_mask[63:0]),
    .read_data    (read_data[1][0]),
    .test_run     (test_run),
    .test_hold    (test_hold),
    .test_enable  (test_enable),
    .test_access  (test_access),
    .test_write   (test_write),
    .test_address (test_address),
    .test_value   (test_value),
    .test_checker (test_checker),
    .test_masked  (test_masked),
    .fail_q       (test_fail[3])
  );

  eq_sram_512x64 u_bank_b1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (w_enable_q[1] || read_enable[1]),
    .write        (w_enable_q[1]),
    .address      (w_enable_q[1] ? w_index_q : read_address),
    .write_data   (write_word[127:64]),
    .write_mask   (write_mask[127:64]),
    .read_data    (read_data[1][1]),
    .test_run     (test_run),
    .test_hold    (test_hold),
    .test_enable  (test_enable),
    .test_access  (test_access),
    .test_write   (test_write),
    .test_address (test_address),
    .test_value   (test_value),
    .test_checker (test_checker),
    .test_masked  (test_masked),
    .fail_q       (test_fail[4])
  );

  eq_sram_512x64 u_bank_b2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (w_enable_q[1] || read_enable[1]),
    .write        (w_enable_q[1]),
    .address      (w_enable_q[1] ? w_index_q : read_address),
    .write_data   (write_word[191:128]),
    .write_mask   (write_mask[191:128]),
    .read_data    (read_data[1][2]),
    .test_run     (test_run),
    .test_hold    (test_hold),
    .test_enable  (test_enable),
    .test_access  (test_access),
    .test_write   (test_write),
    .test_address (test_address),
    .test_value   (test_value),
    .test_checker (test_checker),
    .test_masked  (test_masked),
    .fail_q       (test_fail[5])
  );

  // ---------------------------------------------------------------- read stage, edge 0
  logic       rv_valid_q;
  logic [1:0] rv_bank_valid_q;
  logic       rv_bank_q;
  logic [8:0] rv_index_q;
  logic       rv_first_q;
  logic       rv_last_q;
  logic       rv_known_q;
  logic [1:0] rv_known_sym_q;
  logic [3:0] rv_tail_state_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rv_valid_q      <= 1'b0;
      rv_bank_valid_q <= '0;
    end else begin
      rv_valid_q      <= read_issue;
      rv_bank_valid_q <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    rv_bank_q       <= read_bank_q;
    rv_index_q      <= read_address;
    rv_first_q      <= read_first;
    rv_last_q       <= read_last;
    rv_known_q      <= read_known;
    rv_known_sym_q  <= read_known_sym;
    rv_tail_state_q <= {read_desc_known[5:4], read_desc_known[7:6]};
  end

  assign copy_now = rv_valid_q && rv_first_q;

  // ---------------------------------------------------------------- capture, edge 1
  // The macros give data late in the cycle, so each macro's used bits go
  // straight into their own gated capture flops. The bank is chosen after.
  logic [USED_W-1:0] capture_q [2];

  for (genvar b = 0; b < 2; b++) begin : g_capture
    for (genvar m = 0; m < 3; m++) begin : g_macro
      localparam int LOW  = 64 * m;
      localparam int HIGH = (64 * m + 63 < USED_W - 1) ? 64 * m + 63 : USED_W - 1;

      logic              capture_clk;
      logic [HIGH:LOW]   part_q;

      eq_clock_gate u_gate (
        .clk         (clk),
        .enable       (rv_bank_valid_q[b]),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
      );

      always_ff @(posedge capture_clk) begin
        part_q <= read_data[b][m][HIGH-LOW:0];
      end

      assign capture_q[b][HIGH:LOW] = part_q;
    end
  end

  logic       cap_valid_q;
  logic       cap_bank_q;
  logic [8:0] cap_index_q;
  logic       cap_first_q;
  logic       cap_last_q;
  logic       cap_known_q;
  logic [1:0] cap_known_sym_q;
  logic [3:0] cap_tail_state_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid_q <= 1'b0;
    end else begin
      cap_valid_q <= rv_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    cap_bank_q       <= rv_bank_q;
    cap_index_q      <= rv_index_q;
    cap_first_q      <= rv_first_q;
    cap_last_q       <= rv_last_q;
    cap_known_q      <= rv_known_q;
    cap_known_sym_q  <= rv_known_sym_q;
    cap_tail_state_q <= rv_tail_state_q;
  end

  logic [ALPHA_W-1:0] capture_alpha;

  assign capture_alpha = cap_bank_q ? capture_q[1][ALPHA_W-1:0] : capture_q[0][ALPHA_W-1:0];

  // The sample feeds the branch metrics in the same cycle, so its bank
  // select has a flop of its own for each sample copy. They are taken from
  // the read enable so that synthesis does not merge them with cap_bank_q
  // and its wide fanout, and kept so that it does not merge them with each
  // other.
  for (genvar copy = 0; copy < SAMPLE_COPIES; copy++) begin : g_sample
    logic cap_sample_bank_q;

    (* keep *)
    always_ff @(posedge clk) begin
      cap_sample_bank_q <= rv_bank_valid_q[1];
    end

    assign bwd_i[6*copy +: 6] = cap_sample_bank_q ? capture_q[1][ALPHA_W +: 6] : capture_q[0][ALPHA_W +: 6];
    assign bwd_q[6*copy +: 6] = cap_sample_bank_q ? capture_q[1][ALPHA_W+6 +: 6] : capture_q[0][ALPHA_W+6 +: 6];
  end

  assign bwd_valid      = cap_valid_q;
  assign bwd_known      = cap_known_q;
  assign bwd_known_sym  = cap_known_sym_q;
  assign bwd_load       = cap_valid_q && cap_first_q;
  assign bwd_load_state = cap_tail_state_q;

  // ---------------------------------------------------------------- alpha delay line, edge 2
  logic alpha_clk;

  eq_clock_gate u_alpha_gate (
    .clk         (clk),
    .enable       (cap_valid_q),
    .test_enable (scan_en),
    .gated_clk   (alpha_clk)
  );

  always_ff @(posedge alpha_clk) begin
    alpha_q <= capture_alpha;
  end

  always_ff @(posedge clk) begin
    tag_q <= {cap_last_q, cap_index_q};
  end

  // ---------------------------------------------------------------- reads in flight
  logic [3:0] in_flight_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight_q <= '0;
    end else begin
      in_flight_q <= in_flight_q + 4'(read_issue) - 4'(llr_valid);
    end
  end

  assign idle = (busy_q == 2'b00) && (in_flight_q == 4'd0);

endmodule

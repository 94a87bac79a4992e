// ======================================================================
// mummichog_eq.sv  Burst trellis equalizer and soft demapper, top level
// ======================================================================

module mummichog_eq #(
  parameter int BM_W = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic [11:0] m_axis_tdata,
  output logic [8:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  output logic        status_idle,
  output logic        status_cfg_error,
  output logic        status_len_error,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail
);

  localparam int SM_W          = BM_W + 3;
  localparam int SAMPLE_COPIES = 8;

  typedef enum logic [1:0] {
    PACKET_IDLE,
    PACKET_BURST,
    PACKET_CONFIG,
    PACKET_DROP
  } packet_t;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ---------------------------------------------------------------- reset
  logic rst_sync_n;
  logic rst_port_n;

  eq_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_port_n (rst_port_n),
    .rst_sync_n (rst_sync_n)
  );

  // ---------------------------------------------------------------- unit wiring
  logic [8:0]  ctrl_len_m1;
  logic [2:0]  ctrl_shift;
  logic [1:0]  ctrl_set;
  logic [10:0] ctrl_backlog_limit;
  logic [10:0] ctrl_pending_limit;
  logic [7:0]  known;
  logic        cfg_wr_valid;
  logic [5:0]  cfg_wr_address;
  logic [1:0]  cfg_wr_lane;
  logic [15:0] cfg_wr_data;

  logic        load_en;
  logic [3:0]  load_word;
  logic [63:0] load_data;
  logic        set_ready;

  logic        alloc_bank;
  logic        bank_free;
  logic [10:0] backlog;
  logic [10:0] pending;
  logic        copy_now;
  logic        copy_next;
  logic        bwd_valid;
  logic [6*SAMPLE_COPIES-1:0] bwd_i;
  logic [6*SAMPLE_COPIES-1:0] bwd_q;
  logic        bwd_known;
  logic [1:0]  bwd_known_sym;
  logic        bwd_load;
  logic [3:0]  bwd_load_state;
  logic [16*SM_W-1:0] bwd_alpha;
  logic [9:0]  bwd_tag;
  logic        buffer_idle;

  logic [64*BM_W-1:0] fwd_bm;
  logic               fwd_bm_valid;
  logic [767:0]       fwd_centroids;
  logic [16*SM_W-1:0] alpha;
  logic [64*BM_W-1:0] bwd_bm;
  logic               bwd_bm_valid;
  logic [16*SM_W-1:0] beta;

  logic        test_close;
  logic        test_quiet;
  logic        store_quiet;
  logic        test_run;
  logic        test_hold;
  logic        test_enable;
  logic        test_access;
  logic        test_write;
  logic [8:0]  test_address;
  logic        test_value;
  logic        test_checker;
  logic        test_masked;
  logic [6:0]  test_fail;

  logic        llr_valid;
  logic [9:0]  llr_tag;
  logic [5:0]  llr_i;
  logic [5:0]  llr_q;
  logic        almost_full;
  logic        output_drained;
  logic        output_taken;

  // ---------------------------------------------------------------- input register, edge 0
  // s_axis_tready is a register, so the decision to accept a beat is made
  // one cycle ahead. A beat that may start a burst gets a ready only when
  // the hold-off prediction go_next allows it to move on at the next edge.
  logic        ready_q;
  logic        in_valid_q;
  logic [15:0] in_data_q;
  logic        in_last_q;
  logic        in_user_q;

  logic        hold;
  logic        take;

  assign s_axis_tready = ready_q;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      in_valid_q <= 1'b0;
    end else if (ready_q) begin
      in_valid_q <= s_axis_tvalid;
    end else if (take) begin
      in_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      in_data_q <= s_axis_tdata;
      in_last_q <= s_axis_tlast;
      in_user_q <= s_axis_tuser;
    end
  end

  // ---------------------------------------------------------------- packet tracking
  packet_t    packet_q;
  logic [8:0] index_q;
  logic [8:0] remain_q;
  logic       fill_q;
  logic       go_q;
  logic [2:0] burst_shift_q;
  logic [7:0] burst_known_q;
  logic       burst_bank_q;

  logic beat_first;
  logic burst_head;
  logic take_symbol;
  logic take_config;
  logic config_beat;

  assign beat_first  = (packet_q == PACKET_IDLE);
  assign burst_head  = in_valid_q && beat_first && !in_user_q;
  assign config_beat = in_valid_q && ((beat_first && in_user_q) || (packet_q == PACKET_CONFIG));

  assign hold = in_valid_q && (fill_q || (burst_head && !go_q));
  assign take = in_valid_q && !hold;

  assign take_symbol = take && (burst_head || (packet_q == PACKET_BURST));
  assign take_config = take && config_beat;

  logic       head_moves;
  logic [8:0] symbol_index;
  logic [8:0] symbol_remain;
  logic       symbol_final;
  logic       early_end;
  logic       late_end;

  assign head_moves    = take_symbol && burst_head;
  assign symbol_index  = burst_head ? 9'd0 : index_q;
  assign symbol_remain = burst_head ? ctrl_len_m1 : remain_q;
  assign symbol_final  = (symbol_remain == 9'd0);
  assign early_end     = take_symbol && in_last_q && !symbol_final;
  assign late_end      = take_symbol && !in_last_q && symbol_final;

  packet_t packet_next;

  always_comb begin
    packet_next = packet_q;
    if (take && in_last_q) begin
      packet_next = PACKET_IDLE;
    end else if (take_symbol && symbol_final) begin
      packet_next = PACKET_DROP;
    end else if (take_symbol) begin
      packet_next = PACKET_BURST;
    end else if (take_config) begin
      packet_next = PACKET_CONFIG;
    end
  end

  // ---------------------------------------------------------------- symbol source
  // A symbol enters the sample register from the input register or, after
  // an early end, as a zero filler made here.
  logic       emit;
  logic [8:0] emit_index;
  logic [8:0] emit_remain;
  logic [2:0] emit_shift;
  logic [7:0] emit_known_word;
  logic       emit_known;
  logic [1:0] emit_known_sym;
  logic       fill_next;

  assign emit        = fill_q || take_symbol;
  assign emit_index  = fill_q ? index_q : symbol_index;
  assign emit_remain = fill_q ? remain_q : symbol_remain;

  assign emit_shift      = head_moves ? ctrl_shift : burst_shift_q;
  assign emit_known_word = head_moves ? known : burst_known_q;

  assign emit_known = (emit_index[8:1] == 8'd0) || (emit_remain[8:1] == 8'd0);

  always_comb begin
    if (emit_index == 9'd0) begin
      emit_known_sym = emit_known_word[1:0];
    end else if (emit_index == 9'd1) begin
      emit_known_sym = emit_known_word[3:2];
    end else if (emit_remain == 9'd1) begin
      emit_known_sym = emit_known_word[5:4];
    end else begin
      emit_known_sym = emit_known_word[7:6];
    end
  end

  assign fill_next = fill_q ? (remain_q != 9'd0) : early_end;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      packet_q <= PACKET_IDLE;
      fill_q   <= 1'b0;
      index_q  <= '0;
      remain_q <= '0;
    end else begin
      packet_q <= packet_next;
      fill_q   <= fill_next;
      if (emit) begin
        index_q  <= emit_index + 9'd1;
        remain_q <= emit_remain - 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      burst_shift_q <= '0;
      burst_known_q <= '0;
      burst_bank_q  <= 1'b0;
    end else if (head_moves) begin
      burst_shift_q <= ctrl_shift;
      burst_known_q <= known;
      burst_bank_q  <= alloc_bank;
    end
  end

  // ---------------------------------------------------------------- hold-off and ready
  // go_next predicts that a first symbol in the input register may move at
  // the next edge. It is held low while a configuration beat is in the
  // input register, because that beat's write lands only at this edge.
  logic go_next;
  logic ready_next;
  logic backlog_fits;

  assign backlog_fits = (backlog <= ctrl_backlog_limit) && (pending <= ctrl_pending_limit);
  assign go_next      = set_ready && bank_free && backlog_fits && !config_beat && !head_moves;

  // The input must stay closed from an early tlast until the fillers are
  // made. A beat taken at this edge is seen only in the next cycle, so its
  // tlast is decoded from the ports here. This is the one path from the
  // input ports that does not end at the input register.
  logic arriving_open;
  logic arriving_early;

  assign arriving_open  = (packet_next == PACKET_BURST) &&
                          (take_symbol ? (symbol_remain != 9'd1) : (remain_q != 9'd0));
  assign arriving_early = s_axis_tvalid && s_axis_tlast &&
                          (arriving_open || ((packet_next == PACKET_IDLE) && !s_axis_tuser));

  always_comb begin
    if (hold) begin
      ready_next = !fill_next && (in_user_q || (go_next && !in_last_q));
    end else if (ready_q) begin
      ready_next = !fill_next && ((packet_next != PACKET_IDLE) || go_next) && !arriving_early;
    end else begin
      ready_next = !fill_next;
    end
  end

  // A memory test request closes the input once the last beat accepted
  // has ended its packet, so a packet that has begun is taken whole.
  logic packet_open_q;
  logic packet_open_next;

  assign packet_open_next = (ready_q && s_axis_tvalid) ? !s_axis_tlast : packet_open_q;

  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next && (packet_open_next || !test_close);
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      go_q          <= 1'b0;
      packet_open_q <= 1'b0;
    end else begin
      go_q          <= go_next;
      packet_open_q <= packet_open_next;
    end
  end

  // ---------------------------------------------------------------- sample register, edge 1
  function automatic logic [5:0] scale(input logic [7:0] value, input logic [2:0] shift);
    logic signed [7:0] shifted;
    shifted = $signed(value) >>> shift;
    if (shifted > 8'sd31) begin
      return 6'd31;
    end else if (shifted < -8'sd32) begin
      return 6'h20;
    end
    return shifted[5:0];
  endfunction

  logic       smp_valid_q;
  logic [5:0] sample_i;
  logic [5:0] sample_q;
  logic [5:0] smp_i_q;
  logic [5:0] smp_q_q;
  logic [6*SAMPLE_COPIES-1:0] bmu_sample_i;
  logic [6*SAMPLE_COPIES-1:0] bmu_sample_q;
  logic [8:0] smp_index_q;
  logic       smp_first_q;
  logic       smp_second_q;
  logic       smp_last_q;
  logic       smp_known_q;
  logic [1:0] smp_known_sym_q;
  logic       smp_bank_q;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      smp_valid_q <= 1'b0;
    end else begin
      smp_valid_q <= emit;
    end
  end

  assign sample_i = fill_q ? 6'd0 : scale(in_data_q[7:0], emit_shift);
  assign sample_q = fill_q ? 6'd0 : scale(in_data_q[15:8], emit_shift);

  // The sample is loaded into one copy for the bank write and one for each
  // group of eight forward branches, so that no register drives all 64.
  // Synthesis merges equal registers, so every copy is a register of its
  // own with the keep attribute.
  (* keep *)
  always_ff @(posedge clk) begin
    if (emit) begin
      smp_i_q <= sample_i;
      smp_q_q <= sample_q;
    end
  end

  for (genvar copy = 0; copy < SAMPLE_COPIES; copy++) begin : g_bmu_sample
    logic [5:0] sample_i_q;
    logic [5:0] sample_q_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (emit) begin
        sample_i_q <= sample_i;
        sample_q_q <= sample_q;
      end
    end

    assign bmu_sample_i[6*copy +: 6] = sample_i_q;
    assign bmu_sample_q[6*copy +: 6] = sample_q_q;
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      smp_index_q     <= emit_index;
      smp_first_q     <= (emit_index == 9'd0);
      smp_second_q    <= (emit_index == 9'd1);
      smp_last_q      <= (emit_remain == 9'd0);
      smp_known_q     <= emit_known;
      smp_known_sym_q <= emit_known_sym;
      smp_bank_q      <= head_moves ? alloc_bank : burst_bank_q;
    end
  end

  // ---------------------------------------------------------------- forward control, edge 2
  logic       head_load_q;
  logic [3:0] head_state_q;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      head_load_q <= 1'b0;
    end else begin
      head_load_q <= smp_valid_q && smp_second_q;
    end
  end

  always_ff @(posedge clk) begin
    head_state_q <= {burst_known_q[1:0], burst_known_q[3:2]};
  end

  // ---------------------------------------------------------------- configuration
  eq_cfg_parser u_cfg (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .rst_port_n         (rst_port_n),
    .beat_valid         (take_config),
    .beat_first         (beat_first),
    .beat_data          (in_data_q),
    .len_error          (early_end || late_end),
    .ctrl_len_m1        (ctrl_len_m1),
    .ctrl_shift         (ctrl_shift),
    .ctrl_set           (ctrl_set),
    .ctrl_backlog_limit (ctrl_backlog_limit),
    .ctrl_pending_limit (ctrl_pending_limit),
    .known              (known),
    .wr_valid           (cfg_wr_valid),
    .wr_address         (cfg_wr_address),
    .wr_lane            (cfg_wr_lane),
    .wr_data            (cfg_wr_data),
    .status_cfg_error   (status_cfg_error),
    .status_len_error   (status_len_error)
  );

  eq_centroid_store u_cstore (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .ctrl_set    (ctrl_set),
    .wr_valid    (cfg_wr_valid),
    .wr_address  (cfg_wr_address),
    .wr_lane     (cfg_wr_lane),
    .wr_data     (cfg_wr_data),
    .burst_start (head_moves),
    .copy_now    (copy_now),
    .copy_next   (copy_next),
    .load_en     (load_en),
    .load_word   (load_word),
    .load_data   (load_data),
    .set_ready   (set_ready),
    .quiet       (store_quiet),
    .test_run     (test_run),
    .test_hold    (test_hold),
    .test_enable  (test_enable),
    .test_access  (test_access),
    .test_write   (test_write),
    .test_address (test_address),
    .test_value   (test_value),
    .test_checker (test_checker),
    .test_masked  (test_masked),
    .test_fail    (test_fail[6])
  );

  // ---------------------------------------------------------------- forward path
  eq_bmu #(
    .BM_W          (BM_W),
    .SAMPLE_COPIES (SAMPLE_COPIES),
    .BACKWARD      (1'b0)
  ) u_bmu_fwd (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .in_valid     (smp_valid_q),
    .in_i         (bmu_sample_i),
    .in_q         (bmu_sample_q),
    .in_known     (smp_known_q),
    .in_known_sym (smp_known_sym_q),
    .bm_q         (fwd_bm),
    .bm_valid_q   (fwd_bm_valid),
    .load_en      (load_en),
    .load_word    (load_word),
    .load_data    (load_data),
    .copy_en      (1'b0),
    .copy_data    ('0),
    .centroids    (fwd_centroids)
  );

  eq_acs_array #(
    .BM_W     (BM_W),
    .BACKWARD (1'b0)
  ) u_acs_fwd (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .step       (fwd_bm_valid),
    .bm         (fwd_bm),
    .clear      (smp_valid_q && smp_first_q),
    .load       (head_load_q),
    .load_state (head_state_q),
    .metric_q   (alpha)
  );

  // ---------------------------------------------------------------- banks and backward path
  eq_buffer_ctrl #(
    .BM_W          (BM_W),
    .SAMPLE_COPIES (SAMPLE_COPIES)
  ) u_buf (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .alloc          (head_moves),
    .alloc_len_m1   (ctrl_len_m1),
    .alloc_known    (known),
    .alloc_bank     (alloc_bank),
    .bank_free      (bank_free),
    .backlog        (backlog),
    .pending        (pending),
    .fwd_valid      (smp_valid_q),
    .fwd_bank       (smp_bank_q),
    .fwd_index      (smp_index_q),
    .fwd_last       (smp_last_q),
    .fwd_sample     ({smp_q_q, smp_i_q}),
    .fwd_alpha      (alpha),
    .almost_full    (almost_full),
    .llr_valid      (llr_valid),
    .llr_taken      (output_taken),
    .copy_now       (copy_now),
    .copy_next      (copy_next),
    .bwd_valid      (bwd_valid),
    .bwd_i          (bwd_i),
    .bwd_q          (bwd_q),
    .bwd_known      (bwd_known),
    .bwd_known_sym  (bwd_known_sym),
    .bwd_load       (bwd_load),
    .bwd_load_state (bwd_load_state),
    .alpha_q        (bwd_alpha),
    .tag_q          (bwd_tag),
    .idle           (buffer_idle),
    .test_run       (test_run),
    .test_hold      (test_hold),
    .test_enable    (test_enable),
    .test_access    (test_access),
    .test_write     (test_write),
    .test_address   (test_address),
    .test_value     (test_value),
    .test_checker   (test_checker),
    .test_masked    (test_masked),
    .test_fail      (test_fail[5:0])
  );

  eq_bmu #(
    .BM_W          (BM_W),
    .SAMPLE_COPIES (SAMPLE_COPIES),
    .BACKWARD      (1'b1)
  ) u_bmu_bwd (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .in_valid     (bwd_valid),
    .in_i         (bwd_i),
    .in_q         (bwd_q),
    .in_known     (bwd_known),
    .in_known_sym (bwd_known_sym),
    .bm_q         (bwd_bm),
    .bm_valid_q   (bwd_bm_valid),
    .load_en      (1'b0),
    .load_word    (4'd0),
    .load_data    (64'd0),
    .copy_en      (copy_now),
    .copy_data    (fwd_centroids),
    /* verilator lint_off PINCONNECTEMPTY */
    .centroids    ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  eq_acs_array #(
    .BM_W     (BM_W),
    .BACKWARD (1'b1)
  ) u_acs_bwd (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .step       (bwd_bm_valid),
    .bm         (bwd_bm),
    .clear      (1'b0),
    .load       (bwd_load),
    .load_state (bwd_load_state),
    .metric_q   (beta)
  );

  eq_llr_combiner #(
    .BM_W  (BM_W),
    .TAG_W (10)
  ) u_llr (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (bwd_bm_valid),
    .in_tag    (bwd_tag),
    .alpha     (bwd_alpha),
    .bm        (bwd_bm),
    .beta      (beta),
    .out_valid (llr_valid),
    .out_tag   (llr_tag),
    .llr_i     (llr_i),
    .llr_q     (llr_q)
  );

  // ---------------------------------------------------------------- output
  eq_out_fifo u_ofifo (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .rst_port_n    (rst_port_n),
    .scan_en       (scan_en),
    .push          (llr_valid),
    .push_llr      ({llr_q, llr_i}),
    .push_index    (llr_tag[8:0]),
    .push_last     (llr_tag[9]),
    .almost_full   (almost_full),
    .drained       (output_drained),
    .taken_q       (output_taken),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // ---------------------------------------------------------------- status
  logic symbol_waiting;

  assign symbol_waiting = in_valid_q && (burst_head || (packet_q == PACKET_BURST));

  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      status_idle <= 1'b1;
    end else begin
      status_idle <= !symbol_waiting && buffer_idle && output_drained;
    end
  end

  // ---------------------------------------------------------------- memory test
  // The run starts with the input closed and empty, every burst handed
  // over and the centroid store at rest, so no functional access is left.
  assign test_quiet = !ready_q && !in_valid_q && buffer_idle && output_drained && store_quiet;

  eq_mbist u_mbist (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .rst_port_n (rst_port_n),
    .scan_en    (scan_en),
    .start      (mbist_start),
    .quiet      (test_quiet),
    .close      (test_close),
    .run_q      (test_run),
    .hold_q     (test_hold),
    .enable_q   (test_enable),
    .access_q   (test_access),
    .write_q    (test_write),
    .address_q  (test_address),
    .value_q    (test_value),
    .checker_q  (test_checker),
    .masked_q   (test_masked),
    .flags      (test_fail),
    .done       (mbist_done),
    .fail       (mbist_fail)
  );

endmodule

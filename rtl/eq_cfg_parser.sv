// ======================================================================
// eq_cfg_parser.sv  Configuration registers, centroid writes and status
// ======================================================================

module eq_cfg_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_port_n,

  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [15:0] beat_data,
  input  logic        len_error,

  output logic [8:0]  ctrl_len_m1,
  output logic [2:0]  ctrl_shift,
  output logic [1:0]  ctrl_set,
  output logic [10:0] ctrl_backlog_limit,
  output logic [10:0] ctrl_pending_limit,
  output logic [7:0]  known,

  output logic        wr_valid,
  output logic [5:0]  wr_address,
  output logic [1:0]  wr_lane,
  output logic [15:0] wr_data,

  output logic        status_cfg_error,
  output logic        status_len_error
);

  // Hold-off rule 3 admits a first symbol while at most N + 11 words are
  // still to be read and at most N + 20 LLRs are still to be handed over,
  // so both limits are kept next to CTRL.
  localparam int unsigned BACKLOG_MARGIN = 12;
  localparam int unsigned PENDING_MARGIN = 21;

  // ---------------------------------------------------------------- address tracking
  logic [9:0] address_q;
  logic       discard_q;

  logic data_beat;

  assign data_beat = beat_valid && !beat_first && !discard_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_q <= '0;
      discard_q <= 1'b0;
    end else if (beat_valid && beat_first) begin
      address_q <= beat_data[9:0];
      discard_q <= (beat_data[15:10] != 6'd0);
    end else if (data_beat) begin
      address_q <= address_q + 10'd1;
    end
  end

  // ---------------------------------------------------------------- decode
  logic hit_ctrl;
  logic hit_known;
  logic hit_clear;
  logic hit_centroid;
  logic ctrl_too_short;
  logic header_error;
  logic write_error;

  assign hit_ctrl     = (address_q == 10'h000);
  assign hit_known    = (address_q == 10'h001);
  assign hit_clear    = (address_q == 10'h002);
  assign hit_centroid = (address_q[9:8] == 2'b01) && (address_q[5:4] != 2'b11);

  assign ctrl_too_short = (beat_data[8:0] < 9'd3);

  assign header_error = beat_valid && beat_first && (beat_data[15:10] != 6'd0);
  assign write_error  = data_beat && ((hit_ctrl && ctrl_too_short) ||
                                      !(hit_ctrl || hit_known || hit_clear || hit_centroid));

  // ---------------------------------------------------------------- CTRL and KNOWN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_len_m1        <= 9'd511;
      ctrl_shift         <= 3'd0;
      ctrl_set           <= 2'd0;
      ctrl_backlog_limit <= 11'd511 + 11'(BACKLOG_MARGIN);
      ctrl_pending_limit <= 11'd511 + 11'(PENDING_MARGIN);
    end else if (data_beat && hit_ctrl && !ctrl_too_short) begin
      ctrl_len_m1        <= beat_data[8:0];
      ctrl_shift         <= beat_data[11:9];
      ctrl_set           <= beat_data[13:12];
      ctrl_backlog_limit <= {2'b00, beat_data[8:0]} + 11'(BACKLOG_MARGIN);
      ctrl_pending_limit <= {2'b00, beat_data[8:0]} + 11'(PENDING_MARGIN);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      known <= 8'd0;
    end else if (data_beat && hit_known) begin
      known <= beat_data[7:0];
    end
  end

  // ---------------------------------------------------------------- centroid write request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= data_beat && hit_centroid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_beat) begin
      wr_address <= {address_q[7:6], address_q[5:2]};
      wr_lane    <= address_q[1:0];
      wr_data    <= beat_data;
    end
  end

  // ---------------------------------------------------------------- status flags
  logic clear_cfg;
  logic clear_len;

  assign clear_cfg = data_beat && hit_clear && beat_data[0];
  assign clear_len = data_beat && hit_clear && beat_data[1];

  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      status_cfg_error <= 1'b0;
      status_len_error <= 1'b0;
    end else begin
      status_cfg_error <= (status_cfg_error && !clear_cfg) || header_error || write_error;
      status_len_error <= (status_len_error && !clear_len) || len_error;
    end
  end

endmodule

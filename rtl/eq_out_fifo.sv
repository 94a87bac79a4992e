// ======================================================================
// eq_out_fifo.sv  LLR output FIFO and AXI4-Stream output register
// ======================================================================

module eq_out_fifo #(
  parameter int DEPTH       = 16,
  parameter int ALMOST_FULL = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_port_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [11:0] push_llr,
  input  logic [8:0]  push_index,
  input  logic        push_last,
  output logic        almost_full,
  output logic        drained,
  output logic        taken_q,

  output logic [11:0] m_axis_tdata,
  output logic [8:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int PTR_W   = $clog2(DEPTH);
  localparam int ENTRY_W = 22;

  // ---------------------------------------------------------------- pointers
  logic [PTR_W:0] write_ptr_q;
  logic [PTR_W:0] read_ptr_q;
  logic [PTR_W:0] count;
  logic           fifo_empty;
  logic           pop;

  assign fifo_empty = (write_ptr_q == read_ptr_q);
  assign count      = write_ptr_q - read_ptr_q;

  // m_axis_tready reaches only this term, the valid flag, the read pointer,
  // the handshake register and the output register's clock gate.
  assign pop = !fifo_empty && (!m_axis_tvalid || m_axis_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      almost_full <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_q + (PTR_W+1)'(push);
      read_ptr_q  <= read_ptr_q + (PTR_W+1)'(pop);
      almost_full <= (count >= (PTR_W+1)'(ALMOST_FULL));
    end
  end

  // ---------------------------------------------------------------- storage
  logic [ENTRY_W-1:0] entry_q [DEPTH];
  logic [ENTRY_W-1:0] push_entry;

  assign push_entry = {push_last, push_index, push_llr};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic              entry_clk;
    logic [ENTRY_W-1:0] data_q;

    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_ptr_q[PTR_W-1:0] == PTR_W'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_entry;
    end

    assign entry_q[e] = data_q;
  end

  // ---------------------------------------------------------------- output register
  logic output_clk;

  eq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      {m_axis_tlast, m_axis_tuser, m_axis_tdata} <= '0;
    end else begin
      {m_axis_tlast, m_axis_tuser, m_axis_tdata} <= entry_q[read_ptr_q[PTR_W-1:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (pop) begin
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- handshake, one edge late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= m_axis_tvalid && m_axis_tready;
    end
  end

  assign drained = fifo_empty && !m_axis_tvalid;

endmodule

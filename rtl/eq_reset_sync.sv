// ======================================================================
// eq_reset_sync.sv  Two-flop reset synchronizer with test bypass
// ======================================================================

module eq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_port_n,
  output logic rst_sync_n
);

  logic stage1_q;
  logic stage2_q;
  logic edge_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // The core reset is asserted at the first edge after rst_n falls, so no
  // SRAM pin changes between edges. The port registers are reset at once
  // and released with the core, one edge after the second stage.
  always_ff @(posedge clk) begin
    edge_q <= stage2_q;
  end

  // Scan must reach every reset pin, so test mode takes the raw port
  assign rst_sync_n = test_mode ? rst_n : edge_q;
  assign rst_port_n = test_mode ? rst_n : (stage2_q && edge_q);

endmodule

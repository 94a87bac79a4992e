// ======================================================================
// eq_sram_models.sv  SRAM models with fault injection and port checks
// ======================================================================

// The kit's core model, wrapped. The wrapper changes the core's inputs
// and output to inject the fault that mbist_fault_pkg names, and checks
// the port rules of the memory test at every clock edge.
module eq_sram_fault_shell #(
  parameter int ADDR_W = 9
) (
  input  wire              A_CLK,
  input  wire              A_MEN,
  input  wire              A_WEN,
  input  wire              A_REN,
  input  wire [ADDR_W-1:0] A_ADDR,
  input  wire [63:0]       A_DIN,
  input  wire              A_DLY,
  output wire [63:0]       A_DOUT,
  input  wire [63:0]       A_BM,
  input  wire              A_BIST_CLK,
  input  wire              A_BIST_EN,
  input  wire              A_BIST_MEN,
  input  wire              A_BIST_WEN,
  input  wire              A_BIST_REN,
  input  wire [ADDR_W-1:0] A_BIST_ADDR,
  input  wire [63:0]       A_BIST_DIN,
  input  wire [63:0]       A_BIST_BM
);

  import mbist_fault_pkg::*;

  // ------------------------------------------------------------------ macro number
  // Instance names hold u_bank_a0 to u_bank_b2 or u_cstore, also in the
  // flattened netlist (\u_buf.u_bank_a0.u_macro).
  int index = -1;

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string macro_name(int number);
    case (number)
      0:       return "bank_a0";
      1:       return "bank_a1";
      2:       return "bank_a2";
      3:       return "bank_b0";
      4:       return "bank_b1";
      5:       return "bank_b2";
      default: return "cstore";
    endcase
  endfunction

  initial begin
    string path;
    path  = $sformatf("%m");
    index = -1;
    for (int number = 0; number < MACROS; number++) begin
      if (index < 0 && contains(path, macro_name(number))) index = number;
    end
    if (index >= 0) begin
      macros_present = macros_present | (1 << index);
    end
  end

  // ------------------------------------------------------------------ fault setting
  wire              active   = (index >= 0) && (fault_macro == index);
  wire [31:0]       kind     = active ? fault_kind : FAULT_NONE;
  wire [ADDR_W-1:0] target   = ADDR_W'(fault_address);
  wire [ADDR_W-1:0] aliased  = ADDR_W'(fault_other);
  wire [5:0]        position = 6'(fault_bit);
  wire              stuck    = (kind == FAULT_STUCK_0) || (kind == FAULT_STUCK_1);

  // The target cell as the core holds it now
  wire stored = u_core.memory[target][position];

  function automatic logic [ADDR_W-1:0] decode(input logic [ADDR_W-1:0] address, input int fault,
                                               input logic [ADDR_W-1:0] base, input logic [ADDR_W-1:0] other);
    if (fault == FAULT_ALIAS && address == other) return base;
    return address;
  endfunction

  // {mask, data} of a write after the fault
  function automatic logic [127:0] shape(input logic [ADDR_W-1:0] address, input logic write,
                                         input logic [63:0] data, input logic [63:0] mask, input int fault,
                                         input logic [ADDR_W-1:0] base, input logic [5:0] column, input logic old);
    logic [63:0] bits;
    logic [63:0] enables;
    logic        hit;

    bits    = data;
    enables = mask;
    hit     = write && (address == base);
    case (fault)
      FAULT_STUCK_0:  if (hit) bits[column] = 1'b0;
      FAULT_STUCK_1:  if (hit) bits[column] = 1'b1;
      FAULT_RISE:     if (hit && enables[column] && bits[column] && !old) enables[column] = 1'b0;
      FAULT_FALL:     if (hit && enables[column] && !bits[column] && old) enables[column] = 1'b0;
      FAULT_COUPLING: begin
        // A rising write on the column sets its upper neighbour
        if (hit && column != 6'd63 && enables[column] && bits[column] && !old) begin
          bits[column + 6'd1]    = 1'b1;
          enables[column + 6'd1] = 1'b1;
        end
      end
      FAULT_MASK:     if (write) enables[column] = 1'b1;
      default: ;
    endcase
    return {enables, bits};
  endfunction

  // ------------------------------------------------------------------ core
  wire [ADDR_W-1:0] core_addr      = decode(A_ADDR, kind, target, aliased);
  wire [ADDR_W-1:0] core_bist_addr = decode(A_BIST_ADDR, kind, target, aliased);
  wire [63:0]       core_din;
  wire [63:0]       core_bm;
  wire [63:0]       core_bist_din;
  wire [63:0]       core_bist_bm;
  wire [63:0]       core_dout;

  assign {core_bm, core_din}           = shape(A_ADDR, A_WEN, A_DIN, A_BM, kind, target, position, stored);
  assign {core_bist_bm, core_bist_din} = shape(A_BIST_ADDR, A_BIST_WEN, A_BIST_DIN, A_BIST_BM, kind, target, position, stored);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (ADDR_W)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (core_addr),
    .A_DLY       (A_DLY),
    .A_DIN       (core_din),
    .A_DOUT      (core_dout),
    .A_BM        (core_bm),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (core_bist_addr),
    .A_BIST_DIN  (core_bist_din),
    .A_BIST_BM   (core_bist_bm)
  );

  // ------------------------------------------------------------------ stuck column on reads
  // The port the core uses, as its own multiplexer selects it
  wire              port_clk   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire              port_men   = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire              port_wen   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire              port_ren   = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [ADDR_W-1:0] port_addr  = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire              port_moved = A_BIST_EN ? (core_bist_addr != A_BIST_ADDR) : (core_addr != A_ADDR);
  wire              port_shape = A_BIST_EN ? ({core_bist_bm, core_bist_din} != {A_BIST_BM, A_BIST_DIN})
                                           : ({core_bm, core_din} != {A_BM, A_DIN});

  logic read_target_q = 1'b0;

  always @(posedge port_clk) begin
    if (port_men === 1'b1 && port_ren === 1'b1) read_target_q <= (port_addr == target);
    if (port_men === 1'b1 && (port_moved || (port_wen && port_shape) || (stuck && port_ren && port_addr == target))) begin
      fault_effects = fault_effects + 1;
    end
  end

  function automatic logic [63:0] pin(input logic [63:0] word, input logic [5:0] column, input logic level);
    logic [63:0] result;
    result       = word;
    result[column] = level;
    return result;
  endfunction

  assign A_DOUT = (stuck && read_target_q) ? pin(core_dout, position, kind == FAULT_STUCK_1) : core_dout;

  // ------------------------------------------------------------------ port checks
  // A_BIST_EN may change only with both ports idle at the edge before and
  // the edge after the change (outside reset). In scan shift both ports
  // are idle, and in reset the functional port is from the second edge on,
  // because the access in flight completes at the first.
  logic enable_before;
  logic idle_before;
  logic idle_now;
  bit   history      = 1'b0;
  bit   reset_before = 1'b0;

  task automatic violation(string text);
    violations = violations + 1;
    $error("%m: %s", text);
  endtask

  always @(posedge A_CLK) begin
    idle_now = (A_MEN === 1'b0) && (A_BIST_MEN === 1'b0);
    if (reset_low) begin
      if (reset_before && A_MEN !== 1'b0) violation("functional A_MEN not low after the first edge of reset");
      history = 1'b0;
    end else begin
      if (history && (A_BIST_EN !== enable_before) && !(idle_before && idle_now)) begin
        violation($sformatf("A_BIST_EN changed from %b to %b with a port active at the edge before (%0d) or after (%0d)",
                            enable_before, A_BIST_EN, !idle_before, !idle_now));
      end
      history = 1'b1;
    end
    if (scan_shift && !idle_now) begin
      violation($sformatf("port active in scan shift (A_MEN %b, A_BIST_MEN %b)", A_MEN, A_BIST_MEN));
    end
    enable_before = A_BIST_EN;
    idle_before   = idle_now;
    reset_before  = reset_low;
  end

endmodule

// ======================================================================
// Macros of the design, with the kit's pin names
// ======================================================================

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  eq_sram_fault_shell #(
    .ADDR_W (9)
  ) u_shell (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_DLY       (A_DLY),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [5:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [5:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  eq_sram_fault_shell #(
    .ADDR_W (6)
  ) u_shell (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_DLY       (A_DLY),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

endmodule

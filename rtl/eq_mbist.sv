// ======================================================================
// eq_mbist.sv  Memory test sequencer, March C- and mask element
// ======================================================================

module eq_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_port_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        quiet,
  output logic        close,

  output logic        run_q,
  output logic        hold_q,
  output logic        enable_q,
  output logic        access_q,
  output logic        write_q,
  output logic [8:0]  address_q,
  output logic        value_q,
  output logic        checker_q,
  output logic        masked_q,

  input  logic [6:0]  flags,
  output logic        done,
  output logic        fail
);

  localparam logic [3:0] LAST_ELEMENT = 4'd14;
  localparam logic [2:0] POST_LENGTH  = 3'd4;

  typedef enum logic [2:0] {
    TEST_IDLE,
    TEST_WAIT,
    TEST_SETUP,
    TEST_MARCH,
    TEST_CLOSE,
    TEST_DONE
  } test_t;

  // ---------------------------------------------------------------- request
  logic start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  // ---------------------------------------------------------------- clock gate
  test_t state_q;
  logic  gated_clk;

  eq_clock_gate u_gate (
    .clk         (clk),
    .enable      (start_q || (state_q != TEST_IDLE)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign close = start_q || (state_q != TEST_IDLE);

  // ---------------------------------------------------------------- March position
  // Elements 0 to 5 run March C- on the solid background, 6 to 11 again
  // on the checkerboard, and 12 to 14 form the mask element.
  logic [3:0] element_q;
  logic [8:0] word_q;
  logic       second_q;
  logic [2:0] step_q;

  logic [2:0] phase;
  logic       checkered;
  logic       paired;
  logic       downward;
  logic       word_last;
  logic       element_last;
  logic       march_last;

  assign checkered  = (element_q >= 4'd6) && (element_q < 4'd12);
  assign phase    = (element_q >= 4'd6) ? 3'(element_q - 4'd6) : element_q[2:0];
  assign paired   = (element_q < 4'd12) && (phase >= 3'd1) && (phase <= 3'd4);
  assign downward = (element_q < 4'd12) && (phase >= 3'd3) && (phase <= 3'd4);

  assign word_last    = !paired || second_q;
  assign element_last = word_last && (downward ? (word_q == 9'd0) : (word_q == 9'd511));
  assign march_last   = element_last && (element_q == LAST_ELEMENT);

  // An element that ends where the next one starts keeps its address
  logic turn;

  assign turn = (phase == 3'd2) || (phase == 3'd4);

  // ---------------------------------------------------------------- operation
  logic op_write;
  logic op_value;
  logic op_checker;
  logic op_masked;

  always_comb begin
    op_checker = checkered;
    op_masked  = 1'b0;
    if (element_q == 4'd12) begin
      op_write = 1'b1;
      op_value = 1'b1;
    end else if (element_q == 4'd13) begin
      op_write  = 1'b1;
      op_value  = 1'b0;
      op_masked = 1'b1;
    end else if (element_q == 4'd14) begin
      op_write   = 1'b0;
      op_value   = 1'b1;
      op_checker = 1'b1;
    end else begin
      op_write = (phase == 3'd0) || second_q;
      case (phase)
        3'd1, 3'd3: op_value = second_q;
        3'd2, 3'd4: op_value = !second_q;
        default:    op_value = 1'b0;
      endcase
    end
  end

  // ---------------------------------------------------------------- sequence
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q  <= TEST_IDLE;
      run_q    <= 1'b0;
      hold_q   <= 1'b0;
      enable_q <= 1'b0;
      access_q <= 1'b0;
    end else begin
      case (state_q)
        TEST_IDLE: begin
          if (start_q) state_q <= TEST_WAIT;
        end

        TEST_WAIT: begin
          if (!start_q) begin
            state_q <= TEST_IDLE;
          end else if (quiet) begin
            state_q <= TEST_SETUP;
            run_q   <= 1'b1;
            hold_q  <= 1'b1;
          end
        end

        TEST_SETUP: begin
          enable_q <= 1'b1;
          if (enable_q) begin
            state_q  <= TEST_MARCH;
            access_q <= 1'b1;
          end
        end

        TEST_MARCH: begin
          if (march_last) begin
            state_q <= TEST_CLOSE;
          end
        end

        TEST_CLOSE: begin
          access_q <= 1'b0;
          if (step_q == 3'd1) enable_q <= 1'b0;
          if (step_q == 3'd2) hold_q <= 1'b0;
          if (step_q == 3'd3) run_q <= 1'b0;
          if (step_q == POST_LENGTH) begin
            state_q <= TEST_DONE;
          end
        end

        default: begin
          if (!start_q) begin
            state_q <= TEST_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- result ports
  // The result ports are cleared at once by reset, with the stream ports.
  always_ff @(posedge gated_clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      case (state_q)
        TEST_IDLE, TEST_WAIT, TEST_SETUP, TEST_MARCH: begin
        end

        TEST_CLOSE: begin
          if (step_q == POST_LENGTH) begin
            done <= 1'b1;
            fail <= |flags;
          end
        end

        default: begin
          if (!start_q) begin
            done <= 1'b0;
            fail <= 1'b0;
          end
        end
      endcase
    end
  end

  // The position advances with each operation issued, so the broadcast
  // registers always carry the operation at the current position.
  always_ff @(posedge gated_clk) begin
    if (state_q == TEST_WAIT) begin
      element_q <= 4'd0;
      word_q    <= 9'd0;
      second_q  <= 1'b0;
      step_q    <= 3'd0;
    end else if (state_q == TEST_CLOSE) begin
      step_q <= step_q + 3'd1;
    end else if ((state_q == TEST_MARCH) || ((state_q == TEST_SETUP) && enable_q)) begin
      write_q   <= op_write;
      address_q <= word_q;
      value_q   <= op_value;
      checker_q <= op_checker;
      masked_q  <= op_masked;
      second_q <= !word_last;
      if (element_last) begin
        element_q <= element_q + 4'd1;
      end
      if (word_last && !(element_last && turn)) begin
        word_q <= downward ? word_q - 9'd1 : word_q + 9'd1;
      end
    end
  end

endmodule

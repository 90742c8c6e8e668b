// ==============================================================================
// mbist_ctrl.sv
// March C- sequencer for the SRAM collars
// ==============================================================================

module mbist_ctrl #(
  parameter int COMPARE_DELAY = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic [15:0] cycles,
  input  logic [8:0]  fail,
  output logic [8:0]  fail_result,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [9:0]  bist_addr,
  output logic        bist_invert,
  output logic        bist_checker,
  output logic        bist_compare,
  output logic        bist_clear
);

  // ----------------------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------------------

  logic gated_clk;
  logic active_q;
  logic done_q;

  // The sequencer sleeps between runs. The gate stays open for the done pulse, so
  // that the pulse is cleared again.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || active_q || done_q),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // ----------------------------------------------------------------------------
  // March C- element table
  // ----------------------------------------------------------------------------

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SETUP,
    PHASE_RUN,
    PHASE_DRAIN,
    PHASE_RELEASE,
    PHASE_FINISH
  } phase_t;

  phase_t     phase_q;
  logic       pass_q;
  logic [2:0] element_q;
  logic [9:0] address_q;
  logic       second_q;
  logic       two_ops;
  logic       op_write;
  logic       op_invert;
  logic       descending;
  logic       address_done;
  logic       last_op;

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign two_ops      = (element_q != 3'd0) && (element_q != 3'd5);
  assign op_write     = (element_q == 3'd0) || (two_ops && second_q);
  assign descending   = (element_q == 3'd3) || (element_q == 3'd4);
  assign address_done = !two_ops || second_q;
  assign last_op      = pass_q && (element_q == 3'd5) && (address_q == 10'd1023);

  always_comb begin
    if (op_write) begin
      op_invert = (element_q == 3'd1) || (element_q == 3'd3);
    end else begin
      op_invert = (element_q == 3'd2) || (element_q == 3'd4);
    end
  end

  // ----------------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------------

  localparam int DRAIN_CYCLES = COMPARE_DELAY + 1;

  logic [3:0] drain_q;
  logic       issue;

  assign issue = (phase_q == PHASE_SETUP) || (phase_q == PHASE_RUN);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q   <= PHASE_IDLE;
      active_q  <= 1'b0;
      done_q    <= 1'b0;
      pass_q    <= 1'b0;
      element_q <= 3'd0;
      address_q <= 10'd0;
      second_q  <= 1'b0;
      drain_q   <= 4'd0;
    end else begin
      done_q <= 1'b0;
      case (phase_q)
        PHASE_IDLE: begin
          if (start) begin
            phase_q   <= PHASE_SETUP;
            active_q  <= 1'b1;
            pass_q    <= 1'b0;
            element_q <= 3'd0;
            address_q <= 10'd0;
            second_q  <= 1'b0;
            drain_q   <= 4'd0;
          end
        end
        PHASE_SETUP,
        PHASE_RUN: begin
          if (last_op) begin
            phase_q <= PHASE_DRAIN;
          end else begin
            phase_q <= PHASE_RUN;
          end
          if (!address_done) begin
            second_q <= 1'b1;
          end else begin
            second_q  <= 1'b0;
            address_q <= address_q + 10'd1;
            if (address_q == 10'd1023) begin
              if (element_q == 3'd5) begin
                element_q <= 3'd0;
                pass_q    <= 1'b1;
              end else begin
                element_q <= element_q + 3'd1;
              end
            end
          end
        end
        PHASE_DRAIN: begin
          drain_q <= drain_q + 4'd1;
          if (drain_q == 4'(DRAIN_CYCLES - 1)) begin
            phase_q <= PHASE_RELEASE;
          end
        end
        PHASE_RELEASE: begin
          phase_q <= PHASE_FINISH;
        end
        default: begin
          phase_q  <= PHASE_IDLE;
          active_q <= 1'b0;
          done_q   <= 1'b1;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Broadcast bus
  // ----------------------------------------------------------------------------

  // BIST_EN rises one idle cycle before the first operation and falls one idle cycle
  // after the drain, because the macros must see no access while it changes.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en      <= 1'b0;
      bist_men     <= 1'b0;
      bist_wen     <= 1'b0;
      bist_ren     <= 1'b0;
      bist_addr    <= 10'd0;
      bist_invert  <= 1'b0;
      bist_checker <= 1'b0;
      bist_compare <= 1'b0;
      bist_clear   <= 1'b0;
    end else begin
      bist_clear <= (phase_q == PHASE_IDLE) && start;
      if ((phase_q == PHASE_IDLE) && start) begin
        bist_en <= 1'b1;
      end else if (phase_q == PHASE_DRAIN && drain_q == 4'(DRAIN_CYCLES - 1)) begin
        bist_en <= 1'b0;
      end
      bist_men     <= issue;
      bist_wen     <= issue && op_write;
      bist_ren     <= issue && !op_write;
      bist_compare <= issue && !op_write;
      if (issue) begin
        bist_addr    <= descending ? ~address_q : address_q;
        bist_invert  <= op_invert;
        bist_checker <= pass_q;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------------

  logic [15:0] cycles_q;
  logic [8:0]  fail_q;
  logic        counting;

  // The count runs from the start cycle to the compare of the last read.
  assign counting = issue || ((phase_q == PHASE_DRAIN) && (drain_q <= 4'(COMPARE_DELAY)));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_q <= 16'd0;
      fail_q   <= 9'd0;
    end else begin
      if ((phase_q == PHASE_IDLE) && start) begin
        cycles_q <= 16'd1;
        fail_q   <= 9'd0;
      end else if (counting) begin
        cycles_q <= cycles_q + 16'd1;
      end
      if (phase_q == PHASE_RELEASE) begin
        fail_q <= fail;
      end
    end
  end

  assign busy        = active_q;
  assign done        = done_q;
  assign cycles      = cycles_q;
  assign fail_result = fail_q;

endmodule

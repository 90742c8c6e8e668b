// ==============================================================================
// normalizer.sv
// Row retirement, division and output FIFO push
// ==============================================================================

module normalizer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             frame_start,
  input  logic             warp_active,
  input  logic             frame_abort,
  input  logic             line_end,
  input  logic [9:0]       line_end_index,

  output logic             retire_valid,
  output logic             retire_parity,
  output logic             retire_macro,
  output logic [9:0]       retire_word,
  input  logic [3:0]       retire_data_valid,
  input  logic [3:0][63:0] retire_data,

  output logic             out_push,
  output logic [24:0]      out_word,
  input  logic             out_full,

  output logic             sweep_request,
  output logic             idle
);

  localparam int         QUEUE_DEPTH  = 8;
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;
  localparam logic [3:0] FLUSH_CYCLES = 4'd8;
  localparam logic [8:0] LAST_PAIR    = 9'd399;
  localparam logic [8:0] LAST_ROW     = 9'd479;
  localparam logic [9:0] ROW_LAG      = 10'd9;

  // ----------------------------------------------------------------------------
  // Phase counter
  // ----------------------------------------------------------------------------

  logic [1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (phase == 2'd2) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Finished input lines
  // ----------------------------------------------------------------------------

  // A line counts as finished a few cycles after its end, when its last
  // contributions have passed the splat and the bank compare. A second line end
  // inside that time restarts the wait, so a finished count is never early.
  logic       drain_pending;
  logic [3:0] drain_count;
  logic [9:0] drain_index;
  logic [9:0] lines_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pending <= 1'b0;
      drain_count   <= '0;
      drain_index   <= '0;
      lines_done    <= '0;
    end else if (frame_start) begin
      drain_pending <= 1'b0;
      lines_done    <= '0;
    end else if (line_end) begin
      drain_pending <= 1'b1;
      drain_count   <= DRAIN_CYCLES - 4'd1;
      drain_index   <= line_end_index;
    end else if (drain_pending) begin
      if (drain_count == '0) begin
        drain_pending <= 1'b0;
        lines_done    <= drain_index + 10'd1;
      end else begin
        drain_count <= drain_count - 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Retire schedule
  // ----------------------------------------------------------------------------

  logic       restart;
  logic       active;
  logic       issue_done;
  logic [8:0] row;
  logic [8:0] pair;
  logic [9:0] slot_base;
  logic [3:0] reserved;
  logic [3:0] flush_count;
  logic       row_ready;
  logic       issue;
  logic       pop;

  assign restart   = frame_start || frame_abort;
  assign row_ready = (lines_done >= {1'b0, row} + ROW_LAG);

  // A pair is issued only with queue room for both pixels and everything in
  // flight, because the banks return retire data without a stall.
  assign issue = active && !issue_done && row_ready && (phase == 2'd0)
                 && (reserved <= 4'(QUEUE_DEPTH - 2)) && (flush_count == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      issue_done  <= 1'b0;
      row         <= '0;
      pair        <= '0;
      slot_base   <= '0;
      flush_count <= '0;
    end else if (restart) begin
      active      <= frame_start && warp_active;
      issue_done  <= 1'b0;
      row         <= '0;
      pair        <= '0;
      slot_base   <= '0;
      flush_count <= FLUSH_CYCLES;
    end else begin
      if (flush_count != '0) begin
        flush_count <= flush_count - 4'd1;
      end

      if (issue) begin
        if (pair == LAST_PAIR) begin
          pair <= '0;
          row  <= row + 9'd1;
          if (row[0]) begin
            slot_base <= (slot_base == 10'd800) ? 10'd0 : slot_base + 10'd200;
          end
          if (row == LAST_ROW) begin
            issue_done <= 1'b1;
          end
        end else begin
          pair <= pair + 9'd1;
        end
      end else if (active && issue_done && (reserved == '0) && !out_push) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (restart) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (issue ? 4'd2 : 4'd0) - (pop ? 4'd1 : 4'd0);
    end
  end

  // Both banks of the row parity retire one pixel each, x = 2 pair and x + 1,
  // at the same macro and word. The request holds for the whole frame and the
  // banks sample it at the end of phase 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_valid  <= 1'b0;
      retire_parity <= 1'b0;
      retire_macro  <= 1'b0;
      retire_word   <= '0;
    end else if (restart) begin
      retire_valid <= 1'b0;
    end else if (phase == 2'd0) begin
      retire_valid <= issue;
      if (issue) begin
        retire_parity <= row[0];
        retire_macro  <= pair[0];
        retire_word   <= slot_base + {2'd0, pair[8:1]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_request <= 1'b0;
    end else begin
      sweep_request <= frame_abort;
    end
  end

  // ----------------------------------------------------------------------------
  // Retired pair
  // ----------------------------------------------------------------------------

  // The banks hold their retire data for a frame, so the even pixel enters the
  // divider in the cycle its data arrive and the odd pixel in the next cycle,
  // both straight from the bank registers. Results of requests issued before a
  // restart are dropped as they arrive.
  logic        even_valid;
  logic        odd_pending;
  logic        odd_upper;
  logic [63:0] pixel_entry;

  assign even_valid = (retire_data_valid != '0) && (flush_count == '0) && !restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_pending <= 1'b0;
      odd_upper   <= 1'b0;
    end else begin
      odd_pending <= even_valid;
      odd_upper   <= retire_data_valid[3];
    end
  end

  always_comb begin
    if (odd_pending) begin
      pixel_entry = odd_upper ? retire_data[3] : retire_data[1];
    end else begin
      pixel_entry = retire_data_valid[2] ? retire_data[2] : retire_data[0];
    end
  end

  // ----------------------------------------------------------------------------
  // Division
  // ----------------------------------------------------------------------------

  logic        quotient_valid;
  logic [23:0] quotient_rgb;

  // Long division state of one color. The partial remainder sits above the
  // numerator bits still to be brought down, and quotient bits shift in below.
  typedef struct packed {
    logic [8:0] remainder;
    logic [7:0] bits;
  } division_t;

  function automatic division_t divide_step(input division_t state, input logic [9:0] divisor);
    logic [9:0] trial;
    division_t  next;
    trial = {state.remainder, state.bits[7]};
    if (trial >= divisor) begin
      next.remainder = 9'(trial - divisor);
      next.bits      = {state.bits[6:0], 1'b1};
    end else begin
      next.remainder = trial[8:0];
      next.bits      = {state.bits[6:0], 1'b0};
    end
    return next;
  endfunction

  // c = (2C + W) / (2W). The quotient is below 256 because C <= 255 W, so the
  // top nine numerator bits already lie below the divisor.
  localparam int STAGES = 4;

  logic [15:0]               weight_sum;
  logic [2:0][15:0]          color_sum;
  logic [2:0][16:0]          numerator;
  logic [STAGES:0]           stage_valid;
  logic [STAGES:0]           stage_black;
  logic [STAGES-1:0][9:0]    stage_divisor;
  division_t [STAGES:0][2:0] stage_state;

  assign weight_sum = pixel_entry[63:48];
  assign color_sum  = pixel_entry[47:0];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      numerator[c] = {color_sum[c], 1'b0} + {8'd0, weight_sum[8:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0]   <= 1'b0;
      stage_black[0]   <= 1'b0;
      stage_divisor[0] <= '0;
      stage_state[0]   <= '0;
    end else begin
      stage_valid[0]   <= (even_valid || odd_pending) && !restart;
      stage_black[0]   <= (weight_sum == 16'd0);
      stage_divisor[0] <= {weight_sum[8:0], 1'b0};
      stage_state[0]   <= numerator;
    end
  end

  // Two quotient bits a stage
  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[s] <= 1'b0;
        stage_black[s] <= 1'b0;
        stage_state[s] <= '0;
      end else begin
        stage_valid[s] <= stage_valid[s-1] && !restart;
        stage_black[s] <= stage_black[s-1];
        for (int c = 0; c < 3; c++) begin
          stage_state[s][c] <= divide_step(divide_step(stage_state[s-1][c], stage_divisor[s-1]),
                                           stage_divisor[s-1]);
        end
      end
    end
  end

  for (genvar s = 1; s < STAGES; s++) begin : g_divisor
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_divisor[s] <= '0;
      end else begin
        stage_divisor[s] <= stage_divisor[s-1];
      end
    end
  end

  assign quotient_valid = stage_valid[STAGES];

  always_comb begin
    if (stage_black[STAGES]) begin
      quotient_rgb = 24'd0;
    end else begin
      quotient_rgb = {stage_state[STAGES][0].bits, stage_state[STAGES][1].bits, stage_state[STAGES][2].bits};
    end
  end

  // ----------------------------------------------------------------------------
  // Output queue
  // ----------------------------------------------------------------------------

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic [POINTER_BITS-1:0]      write_pointer;
  logic [POINTER_BITS-1:0]      read_pointer;
  logic [POINTER_BITS:0]        queue_count;
  logic                         queue_write;
  logic [QUEUE_DEPTH-1:0]       entry_clk;
  logic [QUEUE_DEPTH-1:0][23:0] queue;

  assign queue_write = quotient_valid && !restart;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_write && (write_pointer == POINTER_BITS'(e))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[e])
    );

    logic [23:0] stored;

    always_ff @(posedge entry_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= quotient_rgb;
      end
    end

    assign queue[e] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else if (restart) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (queue_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queue_count <= queue_count + (POINTER_BITS + 1)'(queue_write) - (POINTER_BITS + 1)'(pop);
    end
  end

  // ----------------------------------------------------------------------------
  // Output FIFO push
  // ----------------------------------------------------------------------------

  // The push is registered, and the FIFO's full flag does not yet count a push
  // in flight, so pushes are at least two cycles apart.
  logic sof_pending;

  assign pop = (queue_count != '0) && !out_push && !out_full && !restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_push    <= 1'b0;
      out_word    <= '0;
      sof_pending <= 1'b0;
    end else begin
      out_push <= pop;
      if (pop) begin
        out_word <= {sof_pending, queue[read_pointer]};
      end
      if (restart) begin
        sof_pending <= frame_start && warp_active;
      end else if (pop) begin
        sof_pending <= 1'b0;
      end
    end
  end

  assign idle = !active && (reserved == '0) && !retire_valid && !out_push && (flush_count == '0);

endmodule

// ==============================================================================
// pixel_divider.sv
// Pipelined rounding division of three color sums
// ==============================================================================

module pixel_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        in_valid,
  input  logic [63:0] in_entry,

  output logic        out_valid,
  output logic [23:0] out_rgb
);

  localparam int STAGES = 4;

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

  // ----------------------------------------------------------------------------
  // Numerator and divisor
  // ----------------------------------------------------------------------------

  // c = (2C + W) / (2W). The quotient is below 256 because C <= 255 W, so the
  // top nine numerator bits already lie below the divisor.
  logic [15:0]         weight_sum;
  logic [2:0][15:0]    color_sum;
  logic [2:0][16:0]    numerator;

  assign weight_sum = in_entry[63:48];
  assign color_sum  = in_entry[47:0];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      numerator[c] = {color_sum[c], 1'b0} + {8'd0, weight_sum[8:0]};
    end
  end

  logic [STAGES:0]                 stage_valid;
  logic [STAGES:0]                 stage_black;
  logic [STAGES-1:0][9:0]          stage_divisor;
  division_t [STAGES:0][2:0]       stage_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0]   <= 1'b0;
      stage_black[0]   <= 1'b0;
      stage_divisor[0] <= '0;
      stage_state[0]   <= '0;
    end else begin
      stage_valid[0]   <= in_valid && !flush;
      stage_black[0]   <= (weight_sum == 16'd0);
      stage_divisor[0] <= {weight_sum[8:0], 1'b0};
      stage_state[0]   <= numerator;
    end
  end

  // ----------------------------------------------------------------------------
  // Division stages, two quotient bits each
  // ----------------------------------------------------------------------------

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[s] <= 1'b0;
        stage_black[s] <= 1'b0;
        stage_state[s] <= '0;
      end else begin
        stage_valid[s] <= stage_valid[s-1] && !flush;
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

  // ----------------------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------------------

  assign out_valid = stage_valid[STAGES];

  always_comb begin
    if (stage_black[STAGES]) begin
      out_rgb = 24'd0;
    end else begin
      out_rgb = {stage_state[STAGES][0].bits, stage_state[STAGES][1].bits, stage_state[STAGES][2].bits};
    end
  end

endmodule

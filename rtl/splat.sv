// ==============================================================================
// splat.sv
// Bilinear splat of one pixel into four banks
// ==============================================================================

module splat (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               pix_valid,
  input  logic signed [12:0] pix_x,
  input  logic signed [12:0] pix_y,
  input  logic [3:0]         pix_u,
  input  logic [3:0]         pix_v,
  input  logic [23:0]        pix_rgb,

  output logic [3:0]         contrib_valid,
  output logic [3:0]         contrib_macro,
  output logic [3:0][9:0]    contrib_word,
  output logic [3:0][63:0]   contrib_data,

  output logic               idle
);

  localparam logic signed [13:0] FRAME_WIDTH  = 14'sd800;
  localparam logic signed [13:0] FRAME_HEIGHT = 14'sd480;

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
  // Input registers, loaded at the end of phase 0
  // ----------------------------------------------------------------------------

  logic                pixel_load;
  logic                pixel_clk;
  logic                pixel_valid;
  logic signed [12:0]  pixel_x;
  logic signed [12:0]  pixel_y;
  logic [3:0]          pixel_u;
  logic [3:0]          pixel_v;
  logic [23:0]         pixel_rgb;

  assign pixel_load = pix_valid && (phase == 2'd0);

  clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (pixel_load),
    .test_enable (test_mode),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else if (phase == 2'd0) begin
      pixel_valid <= pix_valid;
    end
  end

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_x   <= '0;
      pixel_y   <= '0;
      pixel_u   <= '0;
      pixel_v   <= '0;
      pixel_rgb <= '0;
    end else begin
      pixel_x   <= pix_x;
      pixel_y   <= pix_y;
      pixel_u   <= pix_u;
      pixel_v   <= pix_v;
      pixel_rgb <= pix_rgb;
    end
  end

  // ----------------------------------------------------------------------------
  // Weights and color, registered at the end of phase 1
  // ----------------------------------------------------------------------------

  logic [4:0]      u_left;
  logic [4:0]      v_top;
  logic [3:0][6:0] weight_next;
  logic            weight_load;
  logic            weight_clk;
  logic            weight_valid;
  logic [3:0][6:0] weight;
  logic [23:0]     color;

  assign u_left = 5'd16 - {1'b0, pixel_u};
  assign v_top  = 5'd16 - {1'b0, pixel_v};

  // Bank b takes the target whose column and row parities match b[0] and b[1].
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic       right;
      logic       below;
      logic [4:0] factor_x;
      logic [4:0] factor_y;

      right          = b[0] ^ pixel_x[0];
      below          = b[1] ^ pixel_y[0];
      factor_x       = right ? {1'b0, pixel_u} : u_left;
      factor_y       = below ? {1'b0, pixel_v} : v_top;
      weight_next[b] = 7'(10'(factor_x * factor_y) >> 2);
    end
  end

  assign weight_load = pixel_valid && (phase == 2'd1);

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_load),
    .test_enable (test_mode),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else if (phase == 2'd1) begin
      weight_valid <= pixel_valid;
    end
  end

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '0;
      color  <= '0;
    end else begin
      weight <= weight_next;
      color  <= pixel_rgb;
    end
  end

  // ----------------------------------------------------------------------------
  // Targets and bank addresses
  // ----------------------------------------------------------------------------

  // Word base of the row pair (Y >> 1) mod 5, which is its slot pair times 200.
  // The fold uses 16 mod 5 = 1 twice.
  function automatic logic [9:0] slot_base(input logic [7:0] row_pair);
    logic [4:0] fold;
    logic [4:0] residue;
    fold    = {1'b0, row_pair[7:4]} + {1'b0, row_pair[3:0]};
    residue = {4'd0, fold[4]} + {1'b0, fold[3:0]};
    case (residue)
      5'd0, 5'd5, 5'd10, 5'd15: slot_base = 10'd0;
      5'd1, 5'd6, 5'd11, 5'd16: slot_base = 10'd200;
      5'd2, 5'd7, 5'd12:        slot_base = 10'd400;
      5'd3, 5'd8, 5'd13:        slot_base = 10'd600;
      default:                  slot_base = 10'd800;
    endcase
  endfunction

  logic [3:0]      target_valid;
  logic [3:0]      target_macro;
  logic [3:0][9:0] target_word;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic signed [13:0] target_x;
      logic signed [13:0] target_y;

      target_x        = 14'(pixel_x) + {13'd0, b[0] ^ pixel_x[0]};
      target_y        = 14'(pixel_y) + {13'd0, b[1] ^ pixel_y[0]};
      target_valid[b] = (target_x >= 14'sd0) && (target_x < FRAME_WIDTH)
                        && (target_y >= 14'sd0) && (target_y < FRAME_HEIGHT);
      target_macro[b] = target_x[1];
      target_word[b]  = slot_base(target_y[8:1]) + {2'd0, target_x[9:2]};
    end
  end

  // ----------------------------------------------------------------------------
  // Contributions
  // ----------------------------------------------------------------------------

  // One multiplier per bank serves the three color lanes in turn, red at the end
  // of phase 2, green at the end of phase 0 and blue at the end of phase 1. The
  // weights and color hold until then, and the bank samples every lane at the
  // end of the following phase 2.
  logic [7:0]       lane_color;
  logic [3:0][15:0] lane_product;

  always_comb begin
    case (phase)
      2'd2:    lane_color = color[23:16];
      2'd0:    lane_color = color[15:8];
      default: lane_color = color[7:0];
    endcase
    for (int b = 0; b < 4; b++) begin
      lane_product[b] = 16'(weight[b] * lane_color);
    end
  end

  logic             red_clk;
  logic             green_clk;
  logic             blue_clk;
  logic [3:0][6:0]  weight_lane;
  logic [3:0][15:0] red_lane;
  logic [3:0][15:0] green_lane;
  logic [3:0][15:0] blue_lane;

  clock_gate u_red_gate (
    .clk         (clk),
    .enable      (weight_valid && (phase == 2'd2)),
    .test_enable (test_mode),
    .gated_clk   (red_clk)
  );

  clock_gate u_green_gate (
    .clk         (clk),
    .enable      (weight_valid && (phase == 2'd0)),
    .test_enable (test_mode),
    .gated_clk   (green_clk)
  );

  clock_gate u_blue_gate (
    .clk         (clk),
    .enable      (weight_valid && (phase == 2'd1)),
    .test_enable (test_mode),
    .gated_clk   (blue_clk)
  );

  // A target off the frame, or one of weight 0, still takes its bank slot as a
  // null contribution.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      contrib_valid <= '0;
    end else if (phase == 2'd2) begin
      for (int b = 0; b < 4; b++) begin
        contrib_valid[b] <= weight_valid && target_valid[b] && (weight[b] != '0);
      end
    end
  end

  always_ff @(posedge red_clk or negedge rst_n) begin
    if (!rst_n) begin
      contrib_macro <= '0;
      contrib_word  <= '0;
      weight_lane   <= '0;
      red_lane      <= '0;
    end else begin
      contrib_macro <= target_macro;
      contrib_word  <= target_word;
      weight_lane   <= weight;
      red_lane      <= lane_product;
    end
  end

  always_ff @(posedge green_clk or negedge rst_n) begin
    if (!rst_n) begin
      green_lane <= '0;
    end else begin
      green_lane <= lane_product;
    end
  end

  always_ff @(posedge blue_clk or negedge rst_n) begin
    if (!rst_n) begin
      blue_lane <= '0;
    end else begin
      blue_lane <= lane_product;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      contrib_data[b] = {9'd0, weight_lane[b], blue_lane[b], green_lane[b], red_lane[b]};
    end
  end

  assign idle = !pixel_valid && !weight_valid && (contrib_valid == '0);

endmodule

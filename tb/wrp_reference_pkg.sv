// ==============================================================================
// wrp_reference_pkg.sv
// Bit-exact reference model of the warp
// ==============================================================================

package wrp_reference_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH        = 800;
  localparam int HEIGHT       = 480;
  localparam int MESH_COLUMNS = 26;
  localparam int MESH_ROWS    = 16;
  localparam int MESH_WORDS   = MESH_COLUMNS * MESH_ROWS;
  localparam int BAND_LOW     = -8;
  localparam int BAND_HIGH    = -2;
  localparam int WEIGHT_CAP   = 192;

  // ----------------------------------------------------------------------------
  // Mesh and model state
  // ----------------------------------------------------------------------------

  logic [31:0] mesh [MESH_WORDS];

  int weight_sum [HEIGHT][WIDTH];
  int red_sum    [HEIGHT][WIDTH];
  int green_sum  [HEIGHT][WIDTH];
  int blue_sum   [HEIGHT][WIDTH];

  logic [23:0] expected [2][HEIGHT][WIDTH];

  int out_of_band_pixels;
  int capped_contributions;
  int zero_weight_pixels;

  function automatic void set_point(int i, int j, int dx16, int dy16);
    mesh[MESH_COLUMNS * j + i] = {dy16[15:0], dx16[15:0]};
  endfunction

  function automatic int point_dx(int i, int j);
    return int'($signed(mesh[MESH_COLUMNS * j + i][15:0]));
  endfunction

  function automatic int point_dy(int i, int j);
    return int'($signed(mesh[MESH_COLUMNS * j + i][31:16]));
  endfunction

  // ----------------------------------------------------------------------------
  // Source pictures
  // ----------------------------------------------------------------------------

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h7feb_352d;
    h = h ^ (h >> 15);
    h = h * 32'h846c_a68b;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // Picture 0 is a dashboard-like scene with gradients, flat fields and
  // texture. Picture 1 is noise for the highest toggle rate. Picture 2 holds
  // only 0 and 255 in each channel, to exercise the rounding at both ends.
  function automatic logic [23:0] source_pixel(int picture, int seed, int x, int y);
    logic [31:0] h;
    logic [7:0]  red;
    logic [7:0]  green;
    logic [7:0]  blue;
    h = mix(32'(x) * 32'h9e37_79b1 ^ 32'(y) * 32'h85eb_ca77 ^ 32'(seed) * 32'hc2b2_ae35);
    case (picture)
      1: begin
        red   = h[23:16];
        green = h[15:8];
        blue  = h[7:0];
      end
      2: begin
        red   = {8{h[3]}};
        green = {8{h[9]}};
        blue  = {8{h[17]}};
      end
      default: begin
        red   = 8'((x * 255) / (WIDTH - 1));
        green = 8'((y * 255) / (HEIGHT - 1));
        blue  = 8'(((x / 40 + y / 40 + seed) % 2 == 1) ? 8'd200 : {2'b00, h[5:0]});
        if (x > 300 && x < 500 && y > 180 && y < 300) begin
          red   = 8'd255;
          green = 8'd160;
          blue  = 8'd0;
        end
      end
    endcase
    return {red, green, blue};
  endfunction

  // ----------------------------------------------------------------------------
  // Displacement at one pixel
  // ----------------------------------------------------------------------------

  function automatic int blend(int p00, int p10, int p01, int p11, int fx, int fy);
    int left;
    int right;
    int total;
    left  = p00 * (32 - fy) + p01 * fy;
    right = p10 * (32 - fy) + p11 * fy;
    total = left * (32 - fx) + right * fx;
    return (total + 512) >>> 10;
  endfunction

  function automatic void displacement(int x, int y, output int dx16, output int dy16);
    int i;
    int j;
    int fx;
    int fy;
    i  = x >> 5;
    j  = y >> 5;
    fx = x & 31;
    fy = y & 31;
    dx16 = blend(point_dx(i, j), point_dx(i + 1, j), point_dx(i, j + 1), point_dx(i + 1, j + 1), fx, fy);
    dy16 = blend(point_dy(i, j), point_dy(i + 1, j), point_dy(i, j + 1), point_dy(i + 1, j + 1), fx, fy);
  endfunction

  // ----------------------------------------------------------------------------
  // Splat and normalize
  // ----------------------------------------------------------------------------

  function automatic void add_contribution(int x, int y, int weight, logic [23:0] rgb);
    if (x < 0 || x >= WIDTH || y < 0 || y >= HEIGHT) begin
      return;
    end
    if (weight_sum[y][x] > WEIGHT_CAP) begin
      capped_contributions++;
      return;
    end
    weight_sum[y][x] += weight;
    red_sum[y][x]    += weight * int'(rgb[23:16]);
    green_sum[y][x]  += weight * int'(rgb[15:8]);
    blue_sum[y][x]   += weight * int'(rgb[7:0]);
  endfunction

  function automatic logic [7:0] normalize(int color, int weight);
    return 8'((2 * color + weight) / (2 * weight));
  endfunction

  // Renders one warped frame into expected[slot]. Contributions are applied in
  // raster order of the input, which fixes the order in which the weight cap
  // drops them.
  function automatic void render(int slot, int picture, int seed);
    int dx16;
    int dy16;
    int px16;
    int py16;
    int column;
    int row;
    int u;
    int v;
    logic [23:0] rgb;

    out_of_band_pixels   = 0;
    capped_contributions = 0;
    zero_weight_pixels   = 0;
    for (int y = 0; y < HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        weight_sum[y][x] = 0;
        red_sum[y][x]    = 0;
        green_sum[y][x]  = 0;
        blue_sum[y][x]   = 0;
      end
    end

    for (int y = 0; y < HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        displacement(x, y, dx16, dy16);
        if ((dy16 >>> 4) < BAND_LOW || (dy16 >>> 4) > BAND_HIGH) begin
          out_of_band_pixels++;
          continue;
        end
        px16   = 16 * x + dx16;
        py16   = 16 * y + dy16;
        column = px16 >>> 4;
        row    = py16 >>> 4;
        u      = px16 & 15;
        v      = py16 & 15;
        rgb    = source_pixel(picture, seed, x, y);
        add_contribution(column,     row,     ((16 - u) * (16 - v)) >> 2, rgb);
        add_contribution(column + 1, row,     (u * (16 - v)) >> 2,        rgb);
        add_contribution(column,     row + 1, ((16 - u) * v) >> 2,        rgb);
        add_contribution(column + 1, row + 1, (u * v) >> 2,               rgb);
      end
    end

    for (int y = 0; y < HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        if (weight_sum[y][x] == 0) begin
          expected[slot][y][x] = 24'h000000;
          zero_weight_pixels++;
        end else begin
          expected[slot][y][x] = {normalize(red_sum[y][x], weight_sum[y][x]),
                                  normalize(green_sum[y][x], weight_sum[y][x]),
                                  normalize(blue_sum[y][x], weight_sum[y][x])};
        end
      end
    end
  endfunction

  function automatic void render_black(int slot);
    for (int y = 0; y < HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        expected[slot][y][x] = 24'h000000;
      end
    end
  endfunction

endpackage

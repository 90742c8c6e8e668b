// ==============================================================================
// vin_capture.sv
// Video input capture and frame timing check
// ==============================================================================

module vin_capture (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        vin_hsync,
  input  logic        vin_vsync,
  input  logic        vin_de,
  input  logic [23:0] vin_rgb,

  output logic        raster_hsync,
  output logic        raster_vsync,
  output logic        raster_de,

  input  logic        fifo_ready,
  input  logic        fifo_full,
  output logic        fifo_push,
  output logic [25:0] fifo_word,

  output logic        frame_error_toggle,
  output logic        overflow_toggle
);

  localparam logic [1:0] KIND_PIXEL  = 2'd0;
  localparam logic [1:0] KIND_FRAME  = 2'd1;
  localparam logic [1:0] KIND_ROW    = 2'd2;
  localparam logic [1:0] KIND_MARKER = 2'd3;

  localparam logic [9:0] LINE_PIXELS = 10'd800;
  localparam logic [8:0] FRAME_ROWS  = 9'd480;
  localparam logic [3:0] MIN_BLANK   = 4'd11;

  // ----------------------------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------------------------

  logic        hsync_q;
  logic        vsync_q;
  logic        de_q;
  logic [23:0] rgb_q;
  logic        hsync_prev_q;
  logic        vsync_prev_q;
  logic        de_prev_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hsync_q      <= 1'b0;
      vsync_q      <= 1'b0;
      de_q         <= 1'b0;
      rgb_q        <= 24'd0;
      hsync_prev_q <= 1'b0;
      vsync_prev_q <= 1'b0;
      de_prev_q    <= 1'b0;
    end else begin
      hsync_q      <= vin_hsync;
      vsync_q      <= vin_vsync;
      de_q         <= vin_de;
      rgb_q        <= vin_rgb;
      hsync_prev_q <= hsync_q;
      vsync_prev_q <= vsync_q;
      de_prev_q    <= de_q;
    end
  end

  assign raster_hsync = hsync_q;
  assign raster_vsync = vsync_q;
  assign raster_de    = de_q;

  logic hsync_rise;
  logic vsync_rise;
  logic de_rise;
  logic de_fall;
  logic de_hold;

  assign hsync_rise = hsync_q && !hsync_prev_q;
  assign vsync_rise = vsync_q && !vsync_prev_q;
  assign de_rise    = de_q && !de_prev_q;
  assign de_fall    = !de_q && de_prev_q;
  assign de_hold    = de_q && de_prev_q;

  // ----------------------------------------------------------------------------
  // Frame and line tracking
  // ----------------------------------------------------------------------------

  logic       frame_seen_q;
  logic [8:0] row_count_q;
  logic       rows_done_q;
  logic [3:0] blank_lines_q;
  logic [9:0] pixel_count_q;
  logic       line_taken_q;

  logic       vsync_early;
  logic       row_extra;
  logic       line_length_bad;
  logic       frame_error;
  logic       row_start;
  logic [8:0] rows_before;

  // A VSYNC that starts a frame clears the row count in the same cycle, so a DE
  // edge beside it counts as row 0 of the new frame.
  assign rows_before     = vsync_rise ? 9'd0 : row_count_q;
  assign vsync_early     = vsync_rise && frame_seen_q && !(rows_done_q && (blank_lines_q >= MIN_BLANK));
  assign row_start       = de_rise && (frame_seen_q || vsync_rise);
  assign row_extra       = row_start && (rows_before == FRAME_ROWS);
  assign line_length_bad = de_fall && line_taken_q && (pixel_count_q != LINE_PIXELS);
  assign frame_error     = vsync_early || row_extra || line_length_bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen_q  <= 1'b0;
      row_count_q   <= FRAME_ROWS;
      rows_done_q   <= 1'b0;
      blank_lines_q <= 4'd0;
      pixel_count_q <= 10'd0;
      line_taken_q  <= 1'b0;
    end else begin
      if (vsync_rise) begin
        frame_seen_q  <= 1'b1;
        row_count_q   <= 9'd0;
        rows_done_q   <= 1'b0;
        blank_lines_q <= 4'd0;
      end else if (hsync_rise && rows_done_q && (blank_lines_q != 4'hf)) begin
        blank_lines_q <= blank_lines_q + 4'd1;
      end

      if (row_start) begin
        line_taken_q  <= !row_extra;
        pixel_count_q <= 10'd1;
        if (!row_extra) begin
          row_count_q <= rows_before + 9'd1;
        end
      end else if (de_hold && (pixel_count_q != 10'h3ff)) begin
        pixel_count_q <= pixel_count_q + 10'd1;
      end

      // Row 479 can end in the cycle in which VSYNC rises. The VSYNC clear wins
      // then, or every line of the new frame would push a blanking marker.
      if (de_fall && line_taken_q) begin
        line_taken_q <= 1'b0;
        if ((row_count_q == FRAME_ROWS) && !vsync_rise) begin
          rows_done_q <= 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Words to the FIFO
  // ----------------------------------------------------------------------------

  logic        word_valid;
  logic [1:0]  word_kind;
  logic        pending_valid_q;
  logic [25:0] pending_word_q;
  logic        carry_valid_q;
  logic [1:0]  carry_kind_q;
  logic        push_lost;
  logic        start_lost;
  logic        carry_valid;
  logic [1:0]  carry_kind;
  logic        pixel_word;

  assign push_lost  = pending_valid_q && fifo_ready && fifo_full;
  assign start_lost = push_lost && ((pending_word_q[25:24] == KIND_FRAME) || (pending_word_q[25:24] == KIND_ROW));

  // A line start lost to a full FIFO moves to the next pixel pushed, so the core
  // keeps its row count even though the row is short.
  assign carry_valid = carry_valid_q || start_lost;
  assign carry_kind  = start_lost ? pending_word_q[25:24] : carry_kind_q;

  assign pixel_word = de_hold && line_taken_q && (pixel_count_q < LINE_PIXELS);

  always_comb begin
    word_valid = 1'b0;
    word_kind  = KIND_PIXEL;
    if (row_start && !row_extra) begin
      word_valid = 1'b1;
      if (rows_before == 9'd0) begin
        word_kind = KIND_FRAME;
      end else if (carry_valid && (carry_kind == KIND_FRAME)) begin
        word_kind = KIND_FRAME;
      end else begin
        word_kind = KIND_ROW;
      end
    end else if (pixel_word) begin
      word_valid = 1'b1;
      word_kind  = carry_valid ? carry_kind : KIND_PIXEL;
    end else if (hsync_rise && rows_done_q && !vsync_rise) begin
      word_valid = 1'b1;
      word_kind  = KIND_MARKER;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
      pending_word_q  <= 26'd0;
      carry_valid_q   <= 1'b0;
      carry_kind_q    <= KIND_PIXEL;
    end else begin
      pending_valid_q <= word_valid;
      if (word_valid) begin
        pending_word_q <= {word_kind, (word_kind == KIND_MARKER) ? 24'd0 : rgb_q};
      end

      if (vsync_rise || (word_valid && (word_kind != KIND_MARKER))) begin
        carry_valid_q <= 1'b0;
      end else if (start_lost) begin
        carry_valid_q <= 1'b1;
        carry_kind_q  <= pending_word_q[25:24];
      end
    end
  end

  // A push into a FIFO end that is still in reset is lost without a flag.
  assign fifo_push = pending_valid_q && fifo_ready && !fifo_full;
  assign fifo_word = pending_word_q;

  // ----------------------------------------------------------------------------
  // Event toggles
  // ----------------------------------------------------------------------------

  logic frame_error_toggle_q;
  logic overflow_toggle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error_toggle_q <= 1'b0;
      overflow_toggle_q    <= 1'b0;
    end else begin
      frame_error_toggle_q <= frame_error_toggle_q ^ frame_error;
      overflow_toggle_q    <= overflow_toggle_q ^ push_lost;
    end
  end

  assign frame_error_toggle = frame_error_toggle_q;
  assign overflow_toggle    = overflow_toggle_q;

endmodule

// ==============================================================================
// vout_timing.sv
// Output raster regeneration ten lines behind the input
// ==============================================================================

module vout_timing (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_hsync,
  input  logic        in_vsync,
  input  logic        in_de,

  input  logic        warp_active,

  input  logic        fifo_empty,
  input  logic [24:0] fifo_word,
  output logic        fifo_pop,

  output logic        vout_hsync,
  output logic        vout_vsync,
  output logic        vout_de,
  output logic [23:0] vout_rgb,
  output logic        pclk_out,

  output logic        underflow_toggle
);

  localparam int         POSITION_BITS = 13;
  localparam int         LINE_DELAY    = 10;
  localparam logic [8:0] FRAME_ROWS    = 9'd480;
  localparam logic [9:0] LINE_PIXELS   = 10'd800;

  typedef logic [POSITION_BITS-1:0] position_t;

  // ----------------------------------------------------------------------------
  // Forwarded clock
  // ----------------------------------------------------------------------------

  assign pclk_out = ~clk;

  // ----------------------------------------------------------------------------
  // Raster delay
  // ----------------------------------------------------------------------------

  // Three stages here and the capture register make K = 4, and the first stage
  // sits beside the output side instead of the input pins.
  logic [2:0] hsync_pipe_q;
  logic [2:0] vsync_pipe_q;
  logic [2:0] de_pipe_q;
  logic       hsync_prev_q;
  logic       vsync_prev_q;
  logic       de_prev_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hsync_pipe_q <= 3'd0;
      vsync_pipe_q <= 3'd0;
      de_pipe_q    <= 3'd0;
      hsync_prev_q <= 1'b0;
      vsync_prev_q <= 1'b0;
      de_prev_q    <= 1'b0;
    end else begin
      hsync_pipe_q <= {hsync_pipe_q[1:0], in_hsync};
      vsync_pipe_q <= {vsync_pipe_q[1:0], in_vsync};
      de_pipe_q    <= {de_pipe_q[1:0], in_de};
      hsync_prev_q <= hsync_pipe_q[2];
      vsync_prev_q <= vsync_pipe_q[2];
      de_prev_q    <= de_pipe_q[2];
    end
  end

  logic hsync_rise;
  logic vsync_rise;
  logic vsync_fall;
  logic de_rise;

  assign hsync_rise = hsync_pipe_q[2] && !hsync_prev_q;
  assign vsync_rise = vsync_pipe_q[2] && !vsync_prev_q;
  assign vsync_fall = !vsync_pipe_q[2] && vsync_prev_q;
  assign de_rise    = de_pipe_q[2] && !de_prev_q;

  // ----------------------------------------------------------------------------
  // Position in the line
  // ----------------------------------------------------------------------------

  logic      line_known_q;
  position_t position_q;
  position_t position;

  assign position = hsync_rise ? '0 : position_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_known_q <= 1'b0;
      position_q   <= '0;
    end else begin
      if (hsync_rise) begin
        line_known_q <= 1'b1;
      end
      if (position != '1) begin
        position_q <= position + 1'b1;
      end else begin
        position_q <= position;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Row record queue
  // ----------------------------------------------------------------------------

  // One record per input line: whether it carried an active row, whether that was
  // row 0, and where its DE started. Entry LINE_DELAY-1 is the line ten back.
  logic                    frame_seen_q;
  logic [8:0]              rows_q;
  logic                    record_valid_q;
  logic                    record_first_q;
  position_t               record_position_q;
  logic [LINE_DELAY-1:0]   queue_valid_q;
  logic [LINE_DELAY-1:0]   queue_first_q;
  position_t               queue_position_q [LINE_DELAY];
  logic                    row_taken;

  assign row_taken = de_rise && frame_seen_q && line_known_q && (rows_q != FRAME_ROWS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen_q      <= 1'b0;
      rows_q            <= FRAME_ROWS;
      record_valid_q    <= 1'b0;
      record_first_q    <= 1'b0;
      record_position_q <= '0;
      queue_valid_q     <= '0;
      queue_first_q     <= '0;
      for (int i = 0; i < LINE_DELAY; i++) begin
        queue_position_q[i] <= '0;
      end
    end else begin
      if (hsync_rise) begin
        queue_valid_q       <= {queue_valid_q[LINE_DELAY-2:0], record_valid_q};
        queue_first_q       <= {queue_first_q[LINE_DELAY-2:0], record_first_q};
        queue_position_q[0] <= record_position_q;
        for (int i = 1; i < LINE_DELAY; i++) begin
          queue_position_q[i] <= queue_position_q[i-1];
        end
        record_valid_q <= 1'b0;
      end

      if (row_taken) begin
        record_valid_q    <= 1'b1;
        record_first_q    <= (rows_q == 9'd0);
        record_position_q <= position;
        rows_q            <= rows_q + 9'd1;
      end

      // A new frame drops every row of the old one that has not started yet.
      // Lines with a VSYNC edge carry no row, so the position field holds the
      // VSYNC rise for the edge queue below.
      if (vsync_rise) begin
        frame_seen_q      <= 1'b1;
        rows_q            <= 9'd0;
        record_valid_q    <= 1'b0;
        record_position_q <= position;
        queue_valid_q     <= '0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Output rows
  // ----------------------------------------------------------------------------

  // On the line-start cycle the queue has not shifted yet, so the line ten back
  // is one entry earlier.
  logic      replay_valid;
  logic      replay_first;
  position_t replay_position;
  logic      row_start;

  assign replay_valid    = hsync_rise ? queue_valid_q[LINE_DELAY-2] : queue_valid_q[LINE_DELAY-1];
  assign replay_first    = hsync_rise ? queue_first_q[LINE_DELAY-2] : queue_first_q[LINE_DELAY-1];
  assign replay_position = hsync_rise ? queue_position_q[LINE_DELAY-2] : queue_position_q[LINE_DELAY-1];
  assign row_start       = replay_valid && (position == replay_position) && !vsync_rise;

  logic [9:0] pixels_left_q;
  logic       frame_warped_q;
  logic       warped;
  logic       de_next;
  logic       warp_sync;

  sync_2ff u_warp_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (warp_active),
    .q     (warp_sync)
  );

  // The frame kind is taken when output row 0 starts. The core decided it when
  // input row 0 arrived, ten lines earlier.
  assign warped  = (row_start && replay_first) ? warp_sync : frame_warped_q;
  assign de_next = row_start || (pixels_left_q != 10'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixels_left_q  <= 10'd0;
      frame_warped_q <= 1'b0;
    end else begin
      if (row_start) begin
        pixels_left_q <= LINE_PIXELS - 10'd1;
      end else if (pixels_left_q != 10'd0) begin
        pixels_left_q <= pixels_left_q - 10'd1;
      end
      if (row_start && replay_first) begin
        frame_warped_q <= warp_sync;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // FIFO side
  // ----------------------------------------------------------------------------

  // After each VSYNC, words are dropped until the first pixel of a warped frame
  // is at the head, which realigns the output after an aborted or broken frame.
  // Start-of-frame words are dropped too until row 1 of the new frame has
  // started. An aborted warped frame can leave its own one queued, and the core
  // pushes old words until the new row 0 reaches it. The new frame's own word is
  // pushed only after its line 8.
  logic seek_q;
  logic sof_allowed;
  logic sof_head;
  logic seek_pop;
  logic pixel_pop;
  logic missing;

  assign sof_allowed = (rows_q >= 9'd2);
  assign sof_head    = !fifo_empty && fifo_word[24] && sof_allowed;
  assign seek_pop    = seek_q && !fifo_empty && !sof_head;
  assign pixel_pop   = de_next && warped && !seek_q && !fifo_empty;
  assign missing     = de_next && warped && (seek_q || fifo_empty);
  assign fifo_pop    = seek_pop || pixel_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seek_q <= 1'b1;
    end else if (vsync_rise) begin
      seek_q <= 1'b1;
    end else if (seek_q && sof_head) begin
      seek_q <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------------------

  // VSYNC edges are queued per line like the rows, because an aborted frame can
  // bring the next VSYNC fewer than ten lines after the last one.
  logic                  edge_rise_q;
  logic                  edge_fall_q;
  position_t             edge_fall_position_q;
  logic [LINE_DELAY-1:0] queue_rise_q;
  logic [LINE_DELAY-1:0] queue_fall_q;
  position_t             queue_fall_position_q [LINE_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_rise_q          <= 1'b0;
      edge_fall_q          <= 1'b0;
      edge_fall_position_q <= '0;
      queue_rise_q         <= '0;
      queue_fall_q         <= '0;
      for (int i = 0; i < LINE_DELAY; i++) begin
        queue_fall_position_q[i] <= '0;
      end
    end else begin
      if (hsync_rise) begin
        queue_rise_q             <= {queue_rise_q[LINE_DELAY-2:0], edge_rise_q};
        queue_fall_q             <= {queue_fall_q[LINE_DELAY-2:0], edge_fall_q};
        queue_fall_position_q[0] <= edge_fall_position_q;
        for (int i = 1; i < LINE_DELAY; i++) begin
          queue_fall_position_q[i] <= queue_fall_position_q[i-1];
        end
        edge_rise_q <= 1'b0;
        edge_fall_q <= 1'b0;
      end

      // An edge at the first line start after reset has position 0, so it is
      // kept. Only an edge before that line start has no position and is dropped.
      if (vsync_rise && (line_known_q || hsync_rise)) begin
        edge_rise_q <= 1'b1;
      end
      if (vsync_fall && (line_known_q || hsync_rise)) begin
        edge_fall_q          <= 1'b1;
        edge_fall_position_q <= position;
      end
    end
  end

  logic rise_fire;
  logic fall_fire;

  assign rise_fire = hsync_rise ? (queue_rise_q[LINE_DELAY-2] && (position == queue_position_q[LINE_DELAY-2]))
                                : (queue_rise_q[LINE_DELAY-1] && (position == queue_position_q[LINE_DELAY-1]));
  assign fall_fire = hsync_rise ? (queue_fall_q[LINE_DELAY-2] && (position == queue_fall_position_q[LINE_DELAY-2]))
                                : (queue_fall_q[LINE_DELAY-1] && (position == queue_fall_position_q[LINE_DELAY-1]));

  logic        vout_hsync_q;
  logic        vout_vsync_q;
  logic        vout_de_q;
  logic [23:0] vout_rgb_q;
  logic        underflow_toggle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vout_hsync_q       <= 1'b0;
      vout_vsync_q       <= 1'b0;
      vout_de_q          <= 1'b0;
      vout_rgb_q         <= 24'd0;
      underflow_toggle_q <= 1'b0;
    end else begin
      vout_hsync_q <= hsync_pipe_q[2];
      if (rise_fire) begin
        vout_vsync_q <= 1'b1;
      end else if (fall_fire) begin
        vout_vsync_q <= 1'b0;
      end
      vout_de_q          <= de_next;
      vout_rgb_q         <= pixel_pop ? fifo_word[23:0] : 24'd0;
      underflow_toggle_q <= underflow_toggle_q ^ missing;
    end
  end

  assign vout_hsync       = vout_hsync_q;
  assign vout_vsync       = vout_vsync_q;
  assign vout_de          = vout_de_q;
  assign vout_rgb         = vout_rgb_q;
  assign underflow_toggle = underflow_toggle_q;

endmodule

// ==============================================================================
// mesh_interp.sv
// Mesh interpolator with mesh SRAM and output position
// ==============================================================================

module mesh_interp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bist_rst_n,

  input  logic               in_empty,
  input  logic [25:0]        in_word,
  output logic               in_pop,

  input  logic               warp_en,
  input  logic               clearing,

  input  logic               mesh_wr_valid,
  input  logic [8:0]         mesh_wr_addr,
  input  logic [31:0]        mesh_wr_data,
  output logic               mesh_wr_ready,

  output logic               pix_valid,
  output logic signed [12:0] pix_x,
  output logic signed [12:0] pix_y,
  output logic [3:0]         pix_u,
  output logic [3:0]         pix_v,
  output logic [23:0]        pix_rgb,

  output logic               line_end,
  output logic [9:0]         line_end_index,
  output logic               frame_start,
  output logic               frame_abort,
  output logic               warp_active,

  output logic [15:0]        line_load,
  output logic               line_load_update,
  output logic               mesh_range_event,
  output logic               pixel_dropped,
  output logic               idle,

  input  logic               bist_en,
  input  logic               bist_men,
  input  logic               bist_wen,
  input  logic               bist_ren,
  input  logic [9:0]         bist_addr,
  input  logic               bist_invert,
  input  logic               bist_checker,
  input  logic               bist_compare,
  input  logic               bist_clear,
  output logic               bist_fail
);

  localparam logic [1:0] KIND_PIXEL  = 2'd0;
  localparam logic [1:0] KIND_FRAME  = 2'd1;
  localparam logic [1:0] KIND_ROW    = 2'd2;
  localparam logic [1:0] KIND_MARKER = 2'd3;

  localparam logic [1:0] MODE_NONE     = 2'd0;
  localparam logic [1:0] MODE_WARPED   = 2'd1;
  localparam logic [1:0] MODE_BYPASSED = 2'd2;
  localparam logic [1:0] MODE_IGNORED  = 2'd3;

  localparam logic [9:0] LAST_X        = 10'd799;
  localparam logic [9:0] LAST_ROW      = 10'd479;
  localparam logic [9:0] LAST_LINE     = 10'd489;
  localparam logic [4:0] LAST_COLUMN   = 5'd25;
  localparam logic [8:0] ROW_STRIDE    = 9'd26;

  // ----------------------------------------------------------------------------
  // Three-cycle frame
  // ----------------------------------------------------------------------------

  logic [1:0] phase_q;
  logic       phase0;
  logic       phase1;
  logic       phase2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase2 ? 2'd0 : phase_q + 2'd1;
    end
  end

  assign phase0 = (phase_q == 2'd0);
  assign phase1 = (phase_q == 2'd1);
  assign phase2 = (phase_q == 2'd2);

  // ----------------------------------------------------------------------------
  // Mesh SRAM and BIST collar
  // ----------------------------------------------------------------------------

  logic        ram_men_q;
  logic        ram_wen_q;
  logic        ram_ren_q;
  logic [8:0]  ram_addr_q;
  logic [31:0] ram_din_q;
  logic [31:0] ram_dout;
  logic [31:0] ram_data_q;
  logic        ram_bist_en;
  logic        ram_bist_men;
  logic        ram_bist_wen;
  logic        ram_bist_ren;
  logic [8:0]  ram_bist_addr;
  logic [31:0] ram_bist_din;

  sram_512x32 u_mesh_ram (
    .clk       (clk),
    .men       (ram_men_q),
    .wen       (ram_wen_q),
    .ren       (ram_ren_q),
    .addr      (ram_addr_q),
    .din       (ram_din_q),
    .dout      (ram_dout),
    .bist_en   (ram_bist_en),
    .bist_men  (ram_bist_men),
    .bist_wen  (ram_bist_wen),
    .bist_ren  (ram_bist_ren),
    .bist_addr (ram_bist_addr),
    .bist_din  (ram_bist_din)
  );

  // The collar owns the DOUT register, and its outputs reach the macro's BIST pins.
  mbist_collar #(
    .DATA_BITS (32),
    .ADDR_BITS (9)
  ) u_mesh_collar (
    .clk           (clk),
    .rst_n         (bist_rst_n),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_invert   (bist_invert),
    .bist_checker  (bist_checker),
    .bist_compare  (bist_compare),
    .bist_clear    (bist_clear),
    .ram_bist_en   (ram_bist_en),
    .ram_bist_men  (ram_bist_men),
    .ram_bist_wen  (ram_bist_wen),
    .ram_bist_ren  (ram_bist_ren),
    .ram_bist_addr (ram_bist_addr),
    .ram_bist_din  (ram_bist_din),
    .ram_dout      (ram_dout),
    .read_data     (ram_data_q),
    .fail          (bist_fail)
  );

  // ----------------------------------------------------------------------------
  // Column fetch
  // ----------------------------------------------------------------------------

  // The row base 26j is registered from the fetch row, one cycle behind it. The
  // first read after a restart comes a frame later and sees the new base.
  //
  // A column value is one mesh column blended vertically for the current row,
  // C = 32 * P(i,j) + fy * (P(i,j+1) - P(i,j)), for dx and dy. The first read
  // is sent in phase 0, the second in phase 1, and phase 2 is left for
  // register writes. DOUT reaches ram_data_q at the end of phase 2 (P(i,j)) and of
  // the next phase 0 (P(i,j+1)), and the value is ready one frame later.
  logic        fetch_valid_q;
  logic [8:0]  fetch_row_q;
  logic [8:0]  fetch_base_q;
  logic [4:0]  fetch_fy_q;
  logic [4:0]  fetch_column_q;
  logic [1:0]  fetch_flight_q;
  logic        fetch_restart;
  logic [8:0]  fetch_restart_row;
  logic        fetch_issue;
  logic        fetch_land;
  logic        fetch_idle;

  logic        column_sent_q;
  logic        column_top_q;
  logic        column_diff_q;
  logic        column_product_q;
  logic signed [15:0] top_x_q;
  logic signed [15:0] top_y_q;
  logic signed [16:0] vdiff_x_q;
  logic signed [16:0] vdiff_y_q;
  logic signed [21:0] vproduct_x_q;
  logic signed [21:0] vproduct_y_q;
  logic signed [21:0] column_x;
  logic signed [21:0] column_y;

  // Cell registers
  logic [1:0]  cell_stage_q;
  logic        next_valid_q;
  logic signed [21:0] next_x_q;
  logic signed [21:0] next_y_q;
  logic signed [21:0] right_x_q;
  logic signed [21:0] right_y_q;
  logic signed [26:0] base_x_q;
  logic signed [26:0] base_y_q;
  logic signed [22:0] hdiff_x_q;
  logic signed [22:0] hdiff_y_q;
  logic        advance_q;
  logic        cell_advance;
  logic        cell_step;
  logic        cell_ready;
  logic        room;

  assign fetch_idle = (fetch_flight_q == 2'd0) && !column_sent_q;

  // Two columns may be in flight only while the cell is empty, because the first
  // is then taken before the second lands.
  assign room = (cell_stage_q == 2'd0)
                ? ((2'(fetch_flight_q) + 2'(next_valid_q)) < 2'd2)
                : ((fetch_flight_q == 2'd0) && !next_valid_q);

  assign fetch_issue = phase0 && fetch_valid_q && !fetch_restart && !bist_en
                       && (fetch_column_q <= LAST_COLUMN) && room;

  assign fetch_land = phase0 && column_product_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_sent_q    <= 1'b0;
      column_top_q     <= 1'b0;
      column_diff_q    <= 1'b0;
      column_product_q <= 1'b0;
      top_x_q          <= '0;
      top_y_q          <= '0;
      vdiff_x_q        <= '0;
      vdiff_y_q        <= '0;
      vproduct_x_q     <= '0;
      vproduct_y_q     <= '0;
    end else begin
      if (phase0) begin
        column_sent_q <= fetch_issue;
        column_top_q  <= column_sent_q;
        top_x_q       <= ram_data_q[15:0];
        top_y_q       <= ram_data_q[31:16];
      end

      if (phase1) begin
        column_diff_q <= column_top_q;
        vdiff_x_q     <= $signed({ram_data_q[15], ram_data_q[15:0]}) - $signed({top_x_q[15], top_x_q});
        vdiff_y_q     <= $signed({ram_data_q[31], ram_data_q[31:16]}) - $signed({top_y_q[15], top_y_q});
      end

      if (phase2) begin
        column_product_q <= column_diff_q;
        vproduct_x_q     <= vdiff_x_q * $signed({1'b0, fetch_fy_q});
        vproduct_y_q     <= vdiff_y_q * $signed({1'b0, fetch_fy_q});
      end
    end
  end

  assign column_x = {top_x_q[15], top_x_q, 5'd0} + vproduct_x_q;
  assign column_y = {top_y_q[15], top_y_q, 5'd0} + vproduct_y_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid_q  <= 1'b0;
      fetch_row_q    <= 9'd0;
      fetch_base_q   <= 9'd0;
      fetch_fy_q     <= 5'd0;
      fetch_column_q <= 5'd0;
      fetch_flight_q <= 2'd0;
    end else begin
      fetch_flight_q <= fetch_flight_q + 2'(fetch_issue) - 2'(fetch_land);
      fetch_base_q   <= ROW_STRIDE * 9'(fetch_row_q[8:5]);
      if (fetch_restart) begin
        fetch_valid_q  <= 1'b1;
        fetch_row_q    <= fetch_restart_row;
        fetch_fy_q     <= fetch_restart_row[4:0];
        fetch_column_q <= 5'd0;
      end else if (fetch_issue) begin
        fetch_column_q <= fetch_column_q + 5'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // SRAM port
  // ----------------------------------------------------------------------------

  logic mesh_wr_ready_q;
  logic mesh_write;

  // Register writes take the phase 2 slot, which the fetch never uses.
  assign mesh_write = mesh_wr_valid && mesh_wr_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mesh_wr_ready_q <= 1'b0;
      ram_men_q       <= 1'b0;
      ram_wen_q       <= 1'b0;
      ram_ren_q       <= 1'b0;
      ram_addr_q      <= 9'd0;
      ram_din_q       <= 32'd0;
    end else begin
      mesh_wr_ready_q <= phase1 && !bist_en;
      ram_men_q       <= 1'b0;
      ram_wen_q       <= 1'b0;
      ram_ren_q       <= 1'b0;
      if (fetch_issue) begin
        ram_men_q  <= 1'b1;
        ram_ren_q  <= 1'b1;
        ram_addr_q <= fetch_base_q + 9'(fetch_column_q);
      end else if (phase1 && column_sent_q) begin
        ram_men_q  <= 1'b1;
        ram_ren_q  <= 1'b1;
        ram_addr_q <= ram_addr_q + ROW_STRIDE;
      end else if (mesh_write) begin
        ram_men_q  <= 1'b1;
        ram_wen_q  <= 1'b1;
        ram_addr_q <= mesh_wr_addr;
        ram_din_q  <= mesh_wr_data;
      end
    end
  end

  assign mesh_wr_ready = mesh_wr_ready_q;

  // ----------------------------------------------------------------------------
  // Cell registers
  // ----------------------------------------------------------------------------

  // Landed columns wait in next_*. A step in phase 2 moves them into the cell:
  // the first column of a row only fills right_*, every later one forms the
  // horizontal base and difference. The step after a cell's last pixel waits for
  // phase 2, so that pixel has used the old base and difference.
  assign cell_step  = phase2 && next_valid_q && ((cell_stage_q != 2'd2) || advance_q);
  assign cell_ready = (cell_stage_q == 2'd2) && !advance_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_stage_q <= 2'd0;
      next_valid_q <= 1'b0;
      next_x_q     <= '0;
      next_y_q     <= '0;
      right_x_q    <= '0;
      right_y_q    <= '0;
      base_x_q     <= '0;
      base_y_q     <= '0;
      hdiff_x_q    <= '0;
      hdiff_y_q    <= '0;
      advance_q    <= 1'b0;
    end else begin
      if (fetch_restart) begin
        cell_stage_q <= 2'd0;
        next_valid_q <= 1'b0;
        advance_q    <= 1'b0;
      end else begin
        if (fetch_land) begin
          next_valid_q <= 1'b1;
          next_x_q     <= column_x;
          next_y_q     <= column_y;
        end else if (cell_step) begin
          next_valid_q <= 1'b0;
        end

        if (cell_step) begin
          right_x_q <= next_x_q;
          right_y_q <= next_y_q;
          if (cell_stage_q != 2'd0) begin
            base_x_q  <= {right_x_q, 5'd0} + 27'sd512;
            base_y_q  <= {right_y_q, 5'd0} + 27'sd512;
            hdiff_x_q <= $signed({next_x_q[21], next_x_q}) - $signed({right_x_q[21], right_x_q});
            hdiff_y_q <= $signed({next_y_q[21], next_y_q}) - $signed({right_y_q[21], right_y_q});
          end
          if (cell_stage_q != 2'd2) begin
            cell_stage_q <= cell_stage_q + 2'd1;
          end
          advance_q <= 1'b0;
        end else if (cell_advance) begin
          advance_q <= 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Input word decision
  // ----------------------------------------------------------------------------

  logic [1:0]  mode_q;
  logic [9:0]  line_q;
  logic [9:0]  next_row_q;
  logic        line_open_q;
  logic [9:0]  x_q;
  logic        sof_fetched_q;
  logic        sof_warped_q;
  logic [1:0]  head_kind;
  logic [1:0]  new_mode;
  logic [9:0]  next_row;
  logic        warped;
  logic        frame_open;
  logic        row_ready;

  logic        pop;
  logic        close_line;
  logic        discard;
  logic        count_drop;
  logic        token_valid;
  logic        token_pixel;
  logic        token_line_end;
  logic [9:0]  token_line_index;
  logic        token_frame_start;
  logic        token_warp;
  logic        token_abort;
  logic        token_frame_end;
  logic        line_done;
  logic        waiting;

  assign head_kind  = in_word[25:24];
  assign warped     = (mode_q == MODE_WARPED);
  assign frame_open = (mode_q != MODE_NONE);
  assign next_row   = next_row_q;
  assign row_ready  = fetch_valid_q && cell_ready && (fetch_row_q == next_row[8:0]);

  // The frame kind is fixed when the first pixel reaches the head of the FIFO,
  // even though a warped frame then waits for its first columns.
  always_comb begin
    if (sof_warped_q) begin
      new_mode = MODE_WARPED;
    end else if (clearing) begin
      new_mode = MODE_IGNORED;
    end else if (warp_en) begin
      new_mode = MODE_WARPED;
    end else begin
      new_mode = MODE_BYPASSED;
    end
  end

  // One word, or one line close without a word, per frame in phase 0. A line that
  // ends short is closed in a frame of its own before the next line's word is
  // taken, so each token carries at most one line end.
  always_comb begin
    pop               = 1'b0;
    close_line        = 1'b0;
    discard           = 1'b0;
    count_drop        = 1'b0;
    token_valid       = 1'b0;
    token_pixel       = 1'b0;
    token_line_end    = 1'b0;
    token_line_index  = line_q;
    token_frame_start = 1'b0;
    token_warp        = 1'b0;
    token_abort       = 1'b0;
    token_frame_end   = 1'b0;
    line_done         = 1'b0;
    cell_advance      = 1'b0;
    fetch_restart     = 1'b0;
    fetch_restart_row = next_row[8:0];
    waiting           = 1'b0;

    if (phase0 && !in_empty) begin
      case (head_kind)
        KIND_FRAME: begin
          waiting = 1'b1;
          if ((new_mode == MODE_WARPED) && !(sof_fetched_q && fetch_valid_q && cell_ready && (fetch_row_q == 9'd0))) begin
            if (!sof_fetched_q && (fetch_flight_q == 2'd0) && !column_sent_q) begin
              fetch_restart     = 1'b1;
              fetch_restart_row = 9'd0;
            end
          end else begin
            pop               = 1'b1;
            token_valid       = 1'b1;
            token_frame_start = 1'b1;
            token_warp        = (new_mode == MODE_WARPED);
            token_abort       = warped;
            token_pixel       = (new_mode == MODE_WARPED);
            token_line_index  = 10'd0;
            count_drop        = (new_mode == MODE_IGNORED);
          end
        end

        KIND_ROW: begin
          waiting = 1'b1;
          if (!frame_open || (line_q >= LAST_ROW)) begin
            pop        = 1'b1;
            discard    = 1'b1;
            count_drop = clearing || (mode_q == MODE_IGNORED);
          end else if (line_open_q) begin
            close_line       = 1'b1;
            token_valid      = warped;
            token_line_end   = warped;
            token_line_index = line_q;
          end else if (!warped || row_ready) begin
            pop              = 1'b1;
            token_valid      = warped;
            token_pixel      = warped;
            token_line_index = next_row;
            count_drop       = (mode_q == MODE_IGNORED);
          end else if (!(fetch_valid_q && (fetch_row_q == next_row[8:0])) && (fetch_flight_q == 2'd0) && !column_sent_q) begin
            fetch_restart = 1'b1;
          end
        end

        KIND_PIXEL: begin
          waiting = 1'b1;
          if (!frame_open || !line_open_q) begin
            pop        = 1'b1;
            discard    = 1'b1;
            count_drop = clearing || (mode_q == MODE_IGNORED);
          end else if (!warped || cell_ready) begin
            pop              = 1'b1;
            token_valid      = warped;
            token_pixel      = warped;
            token_line_index = line_q;
            count_drop       = (mode_q == MODE_IGNORED);
            if (x_q == LAST_X) begin
              token_line_end = warped;
              line_done      = 1'b1;
            end else if (x_q[4:0] == 5'd31) begin
              cell_advance = warped;
            end
          end
        end

        default: begin
          if (!frame_open) begin
            pop     = 1'b1;
            discard = 1'b1;
          end else if (line_open_q) begin
            close_line       = 1'b1;
            token_valid      = warped;
            token_line_end   = warped;
            token_line_index = line_q;
          end else begin
            pop              = 1'b1;
            token_valid      = warped;
            token_line_end   = warped;
            token_line_index = next_row;
            token_frame_end  = warped && (next_row == LAST_LINE);
          end
        end
      endcase
    end

    // Prefetch the next row's first columns during the horizontal blanking.
    if (line_done && warped && (line_q < LAST_ROW) && (fetch_flight_q == 2'd0) && !column_sent_q) begin
      fetch_restart = 1'b1;
    end
  end

  assign in_pop = pop;

  // ----------------------------------------------------------------------------
  // Frame and line state
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q        <= MODE_NONE;
      line_q        <= 10'd0;
      next_row_q    <= 10'd1;
      line_open_q   <= 1'b0;
      x_q           <= 10'd0;
      sof_fetched_q <= 1'b0;
      sof_warped_q  <= 1'b0;
    end else begin
      if (fetch_restart && (fetch_restart_row == 9'd0) && !pop) begin
        sof_fetched_q <= 1'b1;
      end
      if (phase0 && !in_empty && (head_kind == KIND_FRAME) && !pop && (new_mode == MODE_WARPED)) begin
        sof_warped_q <= 1'b1;
      end

      if (pop && (head_kind == KIND_FRAME)) begin
        mode_q        <= new_mode;
        line_q        <= 10'd0;
        next_row_q    <= 10'd1;
        line_open_q   <= 1'b1;
        x_q           <= 10'd1;
        sof_fetched_q <= 1'b0;
        sof_warped_q  <= 1'b0;
      end else if (close_line) begin
        line_open_q <= 1'b0;
      end else if (pop && !discard) begin
        case (head_kind)
          KIND_ROW: begin
            line_q      <= next_row;
            next_row_q  <= next_row + 10'd1;
            line_open_q <= 1'b1;
            x_q         <= 10'd1;
          end
          KIND_PIXEL: begin
            x_q <= x_q + 10'd1;
            if (x_q == LAST_X) begin
              line_open_q <= 1'b0;
            end
          end
          default: begin
            line_q     <= next_row;
            next_row_q <= next_row + 10'd1;
            if (next_row == LAST_LINE) begin
              mode_q <= MODE_NONE;
            end
          end
        endcase
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Line load
  // ----------------------------------------------------------------------------

  logic [15:0] load_q;
  logic [15:0] load_last_q;
  logic [15:0] load_max_q;
  logic [15:0] line_load_q;
  logic        load_open_q;
  logic        line_start_pop;
  logic        pixel_pop;
  logic        line_closed;
  logic [15:0] load_step;

  assign line_start_pop = pop && !discard && warped && (head_kind == KIND_ROW);
  assign pixel_pop      = pop && !discard && warped && (head_kind == KIND_PIXEL);
  assign line_closed    = load_open_q && (close_line || line_done || (pop && (head_kind == KIND_FRAME)));
  assign load_step      = (load_q > 16'd65532) ? 16'hffff : load_q + 16'd3;

  // A frame counts while the line is open and a pixel was taken or waited.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q      <= 16'd0;
      load_last_q <= 16'd0;
      load_max_q  <= 16'd0;
      line_load_q <= 16'd0;
      load_open_q <= 1'b0;
    end else begin
      if (pop && (head_kind == KIND_FRAME)) begin
        load_max_q  <= 16'd0;
        load_open_q <= (new_mode == MODE_WARPED);
        load_q      <= 16'd3;
        load_last_q <= 16'd3;
      end else if (line_start_pop) begin
        load_open_q <= 1'b1;
        load_q      <= 16'd3;
        load_last_q <= 16'd3;
      end else if (phase0 && load_open_q && waiting) begin
        load_q <= load_step;
        if (pixel_pop) begin
          load_last_q <= load_step;
        end
      end

      if (line_closed && !(pop && (head_kind == KIND_FRAME))) begin
        load_open_q <= 1'b0;
        if (line_done) begin
          if (load_step > load_max_q) begin
            load_max_q <= load_step;
          end
        end else if (load_last_q > load_max_q) begin
          load_max_q <= load_last_q;
        end
      end

      if (token_frame_end) begin
        line_load_q <= load_max_q;
      end
    end
  end

  assign line_load = line_load_q;

  // ----------------------------------------------------------------------------
  // Pixel pipeline
  // ----------------------------------------------------------------------------

  // Stage 1 holds the token from the pop for the whole frame. The horizontal
  // product is formed in phase 1 and the sum in phase 2, which is also the
  // earliest cell step, so base and difference are still those of the pixel.
  logic        s1_valid_q;
  logic        s1_pixel_q;
  logic [9:0]  s1_x_q;
  logic [8:0]  s1_y_q;
  logic [23:0] s1_rgb_q;
  logic        s1_line_end_q;
  logic [9:0]  s1_line_index_q;
  logic        s1_frame_start_q;
  logic        s1_warp_q;
  logic        s1_abort_q;
  logic        s1_frame_end_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q       <= 1'b0;
      s1_pixel_q       <= 1'b0;
      s1_x_q           <= 10'd0;
      s1_y_q           <= 9'd0;
      s1_rgb_q         <= 24'd0;
      s1_line_end_q    <= 1'b0;
      s1_line_index_q  <= 10'd0;
      s1_frame_start_q <= 1'b0;
      s1_warp_q        <= 1'b0;
      s1_abort_q       <= 1'b0;
      s1_frame_end_q   <= 1'b0;
    end else if (phase0) begin
      s1_valid_q       <= token_valid;
      s1_pixel_q       <= token_pixel;
      s1_x_q           <= (head_kind == KIND_PIXEL) ? x_q : 10'd0;
      s1_y_q           <= token_line_index[8:0];
      s1_rgb_q         <= in_word[23:0];
      s1_line_end_q    <= token_line_end;
      s1_line_index_q  <= token_line_index;
      s1_frame_start_q <= token_frame_start;
      s1_warp_q        <= token_warp;
      s1_abort_q       <= token_abort;
      s1_frame_end_q   <= token_frame_end;
    end
  end

  logic signed [26:0] hproduct_x_q;
  logic signed [26:0] hproduct_y_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hproduct_x_q <= '0;
      hproduct_y_q <= '0;
    end else if (phase1) begin
      hproduct_x_q <= hdiff_x_q * $signed({1'b0, s1_x_q[4:0]});
      hproduct_y_q <= hdiff_y_q * $signed({1'b0, s1_x_q[4:0]});
    end
  end

  logic signed [16:0] delta_x;
  logic signed [16:0] delta_y;
  logic [9:0]         rounding_x_unused;
  logic [9:0]         rounding_y_unused;

  // D + 512 with the rounding constant already in the base. The blend never
  // leaves the range of its mesh points, so 27 bits hold the sum.
  assign {delta_x, rounding_x_unused} = base_x_q + hproduct_x_q;
  assign {delta_y, rounding_y_unused} = base_y_q + hproduct_y_q;

  logic        s3_valid_q;
  logic        s3_pixel_q;
  logic [9:0]  s3_x_q;
  logic [8:0]  s3_y_q;
  logic [23:0] s3_rgb_q;
  logic        s3_line_end_q;
  logic [9:0]  s3_line_index_q;
  logic        s3_frame_start_q;
  logic        s3_warp_q;
  logic        s3_abort_q;
  logic        s3_frame_end_q;
  logic signed [16:0] s3_dx_q;
  logic signed [16:0] s3_dy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid_q       <= 1'b0;
      s3_pixel_q       <= 1'b0;
      s3_x_q           <= 10'd0;
      s3_y_q           <= 9'd0;
      s3_rgb_q         <= 24'd0;
      s3_line_end_q    <= 1'b0;
      s3_line_index_q  <= 10'd0;
      s3_frame_start_q <= 1'b0;
      s3_warp_q        <= 1'b0;
      s3_abort_q       <= 1'b0;
      s3_frame_end_q   <= 1'b0;
      s3_dx_q          <= '0;
      s3_dy_q          <= '0;
    end else if (phase2) begin
      s3_valid_q       <= s1_valid_q;
      s3_pixel_q       <= s1_pixel_q;
      s3_x_q           <= s1_x_q;
      s3_y_q           <= s1_y_q;
      s3_rgb_q         <= s1_rgb_q;
      s3_line_end_q    <= s1_line_end_q;
      s3_line_index_q  <= s1_line_index_q;
      s3_frame_start_q <= s1_frame_start_q;
      s3_warp_q        <= s1_warp_q;
      s3_abort_q       <= s1_abort_q;
      s3_frame_end_q   <= s1_frame_end_q;
      s3_dx_q          <= delta_x;
      s3_dy_q          <= delta_y;
    end
  end

  // Position and band
  logic signed [12:0] position_x;
  logic signed [12:0] position_y;
  logic               in_band;

  assign position_x = $signed({3'd0, s3_x_q}) + s3_dx_q[16:4];
  assign position_y = $signed({4'd0, s3_y_q}) + s3_dy_q[16:4];
  assign in_band    = (s3_dy_q >= -17'sd128) && (s3_dy_q <= -17'sd17);

  // ----------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------

  // Loaded at the end of phase 2, so every event is seen in phase 0.
  logic               pix_valid_q;
  logic signed [12:0] pix_x_q;
  logic signed [12:0] pix_y_q;
  logic [3:0]         pix_u_q;
  logic [3:0]         pix_v_q;
  logic [23:0]        pix_rgb_q;
  logic               line_end_q;
  logic [9:0]         line_end_index_q;
  logic               frame_start_q;
  logic               frame_abort_q;
  logic               warp_active_q;
  logic               line_load_update_q;
  logic               mesh_range_event_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid_q        <= 1'b0;
      pix_x_q            <= '0;
      pix_y_q            <= '0;
      pix_u_q            <= 4'd0;
      pix_v_q            <= 4'd0;
      pix_rgb_q          <= 24'd0;
      line_end_q         <= 1'b0;
      line_end_index_q   <= 10'd0;
      frame_start_q      <= 1'b0;
      frame_abort_q      <= 1'b0;
      warp_active_q      <= 1'b0;
      line_load_update_q <= 1'b0;
      mesh_range_event_q <= 1'b0;
    end else if (phase2) begin
      pix_valid_q        <= s3_valid_q && s3_pixel_q && in_band;
      line_end_q         <= s3_valid_q && s3_line_end_q;
      line_end_index_q   <= s3_line_index_q;
      frame_start_q      <= s3_valid_q && s3_frame_start_q;
      frame_abort_q      <= s3_valid_q && s3_abort_q;
      line_load_update_q <= s3_valid_q && s3_frame_end_q;
      mesh_range_event_q <= s3_valid_q && s3_pixel_q && !in_band;
      if (s3_valid_q && s3_frame_start_q) begin
        warp_active_q <= s3_warp_q;
      end
      if (s3_valid_q && s3_pixel_q) begin
        pix_x_q   <= position_x;
        pix_y_q   <= position_y;
        pix_u_q   <= s3_dx_q[3:0];
        pix_v_q   <= s3_dy_q[3:0];
        pix_rgb_q <= s3_rgb_q;
      end
    end else begin
      pix_valid_q        <= 1'b0;
      line_end_q         <= 1'b0;
      frame_start_q      <= 1'b0;
      frame_abort_q      <= 1'b0;
      line_load_update_q <= 1'b0;
      mesh_range_event_q <= 1'b0;
    end
  end

  assign pix_valid        = pix_valid_q;
  assign pix_x            = pix_x_q;
  assign pix_y            = pix_y_q;
  assign pix_u            = pix_u_q;
  assign pix_v            = pix_v_q;
  assign pix_rgb          = pix_rgb_q;
  assign line_end         = line_end_q;
  assign line_end_index   = line_end_index_q;
  assign frame_start      = frame_start_q;
  assign frame_abort      = frame_abort_q;
  assign warp_active      = warp_active_q;
  assign line_load_update = line_load_update_q;
  assign mesh_range_event = mesh_range_event_q;

  // ----------------------------------------------------------------------------
  // Drop count and idle
  // ----------------------------------------------------------------------------

  logic pixel_dropped_q;
  logic idle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_dropped_q <= 1'b0;
      idle_q          <= 1'b0;
    end else begin
      pixel_dropped_q <= pop && count_drop && (head_kind != KIND_MARKER);
      idle_q          <= !warped && !sof_warped_q && !token_valid && !s1_valid_q && !s3_valid_q && fetch_idle
                         && !(pop && (new_mode == MODE_WARPED) && (head_kind == KIND_FRAME));
    end
  end

  assign pixel_dropped = pixel_dropped_q;
  assign idle          = idle_q;

endmodule

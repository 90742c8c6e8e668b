// ==============================================================================
// reg_file.sv
// SPI register map, refusal rules and reset sequencing
// ==============================================================================

module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [6:0]  req_addr,
  input  logic [31:0] req_data,
  output logic [31:0] read_data,
  output logic        video_run,
  output logic        ready,
  output logic        warp_en,
  output logic        sweep_start,
  input  logic        sweep_busy,
  input  logic        video_idle,
  input  logic        in_overflow_event,
  input  logic        out_underflow_event,
  input  logic        frame_error_event,
  input  logic        mesh_range_event,
  input  logic        pixel_drop,
  input  logic [15:0] line_load,
  input  logic        line_load_update,
  output logic        mesh_wr_valid,
  output logic [8:0]  mesh_wr_addr,
  output logic [31:0] mesh_wr_data,
  input  logic        mesh_wr_ready,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [8:0]  bist_fail,
  input  logic [15:0] bist_cycles,
  output logic        fault_n
);

  // ----------------------------------------------------------------------------
  // Addresses
  // ----------------------------------------------------------------------------

  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CTRL        = 7'h01;
  localparam logic [6:0] ADDR_STATUS      = 7'h02;
  localparam logic [6:0] ADDR_FAULT_MASK  = 7'h03;
  localparam logic [6:0] ADDR_MESH_ADDR   = 7'h04;
  localparam logic [6:0] ADDR_MESH_DATA   = 7'h05;
  localparam logic [6:0] ADDR_LINE_LOAD   = 7'h06;
  localparam logic [6:0] ADDR_BIST_FAIL   = 7'h07;
  localparam logic [6:0] ADDR_BIST_CYCLES = 7'h08;
  localparam logic [6:0] ADDR_DROP_COUNT  = 7'h09;

  localparam logic [31:0] CHIP_ID         = 32'h5752_0001;
  localparam logic [8:0]  MESH_LAST_WORD  = 9'd415;

  // ----------------------------------------------------------------------------
  // Request crossing
  // ----------------------------------------------------------------------------

  logic        req_toggle_sync;
  logic        req_seen_q;
  logic        cmd_valid_q;
  logic        cmd_write_q;
  logic [6:0]  cmd_addr_q;
  logic [31:0] cmd_data_q;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_toggle_sync)
  );

  // The address and data were written by SCK at least two core cycles before the
  // synchronized toggle changes, and stay put until the next frame, so they are
  // captured directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen_q  <= 1'b0;
      cmd_valid_q <= 1'b0;
      cmd_write_q <= 1'b0;
      cmd_addr_q  <= 7'd0;
      cmd_data_q  <= 32'd0;
    end else begin
      req_seen_q  <= req_toggle_sync;
      cmd_valid_q <= req_toggle_sync ^ req_seen_q;
      if (req_toggle_sync ^ req_seen_q) begin
        cmd_write_q <= req_write;
        cmd_addr_q  <= req_addr;
        cmd_data_q  <= req_data;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Write decode and refusal
  // ----------------------------------------------------------------------------

  logic        ready_q;
  logic        warp_en_q;
  logic        mesh_valid_q;
  logic        write_ctrl;
  logic        write_status;
  logic        write_fault_mask;
  logic        write_mesh_addr;
  logic        write_mesh_data;
  logic        write_drop_count;
  logic        warp_request;
  logic        soft_request;
  logic        bist_request;
  logic        warp_accept;
  logic        soft_accept;
  logic        bist_accept;
  logic        mesh_accept;
  logic        refuse;

  assign write_ctrl       = cmd_valid_q && cmd_write_q && (cmd_addr_q == ADDR_CTRL);
  assign write_status     = cmd_valid_q && cmd_write_q && (cmd_addr_q == ADDR_STATUS);
  assign write_fault_mask = cmd_valid_q && cmd_write_q && (cmd_addr_q == ADDR_FAULT_MASK);
  assign write_mesh_addr  = cmd_valid_q && cmd_write_q && (cmd_addr_q == ADDR_MESH_ADDR);
  assign write_mesh_data  = cmd_valid_q && cmd_write_q && (cmd_addr_q == ADDR_MESH_DATA);
  assign write_drop_count = cmd_valid_q && cmd_write_q && (cmd_addr_q == ADDR_DROP_COUNT);

  assign warp_request = write_ctrl && cmd_data_q[0];
  assign soft_request = write_ctrl && cmd_data_q[1];
  assign bist_request = write_ctrl && cmd_data_q[2];

  // Every field of one CTRL write is judged against the state before the write. A
  // BIST start also needs the same write to leave WARP_EN at 0 and carry no soft reset.
  assign warp_accept = warp_request && (warp_en_q || (ready_q && mesh_valid_q));
  assign soft_accept = soft_request && ready_q;
  assign bist_accept = bist_request && ready_q && !warp_en_q && !cmd_data_q[0]
                       && !cmd_data_q[1] && video_idle && !sweep_busy;
  assign mesh_accept = write_mesh_data && ready_q;

  assign refuse = (warp_request && !warp_accept)
                  || (soft_request && !soft_accept)
                  || (bist_request && !bist_accept)
                  || (write_mesh_data && !mesh_accept);

  // ----------------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warp_en_q <= 1'b0;
    end else if (write_ctrl) begin
      if (!cmd_data_q[0]) begin
        warp_en_q <= 1'b0;
      end else if (warp_accept) begin
        warp_en_q <= 1'b1;
      end
    end
  end

  assign warp_en = warp_en_q;

  logic bist_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= bist_accept;
    end
  end

  assign bist_start = bist_start_q;

  // ----------------------------------------------------------------------------
  // Video reset and clear sweep
  // ----------------------------------------------------------------------------

  logic video_run_q;
  logic sweep_start_q;
  logic sweep_armed_q;
  logic sweep_issued_q;

  // video_run drops for one cycle after RST_N and for each soft reset. The sweep is
  // started in the first cycle of the released video path, and again after every
  // BIST run. READY waits for the end of that sweep. The armed cycle covers the bank
  // registering its busy flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      video_run_q    <= 1'b0;
      sweep_start_q  <= 1'b0;
      sweep_armed_q  <= 1'b0;
      sweep_issued_q <= 1'b0;
      ready_q        <= 1'b0;
    end else begin
      video_run_q   <= !soft_accept;
      sweep_start_q <= !video_run_q || bist_done;
      sweep_armed_q <= sweep_start_q;
      if (soft_accept || bist_accept) begin
        sweep_issued_q <= 1'b0;
        ready_q        <= 1'b0;
      end else begin
        if (sweep_start_q) begin
          sweep_issued_q <= 1'b1;
        end
        if (sweep_issued_q && !sweep_start_q && !sweep_armed_q && !sweep_busy) begin
          ready_q <= 1'b1;
        end
      end
    end
  end

  assign video_run   = video_run_q;
  assign ready       = ready_q;
  assign sweep_start = sweep_start_q;

  // ----------------------------------------------------------------------------
  // Mesh load
  // ----------------------------------------------------------------------------

  logic [8:0]  mesh_addr_q;
  logic [8:0]  mesh_wr_addr_q;
  logic [31:0] mesh_wr_data_q;
  logic        mesh_pending_q;
  logic        mesh_in_order_q;
  logic        mesh_write_done;

  assign mesh_write_done = mesh_pending_q && mesh_wr_ready;

  // A load counts as complete only when it started at word 0 and ran through word
  // 415 with no other MESH_ADDR write and no refused word in between. The
  // interpolator takes a write within a few cycles, far inside one SPI frame, so a
  // write is never pending when the next one lands.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mesh_addr_q     <= 9'd0;
      mesh_wr_addr_q  <= 9'd0;
      mesh_wr_data_q  <= 32'd0;
      mesh_pending_q  <= 1'b0;
      mesh_in_order_q <= 1'b0;
      mesh_valid_q    <= 1'b0;
    end else begin
      if (write_mesh_addr) begin
        mesh_addr_q     <= cmd_data_q[8:0];
        mesh_in_order_q <= (cmd_data_q[8:0] == 9'd0);
      end else if (mesh_accept) begin
        mesh_addr_q    <= mesh_addr_q + 9'd1;
        mesh_wr_addr_q <= mesh_addr_q;
        mesh_wr_data_q <= cmd_data_q;
      end else if (write_mesh_data || bist_accept) begin
        mesh_in_order_q <= 1'b0;
      end

      if (mesh_accept) begin
        mesh_pending_q <= 1'b1;
      end else if (mesh_write_done) begin
        mesh_pending_q <= 1'b0;
      end

      if (bist_done) begin
        mesh_valid_q <= 1'b0;
      end else if (mesh_write_done && mesh_in_order_q && (mesh_wr_addr_q == MESH_LAST_WORD)) begin
        mesh_valid_q <= 1'b1;
      end
    end
  end

  assign mesh_wr_valid = mesh_pending_q;
  assign mesh_wr_addr  = mesh_wr_addr_q;
  assign mesh_wr_data  = mesh_wr_data_q;

  // ----------------------------------------------------------------------------
  // Status and counters
  // ----------------------------------------------------------------------------

  logic [4:0]  fault_q;
  logic [4:0]  fault_mask_q;
  logic [4:0]  fault_event;
  logic        refused_q;
  logic        bist_done_q;
  logic [15:0] line_load_q;
  logic [15:0] drop_count_q;
  logic        fault_n_q;

  assign fault_event = {bist_done && (bist_fail != 9'd0),
                        mesh_range_event,
                        frame_error_event,
                        out_underflow_event,
                        in_overflow_event};

  // A new event wins over a write-one-to-clear in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_q      <= 5'd0;
      fault_mask_q <= 5'd0;
      refused_q    <= 1'b0;
      bist_done_q  <= 1'b0;
      line_load_q  <= 16'd0;
      drop_count_q <= 16'd0;
      fault_n_q    <= 1'b1;
    end else begin
      if (write_status) begin
        fault_q   <= (fault_q & ~cmd_data_q[12:8]) | fault_event;
        refused_q <= (refused_q && !cmd_data_q[16]) || refuse;
      end else begin
        fault_q   <= fault_q | fault_event;
        refused_q <= refused_q || refuse;
      end

      if (write_fault_mask) begin
        fault_mask_q <= cmd_data_q[12:8];
      end

      if (bist_accept) begin
        bist_done_q <= 1'b0;
      end else if (bist_done) begin
        bist_done_q <= 1'b1;
      end

      if (line_load_update) begin
        line_load_q <= line_load;
      end

      if (write_drop_count) begin
        drop_count_q <= 16'd0;
      end else if (pixel_drop && (drop_count_q != 16'hffff)) begin
        drop_count_q <= drop_count_q + 16'd1;
      end

      fault_n_q <= ((fault_q & ~fault_mask_q) == 5'd0);
    end
  end

  assign fault_n = fault_n_q;

  // ----------------------------------------------------------------------------
  // Read holding register
  // ----------------------------------------------------------------------------

  logic        sweep_status;
  logic [31:0] status_word;
  logic [31:0] read_word;
  logic [31:0] read_data_q;

  // SWEEP_BUSY also covers the cycles between a reset or a BIST run and the banks
  // taking up the sweep, so that it reads 1 from reset on.
  assign sweep_status = sweep_busy || (!ready_q && !bist_busy);

  assign status_word = {15'd0,
                        refused_q,
                        3'd0,
                        fault_q,
                        3'd0,
                        sweep_status,
                        bist_done_q,
                        bist_busy,
                        mesh_valid_q,
                        ready_q};

  always_comb begin
    case (cmd_addr_q)
      ADDR_ID:          read_word = CHIP_ID;
      ADDR_CTRL:        read_word = {31'd0, warp_en_q};
      ADDR_STATUS:      read_word = status_word;
      ADDR_FAULT_MASK:  read_word = {19'd0, fault_mask_q, 8'd0};
      ADDR_MESH_ADDR:   read_word = {23'd0, mesh_addr_q};
      ADDR_LINE_LOAD:   read_word = {16'd0, line_load_q};
      ADDR_BIST_FAIL:   read_word = {23'd0, bist_fail};
      ADDR_BIST_CYCLES: read_word = {16'd0, bist_cycles};
      ADDR_DROP_COUNT:  read_word = {16'd0, drop_count_q};
      default:          read_word = 32'd0;
    endcase
  end

  // The SCK side loads this register at edge 16 with no synchronizer. It changes only
  // for a read request, which arrives after edge 8.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= 32'd0;
    end else if (cmd_valid_q && !cmd_write_q) begin
      read_data_q <= read_word;
    end
  end

  assign read_data = read_data_q;

endmodule

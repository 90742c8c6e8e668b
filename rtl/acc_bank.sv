// ==============================================================================
// acc_bank.sv
// Accumulator bank with write-combining buffer
// ==============================================================================

module acc_bank #(
  parameter int BANK       = 0,
  parameter int WC_ENTRIES = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_rst_n,
  input  logic        test_mode,

  input  logic        contrib_valid,
  input  logic        contrib_macro,
  input  logic [9:0]  contrib_word,
  input  logic [63:0] contrib_data,

  input  logic        retire_valid,
  input  logic        retire_parity,
  input  logic        retire_macro,
  input  logic [9:0]  retire_word,
  output logic        retire_data_valid,
  output logic [63:0] retire_data,

  input  logic        sweep_start,
  output logic        sweep_busy,
  output logic        idle,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_checker,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  localparam logic        ROW_PARITY = 1'(BANK / 2);
  localparam logic [9:0]  LAST_WORD  = 10'd999;
  localparam logic [15:0] WEIGHT_CAP = 16'd192;

  // An address is the macro bit above the word, 11 bits in all.
  typedef logic [10:0] tag_t;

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
  // Macro owner
  // ----------------------------------------------------------------------------

  logic sweep_active;
  logic sweep_write;
  logic [9:0] sweep_word;
  logic video_owner;

  // Video requests are taken only while neither the sweep nor the BIST owns
  // the macros.
  assign video_owner = !sweep_active && !sweep_start && !bist_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_word   <= '0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_word   <= '0;
    end else if (sweep_active) begin
      if (sweep_word == LAST_WORD) begin
        sweep_active <= 1'b0;
      end else begin
        sweep_word <= sweep_word + 10'd1;
      end
    end
  end

  assign sweep_busy = sweep_active || sweep_write;

  // ----------------------------------------------------------------------------
  // Contribution register, loaded at the end of phase 2
  // ----------------------------------------------------------------------------

  logic        contrib_take;
  logic        contrib_clk;
  logic        pending_valid;
  tag_t        pending_tag;
  logic [63:0] pending_data;

  assign contrib_take = contrib_valid && (phase == 2'd2) && video_owner;

  clock_gate u_contrib_gate (
    .clk         (clk),
    .enable      (contrib_take),
    .test_enable (test_mode),
    .gated_clk   (contrib_clk)
  );

  always_ff @(posedge contrib_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_tag  <= '0;
      pending_data <= '0;
    end else begin
      pending_tag  <= {contrib_macro, contrib_word};
      pending_data <= contrib_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (sweep_start) begin
      pending_valid <= 1'b0;
    end else if (phase == 2'd2) begin
      pending_valid <= contrib_take;
    end
  end

  // ----------------------------------------------------------------------------
  // Retire request, sampled at the end of phase 1
  // ----------------------------------------------------------------------------

  logic retire_take;
  logic retire_read;
  tag_t retire_tag;

  assign retire_take = retire_valid && (retire_parity == ROW_PARITY) && (phase == 2'd1) && video_owner;

  // The retire tag stays for a frame. Its compare runs in the next phase 1, and
  // its clear is written in the phase 2 after that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_read <= 1'b0;
      retire_tag  <= '0;
    end else if (sweep_start) begin
      retire_read <= 1'b0;
    end else if (phase == 2'd1) begin
      retire_read <= retire_take;
      if (retire_take) begin
        retire_tag <= {retire_macro, retire_word};
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Compare address
  // ----------------------------------------------------------------------------

  // The contribution compare runs in phase 2 and the retire compare in phase 1,
  // each from its own copy of the address, so no mux sits ahead of the tags.
  tag_t compare_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_tag <= '0;
    end else if (phase == 2'd1) begin
      compare_tag <= pending_tag;
    end else begin
      compare_tag <= retire_tag;
    end
  end

  logic contrib_compare;
  logic retire_compare;

  assign contrib_compare = pending_valid && (phase == 2'd2);
  assign retire_compare  = retire_read && (phase == 2'd1);

  // ----------------------------------------------------------------------------
  // Buffer state
  // ----------------------------------------------------------------------------

  logic [WC_ENTRIES-1:0]        entry_valid;
  tag_t [WC_ENTRIES-1:0]        entry_tag;
  logic [WC_ENTRIES-1:0][63:0]  entry_data;
  logic [WC_ENTRIES-1:0]        entry_write;
  logic [WC_ENTRIES-1:0]        entry_clk;

  logic                         evict_valid;
  logic                         evict_pending;
  tag_t                         evict_tag;
  logic [63:0]                  evict_data;

  logic [1:0][63:0]             read_data;

  // ----------------------------------------------------------------------------
  // Compare, select and add
  // ----------------------------------------------------------------------------

  logic [WC_ENTRIES-1:0] hit;
  logic                  buffer_hit;
  logic                  evict_hit;
  logic [63:0]           hit_data;
  logic [63:0]           base;
  logic                  capped;
  logic [63:0]           sum;

  always_comb begin
    hit_data = '0;
    for (int i = 0; i < WC_ENTRIES; i++) begin
      hit[i]   = entry_valid[i] && (entry_tag[i] == compare_tag);
      hit_data = hit_data | (hit[i] ? entry_data[i] : 64'd0);
    end
  end

  assign buffer_hit = (hit != '0);
  assign evict_hit  = evict_valid && (evict_tag == compare_tag);

  // Priority is buffer, then eviction register, then the SRAM. A word can sit in
  // both registers at once, and the buffer copy is then the newer one.
  always_comb begin
    if (buffer_hit) begin
      base = hit_data;
    end else if (evict_hit) begin
      base = evict_data;
    end else begin
      base = read_data[compare_tag[10]];
    end
  end

  assign capped = (base[63:48] > WEIGHT_CAP);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      sum[lane*16 +: 16] = base[lane*16 +: 16] + pending_data[lane*16 +: 16];
    end
  end

  // ----------------------------------------------------------------------------
  // Allocation
  // ----------------------------------------------------------------------------

  // older[i][j] is 1 when entry i was allocated before entry j. Only the pairs
  // with i < j are stored.
  logic [WC_ENTRIES-1:0][WC_ENTRIES-1:0] older;
  logic [WC_ENTRIES-1:0]                 oldest;
  logic [WC_ENTRIES-1:0]                 lowest_free;
  logic                                  buffer_full;
  logic [WC_ENTRIES-1:0]                 allocate;
  logic                                  contrib_update;
  logic                                  evict_now;

  always_comb begin
    for (int i = 0; i < WC_ENTRIES; i++) begin
      oldest[i] = entry_valid[i];
      for (int j = 0; j < WC_ENTRIES; j++) begin
        if (j != i) begin
          oldest[i] = oldest[i] && (!entry_valid[j] || older[i][j]);
        end
      end
    end
  end

  always_comb begin
    lowest_free = '0;
    for (int i = WC_ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        lowest_free    = '0;
        lowest_free[i] = 1'b1;
      end
    end
  end

  assign buffer_full    = (entry_valid == '1);
  assign contrib_update = contrib_compare && !capped;
  assign allocate       = (contrib_update && !buffer_hit) ? (buffer_full ? oldest : lowest_free) : '0;
  assign evict_now      = contrib_update && !buffer_hit && buffer_full;
  assign entry_write    = (contrib_update && buffer_hit) ? hit : allocate;

  for (genvar i = 0; i < WC_ENTRIES; i++) begin : g_age_row
    for (genvar j = 0; j < WC_ENTRIES; j++) begin : g_age_column
      if (i < j) begin : g_stored
        logic age_bit;

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            age_bit <= 1'b0;
          end else if (allocate[j]) begin
            age_bit <= 1'b1;
          end else if (allocate[i]) begin
            age_bit <= 1'b0;
          end
        end

        assign older[i][j] = age_bit;
      end else if (i > j) begin : g_mirrored
        assign older[i][j] = !g_age_row[j].g_age_column[i].g_stored.age_bit;
      end else begin : g_diagonal
        assign older[i][j] = 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Buffer entries
  // ----------------------------------------------------------------------------

  for (genvar i = 0; i < WC_ENTRIES; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[i])
    );

    tag_t        stored_tag;
    logic [63:0] stored_data;

    // A hit rewrites the tag with the same address, so tag and data share the
    // gated clock.
    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        stored_tag  <= '0;
        stored_data <= '0;
      end else begin
        stored_tag  <= compare_tag;
        stored_data <= sum;
      end
    end

    assign entry_tag[i]  = stored_tag;
    assign entry_data[i] = stored_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else if (sweep_start) begin
        entry_valid[i] <= 1'b0;
      end else if (allocate[i]) begin
        entry_valid[i] <= 1'b1;
      end else if (retire_compare && hit[i]) begin
        entry_valid[i] <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Eviction register
  // ----------------------------------------------------------------------------

  logic        evict_clk;
  tag_t        victim_tag;
  logic [63:0] victim_data;

  always_comb begin
    victim_tag  = '0;
    victim_data = '0;
    for (int i = 0; i < WC_ENTRIES; i++) begin
      victim_tag  = victim_tag | (oldest[i] ? entry_tag[i] : tag_t'(0));
      victim_data = victim_data | (oldest[i] ? entry_data[i] : 64'd0);
    end
  end

  clock_gate u_evict_gate (
    .clk         (clk),
    .enable      (evict_now),
    .test_enable (test_mode),
    .gated_clk   (evict_clk)
  );

  always_ff @(posedge evict_clk or negedge rst_n) begin
    if (!rst_n) begin
      evict_tag  <= '0;
      evict_data <= '0;
    end else begin
      evict_tag  <= victim_tag;
      evict_data <= victim_data;
    end
  end

  // The compare-valid bit and the write-pending bit are separate, because a
  // retire may invalidate the register before its write has been issued.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evict_valid   <= 1'b0;
      evict_pending <= 1'b0;
    end else if (sweep_start) begin
      evict_valid   <= 1'b0;
      evict_pending <= 1'b0;
    end else begin
      if (evict_now) begin
        evict_valid <= 1'b1;
      end else if (retire_compare && evict_hit) begin
        evict_valid <= 1'b0;
      end
      if (evict_now) begin
        evict_pending <= 1'b1;
      end else if (phase == 2'd0) begin
        evict_pending <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Retire result
  // ----------------------------------------------------------------------------

  logic retire_clk;

  clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (retire_compare),
    .test_enable (test_mode),
    .gated_clk   (retire_clk)
  );

  always_ff @(posedge retire_clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_data <= '0;
    end else begin
      retire_data <= base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_data_valid <= 1'b0;
    end else begin
      retire_data_valid <= retire_compare && !sweep_start;
    end
  end

  // ----------------------------------------------------------------------------
  // SRAM pins
  // ----------------------------------------------------------------------------

  logic [1:0]      pin_men;
  logic [1:0]      pin_wen;
  logic [1:0]      pin_ren;
  logic [1:0][9:0] pin_addr;
  logic            pin_evict;
  logic [63:0]     write_data;

  // A retire read and the clear of the previous retire share phase 2. They land
  // on different macros, because retires in consecutive frames alternate macros.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_men     <= '0;
      pin_wen     <= '0;
      pin_ren     <= '0;
      pin_addr    <= '0;
      pin_evict   <= 1'b0;
      sweep_write <= 1'b0;
    end else begin
      pin_men     <= '0;
      pin_wen     <= '0;
      pin_ren     <= '0;
      pin_evict   <= 1'b0;
      sweep_write <= 1'b0;
      if (sweep_active) begin
        pin_men     <= 2'b11;
        pin_wen     <= 2'b11;
        pin_addr    <= {sweep_word, sweep_word};
        sweep_write <= 1'b1;
      end else if (!sweep_start) begin
        case (phase)
          2'd2: begin
            if (contrib_take) begin
              pin_men[contrib_macro]  <= 1'b1;
              pin_ren[contrib_macro]  <= 1'b1;
              pin_addr[contrib_macro] <= contrib_word;
            end
          end
          2'd0: begin
            if (evict_pending) begin
              pin_men[evict_tag[10]]  <= 1'b1;
              pin_wen[evict_tag[10]]  <= 1'b1;
              pin_addr[evict_tag[10]] <= evict_tag[9:0];
              pin_evict               <= 1'b1;
            end
          end
          default: begin
            if (retire_read) begin
              pin_men[retire_tag[10]]  <= 1'b1;
              pin_wen[retire_tag[10]]  <= 1'b1;
              pin_addr[retire_tag[10]] <= retire_tag[9:0];
            end
            if (retire_take) begin
              pin_men[retire_macro]  <= 1'b1;
              pin_ren[retire_macro]  <= 1'b1;
              pin_addr[retire_macro] <= retire_word;
            end
          end
        endcase
      end
    end
  end

  // Both macros share the write data. It is the eviction register in an
  // eviction write and zero in a clear or sweep write.
  assign write_data = pin_evict ? evict_data : 64'd0;

  // ----------------------------------------------------------------------------
  // SRAMs and BIST collars
  // ----------------------------------------------------------------------------

  logic [1:0]       ram_bist_en;
  logic [1:0]       ram_bist_men;
  logic [1:0]       ram_bist_wen;
  logic [1:0]       ram_bist_ren;
  logic [1:0][9:0]  ram_bist_addr;
  logic [1:0][63:0] ram_bist_din;
  logic [1:0][63:0] ram_dout;

  sram_1024x64 u_ram0 (
    .clk       (clk),
    .men       (pin_men[0]),
    .wen       (pin_wen[0]),
    .ren       (pin_ren[0]),
    .addr      (pin_addr[0]),
    .din       (write_data),
    .dout      (ram_dout[0]),
    .bist_en   (ram_bist_en[0]),
    .bist_men  (ram_bist_men[0]),
    .bist_wen  (ram_bist_wen[0]),
    .bist_ren  (ram_bist_ren[0]),
    .bist_addr (ram_bist_addr[0]),
    .bist_din  (ram_bist_din[0])
  );

  sram_1024x64 u_ram1 (
    .clk       (clk),
    .men       (pin_men[1]),
    .wen       (pin_wen[1]),
    .ren       (pin_ren[1]),
    .addr      (pin_addr[1]),
    .din       (write_data),
    .dout      (ram_dout[1]),
    .bist_en   (ram_bist_en[1]),
    .bist_men  (ram_bist_men[1]),
    .bist_wen  (ram_bist_wen[1]),
    .bist_ren  (ram_bist_ren[1]),
    .bist_addr (ram_bist_addr[1]),
    .bist_din  (ram_bist_din[1])
  );

  for (genvar m = 0; m < 2; m++) begin : g_collar
    mbist_collar #(
      .DATA_BITS (64),
      .ADDR_BITS (10)
    ) u_collar (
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
      .ram_bist_en   (ram_bist_en[m]),
      .ram_bist_men  (ram_bist_men[m]),
      .ram_bist_wen  (ram_bist_wen[m]),
      .ram_bist_ren  (ram_bist_ren[m]),
      .ram_bist_addr (ram_bist_addr[m]),
      .ram_bist_din  (ram_bist_din[m]),
      .ram_dout      (ram_dout[m]),
      .read_data     (read_data[m]),
      .fail          (bist_fail[m])
    );
  end

  // ----------------------------------------------------------------------------
  // Idle
  // ----------------------------------------------------------------------------

  assign idle = !pending_valid && !retire_read && !retire_data_valid && !evict_pending
                && !sweep_busy && (pin_men == '0);

endmodule

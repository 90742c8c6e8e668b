// ==============================================================================
// async_fifo.sv
// Dual-clock FIFO with Gray-coded pointers
// ==============================================================================

module async_fifo #(
  parameter int WIDTH = 26,
  parameter int DEPTH = 16
) (
  input  logic             test_mode,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_ready,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_pop,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS  = ADDR_BITS + 1;

  // ----------------------------------------------------------------------------
  // End resets
  // ----------------------------------------------------------------------------

  // A reset of either end resets both. Each end releases on its own clock, so the
  // pointers never disagree about an empty FIFO.
  logic any_rst_n;
  logic wr_end_rst_n;
  logic rd_end_rst_n;

  assign any_rst_n = wr_rst_n & rd_rst_n;

  reset_sync u_wr_rst (
    .clk       (wr_clk),
    .rst_n_in  (any_rst_n),
    .test_mode (test_mode),
    .rst_n_out (wr_end_rst_n)
  );

  reset_sync u_rd_rst (
    .clk       (rd_clk),
    .rst_n_in  (any_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rd_end_rst_n)
  );

  // ----------------------------------------------------------------------------
  // Write end
  // ----------------------------------------------------------------------------

  logic [WIDTH-1:0]    mem_q [DEPTH];
  logic [PTR_BITS-1:0] wr_bin_q;
  logic [PTR_BITS-1:0] wr_gray_q;
  logic [PTR_BITS-1:0] rd_gray_q;
  logic [PTR_BITS-1:0] wr_bin_next;
  logic [PTR_BITS-1:0] wr_gray_next;
  logic [PTR_BITS-1:0] rd_gray_sync;
  logic [PTR_BITS-1:0] full_match;
  logic                wr_full_q;
  logic                wr_ready_q;
  logic                wr_accept;

  assign wr_accept    = wr_push && wr_ready_q && !wr_full_q;
  assign wr_bin_next  = wr_bin_q + PTR_BITS'(wr_accept);
  assign wr_gray_next = (wr_bin_next >> 1) ^ wr_bin_next;
  assign full_match   = {~rd_gray_sync[PTR_BITS-1:PTR_BITS-2], rd_gray_sync[PTR_BITS-3:0]};

  sync_2ff #(
    .WIDTH (PTR_BITS)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_end_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_sync)
  );

  always_ff @(posedge wr_clk or negedge wr_end_rst_n) begin
    if (!wr_end_rst_n) begin
      wr_bin_q   <= '0;
      wr_gray_q  <= '0;
      wr_full_q  <= 1'b0;
      wr_ready_q <= 1'b0;
    end else begin
      wr_bin_q   <= wr_bin_next;
      wr_gray_q  <= wr_gray_next;
      wr_full_q  <= (wr_gray_next == full_match);
      wr_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_end_rst_n) begin
    if (!wr_end_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        mem_q[i] <= '0;
      end
    end else if (wr_accept) begin
      mem_q[wr_bin_q[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // Full while the end is in reset, so a producer that stalls on full waits.
  assign wr_full  = wr_full_q || !wr_ready_q;
  assign wr_ready = wr_ready_q;

  // ----------------------------------------------------------------------------
  // Read end
  // ----------------------------------------------------------------------------

  logic [PTR_BITS-1:0] rd_bin_q;
  logic [PTR_BITS-1:0] rd_bin_next;
  logic [PTR_BITS-1:0] rd_gray_next;
  logic [PTR_BITS-1:0] wr_gray_sync;
  logic                rd_empty_q;
  logic                rd_accept;

  assign rd_accept    = rd_pop && !rd_empty_q;
  assign rd_bin_next  = rd_bin_q + PTR_BITS'(rd_accept);
  assign rd_gray_next = (rd_bin_next >> 1) ^ rd_bin_next;

  sync_2ff #(
    .WIDTH (PTR_BITS)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_end_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_sync)
  );

  always_ff @(posedge rd_clk or negedge rd_end_rst_n) begin
    if (!rd_end_rst_n) begin
      rd_bin_q   <= '0;
      rd_gray_q  <= '0;
      rd_empty_q <= 1'b1;
    end else begin
      rd_bin_q   <= rd_bin_next;
      rd_gray_q  <= rd_gray_next;
      rd_empty_q <= (rd_gray_next == wr_gray_sync);
    end
  end

  // The head word is read across the clock boundary. It was written at least two
  // read clocks before the synchronized pointer shows it.
  assign rd_data  = mem_q[rd_bin_q[ADDR_BITS-1:0]];
  assign rd_empty = rd_empty_q;

endmodule
